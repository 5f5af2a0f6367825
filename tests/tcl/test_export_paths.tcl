set test_name export_paths
source [file join [file dirname [info script]] common.tcl]

# every endpoint whose worst path lies under guard plus margin must carry a path record
set guard 1000
set margin 300
set dir [test_dir]
load_and_time $start_odb [file join $dir rcx]
set snapshot [file join $dir snapshot.txt]
burnish::export -out $snapshot -guard $guard -path_margin $margin

set limit [expr {($guard + $margin) / 1000.0}]
set expected [dict create]
foreach {check delay corner} {setup max slow hold min fast} {
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $limit] {
        dict set expected "$check [get_full_name [$end pin]]" [expr {[$end slack] * 1e12}]
    }
}
if {[dict size $expected] == 0} {
    fail "no endpoint of the block lies under [expr {$guard + $margin}] ps, so the test proves nothing"
}

set found [dict create]
foreach line [split [read_file $snapshot] \n] {
    set words [split $line " "]
    if {[lindex $words 0] ne "path"} {
        continue
    }
    lassign $words - endpoint check slack
    if {$slack > $guard + $margin + 0.01} {
        fail "path record of $endpoint ($check) at $slack ps lies above the limit"
    }
    dict set found "$check $endpoint" $slack
}

set missing 0
dict for {key slack} $expected {
    lassign $key check endpoint
    if {![dict exists $found "$check [burnish::plain_name $endpoint]"] && ![dict exists $found $key]} {
        incr missing
        if {$missing <= 5} {
            puts "no path record for $check endpoint $endpoint at [format %.1f $slack] ps"
        }
    }
}
if {$missing > 0} {
    fail "$missing of [dict size $expected] endpoints under the limit have no path record"
}
puts "[dict size $expected] endpoints under [expr {$guard + $margin}] ps, each with a path record"
pass
