set test_name reroute_replay
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] helpers reroute_case.tcl]
package require json

set case [reroute_case]
set name [dict get $case net]
set out [file join $case_dir out]
set dir [test_dir]
set report [json::json2dict [read_file [file join $out report.json]]]
set kept [file join $out round[dict get $report kept_round]]
set changes [file join $kept plan changes.txt]
set fill [file join $kept plan fill.def]
foreach file [list $changes $fill] {
    if {![file exists $file]} {
        fail "the kept round has no [file tail $file]"
    }
}

# rewire records lead the list, one of them for the case net
set lines [lmap line [split [read_file $changes] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set line
}]
if {[lindex $lines 0] ne "burnish-changes 1" || ![regexp {^digest ([0-9a-f]{64})$} [lindex $lines 1] -> list_digest]} {
    fail "the change list does not begin with its format and digest lines"
}
set records [lmap line [lrange $lines 2 end] {split $line " "}]
set kinds [lmap words $records {lindex $words 0}]
set leading [lsearch -not -exact $kinds rewire]
if {$leading < 0} {
    set leading [llength $kinds]
}
if {[lsearch -exact [lrange $kinds $leading end] rewire] >= 0} {
    fail "a rewire record follows another change"
}
set rewired [lmap words [lrange $records 0 [expr {$leading - 1}]] {lindex $words 2}]
if {$name ni $rewired} {
    fail "no rewire record for $name, rewired nets: $rewired"
}

# the list carries the digest of a fresh export of the input
burnish::load_block -odb [file join $case_dir case.odb] -sdc [file join $block_dir 6_final.sdc]
burnish::extract -dir [file join $dir rcx]
burnish::export -out [file join $dir snapshot.txt]
if {[catch {exec $engine digest [file join $dir snapshot.txt]} input_digest]} {
    fail "engine digest: $input_digest"
}
if {[string trim $input_digest] ne $list_digest} {
    fail "the change list carries $list_digest, the input exports as [string trim $input_digest]"
}

# apply replays the list on the input
if {[catch {burnish::apply -changes $changes -fill $fill -out_odb [file join $dir replay.odb]} message]} {
    fail "apply refused the final change list on the input: $message"
}
burnish::via_origin_offsets
set block [ord::get_db_block]
set replayed [dict create]
foreach net_name $rewired {
    dict set replayed $net_name [wiring_of [$block findNet $net_name]]
}

# the same nets as the final database has them, read in a child process
set script [file join $dir final_wiring.tcl]
write_file $script [join [list \
    "lappend auto_path [list [file join $root tcl]]" \
    "package require burnish" \
    "read_db [list [file join $out final.odb]]" \
    "burnish::via_origin_offsets" \
    "set block \[ord::get_db_block\]" \
    "foreach name [list $rewired] {" \
    "    lassign \[burnish::net_wiring \[\$block findNet \$name\]\] wires vias" \
    "    puts \"wiring \[list \$name \[list \[lsort \$wires\] \[lsort \$vias\]\]\]\"" \
    "}" \
    ""] \n]
if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} final_text]} {
    fail "reading final.odb failed: $final_text"
}
set final [dict create]
foreach line [split $final_text \n] {
    if {[lindex $line 0] eq "wiring"} {
        dict set final [lindex $line 1] [lindex $line 2]
    }
}
foreach net_name $rewired {
    if {![dict exists $final $net_name]} {
        fail "final.odb gave no wiring for $net_name"
    }
    if {[dict get $final $net_name] ne [dict get $replayed $net_name]} {
        fail "$net_name replayed on the input differs from final.odb"
    }
}
pass
