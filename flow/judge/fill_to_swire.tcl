set block [ord::get_db_block]
if {![info exists fill_ground_net]} { set fill_ground_net VSS }
set ground [$block findNet $fill_ground_net]
if {$ground eq "NULL"} {
    error "fill_to_swire: no net $fill_ground_net"
}
if {[$ground getSigType] ne "GROUND"} {
    error "fill_to_swire: net $fill_ground_net is [$ground getSigType], not GROUND"
}

# OpenRCX reads no dbFill. As a special wire of the ground net each fill
# shape is extracted as a grounded neighbour, which errs high, since floating
# fill couples less than ground.
set fill_swire [odb::dbSWire_create $ground ROUTED]
set fill_converted 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $fill_swire [$fill getTechLayer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
    incr fill_converted
}
if {[llength [$block getFills]] != 0} {
    error "fill_to_swire: [llength [$block getFills]] fill shapes left"
}
puts "fill_to_swire: $fill_converted fill shapes now on $fill_ground_net"
