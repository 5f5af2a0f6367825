# register files in rows along the south and north core edges, pins toward the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set by_name [$inst getName] $inst }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
lassign [ord::get_core_area] x0 y0 x1 y1

# the west strip stays free for the memory buses, and the north row leaves the middle of its edge to the command pins
set west 100.0
set east 40.0
set gap 20.0
set left_pair [list [expr {$x0 + $west}] [expr {$x0 + $west + $width + $gap}]]
set right_pair [list [expr {$x1 - $east - 2 * $width - $gap}] [expr {$x1 - $east - $width}]]

switch [llength $srams] {
  2 { set slots [lmap x $left_pair {list $x $y0 MX}] }
  8 {
    set slots {}
    foreach x [concat $left_pair $right_pair] { lappend slots [list $x $y0 MX] }
    foreach x [concat $right_pair $left_pair] { lappend slots [list $x [expr {$y1 - $height}] R0] }
  }
  default { error "macros.tcl: no plan for [llength $srams] register files" }
}

foreach inst $srams slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}
