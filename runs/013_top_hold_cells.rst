Run 13: the top's hold repaired with hold cells, and its clock gates cloned
==========================================================================

Run 12 left the top with 14,129 BUFx2 hold buffers at the tree stage, up to
540 of them in one 10 um square beside the north edge's ``hs_data`` pins,
and a detailed route whose first iteration stopped at 50%. This run changed
the tree stage (``flow/tcb/cts.tcl``) in two ways and ran the top with
``make`` from run 12's placement, which make kept since its inputs had not
changed, on the bank's routed views of run 10: ``CORES=8`` for the tree
stage, global route and final stage, 12 for detailed routing. The flow is
that of commit 480b0fb.

Changes
-------

- Hold is repaired at the tree stage with the kit's hold cells as well
  (HB1xp67 to HB4xp67, LVT and RVT), which the platform's don't-use list
  bars together with every other xp67 cell. They are allowed for the hold
  repair only and barred again after it. HB4xp67 (RVT) gives 38 to 42 ps at
  FF for 0.102 um2, BUFx2 (LVT) 14 to 18 ps for 0.073 um2 (the kit's
  Liberty, 20 ps input slew, 0.7 to 1.4 fF).
- Clock gates of more than 64 registers are cloned before the tree is built,
  one clone for each 64 registers, each taking a strip of its registers
  ordered by x (the trial of run 12). 135 clones.
- The route stage's limit stayed at ``-droute_end_iter 1``, which ends the
  router after its iterations 0 and 1 (runs 11 and 12 never finished
  iteration 0, and the stage's comment had called the limit one
  iteration). A first attempt at this run's route stage with a limit of 5
  was stopped 30% into iteration 1 (30,451 violations after 19 minutes),
  because five iterations at that pace would not have left time for the
  final stage and the sign-off run; the stage was then run again from the
  start with the limit of 1, and gave the same iteration 0.
