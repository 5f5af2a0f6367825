proc burnish::check_block_inputs {} {
  set block [block]
  check_kit
  set fills [llength [$block getFills]]
  if {$fills > 0} {
    fail "block [$block getName] already holds $fills fill shapes; finish the block before density fill"
  }
}

proc burnish::export {args} {
  variable state
  set options [parse_options burnish::export {out -required guard 0 path_margin 200 cache ""} $args]
  set out [dict get $options out]
  set guard [dict get $options guard]
  set path_margin [dict get $options path_margin]
  foreach name {guard path_margin} {
    if {![string is double -strict [dict get $options $name]]} {
      fail "burnish::export: -$name must be a number of picoseconds"
    }
  }
  set cache [dict get $options cache]
  if {$cache eq ""} {
    set cache [default_cache]
  }

  set start [clock milliseconds]
  check_block_inputs
  check_timing_inputs
  set block [block]
  set dbu [$block getDbUnitsPerMicron]

  # everything is gathered before the snapshot is opened
  lassign [tech_records $dbu] tech lef_rules routing
  set kit [kit_rule_records $dbu]
  set fill_space [dict create]
  foreach record $kit {
    if {[lindex $record 0] eq "fill_rule"} {
      dict set fill_space [lindex $record 1] [lindex $record 4]
    }
  }
  foreach layer $routing {
    if {![dict exists $fill_space $layer]} {
      fail "no fill rule of the kit deck for routing layer $layer"
    }
  }
  set rc [rc_records $dbu $routing $fill_space]
  set library [library_records $dbu]
  set halos [halo_records]
  set densities [master_density_records $cache]
  set drives [drive_records $state(slow_libs) $state(fast_libs)]
  note "technology, kit and library records gathered in [expr {([clock milliseconds] - $start) / 1000.0}] s"

  set work [file join [temporary_dir] burnish_export_[pid]]
  file mkdir $work
  set timing_start [clock milliseconds]
  set timing [timing_records $guard $path_margin $work]
  note "timing records gathered in [expr {([clock milliseconds] - $timing_start) / 1000.0}] s"

  file mkdir [file dirname [file normalize $out]]
  set temporary "$out.partial"
  set channel [open $temporary w]
  fconfigure $channel -translation lf
  if {[catch {
    puts $channel "burnish-snapshot 1"
    write_design_records $channel
    foreach record [concat $tech $kit $rc $lef_rules $library $densities $drives $halos $timing] {
      puts $channel $record
    }
  } message options_dict]} {
    close $channel
    file delete $temporary
    file delete -force $work
    return -options $options_dict $message
  }
  close $channel
  commit_file $temporary $out
  file delete -force $work
  note "snapshot written to $out in [expr {([clock milliseconds] - $start) / 1000.0}] s"
  return $out
}

proc burnish::snapshot_digest {path} {
  # sha-256 of the design records in file order, each with its newline
  set kinds {design units die row inst net iterm bterm wire via swire blockage}
  set temporary [file join [temporary_dir] burnish_digest_[pid].txt]
  set input [open $path r]
  set output [open $temporary w]
  fconfigure $output -translation lf
  while {[gets $input line] >= 0} {
    set space [string first " " $line]
    set kind [expr {$space < 0 ? $line : [string range $line 0 $space-1]}]
    if {$kind in $kinds} {
      puts $output $line
    }
  }
  close $input
  close $output
  set digest [sha256_file $temporary]
  file delete $temporary
  return $digest
}
