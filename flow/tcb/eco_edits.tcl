# Edits of the top's ECO stage (flow/tcb/eco.tcl), as procedures, on a
# routed database with extracted parasitics read for every loaded corner.

proc eco_dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc eco_um { dbu } {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# centre of an instance, in database units
proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# What a net connects and where: instance, pin and the instance's place.
# A net whose signature changes loses its wires before routing.
proc eco_signature { net } {
  set terms {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend terms "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  foreach term [$net getBTerms] {
    lappend terms "port/[$term getName]"
  }
  return [join [lsort $terms] " "]
}

proc eco_snapshot { } {
  global eco_before eco_cells
  array unset eco_before
  array unset eco_cells
  foreach net [[ord::get_db_block] getNets] {
    set eco_before([$net getName]) [eco_signature $net]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set eco_cells([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation]"
  }
}

# Cells that are as they were at the snapshot are locked around a
# legalization, so that only new and resized cells move; the locked ones
# are returned for eco_unlock.
proc eco_lock_unchanged { } {
  global eco_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { [info exists eco_cells($name)] \
           && $eco_cells($name) eq "[[$inst getMaster] getName] [$inst getLocation]" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets that are new or whose pins changed or moved lose their wires; the
# count is returned.
proc eco_unroute_changed { } {
  global eco_before
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [info exists eco_before($name)] && $eco_before($name) eq [eco_signature $net] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc eco_add_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc eco_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The reset synchronizer's flops of core_clk hang on a branch near the clock
# port that reaches them about 370 ps before the other registers (run 13),
# which made the worst hold (their output to the units' reset copies) and
# most of the clock skew. They get a chain of clock buffers at their clock
# pins, one stage at a time, until they are within half a stage of the
# mean arrival of the top's registers at the slow corner.
proc eco_delay_reset_sync { pattern master } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      lappend flops $inst
    }
  }
  if { [llength $flops] != 2 } {
    error "expected the two flops of $pattern, found [llength $flops]"
  }
  set top_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ne "tcb_bank" } {
      lappend top_pins $pin
    }
  }
  set target [eco_mean_arrival $top_pins]
  set clock_pins {}
  foreach flop $flops {
    lappend clock_pins [get_pins [$flop getName]/CLK]
  }
  lassign [eco_centre [lindex $flops 0]] x y
  set stages 0
  set step 0.0
  set arrival [eco_mean_arrival $clock_pins]
  puts [format "reset synchronizer %s: clock at %.1f ps, registers' mean %.1f ps" $pattern $arrival $target]
  while { $target - $arrival > $step / 2 && $stages < 40 } {
    set net [[[lindex $flops 0] findITerm CLK] getNet]
    set delayed [eco_add_buffer eco_reset_delay_$stages $master $x [expr {$y + [eco_dbu 0.27] * ($stages + 1)}] $net]
    foreach flop $flops {
      [$flop findITerm CLK] connect $delayed
    }
    incr stages
    set now [eco_mean_arrival $clock_pins]
    set step [expr {$now - $arrival}]
    set arrival $now
  }
  puts [format "reset synchronizer %s: %d stages, clock at %.1f ps" $pattern $stages $arrival]
  return $stages
}

# Registers of the top whose clock comes more than 'window' ps before the
# mean arrival of the top's registers at the slow corner (run 25: the
# patch-constant store's SRAM interface registers at 463 ps against a mean
# of 520 ps, past the port skew limit of 50 ps) get a chain of clock
# buffers, one a clock net, shared by the early registers on that net, one
# stage at a time, until their mean is within half a stage of the mean of
# the top's registers.
proc eco_delay_early_registers { window master } {
  set top_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] ne "tcb_bank" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend top_pins $pin
    }
  }
  set target [eco_mean_arrival $top_pins]
  set groups [dict create]
  foreach pin $top_pins {
    if { [get_property $pin arrival_max_rise] < $target - $window } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  set block [ord::get_db_block]
  set total 0
  dict for {net_name pins} $groups {
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [eco_centre [$iterm getInst]] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $iterms]}]
    set y [expr {$ys / [llength $iterms]}]
    set arrival [eco_mean_arrival $pins]
    set first $arrival
    set stages 0
    set step 0.0
    while { $target - $arrival > $step / 2 && $stages < 10 } {
      set net [[lindex $iterms 0] getNet]
      set name eco_early_delay_$total
      set delayed [eco_add_buffer $name $master $x [expr {$y + [eco_dbu 0.27] * ($stages + 1)}] $net]
      foreach iterm $iterms {
        $iterm connect $delayed
      }
      incr stages
      incr total
      set now [eco_mean_arrival $pins]
      set step [expr {$now - $arrival}]
      set arrival $now
    }
    puts [format "early registers on %s: %d, clock at %.1f ps, %d stages, now %.1f ps, top mean %.1f ps" \
      $net_name [llength $pins] $first $stages $arrival $target]
  }
  puts "early registers' clock nets delayed: [dict size $groups], stages $total"
}

