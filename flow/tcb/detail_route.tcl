# The top's detailed route for its first full pass. The router stops after
# its first iteration and the stage saves what it has, violations and all,
# so that the final stage, the GDS and the sign-off run see every class of
# violation within one working day: at the top each iteration takes about an
# hour (runs 11 and 12) and the violations were still falling when run 11's
# second iteration was stopped. The bank routes clean with the same script
# and no limit (flow/common/detail_route.tcl). 'iterations' is the limit;
# 0 lets the router run to its own end.
set iterations 1
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]

global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_2_grt_congestion.rpt

set limit {}
if { $iterations > 0 } {
  set limit [list -droute_end_iter $iterations]
}
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_2_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1 \
  {*}$limit

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
