source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage

set block [ord::get_db_block]

source flow/common/sram_clocks.tcl
source flow/common/clock_gates.tcl
set sram_pins [detach_sram_clocks]

# Clock gates that drive more than 24 registers are cloned before the tree,
# one clone for each 24 registers, each taking a strip of its registers
# ordered by x and placed at their centre, so that each gate stands close to
# its registers in the tree (the top does the same above 64). With one gate
# over a wide group, the tree builder delays the ungated registers to the
# gates' deeper branches, and the bank's latest sink was 212 to 219 ps
# behind its clock pin across the routed hierarchy (run 21), against 200.
clone_clock_gates 24

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 3] \
  -sink_clustering_enable \
  -repair_clock_nets

# Each SRAM gets a BUFx12f of its own beside its clock pin, fed from the
# net one buffer above its neighbours' leaf. On their neighbours' leaf the
# SRAMs were the bank's latest sinks, 216 to 218 ps behind its clock pin
# across the routed hierarchy (run 20), against 200 ps; joined to the net
# above the leaf without a buffer, their pins and wires slowed that net's
# sixteen leaves by up to 120 ps.
attach_sram_clocks $sram_pins 1 BUFx12f_ASAP7_75t_L

# The port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The clones share their gate's enable and test enable nets, which then pass
# the placement's fanout limit; left to global route, the buffers that split
# them came after this stage's slack (the bank's routed scan enables 99 ps
# later on the mean than at this stage). The placement's limits hold here.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design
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