# Recursive halving of a list of {term x y} along the longer side until
# each group spans at most 'limit' (half perimeter, database units).
proc eco_split { sinks limit } {
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { $dx + $dy <= $limit } {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [eco_split [lrange $sorted $half end] $limit]]
}

# A clock net whose register clock pins see more than 'limit' ps of slew
# (at the slowest loaded corner) has its sinks split into groups of at
# most 'span' um. The group nearest the driver keeps it; each other group
# gets a copy of the driver, fed from the driver's input, at its centre. A
# net with one far group gets a repeater of 'repeater' there instead. Run
# 13's worst were the base table's slot clocks: ten registers over 130 um
# behind one BUFx12f, up to 166 ps at TT against the 60 ps limit.
proc eco_split_clock_nets { limit span repeater } {
  set block [ord::get_db_block]
  set nets {}
  set banks {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if { $slew eq "" || $slew <= $limit } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    # A bank's clock pin stays on its own driver: the tree balances the
    # banks' pins against the top's registers, and a repeater there would
    # move every sink of the bank (run 25: eco_clock_repeater_0, a BUFx6f,
    # ahead of u_bank2's pin, the latest of the four).
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "tcb_bank" } {
      lappend banks $net
      continue
    }
    if { [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  set kept {}
  foreach net $nets {
    if { [lsearch -exact $banks $net] < 0 } {
      lappend kept $net
    }
  }
  set nets $kept
  if { [llength $banks] } {
    puts "clock nets to a bank's clock pin, left alone: [llength $banks]"
  }
  set copies 0
  set repeaters 0
  foreach net $nets {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
        continue
      }
      set box [$term getBBox]
      lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if { $driver eq "" || [llength [$net getBTerms]] > 0 } {
      puts "clock net [$net getName]: no cell drives it, left alone"
      continue
    }
    set master [[$driver getMaster] getName]
    if { ![string match BUF* $master] } {
      # a clock gate or a port: its own output stays, and far groups get a
      # repeater each
      set copy_master ""
    } else {
      set copy_master $repeater
    }
    lassign [eco_centre $driver] dx dy
    set groups [eco_split $sinks [eco_dbu $span]]
    # the group nearest the driver keeps it
    set best -1
    set best_distance 1e18
    set index 0
    set centres {}
    foreach group $groups {
      set cx [expr {int([::tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group])}]
      set cy [expr {int([::tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group])}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if { [llength $groups] == 1 } {
      if { $best_distance < [eco_dbu [expr {$span / 2.0}]] } {
        continue
      }
      lassign [lindex $centres 0] cx cy
      set name eco_clock_repeater_$repeaters
      set output [eco_add_buffer $name $repeater $cx $cy $net]
      foreach sink [lindex $groups 0] {
        [lindex $sink 0] connect $output
      }
      incr repeaters
      continue
    }
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups centre $centres {
      if { $index == $best } {
        incr index
        continue
      }
      lassign $centre cx cy
      if { $copy_master eq "" } {
        set name eco_clock_repeater_$repeaters
        set output [eco_add_buffer $name $repeater $cx $cy $net]
        incr repeaters
      } else {
        set name eco_clock_copy_$copies
        set output [eco_add_buffer $name $copy_master $cx $cy $input]
        incr copies
      }
      foreach sink $group {
        [lindex $sink 0] connect $output
      }
      incr index
    }
  }
  puts "clock nets split: [llength $nets], driver copies $copies, repeaters $repeaters"
}

# The extraction is read for every loaded corner, and the constraints again
# after it: their port delays count from the register clock pin nearest the
# mean arrival, which is chosen when they are read, and a choice made on
# the unextracted tree is off once the extraction is in (run 24: the final
# stage read -27.7 ps on the request ports' inputs, the Vt-swap stage -7.1
# ps, and flat timing, which reads the extraction first, -15.3 ps).
proc read_extraction { spef } {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
}

# A copy that setup repair made of a clock tree buffer ("clone_N_" and the
# buffer's name) is fed from the buffer's input, so its loads miss every
# stage below the buffer, the balancing stages too (run 25: the
# descriptor's output registers behind clone_1_clock_tap_4_1 at 324 ps
# against a mean of 520 ps). Each of its loads goes to the net of the
# clock's ungated tree, within 'reach' um of it, whose driver's arrival is
# nearest to the load's due arrival, and the copy is removed. A register is
# due at 'target'; a clock gate is due that much earlier as its registers
# now come after its clock pin. The nets are those reached from the clock
# port through buffers, without the trunk's and feeds' nets, which carry a
# rule of their own.
proc eco_tree_nets { net } {
  set nets {}
  if { $net eq "NULL" } {
    return $nets
  }
  if { [$net getNonDefaultRule] eq "NULL" && [$net getFirstOutput] ne "NULL" } {
    lappend nets $net
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      set nets [concat $nets [eco_tree_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}

# The clock pins below a net, through buffers and hold cells.
proc eco_clock_sinks { net } {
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
      set sinks [concat $sinks [eco_clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif { [[$iterm getMTerm] getName] in {CLK clk} } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_driver_arrival { net } {
  set pin [get_pins -quiet "[[[$net getFirstOutput] getInst] getName]/Y"]
  if { [llength $pin] != 1 } {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc eco_undo_clock_clones { ports target reach } {
  set block [ord::get_db_block]
  set arrival_of [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set undone 0
  foreach port $ports {
    set clones {}
    foreach inst [clock_tree_cells $port] {
      if { [regexp {^clone_[0-9]+_(.+)$} [$inst getName]] } {
        lappend clones $inst
      }
    }
    if { [llength $clones] == 0 } {
      continue
    }
    set candidates {}
    foreach net [eco_tree_nets [[$block findBTerm $port] getNet]] {
      if { [lsearch -exact $clones [[$net getFirstOutput] getInst]] >= 0 } {
        continue
      }
      set arrival [eco_driver_arrival $net]
      if { $arrival ne "" } {
        lappend candidates [list $net $arrival]
      }
    }
    foreach clone $clones {
      set clone_net [[$clone findITerm Y] getNet]
      set loads {}
      foreach iterm [$clone_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        set due $target
        if { [string match ICG* [[$inst getMaster] getName]] } {
          set own [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
          set below {}
          foreach sink [eco_clock_sinks [[$inst findITerm GCLK] getNet]] {
            if { [dict exists $arrival_of $sink] } {
              lappend below [dict get $arrival_of $sink]
            }
          }
          if { [llength $below] } {
            set due [expr {$target - ([::tcl::mathop::+ {*}$below] / [llength $below] - $own)}]
          }
        }
        lassign [eco_centre $inst] x y
        set best ""
        set best_gap 1e18
        foreach candidate $candidates {
          lassign $candidate net arrival
          lassign [eco_centre [[$net getFirstOutput] getInst]] dx dy
          if { abs($dx - $x) + abs($dy - $y) > [eco_dbu $reach] } {
            continue
          }
          set gap [expr {abs($arrival - $due)}]
          if { $gap < $best_gap } {
            set best $net
            set best_gap $gap
            set best_arrival $arrival
          }
        }
        set load "[$inst getName]/[[$iterm getMTerm] getName]"
        if { $best eq "" } {
          error "clock clone [$clone getName]: no tree net within $reach um of $load"
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "clock clone %s: %s to %s, driver's arrival %.1f ps, due %.1f ps" \
          [$clone getName] $load [$best getName] $best_arrival $due]
      }
      [$clone findITerm A] disconnect
      [$clone findITerm Y] disconnect
      odb::dbInst_destroy $clone
      odb::dbNet_destroy $clone_net
      incr undone
    }
  }
  puts "clock clones undone: $undone"
}
