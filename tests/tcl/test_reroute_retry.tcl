set test_name reroute_retry
source [file join [file dirname [info script]] common.tcl]
package require json

# the retry case, built and finished once
set dir [test_dir]
set ::env(BURNISH_CASE_ODB) [file join $block_dir 6_final.odb]
set ::env(BURNISH_CASE_OUT) [file join $dir case.odb]
if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests cases reroute retry_case.tcl] \
        > [file join $dir case.log] 2>@1} message]} {
    fail "building the retry case failed: $message (see [file join $dir case.log])"
}
if {![regexp -line {^retry_case net (\S+) protected (\S+) } [read_file [file join $dir case.log]] -> net protected]} {
    fail "the case script named no plate net and no protected net"
}
set out [file join $dir out]
set ::env(BURNISH_ODB) [file join $dir case.odb]
set ::env(BURNISH_SDC) [file join $block_dir 6_final.sdc]
set ::env(BURNISH_OUT) $out
set ::env(BURNISH_ROUNDS) 1
set ::env(BURNISH_GUARD) 0

# a run that is left with an unfixable net fails its verdict and exits 1, an error exits 2
set code [catch {exec openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] > [file join $dir run.log] 2>@1}]
set code [expr {$code ? [lindex $::errorCode 2] : 0}]
if {$code ni {0 1} || ![file exists [file join $out report.json]]} {
    fail "the finishing run stopped with exit code $code and no report.json (see [file join $dir run.log])"
}
set stage [file join $out reroute]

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
    set critical {}
    set timed [file exists [file join $folder compose.txt]]
    if {$timed} {
        foreach line [split [read_file [file join $folder compose.txt]] \n] {
            set words [split $line " "]
            if {[lindex $words 0] eq "critical"} {
                lappend critical [lindex $words 1]
            }
        }
    }
    if {[lsort [dict keys $moved]] ne [lsort [dict get $attempt moved]]} {
        problem "attempt [dict get $attempt attempt] of $name: attempts.json and route.txt disagree on the moved nets"
    }
    dict set attempt moved_flags $moved
    dict set attempt free $free
    dict set attempt markers $markers
    dict set attempt critical $critical
    dict set attempt timed $timed
    dict lappend tried $name $attempt
}

# every net is tried in one series of at most two attempts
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
    if {[llength $list] > 2} {
        problem "$name was tried [llength $list] times"
    }
    if {[lmap attempt $list {dict get $attempt attempt}] ne [lrange {1 2} 0 [expr {[llength $list] - 1}]]} {
        problem "the attempts of $name are not numbered 1 and 2"
    }
}

# the plate net's first attempt is discarded because the router moved the protected net
if {![dict exists $tried $net]} {
    fail "the reroute stage never tried $net, so the case does not reach the discard"
}
set first [lindex [dict get $tried $net] 0]
if {[dict get $first result] ne "discarded"} {
    fail "the first attempt of $net was kept, so the case does not reach the discard"
}
set flags [expr {[dict exists $first moved_flags $protected] ? [dict get $first moved_flags $protected] : ""}]
if {$flags eq ""} {
    problem "the first attempt of $net did not move $protected"
} elseif {"dont_touch" ni [split $flags ,]} {
    problem "route.txt of the first attempt gives $protected the flags $flags, not dont_touch"
}
set reason [dict get $first reason]
if {![regexp {moved} $reason] || [string first $protected $reason] < 0 || [string first dont_touch $reason] < 0} {
    problem "the first attempt of $net was discarded for \"$reason\", which does not name the move of the dont_touch net $protected"
}

# the retry locks the protected and slack-losing moved nets, or every other moved net if none is to blame
dict for {name list} $tried {
    set earlier [lindex $list 0]
    if {[dict get $earlier result] eq "kept"} {
        if {[llength $list] > 1} {
            problem "$name was tried again after a kept attempt"
        }
        continue
    }
    set others [lsearch -all -inline -exact -not [dict keys [dict get $earlier moved_flags]] $name]
    if {[llength $others] == 0} {
        if {[llength $list] > 1} {
            problem "$name was retried although only the net itself moved"
        }
        continue
    }
    if {[llength $list] < 2} {
        problem "$name was given up after one attempt although [join $others {, }] moved"
        continue
    }
    set blamed {}
    set unjudged {}
    foreach other $others {
        if {[dict get $earlier moved_flags $other] ne "-" || $other in [dict get $earlier critical]} {
            lappend blamed $other
        } elseif {![dict get $earlier timed]} {
            lappend unjudged $other
        }
    }
    if {[llength $unjudged] > 0} {
        problem "attempt 1 of $name has no compose.txt, so the slack that [join $unjudged {, }] lost, which decides the retry's lock, is not known"
    }
    set wanted [lsort [expr {[llength $blamed] > 0 ? $blamed : $others}]]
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
    fail "$net was not retried, so the case does not reach the retry ([join $problems {; }])"
}

# a kept attempt moved no protected net, left no marker on a moved net and lost no slack
set kept_count 0
foreach attempt $attempts {
    if {[dict get $attempt result] ne "kept"} {
        continue
    }
    incr kept_count
    set label "kept attempt [dict get $attempt attempt] of [dict get $attempt net]"
    dict for {moved flags} [dict get $attempt moved_flags] {
        if {$flags ne "-"} {
            problem "$label moved the protected net $moved ($flags)"
        }
    }
    if {[llength [dict get $attempt markers]] > 0} {
        problem "$label left the marker [lindex [dict get $attempt markers] 0]"
    }
    if {[llength [dict get $attempt critical]] > 0} {
        problem "$label lost slack on [join [dict get $attempt critical] {, }]"
    }
}
puts "[llength $attempts] attempts, $kept_count kept"

# an unfixable net carries the reason of its last attempt, and report.json lists every attempt
set report [json::json2dict [read_file [file join $out report.json]]]
if {![dict exists $report reroutes] || [llength [dict get $report reroutes]] != [llength $attempts]} {
    problem "report.json does not list the [llength $attempts] attempts under reroutes"
}
set protected_nets {}
foreach line [split [read_file [file join $out snapshot.txt]] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "net" && ([lindex $words 2] eq "clock" || [lindex $words 3] ne "-")} {
        lappend protected_nets [lindex $words 1]
    }
}
set unfixable {}
foreach entry [dict get $report antennas] {
    set name [dict get $entry net]
    if {[dict get $entry fix] ne "none"} {
        continue
    }
    lappend unfixable $name
    if {![dict exists $entry reroute]} {
        problem "unfixable $name has no reroute field in report.json"
        continue
    }
    set field [dict get $entry reroute]
    if {![dict exists $tried $name]} {
        if {$name ni $protected_nets} {
            problem "unfixable $name was never tried by the reroute stage"
        } elseif {$field ne "not tried"} {
            problem "unfixable $name has no attempt, yet its reroute field reads \"$field\""
        }
        continue
    }
    set last [lindex [dict get $tried $name] end]
    set reason [dict get $last reason]
    if {[dict get $last result] ne "discarded" || $reason eq "" || [string first $reason $field] < 0} {
        problem "unfixable $name carries \"$field\", not the reason of its last attempt \"$reason\""
    }
}
if {[dict get [lindex [dict get $tried $net] end] result] eq "discarded" && $net ni $unfixable} {
    problem "$net was given up, yet report.json lists no unfixable antenna entry for it"
}
puts "[llength [lsort -unique $unfixable]] unfixable nets in report.json: [lsort -unique $unfixable]"

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
