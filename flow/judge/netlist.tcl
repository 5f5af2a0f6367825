read_db $::env(JUDGE_ODB)
set block [ord::get_db_block]

# cells that drive nothing (fillers, decaps, taps, antenna diodes) are left out
set dropped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {BLOCK PAD}} continue
        set drives 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            if {[$term getIoType] in {OUTPUT INOUT}} { set drives 1 }
        }
        if {!$drives} { lappend dropped [$master getName] }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { dict set macros [[$inst getMaster] getName] 1 }
}
foreach macro [dict keys $macros] { puts "netlist: macro $macro" }
write_verilog -remove_cells $dropped $::env(JUDGE_OUT)
puts "netlist: [llength $dropped] cell kinds left out: [lsort $dropped]"
puts "netlist: done"
