set test_name verify_slew_path
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]

load_and_time $start_odb [file join $dir rcx]
set block [ord::get_db_block]

# pins, drivers and inputs by net
set pin_nets [dict create]
set drivers [dict create]
set driver_pins [dict create]
set inputs [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [burnish::plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set pin_nets $pin $name
        switch -- [$iterm getIoType] {
            OUTPUT - INOUT {
                dict set drivers $name $inst
                dict set driver_pins $name $pin
            }
            INPUT { dict lappend inputs [$inst getName] [list $pin $name] }
        }
    }
    foreach bterm [$net getBTerms] {
        dict set pin_nets [burnish::plain_name [$bterm getName]] $name
    }
}

proc use {name} {
    return [burnish::net_use [$::block findNet $name]]
}

# largest slew of a pin over both corners and edges, in ps
proc pin_slew {pin} {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin in {"" NULL} || [catch {get_property $sta_pin slew_max} slew] || ![string is double -strict $slew]} {
        return ""
    }
    return [expr {$slew * 1000.0}]
}

# slew limit at the 70th percentile of driver slews
# A limit this low puts the flops whose clock pin has the largest slew on some
# paths, so that the end at a clock net and an empty path are seen. The limit
# is rounded to 1 ps so that few pins land within rounding of it.
set slews {}
dict for {name inst} $drivers {
    if {[use $name] ne "signal"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
            set slew [pin_slew [burnish::plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]]
            if {$slew ne ""} {
                lappend slews $slew
            }
        }
    }
}
if {[llength $slews] < 100} {
    fail "only [llength $slews] driver pins have a slew"
}
set slews [lsort -real $slews]
set limit [expr {round([lindex $slews [expr {int(0.7 * [llength $slews])}]]) / 1000.0}]
set_max_transition $limit [current_design]
puts "max transition $limit ns on the design"

set measure [file join $dir measure.txt]
burnish::verify_measure -out $measure -timing_only

# slew slack of every net by the timer, in ps
set report [file join $dir max_slew.txt]
report_check_types -max_slew -max_count 100000000 -digits 5 > $report
set net_slacks [dict create]
set rows 0
foreach line [split [read_file $report] \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin - - slack]} {
        continue
    }
    incr rows

    # an unloaded clock load cell has its output pin on no net
    if {![dict exists $pin_nets $pin]} {
        continue
    }
    set net [dict get $pin_nets $pin]
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $net_slacks $net] || [dict get $net_slacks $net] > $slack} {
        dict set net_slacks $net $slack
    }
}
if {$rows == 0} {
    fail "report_check_types -max_slew gave no pin"
}
set negative {}
set borderline {}
dict for {net slack} $net_slacks {
    if {abs($slack) < 0.005} {
        lappend borderline $net
    } elseif {$slack < 0} {
        lappend negative $net
    }
}
puts "[dict size $net_slacks] nets under a slew limit, [llength $negative] of them negative, [llength $borderline] within 0.005 ps of zero"
if {[llength $negative] < 20} {
    fail "only [llength $negative] nets have negative slew slack at $limit ns, too few to show the rule"
}

# slew paths and net records of the measure
set paths [dict create]
set record_slacks [dict create]
foreach line [split [string trim [read_file $measure]] \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        slew_path {
            set net [lindex $words 1]
            if {[dict exists $paths $net]} {
                problem "measure.txt has more than one slew_path line for $net"
            }
            dict set paths $net [lrange $words 2 end]
        }
        net {
            dict set record_slacks [lindex $words 1] [lindex $words 4]
        }
    }
}
puts "measure.txt holds [dict size $paths] slew_path lines"

