proc burnish::engine_binary {} {
  variable home
  if {[info exists ::env(BURNISH_ENGINE)] && $::env(BURNISH_ENGINE) ne ""} {
    set engine $::env(BURNISH_ENGINE)
  } else {
    set engine [file normalize [file join $home .. build engine-target release burnish-engine]]
  }
  if {![file executable $engine]} {
    fail "engine $engine not found; build it with cargo build --release in engine/ (CARGO_TARGET_DIR=build/engine-target) or set BURNISH_ENGINE"
  }
  return $engine
}

proc burnish::apply_in_copy {odb sdc plan folder} {
  # apply on a freshly loaded start, so the loaded block stays as routed for the next round
  variable home
  set script [file join $folder apply.tcl]
  write_text $script [join [list \
    "lappend auto_path [list $home]" \
    "package require burnish" \
    "burnish::load_block -odb [list $odb] -sdc [list $sdc]" \
    "burnish::apply -changes [list [file join $plan changes.txt]] -fill [list [file join $plan fill.def]] -out_odb [list [file join $folder candidate.odb]] -out_def [list [file join $folder candidate.def]] -out_gds [list [file join $folder candidate.gds]]"] \n]\n
  set log [file join $folder apply.log]
  if {[catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]} {
    set reason [lindex [lsearch -all -inline -glob [split [read_text $log] \n] "*burnish:*"] end]
    fail "apply failed: [expr {$reason ne "" ? $reason : $message}] (see $log)"
  }
  return [file join $folder candidate.odb]
}

