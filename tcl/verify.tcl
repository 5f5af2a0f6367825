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
  set options [parse_options burnish::verify_measure {out -required timing_only -flag digest -flag} $args]
  set out [dict get $options out]
  set folder [file dirname [file normalize $out]]
  set block [block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list "design [$block getName]" "units $dbu" "fills [llength [$block getFills]]"]
  if {[dict get $options digest]} {
    lappend lines "digest [design_digest]"
  }
  lappend lines [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  set slew_paths {}
  foreach record [net_timing_records $folder] {
    set words [split $record " "]
    lappend lines "net [join [lrange $words 1 5] " "]"
    if {[lindex $words 4] < 0} {
      lappend slew_paths [string trimright "slew_path [lindex $words 1] [join [slew_path [lindex $words 1]] " "]"]
    }
  }
  lappend lines {*}$slew_paths
  foreach {check delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach end $ends {
      lappend lines [format "endpoint %s %s %.2f" $check [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
  }

  set holds [clock_capture_holds]
  lappend lines "clocks [dict size $holds]"
  foreach net [lsort [dict keys $holds]] {
    lappend lines [format "clock %s %.2f" $net [dict get $holds $net]]
  }

  if {![dict get $options timing_only]} {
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

    set annotation_report [file join $folder parasitics.txt]
    report_parasitic_annotation -name slow -report_unannotated > $annotation_report
    lappend lines {*}[annotation_records $annotation_report [pin_net_map]]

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
  }
  lappend lines "end"
  write_text $out "[join $lines \n]\n"
}

# measure records from OpenSTA's report_parasitic_annotation: a summary line,
# then one line per driver whose net has no or partial parasitics
proc burnish::annotation_records {report pin_nets} {
  set counts [dict create]
  set section ""
  set drivers {}
  foreach line [split [read_text $report] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      if {[dict exists $counts $section]} {
        fail "parasitic annotation report $report lists $kind drivers twice"
      }
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend drivers [list $section [plain_name $pin]]
    } elseif {$section eq "partial" && [llength $drivers] > 0 && [regexp {^  (\S+)$} $line -> pin]} {
      lset drivers end [concat [lindex $drivers end] [list [plain_name $pin]]]
    } else {
      fail "parasitic annotation report $report: line does not parse: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      fail "parasitic annotation report $report has no count of $section drivers"
    }
    set listed [llength [lsearch -all -index 0 $drivers $section]]
    if {$listed != [dict get $counts $section]} {
      fail "parasitic annotation report $report counts [dict get $counts $section] $section drivers but lists $listed"
    }
  }

  # a driver pin on no net (an unloaded clock load cell) is listed with net "-"
  set records [list "parasitics [dict get $counts unannotated] [dict get $counts partial]"]
  foreach entry $drivers {
    set loads [lassign $entry section driver]
    if {$section eq "partial" && [llength $loads] == 0} {
      fail "parasitic annotation report $report lists no unreached load of driver $driver"
    }
    set net [expr {[dict exists $pin_nets $driver] ? [dict get $pin_nets $driver] : "-"}]
    lappend records [string trimright "parasitic $net $section $driver [join $loads ,]"]
  }
  return $records
}

proc burnish::fill_to_swire_script {} {
  variable home
  return [require_file [file normalize [file join $home .. flow judge fill_to_swire.tcl]] "fill_to_swire.tcl"]
}

# the openroad command that measures one layout; a grounded measure times a
# copy whose fill is turned into ground wires, because OpenRCX reads no dbFill
proc burnish::measure_command {odb sdc folder grounded threads {digest 0}} {
  variable home
  file mkdir $folder
  file delete [file join $folder measure.txt]
  set lines [list \
    "lappend auto_path [list $home]" \
    "package require burnish" \
    "burnish::load_block -odb [list $odb] -sdc [list $sdc]"]
  if {$grounded} {
    lappend lines "source [list [fill_to_swire_script]]"
  }
  lappend lines \
    "burnish::extract -dir [list [file join $folder rcx]]" \
    "burnish::verify_measure -out [list [file join $folder measure.txt]][expr {$grounded ? { -timing_only} : {}}][expr {$digest ? { -digest} : {}}]"
  set script [file join $folder measure.tcl]
  write_text $script "[join $lines \n]\n"
  return [list openroad -no_init -no_splash -threads $threads -exit $script]
}

proc burnish::verify_jobs {} {
  if {![info exists ::env(BURNISH_VERIFY_JOBS)] || $::env(BURNISH_VERIFY_JOBS) eq ""} {
    return 3
  }
  set jobs $::env(BURNISH_VERIFY_JOBS)
  if {![string is integer -strict $jobs] || $jobs < 1} {
    fail "BURNISH_VERIFY_JOBS must be a positive integer, not \"$jobs\""
  }
  return [expr {$jobs}]
}

# runs the commands, at most limit at a time, and returns each name with its
# error, or "" on success
proc burnish::run_parallel {jobs limit} {
  variable finished {}
  set pending $jobs
  set running 0
  set results [dict create]
  while {[llength $pending] > 0 || $running > 0} {
    while {$running < $limit && [llength $pending] > 0} {
      set pending [lassign $pending name command log]
      if {[catch {open "|[list {*}$command 2>@1]" r} pipe]} {
        dict set results $name $pipe
        continue
      }
      set channel [open $log w]
      fcopy $pipe $channel -command [list burnish::job_done $name $pipe $channel]
      incr running
    }
    if {$running == 0} {
      break
    }
    vwait burnish::finished
    foreach entry $finished {
      dict set results {*}$entry
      incr running -1
    }
    set finished {}
  }
  return $results
}

proc burnish::job_done {name pipe channel args} {
  variable finished
  close $channel
  # a blocking close waits for the process and reports its exit status
  fconfigure $pipe -blocking 1
  set code [catch {close $pipe} message]
  lappend finished [list $name [expr {$code ? $message : ""}]]
}

proc burnish::read_measure {folder error} {
  set log [file join $folder measure.log]
  if {$error ne ""} {
    set reason ""
    if {[file isfile $log]} {
      set reason [lindex [lsearch -all -inline -glob [split [read_text $log] \n] "*burnish:*"] end]
    }
    return [list error "timing of [file tail $folder] failed: [expr {$reason ne "" ? $reason : $error}] (see $log)"]
  }
  set result [file join $folder measure.txt]
  if {![file isfile $result]} {
    return [list error "timing of [file tail $folder] wrote no result (see $log)"]
  }
  set lines [split [string trim [read_text $result]] \n]
  if {[lindex $lines end] ne "end"} {
    return [list error "timing result $result is truncated"]
  }
  set measure [dict create digest "" nets {} slew_paths {} clock_count "" clock_holds {} drc {} antenna {} endpoints {setup {} hold {}} fills 0 annotation "" parasitics {}]
  # names keep their OpenDB escapes, so lines are split on spaces
  foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      digest { dict set measure digest [lindex $words 1] }
      design { dict set measure design [lindex $words 1] }
      units { dict set measure units [lindex $words 1] }
      fills { dict set measure fills [lindex $words 1] }
      die { dict set measure die [lrange $words 1 4] }
      net { dict set measure nets [lindex $words 1] [lrange $words 2 5] }
      slew_path { dict set measure slew_paths [lindex $words 1] [lrange $words 2 end] }
      clocks { dict set measure clock_count [lindex $words 1] }
      clock { dict set measure clock_holds [lindex $words 1] [lindex $words 2] }
      endpoint {
        lassign $words - check pin slack
        if {![dict exists $measure endpoints $check $pin] || [dict get $measure endpoints $check $pin] > $slack} {
          dict set measure endpoints $check $pin $slack
        }
      }
      antenna { dict set measure antenna [lrange $words 1 end] }
      parasitics { dict set measure annotation [lrange $words 1 2] }
      parasitic {
        lassign $words - net kind driver loads
        set key [expr {$net eq "-" ? "pin $driver" : "net $net"}]
        dict set measure parasitics $key [list $kind $driver $loads]
      }
      drc { dict lappend measure drc [lrange $words 1 end] }
    }
  }
  return [list ok $measure]
}

