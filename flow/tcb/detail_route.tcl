# The top's first detailed route serves the ECO stage's extraction, after
# which flow/tcb/eco_route.tcl routes the whole top again. Iteration 0 lays
# every net (run 14's ECO route: 45,206 violations after 60.5 minutes on 12
# threads), and the later iterations, which only repair, are left to the
# second route (run 13 spent 81 more minutes here on its iteration 1).
set last_iteration 0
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
  -verbose 1 \
  -droute_end_iter $last_iteration

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
