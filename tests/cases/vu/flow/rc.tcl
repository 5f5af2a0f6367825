# Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast corner with 0.88 times, so
# the flow's estimates are scaled alike per corner. Metal2 to Metal5 take the capacitance fitted to an extraction of
# the routed full-size block (fF/um): the stock value for Metal5 is 0.086, well under half of the extracted one, and
# Metal5 carries the longest buses, which repair then missed by up to 1.1 ns.
set fitted {Metal2 0.140 Metal3 0.175 Metal4 0.143 Metal5 0.206}

set stock [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $stock] "\n"]
close $stock

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command arguments]} continue
    if {[regexp {\-layer (\S+)} $arguments -> layer] && [dict exists $fitted $layer]} {
      regsub {\-capacitance \S+} $arguments "-capacitance [expr {[dict get $fitted $layer] * 1e-3}]" arguments
    }
    if {[regexp {\-capacitance (\S+)} $arguments -> capacitance]} {
      regsub {\-capacitance \S+} $arguments "-capacitance [expr {$capacitance * $scale}]" arguments
    }
    $command {*}$arguments -corner $corner
  }
}
