set test_name apply_antenna_edits
source [file join [file dirname [info script]] common.tcl]

# a jumper and a diode drawn by hand on the start, applied and extracted: both
# nets must keep parasitics that reach every pin
set dir [test_dir]
lassign [plan_files] changes fill
burnish::load_block -odb $start_odb -sdc $start_sdc
burnish::via_origin_offsets
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc single_via {bottom} {
    set names {}
    foreach via [[ord::get_db_tech] getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [regexp {^Via\d_(XX|XY|YX|YY)$} [$via getName]]} {
            lappend names [$via getName]
        }
    }
    return [lindex [lsort $names] 0]
}

proc pad {via layer} {
    foreach shape [burnish::token_shapes [list via $via 0 0]] {
        if {[lindex $shape 0] eq $layer} {
            return [lrange $shape 1 4]
        }
    }
    fail "via $via has no shape on $layer"
}

proc token {layer x1 y1 x2 y2} {
    return "$layer:$x1,$y1,$x2,$y2"
}

# jumper: a 300 nm cut in the middle of a Metal2 to Metal4 segment, bridged one layer up
set jumper ""
foreach net [routed_signal_nets] {
    foreach segment [routed_segments $net] {
        lassign $segment layer x1 y1 x2 y2
        if {$layer ni {Metal2 Metal3 Metal4} || abs($x2 - $x1) + abs($y2 - $y1) < 4000} {
            continue
        }
        set hole [segment_hole $net $segment 300]
        if {$hole eq ""} {
            continue
        }
        lassign $hole - hx1 hy1 hx2 hy2
        set via [single_via $layer]
        set above [[[$tech findVia $via] getTopLayer] getName]
        set width [[$tech findLayer $above] getWidth]
        lassign [pad $via $layer] px1 py1 px2 py2
        lassign [pad $via $above] qx1 qy1 qx2 qy2
        if {$y1 == $y2} {
            set low [list [expr {$hx1 - $px2}] $y1]
            set high [list [expr {$hx2 - $px1}] $y1]
            set bridge [list $above [expr {[lindex $low 0] + $qx1}] [expr {$y1 - $width / 2}] \
                [expr {[lindex $high 0] + $qx2}] [expr {$y1 + $width / 2}]]
            set inside [expr {min($x1, $x2) < [lindex $low 0] + $px1 && [lindex $high 0] + $px2 < max($x1, $x2)}]
        } else {
            set low [list $x1 [expr {$hy1 - $py2}]]
            set high [list $x1 [expr {$hy2 - $py1}]]
            set bridge [list $above [expr {$x1 - $width / 2}] [expr {[lindex $low 1] + $qy1}] \
                [expr {$x1 + $width / 2}] [expr {[lindex $high 1] + $qy2}]]
            set inside [expr {min($y1, $y2) < [lindex $low 1] + $py1 && [lindex $high 1] + $py2 < max($y1, $y2)}]
        }
        if {$inside} {
            set jumper "jumper j1 [$net getName] [token {*}$hole] @$via:[join $low ,] [token {*}$bridge] @$via:[join $high ,]"
            set jumper_net [$net getName]
            break
        }
    }
    if {$jumper ne ""} {
        break
    }
}
if {$jumper eq ""} {
    fail "no Metal2 to Metal4 segment of the start takes a jumper"
}

