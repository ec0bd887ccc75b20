Run 18: ``make signoff`` resumed at the top's ECO route, and two readings for the tables' routing
=================================================================================================

``CORES=12 make signoff`` was started again on commit 89a524a (run 15's flow)
in the clean checkout of runs 15 to 17, whose stages up to the top's ECO
stage were saved. Beside it, at one or two threads, two readings were taken
for the routing of the tables west of the spine: the clock-pin slew of run
17's tree-stage trial, and the top's synthesis without the AND-OR cells that
lie under most of the router's violations there. Neither changes the flow.

``make signoff``
----------------

Steps and stages that were saved were skipped, and every step that ran
again repeated the earlier figures (``build/signoff_logs/steps.txt`` and the
stage logs):

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Step or stage
     - This run
     - Earlier
   * - bank to GDS and views, top placement
     - saved, 0 s each
     - run 17
   * - bank sign-off
     - ``SIGNOFF PASS tcb_bank: 26 passed`` (362 s), setup +54.6 ps, hold
       +6.6 ps, 10,110 endpoints
     - runs 10, 15, 17: the same
   * - bank checks
     - the same two misses: 214.2 ps inside the bank against 200, and
       67.09% of setup endpoints within 30 ps of the tree stage (4,734 of
       7,056); every other check and every ``-fails`` target passed
     - runs 15 and 17: the same
   * - top ECO route, global route
     - 85,368 nets unrouted and routed again, no overflow, 1,711,909 um
     - run 14: no overflow
   * - top ECO route, detailed iteration 0
     - 44,881 violations in 140 minutes (26.2 CPU hours)
     - run 14: 45,206 in 60.5 minutes
   * - top ECO route, detailed iteration 1
     - 9,075 violations left, iteration 1 in 234 minutes (router 6 h 15 min
       in all); antennas clean
     - run 14: 8,357 in 96 minutes
   * - top final stage and GDS
     - ``build_tcb`` passed (23,465 s from the ECO route on); the flow's
       own report on its extraction: setup -96.65 ps at SS, TNS -0.42 ns,
       worst ``wave_retire_slot[6]`` into ``u_control.u_wave.retire_high[6]``
       through a hold cell (HB4xp67) that drives four loads at 156 ps of slew
     - run 14: -133.1 ps at sign-off, the same class of path

The router's iteration 0 took 2.3 times as long as run 14's on the same
thread count, with about the same violations left, while run 15's first
route (54 minutes for its iteration 0) had run at run 14's pace. The
readings below and the testbench's sign-off runs (``--only`` at two
threads, about two hours in all) ran beside it at low priority, which does
not account for the difference. Its cause was not found.

The top's sign-off run was started and then stopped after 4 minutes, since
it needs about 138 minutes and could not end in the time left. The project's
checks on the final top were run by hand in its place (``make`` targets in
the same checkout, two at a time):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-scan-tcb SCAN_STAGE=6_final``
     - pass, 53 items, every chain of 974 bits shifted without error
   * - ``flat-timing``
     - fail: func setup -115.1 ps at SS (54 endpoints, TNS -1.07 ns), hold
       -59.8 ps at SS and -83.4 ps at FF (26 endpoints), all in the top
   * - ``clock-tree``
     - fail: insertion 841.8 ps (mean 723.1) against 595, skew 192.2 ps
       against 100; 37.3 ps inside each bank
   * - ``check-slack-tcb``
     - fail: 61.80% of setup endpoints within 30 ps of the tree stage; 1 of
       21 setup failures and 74 of 92 hold failures met the tree stage with
       margin
   * - ``check-rc-tcb``
     - fail: R within 1.8% on every layer; C -4.62% on M2, -0.08% on M3,
       -10.35% on M4, +13.54% on M5, -13.69% on M6, +21.22% on M7
   * - ``check-floorplan-tcb``
     - fail: 84 logic cells west of 393.2 um, against repeaters only;
       every other item passed
   * - ``check-vt-tcb``
     - not run: it stopped on a stamp file that the two parallel ``make``
       calls wrote at once, not on the check

