# Balancing of the top's trees below its clock taps.
#
# With its own trunk, the tree builder does not balance branches behind
# clock gates against the ungated ones (run 11: the hull path's gated
# registers 350 ps behind the reset synchronizers, 260 ps without them). Here
# the tree is walked from a root net down: a branch whose latest sink is
# earlier than the target by more than a threshold gets a chain of buffers
# at its input, as many as its gap needs, and the walk goes on below a
# branch that is already late enough somewhere. Sinks are the register and
# memory clock pins; buffers, inverters and clock gates are branches.
#
# The target is a high percentile of the sinks' arrivals before balancing,
# not their maximum, so that a few late sinks do not lift the whole tree, and
# it stays fixed over the rounds. A stage is counted at more than a buffer's
# usual delay, so that a round mostly falls short of the target rather than
# past it, and the next round adds what is missing. The stage count is
# rounded up from a third of a stage, so that a branch between the
# threshold and one stage early still gets one (run 21: a leaf 20 ps early
# got none and set the skew at 103.1 ps); it then passes the target by at
# most a third of a stage's count.

proc balance_pin_key { name } {
  string map {\\ ""} $name
}

# arrivals of every register and memory clock pin, by name
proc balance_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrivals [balance_pin_key [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc balance_is_branch { iterm } {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|CKINV|INV|HB)} $name] && $pin eq "A"} {
    return Y
  }
  if {[string match ICG* $name] && $pin eq "CLK"} {
    return GCLK
  }
  return ""
}

# The latest sink arrival below a net, or an empty string without sinks.
proc balance_latest { net arrivals } {
  set latest ""
  if {$net eq "NULL"} {
    return $latest
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [balance_is_branch $iterm]
    if {$output ne ""} {
      set below [[$iterm getInst] findITerm $output]
      set value [balance_latest [$below getNet] $arrivals]
    } else {
      set key [balance_pin_key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : ""}]
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}

# Inserts 'stages' buffers of 'master' ahead of the input pin 'iterm'.
proc balance_delay { iterm stages master } {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clock_balance_$::balance_count
    incr ::balance_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

# One walk: returns the number of buffers inserted.
proc balance_walk { net arrivals target threshold step master } {
  set added 0
  if {$net eq "NULL"} {
    return $added
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [balance_is_branch $iterm]
    if {$output eq ""} {
      continue
    }
    set below [[[$iterm getInst] findITerm $output] getNet]
    set latest [balance_latest $below $arrivals]
    if {$latest eq ""} {
      continue
    }
    set gap [expr {$target - $latest}]
    if {$gap > $threshold} {
      set stages [expr {int(floor(($gap + $step / 3.0) / $step))}]
      if {$stages > 0} {
        balance_delay $iterm $stages $master
        incr added $stages
        continue
      }
    }
    incr added [balance_walk $below $arrivals $target $threshold $step $master]
  }
  return $added
}

proc balance_spread { arrivals } {
  set values [lsort -real [dict values $arrivals]]
  set n [llength $values]
  list [lindex $values 0] [lindex $values [expr {int(0.5 * ($n - 1))}]] \
    [lindex $values [expr {int(0.98 * ($n - 1))}]] [lindex $values end]
}

# Balances the trees below 'roots' (nets), each to its own target; arrivals
# are read from the timer with the parasitics estimated again after each
# round, once for all the trees.
proc balance_tree { roots master rounds threshold step } {
  set ::balance_count [expr {[info exists ::balance_count] ? $::balance_count : 0}]
  set targets [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set all [balance_arrivals]
    set added 0
    foreach root $roots {
      # only the sinks below the root
      set arrivals [dict create]
      balance_collect $root $all arrivals
      if {[dict size $arrivals] == 0} {
        continue
      }
      lassign [balance_spread $arrivals] early median high late
      puts [format "clock balance round %d below %s: %d sinks, earliest %.1f, median %.1f, 98th percentile %.1f, latest %.1f ps" \
        $round [$root getName] [dict size $arrivals] $early $median $high $late]
      if {$round == 0} {
        dict set targets $root $high
      }
      incr added [balance_walk $root $arrivals [dict get $targets $root] $threshold $step $master]
    }
    puts "clock balance round $round: $added buffers"
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set all [balance_arrivals]
  foreach root $roots {
    set arrivals [dict create]
    balance_collect $root $all arrivals
    if {[dict size $arrivals] == 0} {
      continue
    }
    lassign [balance_spread $arrivals] early median high late
    puts [format "clock balance done below %s: %d sinks, earliest %.1f, median %.1f, 98th percentile %.1f, latest %.1f ps" \
      [$root getName] [dict size $arrivals] $early $median $high $late]
  }
}

proc balance_collect { net all varname } {
  upvar $varname arrivals
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [balance_is_branch $iterm]
    if {$output ne ""} {
      balance_collect [[[$iterm getInst] findITerm $output] getNet] $all arrivals
    } else {
      set key [balance_pin_key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $all $key]} {
        dict set arrivals $key [dict get $all $key]
      }
    }
  }
}

# The buffers and inverters of a clock's tree, from its port down through
# clock gates to the sinks, which timing repair would otherwise resize or
# buffer as data drivers. The hold does not keep gate cloning from copying
# them: the repairs that hold the tree also skip gate cloning.
proc clock_tree_cells { port } {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [balance_is_branch $iterm]
      if {$output eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {$output eq "Y"} {
        lappend cells $inst
      }
      lappend nets [[$inst findITerm $output] getNet]
    }
  }
  return $cells
}

# Holds the clock trees' buffers from timing repair; returns them for
# release_clock_tree.
proc hold_clock_tree { ports } {
  set held {}
  foreach port $ports {
    foreach inst [clock_tree_cells $port] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  puts "clock tree cells held from repair: [llength $held]"
  return $held
}

proc release_clock_tree { held } {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
