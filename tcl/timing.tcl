proc burnish::corner_libs {role} {
  # stdcell Liberty of the corner plus the kit's SRAM Liberty for every macro master in the block
  set variable [expr {$role eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set libs {}
  if {[info exists ::env(BURNISH_$variable)] && $::env(BURNISH_$variable) ne ""} {
    set libs $::env(BURNISH_$variable)
  } else {
    set stdcell [expr {$role eq "slow" ? "sg13g2_stdcell_slow_1p08V_125C.lib" : "sg13g2_stdcell_fast_1p32V_m40C.lib"}]
    lappend libs [file join [platform_dir] lib $stdcell]
  }
  set suffix [expr {$role eq "slow" ? "slow_1p08V_125C.lib" : "fast_1p32V_m55C.lib"}]
  set seen [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![dict exists $seen [$master getName]]} {
      dict set seen [$master getName] 1
      set path [file join [pdk_root] ihp-sg13g2 libs.ref sg13g2_sram lib [$master getName]_$suffix]
      lappend libs [require_file $path "$role Liberty of macro [$master getName]"]
    }
  }
  foreach path $libs {
    require_file $path "$role Liberty"
  }
  return $libs
}

proc burnish::load_block {args} {
  variable state
  set options [parse_options burnish::load_block {odb -required sdc -required} $args]
  set odb [require_file [dict get $options odb] database]
  set sdc [require_file [dict get $options sdc] SDC]
  read_db $odb
  set state(odb) [file normalize $odb]
  set state(sdc) [file normalize $sdc]
  setup_timing
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# the database must be read first, because the macro masters pick the SRAM Liberty files
proc burnish::setup_timing {} {
  variable state
  check_kit
  set state(slow_libs) [corner_libs slow]
  set state(fast_libs) [corner_libs fast]
  define_corners slow fast
  foreach path $state(slow_libs) {
    read_liberty -corner slow $path
  }
  foreach path $state(fast_libs) {
    read_liberty -corner fast $path
  }
  set state(corners) {slow fast}
}

proc burnish::extract_script {odb spef} {
  set lines [list "read_db [list $odb]"]
  # cut resistances come from the technology LEF, as at sign-off, because the
  # flow's set_layer_rc leaves other values in the database
  dict for {name entry} [lef_layer_rc] {
    if {[dict get $entry type] eq "cut" && [dict get $entry resistance] ne ""} {
      lappend lines "set layer \[\[ord::get_db_tech\] findLayer [list $name]\]" \
        "if {\$layer ne \"NULL\"} { \$layer setResistance [dict get $entry resistance] }"
    }
  }
  lappend lines \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file [list [rcx_rules_file]]" \
    "write_spef [list $spef]"
  return [join $lines \n]\n
}

# one corner's SPEF is the nominal one with its capacitance unit scaled
proc burnish::write_corner_spef {nominal role path} {
  set text [read_text $nominal]
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    fail "SPEF $nominal has no \"*C_UNIT 1 PF\" line to scale for the $role corner"
  }
  set scaled "*C_UNIT [format_number [rcx_corner_scale $role]] PF"
  write_text $path [string replace $text $unit [expr {$unit + 11}] $scaled]
}

# extraction runs on a copy in its own openroad, because extract_parasitics
# reorders the wires of the loaded block and would change its digest
proc burnish::extract {args} {
  variable state
  set options [parse_options burnish::extract {dir -required} $args]
  set folder [file normalize [dict get $options dir]]
  file mkdir $folder
  if {![info exists state(corners)]} {
    fail "timing corners are not set up (run burnish::load_block or burnish::setup_timing first)"
  }
  set name [[block] getName]
  set copy [file join $folder ${name}_extract.odb]
  set spef [file join $folder $name.spef]
  set script [file join $folder extract.tcl]
  file delete $spef
  write_db $copy
  write_text $script [extract_script $copy $spef]
  set log [file join $folder extract.log]
  if {[catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]} {
    fail "extraction failed ($message), see $log"
  }
  file delete $copy
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "extraction wrote no SPEF ($spef), see $log"
  }
  foreach corner {slow fast} {
    set path [file join $folder $name.$corner.spef]
    write_corner_spef $spef $corner $path
    read_spef -corner $corner $path
    set state(spef,$corner) $path
  }
  return $spef
}

