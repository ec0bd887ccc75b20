# usage: PICTURE_DB=... PICTURE_PNG=... PICTURE_RESOLUTION=... [PICTURE_ROUTING=1] openroad -exit scripts/layout_picture.tcl
read_db $::env(PICTURE_DB)

set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::fit
  if { [info exists ::env(PICTURE_ROUTING)] } {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
