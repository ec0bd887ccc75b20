source flow/common/stage.tcl
set ::clock_tree_built 1
source flow/common/checks.tcl
open_stage

set_propagated_clock [all_clocks]

global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

# repair on global-route parasitics, then route again what moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt) -verbose
repair_timing -hold -hold_margin $hold_margin(grt) -max_buffer_percent 50 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
sta::redirect_file_begin $::env(REPORTS_DIR)/5_1_grt_hold.rpt
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end

save_stage
