proc burnish::deck_windows {x1 y1 x2 y2 size step} {
  # the density deck's windows (base grid, top and right strips, corner), kept
  # only where they lie wholly inside the die; a base grid of one window is dropped
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set count_x [expr {max(1 + int(floor(($width - $size) / $step)), 1)}]
  set count_y [expr {max(1 + int(floor(($height - $size) / $step)), 1)}]
  set origin_x [expr {$x1 + ($width >= $size ? ($size - $step) / 2.0 : 0)}]
  set origin_y [expr {$y1 + ($height >= $size ? ($size - $step) / 2.0 : 0)}]
  set grids {}
  if {$count_x * $count_y > 1} {
    lappend grids [list $origin_x $origin_y $count_x $count_y]
  }
  set need_top [expr {$height > $size + ($count_y - 1) * $step}]
  set need_right [expr {$width > $size + ($count_x - 1) * $step}]
  set top_y [expr {$origin_y + max($height - $size, 0)}]
  set right_x [expr {$origin_x + max($width - $size, 0)}]
  if {$need_top} {
    lappend grids [list $origin_x $top_y [expr {max(2, $count_x)}] 1]
  }
  if {$need_right} {
    lappend grids [list $right_x $origin_y 1 [expr {max(2, $count_y)}]]
  }
  if {($need_top && $width > $size) || ($need_right && $height > $size)} {
    lappend grids [list $right_x $top_y 1 2]
  }
  set windows {}
  foreach grid $grids {
    lassign $grid gx gy nx ny
    for {set i 0} {$i < $nx} {incr i} {
      for {set j 0} {$j < $ny} {incr j} {
        set wx1 [expr {$gx + $step / 2.0 - $size / 2.0 + $i * $step}]
        set wy1 [expr {$gy + $step / 2.0 - $size / 2.0 + $j * $step}]
        set wx2 [expr {$wx1 + $size}]
        set wy2 [expr {$wy1 + $size}]
        if {$wx1 >= $x1 - 1e-6 && $wy1 >= $y1 - 1e-6 && $wx2 <= $x2 + 1e-6 && $wy2 <= $y2 + 1e-6} {
          lappend windows [format "%.3f %.3f %.3f %.3f" $wx1 $wy1 $wx2 $wy2]
        }
      }
    }
  }
  return [lsort -unique $windows]
}

# runs inside a fresh openroad on the block loaded and extracted there
proc burnish::verify_measure {args} {
  set options [parse_options burnish::verify_measure {out -required} $args]
  set out [dict get $options out]
  set folder [file dirname [file normalize $out]]
  set block [block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list "digest [design_digest]" "design [$block getName]" "units $dbu"]
  lappend lines [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  foreach record [timing_records 0 0 $folder] {
    if {[lindex $record 0] eq "net_timing"} {
      lappend lines "net [lrange $record 1 5]"
    }
  }
  foreach {name delay corner} {slow max slow fast min fast} {
    set total 0.0
    set worst 0.0
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    lappend lines [format "corner %s %.2f %.2f %d" $name $worst $total [llength $ends]]
  }

  set antenna_report [file join $folder antennas.txt]
  check_antennas -report_file $antenna_report
  set nets {}
  if {[file isfile $antenna_report]} {
    foreach line [split [read_text $antenna_report] \n] {
      if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} {
        lappend nets $net
      }
    }
  }
  lappend lines "antenna [ant::antenna_violation_count] [join [lsort -unique $nets] { }]"

  set drc_report [file join $folder drc.rpt]
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file isfile $drc_report]} {
    set channel [open $drc_report w]
    close $channel
  }
  set type ""
  foreach line [split [read_text $drc_report] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set type [string map {" " _} $type]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend lines "drc $type $layer $x1 $y1 $x2 $y2"
    }
  }
  lappend lines "end"
  write_text $out "[join $lines \n]\n"
}

