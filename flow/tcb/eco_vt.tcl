# The top's last ECO on the routed database: clock skew, setup, slew and
# hold are repaired on its own extraction by threshold-voltage swaps only.
# A swap keeps the cell's size, footprint and pin shapes, so no wire
# changes and the extraction stays true. The ECO route before it routes
# every net again (flow/tcb/eco_route.tcl), so only this stage sees the
# final wires.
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
puts "hold before the swaps:"
report_worst_slack -min

# every cell's master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# The resizer's cell swaps call the global router's net callbacks, which
# crash (signal 11 in GlobalRouter::addDirtyNet) unless its incremental
# mode is on. The incremental routing is never ended: no net is routed.
global_route -start_incremental

# A cell's pin shapes, to tell a swap between flavours from other changes.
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

# The next flavour of a cell along 'steps' (suffix to suffix) with the same
# size and pin shapes, or an empty string.
proc next_flavour { master steps } {
  set suffix [lindex [regexp -inline {_75t_(L|R|SL)$} [$master getName]] 0]
  if { ![dict exists $steps $suffix] } {
    return ""
  }
  set next [[ord::get_db] findMaster \
    [regsub {_75t_(L|R|SL)$} [$master getName] [dict get $steps $suffix]]]
  if { $next eq "NULL" || [$next getWidth] != [$master getWidth] \
         || [pin_shapes $next] ne [pin_shapes $master] } {
    return ""
  }
  return $next
}

proc faster_master { master } {
  return [next_flavour $master {_75t_R _75t_L _75t_L _75t_SL}]
}

proc slower_master { master } {
  return [next_flavour $master {_75t_SL _75t_L _75t_L _75t_R}]
}

