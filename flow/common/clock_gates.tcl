# Clock gates that drive more than 'limit' registers are cloned, one clone
# for each 'limit' registers, each clone taking a strip of the registers
# ordered by x and standing at their centre, so that each gate stands close
# to its registers in the tree. The clones share the gate's clock, enable
# and test enable. Returns the number of clones.
proc clone_clock_gates { limit } {
  set block [ord::get_db_block]
  set gate_limit $limit
  set clones 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
      if { [$term isInputSignal] || [[$term getMTerm] getName] == "CLK" } {
        if { [$term getInst] ne $inst } {
          lassign [centre [$term getInst]] sx sy
          lappend sinks [list $term $sx $sy]
        }
      }
    }
    set count [llength $sinks]
    if { $count <= $gate_limit } {
      continue
    }
    set groups [expr {int(ceil($count / double($gate_limit)))}]
    set size [expr {int(ceil($count / double($groups)))}]
    set sinks [lsort -integer -index 1 $sinks]
    for { set group 1 } { $group < $groups } { incr group } {
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$inst getName]_clone_$group
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      [$clone findITerm GCLK] connect $net
      set xs 0
      set ys 0
      foreach member $members {
        lassign $member term sx sy
        $term connect $net
        set xs [expr {$xs + $sx}]
        set ys [expr {$ys + $sy}]
      }
      $clone setLocation [expr {int($xs / [llength $members])}] [expr {int($ys / [llength $members])}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "clock gate clones: $clones"
  return $clones
}
