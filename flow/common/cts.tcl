source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage

set block [ord::get_db_block]

source flow/common/sram_clocks.tcl
set sram_pins [detach_sram_clocks]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 3] \
  -sink_clustering_enable \
  -repair_clock_nets

attach_sram_clocks $sram_pins

# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Setup is repaired to the tree stage's margin, which keeps what routing may
# take; hold to its own margin at every loaded corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(cts) -verbose
repair_timing -hold -hold_margin $hold_margin(cts) -max_buffer_percent 50 -verbose

# The SRAM inputs' hold buffers are placed here, so that the tree stage's
# slack already counts them (run 20: the bank's SRAM inputs lost 40 to 50 ps
# of setup from the tree stage to the route when they came at global route).
buffer_sram_inputs sram_hold_cts placement
detailed_placement
global_connect

check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew
report_clock_latency
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end

save_stage
