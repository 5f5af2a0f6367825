set test_name verify_slew_path
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

load_and_time $start_odb [file join $dir rcx]
set block [ord::get_db_block]

# pins, drivers and inputs by net
set pin_nets [dict create]
set drivers [dict create]
set inputs [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [burnish::plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set pin_nets $pin $name
        switch -- [$iterm getIoType] {
            OUTPUT - INOUT { dict set drivers $name $inst }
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

# nets on the input pins of the driver of a net that share its largest slew
# Pins within 0.01 ps of the largest are taken as ties, so the path may name
# the net of any of them.
proc next_nets {net} {
    if {![dict exists $::drivers $net]} {
        return {}
    }
    set name [[dict get $::drivers $net] getName]
    if {![dict exists $::inputs $name]} {
        return {}
    }
    set slews {}
    foreach entry [dict get $::inputs $name] {
        lassign $entry pin input
        set slew [pin_slew $pin]
        if {$slew ne ""} {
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
            lappend found "the slew path of $net goes from $previous to $step, but the input of largest slew of its driver is on [expr {$choices eq {} ? {no net} : [join $choices { or }]}]"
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
    set reason ""
    if {![dict exists $::drivers $previous]} {
        set reason "no driving instance"
    } elseif {$choices eq {}} {
        set reason "a driver without inputs"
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
        lappend found "the slew path of $net stops after [llength $path] nets at $previous, whose driver's input of largest slew is on [join $choices { or }]"
    }
    return [list $found $reason]
}

foreach text [check_lines $paths] {
    problem $text
}
set lengths {}
set ends [dict create]
set own_loops 0
dict for {net path} $paths {
    lappend lengths [llength $path]
    lassign [check_path $net $path] found reason
    foreach text $found {
        problem $text
    }
    if {$reason ne ""} {
        dict incr ends $reason
    }
    if {$net in $path} {
        incr own_loops
    }
}
if {[llength $lengths] > 0} {
    puts "path lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] nets, ends: $ends"
}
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

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