# the negative nets of the timer and of the net records against the lines
proc check_lines {paths} {
    set found {}
    foreach net $::negative {
        if {![dict exists $paths $net]} {
            lappend found "$net has slew slack [format %.3f [dict get $::net_slacks $net]] ps but no slew_path line"
        }
    }
    dict for {net path} $paths {
        if {$net in $::borderline} {
            continue
        }
        if {![dict exists $::net_slacks $net]} {
            lappend found "slew_path line for $net, which the timer gives no slew limit"
        } elseif {[dict get $::net_slacks $net] >= 0} {
            lappend found "slew_path line for $net, whose slew slack is [format %.3f [dict get $::net_slacks $net]] ps"
        }
    }
    dict for {net slack} $::record_slacks {
        if {$slack < 0 && $net ni $::borderline && ![dict exists $paths $net]} {
            lappend found "the net record of $net gives slew slack $slack ps, but it has no slew_path line"
        }
    }
    return $found
}

# whether an input pin has a timing arc to an output pin, by its Liberty cell,
# with the timer's edges between the two pins as a second reading
set arcs [dict create]
set cell_arcs [dict create]
proc has_arc {from to} {
    set key [list $from $to]
    if {![dict exists $::arcs $key]} {
        set from_pin [sta::find_pin $from]
        set to_pin [sta::find_pin $to]
        if {$from_pin in {"" NULL} || $to_pin in {"" NULL}} {
            fail "the timer has no pin $from or $to"
        }
        set cell [[$from_pin instance] liberty_cell]
        if {$cell in {"" NULL}} {
            fail "$from has no Liberty cell"
        }
        set cell_name [$cell name]
        if {![dict exists $::cell_arcs $cell_name]} {
            dict set ::cell_arcs $cell_name [lmap set [$cell timing_arc_sets] {list [[$set from] name] [[$set to] name]}]
        }
        set arc [expr {[list [$from_pin port_name] [$to_pin port_name]] in [dict get $::cell_arcs $cell_name]}]
        set roles [lmap edge [get_timing_edges -from $from_pin -to $to_pin] {$edge role}]
        if {$arc != ([llength $roles] > 0)} {
            problem "$cell_name has [expr {$arc ? {an arc} : {no arc}}] from [$from_pin port_name] to [$to_pin port_name], but the timer has [expr {$arc ? {no edge} : {an edge}}] from $from to $to"
        }
        dict set ::arcs $key [list $arc $roles]
    }
    return [lindex [dict get $::arcs $key] 0]
}

# roles of the timer's edges from an input pin to an output pin
proc arc_roles {from to} {
    has_arc $from $to
    return [lindex [dict get $::arcs [list $from $to]] 1]
}

# input pins of the driver of a net as {pin net slew arc}
proc driver_inputs {net} {
    if {![dict exists $::drivers $net]} {
        return {}
    }
    set name [[dict get $::drivers $net] getName]
    if {![dict exists $::inputs $name]} {
        return {}
    }
    set output [dict get $::driver_pins $net]
    set entries {}
    foreach entry [dict get $::inputs $name] {
        lassign $entry pin input
        lappend entries [list $pin $input [pin_slew $pin] [has_arc $pin $output]]
    }
    return $entries
}

# nets on the inputs with an arc to the driving pin that share their largest slew
# Pins within 0.01 ps of the largest are taken as ties, so the path may name
# the net of any of them.
proc next_nets {net} {
    set slews {}
    foreach entry [driver_inputs $net] {
        lassign $entry pin input slew arc
        if {$arc && $slew ne ""} {
            lappend slews [list $input $slew]
        }
    }
    if {[llength $slews] == 0} {
        return {}
    }
    set largest [tcl::mathfunc::max {*}[lmap entry $slews {lindex $entry 1}]]
    set nets {}
    foreach entry $slews {
        lassign $entry input slew
        if {$slew >= $largest - 0.01 && $input ni $nets} {
            lappend nets $input
        }
    }
    return $nets
}

# pins of the driver of a net that a step to another net goes through, split
# by whether they have an arc to the driving pin
proc step_pins {net step} {
    set with {}
    set without {}
    foreach entry [driver_inputs $net] {
        lassign $entry pin input slew arc
        if {$input eq $step} {
            if {$arc} {
                lappend with $pin
            } else {
                lappend without $pin
            }
        }
    }
    return [list $with $without]
}

