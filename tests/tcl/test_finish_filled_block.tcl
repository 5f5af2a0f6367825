set test_name finish_filled_block
source [file join [file dirname [info script]] common.tcl]

# the start with one fill square, and the prepared candidate, which holds the start plan's fill
set dir [test_dir]
read_db $start_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer Metal3] $x $y [expr {$x + 1000}] [expr {$y + 1000}]
write_db [file join $dir filled.odb]

lassign [plan_files] changes fill
if {![regexp -line {^FILLS (\d+) ;} [read_file $fill] -> planned] || $planned == 0} {
    fail "the start plan's fill DEF holds no fill"
}

set ::env(BURNISH_SDC) $start_sdc
set ::env(BURNISH_ROUNDS) 1
foreach {name odb count} [list filled [file join $dir filled.odb] 1 candidate [file join $start_plan candidate.odb] $planned] {
    set out [file join $dir $name]
    set input_hash [lindex [exec sha256sum $odb] 0]
    set ::env(BURNISH_ODB) $odb
    set ::env(BURNISH_OUT) $out
    set begin [clock milliseconds]
    set code [catch {exec timeout 180 openroad -no_init -no_splash -exit [file join $root tcl burnish_run.tcl] \
        > [file join $dir $name.log] 2>@1}]
    set code [expr {$code ? [lindex $::errorCode 2] : 0}]
    set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
    set lines [lsearch -all -inline -not [split [string trim [read_file [file join $dir $name.log]]] \n] {}]
    set error [lsearch -inline $lines {*fill shapes*}]
    if {$error eq ""} {
        set error [lindex $lines end]
    }
    if {$code != 2} {
        fail "$name: burnish_run exited with $code, not 2 (see [file join $dir $name.log])"
    }
    if {[string first "already holds $count fill shapes" $error] < 0} {
        fail "$name: the error does not say \"already holds $count fill shapes\": $error"
    }
    if {[file exists $out]} {
        fail "$name: burnish_run created the output folder $out"
    }
    if {[lindex [exec sha256sum $odb] 0] ne $input_hash} {
        fail "$name: the input database $odb changed"
    }
    foreach log [glob -nocomplain -directory $dir -types f */extract.log */*/extract.log] {
        fail "$name: extraction ran and wrote $log"
    }
    puts "$name refused in $seconds s: $error"
}
pass
