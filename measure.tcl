lappend auto_path /work/wt/antenna/tcl
package require burnish
burnish::load_block -odb $::env(CANDIDATE) -sdc /var/cache/burnish/runL/burnish-L/start.sdc
burnish::extract -dir $::env(OUT)/rcx
report_parasitic_annotation -name slow -report_unannotated > $::env(OUT)/parasitics.txt
report_parasitic_annotation -name slow
foreach record [burnish::annotation_records $::env(OUT)/parasitics.txt [burnish::pin_net_map]] {
  if {[lindex $record 0] ne "parasitic" || ![string match clkload* [lindex $record 3]]} { puts $record }
}
check_antennas -report_file $::env(OUT)/antennas.txt
puts "antenna violations [ant::antenna_violation_count]"
foreach line [split [burnish::read_text $::env(OUT)/antennas.txt] \n] {
  if {[regexp {^Net: (\S+)} $line -> net]} { puts "antenna net $net" }
}