proc burnish::check_timing_inputs {} {
  variable state
  foreach corner {slow fast} {
    if {![info exists state(corners)] || $corner ni $state(corners)} {
      fail "timing corner $corner is not defined (run burnish::load_block or burnish::setup_timing)"
    }
    if {![info exists state(spef,$corner)] || ![file isfile $state(spef,$corner)]} {
      fail "no SPEF has been read for corner $corner (run burnish::extract)"
    }
  }
}

proc burnish::spef_wire_rc {path} {
  # total wire resistance and capacitance per net, ohm and fF
  set channel [open $path r]
  set names [dict create]
  set result [dict create]
  set cap_scale 1000.0
  set res_scale 1.0
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set first [lindex $line 0]
    switch -- $first {
      *C_UNIT {
        set cap_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0 NF 1e6} [string toupper [lindex $line 2]]]}]
      }
      *R_UNIT {
        set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [string toupper [lindex $line 2]]]}]
      }
      *NAME_MAP { set section names }
      *D_NET {
        set section net
        set key [lindex $line 1]
        set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        dict set result $net [list 0.0 [expr {[lindex $line 2] * $cap_scale}]]
      }
      *RES { set section res }
      *CAP - *CONN { set section net }
      *END { set section "" }
      default {
        if {$section eq "names" && [string index $first 0] eq "*"} {
          dict set names $first [string map {\\ ""} [lindex $line 1]]
        } elseif {$section eq "res" && [llength $line] == 4} {
          lassign [dict get $result $net] resistance capacitance
          dict set result $net [list [expr {$resistance + [lindex $line 3] * $res_scale}] $capacitance]
        }
      }
    }
  }
  close $channel
  return $result
}

proc burnish::check_report {path} {
  # pin, limit, value and slack from one report_check_types table; times in ns, caps in pF
  set result {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      lappend result [list $pin $slack]
    }
  }
  return $result
}

# OpenDB keeps escapes in names that STA reports and SPEF write without them
proc burnish::plain_name {name} {
  return [string map {\\ ""} $name]
}

proc burnish::pin_net_map {} {
  set map [dict create]
  foreach net [[block] getNets] {
    set name [$net getName]
    foreach iterm [$net getITerms] {
      dict set map [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $name
    }
    foreach bterm [$net getBTerms] {
      dict set map [plain_name [$bterm getName]] $name
    }
  }
  return $map
}

# a field with no limit behind it gets this value (ps or fF)
set burnish::unlimited 1000000

# worst slack of the paths through a pin, in ps, keyed by corner and min or max
proc burnish::pin_corner_slacks {pin} {
  set worst [dict create]
  lassign [sta::Pin_vertices $pin] vertex driver_vertex
  if {$driver_vertex ni {"" NULL}} {
    set vertex $driver_vertex
  }
  foreach min_max {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        # unconstrained paths carry an infinite slack
        if {abs($slack) > 1e-3} {
          continue
        }
        set key "[lindex [$path tag] 1] $min_max"
        set slack [expr {$slack * 1e12}]
        if {![dict exists $worst $key] || [dict get $worst $key] > $slack} {
          dict set worst $key $slack
        }
      }
      $paths finish
    }
  }
  return $worst
}

proc burnish::timing_records {guard path_margin work} {
  set records [list "timing_corner slow slow" "timing_corner fast fast" "guard [format_number $guard]"]
  lappend records {*}[net_timing_records $work]
  lappend records {*}[path_records $guard $path_margin]
  lappend records {*}[clock_path_records]
  return $records
}

