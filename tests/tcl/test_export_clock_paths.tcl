set test_name export_clock_paths
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]

# clock_path records, word lists split on single spaces so that escaped names stay whole
proc clock_path_lines {path} {
    return [lsearch -all -inline -glob [split [read_file $path] \n] "clock_path *"]
}

proc name {text} {
    return [burnish::plain_name $text]
}

# two exports of one loaded block
load_and_time $start_odb [file join $dir rcx]
set first [file join $dir first.txt]
set second [file join $dir second.txt]
burnish::export -out $first
burnish::export -out $second
set lines [clock_path_lines $first]
if {[llength $lines] == 0} {
    fail "the snapshot holds no clock_path record"
}
if {$lines ne [clock_path_lines $second]} {
    problem "two exports of the same block give different clock_path records"
}
puts "[llength $lines] clock_path records"

# nets and pins of the block
set block [ord::get_db_block]
set clock_nets [dict create]
set drivers [dict create]
set pin_nets [dict create]
foreach net [$block getNets] {
    set net_name [name [$net getName]]
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net_name 1
    }
    foreach iterm [$net getITerms] {
        set pin "[name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        dict set pin_nets $pin $net_name
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set drivers $net_name [$iterm getInst]
        }
    }
}
set source_nets [dict create]
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            dict set source_nets [name [[$port getNet] getName]] [get_name $clock]
        }
    }
}
if {[dict size $source_nets] == 0} {
    fail "no clock of the SDC has a port as its source"
}

# form, order and chain of every record
set sinks {}
set seen [dict create]
set records [dict create]
foreach line $lines {
    set words [split $line " "]
    lassign $words - sink check slack
    set nets [lrange $words 4 end]
    lappend sinks $sink
    if {[llength $nets] == 0 || $check ni {hold setup} || ![string is double -strict $slack]} {
        problem "malformed record: $line"
        continue
    }
    if {[dict exists $seen "$sink $check"]} {
        problem "$sink has two $check records"
    }
    dict set seen "$sink $check" 1
    dict set records "[name $sink] $check" $slack

    foreach net $nets {
        if {![dict exists $clock_nets [name $net]]} {
            problem "$sink $check: $net is not a clock net"
        }
    }
    if {![dict exists $source_nets [name [lindex $nets 0]]]} {
        problem "$sink $check: the chain begins at [lindex $nets 0], not at the net of a clock source"
    }
    if {![dict exists $pin_nets [name $sink]] || [dict get $pin_nets [name $sink]] ne [name [lindex $nets end]]} {
        problem "$sink $check: the chain ends at [lindex $nets end], not at the sink's net"
    }
    for {set index 1} {$index < [llength $nets]} {incr index} {
        set above [name [lindex $nets $index-1]]
        set below [name [lindex $nets $index]]
        set linked 0
        if {[dict exists $drivers $below]} {
            foreach iterm [[dict get $drivers $below] getITerms] {
                if {[$iterm getNet] ne "NULL" && [name [[$iterm getNet] getName]] eq $above} {
                    set linked 1
                }
            }
        }
        if {!$linked} {
            problem "$sink $check: no cell of the tree drives $below from $above"
        }
    }
}
if {$sinks ne [lsort $sinks]} {
    problem "the clock_path records are not sorted by sink"
}

# worst slack of paths through pins, in ps, or "" where none is timed
proc worst_slack {pins option delay corner} {
    set worst ""
    foreach pin $pins {
        foreach end [find_timing_paths $option [list [sta::find_pin $pin]] -path_delay $delay -corner $corner \
                         -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {abs([$end slack]) < 1e-3 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# an instance with a clock input that drives no clock net
proc is_sink {inst} {
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            return 0
        }
        set clocked 1
    }
    return $clocked
}

# sinks of the worst fast hold path, of the worst that a standard cell
# captures and of the worst slow setup path, where a register file may stand
# for the first and the last
set flops {}
foreach {delay corner classes} {min fast {CORE BLOCK} min fast CORE max slow {CORE BLOCK}} {
    set flop ""
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set pins [[$end path] pins]
        foreach pin [expr {$delay eq "min" ? [lrange $pins 0 0] : [lreverse $pins]}] {
            if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst in {"" NULL}} {
                continue
            }
            if {[is_sink $inst] && [[$inst getMaster] getType] in $classes} {
                set flop $inst
                break
            }
        }
        if {$flop ne ""} {
            break
        }
    }
    if {$flop eq ""} {
        fail "no sink of class [join $classes { or }] has a timed [expr {$delay eq "min" ? "hold" : "setup"}] path"
    }
    lappend flops $flop
}

foreach flop $flops {
    set inst_name [name [$flop getName]]
    set clock_pin ""
    set inputs {}
    set outputs {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin "[$flop getName]/[[$iterm getMTerm] getName]"
        if {[$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set clock_pin "$inst_name/[[$iterm getMTerm] getName]"
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set expected [dict create hold [worst_slack $inputs -to min fast] setup [worst_slack $outputs -through max slow]]
    dict for {check slack} $expected {
        set key "$clock_pin $check"
        if {$slack eq ""} {
            if {[dict exists $records $key]} {
                problem "$clock_pin has a $check record, but no timed $check path"
            }
        } elseif {![dict exists $records $key]} {
            problem "$clock_pin has no $check record, where its worst $check slack is [format %.2f $slack] ps"
        } elseif {abs([dict get $records $key] - $slack) > 0.011} {
            problem "$clock_pin: $check record of [dict get $records $key] ps against [format %.2f $slack] ps from the timer"
        } else {
            puts "$clock_pin $check [dict get $records $key] ps"
        }
    }
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
