source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]

# The guides are made again from the saved global route: the database keeps
# the guides but not the router's own state.
global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_2_grt_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
