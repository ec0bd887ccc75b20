Run 19: ``make signoff`` from a clean checkout to its end
=========================================================

``CORES=12 make signoff`` was started again in the clean checkout of runs 15
to 18, moved to commit bcdf5fa (testbench, documents and diagnosis scripts
changed since run 18; no flow, constraint or RTL file). Every stage of both
levels was saved through GDS and was skipped by its content stamp, so this
run is the first in which the whole script, sign-off runs and project
checks included, ran to its end. It ended with ``signoff: 20 passed, 8
failed`` (``build/signoff_logs/steps.txt``). Its figures are on run 18's
databases: the bank of run 10's flow and the top of run 18's ECO route.

Sign-off runs (both modes, ``--record``)
----------------------------------------

- Bank: ``SIGNOFF PASS tcb_bank`` in 381 s, as in runs 10 and 15 to 18.
- Top, 16,745 s (4 h 39 min; the router check alone 16,727 s)::

    SIGNOFF FAIL tcb (not signed off): 20 passed; failed: ir; open: size,
    routing, drc, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

  The one failure is the pending row ``tcb:ir``: the static drop is now
  1.49% on VDD and 1.67% on VSS (both at the east edge's output buffers),
  within the top's 1.8% share, so the command asks for the row to be
  removed, and it was removed. The grid is run 15's (trial E of run 15 read
  1.62% and 1.77% on run 14's database).

  The open checks, each under its pending row:

  .. list-table::
     :header-rows: 1
     :widths: 18 82

     * - Check
       - Tool's line (short)
     * - slack
       - ``setup/func/SS: -0.10288 ns, wave_retire_slot[6] to
         u_control.u_wave.retire_high[6]$_SDFF_PP0_/D; 30 of 32559
         endpoints miss``; ``hold/func/FF: -0.083352 ns,
         u_control.u_base.east_table[23]$_DFF_P_/QN to
         u_control.u_base.east_table[17]$_DFF_P_/SI; 33 of 32557``; shift
         at FF: 40 endpoints, the same worst path
     * - electrical
       - ``slew/func/SS: 37 pins over; worst _072799_/B2 0.5086 ns (at most
         0.32)``; 22 at TT, 21 at FF
     * - clocks
       - ``slew/func/TT: 94.854 ps (at most 60),
         u_control.u_base.east_table[1022]$_DFF_P_/CLK; 20 of 15622 pins
         over``
     * - routing
       - 7,358 router violations; 0 of 88,045 signal nets open;
         ``Lef58EolKeepOut/M2: 2631``
     * - drc
       - 622 markers in 12 rules on 570 of 2,850 windows: M4 bends 142, V4
         spacing 113, V5 spacing 28 among them
     * - lvs
       - ``shorts: 467 shorts``; the GDS's cells match the database's
     * - size
       - ``cells: 62257 cells (at most 51000)``

Project checks
--------------

Each ran inside the same ``make signoff``, and each ``-fails`` target (the
check on a bad input) passed, that is, the check failed on it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift, bank and top
     - pass (top 148 s, every chain)
   * - SLVT share
     - pass: top 11.39% of 85,581 cells, bank 8.25% of 12,507, the
       hierarchy 10.23% of 135,609
   * - four-state, RTL and netlists
     - pass
   * - floorplan
     - bank pass; top fail: 84 logic cells west of 393.2 um
   * - R and C correlation
     - bank pass; top fail: C -10.35% on M4, +13.54% on M5, -13.69% on
       M6, +21.22% on M7
   * - slack correlation
     - bank fail (67.09%); top fail: 61.80% of setup endpoints within 30
       ps of the tree stage, 1 of 21 setup failures and 74 of 92 hold
       failures had margin there
   * - flat timing
     - fail: func setup -115.1 ps at SS (54 endpoints, TNS -1.07 ns), hold
       -59.8 ps at SS and -83.4 ps at FF (26 endpoints), all inside the
       top; inside the banks and across their pins every group passes
       (hold inside the banks +4.4 ps at FF)
   * - clock tree
     - fail: insertion 841.8 ps (mean 723.1) against 595, skew 192.2 ps
       against 100; 37.3 ps inside each bank; the bank alone 214.2 ps
       inside against 200

These repeat the figures that run 18 read by hand on the same databases.

What follows
------------

Nothing of the design changed in this run; its misses are those of run 18,
now with their sign-off lines. The top's routing (7,358 violations, most of
them over the tables' AND-OR cells and scan flops west of the spine) is the
item on which slack, slew, DRC and LVS depend. The top's reading beside this run is below.

Reading: the top without the AND-OR families, to a routed window
-----------------------------------------------------------------

On a scratch copy of commit bcdf5fa, with run 18's change
(``runs/018_top_synth_dont_use.diff``) and ``EXTRA_DONT_USE="AO32* AO33*
AO221* AO222*"``, the top was synthesized, placed, its tree built and
globally routed by the flow's stages on the saved bank (4 threads, beside
this run's sign-off), and window C of run 17 (x 450 to 500 um, y 124 to
186 um, the die cut to it) routed by ``make route-clip-tcb`` for one
iteration. Compared with run 17's window C on run 15's global route (the
flow's netlist, 3 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Flow's netlist (run 15, run 17's window)
     - Without the families (this reading)
   * - Cells in window C
     - 7,196
     - 6,657
   * - Violations after iteration 0
     - 2,857 (0.40 a cell)
     - 1,673 (0.25 a cell); 1,159 places, 356 of them end-of-line
       keep-out on M2 over a cell
   * - Iteration 0
     - 33 minutes
     - 9.5 minutes
   * - Global route, whole top
     - no overflow; setup -48.81 ps, TNS -0.42 ns
     - no overflow, 1,623,518 um; setup -38.13 ps, TNS -0.51 ns

The change takes 41% of the window's violations away (37% a cell) with
no overflow and no setup loss at global route. It is one window and one
iteration, read beside another run, and the whole top was not routed with
it; it is a candidate for the flow, not a result. The run was stopped
after the window's route.
