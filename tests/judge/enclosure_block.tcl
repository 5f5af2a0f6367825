read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip enclosure]
set area [odb::Rect]
$area init 0 0 48000 20000
$block setDieArea $area
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set via1 [$tech findVia Via1_YY]

# ENCLOSURE_RULE ("Via1 5 50", "Via1 none") replaces the overhangs of a cut
# layer's rules for the metal below it, or removes those rules
if {[info exists ::env(ENCLOSURE_RULE)]} {
    lassign $::env(ENCLOSURE_RULE) cut first second
    foreach rule [[$tech findLayer $cut] getTechLayerCutEnclosureRules] {
        if {[$rule isAbove]} continue
        if {$first eq "none"} {
            odb::dbTechLayerCutEnclosureRule_destroy $rule
        } else {
            $rule setFirstOverhang $first
            $rule setSecondOverhang $second
        }
    }
}

# Via1_YY with Metal1 to the east and Metal2 to the south, and an
# optional Metal1 patch given relative to the via
proc routed {name x y {patch {}}} {
    global block metal1 metal2 via1
    set net [odb::dbNet_create $block $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal1 ROUTED
    $encoder addPoint [expr {$x + 3000}] $y
    $encoder addPoint $x $y
    if {$patch ne ""} { $encoder addRect {*}$patch }
    $encoder addTechVia $via1
    $encoder addPoint $x [expr {$y - 3000}]
    $encoder end
    return $net
}

# nothing of the net west of the cut
routed bare 5000 10000

# another net's Metal1 0.4 um west, which Via1_DC2R reaches and the start's
# via clears by 0.215 um
routed boxed 12000 10000
set other [odb::dbNet_create $block other]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $other]
$encoder newPath $metal1 ROUTED
$encoder addPoint 11600 8000
$encoder addPoint 11600 12000
$encoder end

# the net's own patch covers the west side
routed patched 28000 10000 {-400 -145 0 145}

# a special wire of the net covers the west side
set strapped [routed strapped 35000 10000]
set swire [odb::dbSWire_create $strapped ROUTED]
odb::dbSBox_create $swire $metal1 34600 9855 35000 10145 NONE

# Via2_XX in open space, whose two-cut vias all meet the kit's rule
set metal3 [$tech findLayer Metal3]
set deep [odb::dbNet_create $block deep]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $deep]
$encoder newPath $metal2 ROUTED
$encoder addPoint 20000 2000
$encoder addPoint 20000 5000
$encoder addTechVia [$tech findVia Via2_XX]
$encoder addPoint 23000 5000
$encoder end

# Via1_YY on input A of a mirrored inverter, whose pin runs from 0.815 to
# 1.130 um of the cell in x and from 1.520 to 1.850 um in y
set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] pinned_cell]
$inverter setOrient MY
$inverter setLocation 40000 8000
$inverter setPlacementStatus PLACED
set pinned [odb::dbNet_create $block pinned]
[$inverter findITerm A] connect $pinned
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $pinned]
$encoder newPath $metal1 ROUTED
$encoder addPoint 40930 9685
$encoder addTechVia $via1
$encoder addPoint 40930 12685
$encoder end

write_db $::env(ENCLOSURE_ODB)
puts "enclosure block: [llength [$block getNets]] nets"
