# The top's detailed route for its first full pass. The router stops after
# its second iteration (-droute_end_iter 1 ends it after iterations 0 and 1)
# and the stage saves what it has, violations and all, so that the final
# stage, the GDS and the sign-off run see every class of violation within
# one working day. In runs 11 and 12, with 20,827 and 14,129 BUFx2 hold
# buffers crowding the input ports, the first iteration took an hour or
# never finished. With hold cells (run 13: 5,434 buffers at the tree stage)
# it took 51 minutes on 12 threads and left 39,126 violations. The bank
# routes clean with the same router and no limit
# (flow/common/detail_route.tcl). 'iterations' is the value given to
# -droute_end_iter; 0 lets the router run to its own end.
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
