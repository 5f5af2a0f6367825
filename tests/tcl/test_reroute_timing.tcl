set test_name reroute_timing
source [file join [file dirname [info script]] common.tcl]
package require json

# the neighbour case, built and finished once
set dir [test_dir]
set ::env(BURNISH_CASE_ODB) [file join $block_dir 6_final.odb]
set ::env(BURNISH_CASE_OUT) [file join $dir case.odb]
if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests cases reroute neighbour_case.tcl] \
        > [file join $dir case.log] 2>@1} message]} {
    fail "building the neighbour case failed: $message (see [file join $dir case.log])"
}
if {![regexp -line {^neighbour_case net (\S+) neighbour (\S+) } [read_file [file join $dir case.log]] -> net neighbour]} {
    fail "the case script named no plate net and no neighbour"
}

# the setup uncertainty of every clock grows by the longest period, so every clocked path fails and a
# net that loses more than 0.5 ps of setup slack is past its budget
set sdc_lines [split [read_file [file join $block_dir 6_final.sdc]] \n]
set longest 0
foreach line $sdc_lines {
    if {[regexp {^create_clock .*-period ([0-9.]+)} $line -> period]} {
        set longest [expr {max($longest, $period)}]
    }
}
set raised 0
set lines {}
foreach line $sdc_lines {
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (.*)$} $line -> uncertainty clocks]} {
        set line [format "set_clock_uncertainty -setup %.4f %s" [expr {$uncertainty + $longest}] $clocks]
        incr raised
    }
    lappend lines $line
}
if {$longest == 0 || $raised == 0} {
    fail "6_final.sdc has no clock period or no setup uncertainty to raise"
}
set sdc [file join $dir tight.sdc]
write_file $sdc [join $lines \n]

set out [file join $dir out]
set guard 0
set ::env(BURNISH_ODB) [file join $dir case.odb]
set ::env(BURNISH_SDC) $sdc
set ::env(BURNISH_OUT) $out
set ::env(BURNISH_ROUNDS) 1
set ::env(BURNISH_GUARD) $guard

# a run that is left with an unfixable net fails its verdict and exits 1, an error exits 2
set code [catch {exec openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] > [file join $dir run.log] 2>@1}]
set code [expr {$code ? [lindex $::errorCode 2] : 0}]
if {$code ni {0 1} || ![file exists [file join $out report.json]]} {
    fail "the finishing run stopped with exit code $code and no report.json (see [file join $dir run.log])"
}
set stage [file join $out reroute]

# setup slack of every net, as the stage's timing wrote it
proc setup_slacks {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set slacks [dict create]
    foreach line [split [read_file $path] \n] {
        if {[lindex [split $line " "] 0] eq "net"} {
            dict set slacks [lindex [split $line " "] 1] [lindex [split $line " "] 2]
        }
    }
    return $slacks
}

# attempts, with what route.txt and compose.txt recorded for each
set attempts [json::json2dict [read_file [file join $stage attempts.json]]]
set tried [dict create]
set folder_number 0
foreach attempt $attempts {
    set name [dict get $attempt net]
    set folder [file join $stage attempt[incr folder_number]]
    set moved [dict create]
    set free {}
    set markers {}
    if {![file exists [file join $folder route.txt]]} {
        problem "attempt [dict get $attempt attempt] of $name has no [file tail $folder]/route.txt"
    } else {
        set route [route_records [file join $folder route.txt]]
        set free [dict get $route free]
        set moved [dict get $route moved]
        set markers [dict get $route markers]
    }
    set critical [dict create]
    set verdict ""
    set timed [file exists [file join $folder compose.txt]]
    if {$timed} {
        foreach line [split [read_file [file join $folder compose.txt]] \n] {
            switch -- [lindex [split $line " "] 0] {
                critical { dict set critical [lindex [split $line " "] 1] [join [lrange [split $line " "] 2 end] " "] }
                verdict { set verdict [lindex [split $line " "] 1] }
            }
        }
    }
    if {[lsort [dict keys $moved]] ne [lsort [dict get $attempt moved]]} {
        problem "attempt [dict get $attempt attempt] of $name: attempts.json and route.txt disagree on the moved nets"
    }
    dict set attempt folder $folder
    dict set attempt moved_flags $moved
    dict set attempt free $free
    dict set attempt markers $markers
    dict set attempt critical $critical
    dict set attempt timed $timed
    dict set attempt verdict $verdict
    dict lappend tried $name $attempt
}

