# Routes one window of the global-routed top on its own, to study the
# detailed router's violations and time there without routing the whole top.
# A diagnosis, not a flow stage: its database is not used by any stage.
#
# Every cell whose centre lies outside the window is removed, with the ports
# and every net left with one pin; nets that crossed the window's edge keep
# only their part inside it, so the wiring that only passes over the window
# is missing. With CLIP_SMALL_DIE = 1 the die shrinks to the window and 8 um
# around it, the supply shapes outside it and those from M6 up go, and
# signals route on M2 to M6, which takes a third of the memory.
#
# Environment: STAGE_INPUT (a global-routed top), CLIP_WINDOW ("x0 y0 x1 y1"
# in um), CLIP_ITERS (the router's last iteration), CLIP_OUT (a folder),
# CLIP_SMALL_DIE (0 or 1).
source $::env(PLATFORM_DIR)/platform.tcl
read_libraries slow $::env(MACRO_LIBS)
read_db $::env(STAGE_INPUT)
apply_platform
apply_routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLIP_WINDOW) x0 y0 x1 y1
file mkdir $::env(CLIP_OUT)

set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# A port left without its net stops the router, so signal ports go.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr ports
  }
}

# The saved guides belong to the whole top: they are cleared, and a net
# with one pin left has nothing to route.
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach term [$net getITerms] {
      $term disconnect
    }
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "route clip: $removed cells removed, [llength [$block getInsts]] left, $ports ports and $dropped nets dropped"

if {$::env(CLIP_SMALL_DIE)} {
  set margin 8
  set die [odb::Rect]
  $die init [expr {int(($x0 - $margin) * $dbu)}] [expr {int(($y0 - $margin) * $dbu)}] \
    [expr {int(($x1 + $margin) * $dbu)}] [expr {int(($y1 + $margin) * $dbu)}]
  set high_layers {M7 M8 M9}
  set high_vias {M6 M7 M8 M9}
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set outside [expr {[$box xMax] < [$die xMin] || [$box xMin] > [$die xMax] ||
                           [$box yMax] < [$die yMin] || [$box yMin] > [$die yMax]}]
        if {!$outside && [$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set outside [expr {[[$via getBottomLayer] getName] in $high_vias}]
        } elseif {!$outside} {
          set outside [expr {[[$box getTechLayer] getName] in $high_layers}]
        }
        if {$outside} {
          odb::dbSBox_destroy $box
          incr shapes
        }
      }
    }
  }
  $block setDieArea $die
  set_routing_layers -signal M2-M6 -clock M4-M6
  puts "route clip: die cut to the window, $shapes supply shapes removed"
}

set_propagated_clock [all_clocks]
global_route -verbose -congestion_report_file $::env(CLIP_OUT)/grt_congestion.rpt
set start [clock seconds]
detailed_route \
  -output_drc $::env(CLIP_OUT)/route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1 \
  -droute_end_iter $::env(CLIP_ITERS)
puts "route clip: detailed route [expr {[clock seconds] - $start}] s"
write_db $::env(CLIP_OUT)/clip.odb
