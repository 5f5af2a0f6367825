set test_name apply_stale_changes
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
set ::env(BURNISH_TEST_COPY) [file join $dir moved.odb]
if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests tcl helpers move_one.tcl] 2>@1} message]} {
    fail "could not write the moved copy: $message"
}
lassign [plan_files] changes fill

burnish::load_block -odb $::env(BURNISH_TEST_COPY) -sdc $start_sdc
set out_odb [file join $dir candidate.odb]
if {![catch {burnish::apply -changes $changes -fill $fill -out_odb $out_odb -out_gds [file join $dir candidate.gds]} message]} {
    fail "apply accepted a change list planned before the block changed"
}
if {![regexp -nocase {digest|stale} $message]} {
    fail "apply stopped, but not on the digest: $message"
}
if {[file exists $out_odb]} {
    fail "apply wrote $out_odb"
}
if {[fill_count] != 0} {
    fail "apply left fill in the loaded block"
}
pass
