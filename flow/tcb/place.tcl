source flow/common/stage.tcl
source flow/tcb/scan_order.tcl
source flow/common/checks.tcl
open_stage

set block [ord::get_db_block]

# Ties are made just before placement, which takes them to their loads.
# Made at the floorplan, they sat off the rows at the die's corner.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# each unit fenced in its region
source flow/tcb/regions.tcl
fence_units [assign_units]

# The ports' reset synchronizer copies are held beside their pins through
# global placement, so that the gates on the ports follow them there. Left
# free, the placer took them towards core_rst_n in the southwest corner
# (-310.5 ps at dom3_ret_valid[0]).
set port_syncs {
  u_hull_port_reset_sync    {hs_*}
  u_domain_port_reset_sync  {dom*}
  u_control_port_reset_sync {alloc_* wave_*}
  u_pc_port_reset_sync      {pc_*}
}
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10]
set held_syncs {}
dict for {sync patterns} $port_syncs {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        break
      }
    }
  }
  set x [expr {min(max($sum_x / $count, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($sum_y / $count, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach inst [$block getInsts] {
    if { [string match "$sync.*" [$inst getName]] } {
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend held_syncs $inst
    }
  }
  puts "$sync at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um, beside $count pins"
}

# A cell between two flops of a copy (the inverter ahead of the second
# flop's D) joins a unit by its neighbours' votes, and was fenced in the
# register region 700 um away (-176.6 ps), so it is held beside them too.
foreach inst $held_syncs {
  set output [$inst findITerm QN]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    set cell [$load getInst]
    if { [lsearch -exact $held_syncs $cell] >= 0 } {
      continue
    }
    set next_loads {}
    foreach cell_output [$cell getITerms] {
      if { [$cell_output isOutputSignal] && [$cell_output getNet] ne "NULL" } {
        set next_loads [[$cell_output getNet] getITerms]
      }
    }
    foreach next $next_loads {
      if { [lsearch -exact $held_syncs [$next getInst]] >= 0 } {
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus LOCKED
        lappend held_syncs $cell
        puts "[$cell getName] held beside [$inst getName]"
        break
      }
    }
  }
}

# The regions are sized for a low density, which spreads the tables' pins.
# Routability-driven placement inflated the wave counters' cells by more
# than their region holds, and the placer diverged (GPL-0305), so it is off.
global_placement -timing_driven -density $::env(TOP_DENSITY)
release_fences
foreach inst $held_syncs {
  $inst setPlacementStatus PLACED
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# three core_clk chains on scan bits 0 to 2 and one reg_clk chain on bit 3;
# the banks' own chains pass through the top on bits 4 and up
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set port [clock_port $inst]
    if { ![dict exists $domains $port] } {
      error "[$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
  }
}
stitch_by_branch [dict get $domains core_clk] {scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]}
stitch_by_branch [dict get $domains reg_clk] {scan_in[3]} {scan_out[3]}

# The slew and fanout limits of the global-route stage hold from here, as in
# the bank, so that the scan enables' and the clock-gate enables' buffer
# trees exist at the tree stage (run 20: 17,507 scan-enable endpoints moved
# by more than 30 ps from the tree stage to the route, their trees having
# come at global route).
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
global_connect

# The supply check is left to sign-off here: check_power_grid takes over ten
# minutes a net on this die.
check_placement -verbose
check_macros
check_constraints

estimate_parasitics -placement
report_stage 3_place

save_stage
