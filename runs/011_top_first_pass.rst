Run 11: the top's first pass through routing
============================================

The top was synthesized and placed on the early views of the bank of run 8
(the refitted estimates and the scan stitch fix), with routability-driven
placement. Its clock tree, global route and detailed route then ran stage by
stage by hand, not through ``make``, on the hand-off views of the bank of
run 6 (copied aside while the bank was rebuilt), so that the top could go on
while the bank was routed again. The bank's mean register insertion was
196.6 ps in those views and 197.4 ps in run 10's, so the balance of the two
branches is unaffected.

Placement gave +21.2 ps on the flow's constraints (worst path: the wave
launch's new block path), at 24% of the die.

The tree stage (``flow/tcb/cts.tcl``) built the trunk, tapped the top's
tree 300 um before its end and measured the two branches::

   mean insertion: top registers 814.3 ps, bank registers 768.2 ps
   2 delay stages ahead of clock_banks
   after balance: top registers 814.3 ps, bank registers 822.1 ps

Hold repair at 10 ps found 9,978 endpoints and inserted 20,827 buffers,
nearly all on scan paths, and left -181 ps on the hull path's scan inputs,
whose clocks arrive up to 350 ps after their neighbours' in the chain. The
flow's constraints time those paths at 1 GHz, so repair cannot add the delay
that hold needs without breaking their setup. At 20 ps the same stage had
found 15,261 endpoints.

The project's clock check on the tree stage's database (``make
clock-tree`` reads the flat netlists, so ``clock_tree_check.py --db`` was
run on the top's database with the bank's view):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - insertion over the top's registers
     - 762 ps mean, 900 ps max
     - 595 ps
   * - skew over the top's registers
     - 352 ps (549 to 900 ps)
     - 100 ps
   * - each bank's clock pin
     - 587 to 590 ps
     - 340 ps (plan)

The latest sinks are the hull path's registers (828 ps on average, up to
900 ps), behind clock gates of 530 flops each, and the earliest are the
reset synchronizers next to the trunk's start.

A trial on the same placement cloned the 127 clock gates that drive more
than 64 flops, each clone taking a strip of 64 flops ordered by x. It
changed nothing (skew 366 ps, insertion 915 ps, the hull's registers still
the latest). The path to the latest flop shows why::

   2   14.35   24.65   69.92 1385.96 ^ clock_logic/Y (BUFx12f_ASAP7_75t_L)
   ...seven levels of the tool's tree, 31 to 33 ps each...
   4   19.38   26.13   89.24 1687.91 ^ clkbuf_leaf_100_clock_logic/Y (BUFx24_ASAP7_75t_L)
   1    1.93   27.99   36.37 1724.28 ^ u_hull.u_lookup_gate.u_icg_clone_3/GCLK (ICGx1_ASAP7_75t_L)
   ...three levels below the gate...
               127.68   37.20 1850.35 ^ u_hull.lookup_beat[524]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tool builds seven levels above the gates and three below, with long
leaf wires (128 ps of slew at the latest flops), so the depth of the tree
and its leaf wiring set the spread, not the size of the gated groups. The
trunk costs 41 ps a stage on a rising edge.

The tool had clustered the 574 gates and SRAM pins below the tap in groups
of at most 4 within 231 um (144 clusters), hence the seven levels. A second
trial set groups of 30 within 60 um (31 clusters, two levels):

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, max / mean
     - Skew over the top's sinks
   * - as built
     - 900 / 762 ps
     - 352 ps
   * - gates of more than 64 flops cloned
     - 915 / 787 ps
     - 366 ps
   * - gate groups of 30 within 60 um
     - 878 / 761 ps
     - 329 ps

Neither comes near the targets. The earliest sinks are the two reset
synchronizer flops beside the trunk's start (549 ps), and without them the
top's sinks still span about 260 ps, with the hull path's registers the
latest in every trial. A tree below the tap that the script builds itself,
with its branches measured and balanced as the trunk's are, is the next
attempt.

Global route, with the stage's script of commit 13adb17 minus the fanout
limit that came later and with its hold repair left out in this pass
(at the tree stage's 10 ps on 2,534 endpoints it had not ended after 40
minutes), routed with no overflow::

   Total         32890740       2471521            7.51%             0 /  0 /  0

The spine's west end, where a global route of run 5's placement left 771
overflows, now routes, since placement spreads the cells where the wiring
estimate runs over. Setup was -39.2 ps (TNS -0.48 ns) on the wave launch's
block path, and hold -175 ps on the hull's scan paths. The SRAM input rounds
added 555 hold buffers.

Detailed routing on 10 threads took about an hour for its first pass and left
37,886 violations, at 33 GB of memory, two thirds of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
   Short                0      1   3733    115    980     25    836
   eolKeepOut           0      0  11607      0   1714      0   1408

The second pass was at 29,094 violations at 40%, and the run was still
converging at this record. Only 3,635 um of wire went on M7, so the clock
trunk did not route there, and the trunk's delay on the placement estimate
(M5) is what the routed top will show. The M2 violations sit where the
20,827 hold buffers of the tree stage crowd the scan paths.

The scan shift check ran on the placed top with the placed banks (``make
check-scan-tcb``, 110 s): all 12 chains (three of 5,038 flops on
``core_clk``, one of 57 on ``reg_clk`` and eight bank chains of 974) return
their pattern, and all 22,963 scan flops are on a chain. The four-state check
passed on the synthesized netlists of both levels.

Not run yet: the final stage, GDS, the top's sign-off run, the flat timing
and the flat clock check, and the top's R and C and slack checks.
