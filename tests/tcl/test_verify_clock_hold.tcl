set test_name verify_clock_hold
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]

proc name {text} {
    return [burnish::plain_name $text]
}

# worst fast hold slack in ps of the paths that end at one pin
proc hold_slack {pin} {
    set ends [find_timing_paths -to [list [sta::find_pin $pin]] -path_delay min -corner fast \
                  -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no hold path ends at $pin"
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

load_and_time $start_odb [file join $dir rcx]
set block [ord::get_db_block]
set pin_nets [dict create]
set drivers [dict create]
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        dict set pin_nets "[name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" [name [$net getName]]
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set drivers [name [$net getName]] [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        dict set pin_nets [name [$bterm getName]] [name [$net getName]]
    }
}

# capture sink and its clock net
# The path with the least fast hold slack is taken whose launch register is
# clocked from outside the sink's clock net, so that load on that net delays
# the capture clock alone.
set sources [concat {*}[lmap clock [all_clocks] {lmap source [$clock sources] {name [get_full_name $source]}}]]
set target ""
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] * 1e12 <= 1.0} {
        continue
    }
    set names [lmap pin [[$end path] pins] {name [get_full_name $pin]}]
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects [lindex [[$end path] pins] 0]]} sink] || $sink in {"" NULL}} {
        continue
    }
    set clock_net ""
    set drives_clock 0
    foreach iterm [$sink getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set drives_clock 1
        } else {
            set clock_net [name [$net getName]]
        }
    }
    if {$clock_net eq "" || $drives_clock || [lindex $names end] ni $sources} {
        continue
    }
    set path_nets [lsort -unique [lmap pin $names {expr {[dict exists $pin_nets $pin] ? [dict get $pin_nets $pin] : ""}}]]
    if {$clock_net ni $path_nets} {
        set target [list [lindex $names 0] $clock_net [expr {[$end slack] * 1e12}]]
        break
    }
}
if {$target eq ""} {
    fail "no hold path of the start ends at a sink whose clock net the launch clock avoids"
}
lassign $target endpoint clock_net slack
set path_nets [lsearch -all -inline -not $path_nets {}]

# clock nets above the sink up to the launch clock's
set capture_nets [list $clock_net]
while {[dict exists $drivers [lindex $capture_nets end]]} {
    set parent ""
    foreach iterm [[dict get $drivers [lindex $capture_nets end]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set parent [name [$net getName]]
        }
    }
    if {$parent eq "" || $parent in $path_nets || $parent in $capture_nets} {
        break
    }
    lappend capture_nets $parent
}
puts "target $endpoint below $clock_net, fast hold slack [format %.2f $slack] ps, capture clock alone on [join $capture_nets { }]"

# hold uncertainty that leaves the endpoint 0.6 ps of slack
# set_clock_uncertainty replaces the SDC's own hold uncertainty, so the
# figure is found by timing the endpoint with two trial values.
set wanted 0.6
set trial [expr {$slack / 1000.0}]
set_clock_uncertainty -hold $trial [all_clocks]
set moved [expr {$slack - [hold_slack $endpoint]}]
set uncertainty [expr {$trial + ($slack - $wanted - $moved) / 1000.0}]
set_clock_uncertainty -hold $uncertainty [all_clocks]
set start_slack [hold_slack $endpoint]
if {abs($start_slack - $wanted) > 0.05} {
    fail "hold uncertainty of $uncertainty ns leaves $endpoint at [format %.3f $start_slack] ps, not $wanted ps"
}
set sdc [file join $dir hold.sdc]
write_file $sdc "[read_file $start_sdc]\nset_clock_uncertainty -hold [format %.6f $uncertainty] \[all_clocks\]\n"

# snapshot and round 1 under the tighter hold
set snapshot [file join $dir snapshot.txt]
burnish::export -out $snapshot
set snapshot_text [read_file $snapshot]
set digest [burnish::snapshot_digest $snapshot]
file mkdir [file join $dir round1]
if {[catch {exec $engine plan $snapshot [file join $dir round1] 2>@1} message]} {
    fail "round 1 plan failed: $message"
}

