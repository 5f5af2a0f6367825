# usage: openroad -exit tests/cases/reroute/neighbour_case.tcl, with BURNISH_CASE_ODB and BURNISH_CASE_OUT set as for
# antenna_case.tcl, whose case this extends

# a Metal2 strip of a nearby net is drawn within spacing of the landing of the via on the plate net's
# gate pin; every route to the pin then lands beside the strip, so the router can clear the marker only
# by moving that net, and not at all once that net is held
# the plate case's choice is held to a net whose gate landing has room for the strip
proc distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

proc metal2_shapes {} {
  global block wiring
  set others {}
  dict for {owner shapes} $wiring {
    foreach shape [lsearch -all -inline -index 0 $shapes Metal2] {
      lappend others [list $owner {*}[lrange $shape 1 4]]
    }
  }
  foreach special [$block getNets] {
    if {![$special isSpecial]} {
      continue
    }
    foreach swire [$special getSWires] {
      foreach sbox [$swire getWires] {
        foreach shape [burnish::special_shapes $sbox] {
          if {[lindex $shape 0] eq "Metal2"} {
            lappend others [list [$special getName] {*}[lrange $shape 1 4]]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach shape [burnish::master_shapes $master] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "Metal2"} {
        lappend others [list [$inst getName] {*}[burnish::placed_box [$inst getOrient] [$master getWidth] [$master getHeight] \
          [$inst getLocation] $x1 $y1 $x2 $y2]]
      }
    }
  }
  return $others
}

proc neighbour_choice {name gate} {
  global block tech dbu
  set net [$block findNet $name]
  if {![info exists ::metal2_others]} {
    set ::metal2_others [metal2_shapes]
  }
  set others $::metal2_others
  set metal2 [$tech findLayer Metal2]
  set width [$metal2 getWidth]
  set spacing [$metal2 getSpacing]
  set gap [expr {$spacing / 2}]
  set reach [expr {$dbu}]

  set box [$gate getBBox]
  set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set landing ""
  lassign [burnish::net_wiring $net] - vias
  foreach via $vias {
    set shapes [burnish::token_shapes [list via {*}$via]]
    set bottom [lsearch -inline -index 0 $shapes Metal1]
    set top [lsearch -inline -index 0 $shapes Metal2]
    if {$bottom ne "" && $top ne "" && [burnish::overlaps [lrange $bottom 1 4] $pin]} {
      set landing [lrange $top 1 4]
      break
    }
  }
  if {$landing eq ""} {
    return ""
  }

  # strips beside the landing, each joined to a Metal2 shape of its owner
  lassign $landing lx1 ly1 lx2 ly2
  set low [expr {min([lindex $pin 1], $ly1) - $gap}]
  set high [expr {max([lindex $pin 3], $ly2) + $gap}]
  set chosen ""
  foreach {x1 x2} [list [expr {$lx1 - $gap - $width}] [expr {$lx1 - $gap}] [expr {$lx2 + $gap}] [expr {$lx2 + $gap + $width}]] {
    foreach other [lsort -index 0 $others] {
      lassign $other owner sx1 sy1 sx2 sy2
      set candidate [$block findNet $owner]
      if {$owner eq $name || $candidate eq "NULL" || [$candidate isSpecial] || [$candidate getSigType] ne "SIGNAL"
          || [$candidate isDoNotTouch] || $sx2 <= $x1 || $x2 <= $sx1} {
        continue
      }
      if {$sy2 <= $low && $low - $sy2 < $reach} {
        set strip [list $x1 [expr {$sy2 - $width}] $x2 $high]
      } elseif {$sy1 >= $high && $sy1 - $high < $reach} {
        set strip [list $x1 $low $x2 [expr {$sy1 + $width}]]
      } elseif {$sy1 < $high && $low < $sy2} {
        set strip [list $x1 [expr {min($low, $sy1)}] $x2 [expr {max($high, $sy2)}]]
      } else {
        continue
      }

      # clear of everything but its owner, and short of the plate net's metal without touching it
      set clear 1
      foreach shape $others {
        set gauge [distance $strip [lrange $shape 1 4]]
        set shape_owner [lindex $shape 0]
        if {($shape_owner eq $name && $gauge == 0) || ($shape_owner ne $name && $shape_owner ne $owner && $gauge < $spacing)} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen [list $owner $strip]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    return ""
  }
  return [list $landing {*}$chosen]
}

proc case_accepts {name gate} {
  expr {[neighbour_choice $name $gate] ne ""}
}

source [file join [file dirname [info script]] antenna_case.tcl]

set chosen [neighbour_choice $name $gate]
if {$chosen eq ""} {
  puts stderr "neighbour_case: no net has room for a Metal2 strip beside the gate landing of $name"
  exit 1
}
set chosen [lassign $chosen landing]
lassign $chosen owner strip
set neighbour [$block findNet $owner]
burnish::wire_encode $neighbour [burnish::wire_replay $neighbour] {} {} [list [list rect Metal2 {*}$strip]]

check_antennas -net $owner
if {[ant::antenna_violation_count] > 0} {
  puts stderr "neighbour_case: the strip gives net $owner an antenna violation"
  exit 1
}
write_db $::env(BURNISH_CASE_OUT)
puts "neighbour_case net $name neighbour $owner strip Metal2 [join $strip { }] landing [join $landing { }]"
