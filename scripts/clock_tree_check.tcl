if {[info exists ::env(CLOCK_DB)]} {
  source $::env(PLATFORM_DIR)/platform.tcl
  read_libraries $::env(FLAT_CORNER) $::env(MACRO_LIBS)
  read_db $::env(CLOCK_DB)
  apply_platform
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set spef [file rootname $::env(CLOCK_DB)].spef
  if {[file exists $spef]} {
    read_spef $spef
    puts "fact wires extracted $spef"
  } else {
    estimate_parasitics -placement
    puts "fact wires estimated placement"
  }
  # Properties are read from the timing graph, which only a timing update
  # builds. Without one the query crashes.
  report_worst_slack -max
  set blocks [get_cells -quiet -filter "ref_name == $::env(BANK_DESIGN)" *]
  set blocks [lmap block $blocks {get_full_name $block}]
} else {
  source [file join [file dirname [info script]] flat_link.tcl]
  puts "fact wires read [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}] $::env(BANK_SPEF)"
}
puts "fact design [[[sta::top_instance] cell] name]"

# The timer keeps no arrival at a port or a hierarchical pin, so a clock
# pin's arrival is taken at the earliest of its loads. The short wire from
# the pin to that load counts to the driving side.
proc first_load {net} {
  set best {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      continue
    }
    set early [get_property $load arrival_min_rise]
    set late [get_property $load arrival_max_rise]
    if {$best eq {} || $early + $late < [lindex $best 0] + [lindex $best 1]} {
      set best [list $early $late [get_full_name $load]]
    }
  }
  return $best
}

set clock [get_clocks $::env(CLOCK_NAME)]
set port [lindex [get_property $clock sources] 0]
set pin_name [get_full_name $port]
puts "fact source $pin_name [join [first_load [get_nets -quiet $pin_name]]]"

# sinks
# Clock gates are not registers here, and SRAM clock pins are, so the
# sinks are the pins where the tree ends.
foreach pin [all_registers -clock_pins -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(BANK_DESIGN)} {
    continue
  }
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "memory" : "flop"}]
  puts "fact sink [get_full_name $pin] $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
# Scan lockup latches (flow/tcb/scan_order.tcl) open on the falling edge by
# design; any other sink on that edge is a fault.
set falling 0
set lockups 0
foreach pin [all_registers -clock_pins -fall_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[string match DLL* [get_property $cell ref_name]] && [string match scan_lockup_* [get_full_name $cell]]} {
    incr lockups
  } else {
    incr falling
  }
}
puts "fact falling $falling"
puts "fact lockups $lockups"

set clocked [llength [all_registers -clock_pins -clock [all_clocks]]]
puts "fact unclocked [expr {[llength [all_registers -clock_pins]] - $clocked}]"

# each bank's clock pin, a macro pin at the top alone
foreach block $blocks {
  set pin [get_pins -quiet $block/$pin_name]
  if {[get_property $pin is_hierarchical]} {
    puts "fact pin $block [join [first_load [get_nets -quiet $block/$pin_name]]]"
  } else {
    puts "fact pin $block [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}
puts "fact done"