proc burnish::measure_block {odb sdc folder} {
  variable home
  file mkdir $folder
  set result [file join $folder measure.txt]
  file delete $result
  set script [file join $folder measure.tcl]
  write_text $script [join [list \
    "lappend auto_path [list $home]" \
    "package require burnish" \
    "burnish::load_block -odb [list $odb] -sdc [list $sdc]" \
    "burnish::extract -dir [list [file join $folder rcx]]" \
    "burnish::verify_measure -out [list $result]"] \n]\n
  set log [file join $folder measure.log]
  if {[catch {exec openroad -no_init -no_splash -threads 3 -exit $script > $log 2>@1} message]} {
    set reason [lindex [lsearch -all -inline -glob [split [read_text $log] \n] "*burnish:*"] end]
    return [list error "timing of $odb failed: [expr {$reason ne "" ? $reason : $message}] (see $log)"]
  }
  if {![file isfile $result]} {
    return [list error "timing of $odb wrote no result (see $log)"]
  }
  set lines [split [string trim [read_text $result]] \n]
  if {[lindex $lines end] ne "end"} {
    return [list error "timing result $result is truncated"]
  }
  set measure [dict create nets {} drc {} antenna {} corners {}]
  foreach line $lines {
    switch -- [lindex $line 0] {
      digest { dict set measure digest [lindex $line 1] }
      design { dict set measure design [lindex $line 1] }
      units { dict set measure units [lindex $line 1] }
      die { dict set measure die [lrange $line 1 4] }
      net { dict set measure nets [lindex $line 1] [lrange $line 2 5] }
      corner { dict set measure corners [lindex $line 1] [lrange $line 2 4] }
      antenna { dict set measure antenna [lrange $line 1 end] }
      drc { dict lappend measure drc [lrange $line 1 end] }
    }
  }
  return [list ok $measure]
}

proc burnish::run_density_deck {gds top folder} {
  set report [file join $folder density.lyrdb]
  set log [file join $folder density_deck.log]
  file delete $report $log
  set deck [file join [deck_dir] density.drc]
  set top_option [expr {$top eq "" ? {} : [list -rd topcell=$top]}]
  if {[catch {exec klayout -b -r $deck -rd input=$gds {*}$top_option -rd report=$report \
      -rd log=$log -rd threads=3 > [file join $folder density_deck.out] 2>@1} message]} {
    return [list error "density deck failed: $message"]
  }
  if {![file isfile $report]} {
    return [list error "density deck wrote no report $report"]
  }
  if {[catch {exec [python] [file join $burnish::home scripts deck_report.py] markers $report 2>@1} output]} {
    return [list error "density deck report $report is unreadable or truncated: [lindex [split $output \n] end]"]
  }
  set markers {}
  foreach line [split $output \n] {
    if {[lindex $line 0] eq "marker"} {
      lappend markers [lrange $line 1 5]
    }
  }
  set densities [dict create]
  if {[file isfile $log]} {
    foreach line [split [read_text $log] \n] {
      if {[regexp {(Metal[1-5]|TopMetal[12])\s+Density % =\s*([0-9.]+)%} $line -> layer value]} {
        dict set densities $layer $value
      }
    }
  }
  return [list ok [dict create markers $markers densities $densities]]
}

proc burnish::verify {args} {
  variable state
  set options [parse_options burnish::verify {start -required candidate -required gds -required out -required
    sdc "" guard 0 round 1 changes ""} $args]
  set out [file normalize [dict get $options out]]
  set guard [dict get $options guard]
  set round [dict get $options round]
  set sdc [dict get $options sdc]
  if {$sdc eq "" && [info exists state(sdc)]} {
    set sdc $state(sdc)
  }
  set start_odb [require_file [file normalize [dict get $options start]] "start database"]
  if {$sdc eq "" && [file isfile "[file rootname $start_odb].sdc"]} {
    set sdc "[file rootname $start_odb].sdc"
  }
  if {$sdc eq ""} {
    fail "burnish::verify: no SDC; give -sdc or load the block with burnish::load_block"
  }
  set candidate_odb [require_file [file normalize [dict get $options candidate]] "candidate database"]
  set gds [file normalize [dict get $options gds]]
  file mkdir $out
  set begin [clock milliseconds]

  set failures {}
  set verdicts {}
  set feedback {}
  set figures [dict create round $round]

  # timing, antennas and router DRC of both blocks, each in its own openroad
  lassign [measure_block $start_odb $sdc [file join $out start]] start_status start
  lassign [measure_block $candidate_odb $sdc [file join $out candidate]] candidate_status candidate
  if {$start_status ne "ok"} {
    lappend failures "timing: $start"
    lappend verdicts "timing fail [string map {\n " "} $start]"
  }
  if {$candidate_status ne "ok"} {
    lappend failures "timing: $candidate"
    lappend verdicts "timing fail [string map {\n " "} $candidate]"
  }
  set digest ""
  if {$start_status eq "ok" && $candidate_status eq "ok"} {
    set digest [dict get $start digest]
    set start_nets [dict get $start nets]
    set candidate_nets [dict get $candidate nets]
    set worse 0
    dict for {net values} $start_nets {
      lassign $values setup hold slew cap
      if {![dict exists $candidate_nets $net]} {
        lappend verdicts "net $net fail no timing in the candidate"
        lappend failures "net $net has no timing in the candidate"
        continue
      }
      lassign [dict get $candidate_nets $net] new_setup new_hold new_slew new_cap
      set reasons {}
      if {$new_setup < $setup - 0.5 && $new_setup < $guard} {
        lappend reasons [format "setup %.2f to %.2f ps" $setup $new_setup]
      }
      if {$new_hold < 0 && $new_hold < $hold - 0.5} {
        lappend reasons [format "hold %.2f to %.2f ps" $hold $new_hold]
      }
      if {$new_slew < 0 && $new_slew < $slew - 0.5} {
        lappend reasons [format "slew slack %.2f to %.2f ps" $slew $new_slew]
      }
      if {$new_cap < 0 && $new_cap < $cap - 0.0005} {
        lappend reasons [format "capacitance slack %.4f to %.4f fF" $cap $new_cap]
      }
      if {$reasons eq ""} {
        lappend verdicts "net $net pass"
      } else {
        incr worse
        lappend verdicts "net $net fail [join $reasons {, }]"
        lappend failures "net $net: [join $reasons {, }]"
        lappend feedback "net_budget $net 0.5"
      }
    }
    dict set figures nets_checked [dict size $start_nets]
    dict set figures nets_failed $worse

    foreach corner {slow fast} {
      lassign [dict get [dict get $start corners] $corner] start_worst start_total
      lassign [dict get [dict get $candidate corners] $corner] worst total
      dict set figures $corner [dict create start_wns $start_worst start_tns $start_total wns $worst tns $total]
      if {$total < $start_total - 0.5} {
        lappend verdicts [format "corner %s fail TNS %.2f ps against %.2f ps at the start" $corner $total $start_total]
        lappend failures "corner $corner TNS $total against $start_total"
      } else {
        lappend verdicts [format "corner %s pass WNS %.2f TNS %.2f ps" $corner $worst $total]
      }
    }

    set start_antenna [dict get $start antenna]
    set candidate_antenna [dict get $candidate antenna]
    set new_nets {}
    foreach net [lrange $candidate_antenna 1 end] {
      if {$net ni [lrange $start_antenna 1 end]} {
        lappend new_nets $net
      }
    }
    dict set figures antenna [dict create start [lindex $start_antenna 0] candidate [lindex $candidate_antenna 0]]
    if {[lindex $candidate_antenna 0] > 0} {
      lappend verdicts "antenna fail [lindex $candidate_antenna 0] violations (start [lindex $start_antenna 0]), new on: [join $new_nets { }]"
      lappend failures "antenna: [lindex $candidate_antenna 0] violations"
    } else {
      lappend verdicts "antenna pass 0 violations (start [lindex $start_antenna 0])"
    }

    # a new marker beside a swapped via rejects that swap in the next round
    set swaps {}
    if {[dict get $options changes] ne ""} {
      lassign [read_changes [dict get $options changes]] - changes
      foreach change $changes {
        if {[dict get $change kind] eq "via_swap"} {
          lappend swaps [list [dict get $change net] [dict get $change x] [dict get $change y] [dict get $change new]]
        }
      }
    }

    set start_markers [dict create]
    foreach marker [dict get $start drc] {
      dict set start_markers $marker 1
    }
    set new_markers 0
    foreach marker [dict get $candidate drc] {
      if {[dict exists $start_markers $marker]} {
        continue
      }
      incr new_markers
      lassign $marker type layer x1 y1 x2 y2
      lappend verdicts "drc fail $type on $layer ($x1 $y1) ($x2 $y2)"
      set dbu [dict get $candidate units]
      foreach swap $swaps {
        lassign $swap net vx vy new
        if {$vx >= ($x1 - 1.0) * $dbu && $vx <= ($x2 + 1.0) * $dbu && $vy >= ($y1 - 1.0) * $dbu && $vy <= ($y2 + 1.0) * $dbu} {
          lappend feedback "reject_via $net $vx $vy $new"
        }
      }
      lappend feedback [format "reject_fill %s %d %d %d %d" $layer \
        [expr {int(($x1 - 1.0) * $dbu)}] [expr {int(($y1 - 1.0) * $dbu)}] [expr {int(($x2 + 1.0) * $dbu)}] [expr {int(($y2 + 1.0) * $dbu)}]]
    }
    dict set figures drc [dict create start [llength [dict get $start drc]] candidate [llength [dict get $candidate drc]] new $new_markers]
    if {$new_markers > 0} {
      lappend failures "drc: $new_markers new markers"
    } else {
      lappend verdicts "drc pass no new markers ([llength [dict get $candidate drc]] in the candidate, [llength [dict get $start drc]] at the start)"
    }
  }

  # the kit's density deck on the candidate GDS, and a verdict for every layer and window
  if {![file isfile $gds]} {
    lappend failures "density: candidate GDS $gds not found"
    lappend verdicts "density fail candidate GDS $gds not found"
  } else {
    set design ""
    set die ""
    set dbu 1000
    foreach {status measure} [list $candidate_status $candidate $start_status $start] {
      if {$status eq "ok"} {
        set design [dict get $measure design]
        set die [dict get $measure die]
        set dbu [dict get $measure units]
        break
      }
    }
    lassign [run_density_deck $gds $design $out] deck_status deck
    if {$deck_status ne "ok"} {
      lappend failures "density: $deck"
      lappend verdicts "density fail $deck"
    } elseif {$die eq ""} {
      lappend failures "density: no die area, because neither block could be timed"
      lappend verdicts "density fail no die area"
    } else {
      density_verdicts $deck $gds $design $die $dbu $out verdicts failures feedback figures
    }
  }

  set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
  lappend verdicts "verdict $verdict [llength $failures] failures"
  write_text [file join $out verdict.txt] "[join $verdicts \n]\n"
  set lines [list "burnish-feedback 1" "digest [expr {$digest eq "" ? "unknown" : $digest}]" "round $round"]
  lappend lines {*}[lsort -unique $feedback]
  write_text [file join $out feedback.txt] "[join $lines \n]\n"
  dict set figures verdict $verdict
  dict set figures failures $failures
  dict set figures seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  write_text [file join $out verify.json] [dict_to_json $figures]
  note "verify: $verdict with [llength $failures] failures, see [file join $out verdict.txt]"
  return $verdict
}

proc burnish::density_verdicts {deck gds top die dbu out verdicts_name failures_name feedback_name figures_name} {
  upvar 1 $verdicts_name verdicts $failures_name failures $feedback_name feedback $figures_name figures
  set limits [dict create]
  set window_rule [dict create]
  foreach record [kit_rule_records $dbu] {
    switch -- [lindex $record 0] {
      density_block { dict set limits [lindex $record 1] [lrange $record 2 3] }
      density_window { dict set window_rule [lindex $record 1] [lrange $record 2 5] }
    }
  }

  # own figures for every window, so each window gets a verdict and not only the flagged ones
  set request [file join $out density_request.txt]
  set lines {}
  dict for {layer entry} [gds_layers] {
    lappend lines "layer $layer [join $entry { }]"
  }
  lappend lines "die [join $die { }]"
  set windows [dict create]
  dict for {layer rule} $window_rule {
    lassign $rule size step
    foreach window [deck_windows {*}$die [expr {$size / double($dbu)}] [expr {$step / double($dbu)}]] {
      lappend lines "window $layer $window"
      dict lappend windows $layer $window
    }
  }
  write_text $request "[join $lines \n]\n"
  if {[catch {exec [python] [file join $burnish::home scripts deck_report.py] densities $gds $top $request 2>@1} output]} {
    lappend failures "density: window figures failed: $output"
    lappend verdicts "density fail window figures failed"
    return
  }
  set own [dict create]
  set own_windows [dict create]
  foreach line [split $output \n] {
    switch -- [lindex $line 0] {
      layer { dict set own [lindex $line 1] [lindex $line 2] }
      window { dict set own_windows "[lindex $line 1] [lrange $line 2 5]" [lindex $line 6] }
    }
  }

  set deck_densities [dict get $deck densities]
  set flagged [dict create]
  foreach marker [dict get $deck markers] {
    dict lappend flagged [lindex $marker 0] [lrange $marker 1 4]
  }
  set layer_figures [dict create]
  dict for {layer range} $limits {
    lassign $range minimum maximum
    if {![dict exists $deck_densities $layer]} {
      lappend failures "density: the deck log gives no density for $layer"
      lappend verdicts "layer $layer fail no density in the deck log"
      continue
    }
    set value [dict get $deck_densities $layer]
    dict set layer_figures $layer $value
    set deck_flag 0
    dict for {category boxes} $flagged {
      if {[regexp {^(M(\d)|TM(\d))\.[jkcd]$} $category -> - metal top]} {
        set name [expr {$metal ne "" ? "Metal$metal" : "TopMetal$top"}]
        if {$name eq $layer} {
          set deck_flag 1
        }
      }
    }
    if {$deck_flag || $value < $minimum || $value > $maximum} {
      lappend verdicts "layer $layer fail density $value% outside $minimum% to $maximum%"
      lappend failures "density: $layer at $value%"
      lappend feedback "layer_target $layer [format_number [expr {min($maximum - 1, $minimum + 2)}]]"
    } else {
      lappend verdicts "layer $layer pass density $value% within $minimum% to $maximum%"
    }
  }
  dict set figures layers $layer_figures

  set window_count 0
  dict for {layer list} $windows {
    lassign [dict get $window_rule $layer] - - minimum maximum
    foreach window $list {
      incr window_count
      set key "$layer $window"
      if {![dict exists $own_windows $key]} {
        lappend failures "density: no figure for window $key"
        lappend verdicts "window $key fail no figure"
        continue
      }
      set value [dict get $own_windows $key]
      set deck_flag 0
      dict for {category boxes} $flagged {
        if {[string match "M[string index $layer end]Fil.*" $category]} {
          foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            lassign $window wx1 wy1 wx2 wy2
            if {abs($bx1 - $wx1) < 0.01 && abs($by1 - $wy1) < 0.01 && abs($bx2 - $wx2) < 0.01 && abs($by2 - $wy2) < 0.01} {
              set deck_flag 1
            }
          }
        }
      }
      if {$deck_flag || $value < $minimum || $value > $maximum} {
        lappend verdicts "window $key fail density $value%"
        lappend failures "density: window $key at $value%"
        lassign $window wx1 wy1 wx2 wy2
        lappend feedback [format "window_target %s %d %d %d %d %s" $layer [expr {round($wx1 * $dbu)}] [expr {round($wy1 * $dbu)}] \
          [expr {round($wx2 * $dbu)}] [expr {round($wy2 * $dbu)}] [format_number [expr {$minimum + 2}]]]
      } else {
        lappend verdicts "window $key pass density $value%"
      }
    }
  }
  dict set figures windows $window_count

  # a deck marker that no verdict above accounts for still fails the round
  dict for {category boxes} $flagged {
    if {![regexp {^(M[1-5]\.[jk]|TM[12]\.[cd]|M[1-5]Fil\.[hk])$} $category]} {
      continue
    }
    if {[regexp {Fil} $category] && $window_count == 0} {
      lappend failures "density: deck marker $category outside the listed windows"
      lappend verdicts "density fail deck marker $category outside the listed windows"
    }
  }
}

proc burnish::dict_to_json {value {indent ""}} {
  # figures only: nested dicts, lists of strings and numbers
  if {[string is double -strict $value]} {
    return $value
  }
  if {[llength $value] > 1 && [llength $value] % 2 == 0 && [catch {dict size $value}] == 0
      && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [lindex $value 0]]} {
    set parts {}
    dict for {key item} $value {
      lappend parts "$indent  \"$key\": [dict_to_json $item "$indent  "]"
    }
    return "\{\n[join $parts ,\n]\n$indent\}"
  }
  if {[llength $value] > 1} {
    return "\[[join [lmap item $value {json_string $item}] {, }]\]"
  }
  return [json_string $value]
}

proc burnish::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}
