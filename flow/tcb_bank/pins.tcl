source flow/common/stage.tcl
open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set side [ord::dbu_to_microns [$die xMax]]

# South edge, west to east. The write port faces the hull write path west
# of the bank group, then the four domain ports in order, so that the top
# routes each port's requests and returns within one stretch of the spine.
# Reset and scan sit beside the clock, which takes the middle of the edge.
set west_pins {}
set east_pins {}
foreach pattern {wr_valid wr_row[*] wr_sub[*] wr_data[*]} {
  lappend west_pins {*}[get_ports $pattern]
}
foreach domain {0 1 2 3} {
  set pins {}
  foreach pattern [list req${domain}_valid req${domain}_row\[*\] req${domain}_sub\[*\] req${domain}_tag\[*\] \
      req${domain}_credit ret${domain}_valid ret${domain}_tag\[*\] ret${domain}_data\[*\]] {
    lappend pins {*}[get_ports $pattern]
  }
  if {$domain < 2} {
    lappend west_pins {*}$pins
  } else {
    lappend east_pins {*}$pins
  }
}
foreach pattern {scan_in[*] scan_out[*] scan_en core_rst} {
  lappend west_pins {*}[get_ports $pattern]
}

set placed [concat $west_pins $east_pins [get_ports core_clk]]
if {[llength $placed] != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - [llength $placed]}] ports have no place in the pin order"
}

# pins on M5 tracks, spread evenly over each half of the edge
set pitch 0.048
set offset 0.012
set edge_margin 2.0
set middle [expr {$offset + round(($side / 2 - $offset) / $pitch) * $pitch}]

proc spread {pins from to} {
  global pitch offset
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "pins closer than two M5 tracks"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name [get_full_name $pin] -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
    incr index
  }
}

place_pin -pin_name core_clk -layer M5 -location [list $middle 0.12] -pin_size {0.024 0.24}
spread $west_pins $edge_margin [expr {$middle - $pitch}]
spread $east_pins [expr {$middle + $pitch}] [expr {$side - $edge_margin}]

save_stage
