set test_name verify_cut_wire
source [file join [file dirname [info script]] common.tcl]

# driver pins whose nets the extraction of a database leaves with no or partial parasitics
proc unannotated_drivers {odb folder} {
    file mkdir $folder
    set report [file join $folder annotation.txt]
    set log [file join $folder annotation.log]
    file delete $report
    set ::env(BURNISH_TEST_ODB) $odb
    set ::env(BURNISH_TEST_REPORT) $report
    if {[catch {exec openroad -no_init -no_splash -exit [file join $::root tests tcl helpers annotation.tcl] > $log 2>@1}]
            || ![file isfile $report]} {
        fail "no annotation report for [file tail $odb], see $log"
    }

    set drivers {}
    set sections 0
    set expected 0
    set listed 0
    foreach line [split [read_file $report] \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
            if {$sections > 0 && $listed != $expected} {
                fail "$report lists $listed drivers where it announces $expected"
            }
            incr sections
            set expected $count
            set listed 0
        } elseif {$sections > 0 && [regexp {^ (\S+)$} $line -> pin]} {
            lappend drivers $pin
            incr listed
        } elseif {$sections == 2 && $listed > 0 && [regexp {^  \S+$} $line]} {
            # an unreached load of the partially annotated driver above
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $report: $line"
        }
    }
    if {$sections != 2 || $listed != $expected} {
        fail "$report is incomplete"
    }
    return $drivers
}

proc names_failing {dir name} {
    # backslashes, brackets and dots of the name are quoted so that they match only themselves
    set quoted [regsub -all {\W} $name {\\&}]
    foreach file [glob -nocomplain -directory $dir -type f *] {
        foreach line [split [read_file $file] \n] {
            if {[regexp -nocase {fail} $line] && [regexp "(^|\[^A-Za-z0-9_\])${quoted}(\[^A-Za-z0-9_\]|\$)" $line]} {
                return 1
            }
        }
    }
    return 0
}

# a wire as path, point and via steps, or nothing if it holds any other kind of step,
# extended points included, which the encoder cannot be trusted to write back
proc wire_steps {wire} {
    set steps {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
            4 { lappend steps [list point {*}[$decoder getPoint]] }
            7 { lappend steps [list via [$decoder getTechVia]] }
            12 { break }
            default {
                set steps {}
                break
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}

proc split_paths {steps} {
    set paths {}
    foreach step $steps {
        if {[lindex $step 0] eq "path"} {
            lappend paths [list $step]
        } else {
            lset paths end [concat [lindex $paths end] [list $step]]
        }
    }
    return $paths
}

# index of a path that is a single via between two segments of the net,
# above Via1 so that it lands on routing and not on a pin
proc middle_via {paths} {
    set ends [dict create]
    set vias [dict create]
    foreach path $paths {
        set layer [[lindex $path 0 1] getName]
        set kinds [lmap step [lrange $path 1 end] {lindex $step 0}]
        if {$kinds eq {point point}} {
            foreach step [lrange $path 1 end] {
                dict set ends "$layer [lrange $step 1 2]" 1
            }
        } elseif {$kinds eq {point via}} {
            dict lappend vias "[lrange [lindex $path 1] 1 2]" $path
        }
    }
    set index 0
    foreach path $paths {
        if {[lindex $path end 0] eq "via" && [llength $path] == 3} {
            set via [lindex $path end 1]
            set at [lrange [lindex $path 1] 1 2]
            set below [[$via getBottomLayer] getName]
            set above [[$via getTopLayer] getName]
            if {[[$via getBottomLayer] getRoutingLevel] >= 2 && [llength [dict get $vias $at]] == 1
                    && [dict exists $ends "$below $at"] && [dict exists $ends "$above $at"]} {
                return $index
            }
        }
        incr index
    }
    return -1
}

proc encode {wire paths} {
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        foreach step $path {
            switch -- [lindex $step 0] {
                path { $encoder newPath [lindex $step 1] [lindex $step 2] }
                point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
                via { $encoder addTechVia [lindex $step 1] }
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

set dir [test_dir]
set candidate [file join $start_plan candidate.odb]
set gds [file join $start_plan candidate.gds]
foreach file [list $candidate $gds] {
    if {![file isfile $file]} {
        fail "no $file from the preparation"
    }
}

# verify on the uncut candidate, so that a net which fails there anyway is not chosen
set clean [file join $dir clean]
if {[catch {burnish::verify -start $start_odb -candidate $candidate -gds $gds -out $clean} message]} {
    fail "verify stopped on the uncut candidate: $message"
}
set start_drivers [unannotated_drivers $start_odb [file join $dir start_annotation]]

# cut the first qualifying net at a via
read_db $candidate
set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![regexp {^[A-Za-z0-9_]+$} $name]
            || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        switch -- [$iterm getIoType] {
            OUTPUT { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            INPUT { incr loads }
        }
    }
    if {[llength $drivers] != 1 || $loads == 0 || [lindex $drivers 0] in $start_drivers || [names_failing $clean $name]} {
        continue
    }
    set paths [split_paths [wire_steps [$net getWire]]]
    set index [middle_via $paths]
    if {$index >= 0} {
        set chosen $net
        set driver [lindex $drivers 0]
        break
    }
}
if {$chosen eq ""} {
    fail "no signal net of the candidate has a via between two of its segments"
}
set name [$chosen getName]
set removed [lindex $paths $index]
lassign [lindex $removed 1] - x y
puts "cutting $name (driver $driver) at [[lindex $removed end 1] getName] ($x $y)"
encode [$chosen getWire] [lreplace $paths $index $index]
set cut [file join $dir cut.odb]
write_db $cut

# the cut must leave an open that the extraction shows, or no fault was planted
if {$driver ni [unannotated_drivers $cut [file join $dir cut_annotation]]} {
    fail "removing the via left $name annotated in full, so no open was planted"
}

set out [file join $dir out]
if {[catch {burnish::verify -start $start_odb -candidate $cut -gds $gds -out $out} message]} {
    fail "verify stopped on the cut candidate: $message"
}
if {![names_failing $out $name]} {
    fail "verify names no failure of $name, which the removed via leaves open"
}
pass
