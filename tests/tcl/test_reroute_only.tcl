set test_name reroute_only
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers reroute_case.tcl]
package require json

set case [reroute_case]
set name [dict get $case net]
set out [file join $case_dir out]
set stage [file join $out reroute]
set rounds [lsort -dictionary [glob -nocomplain -directory $out -type d round*]]
if {[llength $rounds] == 0} {
    fail "the run left no round folder"
}

# the stage kept a reroute of the case net
set report [json::json2dict [read_file [file join $out report.json]]]
set kept [file join $out round[dict get $report kept_round]]
set rewires [change_records [file join $stage rewires.txt] rewire]
if {[lsearch -exact -index 2 $rewires $name] < 0} {
    fail "the reroute stage wrote no rewire record for $name"
}
set entries {}
foreach entry [dict get $report antennas] {
    if {[dict get $entry net] eq $name} {
        lappend entries $entry
    }
}
if {[llength $entries] == 0} {
    fail "report.json has no antennas entry for $name"
}
foreach entry $entries {
    if {[dict get $entry fix] ne "reroute"} {
        fail "the antennas entry of $name gives the fix [dict get $entry fix], not reroute"
    }
}

# no round after the stage reroutes
foreach round $rounds {
    set changes [file join $round plan changes.txt]
    if {![file exists $changes]} {
        fail "[file tail $round] has no plan/changes.txt"
    }
    if {[change_records $changes rewire] ne $rewires} {
        fail "the rewire records of [file tail $round] differ from the stage's rewires.txt"
    }
    if {[llength [change_records $changes reroute]] > 0} {
        fail "[file tail $round] applied a change list with a reroute record"
    }
    set aside [glob -nocomplain [file join $round reroutes.txt] [file join $round plan reroutes.txt]]
    foreach record [change_records [file join $round plan engine_changes.txt] reroute] {
        set line [join $record " "]
        if {[llength $aside] == 0 || [string first $line [read_file [lindex $aside 0]]] < 0} {
            fail "[file tail $round] planned a reroute that its reroutes.txt does not set aside: $line"
        }
    }
}

# fill-to-metal space of each layer
set space [dict create]
foreach line [split [read_file [file join $out snapshot.txt]] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "fill_rule"} {
        dict set space [lindex $words 1] [lindex $words 4]
    }
}
if {[dict size $space] == 0} {
    fail "the input's snapshot has no fill_rule record"
}

read_db [file join $out final.odb]
set block [ord::get_db_block]
set net [$block findNet $name]
if {$net eq "NULL"} {
    fail "final.odb has no net $name"
}

# no violation left on the net
check_antennas -net $name
set violations [ant::antenna_violation_count]
if {$violations != 0} {
    fail "check_antennas finds $violations violations on $name in final.odb"
}

# the net's new wiring against every fill shape
burnish::via_origin_offsets
lassign [burnish::net_wiring $net] wires vias
set shapes $wires
foreach via $vias {
    lappend shapes {*}[burnish::token_shapes [list via {*}$via]]
}
set fills 0
set near {}
set closest ""
foreach fill [$block getFills] {
    incr fills
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $space $layer]} {
        continue
    }
    set limit [dict get $space $layer]
    set box [$fill getRect]
    set fx1 [$box xMin]
    set fy1 [$box yMin]
    set fx2 [$box xMax]
    set fy2 [$box yMax]
    foreach shape [lsearch -all -inline -index 0 $shapes $layer] {
        lassign $shape - sx1 sy1 sx2 sy2
        set dx [expr {max(0, max($sx1 - $fx2, $fx1 - $sx2))}]
        set dy [expr {max(0, max($sy1 - $fy2, $fy1 - $sy2))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$closest eq "" || $distance < [lindex $closest 0]} {
            set closest [list $distance $layer $limit]
        }
        if {$dx * $dx + $dy * $dy < $limit * $limit} {
            lappend near "$layer ($fx1 $fy1) ($fx2 $fy2) against ($sx1 $sy1) ($sx2 $sy2)"
            break
        }
    }
}
if {$fills == 0} {
    fail "final.odb holds no fill"
}
if {[llength $near] > 0} {
    fail "[llength $near] fill shapes short or lie within the fill-to-metal space of $name, first [lindex $near 0]"
}
puts "$fills fill shapes, closest to $name at [lindex $closest 0] DBU on [lindex $closest 1] (space [lindex $closest 2])"

# the kept round's via swaps on the net are in the final wiring
set swaps [lsearch -all -inline -exact -index 2 [change_records [file join $kept plan changes.txt] via_swap] $name]
if {[llength $swaps] == 0} {
    fail "the kept round planned no via swap on $name, so nothing shows that swaps are kept"
}
set missing {}
foreach swap $swaps {
    lassign $swap - id - x y old new
    if {[lsearch -exact $vias [list $new $x $y]] < 0} {
        lappend missing "$id $new at ($x $y)"
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] of [llength $swaps] via swaps on $name are missing from final.odb, first [lindex $missing 0]"
}
puts "[llength $swaps] via swaps on $name found in final.odb"
pass
