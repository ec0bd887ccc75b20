# Sorts the detailed router's violations by what lies under them.
#
# Reads a router report (detailed_route -output_drc) and the database that
# it was written for. Each violation is counted once per location and pair
# of sources (the router gives an end-of-line conflict up to three boxes).
# A violation lies "on a cell" when one of its nets has a pin on a cell
# whose outline holds the violation, give or take 40 nm across the row; the
# cells' masters are then counted against their instances in the window. A
# supply net's pins are not looked at: it is only marked. Violations that
# name a clock net are counted apart as well, and the places by tile, with
# the cells of the tile that holds the most.
#
# Environment: STAGE_INPUT (the routed database), ROUTE_DRC (the report),
# CLIP_WINDOW ("x0 y0 x1 y1" in um, the cells counted), VIOLATIONS_OUT (the
# summary written).
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLIP_WINDOW) x0 y0 x1 y1

proc short_name { master } {
  return [regsub {_ASAP7_75t_.*} [$master getName] {}]
}

array set instances {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    continue
  }
  set name [short_name [$inst getMaster]]
  if {![info exists instances($name)]} {
    set instances($name) 0
  }
  incr instances($name)
}

set report [open $::env(ROUTE_DRC)]
set type ""
set sources {}
set parsed 0
set unknown 0
array set seen {}
array set by_type {}
array set by_master {}
array set by_pins {}
array set by_clock {}
array set by_tile {}
set clocked 0
while {[gets $report line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match "violation type:*" $line]} {
    set type [string trim [string range $line 15 end]]
    continue
  }
  if {[string match "srcs:*" $line]} {
    # split on blanks, not as a Tcl list, which would drop the backslashes
    # of escaped names
    set sources [regexp -all -inline {\S+} [string range $line 5 end]]
    continue
  }
  if {![regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)} \
          $line -> ax ay bx by layer]} {
    incr unknown
    puts "unparsed: $line"
    continue
  }
  set x [expr {int(($ax + $bx) / 2 * $dbu)}]
  set y [expr {int(($ay + $by) / 2 * $dbu)}]
  set key "$sources [expr {$x / 20}] [expr {$y / 20}]"
  if {[info exists seen($key)]} {
    continue
  }
  set seen($key) 1
  incr parsed
  set tile "[expr {int($x / $dbu / 50) * 50}] [expr {int($y / $dbu / 62) * 62}]"
  if {![info exists by_tile($tile)]} {
    set by_tile($tile) 0
  }
  incr by_tile($tile)

  set cells {}
  set pins {}
  set supply 0
  set clock 0
  foreach source $sources {
    if {![string match "net:*" $source]} {
      continue
    }
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      continue
    }
    # a supply net reaches every cell by its rails, so its pins say nothing
    # of where the violation lies
    if {[$net getSigType] in {POWER GROUND}} {
      set supply 1
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      if {$x >= [$box xMin] - 40 && $x <= [$box xMax] + 40 && $y >= [$box yMin] && $y <= [$box yMax]} {
        set master [short_name [[$term getInst] getMaster]]
        lappend cells $master
        lappend pins "$master.[[$term getMTerm] getName]"
      }
    }
  }
  set cells [lsort -unique $cells]
  set where [expr {[llength $cells] > 0 ? "on a cell" : "elsewhere"}]
  if {$supply} {
    append where ", with a supply net"
  }
  set k "$type $layer $where"
  if {![info exists by_type($k)]} {
    set by_type($k) 0
  }
  incr by_type($k)
  if {$clock} {
    set k "$type $layer"
    if {![info exists by_clock($k)]} {
      set by_clock($k) 0
    }
    incr by_clock($k)
    incr clocked
  }
  foreach cell $cells {
    if {![info exists by_master($cell)]} {
      set by_master($cell) 0
    }
    incr by_master($cell)
  }
  if {[llength $pins] > 0} {
    set k "$type [lsort -unique $pins]"
    if {![info exists by_pins($k)]} {
      set by_pins($k) 0
    }
    incr by_pins($k)
  }
}
close $report
if {$unknown > 0 || $parsed == 0} {
  error "route violations: $unknown unparsed lines, $parsed violations read"
}

proc ranked { name limit } {
  upvar $name table
  set rows {}
  foreach k [array names table] {
    lappend rows [list $k $table($k)]
  }
  return [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$limit - 1}]]
}

set out [open $::env(VIOLATIONS_OUT) w]
puts $out "violations, each location once: $parsed"
puts $out "\nby rule, layer and place:"
foreach row [ranked by_type 30] {
  puts $out [format "  %-50s %6d" [lindex $row 0] [lindex $row 1]]
}
puts $out "\nnaming a clock net: $clocked, by rule and layer:"
foreach row [ranked by_clock 12] {
  puts $out [format "  %-50s %6d" [lindex $row 0] [lindex $row 1]]
}
puts $out "\nby master under the violation (violations, instances in the window, per instance):"
foreach row [ranked by_master 30] {
  lassign $row master count
  set total [expr {[info exists instances($master)] ? $instances($master) : 0}]
  set rate [expr {$total > 0 ? double($count) / $total : 0}]
  puts $out [format "  %-14s %6d %6d %6.2f" $master $count $total $rate]
}
puts $out "\nby the pins under the violation:"
foreach row [ranked by_pins 30] {
  puts $out [format "  %-60s %6d" [lindex $row 0] [lindex $row 1]]
}
puts $out "\nby tile of 50 by 62 um (x, y of its lower left corner):"
set tiles [ranked by_tile 8]
foreach row $tiles {
  puts $out [format "  %-20s %6d" [lindex $row 0] [lindex $row 1]]
}
# the cells of the tile with the most violations
lassign [lindex $tiles 0 0] tx ty
array set in_tile {}
set tile_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $tx || $x >= $tx + 50 || $y < $ty || $y >= $ty + 62} {
    continue
  }
  set name [short_name [$inst getMaster]]
  if {![info exists in_tile($name)]} {
    set in_tile($name) 0
  }
  incr in_tile($name)
  incr tile_cells
}
puts $out "\ncells in the tile $tx $ty: $tile_cells, the commonest:"
foreach row [ranked in_tile 10] {
  puts $out [format "  %-14s %6d" [lindex $row 0] [lindex $row 1]]
}
close $out
puts [read [open $::env(VIOLATIONS_OUT)]]
