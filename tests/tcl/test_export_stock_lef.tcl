set test_name export_stock_lef
source [file join [file dirname [info script]] common.tcl]

# the start was exported by the prepare step from the platform's own tech LEF
set text [read_file [file join $start_plan snapshot.txt]]
if {[lindex [split $text \n] 0] ne "burnish-snapshot 1"} {
    fail "snapshot does not start with burnish-snapshot 1"
}
foreach rule {MINIMUMCUT MAXWIDTH} {
    if {![regexp -line "^lef_rule \\S+ $rule \\S+" $text]} {
        fail "no lef_rule record lists $rule with a reason"
    }
}
pass