# rc coefficients, layer order and the metal of the nets that the fill is weighed against
set rc [dict create]
set layer_order [dict create]
set via_rects [dict create]
set wanted_nets [dict create]
foreach net [concat $capture_nets $path_nets] {
    dict set wanted_nets $net 1
}
set wiring [dict create]
foreach line [split $snapshot_text \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        layer {
            if {[lindex $words 2] eq "routing"} {
                dict set layer_order [lindex $words 1] [lindex $words 3]
            }
        }
        rc { dict set rc [lindex $words 1] [lrange $words 5 6] }
        viarect { dict lappend via_rects [lindex $words 1] [lrange $words 2 6] }
        wire - via {
            set net [name [lindex $words 1]]
            if {[dict exists $wanted_nets $net]} {
                dict lappend wiring $net [lrange $words 0 0] [lrange $words 2 end]
            }
        }
    }
}
set routing [lmap pair [lsort -integer -index 1 [lmap {layer order} $layer_order {list $layer $order}]] {lindex $pair 0}]
set metal [dict create]
dict for {net entries} $wiring {
    foreach {kind words} $entries {
        if {$kind eq "wire"} {
            dict lappend metal $net $words
            continue
        }
        lassign $words via_name x y
        foreach rect [dict get $via_rects $via_name] {
            lassign $rect layer x1 y1 x2 y2
            if {[dict exists $layer_order $layer]} {
                dict lappend metal $net [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
            }
        }
    }
}
if {![dict exists $metal $clock_net]} {
    fail "the snapshot holds no wire of $clock_net"
}

# fill capacitance on a net in fF by the timing budget's model
# Fill beside the net on its own layer is charged C_COUPLE * S_REF / s per
# micron of run within 10 um, each part of a side once at its least spacing,
# and fill on other layers at the floor of the fringe ramp, a quarter of
# C_COUPLE per micron of side on the adjacent layers and a sixteenth beyond.
proc fill_charge {net shapes} {
    if {![dict exists $::metal $net]} {
        return 0.0
    }
    set rects [dict get $::metal $net]
    set total 0.0
    foreach shape $shapes {
        lassign $shape layer fx1 fy1 fx2 fy2
        set sides [dict create]
        foreach rect $rects {
            lassign $rect metal_layer x1 y1 x2 y2
            if {$x1 > $fx2 + 12520 || $fx1 > $x2 + 12520 || $y1 > $fy2 + 12520 || $fy1 > $y2 + 12520} {
                continue
            }
            if {$metal_layer eq $layer} {
                set dx [expr {max(0, max($x1 - $fx2, $fx1 - $x2))}]
                set dy [expr {max(0, max($y1 - $fy2, $fy1 - $y2))}]
                if {($dx > 0 && $dy > 0) || max($dx, $dy) > 10000 || max($dx, $dy) == 0} {
                    continue
                }
                if {$dx > 0} {
                    dict lappend sides [expr {$x2 <= $fx1 ? "left" : "right"}] [list [expr {max($fy1, $y1)}] [expr {min($fy2, $y2)}] $dx]
                } else {
                    dict lappend sides [expr {$y2 <= $fy1 ? "below" : "above"}] [list [expr {max($fx1, $x1)}] [expr {min($fx2, $x2)}] $dy]
                }
                continue
            }
            set apart [expr {abs([lsearch $::routing $layer] - [lsearch $::routing $metal_layer])}]
            set rate [expr {[lindex [dict get $::rc $metal_layer] 0] / ($apart == 1 ? 4.0 : 16.0)}]
            set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
            foreach band [expr {$horizontal ? [list [list $x1 [expr {$y1 - 2520}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + 2520}]]]
                                             : [list [list [expr {$x1 - 2520}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + 2520}] $y2]]}] {
                lassign $band bx1 by1 bx2 by2
                set width [expr {min($bx2, $fx2) - max($bx1, $fx1)}]
                set height [expr {min($by2, $fy2) - max($by1, $fy1)}]
                if {$width > 0 && $height > 0} {
                    set total [expr {$total + $rate * ($horizontal ? $width : $height) / 1000.0}]
                }
            }
        }
        lassign [dict get $::rc $layer] couple reference
        dict for {side runs} $sides {
            set cuts [lsort -integer -unique [concat {*}[lmap run $runs {lrange $run 0 1}]]]
            for {set index 1} {$index < [llength $cuts]} {incr index} {
                set low [lindex $cuts $index-1]
                set high [lindex $cuts $index]
                set nearest ""
                foreach run $runs {
                    lassign $run a b spacing
                    if {$a <= $low && $b >= $high && ($nearest eq "" || $spacing < $nearest)} {
                        set nearest $spacing
                    }
                }
                if {$nearest ne ""} {
                    set total [expr {$total + $couple * $reference / double($nearest) * ($high - $low) / 1000.0}]
                }
            }
        }
    }
    return $total
}

# fill shapes of a plan within reach of the capture nets, {layer x1 y1 x2 y2 entry}
set box [list inf inf -inf -inf]
foreach net $capture_nets {
    foreach rect [expr {[dict exists $metal $net] ? [dict get $metal $net] : {}}] {
        lassign $rect - x1 y1 x2 y2
        set box [list [expr {min([lindex $box 0], $x1 - 12520)}] [expr {min([lindex $box 1], $y1 - 12520)}] \
                     [expr {max([lindex $box 2], $x2 + 12520)}] [expr {max([lindex $box 3], $y2 + 12520)}]]
    }
}
proc near_fill {fill_def} {
    lassign $::box bx1 by1 bx2 by2
    set near {}
    foreach shape [dict get [burnish::read_fill_def $fill_def] shapes] {
        lassign $shape - x1 y1 x2 y2
        if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            lappend near $shape
        }
    }
    return $near
}

# fill packed beside the capture clock
# The engine plans a copy of the snapshot in which the capture nets are
# untimed signal nets and every floor is raised, so that its legal fill comes
# up to their fill-to-metal space. The shapes charged to a capture net and to
# no net of the hold path are kept, under the digest of the real snapshot,
# because fill beside the launch clock or the data would delay the data too.
set packed_text {}
foreach line [split $snapshot_text \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            if {[name [lindex $words 1]] in $capture_nets} {
                set line [join [lreplace $words 2 2 signal] " "]
            }
        }
        net_timing - clock_path { continue }
        density_block {
            lassign $words - layer minimum maximum
            set line "density_block $layer [expr {$maximum - 3}] $maximum"
        }
    }
    lappend packed_text $line
}
set packed [file join $dir packed]
file mkdir [file join $packed out]
write_file [file join $packed snapshot.txt] [join $packed_text \n]
if {[catch {exec $engine plan [file join $packed snapshot.txt] [file join $packed out] 2>@1} message]} {
    fail "the plan of the packed copy failed: $message"
}
set beside {}
set added [dict create]
foreach shape [near_fill [file join $packed out fill.def]] {
    set charges [lmap net $capture_nets {fill_charge $net [list $shape]}]
    if {[tcl::mathfunc::max {*}$charges] == 0} {
        continue
    }
    set clear 1
    foreach net $path_nets {
        if {[fill_charge $net [list $shape]] > 0} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend beside $shape
        foreach net $capture_nets charge $charges {
            dict set added $net [expr {([dict exists $added $net] ? [dict get $added $net] : 0.0) + $charge}]
        }
    }
}
if {[llength $beside] == 0} {
    fail "the packed copy puts no fill beside the capture nets away from the hold path"
}
dict for {net charge} $added {
    puts "packed fill adds [format %.3f $charge] fF to $net by the model"
}
set lines [list "# burnish-fill 1 digest $digest"]
foreach line [split [read_file [file join $packed out fill.def]] \n] {
    if {[regexp {^FILLS } $line]} {
        break
    }
    if {[string index $line 0] ne "#"} {
        lappend lines $line
    }
}
lappend lines "FILLS [llength $beside] ;"
foreach shape $beside {
    lassign $shape layer x1 y1 x2 y2
    lappend lines "- LAYER $layer RECT ( $x1 $y1 ) ( $x2 $y2 ) ;"
}
lappend lines "END FILLS" "END DESIGN"
set fill [file join $dir beside.def]
write_file $fill "[join $lines \n]\n"
set changes [file join $dir changes.txt]
write_file $changes "burnish-changes 1\ndigest $digest\n"
set candidate [file join $dir candidate.odb]
set gds [file join $dir candidate.gds]
burnish::apply -changes $changes -fill $fill -out_odb $candidate -out_gds $gds

