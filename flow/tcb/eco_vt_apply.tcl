# Makes the Vt swaps that flow/tcb/eco_vt.tcl chose on the routed database,
# which keeps the router's patches that extraction drops. Each line of the
# list names an instance, its master before and its master after.
source flow/common/stage.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set source [open $::env(VT_SWAPS)]
set swapped 0
foreach line [split [read $source] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  # split on blanks, not as a Tcl list, which would drop the escapes in
  # the names
  lassign [regexp -all -inline {\S+} $line] name old new
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  if { [[$inst getMaster] getName] ne $old } {
    error "$name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if { $master eq "NULL" } {
    error "no master $new"
  }
  if { ![$inst swapMaster $master] } {
    error "$name could not be swapped to $new"
  }
  incr swapped
}
close $source
puts "cells swapped to another Vt flavour: $swapped"
save_stage
