# Units by instance name, first match wins. The descriptor's output
# register and hs_ready feed only the hull and its port, so they stand in
# the hull's region. In the allocator's, the hull's word index multiplier
# joined them by its neighbours' votes, 140 um from the hull, and its path
# crossed that distance twice (-309.2 ps at placement).
set unit_patterns {
  reg      {u_control.u_reg_port.* u_reg_reset_sync.* u_core_reset_sync.* u_core_reset_reg_sync.*}
  hull     {u_hull.* u_control.u_desc.desc_entry* u_control.u_desc.hs_ready*}
  alloc    {u_control.u_alloc.* u_control.u_desc.* u_control.u_reg_file.*}
  wave     {u_control.u_wave.*}
  west     {u_control.u_base.*}
  pc       {u_pc.*}
  request0 {u_request0.*}
  request1 {u_request1.*}
  request2 {u_request2.*}
  request3 {u_request3.*}
  return0  {u_return0.*}
  return1  {u_return1.*}
  return2  {u_return2.*}
  return3  {u_return3.*}
  east     {g_east*}
  control  {u_control.*}
}

proc unit_of_name { name } {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $unit
      }
    }
  }
  return ""
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# Synthesis keeps the names of registers and clock gates only. Each other
# cell joins the unit that most of its neighbours belong to, its loads
# counted twice, in rounds outward from the named cells. Clock, reset and
# scan enable nets and nets of more than 40 pins are left out, since they
# join every unit.
proc assign_units { } {
  set block [ord::get_db_block]
  set units [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if { ![is_logic $inst] } {
      continue
    }
    set name [$inst getName]
    set unit ""
    if { [string first "." $name] >= 0 } {
      set unit [unit_of_name $name]
    }
    if { $unit ne "" } {
      dict set units $name $unit
    } else {
      lappend pending $inst
    }
  }

  for { set round 0 } { $round < 30 && [llength $pending] > 0 } { incr round } {
    set chosen {}
    set left {}
    foreach inst $pending {
      set votes [dict create]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set terms [$net getITerms]
        if { [llength $terms] > 40 } {
          continue
        }
        set weight [expr {[$term isOutputSignal] ? 2 : 1}]
        foreach other $terms {
          set other_name [[$other getInst] getName]
          if { [dict exists $units $other_name] } {
            dict incr votes [dict get $units $other_name] $weight
          }
        }
      }
      if { [dict size $votes] == 0 } {
        lappend left $inst
        continue
      }
      set best ""
      set best_votes 0
      foreach unit [lsort [dict keys $votes]] {
        if { [dict get $votes $unit] > $best_votes } {
          set best $unit
          set best_votes [dict get $votes $unit]
        }
      }
      lappend chosen [$inst getName] $best
    }
    if { [llength $chosen] == 0 } {
      break
    }
    foreach {name unit} $chosen {
      dict set units $name $unit
    }
    set pending $left
  }
  return $units
}