# verify under the tighter hold, in a fresh openroad
set out [file join $dir verify]
set script [file join $dir verify.tcl]
write_file $script [join [list \
    "lappend auto_path [list [file join $root tcl]]" \
    "package require burnish" \
    "burnish::load_block -odb [list $start_odb] -sdc [list $sdc]" \
    "burnish::verify -start [list $start_odb] -candidate [list $candidate] -gds [list $gds] -out [list $out]"] \n]\n
if {[catch {exec openroad -no_init -no_splash -exit $script > [file join $dir verify.log] 2>@1} message]} {
    fail "verify stopped: $message (see [file join $dir verify.log])"
}
set verdicts [split [read_file [file join $out verdict.txt]] \n]

# the fill broke the endpoint's hold
set found 0
foreach line [lsearch -all -inline -glob $verdicts "endpoint * fail new hold violation*"] {
    if {[name [lindex [split $line " "] 1]] eq $endpoint} {
        set found 1
        puts $line
    }
}
if {!$found} {
    fail "the fill beside $clock_net gave $endpoint no new hold violation, so the case shows nothing"
}

# clock verdict and feedback
set clock_lines {}
foreach line $verdicts {
    set words [split $line " "]
    if {[lindex $words 0] eq "clock" && [name [lindex $words 1]] eq $clock_net} {
        lappend clock_lines $line
    }
}
if {[llength $clock_lines] != 1} {
    problem "the verdict has [llength $clock_lines] clock lines for $clock_net, not one"
} elseif {![regexp {^clock \S+ fail capture hold (-?[0-9.]+) to (-?[0-9.]+) ps$} [lindex $clock_lines 0] -> before after]} {
    problem "the clock line does not read \"clock $clock_net fail capture hold A to B ps\": [lindex $clock_lines 0]"
} else {
    puts [lindex $clock_lines 0]
    if {abs($before - $start_slack) > 0.05} {
        problem "the clock line gives $before ps at the start, where $endpoint has [format %.2f $start_slack] ps"
    }
    if {!($after < 0 && $after < $before - 0.5)} {
        problem "the clock line gives $after ps in the candidate, which is no failure"
    }
}
set feedback_lines [split [string trim [read_file [file join $out feedback.txt]]] \n]
set record ""
foreach line $feedback_lines {
    set words [split $line " "]
    if {[lindex $words 0] eq "net_budget" && [name [lindex $words 1]] eq $clock_net} {
        set record $line
    }
}
if {$record eq ""} {
    problem "feedback.txt holds no net_budget record for $clock_net"
} elseif {[lindex [split $record " "] 2] != 0.5} {
    problem "feedback.txt scales $clock_net by [lindex [split $record " "] 2], not 0.5"
}

# round 2 with the clock net's record alone
# The other records of this feedback (density targets, other nets, rejected
# fill) would move round 2's fill for reasons of their own.
if {$record ne ""} {
    set round2_feedback [file join $dir round2_feedback.txt]
    write_file $round2_feedback "[join [concat [lrange $feedback_lines 0 2] [list $record]] \n]\n"
    file mkdir [file join $dir round2]
    if {[catch {exec $engine plan $snapshot [file join $dir round2] --feedback $round2_feedback 2>@1} message]} {
        problem "round 2 plan failed: $message"
    } else {
        set first [fill_charge $clock_net [near_fill [file join $dir round1 fill.def]]]
        set second [fill_charge $clock_net [near_fill [file join $dir round2 fill.def]]]
        puts "fill beside $clock_net: [format %.4f $first] fF in round 1, [format %.4f $second] fF in round 2"
        if {!($second < $first)} {
            problem "round 2 puts [format %.4f $second] fF of fill beside $clock_net, no less than the [format %.4f $first] fF of round 1"
        }
    }
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
