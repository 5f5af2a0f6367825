set test_name verify_truncated_deck_report
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
set out [file join $dir out]
set marker [plant_wrapper [file join $dir bin] klayout {
for arg in "$@"; do
    case $arg in
        report=*)
            report=${arg#report=}
            if [ -f "$report" ]; then
                truncate -s $(( $(stat -c %s "$report") / 2 )) "$report"
            fi
            ;;
    esac
done}]

lassign [run_verify $out] code message
if {![file exists $marker]} {
    fail "verify did not start klayout from PATH, so the report was never cut"
}
if {![verify_failed_on $code $message $out $report_words]} {
    fail "verify did not fail on the truncated density report ($message)"
}
pass
