# command pins north, memory pins west
set block [ord::get_db_block]
set north {}
set west {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(cmd_|rsp_|clk_core$|rst_core_n$)} $name]} {
    lappend north $name
  } elseif {[regexp {^(mem_|clk_mem$|rst_mem_n$)} $name]} {
    lappend west $name
  } else {
    error "pins.tcl: port $name has no edge"
  }
}

# the north pins share the gap between the north register files
lassign [ord::get_die_area] x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2}]
set_io_pin_constraint -pin_names $north -region top:[expr {$middle - 90}]-[expr {$middle + 90}]
set_io_pin_constraint -pin_names $west -region left:*
