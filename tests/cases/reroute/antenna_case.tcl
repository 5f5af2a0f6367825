# usage: openroad -exit tests/cases/reroute/antenna_case.tcl, with BURNISH_CASE_ODB set to a routed
# block and BURNISH_CASE_OUT to the database to write
lappend auto_path [file normalize [file join [file dirname [info script]] .. .. .. tcl]]
package require burnish

foreach name {BURNISH_CASE_ODB BURNISH_CASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "antenna_case: $name is not set"
    exit 2
  }
}
read_db $::env(BURNISH_CASE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
burnish::via_origin_offsets

# every shape on Metal3, by owner
array set index {}
set wiring [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach shape [burnish::special_shapes $sbox] {
          if {[lindex $shape 0] eq "Metal3"} {
            burnish::index_shape index {*}$shape [$net getName]
          }
        }
      }
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  lassign [burnish::net_wiring $net] wires vias
  set shapes $wires
  foreach via $vias {
    lappend shapes {*}[burnish::token_shapes [list via {*}$via]]
  }
  dict set wiring [$net getName] $shapes
  foreach shape $shapes {
    if {[lindex $shape 0] eq "Metal3"} {
      burnish::index_shape index {*}$shape [$net getName]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach shape [burnish::master_shapes $master] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "Metal3"} {
      burnish::index_shape index Metal3 {*}[burnish::placed_box [$inst getOrient] [$master getWidth] [$master getHeight] \
        [$inst getLocation] $x1 $y1 $x2 $y2] [$inst getName]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] eq "Metal3"} {
    burnish::index_shape index Metal3 [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction
  }
}

proc root {parents_name item} {
  upvar 1 $parents_name parents
  while {$parents($item) ne $item} {
    set parents($item) $parents($parents($item))
    set item $parents($item)
  }
  return $item
}

proc touches {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b other bx1 by1 bx2 by2
  return [expr {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# the pieces on Metal1 to Metal3 that join the gate without the driver, and the other gates among them
proc gate_side {shapes gate_box driver_box others} {
  set pieces [list [list Metal1 {*}$gate_box] [list Metal1 {*}$driver_box]]
  foreach box $others {
    lappend pieces [list Metal1 {*}$box]
  }
  set first [llength $pieces]
  foreach shape $shapes {
    if {[lindex $shape 0] in {Metal1 Via1 Metal2 Via2 Metal3}} {
      lappend pieces $shape
    }
  }
  array set parents {}
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    set parents($i) $i
  }
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
      set a [lindex $pieces $i]
      set b [lindex $pieces $j]
      set joined [touches $a $b]
      if {!$joined} {
        # a cut joins the metal pieces that it overlaps on the layers above and below
        foreach {cut metals} {Via1 {Metal1 Metal2} Via2 {Metal2 Metal3}} {
          foreach {x y} [list $a $b $b $a] {
            if {[lindex $x 0] eq $cut && [lindex $y 0] in $metals && [touches [lreplace $x 0 0 [lindex $y 0]] $y]} {
              set joined 1
            }
          }
        }
      }
      if {$joined} {
        set parents([root parents $i]) [root parents $j]
      }
    }
  }
  if {[root parents 0] eq [root parents 1]} {
    return ""
  }
  set side {}
  for {set i $first} {$i < [llength $pieces]} {incr i} {
    if {[root parents $i] eq [root parents 0]} {
      lappend side [lindex $pieces $i]
    }
  }
  set joined {}
  for {set i 2} {$i < $first} {incr i} {
    if {[root parents $i] eq [root parents 0]} {
      lappend joined [expr {$i - 2}]
    }
  }
  return [list $side $joined]
}

proc crowded {x1 y1 x2 y2 space owner allowed} {
  global index
  set bin 5000
  for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin} {incr bx} {
    for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin} {incr by} {
      if {![info exists index(Metal3,$bx,$by)]} {
        continue
      }
      foreach shape $index(Metal3,$bx,$by) {
        lassign $shape sx1 sy1 sx2 sy2 other
        if {$sx1 < $x2 + $space && $x1 < $sx2 + $space && $sy1 < $y2 + $space && $y1 < $sy2 + $space
            && ($other ne $owner || [list $sx1 $sy1 $sx2 $sy2] ni $allowed)} {
          return 1
        }
      }
    }
  }
  return 0
}

