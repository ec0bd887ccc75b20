# usage: PLATFORM_DIR=... LEVEL=top CLOCK_LAYERS=... PICTURE_DB=... PICTURE_PNG=... PICTURE_RESOLUTION=... openroad -exit scripts/congestion_picture.tcl
source $::env(PLATFORM_DIR)/platform.tcl
read_libraries slow [list build/tcb_bank/views/tcb_bank_slow.lib build/platform/asap7/lib/NLDM/fakeram_256x128.lib build/platform/asap7/lib/NLDM/fakeram7_128x64.lib]
read_db $::env(PICTURE_DB)
apply_platform
apply_routing_layers
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_LAYERS)
}
global_route

set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