# the first attempt on the plate net passes the router's rules and is discarded for lost slack
if {![dict exists $tried $net]} {
    fail "the reroute stage never tried $net"
}
set first [lindex [dict get $tried $net] 0]
set others [lsearch -all -inline -exact -not [dict keys [dict get $first moved_flags]] $net]
if {[dict get $first result] ne "discarded"} {
    fail "the first attempt of $net was kept, so the case does not reach the discard for lost slack"
}
if {![dict get $first timed] || [dict get $first verdict] ne "discard"} {
    fail "the first attempt of $net was discarded by the router's result (\"[dict get $first reason]\"), not by its timing"
}
if {[llength $others] == 0} {
    fail "the first attempt of $net moved only $net, so no retry is due"
}
set critical [dict get $first critical]
if {[dict size $critical] == 0} {
    fail "compose.txt of the first attempt of $net names no net that lost slack"
}
set worst [lindex [dict keys $critical] 0]
set wanted_reason "[dict size $critical] nets lose slack past their budget, $worst [dict get $critical $worst]"
if {[dict get $first reason] ne $wanted_reason} {
    problem "the first attempt of $net was discarded for \"[dict get $first reason]\", not \"$wanted_reason\""
}

# every net whose setup slack in the measure files fell by more than 0.5 ps to below the guard is
# named with those figures, and no other net is named for setup
set before [setup_slacks [file join $stage start measure.txt]]
set after [setup_slacks [file join [dict get $first folder] measure measure.txt]]
set setup_losses 0
set worst_loss ""
dict for {name old} $before {
    if {![dict exists $after $name]} {
        continue
    }
    set new [dict get $after $name]
    set text [format "setup %.2f to %.2f ps" $old $new]
    set listed [expr {[dict exists $critical $name] && [string first $text [dict get $critical $name]] >= 0}]
    if {$new < $old - 0.5 && $new < $guard} {
        incr setup_losses
        if {$worst_loss eq "" || $old - $new > [lindex $worst_loss 0]} {
            set worst_loss [list [expr {$old - $new}] $name $old $new]
        }
        if {!$listed} {
            problem "$name lost setup slack ($text) but compose.txt does not name it so"
        }
    } elseif {[dict exists $critical $name] && [string match "*setup*" [dict get $critical $name]]} {
        problem "compose.txt names $name for setup ([dict get $critical $name]), which its timing ($text) does not show"
    }
}
if {$setup_losses == 0} {
    fail "no net lost setup slack past its budget in the first attempt of $net, by the measure files"
}
puts "first attempt of $net moved [join [dict keys [dict get $first moved_flags]] {, }]; $setup_losses nets lost setup slack, most [format %.2f [lindex $worst_loss 0]] ps on [lindex $worst_loss 1] ([format %.2f [lindex $worst_loss 2]] to [format %.2f [lindex $worst_loss 3]] ps)"

