source flow/common/stage.tcl
open_stage

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_slice { bus low high } {
  set names {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# groups share the interval in proportion to their size, in list order
proc pin_groups { edge from to groups } {
  set count 0
  foreach names $groups {
    incr count [llength $names]
  }
  set pitch [expr {double($to - $from) / $count}]
  foreach names $groups {
    set next [expr {$from + $pitch * [llength $names]}]
    set_io_pin_constraint -region "$edge:$from-$next" -pin_names $names -group -order
    set from $next
  }
}

# spine and group from the placed banks
set group_x 1e9
set spine_low 0
set spine_high 1e9
foreach bank [[ord::get_db_block] getInsts] {
  if { [[$bank getMaster] getName] != "tcb_bank" } {
    continue
  }
  set box [$bank getBBox]
  set group_x [expr {min($group_x, [ord::dbu_to_microns [$box xMin]])}]
  if { [$bank getOrient] == "MX" } {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# east edge, south to north: lanes 0 and 1, requests, lanes 2 and 3
set east_groups {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  if { $lane == 2 } {
    for { set port 0 } { $port < 4 } { incr port } {
      set names {}
      foreach field {valid ready lanes slot tag cp attr} {
        lappend names {*}[port_names "dom${port}_req_${field}*"]
      }
      lappend east_groups $names
    }
  }
  for { set port 0 } { $port < 4 } { incr port } {
    set names [list "dom${port}_ret_valid\[$lane\]"]
    lappend names {*}[bus_slice dom${port}_ret_tag [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend names {*}[bus_slice dom${port}_ret_data [expr {128 * $lane}] [expr {128 * $lane + 127}]]
    lappend east_groups $names
  }
}
pin_groups right [expr {$spine_low + 1}] [expr {$spine_high - 1}] $east_groups

# north edge, hull write port west of the group
set hull_groups {}
for { set word 0 } { $word < 4 } { incr word } {
  lappend hull_groups [bus_slice hs_data [expr {128 * $word}] [expr {128 * $word + 127}]]
}
lappend hull_groups [concat [port_names hs_mask*] [port_names hs_group*] [port_names hs_cp*] \
  [port_names hs_slot*] [port_names hs_ready] [port_names hs_valid]]
source flow/tcb/regions.tcl
lassign [region_box hull] hull_x0 hull_y0 hull_x1 hull_y1
pin_groups top [expr {$hull_x0 + 2}] [expr {$hull_x1 - 2}] $hull_groups

# south edge, each port group under its region
set pc_groups [list [bus_slice pc_wr_data 0 127] [bus_slice pc_rsp_data 0 127] \
  [concat [port_names pc_wr_valid] [port_names pc_wr_ready] [port_names pc_wr_slot*] [port_names pc_wr_half] \
    [port_names pc_rd_valid] [port_names pc_rd_ready] [port_names pc_rd_slot*] [port_names pc_rd_half] \
    [port_names pc_rsp_valid]] \
  [bus_slice pc_wr_data 128 255] [bus_slice pc_rsp_data 128 255]]
lassign [region_box pc] pc_x0 pc_y0 pc_x1 pc_y1
pin_groups bottom [expr {$pc_x0 + 2}] [expr {$pc_x1 - 2}] $pc_groups

set wave_pins {}
foreach prefix {wave_launch_valid wave_launch_ready wave_launch_slot* wave_launch_last wave_launch_empty
  wave_retire_valid wave_retire_ready wave_retire_slot*} {
  lappend wave_pins {*}[port_names $prefix]
}
lassign [region_box wave] wave_x0 wave_y0 wave_x1 wave_y1
pin_groups bottom [expr {$wave_x0 + 2}] [expr {$wave_x1 - 2}] [list $wave_pins]

set alloc_pins {}
foreach prefix {alloc_req_valid alloc_req_ready alloc_req_cps* alloc_req_attrs* alloc_rsp_valid alloc_rsp_slot*} {
  lappend alloc_pins {*}[port_names $prefix]
}
lassign [region_box alloc] alloc_x0 alloc_y0 alloc_x1 alloc_y1
pin_groups bottom [expr {$alloc_x0 + 2}] [expr {$alloc_x1 - 2}] [list $alloc_pins]

# southwest corner, clock entry first
set corner_pins [concat [port_names core_clk] [port_names reg_clk] [port_names core_rst_n] \
  [port_names reg_rst_n] [port_names test_mode] [port_names scan_en] [port_names scan_in*] \
  [port_names scan_out*] [port_names reg_req] [port_names reg_ack] [port_names reg_write] \
  [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_rdata*]]
pin_groups bottom 2 12 [list $corner_pins]

set constrained 0
foreach names [concat $east_groups $hull_groups $pc_groups [list $wave_pins $alloc_pins $corner_pins]] {
  incr constrained [llength $names]
}
set ports [llength [[ord::get_db_block] getBTerms]]
if { $constrained != $ports } {
  error "[expr {$ports - $constrained}] ports have no place in the pin order"
}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 2

save_stage
