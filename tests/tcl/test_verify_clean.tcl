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

# the connectivity check ran and found every net as connected as at the start
set verdicts [split [read_file [file join $dir out verdict.txt]] \n]
if {[lsearch -glob $verdicts "parasitics pass *"] < 0} {
    fail "the verdict has no passing parasitics line"
}
set opens [lsearch -all -inline -glob $verdicts "* fail open*"]
if {[llength $opens] > 0} {
    fail "verify finds opens in the planned candidate: [lindex $opens 0]"
}
pass
