source flow/common/stage.tcl
# The port budgets count from the mean clock arrival, which the constraints
# measure only once told that the tree is built.
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]
if { [info exists ::env(SLACK_SPEF)] } {
  # a SPEF that names nets the database lacks stops the dump
  sta::redirect_string_begin
  read_spef $::env(SLACK_SPEF)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { [regexp {WARNING|ERROR} $messages] } {
    error "the parasitics do not fit the database"
  }
} else {
  # A stage that estimated its clock wires on a figure of its own is read
  # with that figure (the top's tree stage, flow/tcb/cts.tcl).
  if { [info exists ::env(CLOCK_WIRE_RC)] } {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -placement
}

# worst setup at the slow corner and worst hold over every loaded corner,
# in ps, one line an endpoint
set ps [sta::time_sta_ui 1e-12]
set path_count 10000000
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [expr { [get_property $end slack] / $ps }]
  if { ![info exists setup($pin)] || $slack < $setup($pin) } {
    set setup($pin) $slack
  }
}
foreach corner $corners {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count $path_count -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [expr { [get_property $end slack] / $ps }]
    if { ![info exists hold($pin)] || $slack < $hold($pin) } {
      set hold($pin) $slack
    }
  }
}

set out [open $::env(STAGE_OUTPUT) w]
puts $out "# $::env(STAGE_INPUT) corners $corners endpoints [sta::endpoint_count]"
foreach pin [lsort [array names setup]] {
  set hold_slack [expr { [info exists hold($pin)] ? [format %.2f $hold($pin)] : "-" }]
  puts $out "$pin [format %.2f $setup($pin)] $hold_slack"
}
foreach pin [lsort [array names hold]] {
  if { ![info exists setup($pin)] } {
    puts $out "$pin - [format %.2f $hold($pin)]"
  }
}
close $out
puts "[array size setup] setup and [array size hold] hold endpoints written to $::env(STAGE_OUTPUT)"
