# The top's route after the ECO stage (run 14). As the first route
# (flow/tcb/detail_route.tcl), it stops the router after iterations 0 and 1
# and saves what it has, but global routing leaves fewer of M2's and M3's
# tracks to the router's guides. Run 13's global route put 730,661 units of
# demand on M2 and 859,230 on M3 and 10,500 on M7 (12.1%, 11.2% and 0.3% of
# their resources), with the platform's adjustment of 0.25 on every layer,
# and the detailed route's violations were M2 and M3's: 31,403 of 39,126
# after iteration 0, 6,725 of 8,126 after iteration 1, most of them
# end-of-line keep-outs between cells' pins. Adjustments of 0.65 on M2, 0.5
# on M3 and 0.2 above move the longer connections up.
set iterations 1
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.2
global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_grt_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_5_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1 \
  -droute_end_iter $iterations

check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
