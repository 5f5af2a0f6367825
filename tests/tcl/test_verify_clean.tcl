set test_name verify_clean
source [file join [file dirname [info script]] common.tcl]

# the unfaulted run that the two fault tests are measured against
set dir [test_dir]
lassign [run_verify [file join $dir out]] code message
if {$code != 0} {
    fail "verify stopped on the unedited candidate: $message"
}
if {[llength [glob -nocomplain -directory [file join $dir out] -type f *]] == 0} {
    fail "verify wrote nothing"
}
if {[verify_failed_on 0 "" [file join $dir out] [concat $spef_words $report_words]]} {
    fail "verify blames a SPEF or the deck report with no fault planted"
}
pass
