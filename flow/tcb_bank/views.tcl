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
file mkdir [file dirname $::env(STAGE_OUTPUT)]
set filtered [file join [file dirname $::env(STAGE_OUTPUT)] views_$corner.sdc]
set sink [open $filtered w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# A routed bank is timed on its extracted parasitics and its built tree.
set spef [file rootname $::env(STAGE_INPUT)].spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $filtered

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views [file dirname $::env(STAGE_OUTPUT)]
file mkdir $views
write_timing_model -library_name tcb_bank_$corner -cell_name tcb_bank $views/tcb_bank_$corner.lib

# The mean insertion of the bank's registers, which the top's tree
# balances against.
if {$routed && $corner eq "slow"} {
  set total 0.0
  set pins [sta::all_registers -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set insertion [open $views/tcb_bank_insertion.txt w]
  puts $insertion [format %.1f [expr {$total / [llength $pins]}]]
  close $insertion
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tcb_bank.lef
  write_verilog $views/tcb_bank.v
}
