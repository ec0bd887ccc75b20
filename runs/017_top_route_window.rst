Run 17: ``make signoff`` again on run 15's flow, and the router on a window of the tables
==========================================================================================

Two pieces of work on the flow of commit 89a524a (run 15's): ``make signoff``
run again in the clean checkout of runs 15 and 16, and a diagnosis of the
top's detailed routing in the tables west of the spine, where runs 14 to 16
left most of the router's violations and most of its time. Neither changes
the flow.

``make signoff`` in the clean checkout
--------------------------------------

The checkout of run 16 survived on the build machine, so ``CORES=12 make
signoff`` was started there on commit 89a524a. The stages that run 16 had
changed were built again: the bank from its global route, the top from its
placement. Its steps (``build/signoff_logs/steps.txt``) and the top's stage
reports, against run 15's:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Step or stage
     - This run
     - Run 15
   * - bank to GDS and views
     - 2,278 s, beside the top's placement
     - 1,251 s (from its floorplan, without a placement beside it)
   * - bank sign-off
     - ``SIGNOFF PASS tcb_bank: 26 passed`` (408 s), setup +54.6 ps, hold +6.6 ps
     - the same
   * - bank checks
     - the same two misses: 214.2 ps inside the bank against 200, and
       67.09% of setup endpoints within 30 ps of the tree stage; every other
       check and every ``-fails`` target passed
     - the same
   * - top placement
     - 1,385 s; setup +15.61 ps
     - +15.6 ps
   * - top clock tree
     - setup -35.36 ps, TNS -0.83 ns
     - -35.4 ps, -0.83 ns
   * - top global route
     - no overflow; setup -48.81 ps, TNS -0.42 ns; 127 SRAM input hold
       buffers
     - -48.8 ps, -0.42 ns, 127
   * - top first detailed route
     - 39,428 violations left after iteration 0, run 15's count; 114
       minutes in the router, beside the window runs below
     - 61 minutes, 39,428 violations left after iteration 0
   * - top ECO stage
     - on its own extraction, setup -25.05 ps before the edits and +0.26
       ps after
     - -25.1 ps and +0.3 ps

The run was stopped in the top's ECO route, about 10 minutes into its router,
since it could not end before this record had to be written (its router
needs about 2.6 hours, and the final stage and the top's sign-off 2.6 more).
Every stage that it had finished gave run 15's figures, so runs at a fixed
thread count repeat here, stage times apart, and those stages stay saved in
the checkout.

The router on a window
----------------------

A whole detailed route of the top takes about an hour an iteration, so the
tables' routing was studied on a window of the global-routed top
(``make route-clip-tcb``: ``scripts/route_clip.tcl``, then
``scripts/route_violations.tcl``). The window keeps the cells whose centres
lie inside it; nets that crossed its edge keep only their part inside, so
wiring that only passes over the window is missing, and the figures are a
lower bound for the window's share of a whole route. Every window run used
3 threads beside the ``make signoff`` run above. Windows B and C were routed
by the committed script; window A and its padded form by an earlier form of
it with the same steps, the whole die, and a padding option that the
committed script leaves out. The tables below come from
``scripts/route_violations.tcl`` on window A's routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Window
     - Database
     - Result
   * - A: x 445 to 505 um, y 118 to 254 um (the two densest tiles and a
       margin), 17,120 cells, the whole die and grid
     - run 16's global route
     - iteration 0 in 67 minutes (200 CPU minutes, 10.5 GB); 6,947
       violations, 4,824 when each place is counted once
   * - A, with each of the tables' 1,986 named flops and clock gates padded
       by one site on each side before legalization (57 um of moves in all)
     - run 16's global route
     - 3,315 violations at 60% of iteration 0 (A: 3,471) after 18 minutes;
       stopped there, since the padding hardly moved the cells
   * - B: as A, the die cut to the window, M2 to M6
     - run 15's global route (this run's)
     - stopped at 70% of iteration 0 after 42 minutes (18,299 cells), to
       keep memory for the ``make signoff`` route
   * - C: x 450 to 500 um, y 124 to 186 um (the densest tile), the die cut
       to the window
     - run 15's global route
     - iteration 0 in 33 minutes (90 CPU minutes, 5.8 GB): 2,857
       violations; stopped 10% into iteration 1, to leave the machine to
       the ``make signoff`` route

For comparison, the whole bank (12,507 cells) took 8 minutes and 70 CPU
minutes for its iteration 0 at 12 threads, with 3,349 violations left,
and 399 after iteration 1 (run 10's flow, this run's log). Window A's
17,120 cells took three times the CPU time for twice the violations,
though beside a whole route, which also slows a thread's work (see Time).

What lies under window A's violations, each place once (4,824). A
violation lies over a cell when one of its nets has a pin on a cell whose
outline holds it; one that names a supply net is counted apart. A class
outside the 30 largest has fewer than 28 places:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rule and layer
     - Over a pin's cell
     - Elsewhere
     - Naming a supply net
   * - end-of-line keep-out, M2
     - 1,335
     - 121
     - fewer than 28
   * - short, M2
     - 481
     - 85
     - fewer than 28
   * - to be checked again (``Recheck``), M2
     - 254
     - 274
     - fewer than 28
   * - metal spacing, M3
     - 188
     - 40
     - 279
   * - metal spacing, M4
     - 67
     - 154
     - fewer than 28
   * - the 30 largest classes (4,571)
     - 2,786
     - 1,478
     - 307

Two causes stand out.

The first is pin access on cells with several inputs side by side. Most
M2 end-of-line conflicts lie between two neighbouring inputs of one cell,
the wires that reach them ending too close to each other:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cell
     - Violations over it
     - Instances in the window
     - Per instance
   * - AO221x1
     - 205
     - 182
     - 1.13
   * - AO32x1
     - 626
     - 968
     - 0.65
   * - BUFx12f
     - 400
     - 704
     - 0.57
   * - OA211x2
     - 27
     - 73
     - 0.37
   * - SDFHx1
     - 809
     - 2,192
     - 0.37
   * - ICGx1
     - 70
     - 203
     - 0.34
   * - OR5x1
     - 21
     - 66
     - 0.32
   * - AO21x1
     - 208
     - 971
     - 0.21
   * - AND3x1
     - 121
     - 685
     - 0.18
   * - INVx1
     - 47
     - 2,778
     - 0.02

The largest pin pairs: AO32x1 B1 and B2 (153), AO21x1 A2 and B (144), AO32x1
A1 and A2 (135), AO32x1 A1 and B1 (90), AO32x1 A2 and A3 (73); on the scan
flops, 284 rechecks at the scan enable (SE), 64 shorts between CLK and SE
and 90 conflicts between D and SI. On run 16's placed top, the inputs of
the window's 1,150 AO32x1 and AO221x1 cells are driven by the INVx1 cells
behind the scan flops' QN outputs (2,055 pins) and by placement's buffers
(2,792), as the tables' AND-OR reads would be; which read each one serves
was not traced. The bank's densest tile holds few of them (none among its
25 commonest cells).

