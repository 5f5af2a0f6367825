# wiring as the tokens of a rewire record
proc burnish::wiring_tokens {net} {
  return [shape_tokens {*}[net_wiring $net]]
}

proc burnish::shape_tokens {wires vias} {
  set tokens {}
  foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    lappend tokens "$layer:$x1,$y1,$x2,$y2"
  }
  foreach via $vias {
    lassign $via name x y
    lappend tokens "@$name:$x,$y"
  }
  return [lsort -unique $tokens]
}

proc burnish::path_tokens {net} {
  set tech [[ord::get_db] getTech]
  set tokens {}
  set layer ""
  set point ""
  foreach step [wire_replay $net] {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type
        if {$type ne "ROUTED"} {
          fail "net [$net getName] has a $type path, which a rewire record cannot carry"
        }
        set point ""
      }
      point - point_ext {
        lassign $step kind - x y extension
        set token [expr {$kind eq "point_ext" ? "$x,$y,$extension" : "$x,$y"}]
        if {$point eq ""} {
          set token "$layer:$token"
        }
        lappend tokens $token
        set point [list $x $y]
      }
      via {
        set name [lindex $step 2]
        lassign $point x y
        lappend tokens "@$name:$x,$y"
        set via [$tech findVia $name]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign $step - dx1 dy1 dx2 dy2
        lassign $point x y
        lappend tokens "$layer:[expr {$x + min($dx1, $dx2)}],[expr {$y + min($dy1, $dy2)}],[expr {$x + max($dx1, $dx2)}],[expr {$y + max($dy1, $dy2)}]"
      }
      default {
        fail "net [$net getName] holds a [lindex $step 0] step, which a rewire record cannot carry"
      }
    }
  }
  return $tokens
}

# wire encoder steps of the tokens after NEW
proc burnish::token_steps {tokens label} {
  set tech [[ord::get_db] getTech]
  set steps {}
  set layer ""
  set point ""
  set junction 0
  foreach token $tokens {
    if {[regexp {^([^:@,]+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)$} $token -> name x1 y1 x2 y2]} {
      if {$point eq "" || $name ne $layer} {
        fail "$label: rectangle $token does not follow a point on $name"
      }
      if {$x1 >= $x2 || $y1 >= $y2} {
        fail "$label: rectangle $token is empty or inverted"
      }
      lassign $point x y
      lappend steps [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
    } elseif {[regexp {^([^:@,]+):(-?\d+),(-?\d+)(?:,(-?\d+))?$} $token -> name x y extension]} {
      set found [$tech findLayer $name]
      if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
        fail "$label: $name is not a routing layer"
      }
      set layer $name
      lappend steps [list path $layer ROUTED]
      lappend steps [expr {$extension eq "" ? [list point [incr junction] $x $y] : [list point_ext [incr junction] $x $y $extension]}]
      set point [list $x $y]
    } elseif {[regexp {^(-?\d+),(-?\d+)(?:,(-?\d+))?$} $token -> x y extension]} {
      if {$point eq ""} {
        fail "$label: point $token comes before any path"
      }
      lassign $point px py
      if {$x != $px && $y != $py} {
        fail "$label: segment ($px $py) to ($x $y) is not Manhattan"
      }
      lappend steps [expr {$extension eq "" ? [list point [incr junction] $x $y] : [list point_ext [incr junction] $x $y $extension]}]
      set point [list $x $y]
    } elseif {[regexp {^@([^:]+):(-?\d+),(-?\d+)$} $token -> name x y]} {
      if {$point ne [list $x $y]} {
        fail "$label: via $token does not sit on the current point ($point)"
      }
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        fail "$label: via $name is not defined in the technology"
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$layer ni [list $bottom $top]} {
        fail "$label: via $name does not touch $layer"
      }
      lappend steps [list via [incr junction] $name]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } else {
      fail "$label: token $token is none of LAYER:X,Y\[,E\], X,Y\[,E\], @VIA:X,Y and LAYER:X1,Y1,X2,Y2"
    }
  }
  return $steps
}

