Run 15: the top's grid for the drop, and the first ``make signoff``
===================================================================

Run 13's whole sign-off run read a static drop of 2.70% on VDD at the
descriptor SRAM and 2.90% on VSS at the east edge's output buffers, against
the top's share of 1.8%. This run changes the top's grid and bump positions
(``flow/tcb/pdn.tcl``), shortens the first of the top's two routes, and is
built by ``make signoff`` from a clean checkout of the commit that adds this
record.

Grid trials on run 14's database
--------------------------------

Each trial rebuilt the grid on run 14's final database (signal wires kept,
``pdngen -ripup`` and the trial's grid) and ran ``signoff run --only ir``
with the trial's bump positions. The cell power is run 14's. M7 to M9 have
0.4 ohm a square in the sign-off's extraction, and each via cut 6 to 8 ohm.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Trial
     - Grid and bumps
     - VDD
     - VSS
   * - run 13
     - M8 and M9 straps 1.6 um wide, a strap of each net every 25 um; bumps
       on every other strap
     - 2.70%
     - 2.90%
   * - A
     - run 13's, with M5 at 2.7 um and M6 at 5.4 um over the SRAMs, and the
       VSS bumps on the other VSS straps
     - 2.70%
     - 3.89%
   * - B
     - A's SRAM grid; M8 and M9 1.6 um every 12.5 um; bumps on every fourth
       strap counted from the east edge
     - 1.84%
     - 2.56%
   * - C
     - B with M8 and M9 1.92 um every 10 um (the deck allows 2 um); bumps on
       every fifth strap from the east edge
     - 1.56%
     - 2.10%
   * - D
     - C's grid; a VDD bump column over the descriptor SRAM, the VSS
       columns on the straps 5 um east of the VDD columns
     - 1.62%
     - 1.91%
   * - E
     - D with M7 at 5.4 um over the SRAMs and the VSS columns 5 um west of
       the VDD columns
     - 1.62%
     - 1.77%
   * - F
     - D's grid, VSS columns as E, rows 5 um lower
     - 1.59%
     - 1.81%

The worst node in trials A to C is the descriptor SRAM
(``u_control.u_desc.u_sram.u_ram``), which draws 4 mW from 16.7 by 21.6 um.
Denser M5 and M6 over it changed nothing (A), so its drop is in M7 to M9 and
in the distance to the nearest bump. Halving the M8 and M9 pitch took it
from 2.70% to 1.84% (B), and wider straps to 1.56% (C). With a column over
the SRAM (D), VDD's worst moved to the east edge's output buffers (1.62%,
33 um east of the last VDD column), and VSS's stayed at the SRAM (1.91%).
With the VSS columns on the west side of the VDD columns and M7 doubled over
the SRAMs (E), VSS's worst moved to the east edge as well: 1.77% at the
output buffers by the east edge at y = 122 um, 38 um east of the last VSS
column, with the SRAM below that. Lowering the rows by 5 um (F) brought the
SRAM back to 1.81%. Trial E is the grid of this run; its check read::

   PASS  ir           2 of 2 items passed, 2704 s
         note: static, with ideal supplies: VDD at the 735 points of power.sources; VSS at the 686 points of power.sources

Its margin is 0.18% on VDD and 0.03% on VSS, both at the east edge's
output buffers, whose placement and power in this run are not run 14's.
A bump column nearer the east edge would need a pitch other than 50 um.

The denser M5 and M6 over the SRAMs stayed in the grid, although trial A
shows no gain from them alone; which of E's two changes took the SRAM's VSS
drop below 1.77% was not separated.

Flow changes
------------

- The top's first detailed route (``flow/tcb/detail_route.tcl``) stops
  after iteration 0. Its wires only feed the ECO stage's extraction, and
  run 13 spent 81 minutes on its iteration 1. The ECO route still stops
  after iteration 1.
- ``make signoff`` (``scripts/run_signoff.sh``) builds the bank beside the
  top's synthesis and placement, which read the placed bank's early views,
  and runs the bank's sign-off and checks beside the top's later stages.
  Each step's verdict goes to ``build/signoff_logs/steps.txt``, and both
  sign-off runs get the flow's cores (``-j``).

