set test_name reroute_sdc_dont_touch
source [file join [file dirname [info script]] common.tcl]
package require json

# the retry case with the strip's owner protected by the SDC alone
set dir [test_dir]
set ::env(BURNISH_CASE_ODB) [file join $block_dir 6_final.odb]
set ::env(BURNISH_CASE_OUT) [file join $dir flagged.odb]
if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests cases reroute retry_case.tcl] \
        > [file join $dir case.log] 2>@1} message]} {
    fail "building the retry case failed: $message (see [file join $dir case.log])"
}
if {![regexp -line {^retry_case net (\S+) protected (\S+) } [read_file [file join $dir case.log]] -> net protected]} {
    fail "the case script named no plate net and no protected net"
}
set ::env(BURNISH_CASE_ODB) [file join $dir flagged.odb]
set ::env(BURNISH_CASE_OUT) [file join $dir case.odb]
set ::env(BURNISH_CASE_NET) $protected
if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests tcl helpers clear_dont_touch.tcl] \
        > [file join $dir clear.log] 2>@1} message]} {
    fail "clearing the flag of $protected failed: $message"
}
set sdc [file join $dir case.sdc]
write_file $sdc "[read_file [file join $block_dir 6_final.sdc]]\nset_dont_touch \[get_nets {$protected}\]\n"

set out [file join $dir out]
set ::env(BURNISH_ODB) [file join $dir case.odb]
set ::env(BURNISH_SDC) $sdc
set ::env(BURNISH_OUT) $out
set ::env(BURNISH_ROUNDS) 1
set ::env(BURNISH_GUARD) 0
set code [catch {exec openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] > [file join $dir run.log] 2>@1}]
set code [expr {$code ? [lindex $::errorCode 2] : 0}]
set stage [file join $out reroute]
if {$code ni {0 1} || ![file exists [file join $stage attempts.json]]} {
    fail "the finishing run stopped with exit code $code and no reroute/attempts.json (see [file join $dir run.log])"
}

# the router's result flags the move of the SDC-only net
set route [file join $stage attempt1 route.txt]
if {![file exists $route]} {
    fail "the reroute stage wrote no attempt1/route.txt"
}
set moved [dict get [route_records $route] moved]
set flags [expr {[dict exists $moved $protected] ? [dict get $moved $protected] : ""}]
if {$flags eq ""} {
    fail "attempt 1 did not move $protected, so the case does not reach the rule"
}
if {"dont_touch" ni [split $flags ,]} {
    fail "attempt1/route.txt gives $protected the flags $flags, not dont_touch"
}

set first [lindex [json::json2dict [read_file [file join $stage attempts.json]]] 0]
if {[dict get $first net] ne $net} {
    fail "the first attempt is on [dict get $first net], not on the plate net $net"
}
set reason [dict get $first reason]
if {[dict get $first result] ne "discarded"} {
    fail "attempt 1 of $net was kept although it moved $protected"
}
if {[string first $protected $reason] < 0 || [string first dont_touch $reason] < 0} {
    fail "attempt 1 of $net was discarded for \"$reason\", which names neither $protected nor dont_touch"
}
puts "attempt 1 of $net discarded: $reason"
pass
