source flow/common/stage.tcl
open_stage

# A 2:1 outline around the bank group: two bank rows and the spine between
# them, plus a margin at the north and south edges. The height is rounded
# up to whole row pairs, and the spine takes the remainder.
set bank_side [ord::dbu_to_microns [[[ord::get_db] findMaster tcb_bank] getHeight]]
set height [expr {2 * $bank_side + $::env(TOP_SPINE) + 2 * $::env(TOP_MARGIN)}]
set height [expr {ceil($height / 0.54) * 0.54}]
set width [expr {2 * $height}]
puts [format "bank side %.2f um, die %.2f x %.2f um" $bank_side $width $height]

set inset 1.08
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

save_stage
