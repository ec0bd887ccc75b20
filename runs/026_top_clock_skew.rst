Run 26: the clock skew mended by Vt swaps on run 25's route
===========================================================

Run 25 left two figures of the top worse than run 22's, before the port
mends: clock skew 113.0 ps (run 22: 106.4 ps) and 66 clock pins over
60 ps at TT (run 22: 34). This run is an ECO on run 25's routed
database. From run 25's ECO route (``5_6_eco_names.odb``: RTL of commit
68cd8a0, the flow of commit 55c1dd1 to the first route and of commit
5303293 from the ECO stage), the Vt-swap stage of commit cbd2a2f ran
again, then the final stage and GDS. No wire changed: a Vt swap keeps a
cell's size, footprint and pin shapes. The bank is run 23's, unchanged.

Cause of the skew
-----------------

On run 25's final database (``make clock-tree``), the earliest sinks were
nine SRAM interface registers of the patch-constant store on tap 0_0,
the tap nearest the clock port: ``u_pc.sram_we`` and
``sram_address[0,1,6]`` at 455.9 ps on ``clkbuf_1_1__f_clock_tap_0_0_regs``,
and ``sram_address[2..5,7]`` at 464.2 ps on ``eco_clock_copy_104``, a
copy that the ECO stage's clock net split had made; the latest sink was
``g_east[1].u_east.entries[404]`` at 568.9 ps. The Vt-swap stage has a
step for such registers, which swaps the buffers above them to RVT. In
run 25 it swapped none:

- its rule allowed a swap only while no sink below the buffer was at the
  top registers' mean or later, and the leaf of the first four registers
  also carries three registers (``u_pc.sram_ce``, ``read_done``,
  ``access_valid``) that the ECO stage had delayed by a chain to 569 ps;
- a swap was taken back where any clock pin below the buffer read over
  85 ps at SS, and the copy's two SRAM clock pins read 122 ps before any
  swap.

Vt-swap stage (commit cbd2a2f)
------------------------------

The skew step now bounds a register by the latest edge-triggered clock
pin of the top as well as by the mean: 100 ps before the latest here,
since this stage's arrivals carry the late derate and spread about 1.15
times as wide as the flat check's (run 25: 129.4 ps here, 113.0 ps there,
between the same two registers). A buffer is swapped while every sink
below it, with 7 ps for it and each level still to come, stays within
5 ps of the latest pin, and a swap is taken back only if it takes a
clock pin below past 85 ps or raises one already past it by more than
2 ps. On the ECO route's extraction (setup -28.5 ps, hold -1.52 ps at the
start):

- top registers' mean 560.5 ps, latest 613.5 ps, early bound 513.5 ps;
- ``clkbuf_1_0__f_clock_tap_4_1``, ``clkbuf_1_1__f_clock_tap_0_0_regs``,
  ``clkbuf_0_clock_tap_0_0_regs`` and ``clkbuf_regs_4_`` went to RVT;
  ``eco_clock_copy_104`` stayed LVT (162.9 ps at its SRAM pins as RVT);
- ``u_pc.sram_we`` went from 484.1 to 503.4 ps, ``sram_address[2..5,7]``
  from 493.0 to 515.1 ps;
- the rest as in run 25: four clock drivers to SLVT for clock-pin slew
  (``eco_clock_copy_104`` among them), 77 pins over 300 ps of slew to 10
  with 34 swaps, one driver to a slower flavour for hold; 88 swaps in all,
  19 other changes taken back; hold +3.20 ps. The final stage reads setup
  -14.81 ps, TNS -0.343 ns.

A first reading with the rule of commit c6ceffc took back the swaps of
``clkbuf_0_clock_tap_0_0_regs`` and ``clkbuf_regs_4_`` (132.9 ps at the
SRAM pins below, which read 122 ps before them); it was stopped after the
stage and is not in the layout.

``make clock-tree`` on the final hierarchy:

