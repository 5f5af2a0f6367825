read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip calibration]
set area [odb::Rect]
$area init 0 0 100000 100000
$block setDieArea $area
set tech [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]

# victim wire
set victim [odb::dbNet_create $block victim]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal3 ROUTED
$encoder addPoint 20000 50000
$encoder addPoint 80000 50000
$encoder end
foreach {name x} {a 20000 b 80000} {
    set term [odb::dbBTerm_create $victim $name]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $metal3 [expr {$x - 100}] 49900 [expr {$x + 100}] 50100
    $pin setPlacementStatus PLACED
}

# ground net
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
set rail [odb::dbSWire_create $ground ROUTED]
odb::dbSBox_create $rail [$tech findLayer Metal1] 0 0 100000 440 STRIPE

# fill beside the victim, 0.5 um away on both sides, 1 um wide, 4 um pieces
if {$::env(CALIBRATION_FILL) ne "none"} {
    for {set x 22000} {$x + 4000 <= 78000} {incr x 4420} {
        odb::dbFill_create $block 0 0 $metal3 $x 50600 [expr {$x + 4000}] 51600
        odb::dbFill_create $block 0 0 $metal3 $x 48400 [expr {$x + 4000}] 49400
    }
    puts "calibration: [llength [$block getFills]] fill shapes"
}
if {$::env(CALIBRATION_FILL) eq "swire"} {
    source $::env(JUDGE_DIR)/fill_to_swire.tcl
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(CALIBRATION_SPEF)
puts "calibration: done"
