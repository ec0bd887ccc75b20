# usage: PLATFORM_DIR=... LEVEL=... MACRO_LIBS=... TIMING_DB=... TIMING_SDC=... openroad -exit scripts/placed_timing.tcl
source $::env(PLATFORM_DIR)/platform.tcl
read_libraries slow $::env(MACRO_LIBS)
read_db $::env(TIMING_DB)
apply_platform
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