# the worse of two timings of one layout, net by net and endpoint by endpoint
proc burnish::worse_timing {measure other} {
  set nets [dict get $measure nets]
  dict for {net values} [dict get $other nets] {
    if {[dict exists $nets $net]} {
      set values [lmap mine [dict get $nets $net] theirs $values {expr {min($mine, $theirs)}}]
    }
    dict set nets $net $values
  }
  dict set measure nets $nets
  # the slew paths of a net in both timings, those of the first before the others
  set paths [dict get $measure slew_paths]
  dict for {net path} [dict get $other slew_paths] {
    set merged [expr {[dict exists $paths $net] ? [dict get $paths $net] : {}}]
    foreach name $path {
      if {$name ni $merged} {
        lappend merged $name
      }
    }
    dict set paths $net $merged
  }
  dict set measure slew_paths $paths
  set holds [dict get $measure clock_holds]
  dict for {net hold} [dict get $other clock_holds] {
    if {![dict exists $holds $net] || [dict get $holds $net] > $hold} {
      dict set holds $net $hold
    }
  }
  dict set measure clock_holds $holds
  if {[dict get $other clock_count] eq ""} {
    dict set measure clock_count ""
  }
  foreach check {setup hold} {
    set ends [dict get $measure endpoints $check]
    dict for {pin slack} [dict get $other endpoints $check] {
      if {![dict exists $ends $pin] || [dict get $ends $pin] > $slack} {
        dict set ends $pin $slack
      }
    }
    dict set measure endpoints $check $ends
  }
  return $measure
}

