read_db $::env(JUDGE_ODB)
source [file join [file dirname [info script]] fill_to_swire.tcl]
write_db $::env(JUDGE_OUT)
puts "grounded: done"
