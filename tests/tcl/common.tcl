set root $::env(BURNISH_ROOT)
set work $::env(BURNISH_TEST_WORK)
set block_dir $::env(BURNISH_TEST_BLOCK)
set engine $::env(BURNISH_ENGINE)
set start_odb [file join $block_dir 5_route.odb]
set start_sdc [file join $block_dir 5_route.sdc]
set start_plan [file join $work start_plan]

lappend auto_path [file join $root tcl]
package require burnish

proc pass {} {
    puts "PASS $::test_name"
    exit 0
}

proc fail {message} {
    puts "FAIL $::test_name: $message"
    exit 1
}

# failures that let a test go on, counted at its end
set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

# an attempt's route.txt: its free nets, its moved nets with their flags, and its router markers
proc route_records {path} {
    set route [dict create free {} moved {} markers {}]
    foreach line [split [read_file $path] \n] {
        set words [split $line " "]
        switch -- [lindex $words 0] {
            free { dict set route free [lrange $words 1 end] }
            moved { dict set route moved [lindex $words 1] [lindex $words 2] }
            violation { dict lappend route markers [lrange $words 1 end] }
        }
    }
    return $route
}

proc test_dir {} {
    set dir [file join $::work $::test_name]
    file delete -force $dir
    file mkdir $dir
    return $dir
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# the spec leaves loading and timing to the Tcl layer, so its own commands are used
proc load_and_time {odb rcx_dir} {
    burnish::load_block -odb $odb -sdc $::start_sdc
    burnish::extract -dir $rcx_dir
}

proc plan_files {} {
    foreach file {snapshot.txt out/changes.txt out/fill.def} {
        if {![file exists [file join $::start_plan $file]]} {
            fail "start plan has no $file"
        }
    }
    return [list [file join $::start_plan out changes.txt] [file join $::start_plan out fill.def]]
}

proc fill_count {} {
    return [llength [[ord::get_db_block] getFills]]
}

# true when the error message, or one failing line of a file that verify
# wrote, names one of the words
proc verify_failed_on {result_code message dir words} {
    set pattern "([join $words |])"
    if {$result_code != 0} {
        return [regexp -nocase $pattern $message]
    }
    foreach file [glob -nocomplain -directory $dir -type f *] {
        foreach line [split [read_file $file] \n] {
            if {[regexp -nocase {fail} $line] && [regexp -nocase $pattern $line]} {
                return 1
            }
        }
    }
    return 0
}

set spef_words {spef parasitic}
set report_words {lyrdb unreadable truncat {deck report}}

# puts a wrapper for a tool in front of PATH; the wrapper runs the real tool,
# touches a marker and then runs the fault script with the tool's arguments
proc plant_wrapper {dir tool fault} {
    file mkdir $dir
    set real [auto_execok $tool]
    if {$real eq ""} {
        fail "$tool not found"
    }
    set marker [file join $dir $tool.ran]
    write_file [file join $dir $tool] "#!/usr/bin/env bash\n\"$real\" \"\$@\"\ncode=\$?\ntouch \"$marker\"\n$fault\nexit \$code\n"
    file attributes [file join $dir $tool] -permissions 0755
    set ::env(PATH) "$dir:$::env(PATH)"
    return $marker
}

proc run_verify {out} {
    set code [catch {
        burnish::verify -start $::start_odb -candidate [file join $::start_plan candidate.odb] \
            -gds [file join $::start_plan candidate.gds] -out $out
    } message]
    return [list $code $message]
}

# routed signal nets of the loaded block, by name
proc routed_signal_nets {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            lappend names [$net getName]
        }
    }
    return [lmap name [lsort $names] {$block findNet $name}]
}

# centre lines {layer x1 y1 x2 y2} of the segments that open a path of the net's wire
proc routed_segments {net} {
    set segments {}
    set layer ""
    set point ""
    foreach step [burnish::wire_replay $net] {
        switch -- [lindex $step 0] {
            path {
                set layer [lindex $step 1]
                set point ""
            }
            point - point_ext {
                lassign $step - - x y
                if {$point ne "" && $layer ne ""} {
                    lappend segments [list $layer {*}$point $x $y]
                }
                set point [list $x $y]
            }
            junction - short - vwire - via {
                set layer ""
                set point ""
            }
        }
    }
    return $segments
}

# wires, patches and via pads of the net on one layer
proc layer_shapes {net layer} {
    lassign [burnish::net_wiring $net] wires vias
    set shapes [lsearch -all -inline -index 0 $wires $layer]
    foreach via $vias {
        foreach shape [burnish::token_shapes [list via {*}$via]] {
            if {[lindex $shape 0] eq $layer} {
                lappend shapes $shape
            }
        }
    }
    return $shapes
}

# a hole of the given length across the middle of the segment, where no other
# shape of the net on that layer reaches; "" where another shape does
proc segment_hole {net segment length} {
    lassign $segment layer x1 y1 x2 y2
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    if {$y1 == $y2} {
        set middle [expr {($x1 + $x2) / 2}]
        set hole [list $layer [expr {$middle - $length / 2}] [expr {$y1 - $half}] [expr {$middle + $length / 2}] [expr {$y1 + $half}]]
    } else {
        set middle [expr {($y1 + $y2) / 2}]
        set hole [list $layer [expr {$x1 - $half}] [expr {$middle - $length / 2}] [expr {$x1 + $half}] [expr {$middle + $length / 2}]]
    }
    lassign $hole - hx1 hy1 hx2 hy2
    set reached 0
    foreach shape [layer_shapes $net $layer] {
        lassign $shape - sx1 sy1 sx2 sy2
        if {$sx1 <= $hx2 && $hx1 <= $sx2 && $sy1 <= $hy2 && $hy1 <= $sy2} {
            incr reached
        }
    }
    return [expr {$reached == 1 ? $hole : ""}]
}

# names of the nets that the slow-corner parasitics leave without or with
# partial annotation, from the loaded and extracted block
proc open_nets {report} {
    report_parasitic_annotation -name slow -report_unannotated > $report
    set nets {}
    foreach record [burnish::annotation_records $report [burnish::pin_net_map]] {
        if {[lindex $record 0] eq "parasitic"} {
            lappend nets [lindex $record 1]
        }
    }
    return $nets
}
