# Clock ECO on the routed top, judged on its own extraction: leaf nets whose
# register clock pins are slow are split, and registers that are early
# against the latest clock pin get delay stages. The ECO route before it
# lays every wire anew (flow/tcb/eco_route.tcl), so the ECO stage judged the
# clock's leaves on wires that are gone (run 25: 66 clock pins over 60 ps
# at TT at sign-off, up to 90.0 ps, on the east tables' slot clocks and on
# the patch-constant store's SRAM clock net; clock skew 113.0 ps, from nine
# SRAM interface registers of that store).
#
# It runs in two rounds (ECO_CLOCK_ROUND 1 and 2), each on the route of the
# one before. Round 1 splits slow nets. Round 2 splits what is left and
# delays early registers, judged on round 1's wires, since a split moves
# the arrivals of its sinks. Extraction drops the router's patches from the
# database in memory, so the edits are written as a journal, and
# flow/tcb/eco_clock_apply.tcl makes them on the routed database and routes
# the nets that they change.
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set round $::env(ECO_CLOCK_ROUND)
set ::eco_prefix eco_clock$round
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
write_spef $spef
read_extraction $spef
report_stage [file rootname [file tail $::env(STAGE_OUTPUT)]]_start
puts "hold before the edits:"
report_worst_slack -min

# Slow leaves. On wire-bound leaf nets TT reads nearly as SS (run 25:
# 89.97 ps at TT against 92.6 ps at SS on g_east[1] slot 89), so the bound
# at SS is the limit at TT less a margin. Groups span at most 40 um and are
# cut at their widest gap; each far group gets a BUFx12f copy of the
# driver, or a repeater behind a clock gate.
set ::eco_split_at gap
eco_split_clock_nets 55 40 BUFx12f_ASAP7_75t_L

# Skew, from the second round on: the requirement allows 100 ps over every
# sink; 15 ps of it is kept for the difference between this extraction and
# the one of the sign-off's flat check. A BUFx4 stage adds about 23 ps at
# SS (the tree's balancing stages, run 25).
if { $round >= 2 } {
  eco_delay_for_skew 85 BUFx4_ASAP7_75t_L 4
}

set out [open $::env(STAGE_OUTPUT) w]
foreach edit $::eco_journal {
  puts $out $edit
}
close $out
puts "clock ECO round $round: [llength $::eco_journal] edits"
