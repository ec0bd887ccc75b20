# The top's route after the ECO stage, to the router's own end.
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]

# Every signal net loses its wires. Global routing skips a net that has
# them, and a first attempt that kept run 13's wires on all but the 2,909
# nets that the ECO changed had 2.2 million violations 30% into the
# router's iteration 0, where run 13's own route had 39,126 after it.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "nets whose wires were removed: $unrouted"

global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_grt_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_5_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
