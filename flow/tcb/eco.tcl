# The top's ECO stage on the routed database (run 14). The routed top of
# run 13 missed at sign-off on:
# - hold, worst -66.5 ps at SS: the reset synchronizer's flops of core_clk
#   hang on a branch near the clock port, about 370 ps ahead of the other
#   registers, and their output reaches the units' reset copies too early;
#   the same two flops made most of the clock skew (404 ps, 111 without);
# - clock-pin slew at TT, 620 pins over 60 ps: leaf nets of the base
#   table's slot clocks spread ten registers over 130 um;
# - slew at SS, 405 pins over 320 ps: BUFx2 fanout buffers driving 32
#   loads, INVx1 cells driving 200 um, the slot gates' enables;
# - setup, -64 ps over 672 endpoints at SS, most of them input-port paths
#   through hold cells.
# The edits are made on extracted parasitics at the slow and fast corners;
# every net whose pins changed or moved loses its wires, and the route
# stage that follows (flow/tcb/eco_route.tcl) routes the whole top again.
source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/tcb/eco_edits.tcl
source flow/tcb/clock_balance.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
write_spef $spef
read_extraction $spef
report_stage 5_4_eco_start

eco_snapshot

# copies of clock tree buffers that the tree stage's setup repair made go
# back onto the tree, at the top registers' mean arrival
set top_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "tcb_bank" } {
    lappend top_clock_pins $pin
  }
}
eco_undo_clock_clones {core_clk reg_clk} [eco_mean_arrival $top_clock_pins] 60

# reset synchronizers onto the registers' mean arrival
eco_delay_reset_sync {u_core_reset_sync.*} BUFx4_ASAP7_75t_L

# registers clocked more than 40 ps before the mean, as the port skew
# limit of 50 ps leaves room for
eco_delay_early_registers 40 BUFx4_ASAP7_75t_L

# clock nets with slow register clock pins: 65 ps at SS stood for about 55
# ps at TT on run 13's worst nets
eco_split_clock_nets 65 60 BUFx6f_ASAP7_75t_L

# slew, capacitance and fanout, then setup and hold, as at global route.
# The nets that the resizer builds here have no extracted wire when it
# judges them, and an estimate cannot be mixed with the extraction
# (EST-0104), so long nets are buffered at the tree and global-route stages,
# whose estimates cover the new nets, and not here: a wire length limit here
# put BUFx2 cells on nets into the east tables' clock gate enables that the
# stage judged with no wire (run 22: +15.1 ps at this stage, -120.2 ps once
# routed and extracted).
set held [hold_clock_tree {core_clk reg_clk}]
# The ECO route lays every wire anew, so slew gets a margin of 20%. Gate
# cloning is off: it copies clock tree buffers, which the hold above does
# not keep it from.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin(grt) -skip_gate_cloning -verbose
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(grt) -max_buffer_percent 10 -verbose
set_dont_use $hold_cells
release_clock_tree $held

# Only new and resized cells move.
set locked [eco_lock_unchanged]
puts "cells locked for legalization: [llength $locked]"
detailed_placement
eco_unlock $locked
check_placement -verbose
global_connect

puts "nets that lose their wires: [eco_unroute_changed]"

report_stage 5_4_eco
save_stage