proc burnish::finish {args} {
  variable state
  set options [parse_options burnish::finish {out -required rounds 3 guard 0 path_margin 200} $args]
  set out [file normalize [dict get $options out]]
  set rounds [dict get $options rounds]
  set guard [dict get $options guard]
  if {![string is integer -strict $rounds] || $rounds < 1} {
    fail "burnish::finish: -rounds must be a positive integer"
  }
  if {![info exists state(odb)] || ![info exists state(sdc)]} {
    fail "burnish::finish: load the block with burnish::load_block first"
  }
  set engine [engine_binary]
  verify_jobs
  check_block_inputs

  if {[file exists $out] && ![file isdirectory $out]} {
    fail "burnish::finish: output folder $out is a file"
  }
  set present [glob -nocomplain -tails -directory $out * .*]
  if {[llength [lsearch -all -inline -not -regexp $present {^\.\.?$}]] > 0} {
    fail "burnish::finish: output folder $out is not empty; give an empty or new folder, so that no file of an earlier run stays beside the results"
  }
  set begin [clock milliseconds]
  file mkdir $out

  if {![info exists state(spef,slow)]} {
    extract -dir [file join $out rcx]
  }
  set snapshot [file join $out snapshot.txt]
  export -out $snapshot -guard $guard -path_margin [dict get $options path_margin]

  set stage [reroute_stage -snapshot $snapshot -out [file join $out reroute] -guard $guard \
    -path_margin [dict get $options path_margin]]
  set snapshot [dict get $stage snapshot]

  set feedback {}
  set results {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set folder [file join $out round$round]
    file delete -force $folder
    set plan [file join $folder plan]
    file mkdir $plan
    set feedback_options {}
    foreach path $feedback {
      lappend feedback_options --feedback $path
    }
    set round_start [clock milliseconds]
    if {[catch {exec $engine plan $snapshot $plan {*}$feedback_options 2>@1} message]} {
      fail "engine plan of round $round failed: $message"
    }
    set changes [read_text [file join $plan changes.txt]]

    # no round reroutes, so the nets that the stage gave up keep their violations for verify to count
    set kept_lines {}
    set reroutes {}
    foreach line [split [string trimright $changes \n] \n] {
      if {[string match "reroute *" $line]} {
        lappend reroutes $line
      } else {
        lappend kept_lines $line
      }
    }
    if {[llength $reroutes] > 0} {
      write_text [file join $plan reroutes.txt] "[join $reroutes \n]\n"
      write_text [file join $plan changes.txt] "[join $kept_lines \n]\n"
      note "round $round: [llength $reroutes] reroutes set aside, since the reroute stage gave them up; their nets keep their antenna violations (see [file join $plan reroutes.txt])"
    }
    compose_changes $plan $stage
    set plan_seconds [expr {([clock milliseconds] - $round_start) / 1000.0}]

    # the same plan gives the same candidate, so its verdict is known and no later round can differ
    set plan_digest [list [sha256_file [file join $plan changes.txt]] [sha256_file [file join $plan fill.def]]]
    set repeated ""
    foreach result $results {
      if {[dict get $result digest] eq $plan_digest} {
        set repeated [dict get $result round]
      }
    }
    if {$repeated ne ""} {
      note "round $round: the plan equals that of round $repeated, so it is not applied and the run ends"
      break
    }

    set apply_start [clock milliseconds]
    set candidate [apply_in_copy $state(odb) $state(sdc) $plan $folder]
    set apply_seconds [expr {([clock milliseconds] - $apply_start) / 1000.0}]

    set verify_start [clock milliseconds]
    set verdict [verify -start $state(odb) -candidate $candidate -gds [file join $folder candidate.gds] \
      -out [file join $folder verify] -sdc $state(sdc) -guard $guard -round $round \
      -changes [file join $plan changes.txt]]
    set verify_seconds [expr {([clock milliseconds] - $verify_start) / 1000.0}]
    set figures [read_text [file join $folder verify verify.json]]
    # the count is verify's own, from the verdict line that ends verdict.txt
    set verdict_text [read_text [file join $folder verify verdict.txt]]
    if {![regexp -line {^verdict (pass|fail) ([0-9]+) failures$} $verdict_text -> verdict_word failures]
        || $verdict_word ne $verdict} {
      fail "round $round: no verdict line matching the verdict $verdict in [file join $folder verify verdict.txt]"
    }
    lappend results [dict create round $round verdict $verdict failures $failures folder $folder figures $figures \
      seconds [list $plan_seconds $apply_seconds $verify_seconds] digest $plan_digest]
    note "round $round: $verdict, $failures failed verdicts (plan $plan_seconds s, apply $apply_seconds s, verify $verify_seconds s)"
    if {$verdict eq "pass"} {
      break
    }
    retarget_feedback [file join $folder verify feedback.txt] $stage
    lappend feedback [file join $folder verify feedback.txt]
  }

  # keep the last passing round, or else the one with the fewest failures
  set kept ""
  foreach result $results {
    if {[dict get $result verdict] eq "pass"} {
      set kept $result
    }
  }
  if {$kept eq ""} {
    foreach result $results {
      if {$kept eq "" || [dict get $result failures] < [dict get $kept failures]} {
        set kept $result
      }
    }
  }
  set folder [dict get $kept folder]
  foreach {source target} {plan/changes.txt changes.txt plan/fill.def fill.def plan/report.txt report.txt
      candidate.odb final.odb candidate.def final.def candidate.gds final.gds} {
    file copy -force [file join $folder $source] [file join $out $target]
  }

  set engine_report [string trimright [read_text [file join $folder plan report.json]]]
  if {[string index $engine_report end] ne "\}"} {
    fail "engine report [file join $folder plan report.json] is not a JSON object"
  }
  set entries {}
  foreach result $results {
    lassign [dict get $result seconds] plan_seconds apply_seconds verify_seconds
    lappend entries "\{\"round\": [dict get $result round], \"verdict\": \"[dict get $result verdict]\", \"plan_seconds\": $plan_seconds, \"apply_seconds\": $apply_seconds, \"verify_seconds\": $verify_seconds, \"verify\": [string trim [dict get $result figures]]\}"
  }
  set status [expr {[dict get $kept verdict] eq "pass" ? "pass" : "fail"}]
  set rounds_json ",\n  \"rounds\": \[\n    [join $entries ",\n    "]\n  \],\n  \"kept_round\": [dict get $kept round],\n  \"kept_verdict\": \"$status\"\n\}\n"
  write_text [file join $out report.json] "[string range $engine_report 0 end-1]$rounds_json"
  set summary [expr {$status eq "pass" ? "round [dict get $kept round] passes every check" : "no round passed; round [dict get $kept round] has the fewest failures ([dict get $kept failures])"}]
  set channel [open [file join $out report.txt] a]
  puts $channel "\nverify: $summary"
  close $channel
  reroute_report $out $stage
  note "finish: $summary, outputs in $out ([expr {([clock milliseconds] - $begin) / 1000.0}] s)"
  return $status
}
