# The top's chains, ordered by clock branch, with a lockup latch where a
# chain passes from one branch to another.
#
# The top's tree spreads its registers' clocks over a few hundred ps between
# branches (runs 11 and 12), and chains that linked flops by distance alone
# crossed branches at every few flops, so shift paths needed thousands of
# hold buffers. Here the flops of one clock net (one clock gate's, or the
# ungated net's) stay together on a chain, and where a chain leaves one net
# for another a latch that is open while the clock is low (DLLx1) holds the
# launching flop's bit for half a period. The next branch may then take its
# edge up to half a period after the launching one without a hold miss.
#
# The scan input of the first flop of each new branch is fed by the latch;
# the latch's clock is the launching flop's own clock net, so it sits on the
# same branch of the tree as the flop it follows.

set ::lockup_master DLLx1_ASAP7_75t_L
set ::scan_lockups 0

proc scan_point { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest first from (x, y) through the entries {inst x y}; returns the
# ordered entries.
proc nearest_order { entries x y } {
  set ordered {}
  while {[llength $entries]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend ordered $entry
    lassign $entry inst x y
  }
  return $ordered
}

# Removes the RTL's tie on a scan output and the buffers behind it, as
# stitch_chains does, and returns nothing.
proc scan_untie_output { output } {
  set tied [$output getNet]
  $output disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set driver [$tied getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
}

proc stitch_by_branch { flops inputs outputs } {

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::lockup_master]
  if {$master eq "NULL"} {
    error "no master $::lockup_master"
  }
  set chains [llength $inputs]

  # flops by clock net
  set groups [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "[$flop getName] has no clock net"
    }
    lassign [scan_point $flop] x y
    dict lappend groups [$net getName] [list $flop $x $y]
  }

  # Groups by the x of their centre, split into chains of equal length; the
  # group at a boundary is split by x.
  set centred {}
  dict for {name members} $groups {
    set sx 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
    }
    lappend centred [list $name [expr {$sx / [llength $members]}]]
  }
  set centred [lsort -integer -index 1 $centred]
  set total [llength $flops]
  set size [expr {int(ceil($total / double($chains)))}]
  set parts {}
  set current [dict create]
  set count 0
  foreach entry $centred {
    set members [lsort -integer -index 1 [dict get $groups [lindex $entry 0]]]
    while {[llength $members]} {
      set room [expr {$size - $count}]
      set take [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
      dict set current [lindex $entry 0] $take
      incr count [llength $take]
      if {$count >= $size} {
        lappend parts $current
        set current [dict create]
        set count 0
      }
    }
  }
  if {$count} {
    lappend parts $current
  }
  if {[llength $parts] != $chains} {
    error "[llength $parts] parts for $chains chains"
  }

  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part [lindex $parts $chain]
    set input [$block findBTerm [lindex $inputs $chain]]
    set output [$block findBTerm [lindex $outputs $chain]]
    lassign [scan_point $input] x y

    # Branches nearest first by their centre, and each branch's flops
    # nearest first from where the chain stands.
    set centres [dict create]
    dict for {name members} $part {
      set sx 0
      set sy 0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      set n [llength $members]
      dict set centres $name [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set order {}
    while {[dict size $part]} {
      set best {}
      set best_distance Inf
      dict for {name members} $part {
        lassign [dict get $centres $name] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      foreach entry [nearest_order [dict get $part $best] $x $y] {
        lappend order [list {*}$entry $best]
      }
      set part [dict remove $part $best]
      lassign [lindex $order end] inst x y
    }

    # A chain must not end on a synchronizer's first stage: such a flop
    # moves to the chain's start.
    while {[string match *sync.meta* [[lindex $order end 0] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [$input getNet]
    set previous_group {}
    set previous_flop NULL
    foreach entry $order {
      lassign $entry flop fx fy group
      if {$previous_flop ne "NULL" && $group ne $previous_group} {
        set name scan_lockup_$::scan_lockups
        incr ::scan_lockups
        incr latches
        set latch [odb::dbInst_create $block $master $name]
        lassign [scan_point $previous_flop] lx ly
        $latch setLocation [expr {$lx - [[$latch getBBox] getDX] / 2}] [expr {$ly - [[$latch getBBox] getDY] / 2}]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
      set previous_group $group
      set previous_flop $flop
    }

    scan_untie_output $output
    $output connect $previous
    puts "scan chain [lindex $inputs $chain]: [llength $order] flops"
  }
  puts "scan lockup latches on [join $inputs { }]: $latches"
}
