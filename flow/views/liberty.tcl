source $::env(PLATFORM_DIR)/platform.tcl

# One corner a session: with several corners loaded, the fast view would
# get the slow clock-to-output and hide hold misses outside the block.
set corner $::env(VIEW_CORNER)
set macro_libs {}
foreach file $::env(MACRO_LIBS) {
  set view [string map [list _slow.lib _$corner.lib] $file]
  lappend macro_libs [expr {[file exists $view] ? $view : $file}]
}
read_libraries [list $corner] $macro_libs
read_db $::env(STAGE_INPUT)
apply_platform

# The driving cell would be counted into every arc of the model, so the
# view is written from the constraints without it.
set source [open $::env(DESIGN_SDC)]
set constraints [read $source]
close $source
set filtered $::env(REPORTS_DIR)/views_$corner.sdc
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(STAGE_OUTPUT)
