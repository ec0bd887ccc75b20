# The top's last ECO on the routed database: setup is repaired on its own
# extraction by threshold-voltage swaps only. A swap keeps the cell's size,
# footprint and pin shapes, so no wire changes and the extraction stays
# true. The ECO route routes every net again (flow/tcb/eco_route.tcl), and
# in run 20 that took the ECO stage's +2.2 ps of setup to -115.3 ps; an
# incremental route of the changed nets in the ECO stage's session stood at
# 3.3 million violations 40% into its first iteration (run 21).
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage 5_7_eco_vt_start

# every cell's master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# The resizer's cell swaps call the global router's net callbacks, which
# crash (signal 11 in GlobalRouter::addDirtyNet) unless its incremental
# mode is on. The incremental routing is never ended: no net is routed.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap \
  -match_cell_footprint -verbose

# Each change must be a swap between Vt flavours of one cell: the same name
# but for the flavour's suffix, the same size and the same pin shapes. Any
# other change is taken back.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set swapped 0
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    error "the repair added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if { $old eq $new } {
    continue
  }
  set old_base [regsub {_75t_(L|R|SL)$} [$old getName] ""]
  set new_base [regsub {_75t_(L|R|SL)$} [$new getName] ""]
  if { $old_base ne $new_base || [$old getWidth] != [$new getWidth] \
         || [$old getHeight] != [$new getHeight] || [pin_shapes $old] ne [pin_shapes $new] } {
    puts "taken back: $name from [$old getName] to [$new getName] is no Vt swap"
    $inst swapMaster $old
    incr taken_back
    continue
  }
  incr swapped
}
if { [dict size $before] != [llength [$block getInsts]] } {
  error "the repair removed cells"
}
puts "cells swapped to another Vt flavour: $swapped, other changes taken back: $taken_back"
puts "hold after the swaps:"
report_worst_slack -min

report_stage 5_7_eco_vt
save_stage
