read_db $::env(JUDGE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# plain fillers out
# A filler cell whose metal lies wholly on the rails adds nothing that the
# power grid does not draw. Decap cells carry metal off the rails and stay.
set removed 0
set plain_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" || [llength [$master getObstructions]] > 0} continue
    if {![dict exists $plain_masters $master]} {
        set height [$master getHeight]
        set half [expr {round(0.22 * $dbu)}]
        set plain 1
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set plain 0 }
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    set low [expr {[$box yMin] >= -$half && [$box yMax] <= $half}]
                    set high [expr {[$box yMin] >= $height - $half && [$box yMax] <= $height + $half}]
                    if {!$low && !$high} { set plain 0 }
                }
            }
        }
        dict set plain_masters $master $plain
    }
    if {[dict get $plain_masters $master]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { $net setWireType ROUTED }
}

set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
proc rewrite {net changes} {
    global decoder encoder
    set wire [$net getWire]
    $decoder begin $wire
    set ops {}
    set done 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        set id [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path $layer [$decoder getWireType] {}]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction $layer [$decoder getJunctionValue] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_SHORT {
                lappend ops [list short $layer [$decoder getJunctionValue] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire $layer [$decoder getJunctionValue] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point $id {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point $id {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                set key [join [$decoder getPoint] ,],[$via getName]
                if {[dict exists $changes $key]} {
                    set via [dict get $changes $key]
                    incr done
                }
                lappend ops [list techvia $id $via]
            } $odb::dbWireDecoder_VIA {
                set via [$decoder getVia]
                set key [join [$decoder getPoint] ,],[$via getName]
                if {[dict exists $changes $key]} {
                    lappend ops [list techvia $id [dict get $changes $key]]
                    incr done
                } else {
                    lappend ops [list via $id $via]
                }
            } $odb::dbWireDecoder_RECT {
                # getRect takes references that Tcl cannot pass, so the
                # offsets are read from the encoding itself.
                lappend ops [list rect $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } $odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } $odb::dbWireDecoder_RULE {
                # the rule of the path just opened; getRule is stale elsewhere
                lset ops end end [$decoder getRule]
            } default {
                error "probe: wire opcode $op on [$net getName] is not handled"
            }
    }
    if {$done != [dict size $changes]} {
        error "probe: [$net getName] holds $done of [dict size $changes] vias to change"
    }

    $encoder begin $wire
    set map {}
    foreach entry $ops {
        set rest [lassign $entry kind]
        switch -- $kind {
            path {
                lassign $rest layer type rule
                if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
            }
            junction {
                lassign $rest layer junction type rule
                if {$rule ne ""} {
                    $encoder newPath [dict get $map $junction] $type $rule
                } else {
                    $encoder newPath [dict get $map $junction] $type
                }
            }
            short {
                lassign $rest layer junction type rule
                if {$rule ne ""} {
                    $encoder newPathShort [dict get $map $junction] $layer $type $rule
                } else {
                    $encoder newPathShort [dict get $map $junction] $layer $type
                }
            }
            vwire {
                lassign $rest layer junction type rule
                if {$rule ne ""} {
                    $encoder newPathVirtualWire [dict get $map $junction] $layer $type $rule
                } else {
                    $encoder newPathVirtualWire [dict get $map $junction] $layer $type
                }
            }
            point {
                set id [lindex $rest 0]
                dict set map $id [$encoder addPoint {*}[lrange $rest 1 end]]
            }
            techvia { dict set map [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]] }
            via { dict set map [lindex $rest 0] [$encoder addVia [lindex $rest 1]] }
            rect { dict set map [lindex $rest 0] [$encoder addRect {*}[lrange $rest 1 end]] }
            iterm { $encoder addITerm [lindex $rest 0] }
            bterm { $encoder addBTerm [lindex $rest 0] }
        }
    }
    $encoder end
}

# candidates of this batch
set out [open $::env(JUDGE_MARKERS) w]
set changes {}
set tries 0
set tried {}
set batch [open $::env(JUDGE_BATCH)]
while {[gets $batch line] >= 0} {
    # split, not list parsing, keeps the backslashes of escaped names
    lassign [split $line " "] kind name x y old new
    if {$kind ne "try"} continue
    set net [$block findNet $name]
    set via [$tech findVia $new]
    if {$net eq "NULL" || $via eq "NULL"} { error "probe: no net $name or via $new" }
    dict set changes $net "$x,$y,$old" $via
    set x1 {}; set y1 {}; set x2 {}; set y2 {}
    foreach box [$via getBoxes] {
        set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
        set y1 [expr {$y1 eq "" ? [$box yMin] : min($y1, [$box yMin])}]
        set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
        set y2 [expr {$y2 eq "" ? [$box yMax] : max($y2, [$box yMax])}]
    }
    puts $out "tried $name $x $y $new [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
    lappend tried [list $name $x $y $new $net $via]
    incr tries
}
close $batch
dict for {net change} $changes { rewrite $net $change }

# pin boxes in block coordinates
# The Tcl binding of dbTransform::apply takes no Rect, so the orientation of
# the instance is applied here.
proc placed {inst x1 y1 x2 y2} {
    lassign [$inst getOrigin] ox oy
    set points {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
        switch -- [$inst getOrient] {
            R0 { lappend points $x $y }
            R90 { lappend points [expr {-$y}] $x }
            R180 { lappend points [expr {-$x}] [expr {-$y}] }
            R270 { lappend points $y [expr {-$x}] }
            MY { lappend points [expr {-$x}] $y }
            MX { lappend points $x [expr {-$y}] }
            MXR90 { lappend points $y $x }
            MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
        }
    }
    lassign $points ax ay bx by
    return [list [expr {$ox + min($ax, $bx)}] [expr {$oy + min($ay, $by)}] [expr {$ox + max($ax, $bx)}] [expr {$oy + max($ay, $by)}]]
}

proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

# metal of one net, by layer and 5 um bin
set net_metal {}
set bin 5000
proc net_metal {net} {
    global net_metal decoder bin
    if {[dict exists $net_metal $net]} { return [dict get $net_metal $net] }
    set shapes {}

    # wires, their vias and patches
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set piece [odb::new_dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [$piece cget -point]
                    lappend shapes {*}[via_shapes $via [$point getX] [$point getY]]
                } else {
                    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $piece

        # a patch is stored relative to the point before it
        set points {}
        set last {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set id [$decoder getJunctionId]
            if {$op == $odb::dbWireDecoder_POINT} {
                set last [$decoder getPoint]
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                set last [lrange [$decoder getPoint_ext] 0 1]
            } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last [dict get $points [$decoder getJunctionValue]]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign $last x y
                lassign [lmap index {0 1 2 3} {$wire getData [expr {$id + $index}]}] dx1 dy1 dx2 dy2
                lappend shapes [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                    [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
            }
            dict set points $id $last
        }
    }

    # special wires
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDirection] eq "OCTILINEAR"} {
                error "probe: [$net getName] has an octilinear special wire, whose metal the enclosure check cannot read"
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # pins of the instances and the block
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box isVia]} {
                    foreach shape [via_shapes [$box getTechVia] {*}[$box getViaXY]] {
                        lappend shapes [list [lindex $shape 0] {*}[placed $inst {*}[lrange $shape 1 4]]]
                    }
                } else {
                    lappend shapes [list [$box getTechLayer] {*}[placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set metal {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                dict lappend metal "$layer $column $row" [list $x1 $y1 $x2 $y2]
            }
        }
    }
    dict set net_metal $net $metal
    return $metal
}