.. code-block:: text

   insertion: 568.9 ps at g_east[1].u_east.entries[404]$_DFF_P_/CLK, mean 522.2 (limit 595) PASS
   skew over every sink: 95.0 ps (limit 100), 473.9 at u_pc.sram_we$_DFFE_PP_/CLK to 568.9 at g_east[1].u_east.entries[404]$_DFF_P_/CLK PASS
   skew u_bank0 .. u_bank3: 20.5 ps each PASS
   u_bank0 .. u_bank3 clock pin: 345.5, 350.3, 361.9, 345.3 ps (limit 340) FAIL
   u_bank0 .. u_bank3 inside: 187.6, 188.1, 180.3, 187.4 ps after the pin (limit 200) PASS

The skew meets the requirement's 100 ps (run 22: 106.4 ps, run 25:
113.0 ps). ``u_bank2``'s pin is the latest of the four because run 25's
ECO stage split its clock net and put a BUFx6f (``eco_clock_repeater_0``)
ahead of the pin; the split now leaves a net to a bank's clock pin alone
(commit d5c7cd7), but this run keeps run 25's ECO stage.

A clock ECO on the final wires, tried and left out
--------------------------------------------------

Run 25's 66 clock pins over 60 ps at TT are leaves of the east tables'
slot clocks, each with nine or ten registers behind one BUFx12f over up
to 66 by 36 um, and the SRAM clock net of the patch-constant store. The ECO stage judges
its clock net split on the first route's wires, which the ECO route lays
anew. A clock ECO stage on the ECO route's own extraction was tried
(``runs/026_clock_eco.diff``, applies at commit d5c7cd7 with ``git
apply``):