# one path against the rule, with the reason it stops
proc check_path {net path} {
    set found {}
    if {[llength $path] > 16} {
        lappend found "the slew path of $net has [llength $path] nets"
    }
    set previous $net
    set seen {}
    foreach step $path {
        if {[$::block findNet $step] eq "NULL"} {
            lappend found "the slew path of $net names $step, which is no net of the block"
            return [list $found ""]
        }
        set choices [next_nets $previous]
        if {$step ni $choices} {
            lassign [step_pins $previous $step] with without
            if {[llength $with] == 0 && [llength $without] > 0} {
                lappend found "the slew path of $net goes from $previous to $step through [join $without { and }], which has no timing arc to [dict get $::driver_pins $previous]"
            } else {
                lappend found "the slew path of $net goes from $previous to $step, but the input of largest slew with an arc to its driving pin is on [expr {$choices eq {} ? {no net} : [join $choices { or }]}]"
            }
            return [list $found ""]
        }
        if {[use $step] ne "signal"} {
            lappend found "the slew path of $net takes in the [use $step] net $step"
        }
        if {$step in $seen} {
            lappend found "the slew path of $net names $step twice"
        }
        lappend seen $step
        set previous $step
    }
    if {[llength $path] >= 16} {
        return [list $found "16 nets"]
    }

    set choices [next_nets $previous]
    set entries [driver_inputs $previous]
    set reason ""
    if {![dict exists $::drivers $previous]} {
        set reason "no driving instance"
    } elseif {$entries eq {}} {
        set reason "a driver without inputs"
    } elseif {1 ni [lmap entry $entries {lindex $entry 3}]} {
        set reason "a driver without an input arc"
    } else {
        foreach choice $choices {
            if {[use $choice] ne "signal"} {
                set reason "a [use $choice] net"
            } elseif {$choice in $seen || $choice eq $net} {
                set reason "a net already on the path"
            }
        }
    }
    if {$reason eq ""} {
        lappend found "the slew path of $net stops after [llength $path] nets at $previous, whose driver's input of largest slew with an arc to its driving pin is on [expr {$choices eq {} ? {no net} : [join $choices { or }]}]"
    }
    return [list $found $reason]
}

foreach text [check_lines $paths] {
    problem $text
}
set lengths {}
set ends [dict create]
set undriven_ends [dict create]
set own_loops 0
set arcless_steps 0
set arcless_paths 0
set reset_paths 0
dict for {net path} $paths {
    lappend lengths [llength $path]
    lassign [check_path $net $path] found reason
    foreach text $found {
        problem $text
    }
    if {$reason ne ""} {
        dict incr ends $reason
    }
    if {$reason eq "no driving instance"} {
        dict incr undriven_ends [expr {$path eq {} ? $net : [lindex $path end]}]
    }
    if {$net in $path} {
        incr own_loops
    }

    # arcs of every step, past the first fault too
    set previous $net
    set count 0
    set reset 0
    foreach step $path {
        lassign [step_pins $previous $step] with without
        if {[llength $with] == 0 && [llength $without] > 0} {
            incr count
        }
        foreach pin $with {
            if {"Reg Set/Clr" in [arc_roles $pin [dict get $driver_pins $previous]]} {
                set reset 1
            }
        }
        set previous $step
    }
    incr arcless_steps $count
    if {$count > 0} {
        incr arcless_paths
    }
    incr reset_paths $reset
}
if {[llength $lengths] > 0} {
    puts "path lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] nets, ends: $ends"
}
set undriven_ends [lsort -stride 2 -index 1 -integer -decreasing $undriven_ends]
puts "nets without a driving instance at the end: [llength [dict keys $undriven_ends]], most paths: [lrange $undriven_ends 0 5]"
puts "$arcless_steps steps on $arcless_paths paths go through an input without a timing arc to the driving pin"
puts "$reset_paths paths step through a flop's set or clear arc"
if {$own_loops > 0} {
    puts "$own_loops paths lead back to their own net"
}

