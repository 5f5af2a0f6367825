set test_name reroute_route_names
source [file join [file dirname [info script]] common.tcl]

# names as OpenDB spells them, a port's bus bit unescaped and an internal one escaped
set dir [test_dir]
set names [dict create \
    plain net2739 \
    port_bit {cmd_word[1]} \
    escaped {request_fifo.write_word\[12\]} \
    nested {link.sync_core_acknowledge.stage\[2\]}]

dict for {case name} $names {
    set path [file join $dir $case.txt]
    write_file $path "net $name\nregion 0 0 1000 1000\nfree $name net3672\nheld 0\nlocked 0\nmoved $name -\nmoved net3672 dont_touch\nseconds 0.1\nend\n"
    if {[catch {burnish::read_route $path} route]} {
        problem "$case: read_route stopped on $path: $route"
        continue
    }

    if {[dict get $route net] ne $name} {
        problem "$case: net line gives \"[dict get $route net]\", not \"$name\""
    }

    set moved [dict get $route moved]
    if {[lsort [dict keys $moved]] ne [lsort [list $name net3672]]} {
        problem "$case: moved nets are \"[join [dict keys $moved] { }]\", not \"$name\" and \"net3672\""
    } elseif {[dict get $moved $name] ne "-"} {
        problem "$case: moved $name has the flags \"[dict get $moved $name]\", not \"-\""
    }
}

if {[llength $problems] > 0} {
    fail "[llength $problems] problems, first: [lindex $problems 0]"
}
pass