proc burnish::net_timing_records {work} {
  variable state
  variable unlimited
  check_timing_inputs
  set pin_nets [pin_net_map]

  # slew and capacitance slack of every checked pin at both corners, one report each
  foreach {kind option} {slew -max_slew cap -max_capacitance} {
    set report [file join $work ${kind}_checks.txt]
    sta::redirect_file_begin $report
    report_check_types $option -max_count 10000000 -digits 5
    sta::redirect_file_end
    set limit_slack($kind) [dict create]
    foreach entry [check_report $report] {
      lassign $entry pin slack
      set pin [plain_name $pin]
      if {![dict exists $pin_nets $pin]} {
        continue
      }
      set net [dict get $pin_nets $pin]
      set value [expr {$slack * 1000.0}]
      if {![dict exists $limit_slack($kind) $net] || [dict get $limit_slack($kind) $net] > $value} {
        dict set limit_slack($kind) $net $value
      }
    }
  }

  set wire_rc [spef_wire_rc $state(spef,slow)]

  # the driver's slack is the worst slack of every path through its net
  sta::find_requireds
  set lines {}
  foreach net [[block] getNets] {
    set use [net_use $net]
    if {$use in {power ground}} {
      continue
    }
    set name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          set driver [$bterm getName]
          break
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_port_pin $driver]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slacks [pin_corner_slacks $pin]
    if {![dict exists $slacks "slow max"] && ![dict exists $slacks "fast min"]} {
      continue
    }
    set values {}
    foreach key {"slow max" "fast min"} {
      lappend values [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : $unlimited}]
    }
    foreach kind {slew cap} {
      lappend values [expr {[dict exists $limit_slack($kind) $name] ? [dict get $limit_slack($kind) $name] : $unlimited}]
    }
    if {![dict exists $wire_rc [plain_name $name]]} {
      fail "net $name is timed but has no parasitics in $state(spef,slow)"
    }
    lassign [dict get $wire_rc [plain_name $name]] resistance capacitance
    lappend lines [list $name [format "net_timing %s %.2f %.2f %.2f %.4f %.3f %.4f" $name {*}$values $resistance $capacitance]]
  }
  return [lmap line [lsort -index 0 $lines] {lindex $line 1}]
}

# a cell's output slew grows with its input slew, so fill that loads a net on
# this path also raises the slew of the nets after it
proc burnish::slew_path {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "slew path: no net $name"
  }
  set path {}
  set seen [dict create $name 1]
  while {[llength $path] < 16} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set output_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set output [sta::find_pin $output_name]
    if {$output eq "NULL" || $output eq ""} {
      fail "slew path of $name: the timer has no pin $output_name"
    }
    set worst ""
    set worst_slew -1.0
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $input eq "NULL" || [net_use $input] in {power ground}} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "slew path of $name: the timer has no pin $pin_name"
      }
      # a flop's data input has no arc to its output
      if {[llength [get_timing_edges -from $pin -to $output]] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst $input
      }
    }
    if {$worst eq "" || [net_use $worst] ne "signal" || [dict exists $seen [$worst getName]]} {
      break
    }
    dict set seen [$worst getName] 1
    lappend path [$worst getName]
    set net $worst
  }
  return $path
}

# every endpoint's worst path down to the guard plus the margin one path can lose
proc burnish::path_records {guard path_margin} {
  set pin_nets [pin_net_map]
  set records {}
  set limit [expr {($guard + $path_margin) / 1000.0}]
  set count [expr {max(1000, 4 * [llength [[block] getInsts]])}]
  foreach {check delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    foreach end $ends {
      # the path's pins come endpoint first
      set nets {}
      foreach path_pin [lreverse [[$end path] pins]] {
        set pin_name [plain_name [get_full_name $path_pin]]
        if {[dict exists $pin_nets $pin_name]} {
          set net_name [dict get $pin_nets $pin_name]
          if {[lindex $nets end] ne $net_name} {
            lappend nets $net_name
          }
        }
      }
      set slack [expr {[$end slack] * 1e12}]
      lappend records [format "path %s %s %.2f %s" [get_full_name [$end pin]] $check $slack [join $nets " "]]
    }
  }
  return $records
}

