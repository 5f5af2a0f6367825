read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set tech [ord::get_db_tech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip probe]
set area [odb::Rect]
$area init 0 0 100000 60000
$block setDieArea $area
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via2 [$tech findVia Via2_XX]

# one via in open space, and one walled in on Metal2 and Metal3 0.5 um from
# its centre on every side, where each two-cut via of Via2 touches a wall
proc routed {name x y} {
    global block metal2 metal3 via2
    set net [odb::dbNet_create $block $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x [expr {$y - 10000}]
    $encoder addPoint $x $y
    $encoder addTechVia $via2
    $encoder addPoint [expr {$x + 10000}] $y
    $encoder end
}
routed open 20000 30000
routed walled 60000 30000

set wall [odb::dbNet_create $block wall]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $wall]
foreach x {59500 60500} {
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x 28000
    $encoder addPoint $x 32000
}
foreach y {29500 30500} {
    $encoder newPath $metal3 ROUTED
    $encoder addPoint 58000 $y
    $encoder addPoint 72000 $y
}
$encoder end
write_db $::env(PROBE_ODB)
puts "probe block: done"
