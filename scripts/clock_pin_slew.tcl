# Slew at every register clock pin of a tree-stage or later database, with
# placement parasitics, at the first corner loaded. Run as a stage script
# (STAGE_INPUT, DESIGN_SDC, MACRO_LIBS and the platform's variables set);
# SLEW_OUT names the file that gets one line a pin.
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $::env(SLEW_OUT) w]
set count 0
set total 0.0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  incr count
  set total [expr {$total + $slew}]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  puts $out "[get_full_name $pin] $slew"
}
close $out
if {$count == 0} {
  error "no register clock pins"
}
puts "clock pins $count, mean [format %.1f [expr {$total / $count}]] ps, over 60 ps $over, worst [format %.1f $worst] ps at $worst_pin"