proc burnish::parse_rewire {words path number} {
  lassign $words - id net marker
  set split [lsearch -exact $words NEW]
  if {[llength $words] < 6 || $marker ne "OLD" || $split < 4} {
    fail "$path:$number: rewire needs ID NET OLD TOKEN.. NEW TOKEN.."
  }
  set old [lrange $words 4 [expr {$split - 1}]]
  set new [lrange $words [expr {$split + 1}] end]
  if {[llength $new] == 0} {
    fail "$path:$number: rewire $id gives no new wiring"
  }
  foreach token $old {
    parse_token $token $path $number
  }
  return [dict create kind rewire id $id net $net old $old new $new line $number]
}

# apply side: the design records as they read after every rewire
proc burnish::rewire_design_file {changes design_file changes_path} {
  set rewires {}
  foreach change $changes {
    if {[dict get $change kind] eq "rewire"} {
      lappend rewires $change
    }
  }
  if {[llength $rewires] == 0} {
    return 0
  }
  set block [block]

  # the wire and via records stay grouped by net, in name order
  set head {}
  set tail {}
  set groups [dict create]
  foreach text [split [string trimright [read_text $design_file] \n] \n] {
    set kind [lindex [split $text " "] 0]
    if {$kind in {wire via}} {
      dict lappend groups [lindex [split $text " "] 1] $text
    } elseif {[dict size $groups] == 0 && $kind ne "swire" && $kind ne "blockage"} {
      lappend head $text
    } else {
      lappend tail $text
    }
  }

  set layer_order [layer_orders]
  set probe_name burnish_rewire_probe
  set rewired [dict create]
  foreach change $rewires {
    set net_name [dict get $change net]
    set label "change [dict get $change id] (rewire, $changes_path line [dict get $change line])"
    if {[$block findNet $net_name] eq "NULL"} {
      fail "$label: net $net_name does not exist"
    }
    if {[dict exists $rewired $net_name]} {
      fail "$label: net $net_name is rewired twice"
    }
    set current {}
    if {[dict exists $groups $net_name]} {
      foreach text [dict get $groups $net_name] {
        set words [split $text " "]
        if {[lindex $words 0] eq "wire"} {
          lassign $words - - layer x1 y1 x2 y2
          lappend current "$layer:$x1,$y1,$x2,$y2"
        } else {
          lassign $words - - name x y
          lappend current "@$name:$x,$y"
        }
      }
    }
    if {[lsort -unique $current] ne [lsort -unique [dict get $change old]]} {
      fail "$label: the tokens after OLD differ from the wiring of net $net_name in the loaded block"
    }
    set steps [token_steps [dict get $change new] $label]

    # the new wiring is encoded on a probe net, so the block keeps its own wires until the edits
    if {[$block findNet $probe_name] ne "NULL"} {
      fail "$label: net $probe_name already exists"
    }
    set probe [odb::dbNet_create $block $probe_name]
    wire_encode $probe $steps {} {} {}
    set lines [lmap line [net_wiring_records $probe $layer_order] {string map [list " $probe_name " " $net_name "] $line}]
    odb::dbNet_destroy $probe
    dict set groups $net_name $lines
    dict set rewired $net_name 1
  }

  set lines $head
  foreach net_name [lsort [dict keys $groups]] {
    lappend lines {*}[dict get $groups $net_name]
  }
  lappend lines {*}$tail
  write_text $design_file "[join $lines \n]\n"
  return [llength $rewires]
}

proc burnish::rewire_block {changes} {
  set block [block]
  foreach change $changes {
    if {[dict get $change kind] eq "rewire"} {
      set label "change [dict get $change id] (rewire)"
      wire_encode [$block findNet [dict get $change net]] [token_steps [dict get $change new] $label] {} {} {}
    }
  }
}

proc burnish::protected_flags {net shielded} {
  set flags {}
  if {[$net getSigType] eq "CLOCK"} { lappend flags clock }
  if {[$net isDoNotTouch]} { lappend flags dont_touch }
  if {[dict exists $shielded [$net getName]]} { lappend flags shielded }
  return [expr {$flags eq "" ? "-" : [join $flags ,]}]
}

