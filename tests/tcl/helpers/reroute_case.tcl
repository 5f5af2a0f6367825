# one finishing run of the reroute case, shared by the reroute tests; the
# first test to take the lock builds it and the others wait for its marker
set case_dir [file join $work reroute_case]
set case_done [file join $work reroute_case.done]

proc build_reroute_case {} {
    global case_dir case_done block_dir root
    file delete -force $case_dir
    file mkdir $case_dir
    set case_odb [file join $case_dir case.odb]
    set ::env(BURNISH_CASE_ODB) [file join $block_dir 6_final.odb]
    set ::env(BURNISH_CASE_OUT) $case_odb
    if {[catch {exec openroad -no_init -no_splash -exit [file join $root tests cases reroute antenna_case.tcl] \
            > [file join $case_dir case.log] 2>@1} message]} {
        return "building the case failed: $message"
    }
    if {![regexp -line {^case net (\S+) gate (\S+) } [read_file [file join $case_dir case.log]] -> net gate]} {
        return "the case script named no net"
    }

    set ::env(BURNISH_ODB) $case_odb
    set ::env(BURNISH_SDC) [file join $block_dir 6_final.sdc]
    set ::env(BURNISH_OUT) [file join $case_dir out]
    file mkdir [file join $case_dir out]
    set present [glob -nocomplain -tails -directory [file join $case_dir out] * .*]
    set empty_out [expr {[llength [lsearch -all -inline -not -regexp $present {^\.\.?$}]] == 0}]
    set ::env(BURNISH_ROUNDS) 1
    set ::env(BURNISH_GUARD) 0
    set code [catch {exec openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] \
        > [file join $case_dir run.log] 2>@1}]
    if {![file exists [file join $case_dir out final.odb]]} {
        return "the finishing run wrote no final.odb, see [file join $case_dir run.log]"
    }
    return [list net $net gate $gate run_failed $code empty_out $empty_out]
}

proc reroute_case {} {
    global case_done
    if {![catch {open [file join $::work reroute_case.lock] {WRONLY CREAT EXCL}} channel]} {
        puts $channel [pid]
        close $channel
        if {[catch {build_reroute_case} result]} {
            set result "building the case stopped: $result"
        }
        write_file $case_done.tmp $result
        file rename -force $case_done.tmp $case_done
    } else {
        set builder [string trim [read_file [file join $::work reroute_case.lock]]]
        set start [clock seconds]
        while {![file exists $case_done]} {
            if {[clock seconds] - $start > 1500} {
                fail "gave up waiting for the reroute case after 1500 s"
            }
            after 5000
            if {![file exists $case_done] && $builder ne "" && [catch {exec kill -0 $builder}]} {
                after 1000
                if {![file exists $case_done]} {
                    fail "the test building the reroute case ended without a result"
                }
            }
            set builder [string trim [read_file [file join $::work reroute_case.lock]]]
        }
    }
    set result [read_file $case_done]
    if {[llength $result] % 2 || ![dict exists $result net]} {
        fail $result
    }
    return $result
}

# name, wires and vias of a net, sorted
proc wiring_of {net} {
    lassign [burnish::net_wiring $net] wires vias
    return [list [lsort $wires] [lsort $vias]]
}

# records of one kind from a change list, as word lists
proc change_records {path kind} {
    set records {}
    foreach line [split [read_file $path] \n] {
        set words [split $line " "]
        if {[lindex $words 0] eq $kind} {
            lappend records $words
        }
    }
    return $records
}
