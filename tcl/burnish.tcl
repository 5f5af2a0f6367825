namespace eval burnish {
  variable home [file dirname [file normalize [info script]]]
  variable state
  array set state {}
}

proc burnish::fail {message} {
  return -code error -errorcode BURNISH "burnish: $message"
}

proc burnish::note {message} {
  puts "burnish: $message"
}

proc burnish::parse_options {command spec arguments} {
  # spec is a dict of option name to default; a default of "-flag" marks a switch
  set result {}
  dict for {name default} $spec {
    if {$default eq "-flag"} {
      dict set result $name 0
    } elseif {$default ne "-required"} {
      dict set result $name $default
    }
  }
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments option]
    set name [string trimleft $option -]
    if {![dict exists $spec $name]} {
      fail "$command: unknown option $option (known: [join [lmap key [dict keys $spec] {string cat - $key}] {, }])"
    }
    if {[dict get $spec $name] eq "-flag"} {
      dict set result $name 1
      continue
    }
    if {[llength $arguments] == 0} {
      fail "$command: option $option needs a value"
    }
    set arguments [lassign $arguments value]
    dict set result $name $value
  }
  dict for {name default} $spec {
    if {$default eq "-required" && ![dict exists $result $name]} {
      fail "$command: option -$name is required"
    }
  }
  return $result
}

proc burnish::env_path {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc burnish::flow_home {} { return [env_path FLOW_HOME] }
proc burnish::pdk_root {} { return [env_path PDK_ROOT] }
proc burnish::platform_dir {} { return [file join [flow_home] platforms ihp-sg13g2] }

proc burnish::require_file {path what} {
  if {![file isfile $path]} {
    fail "$what not found: $path"
  }
  return $path
}

proc burnish::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    fail "no block is loaded"
  }
  return $block
}

proc burnish::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc burnish::write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# a file is written under a temporary name and renamed, so a reader never sees half of it
proc burnish::commit_file {temporary path} {
  file rename -force $temporary $path
}

proc burnish::sha256_file {path} {
  if {[catch {exec sha256sum $path} output]} {
    fail "sha256sum failed on $path: $output"
  }
  return [lindex $output 0]
}

proc burnish::sha256_text {text} {
  set temporary [file tempfile path burnish_digest]
  fconfigure $temporary -translation binary
  puts -nonewline $temporary $text
  close $temporary
  set digest [sha256_file $path]
  file delete $path
  return $digest
}

# splits LEF text into the bodies of its KEYWORD NAME ... END NAME sections
proc burnish::lef_sections {text keyword} {
  set sections {}
  set name ""
  foreach line [split $text \n] {
    if {$name eq ""} {
      if {[regexp "^\\s*$keyword\\s+(\[^;\\s\]+)\[^;\]*\$" $line -> found]} {
        set name $found
        set body {}
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
      lappend sections $name [join $body \n]
      set name ""
    } else {
      lappend body $line
    }
  }
  return $sections
}

proc burnish::python {} {
  if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
    return $::env(PYTHON_EXE)
  }
  return python3
}

proc burnish::format_number {value} {
  if {$value == 0} {
    return 0
  }
  set text [format %.6g $value]
  if {[string first e $text] >= 0} {
    set text [format %.9f $value]
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

foreach part {kit design tech library timing export apply verify reroute finish} {
  source [file join $burnish::home $part.tcl]
}
unset part

package provide burnish 1.0
