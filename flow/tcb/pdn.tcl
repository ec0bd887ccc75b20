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
# carry a strap of each net every 10 um, 1.92 um wide, within the deck's
# 2 um (run 13, 1.6 um every 25 um: 2.70% of drop on VDD, 2.90% on VSS).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 3.08 -pitch 10.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 3.08 -pitch 10.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(V6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(V7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(V8)

# the banks' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name bank -macro -cells tcb_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $cut_pitch(V6)

# The SRAMs' supply pins run across them on M4. Over each SRAM the M5 to
# M7 straps are twice as dense as the core's, since an SRAM draws 4 mW
# through its own small area (run 13: 2.70% of drop on VDD at the
# descriptor SRAM with the core's straps alone).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch(V6)
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $cut_pitch(V7)

pdngen

# Bumps sit 50 um apart on every fifth M9 strap of their net, each VSS
# column on the strap west of a VDD column, the VSS rows halfway between the
# VDD rows. One VDD column runs over the SRAMs by the spine's west end, each
# of which draws 4 mW from its own small area. A strap whose 16 um pad
# would cross the die's edge gets none. Each pad is given to the drop
# analysis as seven points on the strap under it.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set sram [[$block findInst u_control.u_desc.u_sram.u_ram] getBBox]
set anchor [ord::dbu_to_microns [expr {([$sram xMin] + [$sram xMax]) / 2}]]
set bumps [open $::env(REPORTS_DIR)/bumps.toml w]
foreach net {VDD VSS} first_row {25.0 50.0} {
  set straps {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]

  # the VDD strap nearest the SRAMs, or the VSS strap just west of it
  set first 0
  foreach x $straps {
    if {$net eq "VDD" && abs($x - $anchor) < abs([lindex $straps $first] - $anchor)} {
      set first [lsearch -exact $straps $x]
    }
    if {$net eq "VSS" && $x < $anchor} {
      set first [lsearch -exact $straps $x]
    }
  }
  if {$net eq "VDD"} {
    set anchor [lindex $straps $first]
  }

  set points {}
  for { set index [expr {$first % 5}] } { $index < [llength $straps] } { incr index 5 } {
    set x [lindex $straps $index]
    if {$x < 8 || $x > $width - 8} {
      continue
    }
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
