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

  # placement regions, kept as block properties by the top's placement
  if { [info exists ::env(PICTURE_REGIONS)] } {
    set block [ord::get_db_block]
    foreach name {reg pc west wave alloc hull spine} {
      set property [odb::dbStringProperty_find $block region_$name]
      if { $property eq "NULL" } {
        continue
      }
      lassign [$property getValue] x0 y0 x1 y1
      gui::add_ruler $x0 $y0 $x1 $y0 "" "" 0
      gui::add_ruler $x1 $y0 $x1 $y1 "" "" 0
      gui::add_ruler $x1 $y1 $x0 $y1 $name "" 0
      gui::add_ruler $x0 $y1 $x0 $y0 "" "" 0
    }
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
