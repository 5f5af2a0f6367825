set test_name finish_repeated_plan
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]

# lines of a file that a step should have written, none if it is missing
proc written_lines {path} {
    if {![file exists $path]} {
        problem "$path was not written"
        return {}
    }
    return [lsearch -all -inline -not [split [read_file $path] \n] {}]
}

proc same_bytes {first second} {
    if {![file exists $first] || ![file exists $second]} {
        return 0
    }
    set bytes {}
    foreach path [list $first $second] {
        set channel [open $path rb]
        lappend bytes [read $channel]
        close $channel
    }
    return [expr {[lindex $bytes 0] eq [lindex $bytes 1]}]
}

# every file below the folder, as paths relative to it
proc files_below {path} {
    set files {}
    foreach name [lsort [glob -nocomplain -tails -directory $path * .*]] {
        if {$name in {. ..}} {
            continue
        }
        set full [file join $path $name]
        if {[file isdirectory $full]} {
            foreach file [files_below $full] {
                lappend files [file join $name $file]
            }
        } else {
            lappend files $name
        }
    }
    return $files
}

# engine wrapper
# The wrapper drops the feedback, so every round plans the same, and it
# empties the fill DEF, so every round fails verify on density.
set wrapper [file join $dir engine burnish-engine]
set calls [file join $dir engine calls.txt]
file mkdir [file dirname $wrapper]
write_file $wrapper [string map [list @REAL@ $engine @CALLS@ $calls] {#!/usr/bin/env bash
echo "$*" >> "@CALLS@"
if [ "$1" != plan ]; then
    exec "@REAL@" "$@"
fi

arguments=()
while [ $# -gt 0 ]; do
    if [ "$1" = --feedback ]; then
        shift 2
    else
        arguments+=("$1")
        shift
    fi
done
"@REAL@" "${arguments[@]}" || exit

fill=${arguments[2]}/fill.def
awk '/^FILLS [0-9]+ ;$/ { print "FILLS 0 ;"; inside = 1; next }
    inside && /^END FILLS$/ { inside = 0 }
    !inside' "$fill" > "$fill.empty" && mv "$fill.empty" "$fill"
}]
file attributes $wrapper -permissions 0755

# finishing run
set out [file join $dir out]
set log [file join $dir run.log]
set ::env(BURNISH_ENGINE) $wrapper
set ::env(BURNISH_ODB) [file join $block_dir 6_final.odb]
set ::env(BURNISH_SDC) [file join $block_dir 6_final.sdc]
set ::env(BURNISH_OUT) $out
set ::env(BURNISH_ROUNDS) 3
set ::env(BURNISH_GUARD) 0
set code [catch {exec timeout 1500 openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] > $log 2>@1}]
set code [expr {$code ? [lindex $::errorCode 2] : 0}]
if {![file exists [file join $out round1]]} {
    fail "the run exited with $code and wrote no round1 (see $log)"
}

# the wrapper planned with feedback left out
set plan_calls [lsearch -all -inline [written_lines $calls] {plan *}]
if {[llength $plan_calls] < 2} {
    problem "the engine wrapper ran plan [llength $plan_calls] times, fewer than the two rounds"
}
if {[lsearch $plan_calls {* --feedback *}] < 0} {
    problem "no plan call carried --feedback, so round 1's feedback never reached a later round"
}

# round 1 applied and failed on density
set round1 [file join $out round1]
set verdicts [written_lines [file join $round1 verify verdict.txt]]
if {![string match "verdict fail *" [lindex $verdicts end]]} {
    problem "round 1 ends with \"[lindex $verdicts end]\", not a failed verdict"
}
if {[lsearch -regexp $verdicts { fail density }] < 0} {
    problem "round 1 has no failed density line, so the emptied fill DEF did not fail it"
}
if {[llength [lsearch -all -glob [files_below $round1] *.odb]] == 0} {
    problem "round 1 has no candidate database"
}
set plan1 [file join $round1 plan]
if {[lsearch [written_lines [file join $plan1 fill.def]] {FILLS 0 ;}] < 0} {
    problem "round 1's fill DEF still holds fill"
}

# round 2 planned the same and stopped there
set round2 [file join $out round2]
foreach file {changes.txt fill.def} {
    set path [file join $round2 plan $file]
    if {![file exists $path]} {
        problem "round 2 kept no plan/$file"
    } elseif {![same_bytes $path [file join $plan1 $file]]} {
        problem "round 2's plan/$file differs from round 1's"
    }
}
set written [lsearch -all -inline -regexp [files_below $round2] {\.(odb|gds|def)$|^verify/}]
set written [lsearch -all -inline -not $written plan/*]
if {[file exists [file join $round2 verify]]} {
    problem "round 2 has a verify folder"
}
if {[llength $written] > 0} {
    problem "round 2 was applied or verified: $written"
}
if {[file exists [file join $out round3]]} {
    problem "the run went on to round 3"
}
set line "round 2: the plan equals that of round 1, so it is not applied and the run ends"
if {[string first $line [read_file $log]] < 0} {
    problem "the log has no line \"$line\""
}

# round 1 kept
if {$code != 1} {
    problem "burnish_run exited with $code, not 1 for a run in which no round passed"
}
if {![file exists [file join $out final.odb]]} {
    problem "the run wrote no final.odb"
}
foreach file {changes.txt fill.def} {
    set path [file join $out $file]
    if {![same_bytes $path [file join $plan1 $file]]} {
        problem "the output's $file is not round 1's"
    }
}
set report [file join $out report.json]
if {![file exists $report]} {
    problem "the run wrote no report.json"
} elseif {[catch {exec [burnish::python] -c {import json, sys; print(len(json.load(open(sys.argv[1]))["rounds"]))} $report} count]} {
    problem "report.json has no rounds: $count"
} elseif {$count != 1} {
    problem "report.json has $count entries under rounds, not 1"
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
