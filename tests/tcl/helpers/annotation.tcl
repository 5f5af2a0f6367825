# extracts a database the way verify does and writes the parasitic annotation report
set test_name annotation
source [file join [file dirname [info script]] .. common.tcl]

set report $::env(BURNISH_TEST_REPORT)
load_and_time $::env(BURNISH_TEST_ODB) [file join [file dirname $report] rcx]
sta::redirect_file_begin $report
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts annotated
exit 0