# the least slack at or above zero
set least ""
dict for {net slack} $net_slacks {
    if {$slack >= 0.005 && ($least eq "" || $slack < [dict get $net_slacks $least])} {
        set least $net
    }
}
if {$least eq ""} {
    problem "no net has slew slack at or above zero"
} else {
    puts "least slack at or above zero: $least at [format %.3f [dict get $net_slacks $least]] ps"
    if {[dict exists $paths $least]} {
        problem "$least has slew slack [format %.3f [dict get $net_slacks $least]] ps but a slew_path line"
    }
}

# the checks must catch planted faults in the lines
# Each fault is made from the longest path that stopped short of 16 nets, so
# that a path cut by one net no longer ends for a reason of the rule.
set sample ""
dict for {net path} $paths {
    if {[llength $path] >= 2 && [llength $path] < 16 && ($sample eq "" || [llength $path] > [llength [dict get $paths $sample]])} {
        set sample $net
    }
}
if {$sample eq "" || $least eq ""} {
    problem "no path of 2 to 15 nets to plant faults in"
} else {
    set path [dict get $paths $sample]
    set faults [dict create         "reversed path" [list line [dict replace $paths $sample [lreverse $path]]]         "path cut by one net" [list path [lrange $path 0 end-1]]         "net repeated at the end" [list path [concat $path [lindex $path end]]]         "line removed" [list line [dict remove $paths $sample]]         "line for $least" [list line [dict replace $paths $least [dict get $paths $sample]]]]
    dict for {name fault} $faults {
        lassign $fault kind value
        if {$kind eq "line"} {
            set found [check_lines $value]
            dict for {net path} $value {
                lappend found {*}[lindex [check_path $net $path] 0]
            }
        } else {
            set found [lindex [check_path $sample $value] 0]
        }
        if {[llength $found] == 0} {
            problem "the checks miss a planted fault in the slew path of $sample: $name"
        } else {
            puts "planted fault, $name: [lindex $found 0]"
        }
    }
}

# a step through an input without an arc to the driving pin
# The input of largest slew of its driver is taken where the block has one,
# because that is the step the rule without arcs would take.
proc arcless_step {} {
    set fallback ""
    dict for {net path} $::paths {
        set previous $net
        set prefix {}
        foreach step $path {
            set entries [driver_inputs $previous]
            set slews {}
            foreach entry $entries {
                if {[lindex $entry 2] ne ""} {
                    lappend slews [lindex $entry 2]
                }
            }
            foreach entry $entries {
                lassign $entry pin input slew arc
                if {$arc || $slew eq "" || $input in [next_nets $previous] || $input eq $net || $input in $prefix
                        || [$::block findNet $input] eq "NULL" || [use $input] ne "signal"} {
                    continue
                }
                set fault [list $net [concat $prefix [list $input]] $pin]
                if {$slew >= [tcl::mathfunc::max {*}$slews] - 0.01} {
                    return [concat $fault 1]
                }
                if {$fallback eq ""} {
                    set fallback [concat $fault 0]
                }
            }
            lappend prefix $step
            set previous $step
        }
    }
    return $fallback
}

set planted [arcless_step]
if {$planted eq ""} {
    problem "no driver on any slew path has an input without an arc to plant a fault in"
} else {
    lassign $planted net path pin largest
    set found [lindex [check_path $net $path] 0]
    if {[llength $found] == 0} {
        problem "the checks miss a planted fault in the slew path of $net: a step through $pin, which has no arc"
    } elseif {![string match "*has no timing arc*" [lindex $found 0]]} {
        problem "the checks catch a step of $net through $pin, which has no arc, for another reason: [lindex $found 0]"
    } else {
        puts "planted fault, step through $pin[expr {$largest ? ", the input of largest slew" : ""}]: [lindex $found 0]"
    }
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
