set test_name apply_rewire
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]
lassign [plan_files] changes fill
burnish::load_block -odb $start_odb -sdc $start_sdc
set block [ord::get_db_block]
burnish::via_origin_offsets

# twenty routed signal nets, each rewired to the wiring that it already has
set records {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[catch {burnish::path_tokens $net} tokens]} {
        continue
    }
    lappend records [list [$net getName] [burnish::wiring_tokens $net] $tokens]
    if {[llength $records] == 20} {
        break
    }
}
if {[llength $records] < 20} {
    fail "the start has fewer than 20 routed signal nets that a rewire can carry"
}

proc change_list {path records} {
    set lines [split [string trimright [read_file [lindex [plan_files] 0]] \n] \n]
    set rewires {}
    foreach record $records {
        lassign $record name old new
        lappend rewires "rewire w[llength $rewires] $name OLD [join $old { }] NEW [join $new { }]"
    }
    write_file $path "[join [list {*}[lrange $lines 0 1] {*}$rewires {*}[lrange $lines 2 end]] \n]\n"
}

# an OLD token that the block lacks stops apply before anything is written
lassign [lindex $records 0] name old new
regexp {^(.*,)(-?\d+)$} [lindex $old 0] -> head last
set shifted [lreplace $old 0 0 "$head[expr {$last + 5}]"]
set broken [file join $dir broken.txt]
change_list $broken [lreplace $records 0 0 [list $name $shifted $new]]
set net [$block findNet $name]
set before [burnish::wiring_tokens $net]
if {![catch {burnish::apply -changes $broken -fill $fill -out_odb [file join $dir broken.odb]} message]} {
    fail "apply accepted a rewire whose OLD tokens differ from the block"
}
if {![regexp {OLD} $message]} {
    fail "apply stopped, but not on the OLD tokens: $message"
}
if {[file exists [file join $dir broken.odb]] || [fill_count] != 0 || [burnish::wiring_tokens $net] ne $before} {
    fail "apply changed the loaded block before stopping on the broken rewire"
}

# the replayed wiring gives the same design records, so the fill DEF of the start still matches
set good [file join $dir rewired.txt]
change_list $good $records
if {[catch {burnish::apply -changes $good -fill $fill -out_odb [file join $dir rewired.odb]} message]} {
    fail "apply refused rewires to the nets' own wiring: $message"
}
pass
