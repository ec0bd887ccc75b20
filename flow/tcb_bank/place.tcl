source flow/common/stage.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
open_stage

set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density 0.60

# both chains of the bank are on core_clk
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
stitch_chains $flops {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

# The slew and fanout limits of the global-route stage hold from here, so
# that the scan enable's and the clock-gate enables' buffer trees exist at
# the tree stage (run 20: those endpoints lost 90 and 104 ps of setup from
# the tree stage to the route when the trees came at global route).
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 3_place

save_stage