# Registers count at the scan flop's area, since the scan swap comes after
# the regions are drawn.
proc unit_areas { units } {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
  set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  set areas [dict create]
  dict for {name unit} $units {
    set master [[$block findInst $name] getMaster]
    if { [string match DFF* [$master getName]] || [string match SDF* [$master getName]] } {
      set area $scan_area
    } else {
      set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if { ![dict exists $areas $unit] } {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  }
  return $areas
}

# regions and the units that each holds
set region_units {
  reg   {reg}
  pc    {pc}
  alloc {alloc control}
  west  {west}
  wave  {wave}
  hull  {hull}
  spine {request0 request1 request2 request3 return0 return1 return2 return3 east}
}

proc region_area { areas region } {
  set total 0.0
  foreach unit [dict get $::region_units $region] {
    if { [dict exists $areas $unit] } {
      set total [expr {$total + [dict get $areas $unit]}]
    }
  }
  return [expr {$total * $::env(TOP_REGION_GROWTH) / $::env(TOP_REGION_DENSITY)}]
}

proc snap { value pitch } {
  return [expr {round($value / $pitch) * $pitch}]
}

# Region boxes in microns, from the placed banks and the units' cell areas.
# The south band holds the units whose ports are at the south edge, from
# the register corner eastwards. The wave counters stand between the west
# table, which their selects read, and the allocator, which reads their
# allocated flags. The allocator is nearest the hull path, which shares its
# descriptor table. Only the register port's own domain stays in the
# corner: the core side of the register block arbitrates the descriptor
# table with the allocator, and the crossing between them is asynchronous. The hull path stands at the
# north edge next to the spine, whose banks it writes. The request and
# return paths fill the spine between the bank columns.
proc plan_regions { areas } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]

  set group_x 1e9
  set spine_low 0
  set spine_high 1e9
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "tcb_bank" } {
      continue
    }
    set box [$inst getBBox]
    set group_x [expr {min($group_x, [ord::dbu_to_microns [$box xMin]])}]
    if { [$inst getOrient] eq "MX" } {
      set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    }
  }

  set gap $::env(TOP_REGION_GAP)
  set row 0.54
  set west_end [expr {$group_x - $gap}]
  set south_top [expr {$spine_low - $gap / 2}]
  set north_bottom [expr {$spine_high + $gap / 2}]
  set boxes [dict create]

  set side [expr {max(sqrt([region_area $areas reg]), $::env(TOP_REG_SIDE))}]
  dict set boxes reg [list $core_left $core_bottom [snap [expr {$core_left + $side}] 0.054] [snap [expr {$core_bottom + $side}] $row]]

  set x [expr {$core_left + $side + $gap}]
  set height [expr {$south_top - $core_bottom}]
  foreach region {pc west wave alloc} {
    set width [expr {[region_area $areas $region] / $height}]
    if { $region eq "pc" } {
      set width [expr {max($width, $::env(TOP_PC_WIDTH))}]
    }
    set width [snap $width 0.054]
    dict set boxes $region [list [snap $x 0.054] $core_bottom [snap [expr {$x + $width}] 0.054] [snap $south_top $row]]
    set x [expr {$x + $width + $gap}]
  }
  if { $x - $gap > $west_end } {
    error [format "the south band needs %.1f um, %.1f um are free" [expr {$x - $gap - $core_left}] [expr {$west_end - $core_left}]]
  }

  set height [expr {$core_top - $north_bottom}]
  set width [expr {[region_area $areas hull] / $height}]
  dict set boxes hull [list [snap [expr {$west_end - $width}] 0.054] [snap $north_bottom $row] [snap $west_end 0.054] $core_top]

  set spine [list [snap [expr {$group_x + $gap}] 0.054] [snap [expr {$spine_low + $gap / 2}] $row] $core_right [snap [expr {$spine_high - $gap / 2}] $row]]
  lassign $spine x0 y0 x1 y1
  set need [region_area $areas spine]
  set have [expr {($x1 - $x0) * ($y1 - $y0)}]
  if { $need > $have } {
    lset spine 0 [snap [expr {$x1 - $need / ($y1 - $y0)}] 0.054]
  }
  dict set boxes spine $spine
  return $boxes
}

proc create_regions { boxes } {
  set block [ord::get_db_block]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    puts [format "region %-6s %7.1f %7.1f %7.1f %7.1f" $name $x0 $y0 $x1 $y1]
  }
}

proc region_box { name } {
  set region [[ord::get_db_block] findRegion $name]
  if { $region eq "NULL" } {
    error "no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# fences for global placement, members found again after the scan swap
proc fence_units { units } {
  set block [ord::get_db_block]
  set members [dict create]
  dict for {name unit} $units {
    dict lappend members $unit $name
  }
  foreach {region region_members} $::region_units {
    set group [odb::dbGroup_create [$block findRegion $region] $region]
    set count 0
    foreach unit $region_members {
      if { ![dict exists $members $unit] } {
        continue
      }
      foreach name [dict get $members $unit] {
        $group addInst [$block findInst $name]
        incr count
      }
    }
    puts [format "region %-6s %6d cells" $region $count]
  }
}

# The detailed placer keeps every cell outside a group out of its region, so
# the fences go once global placement has spread the units, and the repair
# and clock buffers can then stand beside their loads. The boxes stay as
# block properties for the floorplan check and the pictures.
proc release_fences { } {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    set name [$region getName]
    set box [region_box $name]
    set property [odb::dbStringProperty_find $block region_$name]
    if { $property eq "NULL" } {
      odb::dbStringProperty_create $block region_$name $box
    } else {
      $property setValue $box
    }
    odb::dbRegion_destroy $region
  }
}
