set test_name reroute_timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers reroute_case.tcl]
package require json

set case [reroute_case]
set out [file join $case_dir out]
set stage [file join $out reroute]
set attempts [json::json2dict [read_file [file join $stage attempts.json]]]
if {[llength $attempts] == 0} {
    fail "attempts.json lists no attempt"
}

# what each attempt moved and which nets lost slack
set tried [dict create]
set discarded 0
set retried 0
foreach attempt $attempts {
    set net [dict get $attempt net]
    set number [dict get $attempt attempt]
    set folder [file join $stage attempt$number]
    foreach file {route.txt compose.txt} {
        if {![file exists [file join $folder $file]]} {
            fail "attempt $number of $net has no $file"
        }
    }
    set protected {}
    set moved {}
    foreach line [split [read_file [file join $folder route.txt]] \n] {
        if {[lindex $line 0] eq "moved"} {
            lappend moved [lindex $line 1]
            if {[lindex $line 2] ne "-"} {
                lappend protected [lindex $line 1]
            }
        }
    }
    set critical {}
    foreach line [split [read_file [file join $folder compose.txt]] \n] {
        if {[lindex $line 0] eq "critical"} {
            lappend critical [lindex $line 1]
        }
    }
    if {[lsort $moved] ne [lsort [dict get $attempt moved]]} {
        fail "attempt $number of $net: attempts.json and route.txt disagree on the moved nets"
    }
    set kept [expr {[dict get $attempt result] eq "kept"}]
    if {$kept && [llength $protected] > 0} {
        fail "attempt $number of $net was kept although it moved protected nets $protected"
    }
    if {$kept && [llength $critical] > 0} {
        fail "attempt $number of $net was kept although $critical lost slack past their budget"
    }
    if {!$kept} {
        incr discarded
    }
    dict lappend tried $net [list $number $kept $moved [lsort -unique [concat $protected $critical]] [dict get $attempt locked] [dict get $attempt reason]]
}

# one retry at most, with the blamed nets locked
dict for {net list} $tried {
    if {[llength $list] > 2} {
        fail "$net was tried [llength $list] times"
    }
    lassign [lindex $list 0] - first_kept moved blamed
    if {$first_kept} {
        if {[llength $list] > 1} {
            fail "$net was tried again after a kept attempt"
        }
        continue
    }
    set others [lsearch -all -inline -exact -not $moved $net]
    if {[llength $others] == 0} {
        if {[llength $list] > 1} {
            fail "$net was retried although only the net itself moved"
        }
        continue
    }
    if {[llength $list] < 2} {
        fail "$net was given up without the retry with locked nets"
    }
    incr retried
    set wanted [expr {[llength $blamed] > 0 ? $blamed : $others}]
    set locked [lindex $list 1 4]
    foreach name $wanted {
        if {$name ne $net && $name ni $locked} {
            fail "the retry of $net did not lock $name"
        }
    }
}

# an unfixable net carries its failed attempt, unless it is protected
set protected_nets {}
foreach line [split [read_file [file join $out snapshot.txt]] \n] {
    if {[lindex $line 0] eq "net" && ([lindex $line 2] eq "clock" || [lindex $line 3] ne "-")} {
        lappend protected_nets [lindex $line 1]
    }
}
set report [json::json2dict [read_file [file join $out report.json]]]
foreach entry [dict get $report antennas] {
    set net [dict get $entry net]
    if {[dict get $entry fix] ne "none"} {
        continue
    }
    if {![dict exists $entry reroute]} {
        fail "unfixable $net has no reroute field in report.json"
    }
    if {![dict exists $tried $net]} {
        if {$net ni $protected_nets} {
            fail "unfixable $net was never tried by the reroute stage"
        }
        if {[dict get $entry reroute] ne "not tried"} {
            fail "unfixable $net has no attempt, yet its reroute field reads [dict get $entry reroute]"
        }
        continue
    }
    set last [lindex [dict get $tried $net] end]
    if {[lindex $last 1] || [dict get $entry reroute] ne [lindex $last 5]} {
        fail "unfixable $net does not carry its last failed attempt"
    }
}

# the rule only shows when an attempt is discarded and retried
if {$discarded == 0 || $retried == 0} {
    fail "no attempt was discarded and retried on this case ($discarded discarded, $retried retried), so the discard and the retry with locked nets are not shown"
}
pass
