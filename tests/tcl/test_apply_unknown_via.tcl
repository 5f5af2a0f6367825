set test_name apply_unknown_via
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
lassign [plan_files] changes fill
set text [read_file $changes]

# a via_swap at a place where the net has no via, and one to a definition the LEF lacks
set net ""
foreach line [split [read_file [file join $start_plan snapshot.txt]] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "via"} {
        lassign $words kind net via x y
        break
    }
}
if {$net eq ""} {
    fail "the start snapshot has no via record"
}
set cases [list \
    "via_swap bad_place $net [expr {$x + 5}] $y $via $via" \
    "via_swap bad_definition $net $x $y $via Via9_NOPE"]

burnish::load_block -odb $start_odb -sdc $start_sdc
set insts [llength [[ord::get_db_block] getInsts]]
foreach record $cases {
    set name [lindex $record 1]
    set broken [file join $dir $name.txt]
    write_file $broken "[string trimright $text \n]\n$record\n"
    set out_odb [file join $dir $name.odb]
    if {![catch {burnish::apply -changes $broken -fill $fill -out_odb $out_odb -out_gds [file join $dir $name.gds]} message]} {
        fail "apply accepted $record"
    }
    if {[file exists $out_odb]} {
        fail "apply wrote $out_odb for $record"
    }
    if {[fill_count] != 0 || [llength [[ord::get_db_block] getInsts]] != $insts} {
        fail "apply changed the loaded block before stopping on $record"
    }
}
pass