# a held net keeps its shapes as special wires, which the detailed router neither rips up nor moves
proc burnish::hold_net {net wires vias} {
  set tech [[ord::get_db] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set half [expr {$width / 2}]
    # the router extends a special wire by half its width at both ends, so the ends are drawn short
    if {$x2 - $x1 > $y2 - $y1} {
      incr x1 $half
      incr x2 -$half
    } elseif {$y2 - $y1 > $x2 - $x1} {
      incr y1 $half
      incr y2 -$half
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  foreach via $vias {
    lassign $via name x y
    odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
}

proc burnish::overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc burnish::grow_box {box shape} {
  lassign $shape x1 y1 x2 y2
  if {$box eq ""} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box bx1 by1 bx2 by2
  return [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
}

# runs in a scratch openroad: reroutes one net on the database and writes what moved
proc burnish::reroute_route {args} {
  set options [parse_options burnish::reroute_route {odb -required sdc -required net -required min_layer -required
    max_layer -required lock {} reach 10 iterations 10 out -required} $args]
  set out [file normalize [dict get $options out]]
  file mkdir $out
  set begin [clock milliseconds]

  # the SDC may mark nets dont_touch that the database leaves unmarked
  load_block -odb [dict get $options odb] -sdc [dict get $options sdc]
  set block [block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set name [dict get $options net]
  set target [$block findNet $name]
  if {$target eq "NULL" || [$target getWire] eq "NULL"} {
    fail "reroute: net $name does not exist or has no wiring"
  }
  foreach key {min_layer max_layer} {
    set layer [$tech findLayer [dict get $options $key]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      fail "reroute: [dict get $options $key] is not a routing layer"
    }
  }
  via_origin_offsets

  # protected nets and the wiring of every routed net, before anything moves
  set shielded [shielded_nets $block]
  set wiring [dict create]
  set bounds [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [net_wiring $net] wires vias
    set box ""
    foreach wire $wires {
      set box [grow_box $box [lrange $wire 1 4]]
    }
    foreach via $vias {
      lassign $via - x y
      set box [grow_box $box [list $x $y $x $y]]
    }
    dict set wiring [$net getName] [list $wires $vias]
    dict set bounds [$net getName] $box
  }
  set before [dict map {net_name shapes} $wiring {shape_tokens {*}$shapes}]

  # global route of the net alone, inside the layers of the record
  set region [dict get $bounds $name]
  foreach iterm [$target getITerms] {
    set box [$iterm getBBox]
    set region [grow_box $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  # the detailed router reads the block's layer range, so the record's range is for the global router only
  set bottom [$block getMinRoutingLayer]
  set top [$block getMaxRoutingLayer]
  set_routing_layers -signal [dict get $options min_layer]-[dict get $options max_layer]
  global_route -start_incremental
  odb::dbWire_destroy [$target getWire]
  global_route -end_incremental
  $block setMinRoutingLayer $bottom
  $block setMaxRoutingLayer $top
  set guides [$target getGuides]
  if {[llength $guides] == 0} {
    fail "reroute: global routing gave net $name no guide"
  }
  foreach guide $guides {
    set box [$guide getBox]
    set region [grow_box $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set reach [expr {round([dict get $options reach] * $dbu)}]
  lassign $region x1 y1 x2 y2
  set region [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]

  # nets near the new route stay free, all others and the locked ones are held
  set free [list $name]
  set held 0
  foreach net_name [dict keys $wiring] {
    if {$net_name eq $name} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net_name ni [dict get $options lock] && [overlaps [dict get $bounds $net_name] $region]} {
      lappend free $net_name
      continue
    }
    hold_net $net {*}[dict get $wiring $net_name]
    incr held
  }

  # access points of the loaded database crash the router's write-back, so they are cleared
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  set report [file join $out drc.rpt]
  file delete $report
  detailed_route -output_drc $report -droute_end_iter [dict get $options iterations] -verbose 1
  require_file $report "detailed router report"

  set lines [list "net $name" "region [join $region { }]" "free [join $free { }]" "held $held" \
    "locked [llength [dict get $options lock]]"]
  set moved {}
  foreach net_name $free {
    set net [$block findNet $net_name]
    set after [expr {[$net getWire] eq "NULL" ? {} : [wiring_tokens $net]}]
    if {$after eq [dict get $before $net_name]} {
      continue
    }
    lappend moved $net_name
    lappend lines "moved $net_name [protected_flags $net $shielded]"
    if {[catch {path_tokens $net} tokens]} {
      lappend lines "unwritable $net_name [string map {\n " "} $tokens]"
      continue
    }
    lappend lines "rewire $net_name OLD [join [dict get $before $net_name] { }] NEW [join $tokens { }]"
    lappend lines "shapes $net_name [join $after { }]"
  }

  # router markers that involve a moved net
  set type ""
  set sources {}
  foreach text [split [read_text $report] \n] {
    if {[regexp {^violation type: (.*)$} $text -> type]} {
      set type [string map {" " _} [string trim $type]]
    } elseif {[regexp {^\s*srcs:(.*)$} $text -> list]} {
      set sources [regexp -all -inline {net:\S+} $list]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text -> bx1 by1 bx2 by2 layer]} {
      set nets [lmap source $sources {string range $source 4 end}]
      foreach net_name $nets {
        if {$net_name in $moved} {
          lappend lines "violation $type $layer $bx1 $by1 $bx2 $by2 [join $nets ,]"
          break
        }
      }
    }
  }
  lappend lines "seconds [expr {([clock milliseconds] - $begin) / 1000.0}]" end
  write_text [file join $out route.txt] "[join $lines \n]\n"
}

proc burnish::read_route {path} {
  set route [dict create moved {} rewires {} shapes {} unwritable {} violations {}]
  set lines [split [string trim [read_text [require_file $path "reroute result"]]] \n]
  if {[lindex $lines end] ne "end"} {
    fail "reroute result $path is truncated"
  }
  foreach text $lines {
    set words [split $text " "]
    switch -- [lindex $words 0] {
      net { dict set route net [lindex $words 1] }
      region - free - held - locked - seconds { dict set route [lindex $words 0] [lrange $words 1 end] }
      moved { dict set route moved [lindex $words 1] [lindex $words 2] }
      rewire {
        set split [lsearch -exact $words NEW]
        dict set route rewires [lindex $words 1] [list [lrange $words 3 [expr {$split - 1}]] [lrange $words [expr {$split + 1}] end]]
      }
      shapes { dict set route shapes [lindex $words 1] [lrange $words 2 end] }
      unwritable { dict set route unwritable [lindex $words 1] [join [lrange $words 2 end] " "] }
      violation { dict lappend route violations [lrange $words 1 end] }
      end {}
      default { fail "$path: unknown line $text" }
    }
  }
  return $route
}

# runs in a fresh openroad: the working copy with the moved nets replayed, judged and, if kept, exported
proc burnish::reroute_compose {args} {
  set options [parse_options burnish::reroute_compose {odb -required sdc -required route -required
    start -required guard 0 path_margin 200 out -required} $args]
  set out [file normalize [dict get $options out]]
  set route [read_route [dict get $options route]]
  set name [dict get $route net]
  load_block -odb [dict get $options odb] -sdc [dict get $options sdc]
  set block [block]
  via_origin_offsets
  dict for {net_name rewire} [dict get $route rewires] {
    lassign $rewire old new
    set net [$block findNet $net_name]
    if {[wiring_tokens $net] ne [lsort -unique $old]} {
      fail "reroute: net $net_name of the working copy differs from the wiring that the router started from"
    }
    wire_encode $net [token_steps $new "rewire of $net_name"] {} {} {}
    if {[wiring_tokens $net] ne [lsort -unique [dict get $route shapes $net_name]]} {
      fail "reroute: the replayed wiring of net $net_name differs from the router's"
    }
  }

  set lines {}
  set verdict accept
  set reason ""
  check_antennas -net $name
  set count [ant::antenna_violation_count]
  lappend lines "antenna $count"
  if {$count > 0} {
    set verdict discard
    set reason "net $name still breaks $count antenna rules"
  } else {
    set scratch [file join $out scratch.odb]
    write_db $scratch
    extract -dir [file join $out rcx]
    file mkdir [file join $out measure]
    verify_measure -timing_only -out [file join $out measure measure.txt]
    lassign [read_measure [file join $out measure] ""] candidate_status candidate
    lassign [read_measure [file normalize [dict get $options start]] ""] start_status start
    foreach name {candidate start} {
      if {[set ${name}_status] ne "ok"} {
        fail "reroute: [set $name]"
      }
    }
    set losses [slack_losses $start $candidate [dict get $options guard]]
    dict for {net text} $losses {
      lappend lines "critical $net $text"
    }
    if {[dict size $losses] > 0} {
      set verdict discard
      set first [lindex [dict keys $losses] 0]
      set reason "[dict size $losses] nets lose slack past their budget, $first [dict get $losses $first]"
    } else {
      export -out [file join $out snapshot.txt] -guard [dict get $options guard] -path_margin [dict get $options path_margin]
    }
  }
  lappend lines "verdict $verdict $reason" end
  write_text [file join $out compose.txt] "[join $lines \n]\n"
}

proc burnish::run_child {folder name lines threads} {
  variable home
  file mkdir $folder
  set script [file join $folder $name.tcl]
  write_text $script "[join [list "lappend auto_path [list $home]" "package require burnish" {*}$lines] \n]\n"
  set log [file join $folder $name.log]
  if {[catch {exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1} message]} {
    set reason [lindex [lsearch -all -inline -glob [split [read_text $log] \n] "*burnish:*"] end]
    return "[expr {$reason ne "" ? $reason : [lindex [split $message \n] 0]}] (see $log)"
  }
  return ""
}

proc burnish::reroute_records {plan} {
  set records {}
  foreach text [split [read_text [file join $plan changes.txt]] \n] {
    if {[string match "reroute *" $text]} {
      lappend records [split $text " "]
    }
  }
  return $records
}

proc burnish::engine_plan {snapshot plan} {
  file delete -force $plan
  file mkdir $plan
  if {[catch {exec [engine_binary] plan $snapshot $plan 2>@1} message]} {
    fail "engine plan of $snapshot failed: $message"
  }
}

# the start's timing, shared with verify through its cache
proc burnish::start_measure {folder} {
  variable state
  set cache [file join [default_cache] verify [start_cache_key $state(odb) $state(sdc)]]
  file mkdir $folder
  if {![file isfile [file join $cache measure.txt]]} {
    set error [dict get [run_parallel [list start [measure_command $state(odb) $state(sdc) $folder 0 4 1] \
      [file join $folder measure.log]] 1] start]
    lassign [read_measure $folder $error] status measure
    if {$status ne "ok"} {
      fail "timing of the start failed: $measure"
    }
    file mkdir $cache
    file copy -force [file join $folder measure.txt] [file join $cache measure.partial]
    file rename -force [file join $cache measure.partial] [file join $cache measure.txt]
  }
  file copy -force [file join $cache measure.txt] [file join $folder measure.txt]
  return $folder
}

proc burnish::reroute_attempt {net layers lock working start folder options} {
  variable state
  set begin [clock milliseconds]
  set result [dict create net $net layers $layers lock $lock verdict discard reason "" moved {} critical {} folder $folder]
  lassign $layers min_layer max_layer
  set error [run_child $folder route [list "burnish::reroute_route -odb [list $working] -sdc [list $state(sdc)] -net [list $net] \
    -min_layer $min_layer -max_layer $max_layer -lock [list $lock] -reach [dict get $options reach] \
    -out [list $folder]"] 4]
  if {$error ne ""} {
    dict set result reason "the router failed: $error"
    dict set result seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
    return $result
  }
  set route [read_route [file join $folder route.txt]]
  dict set result moved [dict get $route moved]
  dict set result route $route

  set protected {}
  dict for {name flags} [dict get $route moved] {
    if {$flags ne "-"} {
      lappend protected "$name ($flags)"
    }
  }
  if {[llength $protected] > 0} {
    dict set result reason "the router moved [join $protected {, }]"
  } elseif {[dict size [dict get $route unwritable]] > 0} {
    set name [lindex [dict keys [dict get $route unwritable]] 0]
    dict set result reason "net $name moved but cannot be written: [dict get $route unwritable $name]"
  } elseif {[llength [dict get $route violations]] > 0} {
    dict set result reason "the router left [llength [dict get $route violations]] markers on moved nets, the first [lindex [dict get $route violations] 0]"
  } else {
    set error [run_child $folder compose [list "burnish::reroute_compose -odb [list $working] -sdc [list $state(sdc)] \
      -route [list [file join $folder route.txt]] -start [list $start] -guard [dict get $options guard] \
      -path_margin [dict get $options path_margin] -out [list $folder]"] 4]
    if {$error ne ""} {
      dict set result reason "composing the copy failed: $error"
    } else {
      set lines [split [string trim [read_text [file join $folder compose.txt]]] \n]
      if {[lindex $lines end] ne "end"} {
        fail "reroute result [file join $folder compose.txt] is truncated"
      }
      foreach text $lines {
        set words [split $text " "]
        switch -- [lindex $words 0] {
          critical { dict lappend result critical [lindex $words 1] }
          verdict {
            dict set result verdict [lindex $words 1]
            dict set result reason [join [lrange $words 2 end] " "]
          }
        }
      }
    }
  }
  dict set result seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  return $result
}

# reroutes the nets that no jumper or diode clears, each on a scratch copy of the working block
proc burnish::reroute_stage {args} {
  variable state
  set options [parse_options burnish::reroute_stage {snapshot -required out -required guard 0 path_margin 200 reach 10} $args]
  set out [file normalize [dict get $options out]]
  set snapshot [file normalize [dict get $options snapshot]]
  file delete -force $out
  file mkdir $out
  set begin [clock milliseconds]
  set digest [snapshot_digest $snapshot]
  set plan [file join $out plan0]
  engine_plan $snapshot $plan
  set stage [dict create input_digest $digest digest $digest snapshot $snapshot odb $state(odb) \
    first_plan $plan plan $plan rewires {} attempts {}]
  if {[llength [reroute_records $plan]] == 0} {
    write_text [file join $out attempts.json] "\[\]\n"
    write_text [file join $out rewires.txt] ""
    return $stage
  }

  set start [start_measure [file join $out start]]
  set working $state(odb)
  set old_wiring [dict create]
  set new_wiring [dict create]
  set attempted {}
  set count 0
  while {1} {
    set record ""
    foreach candidate [reroute_records $plan] {
      if {[lindex $candidate 2] ni $attempted} {
        set record $candidate
        break
      }
    }
    if {$record eq ""} {
      break
    }
    lassign $record - - net min_layer max_layer
    lappend attempted $net
    set lock {}
    set kept ""
    foreach attempt {1 2} {
      set folder [file join $out attempt[incr count]]
      set result [reroute_attempt $net [list $min_layer $max_layer] $lock $working $start $folder $options]
      dict set result attempt $attempt
      dict set stage attempts [concat [dict get $stage attempts] [list $result]]
      note "reroute of $net, attempt $attempt: [dict get $result verdict][expr {[dict get $result reason] ne "" ? ", [dict get $result reason]" : ""}] ([dict get $result seconds] s)"
      if {[dict get $result verdict] eq "accept"} {
        set kept $result
        break
      }

      # the retry locks the moved nets that are protected or lost slack, or else every other moved net
      set moved [dict keys [dict get $result moved]]
      set lock {}
      foreach name $moved {
        if {$name ne $net && ([dict get $result moved $name] ne "-" || $name in [dict get $result critical])} {
          lappend lock $name
        }
      }
      if {[llength $lock] == 0} {
        set lock [lsearch -all -inline -not -exact $moved $net]
      }
      if {[llength $lock] == 0} {
        break
      }
    }
    if {$kept eq ""} {
      continue
    }

    set folder [dict get $kept folder]
    set working [file join $folder scratch.odb]
    set route [dict get $kept route]
    dict for {name rewire} [dict get $route rewires] {
      if {![dict exists $old_wiring $name]} {
        dict set old_wiring $name [lindex $rewire 0]
      }
      dict set new_wiring $name [list [lindex $rewire 1] [dict get $route shapes $name]]
    }
    set snapshot [file join $folder snapshot.txt]
    set plan [file join $out plan[llength $attempted]]
    engine_plan $snapshot $plan
  }

  # the list keeps a rewire for every net whose wiring differs from the input
  set lines {}
  set serial 0
  foreach name [lsort [dict keys $new_wiring]] {
    lassign [dict get $new_wiring $name] tokens shapes
    if {[lsort -unique $shapes] eq [lsort -unique [dict get $old_wiring $name]]} {
      continue
    }
    lappend lines "rewire w[incr serial] $name OLD [join [dict get $old_wiring $name] { }] NEW [join $tokens { }]"
  }
  write_text [file join $out rewires.txt] [expr {$lines eq "" ? "" : "[join $lines \n]\n"}]
  write_text [file join $out attempts.json] [attempts_json [dict get $stage attempts]]
  dict set stage rewires $lines
  dict set stage odb $working
  dict set stage snapshot $snapshot
  dict set stage digest [snapshot_digest $snapshot]
  dict set stage plan $plan
  note "reroute stage: [llength $attempted] nets tried, [llength $lines] nets rewired, working copy $working ([expr {([clock milliseconds] - $begin) / 1000.0}] s)"
  return $stage
}

proc burnish::attempts_json {attempts} {
  set entries {}
  foreach result $attempts {
    set moved [lmap {name flags} [dict get $result moved] {json_string $name}]
    set fields [list \
      "\"net\": [json_string [dict get $result net]]" \
      "\"attempt\": [dict get $result attempt]" \
      "\"layers\": \[[join [lmap layer [dict get $result layers] {json_string $layer}] {, }]\]" \
      "\"locked\": \[[join [lmap name [dict get $result lock] {json_string $name}] {, }]\]" \
      "\"moved\": \[[join $moved {, }]\]" \
      "\"result\": [json_string [expr {[dict get $result verdict] eq "accept" ? "kept" : "discarded"}]]" \
      "\"reason\": [json_string [dict get $result reason]]" \
      "\"seconds\": [dict get $result seconds]"]
    lappend entries "  \{[join $fields {, }]\}"
  }
  return "\[\n[join $entries ,\n]\n\]\n"
}

# the round's change list as apply takes it: the input's digest, the rewires, then the plan
proc burnish::compose_changes {plan stage} {
  set path [file join $plan changes.txt]
  if {[llength [dict get $stage rewires]] == 0} {
    return $path
  }
  set lines [split [string trimright [read_text $path] \n] \n]
  if {[lindex $lines 1] ne "digest [dict get $stage digest]"} {
    fail "$path was not planned on the rerouted working copy"
  }
  file copy -force $path [file join $plan engine_changes.txt]
  set text [join [list [lindex $lines 0] "digest [dict get $stage input_digest]" {*}[dict get $stage rewires] {*}[lrange $lines 2 end]] \n]
  write_text $path "$text\n"
  return $path
}

# verify writes the start's digest into its feedback, and the next round plans on the working copy
proc burnish::retarget_feedback {path stage} {
  if {[llength [dict get $stage rewires]] == 0 || ![file isfile $path]} {
    return
  }
  set lines [split [read_text $path] \n]
  write_text $path [join [lreplace $lines 1 1 "digest [dict get $stage digest]"] \n]
}

proc burnish::reroute_report {out stage} {
  variable home
  set attempts [file join [file dirname [dict get $stage first_plan]] attempts.json]
  if {[catch {exec [python] [file join $home scripts reroute_report.py] [file join $out report.json] \
      [file join [dict get $stage first_plan] report.json] $attempts 2>@1} message]} {
    fail "adding the reroute stage to the report failed: $message"
  }
  set channel [open [file join $out report.txt] a]
  foreach result [dict get $stage attempts] {
    puts $channel "reroute [dict get $result net] attempt [dict get $result attempt]: [expr {[dict get $result verdict] eq "accept" ? "kept" : "discarded"}][expr {[dict get $result reason] ne "" ? ", [dict get $result reason]" : ""}]"
  }
  close $channel
}
