package ifneeded burnish 1.0 [list source [file join $dir burnish.tcl]]
