# usage: openroad -exit tcl/burnish_run.tcl, with BURNISH_ODB, BURNISH_SDC and
# BURNISH_OUT set, and BURNISH_ROUNDS and BURNISH_GUARD if wanted
lappend auto_path [file dirname [file normalize [info script]]]
package require burnish

foreach name {BURNISH_ODB BURNISH_SDC BURNISH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "burnish_run: $name is not set"
    exit 2
  }
}
set rounds [expr {[info exists ::env(BURNISH_ROUNDS)] ? $::env(BURNISH_ROUNDS) : 3}]
set guard [expr {[info exists ::env(BURNISH_GUARD)] ? $::env(BURNISH_GUARD) : 0}]

if {[catch {
  burnish::load_block -odb $::env(BURNISH_ODB) -sdc $::env(BURNISH_SDC)
  set status [burnish::finish -out $::env(BURNISH_OUT) -rounds $rounds -guard $guard]
} message]} {
  puts stderr $message
  exit 2
}
exit [expr {$status eq "pass" ? 0 : 1}]