- every clock net with a register or SRAM clock pin over 55 ps at SS was
  split into groups of at most 40 um, cut at the widest gap between
  sinks, each group away from the driver on a BUFx12f copy of the driver
  (153 nets, 416 copies, 1,487 edits, written as a journal since
  extraction drops the router's patches); the copies were legalized with
  every other cell locked (largest move 3.2 um);
- incremental route, first attempt: 3,683 violations after the first
  iteration, 176 after the second, then DRT-1231, a pin without an access
  point, on ``g_east[1].u_east.entries[710]/SI``, a net that the edits
  had not touched;
- second attempt, with the 929 nets of the cells beside the copies
  unrouted too: 8,402 and 282 violations, then the same DRT-1231 on the
  same pin;
- the whole top routed again on its guides: 29,338, 3,871, 1,721, 244
  violations, then 236 for 60 more iterations, in the east tables around
  the copies (M2 shorts, M3 spacing against the rails) and as cut spacing
  on V5 and V6 of the upper clock nets that now feed the copies.

The stage was taken out of the flow (commit d5c7cd7). The first list of
the attempt also split three nets to the banks' clock pins, behind a
repeater each; it was stopped before it was applied, and that finding is
what led to the ECO stage's change above.

Project checks
--------------

``scripts/run_signoff.sh`` with ``SIGNOFF_PART=top CORES=12`` (the recipe
of ``make signoff``; commit cbd2a2f, with ``make -o`` on the ECO route's
database, whose tree stage has changed since) ran the project checks
beside the sign-off run:

.. code-block:: text

   PASS  scan_tcb           53 items: 12 chains stitched and shifted, 0 wrong, 0 X
   PASS  floorplan_tcb      52 items; channels 5.976 um
   PASS  vt_tcb             SLVT 10.19% of 91,519 top cells; 9.48% of 140,555 over the hierarchy
   PASS  flat_timing_fails, four_state, four_state_fails, four_state_netlist
   FAIL  rc_tcb       R within 1.5%; C -5.63% M2, +3.43% M3, -11.78% M4, +19.98% M5, -9.64% M6, +41.19% M7
   FAIL  slack_tcb    setup 63.72%, hold 81.48% within 30 ps of the tree stage; 0 of 54 setup failures had 30 ps there;
                      3 of 3 hold failures had 10 ps there (u_pc.access_valid -2.9 ps, u_pc.access_write -0.6 ps,
                      u_request0.input_request[49] -0.3 ps)
   FAIL  flat_timing  func/slow setup -14.8 ps (54 endpoints, TNS -0.336 ns), the east tables' clock gate enables;
                      func/slow hold +5.6, func/fast setup +176.3, hold +3.2;
                      shift/slow setup +372.2, hold +12.0; shift/fast setup +672.9, hold +8.3
   FAIL  clock_tree   insertion 568.9 ps (pass); skew 95.0 ps (pass); bank pins 345.3 to 361.9 ps (plan 340);
                      inside each bank 180.3 to 188.1 ps

The slack check's three hold misses are input-port paths; the two of
``u_pc`` end at registers whose clock the skew step delayed
(``pc_wr_valid`` into ``u_pc.access_valid``). The check reads the constraints before the
extraction, so its port delays count from a register clock pin chosen
on the unextracted tree; read after the extraction, as the ECO and
Vt-swap stages read them, the same database holds ``u_pc.access_valid``
by +5.45 ps and its worst hold is +3.20 ps, and flat timing and the
sign-off read hold met.

``SIGNOFF_PART=bank`` (same commit) ran the bank's sign-off and checks
again on run 23's bank, beside the top's stages: ``SIGNOFF PASS
tcb_bank: 27 passed``, setup +57.8 ps, hold +5.3 ps, 33.87 mW; every
project check passed but the slack correlation (76.43%), as in run 25.

Sign-off
--------

``signoff run signoff/tcb.toml --record -j 12`` (the ``SIGNOFF_PART=top``
step, commit cbd2a2f, 9,045 s, beside the project checks above):

.. code-block:: text

   PASS  lock, size, design, structure, bench (16 of 16), coverage, placement, equiv, gatesim, rtl,
         crossings (8 of 8), mutants (28 of 30), grid, lvs (7 of 7), power, drc (3 of 3), parasitics,
         corners, macros, ir, exceptions, constrained, sdc, routing, levels, goals
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS and slew/shift/SS: 1 pins over; worst _083823_/A 0.3235 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.014811 ns (at least 0), u_control.u_alloc.choice[95]$_DFF_P_/QN to
              g_east[1].u_east.g_slot[30].u_gate.u_icg/ENA; 54 of 37256 endpoints miss, by 0.3362 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT and slew/shift/TT: 89.972 ps (at most 60), g_east[1].u_east.entries[1517]$_DFF_P_/CLK;
              66 of 17978 pins over
   SIGNOFF OPEN tcb (not signed off): 26 passed; open: slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

Hold passes in both modes at every corner (+3.2 ps at FF, +4.6 ps at SS),
and so do recovery and port skew (33.2 ps at SS, ``u_pc.access_valid`` at 555.1 ps against a mean of
521.9 ps; run 25: 27.6 ps). Power 188.84 mW, 67,854 cells.

Against run 22, before the port mends, and run 25:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
     - Run 26
   * - reset paths (recovery at sign-off; flat timing)
     - not measured (run 19's flat timing: -115.1 ps)
     - met; met
     - met; met
   * - ``core_clk`` skew
     - 106.4 ps
     - 113.0 ps
     - 95.0 ps
   * - pins over the 320 ps slew limit at SS
     - 27, worst 353.5 ps
     - 1, 323.5 ps
     - 1, 323.5 ps
   * - clock-pin slew at TT over 60 ps
     - 34 pins, 103.5 ps
     - 66 pins, 90.0 ps
     - 66 pins, 90.0 ps
   * - port skew at SS (limit 50 ps)
     - 70.7 ps
     - met
     - met
   * - setup at sign-off
     - not run (final stage -82.3 ps)
     - -14.8 ps
     - -14.8 ps

Worse than run 22: the count of clock pins over 60 ps at TT (66 against
34, though the worst is 90.0 ps against 103.5 ps). These are the leaves
that the ECO route lays after the ECO stage has judged them; mending them
needs a change of wires that routes clean, which the clock ECO above did
not give.