- A new stage (``flow/tcb/net_names.tcl``, ``5_3_names.odb``) renames every
  net that shares an instance's name. The scripted trunk and balancing
  buffers name their output nets after themselves, which a Verilog netlist
  does not allow: the first sign-off run on this run's final database
  stopped in its netlist reader (yosys: "Cannot add cell
  ``\clock_balance_0`` because a signal with the same name was already
  created"). The stage renamed 466 nets; wires are unchanged. The route
  stage's comment was corrected while the route ran; its code is
  unchanged, and its stamp was brought up to date by hand so that the
  route was not run a third time.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - hold endpoints found (10 ps margin)
     - 4,057
     - 4,427
   * - hold buffers inserted
     - 14,129 BUFx2
     - 5,429 HB4xp67 and 5 BUFx2
   * - densest 10 um square of cells (beside the ``hs_data`` pins)
     - 78.5%, 540 hold buffers
     - 56.3%, 124 hold buffers
   * - setup after repair
     - -98.6 ps, the hull's input gate's enable
     - -35.1 ps, a clone of the same gate
   * - hold left after repair
     - none
     - -16.7 ps at ``u_request3.skid[49]``

The densities come from a count of cell area in 10 um squares of the tree
stage's database (taps excluded). The clock check on the tree stage's
database (``clock_tree_check.py --db``, SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
     - Target
   * - insertion, max / mean
     - 886 / 850 ps
     - 892 / 823 ps
     - 595 ps
   * - skew over every sink
     - 337 ps
     - 343 ps
     - 100 ps
   * - skew without the two reset synchronizer flops
     - 77.5 ps
     - 106.4 ps (785.4 to 891.8 ps)
     - 100 ps
   * - each bank's clock pin
     - 662 to 664 ps
     - 637 to 640 ps
     - 340 ps (plan)

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - overflow
     - 0
     - 0
   * - setup after repair
     - -77.8 ps (TNS -0.49 ns)
     - -6.4 ps after setup repair; -36.7 ps (TNS -0.74 ns) after hold repair
       and the SRAM inputs' hold buffers, at ``u_pc.access_data[56]``
   * - hold
     - -4.6 ps
     - -3.7 ps at ``u_hull.input_beat[336]``
   * - hold buffers in the database
     - not counted
     - 5,417 HB4xp67, 1,080 BUFx2, and 404 on SRAM inputs
   * - densest 10 um square of cells
     - not counted
     - 59.5%
   * - cell area
     - 69,940 um2
     - 69,499 um2

The setup misses after global route are on input ports' paths whose hold
buffers the stage added: ``pc_wr_data`` into ``u_pc.access_data`` and
``hs_data`` into ``u_hull.input_beat``. A hold cell slows by about twice
from FF to SS, so the hold that a port path needs at FF costs it about
twice as much at SS, inside a window of one period less the port's
budget.

Detailed route
--------------

On 12 threads, peak memory 38.8 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 51 minutes
     - 39,126 (M2 22,570, M3 8,833; eolKeepOut 15,432, shorts 6,461)
   * - 1
     - 81 minutes
     - 8,126 (M2 4,219, M3 2,506; eolKeepOut 3,514, metal spacing 1,854, shorts 953)

Runs 11 and 12 had stopped in iteration 0 (run 12 after 100 minutes at
50%); with 2.6 times fewer hold cells by the pins, iteration 0 ran through.
The route is not clean: the stage saves it with its 8,126 violations so
that the final stage, the GDS and the sign-off run see every class.

Final stage and GDS
-------------------

``make gds-tcb``: filler, the final database, DEF, netlists and
constraints, extraction with the kit's rules, and the GDS merged with the
bank's. The final stage's own report on the extracted parasitics, flow
constraints::

   worst slack max -60.44      (u_request1.lookup_entry[10], setup, SS)
   tns max -1876.91
   worst slack min -66.55      (pc_rst, hold, FF)

The hold miss at ``pc_rst`` is the reset synchronizer's output register:
the synchronizer's flops are clocked at 345 ps (FF, rise) near the clock
port and ``pc_rst`` at about 750 ps. Every other ``core_clk`` hold endpoint
in the report's list meets.

.. image:: ../doc/images/tcb_routed_run13.png

The routed top (``scripts/layout_picture.tcl`` on ``6_final.odb``, routing
shown): the logic in the west zone and the spine, the hull's input pins at
the north edge, the domain ports at the east edge, and, in the far west,
the nets between the register block and scan ports at the southwest
corner and the logic.

GDS merge
---------

The first GDS of this run left every RVT and SLVT cell off its place: the
KLayout merge read the DEF with only the LVT cells' LEF (123 "Macro not
found in LEF file ... creating dummy macro" warnings), and the sign-off's
LVS found 176,668 cells that differ between the GDS and the database. The
top passes its macro LEFs to the flow as ``ADDITIONAL_LEFS`` on make's
command line, which replaces the list to which the platform adds the other
flavours' LEFs; the bank sets the variable in its configuration and was not
affected. ``flow/tcb/tcb.mk`` now names the RVT and SLVT LEFs itself, and
the GDS step has a stamp of its own. The GDS was merged again without the
warnings before the sign-off run below.

The project's checks on the routed top
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-vt-tcb``
     - 6 passed: SLVT 10.72% of the top's 84,176 cells, 9.80% of 134,204
       with its four banks (limit 28%)
   * - ``make check-rc-tcb``
     - 11 passed, 4 failed: R within 1.8% on every layer; C within 4.3% on
       M2 and M3, but -11.98% on M4, +10.23% on M5, -16.22% on M6 and
       +20.18% on M7 (limit 5%); the fit was made on the routed bank
   * - ``make check-slack-tcb``
     - 3 passed, 4 failed: 62.77% of 50,830 setup endpoints and 80.64% of
       50,769 hold endpoints within 30 ps of their tree-stage slack; 197 of
       216 setup failures after route and 10 of 13 hold failures had their
       margin at the tree stage (worst: ``pc_rst`` hold, +26.0 ps at the
       tree stage, -66.5 ps after route)
   * - ``make flat-timing``
     - func at SS: setup -73.8 ps (751 endpoints of the top, TNS -23.3 ns;
       one top-to-bank endpoint at -34.2 ps), hold -66.5 ps (``pc_rst``);
       func at FF: setup +127.6 ps, hold -56.3 ps (6 endpoints); shift met
       at both corners (hold +6.3 ps at FF); inside the banks every
       endpoint meets
   * - ``make clock-tree``
     - 22,927 sinks (22,908 flops, 19 SRAM clock pins); insertion 776.0 ps
       max, 729.6 ps mean; skew 404.4 ps, 110.9 ps without the two reset
       synchronizer flops; bank clock pins 548.4 to 560.0 ps, 215.2 to
       216.8 ps inside; skew inside each bank 37 ps
   * - ``make check-scan-tcb SCAN_STAGE=6_final``
     - 53 passed: 12 chains, 22,963 of 22,963 scan flops, 447 lockup
       latches, the banks' chains through all four banks

The top's first whole sign-off run
----------------------------------

``signoff run signoff/tcb.toml --record -j 8`` on this run's final database
and merged GDS, both modes. A first attempt stopped on the netlist reader
(the net names above) and a second found the GDS merge's fault (above);
both were stopped and the stage or step fixed before this run. The
register port's write-data bits 31 to 8, which the register map leaves
unstored, were listed as unread inputs after the second attempt named them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, structure, bench, crossings, coverage, equiv, rtl,
       grid, gatesim, mutants, placement, parasitics, corners, macros
     - pass (mutants: 2 of 2 items; the survivors are the two listed
       before, in the bank)
   * - size
     - open, as listed: 62,257 logic cells against at most 51,000
   * - slack
     - fail, 37 of 42 items: setup -64.2 ps in func at SS (672 of 32,559
       endpoints, 16.44 ns in all; worst ``pc_wr_data[83]`` into
       ``u_pc.access_data[83]``); hold -66.5 ps at SS, -60.4 ps at TT and
       -56.3 ps at FF in func (1, 1 and 6 endpoints, worst
       ``u_core_reset_sync.held`` into ``pc_rst``); hold -11.6 ps in shift
       at FF (5 endpoints, scan paths inside ``u_control.u_base``)
   * - electrical
     - fail, 7 of 13 items: slew over 320 ps at 405 pins at SS, 28 at TT
       and 15 at FF in each mode, worst 455 ps at SS
   * - clocks
     - fail, 14 of 16 items: clock-pin slew at TT up to 165.8 ps against
       60 ps, at 620 of 15,622 clock pins in each mode (worst
       ``u_control.u_base.east_table[402]``)
   * - exceptions, constrained, sdc, power
     - pass
   * - lvs, drc, ir and the checks after them
     - not finished: the run was stopped 51 minutes in, while KLayout's
       DRC tiles and an OpenROAD run were still going; so the run has no verdict and ``--record``
       wrote nothing to ``runs/signoff.csv``

The top's second whole sign-off run
-----------------------------------

``signoff run signoff/tcb.toml --record -j 13`` on the same final database
and GDS, both modes, ran to its end in 2 hours 18 minutes (peak memory
34 GB) and ended::

   SIGNOFF FAIL tcb (not signed off): 21 passed; failed: routing, ir, drc,
   lvs, slack, clocks, electrical; open: size

It wrote 17 figures to ``runs/signoff.csv`` (setup -0.064161 ns, hold
-0.066549 ns, 70,148 timed endpoints, 190.3 mW). Slack, electrical and
clocks read as in the first run above, to the picosecond. The checks that
the first run had not reached:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - fail, 4 of 36 items: the sign-off's own router check found 6,736
       violations (the route stage's report had 8,126): end-of-line
       keep-out 2,523 on M2, 493 on M3 and 413 on M4; metal spacing 896 on
       M3; shorts 457 on M2, 275 on M3 and 120 on M4; cut spacing 144 on V3
       and 123 on V4; the rest below 100 a rule. 1,496,399 um of wire, of
       which 400,387 um on M2, 506,953 on M3 and 5,867 on M7
   * - drc
     - fail, 3 of 15 items: on the 570 of 2,850 windows that the deck ran
       on, 12 rules that stock blocks do not break: M4 spacing (184
       horizontal, 102 vertical) and M4 bends (114), most of them at the
       east edge's pins (x 740 to 745 um); V4 spacing (75); M5 spacing
       (24); M6 spacing, V5 and V6 spacing (8, 8, 7, between x 489 and
       564 um); V3 spacing (2 and 4), M5 bends (2), M2 corner spacing (1)
   * - lvs
     - fail, 6 of 7 items: 508 shorts between nets (the router's shorts),
       among them hs_data[325], VDD and VSS with signal nets; the GDS's
       cells match the database's, which the GDS fix above had restored
   * - ir
     - fail, 0 of 2 items: VDD 2.70% (18.9 mV at the descriptor SRAM,
       ``u_control.u_desc.u_sram.u_ram``), VSS 2.90% (20.3 mV at
       ``output15606`` by the east edge), against 1.8%; static, with the
       feed at the 735 bump points of each rail
   * - levels, goals
     - pass
   * - record
     - 17 figures written

The drop: the mean drop is 1.06 mV on VDD; 209 cells lie under 98.2% of
VDD and 9,634 over 1.8% on VSS, nearly all of the latter in two patches by
the east edge (x 710 to 746 um, y 120 to 150 and 220 to 240 um): the
domain ports' output buffers and the return paths' last registers, 25 to
40 um east of the last column of VSS bumps (x 707 um; the last VDD column
is at x 720 um, the die's edge at 746 um). On VDD the worst cell is the
descriptor SRAM, counted at 4 mW in 16.7 by 21.6 um, the densest load on
the grid, with a column of VDD bumps over its corner; how the analysis
spreads a macro's current over its pins was not read. With the VDD bumps
moved to the other straps (x 44.6 um and every 50 um on), a trial of the
check alone (``--only ir`` on the same database) read 2.84% there.

What follows
------------

- Route the top clean: the remaining violations are mostly end-of-line
  keep-out and spacing on M2 and M3 in the west zone and the spine; the
  router needs more iterations than a working day's pass allowed, or less
  crowding at the input ports.
- The reset synchronizer flops of ``core_clk`` on the tree's root, about
  400 ps before their output registers: the worst hold miss and most of
  the clock skew.
- The input ports' paths: their hold cells cost setup at SS (the worst
  setup endpoint at sign-off is on ``pc_wr_data``; how the 672 failing
  endpoints spread over paths was not read); a shorter insertion narrows
  what the derates take from both.
- The 405 slew misses and the per-layer C fit at the top.
- The static drop: the bump columns leave the east edge's output buffers
  25 to 40 um from the nearest VSS bump; the descriptor SRAM's pins meet
  only the core grid's M5 straps (three a rail over it), under M6 straps
  at twice the bank's pitch.

Run 14 (``runs/014_top_eco.rst``) takes the timing, slew and clock-slew
misses by an ECO stage on this run's routed database.
