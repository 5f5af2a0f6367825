proc burnish::check_kit {} {
  set tech [[ord::get_db] getTech]
  set names [lmap layer [$tech getLayers] {$layer getName}]
  foreach expected {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {$expected ni $names} {
      fail "technology is not IHP SG13G2: layer $expected is missing (layers: [join $names { }])"
    }
  }
}

proc burnish::tech_layers {} {
  # routing and cut layers from Metal1 up, in process order
  set tech [[ord::get_db] getTech]
  set layers {}
  set started 0
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
      set started 1
    }
    if {$started && $type in {ROUTING CUT}} {
      lappend layers $layer
    }
  }
  return $layers
}

proc burnish::lef_statements {body} {
  set statements {}
  foreach statement [split [regsub -all {#[^\n]*} $body ""] ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement ne ""} {
      lappend statements $statement
    }
  }
  return $statements
}

proc burnish::pwl_pairs {statement} {
  set numbers [regexp -all -inline {[-0-9.eE+]+} [string range $statement [string first PWL $statement]+3 end]]
  return [lmap value $numbers {format_number $value}]
}

# the technology as loaded in the database, dumped as LEF and read back,
# because most rule accessors of the database return through reference arguments
proc burnish::tech_records {dbu} {
  set tech [[ord::get_db] getTech]
  set dump [file join [temporary_dir] burnish_tech_[pid].lef]
  odb::write_tech_lef $tech $dump
  set text [read_text $dump]
  file delete $dump
  set bodies [dict create]
  foreach {name body} [lef_sections $text LAYER] {
    dict set bodies $name $body
  }

  # resistances and enclosures come from the LEF file, because the flow
  # overwrites the via resistances in the database with set_layer_rc
  set lef_file [lef_layer_rc]
  if {![$tech hasManufacturingGrid]} {
    fail "the technology has no MANUFACTURINGGRID, which the engine needs to keep new shapes on the grid"
  }
  set records [list "grid [$tech getManufacturingGrid]"]
  set lef_rules {}
  set routing {}
  set order 0
  set layers [tech_layers]
  foreach layer $layers {
    set name [$layer getName]
    set type [string tolower [$layer getType]]
    lappend records "layer $name $type [incr order]"
  }

  foreach layer $layers {
    set name [$layer getName]
    set type [$layer getType]
    set body [expr {[dict exists $bodies $name] ? [dict get $bodies $name] : ""}]
    if {$type eq "ROUTING"} {
      lappend routing $name
      set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
      set area [expr {round([$layer getArea] * $dbu * $dbu)}]
      lappend records "routing $name $direction [$layer getPitch] [$layer getWidth] $area"
    } else {
      set below [[$layer getLowerLayer] getName]
      set above [[$layer getUpperLayer] getName]
    }
    set cut_spacing ""
    foreach statement [lef_statements $body] {
      set words [split $statement " "]
      set keyword [lindex $words 0]
      switch -glob -- $keyword {
        TYPE - PITCH - WIDTH - AREA - DIRECTION - RESISTANCE - CAPACITANCE - EDGECAPACITANCE -
        OFFSET - WIREEXTENSION - HEIGHT - ENCLOSURE - PREFERENCLOSURE - ANTENNAMODEL {}
        THICKNESS {
          lappend records "thickness $name [um_to_dbu [lindex $words 1] $dbu]"
        }
        MAXWIDTH {
          lappend lef_rules "lef_rule $name MAXWIDTH no_edit_wider_than_default_width"
        }
        MINIMUMCUT {
          lappend lef_rules "lef_rule $name MINIMUMCUT applies_only_above_[lindex $words [expr {[lsearch $words WIDTH] + 1}]]um_width"
        }
        SPACINGTABLE {
          if {[lindex $words 1] ne "PARALLELRUNLENGTH"} {
            fail "layer $name: LEF rule SPACINGTABLE [lindex $words 1] is not modeled by the engine"
          }
          set rest [lrange $words 2 end]
          set first_width [lsearch $rest WIDTH]
          set lengths [lrange $rest 0 [expr {$first_width - 1}]]
          lappend records "spacing $name PRL [join [lmap value $lengths {um_to_dbu $value $dbu}] { }]"
          set rows [lrange $rest $first_width end]
          set row {}
          foreach word [concat $rows WIDTH] {
            if {$word eq "WIDTH"} {
              if {$row ne ""} {
                lappend records "spacing_row $name [join [lmap value $row {um_to_dbu $value $dbu}] { }]"
              }
              set row {}
            } else {
              lappend row $word
            }
          }
        }
        SPACING {
          if {[llength $words] == 2} {
            if {$type eq "ROUTING"} {
              lappend records "spacing $name PRL 0" "spacing_row $name 0 [um_to_dbu [lindex $words 1] $dbu]"
            } else {
              set cut_spacing [um_to_dbu [lindex $words 1] $dbu]
            }
          } elseif {[lindex $words 2] eq "ADJACENTCUTS" && [lindex $words 4] eq "WITHIN" && [llength $words] == 6} {
            lappend records "adjacent_cuts $name [lindex $words 3] [um_to_dbu [lindex $words 5] $dbu] [um_to_dbu [lindex $words 1] $dbu]"
          } elseif {[lindex $words 2] eq "ENDOFLINE" && [lindex $words 4] eq "WITHIN" && [llength $words] == 6} {
            lappend records "eol $name [um_to_dbu [lindex $words 1] $dbu] [um_to_dbu [lindex $words 5] $dbu]"
          } else {
            fail "layer $name: LEF rule \"$statement\" is not modeled by the engine"
          }
        }
        ANTENNACUMAREARATIO {
          lappend records "antenna_cum_area $name [format_number [lindex $words 1]]"
        }
        ANTENNAAREARATIO {
          lappend records "antenna_area $name [format_number [lindex $words 1]]"
        }
        ANTENNACUMDIFFAREARATIO - ANTENNADIFFAREARATIO {
          set kind [expr {$keyword eq "ANTENNACUMDIFFAREARATIO" ? "antenna_cum_diff" : "antenna_diff"}]
          if {[lindex $words 1] eq "PWL"} {
            lappend records "$kind $name [join [pwl_pairs $statement] { }]"
          } else {
            lappend records "$kind $name 0 [format_number [lindex $words 1]]"
          }
        }
        default {
          fail "layer $name: LEF rule $keyword is not modeled by the engine"
        }
      }
    }
    if {$type eq "CUT"} {
      if {$cut_spacing eq ""} {
        set cut_spacing [$layer getSpacing]
      }
      lappend records "cut $name $below $above $cut_spacing"
      if {![dict exists $lef_file $name]} {
        fail "cut layer $name not found in [tech_lef_file]"
      }
      set entry [dict get $lef_file $name]
      if {[dict get $entry below] eq "" || [dict get $entry above] eq ""} {
        fail "cut layer $name has no ENCLOSURE rule for both metals in [tech_lef_file]"
      }
      lassign [dict get $entry below] below1 below2
      lassign [dict get $entry above] above1 above2
      lappend records "enclosure $name [um_to_dbu $below1 $dbu] [um_to_dbu $below2 $dbu] [um_to_dbu $above1 $dbu] [um_to_dbu $above2 $dbu]"
      if {[dict get $entry resistance] eq ""} {
        fail "cut layer $name has no RESISTANCE in [tech_lef_file]"
      }
      lappend records "via_resistance $name [format_number [dict get $entry resistance]]"
    }
  }

  # antenna limits must agree with the database's own antenna rule objects
  foreach layer $layers {
    if {[$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      set car [$rule getCAR]
      set par [$rule getPAR]
      foreach {kind value} [list antenna_cum_area $car antenna_area $par] {
        set listed [lsearch -inline -glob $records "$kind [$layer getName] *"]
        if {$value > 0 && $listed eq ""} {
          fail "layer [$layer getName]: antenna rule $kind $value is in the database but not in its LEF dump"
        }
      }
    }
  }

  foreach via [$tech getVias] {
    set cuts {}
    set rects {}
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$box_layer getType] eq "CUT"} {
        lappend cuts [$box_layer getName]
      }
      lappend rects "viarect [$via getName] [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[llength [lsort -unique $cuts]] != 1} {
      fail "via [$via getName] has cuts on [llength [lsort -unique $cuts]] layers"
    }
    lappend records "viadef [$via getName] [lindex $cuts 0] [llength $cuts]" {*}$rects
  }

  foreach rule [$tech getViaGenerateRules] {
    lappend lef_rules "lef_rule [$rule getName] VIARULE_GENERATE used_only_by_special_nets_exported_as_rectangles"
  }
  foreach rule [$tech getNonDefaultRules] {
    fail "non-default rule [$rule getName] is not modeled by the engine"
  }
  foreach name $routing {
    if {[dict exists $lef_file $name] && [dict get $lef_file $name density]} {
      lappend lef_rules "lef_rule $name DENSITY superseded_by_kit_density_deck"
    }
  }
  return [list $records $lef_rules $routing]
}
