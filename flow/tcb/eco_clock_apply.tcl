# Makes the edits that flow/tcb/eco_clock.tcl chose on the routed top, and
# routes only the nets that they changed: new cells are legalized with
# every other cell locked, the changed nets lose their wires, and global
# and detailed routing run incrementally.
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The global router follows the edits from here.
global_route -start_incremental

eco_snapshot
puts "edits made: [eco_replay $::env(ECO_CLOCK_EDITS)]"
set locked [eco_lock_unchanged]
puts "cells locked for legalization: [llength $locked]"
detailed_placement
eco_unlock $locked
check_placement -verbose
global_connect
puts "nets that lose their wires: [eco_unroute_changed]"

set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
global_route -end_incremental -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${name}_grt_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${name}_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