The readings
------------

Clock-pin slew of run 17's trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 17 let the tables' 384 clock gates (``u_control.u_base`` and
``u_control.u_wave``, at most 24 loads each) drive their registers without a
tree, which took 27% of the violations out of the densest tile's route, but
left its clock-pin slew unread. Both tree-stage databases (the
checkout's ``4_cts.odb``, kept from run 17, and the trial's) were timed at SS with placement parasitics
and the flow's clock wire setting, and the slew at every register clock
pin read from OpenSTA (``scripts/clock_pin_slew.tcl``, run as a stage
script on each database; the tables' pins are those under
``u_control.u_base`` and ``u_control.u_wave``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock pins
     - Mean
     - Over 60 ps
     - Over 100 ps
     - Worst
   * - tables, flow's tree (4,964)
     - 32.9 ps
     - 662
     - 5
     - 115.0 ps
   * - tables, gates driving directly
     - 167.7 ps
     - 4,458
     - 3,006
     - 487.4 ps
   * - the rest, flow's tree (10,665)
     - 17.9 ps
     - 91
     - 9
     - 149.9 ps (a scan lockup latch)
   * - the rest, trial
     - 22.4 ps
     - 413
     - 240
     - 481.1 ps

A gate of the tables drives registers that placement spreads over about
100 by 95 um, since their data, not their clock, decides where they go. A
single ICGx2 or ICGx3 cannot drive that wire within the sign-off's clock
slew limit (60 ps at TT), so the trial's change cannot enter the flow as it
is. It would need each gate's registers kept together, which costs the
data paths that placed them apart.

Synthesis without AO32x1 and AO221x1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis was run three times on this commit's RTL and the
placed bank's views, with cells added to the don't-use list of the top alone
(the bank's netlist is unchanged), by the synthesis command of ``make
synth-tcb`` with the change in ``runs/018_top_synth_dont_use.diff`` and the
cells below in ``EXTRA_DONT_USE``. The first run gave this run's netlist,
cell for cell. Each took under three minutes on one thread:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Don't-use added
     - Cells
     - Cells that changed most
   * - none (the flow)
     - 65,186
     - AO32x1 5,602, AO221x1 631, AO22x1 166, AO21x1 3,741
   * - AO32x1, AO221x1
     - 65,159
     - AO221x2 1,378, AO32x2 173, AO22x1 3,595, AO21x1 4,772, OR4x1
       888 (1,727), OR3x1 1,359 (826)
   * - every AO32, AO33, AO221 and AO222
     - 65,321
     - AO22x1 5,060, AO21x1 4,752, AOI221x1 309, OR3x1 1,400, OA211x2 349

Banning only the x1 sizes moves part of the logic to the x2 sizes, whose
five inputs stand on neighbouring M1 columns 54 nm apart, as the x1 sizes'
do (the kit's LEF). AO22x1 has three of its four inputs so. Banning the families turns it into AO22x1 and
AO21x1, which had 0.20 violations an instance in run 17's whole first route
(AO32x1 0.69, AO221x1 1.10), for 135 more cells. Timing and routing of such
a netlist were not run: it needs the top placed, its tree built and a
window routed again, about three hours beside nothing else.

Not done
--------

- The top's sign-off run, the SLVT check and the checks of the whole
  ``make signoff`` script in one run; the top's stages are saved through
  GDS, so a later start runs only those.
- Timing and routing of the netlist without the AND-OR families, and a tree
  for the tables that both meets the clock slew limit and leaves the
  tables' rows less crowded.
- The testbench's new check of the sub-banks' round-robin turns (the
  ``swizzle`` run, commit 1430339) has been run on the RTL at both levels
  and on the bank's synthesized and routed netlists (``signoff run --only
  gatesim``), not yet on the top's netlists, which this run had not
  written.
