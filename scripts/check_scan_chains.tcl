read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# a lockup latch, open while its clock is low, between two clock branches
proc is_lockup {inst} {
  regexp {^DLL} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next stops on a chain: scan inputs of flops and blocks, and output
# ports, reached through repeaters, with the inverters passed on the way
proc scan_loads {net inversions} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend found {*}[scan_loads [output_net $inst] $inversions]
    } elseif {[is_inverter $inst]} {
      lappend found {*}[scan_loads [output_net $inst] [expr {$inversions + 1}]]
    } elseif {[is_lockup $inst] && $pin eq "D"} {
      incr ::lockups
      lappend found {*}[scan_loads [output_net $inst] $inversions]
    } elseif {$pin eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block "[$inst getName] $index" $inversions]
    }
  }
  return $found
}

# the input port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "through [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  return none
}

set table [open $::env(SCAN_TABLE) w]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
  }
}
puts $table "flops\t[llength $scan_flops]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [string match *clk $pin]} {
        puts $table "block_clock\t[$inst getName]\t$pin\t[clock_source $iterm]"
      }
    }
  }
}

# A net that has a port's name but is not the port's net is written as the
# port itself, so the netlist gets a second driver on the port.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    puts $table "alias\t[$net getName]\t[join $drivers { }]"
  }
}

set visited [dict create]
set ::lockups 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  while 1 {
    set loads [scan_loads $net 0]
    if {$net eq "NULL"} {
      puts $table "broken\t$chain\tno net"
      break
    }
    if {[llength $loads] != 1} {
      puts $table "broken\t$chain\t[llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind name inversions
    if {$kind eq "port"} {
      puts $table "end\t$chain\t$inversions\t$name"
      break
    }
    if {[dict exists $visited $name]} {
      puts $table "broken\t$chain\tloop at $name"
      break
    }
    dict set visited $name 1
    if {$kind eq "block"} {
      lassign $name inst index
      puts $table "block\t$chain\t$inversions\t$inst\t$index\t[[[$block findInst $inst] getMaster] getName]"
      set net [[[$block findInst $inst] findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    set flop [$block findInst $name]
    puts $table "flop\t$chain\t$inversions\t$name\t[clock_source [$flop findITerm CLK]]"
    set net [[$flop findITerm QN] getNet]
  }
}

foreach inst $scan_flops {
  if {![dict exists $visited [$inst getName]]} {
    puts $table "unchained\t[$inst getName]"
  }
}
puts $table "lockups\t$::lockups"
puts $table "done"
close $table