The second is the clock. The densest tile (x 450 to 500, y 124 to 186)
holds 267 BUFx12f cells, 242 of which drive clock nets (run 16's global
route): a tree below each of the tables' 78 clock gates there. The gates'
own nets and 79 of the buffers' nets carry the tree's non-default rule
(double spacing). 1,444 of window A's 4,824 places name a clock net: metal spacing on M3
(254) and M4 (232), shorts on M2 to M5 (475) and 83 end-of-line conflicts
on M2; 197 places of metal spacing lie over a BUFx12f's input pin.

What it is not:

- Pin density. The bank's densest ten-micron bins hold 2,400 to 2,488 cell
  pins at 59% to 80% of their area, and route clean; the top's bins in the
  window hold at most 1,870 (run 16's global route, the same binning).
- The supply grid, mostly. 279 places of M3 spacing name a supply net,
  the landing pads of the M2 to M5 via stacks (6% of the window's places);
  the bank has the same rails and stacks, and a V1 cut every 36 nm along
  each rail at both levels.

The whole top's first route
---------------------------

The same sorting on this run's whole first route (``5_2_route_drc.rpt``
after iteration 0, on ``5_2_route.odb``) gives the same picture. Its report
holds 33,898 entries, which the router counted as 39,428 violations, at
25,250 places. Grouped in tiles of 50 by 62 um, the most places lie at x
550 to 600, y 186 to 248 (3,282) and x 450 to 500, y 124 to 186 (2,838),
then 2,706 and 2,458 in the tiles beside them; that first tile holds 1,067
AO32x1 among its 4,342 cells, with 743 scan flops and 705 INVx1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Places (25,250), the 30 largest classes (23,463)
     - Over a pin's cell
     - Elsewhere
     - Naming a supply net
   * - count
     - 13,353
     - 8,113
     - 1,997

6,527 places name a clock net (26%): metal spacing on M3 (1,138) and M4
(953), shorts on M2 (1,019), M4 (527) and M3 (467). Per instance over the
whole top: AO221x1 1.10 (694 over 631), AO32x1 0.69 (3,851 over 5,602),
ICGx1 0.57, BUFx12f 0.55 (1,236 over 2,246), SDFHx1 0.33 (5,000 over
15,171), AO21x1 0.20, BUFx2 0.03, INVx1 0.02. The largest pin classes:
1,978 rechecks at a scan flop's SE, 774 end-of-line conflicts between
AO32x1's B1 and B2, 590 places of metal spacing at a BUFx12f's input, and
440, 432 and 313 between AO32x1's other neighbouring inputs.

Time
----

Each of the router's progress lines closes a tenth of its work areas. In
the whole top's first route (iteration 0, this run) the steps that hold the
tables' rows took most of the time: 40% to 50% took 20 minutes, 60% to 70%
27 minutes and 90% to 100% 34 minutes, of 114, while all 12 threads were
busy at 98 minutes in. Window C, one 50 by 62 um tile of the tables with
7,196 cells, took 90 CPU minutes for its iteration 0 (beside the whole
route), more than the whole bank's 70 for 12,507 cells.

The same route took 54 minutes in run 15 and 114 here, with the same count
of violations, while the window runs took 3 of the 15 cores and 4 to 10 GB
beside it. The likely reading is that the trials slowed the route's
slowest work areas, which decide its time; it was not measured apart. The
trials were stopped before the ECO route.

A trial: the tables' gates without trees of their own
-----------------------------------------------------

The ``make signoff`` run was stopped in its ECO route, which could not end
before this record had to be written, and the machine went to one trial of
the second cause above. ``flow/tcb/cts.tcl`` with the change in
``runs/017_cts_direct_gates.diff`` (run by hand on the saved placement;
the flow is unchanged) left the 384 clock gates of the base table and the wave counters (three a slot)
out of the tree builder's roots, so that each drives its 10 to 17
registers itself, and gave those gates ICGx2 (up to 12 loads) or ICGx3 in
place of ICGx1. It ran on run 15's placement (this run's), and the
densest tile was then routed from each tree stage's database (window D: x
450 to 500 um, y 124 to 186 um, the die cut to it, iteration 0, 3
threads).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 15's tree stage
     - The trial's
   * - tree stage: setup, TNS
     - -35.36 ps, -0.83 ns
     - -49.72 ps, -2.48 ns
   * - tree stage: hold
     - -44.24 ps
     - -30.43 ps
   * - balancing buffers below the tap; mean insertion of the top's
       registers
     - 404; 871.8 ps
     - 879; 905.0 ps
   * - window D: cells
     - 7,102
     - 6,920
   * - window D: violations after iteration 0 (router's count; places)
     - 2,797; 1,932
     - 2,103; 1,408
   * - window D: places naming a clock net
     - 551
     - 226
   * - window D: BUFx12f cells, and violations over them
     - 279; 124
     - not among the tile's ten commonest cells
   * - window D: router time
     - 1,381 s (1,531 s in a first run beside the trial's tree stage)
     - 505 s (503 s in a first run)

Both databases were routed twice, the second time side by side on 3
threads each, with the same counts. The trial took three fifths of the
clock's violations and a quarter of all of them out of the tile, and cut
the router's time there from 23 to 8.4 minutes; the AND-OR cells'
violations stayed (AO32x1 0.62 and 0.54 an instance, AO221x1 1.04 and
1.05). It cost 14 ps of setup and
1.65 ns of TNS at the tree stage, 475 more balancing buffers and 33 ps more
mean insertion, where the specification's insertion limit is already
missed; the slew at the registers that the gates now drive, and the whole
route, were not read.

What follows
------------

The window gives a way to judge a change to the tables' routing in a
quarter to half an hour on 3 threads, against about two hours for a whole
first route, and two causes to act on:

- The clock below the tables' gates. The trial above shows the gain in
  the densest tile and its cost at the tree stage. What it needs before it
  can enter the flow: the slew at the directly driven registers against
  the clock-pin limit, a balance that does not add the 475 buffers (the
  trial left the balancing pass as it is), and a whole route.
- The AND-OR cells. Synthesis at the top without AO221x1 and AO32x1
  would give the tables' reads cells whose inputs lie further apart (AO21x1
  had 0.21 violations an instance in window A, INVx1 0.02); its cost in
  cells and setup is not known.
- The scan flops' pins (0.37 an instance) belong to the kit's only scan
  flop, which stays.

No change has entered the flow: ``make signoff`` is to be run to its end on
commit 89a524a's flow first, from the stages that this run saved (both
levels through the top's ECO stage).
