# The flops of one clock domain are split into vertical strips, one per
# chain, and each strip is linked nearest first from its scan_in pin.
proc stitch_chains {flops inputs outputs} {
  set block [ord::get_db_block]
  set chains [llength $inputs]

  set located {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set size [expr {int(ceil([llength $located] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set input [$block findBTerm [lindex $inputs $chain]]
    set output [$block findBTerm [lindex $outputs $chain]]
    set pin [$input getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set previous [$input getNet]
    while {[llength $strip]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach entry $strip {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $strip $best] flop x y
      set strip [lreplace $strip $best $best]

      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low until the chain is stitched. Synthesis can
    # put a buffer between the tie and the port, so the whole dead path back
    # to the tie goes, or the netlist would keep a second driver on a net
    # named as the port.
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
    $output connect $previous
  }
}
