proc burnish::master_kind {master} {
  set type [$master getType]
  switch -glob -- $type {
    BLOCK* { return macro }
    CORE_ANTENNACELL { return diode }
    CORE_WELLTAP { return tap }
    CORE_SPACER {
      # the kit marks decap and filler cells alike as CORE SPACER in its LEF
      if {[string match -nocase *decap* [$master getName]]} {
        return decap
      }
      return filler
    }
    default { return cell }
  }
}

proc burnish::master_class {master} {
  return [dict get {macro block diode diode tap tap decap decap filler filler cell core} \
    [master_kind $master]]
}

proc burnish::net_use {net} {
  switch -- [$net getSigType] {
    CLOCK { return clock }
    POWER { return power }
    GROUND { return ground }
    default { return signal }
  }
}

proc burnish::layer_orders {} {
  variable layer_order
  set tech [[ord::get_db] getTech]
  set layer_order [dict create]
  set order 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict set layer_order [$layer getName] [incr order]
    }
  }
  return $layer_order
}

proc burnish::sort_shapes {records} {
  # records are {net layer_order x1 y1 x2 y2 line}; stable passes from the last key
  foreach index {5 4 3 2} {
    set records [lsort -integer -index $index $records]
  }
  set records [lsort -integer -index 1 $records]
  return [lsort -index 0 $records]
}

proc burnish::via_origin_offsets {} {
  variable via_offset
  array unset via_offset
  foreach via [[[ord::get_db] getTech] getVias] {
    set box [$via getBBox]
    set via_offset([$via getName]) [list [$box xMin] [$box yMin]]
  }
}

# dbWirePathItr skips RECT patches, so the raw encoding is walked for them
proc burnish::wire_patches {wire layer_names via_layers} {
  set patches {}
  set length [$wire length]
  set layer ""
  set x 0
  set y 0
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set code [expr {$opcode & 0x1F}]
    switch -- $code {
      0 - 1 - 13 {
        set layer [dict get $layer_names [$wire getData $index]]
      }
      2 {
        set junction [$wire getData $index]
        lassign $at($junction) layer x y
      }
      4 { set x [$wire getData $index] }
      5 { set y [$wire getData $index] }
      7 {
        return -code error "block via"
      }
      8 {
        lassign [dict get $via_layers [$wire getData $index]] bottom top
        set layer [expr {($opcode & 0x80) ? $top : $bottom}]
      }
      14 {
        set dx1 [$wire getData $index]
        set dy1 [$wire getData [expr {$index + 1}]]
        set dx2 [$wire getData [expr {$index + 2}]]
        set dy2 [$wire getData [expr {$index + 3}]]
        lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      }
    }
    set at($index) [list $layer $x $y]
  }
  return $patches
}

proc burnish::net_wiring {net} {
  # returns {wires vias}; wires are {layer x1 y1 x2 y2}, vias {name x y}
  variable via_offset
  variable wiring_maps
  set wire [$net getWire]
  set wires {}
  set vias {}
  if {$wire eq "NULL"} {
    return [list $wires $vias]
  }
  if {![info exists wiring_maps]} {
    set layer_names [dict create]
    set via_layers [dict create]
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
      dict set layer_names [$layer getId] [$layer getName]
    }
    foreach via [$tech getVias] {
      dict set via_layers [$via getId] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    set wiring_maps [list $layer_names $via_layers]
  }
  lassign $wiring_maps layer_names via_layers

  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [$point getX] [$point getY]]
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set point [$path_shape cget -point]
      set current [list [$point getX] [$point getY]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          fail "net [$net getName] uses a generated via, which the engine does not model"
        }
        set name [$via getName]
        lassign $via_offset($name) offset_x offset_y
        lappend vias [list $name [expr {[$box xMin] - $offset_x}] [expr {[$box yMin] - $offset_y}]]
      } else {
        lassign $previous x0 y0
        lassign $current x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
          fail "net [$net getName] has a non-Manhattan segment ($x0 $y0) to ($x1 $y1)"
        }
        lappend wires [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set previous $current
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  if {[catch {wire_patches $wire $layer_names $via_layers} patches]} {
    fail "net [$net getName] uses a generated via, which the engine does not model"
  }
  lappend wires {*}$patches
  return [list $wires $vias]
}

# wire and via records of one net, in snapshot order
proc burnish::net_wiring_records {net layer_order} {
  set name [$net getName]
  lassign [net_wiring $net] wires vias
  set lines {}
  set records {}
  foreach wire [lsort -unique $wires] {
    lassign $wire layer x1 y1 x2 y2
    lappend records [list $name [dict get $layer_order $layer] $x1 $y1 $x2 $y2 "wire $name $layer $x1 $y1 $x2 $y2"]
  }
  foreach record [sort_shapes $records] {
    lappend lines [lindex $record 6]
  }
  set records {}
  foreach via [lsort -unique $vias] {
    lassign $via via_name x y
    set cut [[[[ord::get_db] getTech] findVia $via_name] getBottomLayer]
    set order [expr {[dict get $layer_order [$cut getName]] + 1}]
    lappend records [list $name $order $x $y 0 0 "via $name $via_name $x $y"]
  }
  foreach record [sort_shapes $records] {
    lappend lines [lindex $record 6]
  }
  return $lines
}

proc burnish::special_shapes {sbox} {
  # one rectangle per metal or cut of a special via
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  lassign [$sbox getViaXY] x y
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

proc burnish::write_design_records {channel} {
  set block [block]
  set layer_order [layer_orders]
  via_origin_offsets
  variable wiring_maps
  unset -nocomplain wiring_maps

  puts $channel "design [$block getName]"
  puts $channel "units [$block getDbUnitsPerMicron]"
  set die [$block getDieArea]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] "row [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]"]
  }
  foreach row [lsort -index 0 $rows] {
    puts $channel [lindex $row 1]
  }

  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lappend insts [list [$inst getName] "inst [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [master_kind $master]"]
  }
  foreach inst [lsort -index 0 $insts] {
    puts $channel [lindex $inst 1]
  }

  set shielded [shielded_nets $block]

  set nets {}
  set iterms {}
  set bterms {}
  foreach net [$block getNets] {
    set name [$net getName]
    set flags {}
    if {[$net isDoNotTouch]} { lappend flags dont_touch }
    if {[dict exists $shielded $name]} { lappend flags shielded }
    if {[$net isSpecial]} { lappend flags special }
    if {$flags eq ""} { set flags - } else { set flags [join $flags ,] }
    lappend nets [list $name "net $name [net_use $net] $flags"]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      lappend iterms [list $name $inst_name $pin "iterm $name $inst_name $pin"]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend bterms [list $name [$bterm getName] [dict get $layer_order [[$box getTechLayer] getName]] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            "bterm $name [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
        }
      }
    }
  }
  foreach net [lsort -index 0 $nets] {
    puts $channel [lindex $net 1]
  }
  foreach index {2 1 0} {
    set iterms [lsort -index $index $iterms]
  }
  foreach iterm $iterms {
    puts $channel [lindex $iterm 3]
  }
  foreach index {6 5 4 3} {
    set bterms [lsort -integer -index $index $bterms]
  }
  set bterms [lsort -integer -index 2 $bterms]
  set bterms [lsort -index 1 $bterms]
  foreach bterm [lsort -index 0 $bterms] {
    puts $channel [lindex $bterm 7]
  }

  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed [list [$net getName] $net]
    }
  }
  foreach entry [lsort -index 0 $routed] {
    foreach line [net_wiring_records [lindex $entry 1] $layer_order] {
      puts $channel $line
    }
  }

  set records {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getDirection] eq "OCTILINEAR" || (![$sbox isVia] && [$sbox getTechLayer] eq "NULL")} {
          fail "net $name has a non-Manhattan special wire"
        }
        foreach shape [special_shapes $sbox] {
          lassign $shape layer x1 y1 x2 y2
          lappend records [list $name [dict get $layer_order $layer] $x1 $y1 $x2 $y2 "swire $name $layer $x1 $y1 $x2 $y2"]
        }
      }
    }
  }
  foreach record [sort_shapes [lsort -unique $records]] {
    puts $channel [lindex $record 6]
  }

  set records {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "*" : [$layer getName]}]
    set order [expr {$layer eq "NULL" ? 0 : [dict get $layer_order $layer_name]}]
    lappend records [list - $order [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      "blockage $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
  }

  # soft and partial placement blockages only steer the placer
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend records [list - -1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      "blockage placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
  }
  foreach record [sort_shapes [lsort -unique $records]] {
    puts $channel [lindex $record 6]
  }
}

proc burnish::design_digest {} {
  set path [file join [temporary_dir] design_[pid].txt]
  set channel [open $path w]
  fconfigure $channel -translation lf
  write_design_records $channel
  close $channel
  set digest [sha256_file $path]
  file delete $path
  return $digest
}

proc burnish::temporary_dir {} {
  set folder [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  return $folder
}

# names of the nets that a special wire shields
proc burnish::shielded_nets {block} {
  set shielded [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      set shield [$swire getShield]
      if {$shield ne "NULL"} {
        dict set shielded [$shield getName] 1
      }
    }
  }
  return $shielded
}