# every net is tried in one series of at most two attempts, and a retry locks the moved nets that are
# protected or lost slack, or every other moved net if none of them is to blame
set series {}
foreach attempt $attempts {
    set name [dict get $attempt net]
    if {[lindex $series end] ne $name} {
        if {$name in $series} {
            problem "$name is tried again after other nets"
        }
        lappend series $name
    }
}
dict for {name list} $tried {
    if {[lmap attempt $list {dict get $attempt attempt}] ne [lrange {1 2} 0 [expr {[llength $list] - 1}]]} {
        problem "the attempts of $name are numbered [lmap attempt $list {dict get $attempt attempt}], not 1 and 2"
    }
    set earlier [lindex $list 0]
    if {[dict get $earlier result] eq "kept"} {
        if {[llength $list] > 1} {
            problem "$name was tried again after a kept attempt"
        }
        continue
    }
    set moved_others [lsearch -all -inline -exact -not [dict keys [dict get $earlier moved_flags]] $name]
    if {[llength $moved_others] == 0} {
        if {[llength $list] > 1} {
            problem "$name was retried although only the net itself moved"
        }
        continue
    }
    if {[llength $list] < 2} {
        problem "$name was given up after one attempt although [join $moved_others {, }] moved"
        continue
    }
    set blamed {}
    foreach other $moved_others {
        if {[dict get $earlier moved_flags $other] ne "-" || [dict exists $earlier critical $other]} {
            lappend blamed $other
        }
    }
    set wanted [lsort [expr {[llength $blamed] > 0 ? $blamed : $moved_others}]]
    set retry [lindex $list 1]
    if {[lsort [dict get $retry locked]] ne $wanted} {
        problem "the retry of $name locked [list [dict get $retry locked]], the moved nets to lock are [list $wanted]"
    }
    foreach locked [dict get $retry locked] {
        if {$locked in [dict get $retry free] || [dict exists $retry moved_flags $locked]} {
            problem "the retry of $name left the locked net $locked free to move"
        }
    }
}
if {[llength [dict get $tried $net]] < 2} {
    fail "$net was not retried after its discard for lost slack ([join $problems {; }])"
}

# a kept attempt moved no protected net, left no marker on a moved net and lost no slack
foreach attempt $attempts {
    if {[dict get $attempt result] ne "kept"} {
        continue
    }
    set label "kept attempt [dict get $attempt attempt] of [dict get $attempt net]"
    dict for {moved flags} [dict get $attempt moved_flags] {
        if {$flags ne "-"} {
            problem "$label moved the protected net $moved ($flags)"
        }
    }
    if {[llength [dict get $attempt markers]] > 0} {
        problem "$label left the marker [lindex [dict get $attempt markers] 0]"
    }
    if {[dict size [dict get $attempt critical]] > 0} {
        problem "$label lost slack on [join [dict keys [dict get $attempt critical]] {, }]"
    }
}

# a kept retry clears the net, and a discarded one leaves it unfixable with its last reason
set report [json::json2dict [read_file [file join $out report.json]]]
if {![dict exists $report reroutes] || [llength [dict get $report reroutes]] != [llength $attempts]} {
    problem "report.json does not list the [llength $attempts] attempts under reroutes"
}
set last [lindex [dict get $tried $net] end]
set entries {}
foreach entry [dict get $report antennas] {
    if {[dict get $entry net] eq $net} {
        lappend entries $entry
    } elseif {[dict get $entry fix] eq "none" && ![dict exists $entry reroute]} {
        problem "unfixable [dict get $entry net] has no reroute field in report.json"
    }
}
set fixes [lsort -unique [lmap entry $entries {dict get $entry fix}]]
if {[dict get $last result] eq "kept"} {
    if {$fixes ne "reroute"} {
        problem "the retry of $net was kept, yet report.json gives it the fixes [list $fixes]"
    }
} else {
    set field "failed after [dict get $last attempt] attempts: [dict get $last reason]"
    if {"none" ni $fixes} {
        problem "$net was given up, yet report.json lists no unfixable antenna entry for it"
    }
    foreach entry $entries {
        if {[dict get $entry fix] eq "none" && (![dict exists $entry reroute] || [dict get $entry reroute] ne $field)} {
            problem "unfixable $net does not carry \"$field\" in report.json"
        }
    }
}
puts "retry of $net locked [join [dict get $last locked] {, }] and was [dict get $last result]: [dict get $last reason]"

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
