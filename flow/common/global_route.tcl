source flow/common/stage.tcl
set ::clock_tree_built 1
source flow/common/checks.tcl
open_stage

set_propagated_clock [all_clocks]

global_route -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt

# Repair on global-route parasitics, then route again what moved. The
# sign-off's slew limit on this kit is 320 ps, which the kit's Liberty does
# not state, so it is set here, with room for the routed wires. A fanout
# limit splits the crossbar's select nets, one of which (133 loads) kept a
# 364 ps slew after extraction that the global-route estimate did not show.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt) -verbose
repair_timing -hold -hold_margin $hold_margin(grt) -max_buffer_percent 50 -verbose

source flow/common/sram_clocks.tcl
buffer_sram_inputs sram_hold global_routing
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
