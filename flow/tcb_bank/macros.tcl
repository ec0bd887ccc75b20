source flow/common/stage.tcl
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc snap {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]

# Two facing pairs flush with the north edge, SRAMs 0 and 1 at the west
# end and 2 and 3 at the east. R180 puts the pins of the first of a pair on
# its east edge and MX those of the second on its west edge, both with
# clock, address and control at the south end. The channel between them
# holds the SRAM input registers and their hold buffers, and carries the
# read data of both down to the crossbar.
set channel 16.0
set y [expr {$core_top - $sram_height}]

# Each pin column sits on an M5 track (offset 0.012, pitch 0.048), which
# takes an origin of 0.008 modulo the pitch in R180 and 0 in MX.
set west_first [snap $core_left 0.048 0.008]
set west_second [snap [expr {$west_first + $sram_width + $channel}] 0.048 0]
set east_second [snap [expr {$core_right - $sram_width}] 0.048 0]
set east_first [snap [expr {$east_second - $channel - $sram_width}] 0.048 0.008]
if {$west_first < $core_left} {
  set west_first [expr {$west_first + 0.048}]
}
if {$east_second + $sram_width > $core_right} {
  set east_second [expr {$east_second - 0.048}]
}

place_macro -macro_name [lindex $srams 0] -location [list $west_first $y] -orientation R180
place_macro -macro_name [lindex $srams 1] -location [list $west_second $y] -orientation MX
place_macro -macro_name [lindex $srams 2] -location [list $east_first $y] -orientation R180
place_macro -macro_name [lindex $srams 3] -location [list $east_second $y] -orientation MX
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and taps, kept 2 um clear of the SRAMs
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage
