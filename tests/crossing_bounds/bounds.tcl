# usage: sta -no_init -no_splash -exit bounds.tcl, with BOUNDS_NETLIST, BOUNDS_TOP, BOUNDS_SDC, BOUNDS_WRITTEN and
# BOUNDS_LABEL set, and the period file's variable that the SDC sources

proc fail {message} {
    puts "$::env(BOUNDS_LABEL): $message"
    exit 1
}

# the timer's reading
if {[catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_verilog $::env(BOUNDS_NETLIST)
    link_design $::env(BOUNDS_TOP)
    read_sdc $::env(BOUNDS_SDC)
    write_sdc $::env(BOUNDS_WRITTEN)
} message]} {
    fail "the timer could not read the SDC: $message"
}

# The timer's own copy is replayed in a bare interpreter, so that every command it holds must be one of those
# below. A command outside them, such as a clock group or a multicycle path, fails the check.
set clocks {}
set bounds {}
set asynchronous {}
set problems {}

proc objects {kind args} {
    set names {}
    foreach name [lindex $args end] { lappend names $kind=$name }
    return $names
}

proc ignore {args} {}

proc options {command words flags valued} {
    set found {}
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $flags} {
            dict set found $word 1
        } elseif {$word in $valued} {
            incr i
            dict set found $word [concat {*}[lindex $words $i]]
        } elseif {[string match -* $word]} {
            error "$command with $word, which this check does not account for"
        } else {
            lappend rest $word
        }
    }
    return [list $found $rest]
}

proc record_clock {args} {
    lassign [options create_clock $args {-add} {-name -period -waveform}] found rest
    if {[dict exists $found -add] || [dict exists $found -waveform]} {
        error "create_clock [dict get $found -name] with -add or -waveform, which this check does not account for"
    }
    dict set ::clocks [dict get $found -name] [dict get $found -period]
}

proc kinds {objects} {
    lsort -unique [lmap object $objects { lindex [split $object =] 0 }]
}

proc names {objects} {
    lmap object $objects { join [lrange [split $object =] 1 end] = }
}

proc record_max_delay {args} {
    lassign [options set_max_delay $args {-ignore_clock_latency} {-from -to}] found rest
    if {[llength $rest] != 1 || ![string is double -strict [lindex $rest 0]]} {
        error "set_max_delay $args has no single value"
    }
    set from [expr {[dict exists $found -from] ? [dict get $found -from] : {}}]
    set to [expr {[dict exists $found -to] ? [dict get $found -to] : {}}]
    if {[kinds $from] eq "clock" && [kinds $to] eq "clock"} {
        foreach source [names $from] {
            foreach target [names $to] { lappend ::bounds [list $source $target [lindex $rest 0]] }
        }
    } elseif {[kinds $from] eq "port" && ![llength $to]} {
        lappend ::asynchronous [list [names $from] [lindex $rest 0]]
    } else {
        error "set_max_delay $args, which is neither between clocks nor from ports"
    }
}

# A false path that is not for hold alone would remove the bound that this check judges.
proc record_false_path {args} {
    lassign [options set_false_path $args {-hold -setup} {-from -to}] found rest
    if {![dict exists $found -hold] || [dict exists $found -setup] || [llength $rest]} {
        error "set_false_path $args, which removes a setup bound"
    }
}

set reader [interp create]
foreach command {current_design set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load
    set_timing_derate set_max_transition} {
    $reader alias $command ignore
}
$reader alias get_clocks objects clock
$reader alias get_ports objects port
$reader alias create_clock record_clock
$reader alias set_max_delay record_max_delay
$reader alias set_false_path record_false_path
$reader eval {
    if {[info commands unknown] ne ""} { rename unknown {} }
}
set written [open $::env(BOUNDS_WRITTEN)]
set text [read $written]
close $written
if {[catch { $reader eval $text } message]} {
    fail "the timer's copy of the SDC holds $message"
}

# judge each direction
if {[dict size $clocks] != 2} {
    fail "expected two clocks, found [dict keys $clocks]"
}
lassign [dict keys $clocks] first second
set shorter [expr {min([dict get $clocks $first], [dict get $clocks $second])}]
foreach {source target} [list $first $second $second $first] {
    set found [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $bounds $target] $source]
    if {![llength $found]} {
        lappend problems "no set_max_delay from $source to $target"
    }
    foreach bound $found {
        set value [lindex $bound 2]
        if {$value > $shorter + 1e-6} {
            lappend problems "$source to $target is bounded at $value ns, longer than the shorter period $shorter ns"
        } else {
            puts "$::env(BOUNDS_LABEL): $source to $target bounded at $value ns, shorter period $shorter ns"
        }
    }
}
foreach bound $bounds {
    lassign $bound source target
    if {$source eq $target || ![dict exists $clocks $source] || ![dict exists $clocks $target]} {
        lappend problems "set_max_delay from $source to $target, which is no crossing between the two clocks"
    }
}
foreach bound $asynchronous {
    puts "$::env(BOUNDS_LABEL): ports [lindex $bound 0] bounded at [lindex $bound 1] ns"
}

foreach problem $problems {
    puts "$::env(BOUNDS_LABEL): $problem"
}
exit [expr {[llength $problems] > 0}]
