# The top's last ECO on the routed database: setup is repaired on its own
# extraction by threshold-voltage swaps only. A swap keeps the cell's size,
# footprint and pin shapes, so no wire changes and the extraction stays
# true. The ECO route routes every net again (flow/tcb/eco_route.tcl), and
# in run 20 that took the ECO stage's +2.2 ps of setup to -115.3 ps; an
# incremental route of the changed nets in the ECO stage's session stood at
# 3.3 million violations 40% into its first iteration (run 21).
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_start.spef
write_spef $spef
read_extraction $spef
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

# Clock skew: the latest sinks, the banks' SRAM clock pins, sit about 45 ps
# above the mean arrival of the top's registers (run 21, extracted
# hierarchy), so with a skew limit of 100 ps no register may be more than
# 55 ps before that mean. A register earlier than that gets the buffers
# above its clock pin swapped to the RVT flavour, its leaf first and then
# one level up at a time, as long as every sink below the buffer is still
# before the mean. In run 21 eight registers of the patch-constant store sat
# on one leaf 65 ps before the mean, 20 ps ahead of the next sinks.
set early_window 55.0
proc clock_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc sinks_below { net } {
  set sinks {}
  # the tree builder's dummy loads drive no net
  if { $net eq "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set sinks [concat $sinks [sinks_below [[$inst findITerm Y] getNet]]]
    } elseif { [[$iterm getMTerm] getName] in {CLK clk} } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
report_worst_slack -max
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "tcb_bank" } {
    lappend top_pins $pin
  }
}
set mean [clock_mean $top_pins]
# arrivals by the database's pin, for the sinks below a buffer; a sink
# without one counts as late
set arrival_of [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
set bound [expr {$mean - $early_window}]
puts [format "top registers' mean clock arrival %.1f ps, early bound %.1f ps" $mean $bound]
# The buffers are chosen first and swapped together: a BUFx12f's RVT
# flavour adds about 7 ps (run 21), so a register gets as many levels as
# its gap to the bound needs, at most three.
set chosen [dict create]
foreach pin $top_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival >= $bound } {
    continue
  }
  set levels [expr {min(3, int(ceil(($bound - $arrival) / 7.0)))}]
  set name [get_full_name $pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if { ![regexp {^BUF.*_75t_(L|SL)$} $master] } {
      break
    }
    set late 0
    foreach sink [sinks_below $net] {
      if { ![dict exists $arrival_of $sink] || [dict get $arrival_of $sink] >= $mean } {
        set late 1
      }
    }
    if { $late } {
      break
    }
    dict set chosen [$buffer getName] [regsub {_75t_(L|SL)$} $master _75t_R]
    set net [[$buffer findITerm A] getNet]
  }
}
set clock_swaps 0
dict for {name slower} $chosen {
  puts "clock: $name to $slower"
  replace_cell $name $slower
  incr clock_swaps
}
foreach pin $top_pins {
  if { [get_property $pin arrival_max_rise] < $bound + 10 } {
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts "clock buffers swapped to RVT: $clock_swaps"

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
set taken_back 0
# Two passes: the second repairs what the faster flavours left, and a
# change taken back goes back to the flavour that the cell had at the start
# of its pass, so that the next faster one can be tried.
set faster_cells [dict create]
for { set pass 0 } { $pass < 2 } { incr pass } {
  set pass_start [dict create]
  foreach inst [$block getInsts] {
    dict set pass_start [$inst getName] [$inst getMaster]
  }
  repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap \
    -match_cell_footprint -verbose

  set faster_candidates {}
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
      $inst swapMaster [dict get $pass_start $name]
      incr taken_back
      lappend faster_candidates $name
      continue
    }
  }

  # A change taken back leaves its path as it was (run 21: setup -46.8 ps
  # through the hold cell hold19592, which the resizer had made a BUFx4). The
  # next faster flavour of the same cell (RVT to LVT, LVT to SLVT) is tried in
  # its place, and kept only if setup at its output improves and hold there
  # keeps the stage's 5 ps.
  set faster_flavour {_75t_R _75t_L _75t_L _75t_SL}
  foreach name $faster_candidates {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set suffix [regexp -inline {_75t_(L|R|SL)$} [$old getName]]
    set flavours [dict create {*}$faster_flavour]
    set pin [get_pins -quiet $name/Y]
    if { ![dict exists $flavours [lindex $suffix 0]] || [llength $pin] != 1 } {
      puts "faster flavour not tried: $name ([$old getName])"
      continue
    }
    set next [dict get $flavours [lindex $suffix 0]]
    set master [[ord::get_db] findMaster [regsub {_75t_(L|R|SL)$} [$old getName] $next]]
    if { $master eq "NULL" || [$master getWidth] != [$old getWidth] \
           || [pin_shapes $master] ne [pin_shapes $old] } {
      continue
    }
    set setup_before [get_property $pin slack_max]
    replace_cell $name [$master getName]
    set setup_after [get_property $pin slack_max]
    set hold_after [get_property $pin slack_min]
    if { $setup_after > $setup_before && $hold_after >= 5.0 } {
      puts [format "faster flavour: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" \
        $name [$master getName] $setup_before $setup_after $hold_after]
      dict set faster_cells $name 1
    } else {
      puts [format "faster flavour not kept: %s as %s, setup %.1f to %.1f ps, hold %.1f ps" \
        $name [$master getName] $setup_before $setup_after $hold_after]
      replace_cell $name [$old getName]
    }
  }
}
if { [dict size $before] != [llength [$block getInsts]] } {
  error "the repair removed cells"
}
set swapped 0
foreach inst [$block getInsts] {
  if { [dict get $before [$inst getName]] ne [$inst getMaster] } {
    incr swapped
  }
}
puts "cells swapped to another Vt flavour: $swapped (faster flavours in place of a change taken back: [dict size $faster_cells]), other changes taken back: $taken_back"
puts "hold after the swaps:"
report_worst_slack -min

report_stage 5_7_eco_vt

# Extraction drops the router's patches from the database in memory, so
# this session's database is not saved: the swaps are written as a list,
# and flow/tcb/eco_vt_apply.tcl makes them on the routed database.
set list [open $::env(STAGE_OUTPUT) w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if { $old ne [$inst getMaster] } {
    puts $list "[$inst getName] [$old getName] [[$inst getMaster] getName]"
  }
}
close $list
