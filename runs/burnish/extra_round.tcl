# a further round by hand on a finished run: plan with every round's feedback, apply to a copy, verify
lappend auto_path tcl
package require burnish
set out [file normalize build/vu/burnish-M2/out]
set folder [file normalize build/vu/burnish-M2/round4]
burnish::load_block -odb [file normalize build/vu/burnish-M2/6_final.odb] -sdc [file normalize build/vu/burnish-M2/6_final.sdc]
file mkdir $folder/plan
set feedback {}
foreach round {1 2 3} { lappend feedback --feedback $out/round$round/verify/feedback.txt }
exec [file normalize build/engine-target/release/burnish-engine] plan $out/snapshot.txt $folder/plan {*}$feedback 2>@1
set text [burnish::read_text $folder/plan/changes.txt]
set kept {}
foreach line [split [string trimright $text "\n"] "\n"] { if {![string match "reroute *" $line]} { lappend kept $line } }
burnish::write_text $folder/plan/changes.txt "[join $kept "\n"]\n"
set candidate [burnish::apply_in_copy [file normalize build/vu/burnish-M2/6_final.odb] [file normalize build/vu/burnish-M2/6_final.sdc] $folder/plan $folder]
set verdict [burnish::verify -start [file normalize build/vu/burnish-M2/6_final.odb] -candidate $candidate -gds $folder/candidate.gds -out $folder/verify -sdc [file normalize build/vu/burnish-M2/6_final.sdc] -guard 0 -round 4 -changes $folder/plan/changes.txt]
puts "round4 verdict $verdict"
