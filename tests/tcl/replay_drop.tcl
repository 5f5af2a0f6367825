# a plan of the reduced block, applied to the reduced block after the netlist drop, must be refused by its digest
# and leave the block and the output path untouched
lappend auto_path [file join $::env(BURNISH_ROOT) tcl]
package require burnish

proc fail {message} {
  puts "FAIL replay_drop: $message"
  exit 1
}

set odb $::env(BURNISH_DROP_ODB)
set plan $::env(BURNISH_PLAN)
set out $::env(BURNISH_REPLAY_OUT)
foreach path [list $odb [file join $plan changes.txt] [file join $plan fill.def]] {
  if {![file isfile $path]} {
    fail "$path not found"
  }
}
file delete -force $out
file mkdir $out
set input_hash [lindex [exec sha256sum $odb] 0]

burnish::load_block -odb $odb -sdc [file rootname $odb].sdc
set out_odb [file join $out candidate.odb]
if {![catch {burnish::apply -changes [file join $plan changes.txt] -fill [file join $plan fill.def] \
    -out_odb $out_odb -out_gds [file join $out candidate.gds]} message]} {
  fail "apply accepted the plan on the dropped block"
}
if {![regexp {stale change list} $message]} {
  fail "apply stopped, but not on the digest: $message"
}
if {[file exists $out_odb] || [file exists [file join $out candidate.gds]]} {
  fail "apply wrote into $out"
}
if {[llength [[ord::get_db_block] getFills]] != 0} {
  fail "apply left fill in the loaded block"
}
if {[lindex [exec sha256sum $odb] 0] ne $input_hash} {
  fail "the dropped block's database changed"
}
puts "refused: $message"
puts "PASS replay_drop"
