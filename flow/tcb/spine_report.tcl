source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

# spine and bank group from the placed banks
set block [ord::get_db_block]
set spine_low 0
set spine_high 1e9
set group_x 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tcb_bank" } {
    continue
  }
  set box [$inst getBBox]
  set group_x [expr {min($group_x, [ord::dbu_to_microns [$box xMin]])}]
  if { [$inst getOrient] == "MX" } {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Nets that cross each cut of the spine, per layer, from the route guides,
# against the tracks that the cut offers after the router's 25% adjustment.
# The vertical cuts stand 10 um inside the east edge, at the column
# channel and 10 um inside the west end of the group; the horizontal cuts
# 5 um inside the bank pin edges.
set channel_x [expr {$group_x + ($east_edge - $group_x) / 2}]
set cuts [list \
  [list east x [expr {$east_edge - 10}] $spine_low $spine_high] \
  [list channel x $channel_x $spine_low $spine_high] \
  [list west x [expr {$group_x + 10}] $spine_low $spine_high] \
  [list south y [expr {$spine_low + 5}] $group_x $east_edge] \
  [list north y [expr {$spine_high - 5}] $group_x $east_edge]]
set crossings [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set layer [[$guide getLayer] getName]
    foreach cut $cuts {
      lassign $cut name axis at from to
      if { $axis == "x" } {
        set crosses [expr {$x0 < $at && $at < $x1 && $y1 > $from && $y0 < $to}]
      } else {
        set crosses [expr {$y0 < $at && $at < $y1 && $x1 > $from && $x0 < $to}]
      }
      if { $crosses } {
        dict set crossings $name $layer [$net getName] 1
      }
    }
  }
}
set report [open $::env(REPORTS_DIR)/5_1_grt_spine.rpt w]
puts $report [format "spine %.2f to %.2f um high, from x = %.2f um to the east edge" $spine_low $spine_high $group_x]
puts $report [format "%-8s %-6s %8s %8s %8s" cut layer nets tracks use%]
foreach cut $cuts {
  lassign $cut name axis at from to
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] == "HORIZONTAL"}]
    if { $horizontal != ($axis == "x") } {
      continue
    }
    set grid [$block findTrackGrid $tech_layer]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set tracks 0
    foreach position $positions {
      set position [ord::dbu_to_microns $position]
      if { $position > $from && $position < $to } {
        incr tracks
      }
    }
    set tracks [expr {int(0.75 * $tracks)}]
    set nets 0
    if { [dict exists $crossings $name $layer] } {
      set nets [dict size [dict get $crossings $name $layer]]
    }
    puts $report [format "%-8s %-6s %8d %8d %8.1f" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
close $report
puts [read [open $::env(REPORTS_DIR)/5_1_grt_spine.rpt]]

# The router's congestion map cannot be drawn or dumped without the GUI's
# own session (GUI-0066), so the picture shows the placement only.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.5 $::env(REPORTS_DIR)/5_1_grt_layout.png
} false
