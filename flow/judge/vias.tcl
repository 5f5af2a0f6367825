read_db $::env(JUDGE_ODB)
set block [ord::get_db_block]
set out [open $::env(JUDGE_VIAS) w]
set die [$block getDieArea]
puts $out "block [$block getName] [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "fills [llength [$block getFills]]"
foreach via [[ord::get_db_tech] getVias] {
    set count 0
    set layer ""
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
            set layer [[$box getTechLayer] getName]
            incr count
        }
    }
    puts $out "viadef [$via getName] $layer $count"
}

proc cut_count {via} {
    global cuts
    if {![info exists cuts($via)]} {
        set layer ""
        set count 0
        foreach box [$via getBoxes] {
            set boxlayer [$box getTechLayer]
            if {$boxlayer ne "NULL" && [$boxlayer getType] eq "CUT"} {
                set layer [$boxlayer getName]
                incr count
            }
        }
        set cuts($via) [list $layer $count]
    }
    return $cuts($via)
}

set nets 0
set skipped 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        incr skipped
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set name [$net getName]
    set flag [expr {[$net isDoNotTouch] ? "dont_touch" : "-"}]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
        } else {
            continue
        }
        lassign [$decoder getPoint] x y
        lassign [cut_count $via] layer count
        puts $out "via $name $x $y [$via getName] $layer $count $flag"
    }
}
puts $out "end $nets $skipped"
close $out
puts "vias: $nets signal nets listed, $skipped special nets skipped, done"
