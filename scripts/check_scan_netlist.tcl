read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# The simulated netlist keeps only what the chosen scan outputs depend on in
# shift. The functional logic is left out, because scan_en selects SI at
# every flop. A flop's D and a clock gate's ENA are left undriven, so a flop
# that does not see scan_en high loads X.
proc shift_pins {inst} {
  if {[$inst findITerm SI] ne "NULL"} {
    return {SI SE CLK}
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return {CLK SE}
  }
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && (![$master isBlock] || [regexp {^(scan_|.*clk$)} $name])} {
      lappend pins $name
    }
  }
  return $pins
}

set nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]
      && ($::env(SCAN_OUTPUTS) eq "all" || $chain in $::env(SCAN_OUTPUTS))} {
    lappend nets [$bterm getNet]
  }
}

set keep [dict create]
while {[llength $nets]} {
  set pending {}
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $keep [$inst getName]]} {
        dict set keep [$inst getName] 1
        lappend pending $inst
      }
    }
  }
  set nets {}
  foreach inst $pending {
    foreach pin [shift_pins $inst] {
      lappend nets [[$inst findITerm $pin] getNet]
    }
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
puts "kept [dict size $keep] instances"
