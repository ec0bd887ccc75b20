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

# The regions are sized for a low density, which spreads the tables' pins.
# Routability-driven placement inflated the wave counters' cells by more
# than their region holds, and the placer diverged (GPL-0305), so it is off.
global_placement -timing_driven -density $::env(TOP_DENSITY)
release_fences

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