``make signoff`` from a clean checkout
--------------------------------------

The run is ``CORES=12 make signoff`` in a fresh clone of the repository
with an empty ``build/``, on 15 cores.

A first attempt, on the commit before the grid of trial E (7905c87, grid
B), was stopped once trial B's VDD read 1.84%. Its steps until then::

   PASS  early_views_tcb_bank (140 s)
   PASS  place_tcb (889 s)
   PASS  build_tcb_bank (1251 s)
   PASS  signoff_tcb_bank (259 s)
   FAIL  clock_tree_tcb_bank (13 s)
   FAIL  slack_tcb_bank (43 s)

The bank, rebuilt from the clean checkout, signed off with run 10's
figures (``SIGNOFF PASS tcb_bank: 26 passed``, setup +54.6 ps, hold +6.6 ps,
8,332 cells after synthesis), and its two failing checks read run 10's
misses (214.2 ps inside the bank against 200; 67.09% of setup endpoints
within 30 ps of the tree stage). The top was placed in 15 minutes and its
tree built in another 15 before the attempt was stopped in global route.

Where run 14's route left its violations
----------------------------------------

Read from run 14's router report (``5_5_route_drc.rpt``, 8,357 violations
after iteration 1), for the route closure that remains open:

.. list-table::
   :header-rows: 1

   * - Rule and layer
     - Violations
     - With a supply net
   * - end-of-line keep-out, M2
     - 2,337
     - 0
   * - metal spacing, M3
     - 1,470
     - 903
   * - end-of-line spacing, M2
     - 569
     - 0
   * - end-of-line keep-out, M3 and M4
     - 1,039
     - 104
   * - shorts, M2 and M3
     - 856
     - 128
   * - metal spacing, M4
     - 281
     - 85

Grouped in tiles of 50 by 62 um, 6,090 of them (73%) lie in the spine's
western half (x 450 to 600 um, y 124 to 248 um), the worst tile holding
1,920. Most M3 spacing violations are
against VSS, which has no M3 straps: they are the landing pads of the M2 to
M5 via stacks under the M5 straps (every 5.4 um across the rails).

The second attempt, on the commit that adds this record's grid (4dd7fc5),
repeated the bank's figures exactly (``SIGNOFF PASS tcb_bank: 26 passed``,
setup +54.6 ps, hold +6.6 ps, the same two check misses). The top's stages
so far:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 20.7 min (beside the bank's route)
     - setup +15.6 ps (placement parasitics)
   * - clock tree
     - about 10 min, after the bank's views
     - setup -35.4 ps, TNS -0.83 ns; 4,491 hold endpoints, 24 hold buffers
       (run 13: -35.1 ps)
   * - global route
     - 49 min
     - no overflow, 84,549 nets; setup -48.8 ps, TNS -0.42 ns; hold +3.8
       ps; 127 SRAM input hold buffers (run 13: -36.7 ps)
   * - first detailed route (iteration 0)
     - 61 min (54 min in the router, peak 36.9 GB)
     - 39,428 violations left (run 14's second route after its iteration
       0: 45,206); no antenna violation
   * - net names
     - 21 s
     -
   * - ECO stage
     - 5.3 min
     - on its own extraction, setup -25.1 ps before the edits and +0.3 ps
       after; reset synchronizer 16 stages, from 395.3 to 800.6 ps
       (registers' mean 789.3 ps); 214 clock nets split, 646 driver
       copies, 5 repeaters; 122 slew violations, 197 buffers; 235 cells
       resized for setup; 595 hold endpoints, 219 hold buffers; 84,031
       cells locked while the rest were legalized; 2,655 nets lose their
       wires

The run was stopped in the ECO route. Run again in the same checkout, it
starts there, since every stage before it is saved and its inputs are
unchanged.

The build machine was replaced before the run could be started again, and
its saved stages went with it. A new clean checkout of the same flow
reproduced the early views and the top's placement (setup +15.6 ps) before
it was stopped for run 16's change.
