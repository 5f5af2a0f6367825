# export, plan and apply the unedited start once for every test
set test_name prepare
source [file join [file dirname [info script]] .. common.tcl]

file delete -force $start_plan
file mkdir [file join $start_plan out]
load_and_time $start_odb [file join $start_plan rcx]
burnish::export -out [file join $start_plan snapshot.txt]
if {[catch {exec $engine plan [file join $start_plan snapshot.txt] [file join $start_plan out] 2>@1} message]} {
    fail "engine plan: $message"
}
lassign [plan_files] changes fill
burnish::apply -changes $changes -fill $fill -out_odb [file join $start_plan candidate.odb] \
    -out_gds [file join $start_plan candidate.gds]
foreach file {candidate.odb candidate.gds} {
    if {![file exists [file join $start_plan $file]]} {
        fail "apply wrote no $file"
    }
}
puts prepared
exit 0
