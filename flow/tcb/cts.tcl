source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/tcb/clock_balance.tcl
open_stage

# Clock wires at the tree stage: the trunk and the upper tree route on M6
# and M7, the trunk on a wide rule (twice the minimum width up to run 21,
# three times from run 22). On the routed top of run 20,
# the platform's M5 figure put the top's register clock pins 117.5 ps late
# on average (sd 12.7 ps) against extraction, M6's 40.2 ps (sd 11.4 ps), and
# 6 ohm/um with 0.19 fF/um 17.7 ps (sd 13.9 ps), the trunk's end 26 ps late.
set_wire_rc -clock -resistance 0.006 -capacitance 0.19

set block [ord::get_db_block]
set db [ord::get_db]

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc add_buffer { name master x y input } {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# banks and their clock pins
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tcb_bank" } {
    lappend banks $inst
  }
}
set group_x 1e9
set spine_low 0
set spine_high 1e9
foreach bank $banks {
  set box [$bank getBBox]
  set group_x [expr {min($group_x, [ord::dbu_to_microns [$box xMin]])}]
  if { [$bank getOrient] == "MX" } {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
set spine_y [expr {($spine_low + $spine_high) / 2}]
set channel_x [expr {$group_x + ($east_edge - $group_x) / 2}]

# the SRAMs' clock pins leave the tree build, as in the bank
source flow/common/sram_clocks.tcl
source flow/common/clock_gates.tcl
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins [detach_sram_clocks]

# The trunk: core_clk enters at the southwest corner and runs north to the
# spine's height, then east through the empty middle of the west part and
# along the spine to the channel between the bank columns. Its repeaters
# are SLVT BUFx12f every 90 um, and its wires take a rule of three times
# the minimum width and twice the spacing on M6 and M7, since an LVT trunk on the default rule
# needs about 370 ps to the far bank's pin against 340 ps.
set trunk_cell BUFx12f_ASAP7_75t_SL
set corners [list {8 8} [list 8 $spine_y] [list $channel_x $spine_y]]
set points {}
set travelled 0
set next_at 0
for { set index 1 } { $index < [llength $corners] } { incr index } {
  lassign [lindex $corners [expr {$index - 1}]] x0 y0
  lassign [lindex $corners $index] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while { $next_at <= $travelled + $length } {
    set share [expr {($next_at - $travelled) / $length}]
    lappend points [list $next_at [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set next_at [expr {$next_at + 90.0}]
  }
  set travelled [expr {$travelled + $length}]
}

set sinks [$clock_net getITerms]
set net $clock_net
set index 0
set trunk_nets {}
foreach point $points {
  lassign $point distance x y
  set net [add_buffer clock_trunk_$index $trunk_cell $x $y $net]
  lappend trunk_nets [list $distance $x $y $net]
  incr index
}

# Each tile of tap_pitch um with core_clk sinks gets a tap at their centroid,
# fed from the nearest trunk repeater by a chain of trunk cells every 90 um,
# and the tree builder builds one tree a tap. A single tap for the whole west
# part gave a tree of 17,908 sinks whose upper levels took ten buffers of
# about 33 ps each across the west part (run 20, extracted: 226 ps at the
# tap, 556 ps at the tree's fourth level); one tap a region still left the
# spine's 332 um and the wave counters' 137 um to the tree builder.
set tap_pitch 90.0
set tile_sinks [dict create]
foreach sink $sinks {
  set inst [$sink getInst]
  if { [[$inst getMaster] getName] == "tcb_bank" } {
    continue
  }
  lassign [centre $inst] x y
  set key [list [expr {int([ord::dbu_to_microns $x] / $tap_pitch)}] [expr {int([ord::dbu_to_microns $y] / $tap_pitch)}]]
  dict lappend tile_sinks $key $sink
}

set tap_nets [dict create]
dict for {key members} $tile_sinks {
  set xs 0.0
  set ys 0.0
  foreach sink $members {
    lassign [centre [$sink getInst]] x y
    set xs [expr {$xs + [ord::dbu_to_microns $x]}]
    set ys [expr {$ys + [ord::dbu_to_microns $y]}]
  }
  set cx [expr {$xs / [llength $members]}]
  set cy [expr {$ys / [llength $members]}]
  set feed [lindex $trunk_nets 0]
  foreach entry $trunk_nets {
    lassign $entry d ex ey
    lassign $feed fd fx fy
    if { abs($ex - $cx) + abs($ey - $cy) < abs($fx - $cx) + abs($fy - $cy) } {
      set feed $entry
    }
  }
  lassign $feed fd fx fy feed_net
  set length [expr {abs($cx - $fx) + abs($cy - $fy)}]
  set name [join $key _]
  # The first stage stands beside the trunk's repeater, so that the trunk
  # sees one input pin for each tile and not the feed's wire (with the feeds'
  # wires on the trunk's repeaters, the banks' pins came 105 ps later at the
  # tree stage than with one tap).
  set feed_net [add_buffer clock_feed_${name}_0 $trunk_cell [expr {$fx + 2}] $fy $feed_net]
  set stages [expr {int($length / 90.0)}]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set share [expr {90.0 * $stage / $length}]
    set sx [expr {$fx + ($cx - $fx) * $share}]
    set sy [expr {$fy + ($cy - $fy) * $share}]
    set feed_net [add_buffer clock_feed_${name}_$stage $trunk_cell $sx $sy $feed_net]
  }
  set tap_net [add_buffer clock_tap_$name $trunk_cell $cx $cy $feed_net]
  dict set tap_nets $name $tap_net
  foreach sink $members {
    $sink connect $tap_net
  }
}
puts "clock taps: [dict size $tap_nets] tiles of $tap_pitch um"

# At the channel the trunk feeds one buffer a bank, halfway to its clock pin.
set bank_root [add_buffer clock_banks $trunk_cell $channel_x $spine_y $net]
foreach sink $sinks {
  set inst [$sink getInst]
  if { [[$inst getMaster] getName] == "tcb_bank" } {
    lassign [centre $inst] bx by
    set pin_box [$sink getBBox]
    set px [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set py [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set bank_net [add_buffer clock_[$inst getName] $trunk_cell \
      [expr {($channel_x + $px) / 2}] [expr {($spine_y + $py) / 2}] $bank_root]
    $sink connect $bank_net
  }
}

# The trunk's wires are three times the minimum width of M6 and M7 (32
# nm): the kit's deck bars widths that are even multiples of it (M6.W.3
# and M7.W.3), and run 21's trunk at twice the width gave 28 and 7 such
# markers on the 570 windows that the sign-off's DRC ran on.
create_ndr -name clock_trunk -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if { [string match clock_trunk_* [$net getName]] || [string match clock_u_bank* [$net getName]]
       || [string match clock_feed_* [$net getName]]
       || [$net getName] eq "clock_banks" || [$net getName] eq [$clock_net getName] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Clock gates that drive more than 64 flops are cloned, one clone for each
# 64 flops, each taking a strip of its flops ordered by x, so that each gate
# stands close to its registers in the tree. A gate above a deep tree of its
# own sees its clock well before its registers, and its enable loses that
# much of the period (run 12: the hull's input gate of 530 registers missed
# its enable's setup by 98 ps after repair, and by 36 ps once cloned).
clone_clock_gates 64

# The tree is built for the logic branch, every net behind a clock gate and
# the register clock. Unlisted nets would get no tree.
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
dict for {tile net} $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
detailed_placement
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers 3] \
  -sink_clustering_enable \
  -repair_clock_nets

attach_sram_clocks $sram_pins

# The tree builder gives its root nets a rule of double spacing. With the
# clock's upper nets held to M6 and M7, the rule left the two-pin net between
# a clock gate and its first buffer unroutable (run 20: 474 overflows at the
# hull's address gate), so only the trunk keeps a rule.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [string match CTS_NDR* [$rule getName]] } {
    $net setNonDefaultRule NULL
  }
}

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
detailed_placement

# The clones share their gate's enable and test enable nets, which then pass
# the placement's fanout limit. They are buffered here, where the estimate
# covers the new nets and the repairs below judge them.
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
estimate_parasitics -placement
set held [hold_clock_tree {core_clk reg_clk}]
repair_design
release_clock_tree $held
detailed_placement
estimate_parasitics -placement

# Below each tap, late-enough branches are left alone and early ones get
# buffer chains at their inputs (flow/tcb/clock_balance.tcl): four rounds,
# branches more than 15 ps early (25 ps in run 21, which left a leaf of
# eight registers 20 ps early), a stage counted at 30 ps.
balance_tree [dict values $tap_nets] BUFx4_ASAP7_75t_L 4 15 30

# A bank's registers see its pin's arrival plus the bank's own mean
# insertion, which its final run wrote beside its views.
proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set bank_clock_pins [get_pins u_bank*/core_clk]
set source [open $::env(BANK_INSERTION)]
set bank_inside [string trim [read $source]]
close $source

proc branch_mean { branch all } {
  global tap_nets bank_clock_pins bank_inside
  if { $branch eq "banks" } {
    return [expr {[mean_arrival $bank_clock_pins] + $bank_inside}]
  }
  set arrivals [dict create]
  balance_collect [dict get $tap_nets $branch] $all arrivals
  set values [dict values $arrivals]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Every branch earlier than the latest one gets BUFx4 stages ahead of its
# tap, as many as its gap needs at a stage's delay, all branches at once,
# in up to three rounds with the parasitics estimated again between them. A
# stage is first counted at 30 ps, then at what the branch's last stages
# gave.
set branches [concat [dict keys $tap_nets] banks]
proc branch_driver { branch } {
  return [[ord::get_db_block] findInst [expr {$branch eq "banks" ? "clock_banks" : "clock_tap_$branch"}]]
}
proc branch_means { branches } {
  set means [dict create]
  set all [balance_arrivals]
  foreach branch $branches {
    dict set means $branch [branch_mean $branch $all]
  }
  return $means
}
set means [branch_means $branches]
dict for {branch mean} $means {
  puts [format "mean insertion of %s: %.1f ps" $branch $mean]
}
# The target is the banks' mean, and the banks are never delayed: their
# clock pins have a budget of their own (340 ps). With the bank's clock
# gate clones its mean insertion fell, the banks' branch (570.4 ps at the
# tree stage) came below the latest tap's (593.0 ps), and the stage that a
# target at the latest branch put ahead of the banks made their pins about
# 31 ps later (a first attempt at run 22, stopped in detailed routing).
# Taps later than the banks stay as they are.
set target [dict get $means banks]
puts [format "branch target %.1f ps, the banks' mean (latest branch %.1f ps)" $target [tcl::mathfunc::max {*}[dict values $means]]]
set steps [dict create]
set added [dict create]
set pending [dict create]
foreach branch $branches {
  dict set steps $branch 30.0
  dict set added $branch 0
}
for { set round 0 } { $round < 3 } { incr round } {
  set inserted 0
  foreach branch $branches {
    set gap [expr {$target - [dict get $means $branch]}]
    set stages [expr {int(floor(($gap + [dict get $steps $branch] / 2) / [dict get $steps $branch]))}]
    if { $gap <= 10 || $stages < 1 } {
      continue
    }
    set driver [branch_driver $branch]
    lassign [centre $driver] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set count [dict get $added $branch]
      set input [[$driver findITerm A] getNet]
      set delayed [add_buffer [$driver getName]_delay_$count BUFx4_ASAP7_75t_L [expr {$x - 0.6 * ($count + 1)}] $y $input]
      [$driver findITerm A] connect $delayed
      dict incr added $branch
      incr inserted
    }
    dict set pending $branch [list $gap $stages]
  }
  puts "branch balance round $round: $inserted stages"
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
  set new_means [branch_means $branches]
  dict for {branch entry} $pending {
    lassign $entry gap stages
    set moved [expr {[dict get $new_means $branch] - [dict get $means $branch]}]
    if { $moved > 5 } {
      dict set steps $branch [expr {$moved / $stages}]
    }
  }
  set pending [dict create]
  set means $new_means
}
dict for {branch mean} $means {
  puts [format "%d delay stages ahead of %s, %.1f ps short of %.1f ps" [dict get $added $branch] $branch [expr {$target - $mean}] $target]
}
detailed_placement
estimate_parasitics -placement
# Setup is repaired to the tree stage's margin, which keeps what routing may
# take; hold to its own margin at every loaded corner. Gate cloning is off:
# it copies a held clock tree buffer all the same, and the copy, fed from
# the buffer's input, skips the stages below it.
set held [hold_clock_tree {core_clk reg_clk}]
repair_timing -setup -setup_margin $setup_margin(cts) -skip_gate_cloning -verbose
# Hold is repaired with the kit's hold buffers (HB1xp67 to HB4xp67, LVT and
# RVT) as well, which the platform's don't-use list bars with every other
# xp67 cell. Nearly all of the top's hold misses are on input ports, whose
# buffers crowd the pins (run 12: 14,129 BUFx2, up to 540 in one 10 um
# square by the north edge); HB4xp67 gives about twice the delay of BUFx2
# for its area. They are barred again after the repair.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(cts) -max_buffer_percent 50 -verbose
set_dont_use $hold_cells
release_clock_tree $held
detailed_placement
global_connect

check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end

save_stage
