set test_name verify_slew_feedback
source [file join [file dirname [info script]] common.tcl]

set dir [test_dir]

# openroad stands in for verify's measures and copies a written measure.txt
# into the job's folder, picked by the folder's name
set tools [file join $dir tools]
file mkdir $tools
write_file [file join $tools openroad] [join {
    {#!/usr/bin/env bash}
    {folder=$(dirname "${@: -1}")}
    {measure="$BURNISH_TEST_MEASURES/$(basename "$folder").txt"}
    {[ -f "$measure" ] || { echo "no measure written for $folder"; exit 1; }}
    {cp "$measure" "$folder/measure.txt"}
} \n]\n
file attributes [file join $tools openroad] -permissions 0755
set real_path $::env(PATH)

proc measure_text {digest nets paths clocks} {
    set lines [list "design vu" "units 1000" "fills 0"]
    if {$digest ne ""} {
        lappend lines "digest $digest"
    }
    lappend lines "die 0.000 0.000 400.000 400.000"
    foreach {name figures} $nets {
        lappend lines [format "net %s %.2f %.2f %.2f %.4f" $name {*}$figures]
    }
    foreach {name path} $paths {
        lappend lines "slew_path $name [join $path { }]"
    }
    lappend lines "clocks [expr {[llength $clocks] / 2}]"
    foreach {name hold} $clocks {
        lappend lines [format "clock %s %.2f" $name $hold]
    }
    lappend lines "antenna 0" "parasitics 0 0" "end"
    return "[join $lines \n]\n"
}

# verify on written measures, with the start's cache in the case folder;
# the candidate GDS does not exist, so density fails and adds no feedback
proc run_case {name start written grounded} {
    set folder [file join $::dir $name]
    set measures [file join $folder measures]
    file mkdir $measures
    write_file [file join $measures start.txt] $start
    write_file [file join $measures candidate.txt] $written
    write_file [file join $measures grounded.txt] $grounded
    set ::env(BURNISH_TEST_MEASURES) $measures
    set ::env(BURNISH_CACHE) [file join $folder cache]
    set ::env(PATH) "$::tools:$::real_path"
    set code [catch {
        burnish::verify -start $::start_odb -candidate $::start_odb -sdc $::start_sdc \
            -gds [file join $folder absent.gds] -out [file join $folder out]
    } message]
    set ::env(PATH) $::real_path
    if {$code != 0} {
        fail "verify stopped on the $name case: $message"
    }
    set feedback [file join $folder out feedback.txt]
    if {![file isfile $feedback]} {
        fail "verify wrote no feedback.txt for the $name case"
    }
    return [read_file $feedback]
}

# factors of the net_budget records, each net once
proc budgets {name text} {
    set factors [dict create]
    foreach line [split [string trim $text] \n] {
        set words [split $line " "]
        if {[lindex $words 0] ne "net_budget"} {
            continue
        }
        lassign $words - net factor
        if {[dict exists $factors $net]} {
            problem "$name case: $net has more than one net_budget record"
        }
        dict set factors $net $factor
    }
    return $factors
}

# slew failures and their paths
# Figures are setup, hold and slew slack in ps and capacitance slack in fF.
# The net over is over its slew limit at the start, within is inside it and
# edge is exactly on it. setup_only and hold_only fail on those checks alone,
# and steady fails on nothing, though all three keep a negative slew slack
# with a path. The written and the grounded timing name different paths for
# over and give k1 different figures, which shows the merge.
set digest [string repeat ab 32]
set bus {bus\[3\]}
set cases [list \
    over       {500 500 -3.00 10}     {500 500 -4.00 10}     0.5 \
    within     {500 500 1.00 10}      {500 500 -1.00 10}     0.5 \
    edge       {500 500 0.00 10}      {500 500 -2.00 10}     0.5 \
    setup_only {5.00 500 -2.00 10}    {-10.00 500 -2.25 10}  0.5 \
    hold_only  {500 3.00 -1.00 10}    {500 -2.00 -1.25 10}   0.5 \
    steady     {500 500 -5.00 10}     {500 500 -5.25 10}     - \
    double     {500 500 4.00 0.0100}  {500 500 3.00 -0.0100} 0.25 \
    a1         {500 500 20.00 10}     {500 500 18.00 10}     0.25 \
    a2         {500 500 3.25 10}      {500 500 2.75 10}      - \
    a3         {500 500 10.00 10}     {500 500 11.00 10}     - \
    a4         {500 500 5.00 10}      {500 500 4.25 10}      0.25 \
    g1         {500 500 8.00 10}      {500 500 6.00 10}      0.25 \
    k1         {500 500 6.00 10}      {500 500 6.00 10}      0.25 \
    shared     {500 500 9.00 10}      {500 500 7.00 10}      0.25 \
    b1         {500 500 6.00 10}      {500 500 4.00 10}      0.5 \
    b2         {500 500 6.00 10}      {500 500 5.75 10}      - \
    $bus       {500 500 12.00 10}     {500 500 10.50 10}     0.5 \
    twice      {500 500 6.00 10}      {500 500 4.00 10}      0.5 \
    unlimited  {500 500 1000000 10}   {500 500 1000000 10}   - \
    e1         {500 500 4.00 10}      {500 500 3.00 10}      0.5 \
    c1         {500 500 7.00 10}      {500 500 5.00 10}      - \
    h1         {500 500 7.00 10}      {500 500 5.00 10}      - \
    d1         {500 500 9.00 10}      {500 500 7.00 10}      - \
    s1         {500 500 8.00 10}      {500 500 6.00 10}      - \
]
set start_nets {}
set candidate_nets {}
set expected [dict create]
foreach {net start candidate factor} $cases {
    lappend start_nets $net $start
    lappend candidate_nets $net $candidate
    if {$factor ne "-"} {
        dict set expected $net $factor
    }
}
set common_paths [list within [list b1 b2 $bus shared twice unlimited] edge {e1 twice} setup_only {c1} hold_only {h1} steady {d1}]
set start_paths {over {s1 a1} setup_only {c1} hold_only {h1} steady {d1}}
set written_paths [concat {over {a1 a2 a3 a4 shared double k1}} $common_paths]
set grounded_paths [concat {over {a1 a2 g1}} $common_paths]
set index [expr {[lsearch -exact $candidate_nets k1] + 1}]
set grounded_nets [lreplace $candidate_nets $index $index {500 500 4.00 10}]

set text [run_case slew [measure_text $digest $start_nets $start_paths {}] \
              [measure_text "" $candidate_nets $written_paths {}] [measure_text "" $grounded_nets $grounded_paths {}]]
set factors [budgets slew $text]
puts "slew case feedback:\n[string trim $text]"

# what each net must receive, and the reason for it
set reasons [dict create \
    over "failed on slew" within "failed on slew" edge "failed on slew" setup_only "failed on setup" \
    hold_only "failed on hold" double "failed on capacitance and lies on the path of over" \
    a1 "fell by 2 ps on both paths of over" a4 "fell by 0.75 ps on the written path of over" \
    g1 "fell by 2 ps on the grounded path of over" k1 "fell by 2 ps in the grounded timing and lies on the written path of over" \
    shared "fell by 2 ps on the paths of over and within" \
    b1 "fell by 2 ps on the path of within" $bus "fell by 1.5 ps on the path of within" \
    twice "fell by 2 ps on the paths of within and edge" e1 "fell by 2 ps on the path of edge, which was at its limit" \
    a2 "fell by exactly 0.5 ps" a3 "rose" b2 "fell by 0.25 ps" unlimited "has no slew limit" \
    c1 "lies on the path of setup_only" h1 "lies on the path of hold_only" d1 "lies on the path of steady, which did not fail" \
    s1 "lies only on the start's path of over" steady "did not fail"]
foreach {net - - -} $cases {
    set wanted [expr {[dict exists $expected $net] ? [dict get $expected $net] : ""}]
    set got [expr {[dict exists $factors $net] ? [dict get $factors $net] : ""}]
    if {$wanted eq "" && $got ne ""} {
        problem "slew case: $net [dict get $reasons $net] but has net_budget $got"
    } elseif {$wanted ne "" && $got eq ""} {
        problem "slew case: $net [dict get $reasons $net] but has no net_budget record, $wanted expected"
    } elseif {$wanted ne "" && !([string is double -strict $got] && $got == $wanted)} {
        problem "slew case: $net [dict get $reasons $net] but has net_budget $got, $wanted expected"
    }
}
dict for {net factor} $factors {
    if {[lsearch -exact $start_nets $net] < 0} {
        problem "slew case: net_budget record for $net, which no measure names"
    }
}

# without slew failures the feedback is as it was before slew paths
# The nets fail on setup, hold and capacitance, and a clock net on its capture
# hold. Those three nets and slow_edge, whose slew slack fell by exactly
# 0.5 ps, keep a negative slew slack with a path whose first net fell by 3 ps.
set plain_cases {
    fast_path    {500 500 6.00 10}     {500 500 3.00 10}
    fill_cap     {500 500 -1.00 0.0200} {500 500 -1.00 -0.0300}
    held         {500 4.00 -3.00 10}   {500 -1.00 -3.00 10}
    late         {2.00 500 -2.00 10}   {-6.00 500 -2.40 10}
    quiet        {500 500 7.00 10}     {500 500 7.00 10}
    slow_edge    {500 500 -8.00 10}    {500 500 -8.50 10}
}
set plain_start {}
set plain_candidate {}
foreach {net start candidate} $plain_cases {
    lappend plain_start $net $start
    lappend plain_candidate $net $candidate
}
set plain_paths {fill_cap {fast_path} held {fast_path} late {fast_path quiet} slow_edge {fast_path}}
set text [run_case plain [measure_text $digest $plain_start $plain_paths {clk_leaf 12.00}] \
              [measure_text "" $plain_candidate $plain_paths {clk_leaf -3.00}] [measure_text "" $plain_candidate $plain_paths {clk_leaf -3.00}]]
set before [join [list "burnish-feedback 1" "digest $digest" "round 1" \
    "net_budget clk_leaf 0.5" "net_budget fill_cap 0.5" "net_budget held 0.5" "net_budget late 0.5"] \n]\n
if {$text ne $before} {
    problem "plain case: feedback.txt reads\n$text\nwhere before slew paths it read\n$before"
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