# every clock sink pin as {name instance nets}, the nets from the clock's source down
proc burnish::clock_sinks {} {
  set clock_nets {}
  set drivers [dict create]
  foreach net [[block] getNets] {
    if {[net_use $net] ne "clock"} {
      continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [$net getName] [$iterm getInst]
      }
    }
  }

  # tree cells and the clock net that feeds each
  set tree [dict create]
  set parent [dict create]
  dict for {name inst} $drivers {
    dict set tree [$inst getName] 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [net_use $net] eq "clock"} {
        lappend inputs [$net getName]
      }
    }
    # a cell with two clock inputs (a clock mux) is followed back along the first by name
    if {[llength $inputs] > 0} {
      dict set parent $name [lindex [lsort $inputs] 0]
    }
  }

  # chains from the source, cut where a loop closes
  set chains [dict create]
  foreach net $clock_nets {
    set name [$net getName]
    set chain [list $name]
    while {[dict exists $parent [lindex $chain 0]]} {
      set up [dict get $parent [lindex $chain 0]]
      if {$up in $chain} {
        break
      }
      set chain [linsert $chain 0 $up]
    }
    dict set chains $name $chain
  }

  set sinks {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $tree [$inst getName]]} {
        continue
      }
      lappend sinks [list [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"] $inst [dict get $chains [$net getName]]]
    }
  }
  return $sinks
}

# worst fast-corner hold at an instance's data inputs and worst slow-corner setup at its outputs, "" where untimed
proc burnish::sink_slacks {inst} {
  set worst [dict create hold "" setup ""]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_use $net] ne "signal"} {
      continue
    }
    switch -- [$iterm getIoType] {
      INPUT { lassign {hold "fast min"} check key }
      OUTPUT { lassign {setup "slow max"} check key }
      default { continue }
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin in {"" NULL}} {
      continue
    }
    set slacks [pin_corner_slacks $pin]
    if {![dict exists $slacks $key]} {
      continue
    }
    set slack [dict get $slacks $key]
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  return [list [dict get $worst hold] [dict get $worst setup]]
}

# every clock sink as {name nets hold setup}, each instance timed once
proc burnish::clock_sink_slacks {} {
  sta::find_requireds
  set timed [dict create]
  set result {}
  foreach sink [clock_sinks] {
    lassign $sink name inst nets
    set key [$inst getName]
    if {![dict exists $timed $key]} {
      dict set timed $key [sink_slacks $inst]
    }
    lappend result [list $name $nets {*}[dict get $timed $key]]
  }
  return $result
}

proc burnish::clock_path_records {} {
  set lines {}
  foreach sink [clock_sink_slacks] {
    lassign $sink name nets hold setup
    foreach check {hold setup} slack [list $hold $setup] {
      if {$slack ne ""} {
        lappend lines [list $name $check [format "clock_path %s %s %.2f %s" $name $check $slack [join $nets " "]]]
      }
    }
  }
  return [lmap line [lsort -index 0 [lsort -index 1 $lines]] {lindex $line 2}]
}

# the worst capture hold of the sinks below each clock net, in ps
proc burnish::clock_capture_holds {} {
  set worst [dict create]
  foreach sink [clock_sink_slacks] {
    lassign $sink name nets hold
    if {$hold eq ""} {
      continue
    }
    foreach net $nets {
      if {![dict exists $worst $net] || [dict get $worst $net] > $hold} {
        dict set worst $net $hold
      }
    }
  }
  return $worst
}
