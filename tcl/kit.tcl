package require json

proc burnish::deck_dir {} {
  return [file join [pdk_root] ihp-sg13g2 libs.tech klayout tech drc rule_decks]
}

proc burnish::rcx_rules_file {} {
  if {[info exists ::env(BURNISH_RCX_RULES)] && $::env(BURNISH_RCX_RULES) ne ""} {
    return [require_file $::env(BURNISH_RCX_RULES) "extraction rules"]
  }
  return [require_file [file join [platform_dir] IHP_rcx_patterns.rules] "extraction rules"]
}

# the kit's extraction rules are nominal; sign-off scales their capacitance
# to the spread of the kit's other rule sets at the slow and fast corners
proc burnish::rcx_corner_scale {role} {
  return [dict get {slow 1.12 fast 0.88} $role]
}

proc burnish::tech_lef_file {} {
  if {[info exists ::env(TECH_LEF)] && [file isfile $::env(TECH_LEF)]} {
    return $::env(TECH_LEF)
  }
  return [require_file [file join [platform_dir] lef sg13g2_tech.lef] "technology LEF"]
}

# rule values as the density deck loads them: the default table, overridden by the cell library table
proc burnish::deck_values {} {
  variable deck_values_cache
  if {[info exists deck_values_cache]} {
    return $deck_values_cache
  }
  set deck [deck_dir]
  set default_file [require_file [file join $deck sg13g2_tech_default.json] "rule deck value table"]
  set values [dict get [json::json2dict [read_text $default_file]] drc_rules]
  set override [file normalize [file join $deck .. .. .. python sg13g2_pycell_lib sg13g2_tech_mod.json]]
  if {[file isfile $override]} {
    set values [dict merge $values [dict get [json::json2dict [read_text $override]] drc_rules]]
  }
  set deck_values_cache $values
  return $values
}

proc burnish::deck_rule {deck_file key} {
  set text [read_text [require_file $deck_file "rule deck"]]
  if {![regexp "drc_rules\\\['$key'\\\]" $text]} {
    fail "rule $key is not used by [file tail $deck_file]; the deck no longer matches this reader"
  }
  set values [deck_values]
  if {![dict exists $values $key]} {
    fail "rule $key has no value in the deck's rule table"
  }
  return [dict get $values $key]
}

proc burnish::deck_message_value {deck_file rule pattern} {
  set text [read_text [require_file $deck_file "rule deck"]]
  if {![regexp "\"[string map {. \\.} $rule]\", \"$pattern = (\[0-9.\]+)\"" $text -> value]} {
    fail "rule $rule not found in [file tail $deck_file]"
  }
  return $value
}

proc burnish::um_to_dbu {value dbu} {
  return [expr {int(round($value * $dbu))}]
}

proc burnish::kit_rule_records {dbu} {
  set deck [deck_dir]
  set density [file join $deck density.drc]
  set metal_fill [file join $deck beol 5_18_metalnfiller.drc]
  set maximal [file join $deck sg13g2_maximal.drc]
  set records {}

  # fill shape rules
  foreach index {1 2 3 4 5} {
    set layer Metal$index
    set minimum [deck_message_value $maximal M${index}Fil.a1 "Min. $layer:filler width"]
    set fill_space [deck_message_value $maximal M${index}Fil.b "Min. $layer:filler space"]
    set maximum [deck_rule $metal_fill MFil_a2]
    set metal_space [deck_rule $metal_fill MFil_c]
    lappend records "fill_rule $layer [um_to_dbu $minimum $dbu] [um_to_dbu $maximum $dbu] [um_to_dbu $metal_space $dbu] [um_to_dbu $fill_space $dbu]"
  }
  foreach index {1 2} {
    set layer TopMetal$index
    set filler_deck [file join $deck beol [expr {$index == 1 ? "5_23_topmetal1filler.drc" : "5_26_topmetal2filler.drc"}]]
    set minimum [deck_message_value $maximal TM${index}Fil.a "Min. $layer:filler width"]
    set fill_space [deck_message_value $maximal TM${index}Fil.b "Min. $layer:filler space"]
    set maximum [deck_rule $filler_deck TM${index}Fil_a1]
    set metal_space [deck_rule $filler_deck TM${index}Fil_c]
    lappend records "fill_rule $layer [um_to_dbu $minimum $dbu] [um_to_dbu $maximum $dbu] [um_to_dbu $metal_space $dbu] [um_to_dbu $fill_space $dbu]"
  }

  # whole-block limits
  lappend records "density_block Metal1 [percent [deck_rule $density M1_j]] [percent [deck_rule $density M1_k]]"
  foreach index {2 3 4 5} {
    lappend records "density_block Metal$index [percent [deck_rule $density Mn_j]] [percent [deck_rule $density Mn_k]]"
  }
  foreach index {1 2} {
    lappend records "density_block TopMetal$index [percent [deck_rule $density TM${index}_c]] [percent [deck_rule $density TM${index}_d]]"
  }

  # stepped windows
  set text [read_text $density]
  if {![regexp {met_step\s*=\s*([0-9.]+)\s*\*\s*met_size} $text -> step_factor]} {
    fail "window step of the metal density rules not found in density.drc"
  }
  set size [deck_rule $density MFil_h_w]
  set minimum [percent [deck_rule $density MFil_h]]
  set maximum [percent [deck_rule $density MFil_k]]
  foreach index {1 2 3 4 5} {
    lappend records "density_window Metal$index [um_to_dbu $size $dbu] [um_to_dbu [expr {$size * $step_factor}] $dbu] $minimum $maximum"
  }
  return $records
}

