source flow/common/stage.tcl
open_stage

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { inst_name } {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# banks, a 2x2 group at the east end
set banks [instances_of tcb_bank]
if { [llength $banks] != 4 } {
  error "expected four banks, found [llength $banks]"
}
set side [lindex [master_size [lindex $banks 0]] 0]
set east_x [expr {$width - $::env(TOP_MARGIN) - $side}]
set west_x [expr {$east_x - $::env(TOP_CHANNEL) - $side}]
set south_y $::env(TOP_MARGIN)
set north_y [expr {$height - $::env(TOP_MARGIN) - $side}]

# Bank q drives return lane q of every domain port. The lanes leave the east
# edge in order from south to north with the east column outermost, so no
# lane's bundle crosses another in the spine. The north banks face the spine
# with their pin edge as drawn, and the south banks mirrored.
set bank_sites [dict create \
  0 [list $east_x $south_y MX] \
  1 [list $west_x $south_y MX] \
  2 [list $west_x $north_y R0] \
  3 [list $east_x $north_y R0]]
foreach bank $banks {
  regexp {(\d+)$} $bank -> lane
  lassign [dict get $bank_sites $lane] x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# unit regions, sized from the units' cells
source flow/tcb/regions.tcl
set units [assign_units]
set areas [unit_areas $units]
dict for {unit area} $areas {
  puts [format "unit %-9s %8.1f um2" $unit $area]
}
set boxes [plan_regions $areas]
create_regions $boxes

# The patch-constant SRAMs stand at the south edge of their region as a
# facing pair, the low half MY and the high half R0, whose pins meet in the
# channel between them above the patch-constant pins. The pair stands
# 5.4 um above the core's edge: flush with it, the pins under the SRAMs had
# no way out but along the edge, and global routing overflowed at the SRAMs'
# corners.
set pc_srams [instances_of fakeram_256x128]
set pc_low [lsearch -inline $pc_srams *low*]
set pc_high [lsearch -inline $pc_srams *high*]
set sram_width [lindex [master_size $pc_low] 0]
lassign [dict get $boxes pc] pc_x0 pc_y0 pc_x1 pc_y1
set pc_x [snap [expr {($pc_x0 + $pc_x1 - 2 * $sram_width - $::env(TOP_PC_CHANNEL)) / 2}] 0.054]
set pc_y [expr {$core_bottom + 5.4}]
place_macro -macro_name $pc_low -location [list $pc_x $pc_y] -orientation MY
place_macro -macro_name $pc_high \
  -location [list [expr {$pc_x + $sram_width + $::env(TOP_PC_CHANNEL)}] $pc_y] -orientation R0

# The descriptor table serves the allocator below it and the hull path's
# lookup to the north, so it stands just above the allocator's region with
# its pins facing west.
set descriptor [instances_of fakeram7_128x64]
lassign [dict get $boxes alloc] alloc_x0 alloc_y0 alloc_x1 alloc_y1
place_macro -macro_name $descriptor \
  -location [list [snap [expr {$alloc_x1 - $sram_width}] 0.054] [snap [expr {$alloc_y1 + $::env(TOP_REGION_GAP)}] 0.054]] -orientation R0

foreach name [concat $banks $pc_srams $descriptor] {
  [$block findInst $name] setPlacementStatus FIRM
}

# The bank rows take no top logic, so their rows end 2 um short of the
# group, and the channel and margins carry only the grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_edge [ord::microns_to_dbu [expr {$west_x - 2}]]
set spine_low [ord::microns_to_dbu [expr {$south_y + $side}]]
set spine_high [ord::microns_to_dbu $north_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= $group_edge || ([$box yMin] >= $spine_low && [$box yMax] <= $spine_high) } {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set sites [expr {($group_edge - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites $site_width
}

# rows and taps, kept 2 um clear of the macros
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage
