source $::env(PLATFORM_DIR)/platform.tcl

set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $::env(STAGE_INPUT)
apply_platform

# The kit ships one set of extraction rules, so every corner is extracted
# with the same rules, as the sign-off does. Via resistance comes from the
# platform, since the rules carry none.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_spef $::env(STAGE_OUTPUT)
