source flow/common/stage.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Cell and SRAM area, with every flop counted as the scan flop that replaces
# it after the power grid.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The side is an odd number of 1.08 um steps. That keeps rows and sites on
# grid and puts the mirrored SRAMs, flush with the north edge, on the M4
# tracks of their pins.
# Of the two sides around the starting utilization, the nearer is taken.
set utilization 0.53
set margin 1.08
set step 1.08
set steps 1
set side 0
set core 0
while {1} {
  set last_side $side
  set last_core $core
  set side [expr {$steps * $step}]
  set core [expr {($side - 2 * $margin) * ($side - $margin)}]
  if {$steps % 2 == 1 && $core > 0 && $area / $core <= $utilization} {
    break
  }
  if {$steps % 2 == 0} {
    set side $last_side
    set core $last_core
  }
  incr steps
}
if {$last_core > 0 && $area / $last_core - $utilization < $utilization - $area / $core} {
  set side $last_side
  set core $last_core
}
puts [format "bank side %.2f um, cells and SRAMs %.0f um2, utilization %.1f%%" \
  $side $area [expr {100 * $area / $core}]]

initialize_floorplan \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] $side] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

save_stage
