# Makes the edits that flow/tcb/eco_clock.tcl chose on the routed top, and
# routes only the nets that they changed: new cells are legalized with
# every other cell locked, the changed nets lose their wires, and global
# and detailed routing run incrementally.
source flow/common/stage.tcl
source flow/tcb/eco_edits.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The global router follows the edits from here.
global_route -start_incremental

eco_snapshot
puts "edits made: [eco_replay $::env(ECO_CLOCK_EDITS)]"
set locked [eco_lock_unchanged]
puts "cells locked for legalization: [llength $locked]"
detailed_placement
eco_unlock $locked
check_placement -verbose
global_connect
puts "nets that lose their wires: [eco_unroute_changed]"

# A new cell beside an old one can take the old cell's pin access: the
# router then stops on a pin of a net that the edits did not touch (run 26,
# first attempt: DRT-1231 on g_east[1].u_east.entries[710]/SI in the second
# iteration). The signal nets of every cell that a new cell's row shares
# within 1 um of it lose their wires too.
proc neighbour_nets { new_cells reach } {
  set block [ord::get_db_block]
  set bin [eco_dbu 5.0]
  set reach [eco_dbu $reach]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for { set x [expr {([$box xMin] - $reach) / $bin}] } { $x <= ([$box xMax] + $reach) / $bin } { incr x } {
      dict lappend cells "[$box yMin]/$x" $inst
    }
  }
  set nets [dict create]
  foreach name $new_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set key "[$box yMin]/[expr {[$box xMin] / $bin}]"
    if { ![dict exists $cells $key] } {
      continue
    }
    foreach other [dict get $cells $key] {
      set other_box [$other getBBox]
      if { [$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - $reach \
             || [$other_box xMin] > [$box xMax] + $reach } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set new_cells {}
foreach edit $::eco_journal {
  if { [lindex [regexp -all -inline {\S+} $edit] 0] eq "buffer" } {
    lappend new_cells [lindex [regexp -all -inline {\S+} $edit] 1]
  }
}
puts "nets of the new cells' neighbours that lose their wires: [neighbour_nets $new_cells 1.0]"

set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
global_route -end_incremental -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${name}_grt_congestion.rpt

proc route_details { name } {
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${name}_maze.log \
    -drc_report_iter_step 1 \
    -verbose 1
}
# Should the router still stop on a pin without access, every signal net
# loses its wires and the whole top is routed again on its guides, as the
# ECO route does.
if { [catch { route_details $name } message] } {
  puts "detailed route stopped ($message): every signal net loses its wires"
  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "nets whose wires were removed: $unrouted"
  route_details $name
}

check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
