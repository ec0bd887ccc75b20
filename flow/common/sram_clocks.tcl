# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops beside them. Their clock pins leave the build and
# join the leaf net of the nearest flop that shared their net.

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] == "tcb_bank" } {
      continue
    }
    set pin [$inst findITerm clk]
    set neighbours {}
    foreach sink [[$pin getNet] getITerms] {
      set sink_inst [$sink getInst]
      if { [[$sink getMTerm] getName] == "CLK" && [string match SDFH* [[$sink_inst getMaster] getName]] } {
        lappend neighbours $sink_inst
      }
    }
    if { $neighbours == {} } {
      error "[$inst getName] shares its clock net with no flop"
    }
    lappend detached [list $pin $neighbours]
    $pin disconnect
  }
  return $detached
}

# With levels above 0, the pin joins the net that many buffers above the
# flop's leaf, so that the SRAM is clocked ahead of its registers. With a
# buffer cell named, the SRAM gets a buffer of its own beside its clock pin,
# fed from that net, so that the net above the leaves carries one buffer
# input and not the SRAM's pin and wire.
proc attach_sram_clocks { detached { levels 0 } { buffer "" } } {
  foreach entry $detached {
    lassign $entry pin neighbours
    lassign [centre [$pin getInst]] x y
    set best ""
    set best_distance 0
    foreach flop $neighbours {
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if { $best == "" || $distance < $best_distance } {
        set best $flop
        set best_distance $distance
      }
    }
    set net [[$best findITerm CLK] getNet]
    for { set level 0 } { $level < $levels } { incr level } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set input [[$driver getInst] findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
    if { $buffer ne "" } {
      set block [ord::get_db_block]
      set name sram_clock_[$pin getId]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
      set box [$pin getBBox]
      $inst setLocation [expr {[$box xMin] - [ord::microns_to_dbu 3]}] [$box yMin]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set net $output
    }
    $pin connect $net
    puts "[[$pin getInst] getName] clock joins [$net getName] beside [$best getName]"
  }
}

# The SRAMs have only a typical view, and their inputs lost up to 29 ps of
# hold from the global-route stage to the routed bank (run 6). A margin that
# large over every endpoint overflowed the bank's routing (run 8), so only an
# SRAM input under 30 ps of hold gets a hold buffer ahead of it, twice over.
proc buffer_sram_inputs { prefix parasitics } {
  global hold_buffer
  set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
    -filter "direction == input"]
  set added 0
  foreach round {1 2} {
    foreach pin $sram_inputs {
      set slack [get_property $pin slack_min]
      if { [get_property $pin name] eq "clk" || $slack eq "" || $slack >= 30 } {
        continue
      }
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
    }
    estimate_parasitics -$parasitics
  }
  puts "SRAM input hold buffers: $added"
}