# diode: in place of the first run of abutting fillers that holds it, lowest
# row first, with a Metal2 stub to the nearest Metal2 wire
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set spare {}
foreach inst [$block getInsts] {
    if {[burnish::master_kind [$inst getMaster]] in {filler decap}} {
        lassign [$inst getLocation] x y
        lappend spare [list $y $x [$inst getName] [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
set spare [lsort -integer -index 1 $spare]
set spare [lsort -integer -index 0 $spare]
set run {}
foreach cell $spare {
    lassign $cell y x name end
    if {[llength $run] == 0 || [lindex $run end 0] != $y || [lindex $run end 3] != $x} {
        set run {}
    }
    lappend run $cell
    if {$end - [lindex $run 0 1] >= [$diode getWidth]} {
        break
    }
}
if {[llength $run] == 0 || [lindex $run end 3] - [lindex $run 0 1] < [$diode getWidth]} {
    fail "no run of fillers in the start holds a diode"
}
set first [$block findInst [lindex $run 0 2]]
set removed [join [lmap cell $run {lindex $cell 2}] ,]
set orient [$first getOrient]
set location [$first getLocation]
set best 0
foreach mpin [[$diode findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {($x2 - $x1) * ($y2 - $y1) > $best} {
            set best [expr {($x2 - $x1) * ($y2 - $y1)}]
            lassign [burnish::placed_box $orient [$diode getWidth] [$diode getHeight] $location $x1 $y1 $x2 $y2] bx1 by1 bx2 by2
        }
    }
}
set vx [expr {($bx1 + $bx2) / 2 / 5 * 5}]
set vy [expr {($by1 + $by2) / 2 / 5 * 5}]

set nearest ""
foreach net [routed_signal_nets] {
    if {[$net getName] eq $jumper_net} {
        continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set gate "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            break
        }
    }
    if {$gate eq ""} {
        continue
    }
    foreach segment [routed_segments $net] {
        lassign $segment layer x1 y1 x2 y2
        if {$layer ne "Metal2"} {
            continue
        }
        set tx [expr {max(min($x1, $x2), min($vx, max($x1, $x2)))}]
        set ty [expr {max(min($y1, $y2), min($vy, max($y1, $y2)))}]
        set distance [expr {abs($tx - $vx) + abs($ty - $vy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$net getName] $gate $tx $ty]
        }
    }
}
if {$nearest eq ""} {
    fail "no signal net of the start has Metal2 wire"
}
lassign $nearest - diode_net gate tx ty
set h [expr {[[$tech findLayer Metal2] getWidth] / 2}]
set stub [list "@[single_via Metal1]:$vx,$vy"]
if {$vy != $ty} {
    lappend stub [token Metal2 [expr {$vx - $h}] [expr {min($vy, $ty) - $h}] [expr {$vx + $h}] [expr {max($vy, $ty) + $h}]]
}
if {$vx != $tx || $vy == $ty} {
    lappend stub [token Metal2 [expr {min($vx, $tx) - $h}] [expr {$ty - $h}] [expr {max($vx, $tx) + $h}] [expr {$ty + $h}]]
}
set diode_record "diode d1 $diode_net $gate burnish_diode_1 sg13g2_antennanp [join $location { }] $orient $removed [join $stub { }]"

# the plan's digest, and a fill DEF without fill
set digest_line [lindex [split [read_file $changes] \n] 1]
set change_list [file join $dir changes.txt]
write_file $change_list "burnish-changes 1\n$digest_line\n$jumper\n$diode_record\n"
set die [$block getDieArea]
set empty_fill [file join $dir fill.def]
write_file $empty_fill "# burnish-fill 1 digest [lindex $digest_line 1]\nVERSION 5.8 ;\nDESIGN [$block getName] ;\n\
UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nDIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;\n\
FILLS 0 ;\nEND FILLS\nEND DESIGN\n"
puts "jumper: $jumper"
puts "diode: $diode_record"

if {[catch {burnish::apply -changes $change_list -fill $empty_fill -out_odb [file join $dir candidate.odb]} message]} {
    fail "apply stopped: $message"
}

# the stub's via must be in the diode net's wire
set found 0
set point ""
foreach step [burnish::wire_replay [$block findNet $diode_net]] {
    switch -- [lindex $step 0] {
        point { set point [lrange $step 2 3] }
        via {
            if {$point eq [list $vx $vy] && [lindex $step 2] eq [single_via Metal1]} {
                set found 1
            }
        }
    }
}
if {!$found} {
    fail "the diode's stub via at ($vx $vy) is missing from the wire of $diode_net"
}
burnish::extract -dir [file join $dir rcx]
set opens [open_nets [file join $dir parasitics.txt]]
foreach name [list $jumper_net $diode_net] {
    if {$name in $opens} {
        fail "$name is open after apply, see [file join $dir parasitics.txt]"
    }
}
pass
