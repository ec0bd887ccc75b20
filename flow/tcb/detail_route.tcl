# The router runs to its own end. With the units spread over their regions,
# windows of the densest tiles converged in three iterations (run 20), where
# the packed floorplan left thousands of violations after six hours.
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]

global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_2_grt_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_2_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
