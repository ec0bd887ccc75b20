source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
set results [file dirname $::env(STAGE_OUTPUT)]
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc -no_timestamp $results/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final
sta::redirect_file_begin $::env(REPORTS_DIR)/6_final_clock.rpt
report_clock_skew
report_clock_latency
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
