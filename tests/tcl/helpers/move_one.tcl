# writes a copy of the start with one filler cell moved by one site
read_db $::env(BURNISH_TEST_BLOCK)/5_route.odb
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_1 [[$inst getMaster] getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    puts "no sg13g2_fill_1 in the start"
    exit 1
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
write_db $::env(BURNISH_TEST_COPY)
puts "moved [$moved getName] from $x $y"
exit 0
