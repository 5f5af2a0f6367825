proc burnish::lower_word {value} {
  return [string tolower $value]
}

proc burnish::pin_antenna_areas {lib} {
  # gate and diffusion areas per master pin, from the library as loaded, dumped as LEF
  set dump [file join [temporary_dir] burnish_lib_[pid].lef]
  odb::write_lef $lib $dump
  set text [read_text $dump]
  file delete $dump
  set areas [dict create]
  foreach {master body} [lef_sections $text MACRO] {
    foreach {pin pin_body} [lef_sections $body PIN] {
      set gate 0.0
      set diffusion 0.0
      foreach {match value} [regexp -all -inline {ANTENNAGATEAREA\s+([0-9.eE+-]+)} $pin_body] {
        set gate [expr {$gate + $value}]
      }
      foreach {match value} [regexp -all -inline {ANTENNADIFFAREA\s+([0-9.eE+-]+)} $pin_body] {
        set diffusion [expr {$diffusion + $value}]
      }
      if {$gate > 0 || $diffusion > 0} {
        dict set areas $master $pin [list $gate $diffusion]
      }
    }
  }
  return $areas
}

proc burnish::used_masters {} {
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set masters [$master getName] [list $lib $master]
    }
  }
  return $masters
}

proc burnish::library_records {dbu} {
  set records {}
  set sites [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      dict set sites [$site getName] "site [$site getName] [$site getWidth] [$site getHeight]"
    }
  }
  foreach name [lsort [dict keys $sites]] {
    lappend records [dict get $sites $name]
  }

  set masters [used_masters]
  set antenna [dict create]
  foreach lib [[ord::get_db] getLibs] {
    set antenna [dict merge $antenna [pin_antenna_areas $lib]]
  }
  foreach name [lsort [dict keys $masters]] {
    lassign [dict get $masters $name] lib master
    lappend records "master $name [master_class $master] [$master getWidth] [$master getHeight]"
    set pins {}
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set direction [lower_word [$mterm getIoType]]
      set use [lower_word [$mterm getSigType]]
      if {$use ni {signal power ground clock}} {
        set use signal
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lappend pins [list $pin "pin $name $pin $direction $use [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
        }
      }
      if {[dict exists $antenna $name $pin]} {
        lassign [dict get $antenna $name $pin] gate diffusion
        lappend pins [list $pin "pin_antenna $name $pin [format_number $gate] [format_number $diffusion]"]
      }
    }
    foreach pin [lsort -index 0 $pins] {
      lappend records [lindex $pin 1]
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend records "obs $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return $records
}

proc burnish::halo_records {} {
  set records {}
  foreach inst [[block] getInsts] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
      continue
    }
    lappend records [list [$inst getName] "halo [$inst getName] [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"]
  }
  return [lmap record [lsort -index 0 $records] {lindex $record 1}]
}

proc burnish::gds_layers {} {
  # metal layer numbers and datatypes as the kit's density deck reads them
  set text [read_text [file join [deck_dir] density.drc]]
  set layers [dict create]
  foreach {name prefix} {Metal1 metal1 Metal2 metal2 Metal3 metal3 Metal4 metal4 Metal5 metal5 TopMetal1 topmetal1 TopMetal2 topmetal2} {
    set entry {}
    foreach suffix {drw filler slit} {
      if {![regexp "${prefix}_$suffix = get_polygons\\((\\d+), (\\d+)\\)" $text -> number datatype]} {
        fail "layer ${prefix}_$suffix not found in density.drc"
      }
      lappend entry $number $datatype
    }
    dict set layers $name $entry
  }
  return $layers
}

proc burnish::gds_files {} {
  set files [list [file join [platform_dir] gds sg13g2_stdcell.gds]]
  lappend files {*}[glob -nocomplain [file join [pdk_root] ihp-sg13g2 libs.ref sg13g2_sram gds *.gds]]
  foreach name {GDS_FILES ADDITIONAL_GDS} {
    if {[info exists ::env($name)]} {
      foreach path $::env($name) {
        if {[file isfile $path]} {
          lappend files $path
        }
      }
    }
  }
  return [lsort -unique $files]
}

