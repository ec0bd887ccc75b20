# Clock ECO on the routed top, judged on its own extraction: leaf nets whose
# register clock pins are slow are split. The ECO route before it lays
# every wire anew (flow/tcb/eco_route.tcl), so the ECO stage judged the
# clock's leaves on wires that are gone (run 25: 66 clock pins over 60 ps
# at TT at sign-off, up to 90.0 ps, on the east tables' slot clocks and on
# the patch-constant store's SRAM clock net; clock skew 113.0 ps, from nine
# SRAM interface registers of that store).
# Extraction drops the router's patches from the database in memory, so
# the edits are written as a journal, and flow/tcb/eco_clock_apply.tcl
# makes them on the routed database and routes the nets that they change.
# Early registers are left to the Vt-swap stage after it, which sees the
# split's arrivals on the final wires.
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set ::eco_prefix eco_clock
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

set out [open $::env(STAGE_OUTPUT) w]
foreach edit $::eco_journal {
  puts $out $edit
}
close $out
puts "clock ECO: [llength $::eco_journal] edits"
