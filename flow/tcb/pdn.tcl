source flow/common/stage.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 to M7 feed the cells. M6 straps are
# half as dense as the bank's, to leave the spine's horizontal tracks to the
# return buses. M8 and M9 carry the feed from the bumps, and the M9 straps
# are the top's supply pins. M7 to M9 have 0.4 ohm a square, so M8 and M9
# carry a strap of each net every 12.5 um (run 13, at 25 um: 2.9% of drop
# on VSS by the east edge, 25 to 40 um from the nearest bump).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(V6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(V7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(V8)

# the banks' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name bank -macro -cells tcb_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $cut_pitch(V6)

# The SRAMs' supply pins run across them on M4. Over each SRAM the M5 and
# M6 straps are twice as dense as the core's, since an SRAM draws 4 mW
# through its own small area (run 13: 2.70% of drop on VDD at the
# descriptor SRAM with the core's straps alone).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch(V6)

pdngen

# Bumps sit on every fourth M9 strap of their net, counted from the east
# edge, where the return buses' output buffers draw most, 50 um apart along
# the strap, the VSS rows halfway between the VDD rows. A strap whose 16 um
# pad would cross the die's edge gets none. Each pad is given to the drop
# analysis as seven points on the strap under it.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set bumps [open $::env(REPORTS_DIR)/bumps.toml w]
foreach net {VDD VSS} first_row {25.0 50.0} {
  set straps {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x >= 8 && $x <= $width - 8} {
        lappend straps $x
      }
    }
  }
  set straps [lsort -real -decreasing -unique $straps]
  set points {}
  for { set index 0 } { $index < [llength $straps] } { incr index 4 } {
    set x [lindex $straps $index]
    for { set y $first_row } { $y < $height - 8 } { set y [expr {$y + 50}] } {
      for { set step -3 } { $step <= 3 } { incr step } {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + 2.5 * $step}]]
      }
    }
  }
  puts $bumps "sources.$net = \[[join $points {, }]\]"
}
close $bumps

save_stage