proc burnish::percent {fraction} {
  return [format_number [expr {$fraction * 100.0}]]
}

# per-layer coefficients from the technology LEF file itself, because the flow
# overwrites RPERSQ and CPERSQDIST in the database with set_layer_rc
proc burnish::lef_layer_rc {} {
  set text [read_text [tech_lef_file]]
  set result [dict create]
  foreach {name body} [lef_sections $text LAYER] {
    set body [regsub -all {#[^\n]*} $body ""]
    if {[regexp {TYPE\s+CUT} $body]} {
      set entry [dict create type cut resistance "" below "" above ""]
      if {[regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> value]} {
        dict set entry resistance $value
      }
      foreach {match side first second} [regexp -all -inline {\mENCLOSURE\s+(BELOW\s+|ABOVE\s+)?([0-9.]+)\s+([0-9.]+)} $body] {
        set side [string trim $side]
        foreach key [expr {$side eq "" ? {below above} : [string tolower $side]}] {
          dict set entry $key [list $first $second]
        }
      }
      dict set result $name $entry
      continue
    }
    if {![regexp {TYPE\s+ROUTING} $body]} {
      continue
    }
    set entry [dict create type routing rpersq "" cpersq "" edge ""]
    if {[regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $body -> value]} {
      dict set entry rpersq $value
    }
    if {[regexp {CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} $body -> value]} {
      dict set entry cpersq $value
    }
    if {[regexp {EDGECAPACITANCE\s+([0-9.eE+-]+)} $body -> value]} {
      dict set entry edge $value
    }
    dict set entry density [regexp {MINIMUMDENSITY|MAXIMUMDENSITY|DENSITYCHECKWINDOW} $body]
    dict set result $name $entry
  }
  return $result
}

proc burnish::rcx_tables {} {
  # returns dict of metal index to the rows {distance coupling fringe resistance} of "Metal N OVER 0"
  set tables [dict create]
  set channel [open [rcx_rules_file] r]
  set current ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Metal (\d+) OVER 0$} $line -> metal]} {
      set current $metal
      dict set tables $metal {}
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {[string match "DIST count*" $line]} {
      continue
    }
    if {$line eq "END DIST"} {
      set current ""
      continue
    }
    if {[llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      dict lappend tables $current $line
    }
  }
  close $channel
  if {[dict size $tables] == 0} {
    fail "no \"Metal N OVER 0\" tables in [rcx_rules_file]"
  }
  return $tables
}

# rise per micron in a wire's capacitance with a grounded neighbour at the
# given spacing against none (the table's widest spacing), in fF/um
proc burnish::rcx_coupling {rows spacing} {
  set far [lindex $rows end]
  set far_total [expr {[lindex $far 1] + [lindex $far 2]}]
  set previous ""
  foreach row $rows {
    lassign $row distance coupling fringe
    set total [expr {$coupling + $fringe}]
    if {$distance >= $spacing} {
      if {$previous eq ""} {
        set value $total
      } else {
        lassign $previous d0 t0
        set value [expr {$t0 + ($total - $t0) * ($spacing - $d0) / ($distance - $d0)}]
      }
      return [expr {max(0.0, ($value - $far_total) * 1000.0)}]
    }
    set previous [list $distance $total]
  }
  return 0.0
}

proc burnish::rc_records {dbu routing_layers fill_space} {
  set lef [lef_layer_rc]
  set tables [rcx_tables]
  set records {}
  set index 0
  foreach layer $routing_layers {
    incr index
    if {![dict exists $lef $layer]} {
      fail "layer $layer not found in [tech_lef_file]"
    }
    set entry [dict get $lef $layer]
    foreach key {rpersq cpersq edge} {
      if {[dict get $entry $key] eq ""} {
        fail "layer $layer has no [string toupper $key] value in [tech_lef_file]"
      }
    }
    if {![dict exists $tables $index]} {
      fail "no extraction table for $layer (Metal $index) in [rcx_rules_file]"
    }
    # capacitances are the slow corner's, where fill is charged against setup
    set scale [rcx_corner_scale slow]
    set spacing [expr {[dict get $fill_space $layer] / double($dbu)}]
    set coupling [rcx_coupling [dict get $tables $index] $spacing]
    lappend records [format "rc %s %s %s %s %s %d" $layer \
      [format_number [dict get $entry rpersq]] \
      [format_number [expr {[dict get $entry cpersq] * 1000.0 * $scale}]] \
      [format_number [expr {[dict get $entry edge] * 1000.0 * $scale}]] \
      [format_number [expr {$coupling * $scale}]] [dict get $fill_space $layer]]
  }
  return $records
}

# liberty output pins: slope of cell delay against load at the middle input slew
proc burnish::liberty_drives {path} {
  variable drive_cache
  if {[info exists drive_cache($path)]} {
    return $drive_cache($path)
  }
  set text [string map [list "\\\n" " " "\\\r\n" " "] [read_text [require_file $path Liberty]]]
  set templates [dict create]
  set drives [dict create]
  set stack {}
  set bus_direction ""
  set cell ""
  set pin ""
  set direction ""
  set table ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{} $line -> group argument]} {
      lappend stack $group
      switch -- $group {
        cell { set cell $argument; set bus_direction "" }
        bus { set bus_direction "" }
        pin {
          set pin $argument
          set direction [expr {"bus" in $stack ? $bus_direction : ""}]
        }
        lu_table_template { set template $argument; dict set templates $argument {} }
        cell_rise - cell_fall {
          set table [dict create template $argument index_1 "" index_2 "" values ""]
        }
      }
      if {[string match *\}* [string range $line [string first \{ $line] end]]} {
        set stack [lrange $stack 0 end-1]
      }
      continue
    }
    if {[string index $line 0] eq "\}"} {
      set closed [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$closed in {cell_rise cell_fall} && $table ne "" && $direction eq "output"} {
        set slope [table_slope $table $templates]
        if {$slope ne ""} {
          set key [list $cell $pin]
          if {![dict exists $drives $key] || [dict get $drives $key] < $slope} {
            dict set drives $key $slope
          }
        }
        set table ""
      }
      continue
    }
    set group [lindex $stack end]
    if {$group eq "lu_table_template" && [regexp {^(variable_[12])\s*:\s*(\w+)} $line -> variable value]} {
      dict set templates $template $variable $value
    } elseif {$group eq "pin" && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> value]} {
      set direction $value
    } elseif {$group eq "bus" && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> value]} {
      set bus_direction $value
    } elseif {$group in {cell_rise cell_fall} && [regexp {^(index_1|index_2|values)\s*\((.*)\)\s*;?} $line -> key value]} {
      set numbers [regexp -all -inline {[-0-9.eE+]+} [string map {\" " " , " "} $value]]
      dict set table $key $numbers
    }
  }
  set drive_cache($path) $drives
  return $drives
}

proc burnish::table_slope {table templates} {
  set template [dict get $table template]
  set first input_net_transition
  if {[dict exists $templates $template variable_1]} {
    set first [dict get $templates $template variable_1]
  }
  set index_1 [dict get $table index_1]
  set index_2 [dict get $table index_2]
  set values [dict get $table values]
  if {[llength $index_1] < 2 || [llength $index_2] < 2 || [llength $values] != [llength $index_1] * [llength $index_2]} {
    return ""
  }
  set columns [llength $index_2]
  if {$first eq "total_output_net_capacitance"} {
    set loads $index_1
    set middle [expr {[llength $index_2] / 2}]
    set delays {}
    for {set row 0} {$row < [llength $index_1]} {incr row} {
      lappend delays [lindex $values [expr {$row * $columns + $middle}]]
    }
  } else {
    set loads $index_2
    set middle [expr {[llength $index_1] / 2}]
    set delays [lrange $values [expr {$middle * $columns}] [expr {$middle * $columns + $columns - 1}]]
  }
  set span [expr {[lindex $loads end] - [lindex $loads 0]}]
  if {$span <= 0} {
    return ""
  }
  # ns per pF is numerically ps per fF
  return [expr {([lindex $delays end] - [lindex $delays 0]) / $span}]
}
