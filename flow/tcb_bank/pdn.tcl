source flow/common/stage.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the bank's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer($level)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins run across them on M4. M5 straps over each SRAM,
# at the pitch of the core's, take them up to the M6 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R180 MX} -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The SRAM grid's M5 straps end on the north edge, where pdngen adds them to
# the supply pins. Only the M6 straps are the bank's supply pins, so each pin
# is made again from its M6 shapes alone.
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer($level)]
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin $pin_layer {*}$shape
      }
      $bpin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