# worst and total negative slack at the corner where each check is judged
proc burnish::corner_figures {measure} {
  set corners [dict create]
  foreach {corner check} {slow setup fast hold} {
    set worst 0.0
    set total 0.0
    set ends [dict get $measure endpoints $check]
    dict for {pin slack} $ends {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    dict set corners $corner [list [format %.2f $worst] [format %.2f $total] [dict size $ends]]
  }
  return $corners
}

# figures of the start depend only on its database, its SDC and this package
proc burnish::start_cache_key {odb sdc} {
  variable home
  set parts [list [sha256_file $odb] [sha256_file $sdc] [sha256_file [fill_to_swire_script]]]
  foreach path [lsort [glob -directory $home *.tcl]] {
    lappend parts [sha256_file $path]
  }
  foreach name {BURNISH_SLOW_LIB_FILES BURNISH_FAST_LIB_FILES BURNISH_RCX_RULES} {
    lappend parts [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
  return [sha256_text [join $parts \n]]
}

proc burnish::density_deck_command {gds top folder threads} {
  set report [file join $folder density.lyrdb]
  set log [file join $folder density_deck.log]
  file delete $report $log
  set deck [file join [deck_dir] density.drc]
  return [list klayout -b -r $deck -rd input=$gds -rd topcell=$top -rd report=$report -rd log=$log -rd threads=$threads]
}

proc burnish::read_density_deck {folder error} {
  set report [file join $folder density.lyrdb]
  set log [file join $folder density_deck.log]
  if {$error ne ""} {
    return [list error "density deck failed: $error"]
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

# read in a database of its own, so the loaded block stays as it is
proc burnish::odb_facts {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]
  set facts [dict create design [$block getName] units $dbu die $die]
  odb::dbDatabase_destroy $db
  return $facts
}

proc burnish::verify {args} {
  variable state
  set options [parse_options burnish::verify {start -required candidate -required gds -required out -required
    sdc "" guard 0 round 1 changes ""} $args]
  set out [file normalize [dict get $options out]]
  set guard [dict get $options guard]
  set round [dict get $options round]
  set limit [verify_jobs]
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

  # timing, antennas and router DRC of the start, the candidate and its grounded
  # copy, the density deck and the window figures, longest first; the start's
  # figures are cached
  set start_folder [file join $out start]
  set start_cache [file join [default_cache] verify [start_cache_key $start_odb $sdc]]
  set jobs {}
  set cached [file isfile [file join $start_cache measure.txt]]
  if {$cached} {
    file mkdir $start_folder
    file copy -force [file join $start_cache measure.txt] [file join $start_folder measure.txt]
  } else {
    lappend jobs start [measure_command $start_odb $sdc $start_folder 0 1 1] [file join $start_folder measure.log]
  }
  set folder [file join $out candidate]
  lappend jobs candidate [measure_command $candidate_odb $sdc $folder 0 1] [file join $folder measure.log]
  set facts [odb_facts $candidate_odb]
  set design [dict get $facts design]
  set dbu [dict get $facts units]
  if {[file isfile $gds]} {
    lappend jobs density [density_deck_command $gds $design $out 1] [file join $out density_deck.out]
    set density_plan [density_request [dict get $facts die] $dbu $out]
    lappend jobs figures [list [python] [file join $burnish::home scripts deck_report.py] densities $gds $design \
      [dict get $density_plan request]] [file join $out density_figures.txt]
  }
  set folder [file join $out grounded]
  lappend jobs grounded [measure_command $candidate_odb $sdc $folder 1 1] [file join $folder measure.log]
  set errors [dict merge {start "" density "" figures ""} [run_parallel $jobs $limit]]

  lassign [read_measure $start_folder [dict get $errors start]] start_status start
  if {$start_status eq "ok" && !$cached} {
    file mkdir $start_cache
    set partial [file join $start_cache measure.partial.[pid]]
    file copy -force [file join $start_folder measure.txt] $partial
    file rename -force $partial [file join $start_cache measure.txt]
  }
  if {$start_status eq "ok" && [dict get $start fills] > 0} {
    set folder [file join $out start_grounded]
    set error [dict get [run_parallel [list start_grounded [measure_command $start_odb $sdc $folder 1 [expr {min(3, $limit)}]] \
      [file join $folder measure.log]] 1] start_grounded]
    lassign [read_measure $folder $error] status grounded
    if {$status eq "ok"} {
      set start [worse_timing $start $grounded]
    } else {
      lassign [list $status $grounded] start_status start
    }
  }
  lassign [read_measure [file join $out candidate] [dict get $errors candidate]] candidate_status candidate
  lassign [read_measure [file join $out grounded] [dict get $errors grounded]] grounded_status grounded
  if {$candidate_status eq "ok" && $grounded_status eq "ok"} {
    dict set figures fill_shapes [dict get $candidate fills]
    set candidate [worse_timing $candidate $grounded]
  } elseif {$candidate_status eq "ok"} {
    lassign [list $grounded_status $grounded] candidate_status candidate
  }
  foreach name {start candidate} {
    if {[set ${name}_status] ne "ok"} {
      lappend failures "timing: [set $name]"
      lappend verdicts "timing fail [string map {\n " "} [set $name]]"
    }
  }
  set digest ""
  if {$start_status eq "ok" && $candidate_status eq "ok"} {
    set digest [dict get $start digest]
    set start_nets [dict get $start nets]
    set candidate_nets [dict get $candidate nets]
    set worse 0
    set losses [slack_losses $start $candidate $guard]
    dict for {net values} $start_nets {
      if {![dict exists $candidate_nets $net]} {
        lappend verdicts "net $net fail no timing in the candidate"
        lappend failures "net $net has no timing in the candidate"
      } elseif {![dict exists $losses $net]} {
        lappend verdicts "net $net pass"
      } else {
        set reasons [dict get $losses $net]
        incr worse
        lappend verdicts "net $net fail $reasons"
        lappend failures "net $net: $reasons"
      }
    }
    lappend feedback {*}[net_feedback $start $candidate $losses]
    dict set figures nets_checked [dict size $start_nets]
    dict set figures nets_failed $worse

    # a clock net is judged by the worst capture hold of the sinks below it
    if {[dict get $start clock_count] eq "" || [dict get $candidate clock_count] eq ""} {
      set missing [expr {[dict get $start clock_count] eq "" ? "start" : "candidate"}]
      lappend failures "capture hold: the $missing measure has no capture hold figures"
      lappend verdicts "clock fail the $missing measure has no capture hold figures"
    } else {
      set candidate_holds [dict get $candidate clock_holds]
      set failed_clocks 0
      dict for {net hold} [dict get $start clock_holds] {
        if {![dict exists $candidate_holds $net]} {
          lappend verdicts "clock $net fail no capture hold in the candidate"
          lappend failures "clock $net has no capture hold in the candidate"
          continue
        }
        set new_hold [dict get $candidate_holds $net]
        if {$new_hold < 0 && $new_hold < $hold - 0.5} {
          incr failed_clocks
          lappend verdicts [format "clock %s fail capture hold %.2f to %.2f ps" $net $hold $new_hold]
          lappend failures [format "clock %s: capture hold %.2f to %.2f ps" $net $hold $new_hold]
          lappend feedback "net_budget $net 0.5"
        } else {
          lappend verdicts "clock $net pass"
        }
      }
      dict set figures clock_nets_checked [dict size [dict get $start clock_holds]]
      dict set figures clock_nets_failed $failed_clocks
    }

    set start_corners [corner_figures $start]
    set candidate_corners [corner_figures $candidate]
    foreach corner {slow fast} {
      lassign [dict get $start_corners $corner] start_worst start_total
      lassign [dict get $candidate_corners $corner] worst total
      dict set figures $corner [dict create start_wns $start_worst start_tns $start_total wns $worst tns $total]
      if {$total < $start_total - 0.5} {
        lappend verdicts [format "corner %s fail TNS %.2f ps against %.2f ps at the start" $corner $total $start_total]
        lappend failures "corner $corner TNS $total against $start_total"
      } else {
        lappend verdicts [format "corner %s pass WNS %.2f TNS %.2f ps" $corner $worst $total]
      }
    }

    set start_hold [dict get $start endpoints hold]
    set new_hold 0
    dict for {pin slack} [dict get $candidate endpoints hold] {
      if {![dict exists $start_hold $pin]} {
        incr new_hold
        lappend verdicts [format "endpoint %s fail new hold violation, slack %.2f ps" $pin $slack]
      }
    }
    dict set figures new_hold_endpoints $new_hold
    if {$new_hold > 0} {
      lappend failures "hold: $new_hold endpoints fail that passed at the start"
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

    # every net that the start's extraction annotates in full must stay so,
    # because an edit that misses the wiring leaves an open that no DRC sees
    set start_annotation [dict get $start annotation]
    set candidate_annotation [dict get $candidate annotation]
    if {$start_annotation eq "" || $candidate_annotation eq ""} {
      set missing [expr {$start_annotation eq "" ? "start" : "candidate"}]
      lappend failures "parasitics: the $missing measure has no parasitic annotation figures"
      lappend verdicts "parasitics fail the $missing measure has no parasitic annotation figures"
    } else {
      set start_open [dict get $start parasitics]
      set opens 0
      dict for {key entry} [dict get $candidate parasitics] {
        if {[dict exists $start_open $key]} {
          continue
        }
        incr opens
        lassign $entry kind driver loads
        if {$kind eq "partial"} {
          set reason "partial parasitics at the slow corner, [string map {, { }} $loads] not reached from $driver"
        } else {
          set reason "no parasitics at the slow corner on driver $driver"
        }
        lappend verdicts "$key fail open, $reason"
        lappend failures "open: $key, $reason"
      }
      lassign $start_annotation start_unannotated start_partial
      lassign $candidate_annotation unannotated partial
      dict set figures parasitics [dict create start_unannotated $start_unannotated start_partial $start_partial \
        unannotated $unannotated partial $partial new_opens $opens]
      if {$opens == 0} {
        lappend verdicts "parasitics pass every net annotated in full at the start is annotated in full\
          ($unannotated drivers unannotated and $partial partial, against $start_unannotated and $start_partial at the start)"
      }
    }

    # a new marker beside a swapped via rejects that swap in the next round
    # swaps are binned by 10 um so each marker looks only at its neighbours
    set dbu [dict get $candidate units]
    array set swap_bins {}
    if {[dict get $options changes] ne ""} {
      lassign [read_changes [dict get $options changes]] - changes
      foreach change $changes {
        if {[dict get $change kind] eq "via_swap"} {
          set x [dict get $change x]
          set y [dict get $change y]
          lappend swap_bins([expr {int(floor(double($x) / $dbu)) / 10}],[expr {int(floor(double($y) / $dbu)) / 10}]) \
            [list [dict get $change net] $x $y [dict get $change new]]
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
      for {set bx [expr {int(floor($x1 - 1.0)) / 10}]} {$bx <= int(floor($x2 + 1.0)) / 10} {incr bx} {
        for {set by [expr {int(floor($y1 - 1.0)) / 10}]} {$by <= int(floor($y2 + 1.0)) / 10} {incr by} {
          if {![info exists swap_bins($bx,$by)]} {
            continue
          }
          foreach swap $swap_bins($bx,$by) {
            lassign $swap net vx vy new
            if {$vx >= ($x1 - 1.0) * $dbu && $vx <= ($x2 + 1.0) * $dbu && $vy >= ($y1 - 1.0) * $dbu && $vy <= ($y2 + 1.0) * $dbu} {
              lappend feedback "reject_via $net $vx $vy $new"
            }
          }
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
    lassign [read_density_deck $out [dict get $errors density]] deck_status deck
    if {$deck_status ne "ok"} {
      lappend failures "density: $deck"
      lappend verdicts "density fail $deck"
    } else {
      density_verdicts $deck $density_plan [dict get $errors figures] $dbu $out verdicts failures feedback figures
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

# own figures for every window, so each window gets a verdict and not only the flagged ones
proc burnish::density_request {die dbu out} {
  set limits [dict create]
  set window_rule [dict create]
  foreach record [kit_rule_records $dbu] {
    switch -- [lindex $record 0] {
      density_block { dict set limits [lindex $record 1] [lrange $record 2 3] }
      density_window { dict set window_rule [lindex $record 1] [lrange $record 2 5] }
    }
  }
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
  return [dict create request $request limits $limits window_rule $window_rule windows $windows]
}

proc burnish::density_verdicts {deck plan error dbu out verdicts_name failures_name feedback_name figures_name} {
  upvar 1 $verdicts_name verdicts $failures_name failures $feedback_name feedback $figures_name figures
  set limits [dict get $plan limits]
  set window_rule [dict get $plan window_rule]
  set windows [dict get $plan windows]
  set output [file join $out density_figures.txt]
  if {$error ne ""} {
    lappend failures "density: window figures failed: $error (see $output)"
    lappend verdicts "density fail window figures failed"
    return
  }
  set own [dict create]
  set own_windows [dict create]
  foreach line [split [read_text $output] \n] {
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

# a net with no slew room at the start lost its slew through the nets ahead of
# it, so those take 0.25, which keeps fill away from them at once
proc burnish::net_feedback {start candidate losses} {
  set start_nets [dict get $start nets]
  set candidate_nets [dict get $candidate nets]
  set paths [dict get $candidate slew_paths]
  set factors [dict create]
  dict for {net reasons} $losses {
    if {![dict exists $candidate_nets $net]} {
      continue
    }
    dict set factors $net [expr {[dict exists $factors $net] ? min(0.5, [dict get $factors $net]) : 0.5}]
    if {![string match "*slew slack*" $reasons] || ![dict exists $paths $net]} {
      continue
    }
    set factor [expr {[lindex [dict get $start_nets $net] 2] < 0 ? 0.25 : 0.5}]
    foreach other [dict get $paths $net] {
      if {![dict exists $start_nets $other] || ![dict exists $candidate_nets $other]} {
        continue
      }
      set fall [expr {[lindex [dict get $start_nets $other] 2] - [lindex [dict get $candidate_nets $other] 2]}]
      if {$fall > 0.5} {
        dict set factors $other [expr {[dict exists $factors $other] ? min($factor, [dict get $factors $other]) : $factor}]
      }
    }
  }
  set lines {}
  dict for {net factor} $factors {
    lappend lines "net_budget $net $factor"
  }
  return $lines
}

# nets whose slack moved past the budget, by the rules of verify
proc burnish::slack_losses {start candidate guard} {
  set losses [dict create]
  set candidate_nets [dict get $candidate nets]
  dict for {net values} [dict get $start nets] {
    lassign $values setup hold slew cap
    if {![dict exists $candidate_nets $net]} {
      dict set losses $net "no timing"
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
    if {$reasons ne ""} {
      dict set losses $net [join $reasons {, }]
    }
  }
  return $losses
}