# gates whose wiring up to Metal3 does not reach the driver
set antenna [dict create]
foreach lib [[ord::get_db] getLibs] {
  set antenna [dict merge $antenna [burnish::pin_antenna_areas $lib]]
}
set candidates {}
foreach name [lsort [dict keys $wiring]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set shapes [dict get $wiring $name]
  if {[lsearch -index 0 $shapes Metal4] < 0} {
    continue
  }
  # a diode on the net raises its limits, so such a net is left out
  set drivers {}
  set gates {}
  set diodes 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } elseif {![$master isBlock] && [$iterm getIoType] eq "INPUT" && [dict exists $antenna [$master getName] [[$iterm getMTerm] getName]]} {
      lassign [dict get $antenna [$master getName] [[$iterm getMTerm] getName]] gate_area diffusion_area
      if {$diffusion_area > 0} {
        incr diodes
      } elseif {$gate_area > 0} {
        lappend gates $iterm
      }
    }
  }
  if {$diodes > 0 || [llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
    continue
  }
  set box [[lindex $drivers 0] getBBox]
  set driver_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set boxes [lmap gate $gates {
    set box [$gate getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set areas [lmap gate $gates {lindex [dict get $antenna [[[$gate getInst] getMaster] getName] [[$gate getMTerm] getName]] 0}]
  foreach gate $gates gate_box $boxes gate_area $areas {
    lassign [gate_side $shapes $gate_box $driver_box [lsearch -all -inline -exact -not $boxes $gate_box]] side joined
    if {[llength $side] == 0} {
      continue
    }

    # a plate must hang on a Via2 that reaches the gate below Metal3, or a jumper could cut it off
    set lower [lsearch -all -inline -index 0 -not $shapes Metal3]
    set entries [lsearch -all -inline -index 0 [lindex [gate_side $lower $gate_box $driver_box {}] 0] Via2]
    if {[llength $entries] == 0} {
      continue
    }

    # every gate on that side shares the charge
    set others [lsearch -all -inline -exact -not $boxes $gate_box]
    set side_boxes [list $gate_box]
    foreach position $joined {
      set other [lindex $others $position]
      lappend side_boxes $other
      set gate_area [expr {$gate_area + [lindex $areas [lsearch -exact $boxes $other]]}]
    }
    set allowed [lmap shape [lsearch -all -inline -index 0 $side Metal3] {lrange $shape 1 4}]
    lappend candidates [list $gate_area $name $gate $side_boxes $entries $allowed]
  }
}

# a Metal3 plate hangs on the landing of a gate-side Via2 without covering the via's centre, so that
# no jumper cut on Metal3 can part it from the gates; the plate alone breaks the cumulative ratio by 15%
set width 1300
set clearance 250
set overlap 50
set chosen ""
set core [$block getCoreArea]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate gate_area name gate side_boxes entries allowed
  if {[llength [info procs case_accepts]] && ![case_accepts $name $gate]} {
    continue
  }
  set length [expr {10 * int(ceil(1.15 * 200.0 * $gate_area / ($width / double($dbu)) * $dbu / 10.0))}]
  foreach entry $entries {
    lassign $entry - x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set half [expr {$width / 2}]
    foreach plate [list \
        [list [expr {$x2 - $overlap}] [expr {$y - $half}] [expr {$x2 - $overlap + $length}] [expr {$y + $half}]] \
        [list [expr {$x1 + $overlap - $length}] [expr {$y - $half}] [expr {$x1 + $overlap}] [expr {$y + $half}]] \
        [list [expr {$x - $half}] [expr {$y2 - $overlap}] [expr {$x + $half}] [expr {$y2 - $overlap + $length}]] \
        [list [expr {$x - $half}] [expr {$y1 + $overlap - $length}] [expr {$x + $half}] [expr {$y1 + $overlap}]]] {
      lassign $plate px1 py1 px2 py2
      if {$px1 < [$core xMin] || $px2 > [$core xMax] || $py1 < [$core yMin] || $py2 > [$core yMax]} {
        continue
      }
      if {![crowded $px1 $py1 $px2 $py2 $clearance $name $allowed]} {
        set chosen [list $name $gate $side_boxes $gate_area $plate]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  puts stderr "antenna_case: no net has room for a Metal3 plate on its gate side"
  exit 1
}
lassign $chosen name gate side_boxes gate_area plate
set net [$block findNet $name]

# apply draws every added rectangle as a wire of the default width, so the plate goes in as
# overlapping strips of that width across its full extent
set strip [[$tech findLayer Metal3] getWidth]
set strips {}
lassign $plate px1 py1 px2 py2
set count [expr {int(ceil(double($width - $strip) / $strip)) + 1}]
for {set i 0} {$i < $count} {incr i} {
  set offset [expr {($width - $strip) * $i / ($count - 1)}]
  if {$px2 - $px1 > $py2 - $py1} {
    lappend strips [list rect Metal3 $px1 [expr {$py1 + $offset}] $px2 [expr {$py1 + $offset + $strip}]]
  } else {
    lappend strips [list rect Metal3 [expr {$px1 + $offset}] $py1 [expr {$px1 + $offset + $strip}] $py2]
  }
}
burnish::wire_encode $net [burnish::wire_replay $net] {} {} $strips

# hard placement blockages stand in for full rows, so that no diode fits near a gate of that side
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {32 * $dbu}]
foreach box $side_boxes {
  lassign $box gx1 gy1 gx2 gy2
  odb::dbBlockage_create $block [expr {$gx1 - $reach}] [expr {$gy1 - 2 * $row_height}] \
    [expr {$gx2 + $reach}] [expr {$gy2 + 2 * $row_height}]
}

check_antennas -net $name
set count [ant::antenna_violation_count]
if {$count == 0} {
  puts stderr "antenna_case: the plate leaves net $name without an antenna violation"
  exit 1
}
write_db $::env(BURNISH_CASE_OUT)
puts "case net $name gate [[$gate getInst] getName]/[[$gate getMTerm] getName] gate_area [format %.4f $gate_area] plate [join $plate { }] violations $count"
