read_db $::env(JUDGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(JUDGE_OUT) w]

# a marker of the antenna deck lies on a gate, so it is named by the
# instance under it and the nets on that instance's inputs
set markers [open $::env(JUDGE_MARKERS)]
while {[gets $markers line] >= 0} {
    lassign [split $line " "] kind rule x1 y1 x2 y2
    if {$kind ne "marker"} continue
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set found {}
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] > [lindex $box 2] || [$bbox xMax] < [lindex $box 0]} continue
        if {[$bbox yMin] > [lindex $box 3] || [$bbox yMax] < [lindex $box 1]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        lappend found "[$inst getName]:[join $nets ,]"
    }
    puts $out "at $rule $x1 $y1 $x2 $y2 [join $found { }]"
}
close $markers
puts $out "end"
close $out
puts "markers: done"
