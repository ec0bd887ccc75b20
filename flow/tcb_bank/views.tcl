source flow/common/stage.tcl

# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
read_libraries $corners $::env(MACRO_LIBS)
read_db $::env(STAGE_INPUT)
apply_platform

# The driving cell would be counted into every arc of the model, so the view
# is written from the constraints without it.
set source [open $::env(DESIGN_SDC)]
set constraints [read $source]
close $source
set filtered [file join $::env(RESULTS_DIR) views_$corner.sdc]
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered

estimate_parasitics -placement

set views [file dirname $::env(STAGE_OUTPUT)]
file mkdir $views
write_timing_model -library_name tcb_bank_$corner -cell_name tcb_bank $views/tcb_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tcb_bank.lef
  write_verilog $views/tcb_bank.v
}