proc burnish::gds_for_master {name files} {
  foreach path $files {
    if {[file rootname [file tail $path]] eq $name} {
      return $path
    }
  }
  return [file join [platform_dir] gds sg13g2_stdcell.gds]
}

proc burnish::default_cache {} {
  variable home
  if {[info exists ::env(BURNISH_CACHE)] && $::env(BURNISH_CACHE) ne ""} {
    return $::env(BURNISH_CACHE)
  }
  return [file normalize [file join $home .. build burnish-cache]]
}

proc burnish::master_density_records {cache} {
  variable home
  file mkdir $cache
  set dbu [[block] getDbUnitsPerMicron]
  set layers [gds_layers]
  set files [gds_files]

  # group the placed masters by the GDS that holds them
  set requests [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict set requests [gds_for_master $name $files] $name [list [$master getWidth] [$master getHeight]]
  }

  set records {}
  dict for {gds masters} $requests {
    require_file $gds "cell GDS"
    set cache_file [file join $cache [sha256_file $gds].density]
    set known [dict create]
    if {[file isfile $cache_file]} {
      foreach line [split [read_text $cache_file] \n] {
        if {[lindex $line 0] eq "density"} {
          lassign $line kind cell width height layer fraction
          dict set known [list $cell $width $height] $layer $fraction
        }
      }
    }
    set missing {}
    dict for {name size} $masters {
      if {![dict exists $known [list $name {*}$size]]} {
        lappend missing $name $size
      }
    }
    if {[llength $missing] > 0} {
      set request_file [file join $cache request_[pid].txt]
      set result_file [file join $cache result_[pid].txt]
      set channel [open $request_file w]
      puts $channel "units $dbu"
      dict for {layer entry} $layers {
        lassign $entry number drawing - filler - slit
        puts $channel "layer $layer $number $drawing $filler $slit"
      }
      foreach {name size} $missing {
        puts $channel "cell $name [join $size { }]"
      }
      close $channel
      if {[catch {exec [python] [file join $home scripts master_density.py] $gds $request_file $result_file 2>@1} output]} {
        fail "metal density of [file tail $gds] failed: $output"
      }
      set result [read_text $result_file]
      file delete $request_file $result_file
      foreach line [split $result \n] {
        if {[lindex $line 0] eq "missing"} {
          fail "master [lindex $line 1] is not in [file tail $gds]"
        }
      }
      set channel [open $cache_file a]
      puts -nonewline $channel $result
      close $channel
      foreach line [split $result \n] {
        if {[lindex $line 0] eq "density"} {
          lassign $line kind cell width height layer fraction
          dict set known [list $cell $width $height] $layer $fraction
        }
      }
    }
    dict for {name size} $masters {
      dict for {layer fraction} [dict get $known [list $name {*}$size]] {
        lappend records [list $name $layer "master_density $name $layer $fraction"]
      }
    }
  }
  return [lmap record [lsort -index 0 [lsort -index 1 $records]] {lindex $record 2}]
}

proc burnish::drive_records {slow_libs fast_libs} {
  set slow [dict create]
  foreach path $slow_libs {
    set slow [dict merge $slow [liberty_drives $path]]
  }
  set fast [dict create]
  foreach path $fast_libs {
    set fast [dict merge $fast [liberty_drives $path]]
  }
  set used [dict create]
  foreach inst [[block] getInsts] {
    dict set used [[$inst getMaster] getName] 1
  }
  set records {}
  foreach key [lsort [dict keys $slow]] {
    lassign $key cell pin
    if {![dict exists $used $cell] && $cell ne "sg13g2_antennanp"} {
      continue
    }
    if {![dict exists $fast $key]} {
      fail "output $cell/$pin has a slow-corner delay table but no fast-corner one"
    }
    set pins [list $pin]
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pin -> base high low]} {
      set pins {}
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend pins "$base\[$bit\]"
      }
    }
    foreach bit $pins {
      lappend records "drive $cell $bit [format_number [dict get $slow $key]] [format_number [dict get $fast $key]]"
    }
  }
  return $records
}
