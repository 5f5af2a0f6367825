set test_name verify_open
source [file join [file dirname [info script]] common.tcl]

# a 400 nm piece cut out of one two-pin net of the candidate must fail verify
# with that net named
set dir [test_dir]
read_db [file join $start_plan candidate.odb]
burnish::via_origin_offsets
set block [ord::get_db_block]

set cut ""
foreach net [routed_signal_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        continue
    }
    foreach segment [routed_segments $net] {
        lassign $segment layer x1 y1 x2 y2
        if {$layer ni {Metal2 Metal3} || abs($x2 - $x1) + abs($y2 - $y1) < 2000} {
            continue
        }
        set hole [segment_hole $net $segment 400]
        if {$hole ne "" && [burnish::cut_in_segment [burnish::wire_replay $net] $hole]} {
            set cut $hole
            break
        }
    }
    if {$cut ne ""} {
        break
    }
}
if {$cut eq ""} {
    fail "no two-pin net of the candidate has a Metal2 or Metal3 segment to cut"
}
set name [$net getName]
burnish::wire_encode $net [burnish::wire_replay $net] {} [list $cut] {}
set broken [file join $dir open.odb]
write_db $broken
puts "cut $cut out of $name"

set code [catch {
    burnish::verify -start $start_odb -candidate $broken -gds [file join $start_plan candidate.gds] -out [file join $dir out]
} result]
if {$code != 0} {
    fail "verify stopped instead of judging the cut candidate: $result"
}
if {$result ne "fail"} {
    fail "verify passed a candidate with a piece of $name cut out"
}
set named 0
foreach line [split [read_file [file join $dir out verdict.txt]] \n] {
    if {[string first "net $name fail open" $line] == 0} {
        set named 1
    }
}
if {!$named} {
    fail "the verdict does not name $name as open"
}
pass