proc output_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] == 1 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A pin by the name that a report prints: a bank's bus pins go as printed,
# the top's names with their brackets escaped.
proc find_pin { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

proc pin_slew { pin } {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_property { pins property } {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if { $value ne "" && ($worst eq "" || $value < $worst) } {
      set worst $value
    }
  }
  return $worst
}

# Clock skew: the requirement allows 100 ps between any two sinks, and the
# port skew limit 50 ps from the mean of the port registers. A top register
# more than 'skew_window' ps before the latest clock pin of the top, or more
# than 'early_window' ps before the top registers' mean, gets the buffers
# above its clock pin swapped to the RVT flavour, its leaf first and then
# one level up at a time. A BUFx12f's RVT flavour adds about 7 ps (run
# 21), so a register gets as many levels as its gap to the bound needs, at
# most three, and a buffer is swapped only while every sink below it, with
# 7 ps for it and for each level above it that is still to come, stays
# within 'late_margin' ps of the latest pin. Arrivals here carry the late
# derate and spread about 1.15 times as wide as in the flat clock check
# (run 25: 129.4 ps here, 113.0 ps there, between the same two registers),
# so the window of 100 ps stands for about 87 ps there. Scan lockup
# latches, which the flat check does not count, set no bound. In run 25 nine SRAM interface registers of the patch-constant
# store were 113 ps before the latest register in the flat check; their
# leaf also carries three registers that the ECO stage had delayed to the
# latest arrivals, which the stage's rule then, no sink below at the mean
# or later, took as a reason to swap nothing.
set early_window 55.0
set skew_window 100.0
set late_margin 5.0
proc clock_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
report_worst_slack -max
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "tcb_bank" } {
    lappend top_pins $pin
  }
}
set mean [clock_mean $top_pins]
set latest 0.0
foreach pin $top_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
# arrivals by the database's pin, for the sinks below a buffer; a sink
# without one counts as late
set arrival_of [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
set bound [expr {max($mean - $early_window, $latest - $skew_window)}]
set late_bound [expr {$latest + $late_margin}]
puts [format "top registers' mean clock arrival %.1f ps, latest %.1f ps, early bound %.1f ps, late bound %.1f ps" \
  $mean $latest $bound $late_bound]
# The buffers are chosen first and swapped together.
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
    set added [expr {7.0 * ($levels - $level)}]
    foreach sink [eco_clock_sinks $net] {
      if { ![dict exists $arrival_of $sink] || [dict get $arrival_of $sink] + $added > $late_bound } {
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
# A slower buffer also drives its net more weakly (run 25: a BUFx6f copy
# swapped to RVT left nine SRAM interface registers of the patch-constant
# store at 164.5 ps of clock slew at SS, 103 ps at TT against 60), so a
# swap is taken back where it takes a clock pin below the buffer past
# 'clock_slew_bound' ps at the slow corner, or raises one already past it by
# more than 2 ps: a buffer's flavour moves the slew of its own net, and
# little of the nets below it (run 26: two buffers above that copy, which
# its SRAM clock pins already put at 122 ps, read 132.9 ps as RVT).
set clock_slew_bound 85.0
proc worst_clock_slew { net } {
  set worst 0.0
  foreach sink [eco_clock_sinks $net] {
    set pin [find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if { [llength $pin] == 1 } {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  return $worst
}
set clock_swaps 0
dict for {name slower} $chosen {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  set slew_before [worst_clock_slew [[$inst findITerm Y] getNet]]
  replace_cell $name $slower
  set slew [worst_clock_slew [[$inst findITerm Y] getNet]]
  if { $slew > $clock_slew_bound && $slew > $slew_before + 2.0 } {
    replace_cell $name $old
    puts [format "clock: %s kept as %s, clock slew below it %.1f ps as %s" $name $old $slew $slower]
    continue
  }
  puts "clock: $name to $slower"
  incr clock_swaps
}
foreach pin $top_pins {
  if { [get_property $pin arrival_max_rise] < $bound + 10 } {
    puts [format "clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts "clock buffers swapped to RVT: $clock_swaps"

# Clock-pin slew: the driver of each register clock pin over the bound at
# the slow corner gets the next faster flavour of its cell where that
# lowers the pin's slew.
set clock_slew_swaps 0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  if { $slew <= $clock_slew_bound } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set old [$driver getMaster]
  set next [faster_master $old]
  if { $next eq "" } {
    puts [format "clock slew: %s %.1f ps, driver %s (%s) has no faster flavour" \
      [get_full_name $pin] $slew [$driver getName] [$old getName]]
    continue
  }
  replace_cell [$driver getName] [$next getName]
  set after [pin_slew $pin]
  if { $after < $slew } {
    puts [format "clock slew: %s %.1f to %.1f ps, %s to %s" \
      [get_full_name $pin] $slew $after [$driver getName] [$next getName]]
    incr clock_slew_swaps
  } else {
    replace_cell [$driver getName] [$old getName]
  }
}
puts "clock drivers swapped for clock-pin slew: $clock_slew_swaps"

# Each change must be a swap between Vt flavours of one cell: the same name
# but for the flavour's suffix, the same size and the same pin shapes. Any
# other change is taken back.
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

# Slew: the ECO route lays every wire anew, so the ECO stage's design
# repair judged its nets on wires that are gone (run 24: 78 pins over the
# 320 ps limit at sign-off, run 25: 66). Here the wires are final. The
# driver of each pin over the limit less a margin for the extraction's
# difference from the sign-off's gets the next faster flavour of its cell,
# kept where the pin's slew falls, hold at the driver's outputs keeps 5 ps
# and setup there stays met; two rounds, as a flavour may be stepped twice.
set slew_bound 300.0
set_max_transition $slew_bound [current_design]
set slew_cells [dict create]
for { set round 0 } { $round < 2 } { incr round } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set over {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew] } {
      if { [lsearch -exact $over $name] < 0 } {
        lappend over $name
      }
    }
  }
  puts "slew round $round: [llength $over] pins over $slew_bound ps"
  foreach name $over {
    set pin [find_pin $name]
    if { [llength $pin] != 1 } {
      puts "slew: $name not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
    }
    if { [[$driver getMaster] isBlock] } {
      continue
    }
    set old [$driver getMaster]
    set next [faster_master $old]
    if { $next eq "" } {
      puts "slew: $name, driver [$driver getName] ([$old getName]) has no faster flavour"
      continue
    }
    set slew_before [pin_slew $pin]
    replace_cell [$driver getName] [$next getName]
    set slew_after [pin_slew $pin]
    set outputs [output_pins $driver]
    set hold_after [worst_property $outputs slack_min]
    set setup_after [worst_property $outputs slack_max]
    if { $slew_after < $slew_before && $hold_after ne "" && $hold_after >= 5.0 \
           && $setup_after ne "" && $setup_after >= 0.0 } {
      puts [format "slew: %s %.1f to %.1f ps, %s to %s, hold %.1f ps" \
        $name $slew_before $slew_after [$driver getName] [$next getName] $hold_after]
      dict set slew_cells [$driver getName] 1
    } else {
      replace_cell [$driver getName] [$old getName]
    }
  }
}
puts "cells swapped for slew: [dict size $slew_cells]"
with_output_to_variable text { report_check_types -max_slew -violators }
set left 0
foreach line [split $text "\n"] {
  if { [regexp {\(VIOLATED\)} $line] } {
    incr left
  }
}
puts "pins over $slew_bound ps after the slew swaps: $left"

# Hold: the ECO route can leave a short path under the stage's margin
# (run 25: -1.34 ps at the fast corner before this stage's swaps). The
# driver of each endpoint under 2 ps of hold gets the next slower flavour
# of its cell, kept where the endpoint's hold rises and setup at the
# driver's outputs stays met; two rounds.
set hold_cells_slowed 0
for { set round 0 } { $round < 2 } { incr round } {
  with_output_to_variable text {
    report_checks -path_delay min -slack_max 2.0 -group_path_count 500 -endpoint_path_count 1 -format end
  }
  set short {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\((?:MET|VIOLATED)\)} $line -> name] } {
      lappend short $name
    }
  }
  puts "hold round $round: [llength $short] endpoints under 2 ps"
  foreach name $short {
    set pin [find_pin $name]
    if { [llength $pin] != 1 } {
      puts "hold: $name not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL" } {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set old [$driver getMaster]
    if { [$old isBlock] } {
      continue
    }
    set next [slower_master $old]
    if { $next eq "" } {
      puts "hold: $name, driver [$driver getName] ([$old getName]) has no slower flavour"
      continue
    }
    set hold_before [get_property $pin slack_min]
    replace_cell [$driver getName] [$next getName]
    set hold_after [get_property $pin slack_min]
    set setup_after [worst_property [output_pins $driver] slack_max]
    if { $hold_after > $hold_before && $setup_after ne "" && $setup_after >= 5.0 } {
      puts [format "hold: %s %.1f to %.1f ps, %s to %s, setup %.1f ps" \
        $name $hold_before $hold_after [$driver getName] [$next getName] $setup_after]
      incr hold_cells_slowed
    } else {
      replace_cell [$driver getName] [$old getName]
    }
  }
}
puts "cells swapped to a slower flavour for hold: $hold_cells_slowed"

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