proc metal_near {metal layer x1 y1 x2 y2} {
    global bin
    set near {}
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            if {[dict exists $metal "$layer $column $row"]} { lappend near {*}[dict get $metal "$layer $column $row"] }
        }
    }
    return $near
}

# is the area wholly inside the union of the shapes
proc covered {area shapes} {
    lassign $area x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    set inside {}
    foreach shape $shapes {
        lassign $shape a b c d
        if {$a >= $x2 || $c <= $x1 || $b >= $y2 || $d <= $y1} continue
        lappend inside $shape
        lappend xs [expr {max($a, $x1)}] [expr {min($c, $x2)}]
        lappend ys [expr {max($b, $y1)}] [expr {min($d, $y2)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set hit 0
            foreach shape $inside {
                lassign $shape a b c d
                if {$a <= $left && $c >= $right && $b <= $bottom && $d >= $top} { set hit 1; break }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}

# enclosure rules of a cut layer, as {metal {{first second} ..}} for the
# metal below and the one above
set enclosures {}
proc enclosure_rules {cut} {
    global enclosures
    if {[dict exists $enclosures $cut]} { return [dict get $enclosures $cut] }
    set rules {}
    foreach side {below above} metal [list [$cut getLowerLayer] [$cut getUpperLayer]] {
        set pairs {}
        foreach rule [$cut getTechLayerCutEnclosureRules] {
            if {$side eq "below" && [$rule isAbove] || $side eq "above" && [$rule isBelow]} continue
            if {[$rule getType] != $odb::dbTechLayerCutEnclosureRule_DEFAULT || [$rule isCutClassValid]
                || [$rule isWidthValid] || [$rule isLengthValid] || [$rule isExtraCutValid]
                || [$rule isRedundantCutValid] || [$rule isParallelValid] || [$rule isConcaveCornersValid]} {
                error "probe: an ENCLOSURE rule of [$cut getName] has a form or condition that the probe does not check"
            }
            lappend pairs [list [$rule getFirstOverhang] [$rule getSecondOverhang]]
        }
        if {[llength $pairs] == 0} { error "probe: [$cut getName] has no ENCLOSURE rule for [$metal getName]" }
        lappend rules $metal $pairs
    }
    dict set enclosures $cut $rules
    return $rules
}

# cut enclosure of every candidate
# The router's checker passes a LEF via whose metal encloses its cut by less
# than the cut layer's ENCLOSURE (Via1_DC2L), so each cut is checked here
# against every rule pair in both orientations. The replaced via is already
# gone from the wire and cannot lend its pads.
foreach entry $tried {
    lassign $entry name x y new net via
    set shapes [via_shapes $via $x $y]
    set cut ""
    foreach shape $shapes {
        if {[[lindex $shape 0] getType] eq "CUT"} { set cut [lindex $shape 0] }
    }
    set metal [net_metal $net]
    set verdict ok
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne $cut} continue
        foreach {over pairs} [enclosure_rules $cut] {
            set reach [tcl::mathfunc::max {*}[concat {*}$pairs]]
            set around [metal_near $metal $over [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
                [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
            foreach own $shapes {
                if {[lindex $own 0] eq $over} { lappend around [lrange $own 1 4] }
            }
            set enclosed 0
            foreach pair $pairs {
                lassign $pair first second
                foreach {dx dy} [list $first $second $second $first] {
                    set area [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
                    if {[covered $area $around]} { set enclosed 1 }
                }
            }
            if {!$enclosed && $verdict eq "ok"} { set verdict "[$over getName] $x1 $y1 $x2 $y2" }
        }
    }
    puts $out "enclosure $name $x $y $new $verdict"
}

# a tile of the checker is seven cells of this grid
set step [expr {round($::env(JUDGE_PROBE_TILE) * $dbu / 7)}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step

# boxes around the candidates, or bands across the die
# The checker reads the design once, at its first call, so every candidate
# is placed before it. The judge gives every check its boxes, and a check
# without one stops.
set boxes {}
set listing [open $::env(JUDGE_PROBE_BOXES)]
while {[gets $listing line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "box"} { lappend boxes [lrange $words 1 4] }
}
close $listing
if {[llength $boxes] == 0} { error "probe: no box to check in $::env(JUDGE_PROBE_BOXES)" }

# The checker keeps at most getMaxMarkers (10,000) markers of each violation
# type from one call and drops the rest without a message, so a box in which
# any type reaches that limit is checked again as two halves.
set tile [expr {7 * $step}]
set given [llength $boxes]
set found 0
set seen {}
set part 0
while {[llength $boxes] > 0} {
    set boxes [lassign $boxes box]
    incr part
    set report $::env(JUDGE_MARKERS).$part.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name probe$part
    set category [$block findMarkerCategory probe$part]
    set expected 0
    set full {}
    if {$category ne "NULL"} {
        set expected [$category getMarkerCount]
        foreach violation [$category getMarkerCategories] {
            if {[$violation getMarkerCount] >= [$violation getMaxMarkers]} { lappend full [$violation getName] }
        }
    }

    # halves across the longer side
    if {[llength $full] > 0} {
        lassign $box x1 y1 x2 y2
        if {$x2 - $x1 <= $tile && $y2 - $y1 <= $tile} {
            error "probe: [join $full {, }] markers reach the checker's limit within one tile at $box"
        }
        puts "probe: [join $full {, }] markers reach the checker's limit in $box, checked in halves"
        if {$x2 - $x1 >= $y2 - $y1} {
            set middle [expr {($x1 + $x2) / 2}]
            lappend boxes [list $x1 $y1 $middle $y2] [list $middle $y1 $x2 $y2]
        } else {
            set middle [expr {($y1 + $y2) / 2}]
            lappend boxes [list $x1 $y1 $x2 $middle] [list $x1 $middle $x2 $y2]
        }
        continue
    }

    set read 0
    set type ""
    if {[file exists $report]} {
        set text [open $report]
        while {[gets $text line] >= 0} {
            if {[regexp {^violation type: (.*)$} $line -> type]} continue
            if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
                incr read
                set marker "[string map {" " _} $type] $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]"
                if {[dict exists $seen $marker]} continue
                dict set seen $marker 1
                puts $out "marker $marker"
                incr found
            }
        }
        close $text
    }
    if {$read != $expected} {
        error "probe: read $read of $expected markers from $report"
    }
}
puts $out "end $tries $found $removed $given"
close $out
