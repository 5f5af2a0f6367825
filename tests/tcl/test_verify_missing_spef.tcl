set test_name verify_missing_spef
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
set out [file join $dir out]
set mark [file join $dir mark]
write_file $mark ""
# only this test's own folder, since other tests extract side by side
set marker [plant_wrapper [file join $dir bin] openroad \
    "find \"$dir\" -name '*.spef' -newer \"$mark\" -delete"]

lassign [run_verify $out] code message
if {![file exists $marker]} {
    fail "verify did not start openroad from PATH, so the SPEF was never removed"
}
if {![verify_failed_on $code $message $out $spef_words]} {
    fail "verify did not fail on the missing SPEF ($message)"
}
pass
