# Clock leaves judged on the routed top's own extraction: a leaf net with a
# register clock pin slower than the bound is listed, to be routed again on
# the clock's upper layers (flow/tcb/eco_clock_layers_apply.tcl). The ECO
# route before it lays every wire anew (flow/tcb/eco_route.tcl), and the
# global router keeps leaf nets on the signal layers, where the east
# tables' leaves, nine or ten registers over up to 66 by 50 um behind one
# BUFx12f, run on M2 to M4 (36 and 20 ohm/um against 12 on M6 and M7).
# Extraction drops the router's patches from the database in memory, so
# this stage only writes the list.
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
write_spef $spef
read_extraction $spef

# The bound is at the slow corner, the first loaded; on these wire-bound
# leaves TT reads 1.04 to 1.15 times below SS, so 58 ps at SS keeps every
# pin that the 60 ps limit at TT would find.
set bound 58.0
set nets [dict create]
set pins 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if { $slew <= $bound } {
    continue
  }
  incr pins
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew } {
    dict set nets [$net getName] $slew
  }
}

set out [open $::env(STAGE_OUTPUT) w]
foreach name [lsort [dict keys $nets]] {
  puts $out $name
  puts [format "clock leaf %s: %.1f ps" $name [dict get $nets $name]]
}
close $out
puts "clock leaves to route on the clock's layers: [dict size $nets] nets, $pins register clock pins over $bound ps"
