Run 25: the flow's mends laid out, and the clock tree's copies undone
=====================================================================

Run 24's top missed recovery by 209.0 ps on the paths from ``core_rst_n``
to the port reset synchronizers, which the flow's constraints did not
bound by 1 ns, and its clock skew was 246.6 ps, from a copy of a tap
buffer. This run lays out the flow's mends of commit 55c1dd1 and then,
on the same route, the ECO and Vt-swap stages of commit 5303293. The RTL
and the bank are run 24's (RTL of commit 68cd8a0, the bank of run 23).

First pass: the flow of commit 55c1dd1
--------------------------------------

A clean clone at commit 55c1dd1 ran the top from synthesis to GDS.

- Tree stage: 4,471 and then 4,765 clock tree cells held from repair;
  setup -21.3 ps at the east tables' clock gate enables, the reset paths
  at -15.8 ps. The stage's setup repair still copied the tap buffer
  ``clock_tap_4_1`` ("Cloned 1 instances"): gate cloning does not honour
  the hold. The copy is fed from the tap's feed, ahead of the eight
  balancing stages, and drives the clock gate of the descriptor's output
  register.
- Global route: 0 overflow, setup -13.0 ps.
- Detailed route: 0 violations and 0 antenna violations (29,301 after
  iteration 0), 1,790,180 um of wire, in 60.2 minutes.
- ECO stage: -58.4 ps on its extraction to +6.9 ps, 492 slew buffers in
  336 nets; ECO route with 0 violations; Vt-swap stage -57.7 ps to +8.8
  ps, 57 swaps, hold -1.34 ps; final stage +8.79 ps.

``signoff run signoff/tcb.toml --only slack,clocks,electrical`` and
``make clock-tree`` on these databases read:

.. code-block:: text

   slack       setup met in both modes, recovery met;
               hold/func/FF -0.001336 ns, u_hull.address_data[206] to u_hull.g_bank[3].data[78], 3 endpoints
   electrical  slew/func/SS: 66 pins over; worst _083551_/A 0.3753 ns (at most 0.32); TT 6, FF 3
   clocks      slew/func/TT: 102.96 ps (at most 60), u_pc.sram_address[6]$_DFFE_PP_/CLK; 89 of 17978 pins over
               port_skew/func/SS/core_clk: 0.056554 ns (at most 0.05), u_pc.access_valid at 0.4635, mean 0.5201
   clock tree  skew 249.1 ps: u_control.u_desc.desc_entry[13] at 324.0 ps to g_east[1].u_east.entries[395] at 573.1 ps;
               without the 19 descriptor registers 463.3 to 573.1 ps (109.8 ps); bank pins 341.3 to 359.5 ps

The reset paths were mended. Three causes were left:

- the copy of tap 4_1 (the descriptor's registers 196 ps before the
  mean);
- the Vt-swap stage's clock skew swap had made ``eco_clock_copy_104``, a
  BUFx6f copy that the ECO stage's clock net split put on the
  patch-constant store's SRAM address registers and its two SRAM clock
  pins, an RVT cell: 164.5 ps of clock slew at SS there;
- slew and hold that the ECO route left, which only the Vt-swap stage
  sees, and which it did not repair.

Second pass: the ECO and Vt-swap stages of commit 5303293
---------------------------------------------------------

``make gds-tcb CORES=12`` went on from the first pass's route.

ECO stage, on the route's extraction (-58.4 ps at the start):

- ``clone_1_clock_tap_4_1`` removed; the descriptor's clock gate moved to
  ``clock_balance_91_net``, whose driver's arrival was 483.7 ps against
  the gate's due 488.0 ps;
- 117 clock nets of registers more than 40 ps before the mean (558.7 ps
  on this extraction) delayed, 202 BUFx4 stages, the allocator's free map
  registers most of them;
- 60 clock nets split (105 driver copies, 1 repeater);
- design repair with a 20% slew margin: 657 slew misses, 1,007 buffers in
  606 nets, 126 cells resized;
- setup repair without gate cloning over 205 endpoints, hold repair over
  708 endpoints with 711 buffers;
- +15.3 ps at the end; 4,256 nets lost their wires.

ECO route: 0 violations and 0 antenna violations (29,065, 3,676, 1,806,
22, 3, 4 and 0), in 60.9 minutes on 12 threads, peak 33.7 GB.

Vt-swap stage, on the ECO route's extraction: setup -28.5 ps and hold
-1.52 ps at the start. The RVT swap of ``eco_clock_copy_104`` was taken
back (162.8 ps below it as RVT), so no clock buffer went to RVT; four
clock drivers went to SLVT for clock-pin slew; 77 pins over 300 ps of
slew fell to 10 with 34 swaps; one driver went to a slower flavour for
hold; 84 swaps in all, 19 other changes taken back. Setup repair ended at
-14.8 ps at the east tables' clock gate enables, with hold +3.20 ps. The
stage's closing report reads -2,487.7 ps; no path that ``report_checks``
lists in the same session misses by more than 14.8 ps, and the final
stage reads -14.81 ps (TNS -0.336 ns) on the same database, so the
figure is taken to be the timer's incremental worst-slack bookkeeping
after many swaps and swaps back; it was not traced further.

The first attempt to apply the swaps stopped: the list was read as a Tcl
list, which dropped the escapes of ``g_east[1].u_east.entries[1281]``.
It is now split on blanks, and the stage ran again with the same list.

Project checks
--------------

``SIGNOFF_PART=top CORES=10 make signoff`` (commit 5303293) ran the
project checks beside the sign-off run:

.. code-block:: text

   PASS  scan_tcb           53 items: 12 chains stitched and shifted, 0 wrong, 0 X
   PASS  floorplan_tcb      52 items; channels 5.976 um
   PASS  vt_tcb             SLVT 10.19% of 91,519 top cells; 9.48% of 140,555 over the hierarchy
   PASS  flat_timing_fails, four_state, four_state_fails, four_state_netlist (18 of 18)
   FAIL  rc_tcb       R within 1.5%; C -5.63% M2, +3.43% M3, -11.78% M4, +19.98% M5, -9.64% M6, +41.19% M7
   FAIL  slack_tcb    setup 64.05%, hold 81.53% within 30 ps of the tree stage; 0 of 54 setup failures had 30 ps there
   FAIL  flat_timing  func/slow setup -14.8 ps (54 endpoints, TNS -0.336 ns), the east tables' clock gate enables;
                      func/slow hold +19.5, func/fast setup +177.5, hold +3.2;
                      shift/slow setup +372.2, hold +29.1; shift/fast setup +672.9, hold +8.3
   FAIL  clock_tree   insertion 568.9 ps (pass); skew 113.0 ps, u_pc.sram_we at 455.9 to g_east[1].u_east.entries[404]
                      at 568.9; bank pins 345.3 to 361.9 ps (plan 340); inside each bank 180.3 to 188.1 ps

No reset path is among flat timing's failures. The skew's earliest sinks
are nine registers of the patch-constant store's SRAM interface (455.9
to 464.2 ps), on the leaf of tap 0_0, the tap nearest the clock port.
At the ECO stage only three of them were more than 40 ps before the mean
and were delayed; the others came 26 ps earlier than the ECO stage read
them once routed and after the Vt-swap stage made their drivers faster
for clock-pin slew. The slack correlation fell from 69.84% to 64.05%:
the ECO stage moved 117 clock nets after the tree stage.

Sign-off
--------

``signoff run signoff/tcb_bank.toml --record -j 3`` (the
``SIGNOFF_PART=bank`` step of ``make signoff``, commit c246705, on run
23's bank, unchanged):

.. code-block:: text

   SIGNOFF PASS tcb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +57.8 ps, hold +5.3 ps, 33.87 mW. Its project checks passed but
the slack correlation (76.43% of setup endpoints, pending), as in run 24.

``signoff run signoff/tcb.toml --record -j 10`` (the ``SIGNOFF_PART=top``
step, commit 5303293, 9,426 s, beside the project checks above):

.. code-block:: text

   PASS  lock, size (67854 cells), design, structure, bench (16 of 16), coverage (lines 100%,
         branches 99.531%), placement, equiv, gatesim, rtl, crossings (8 of 8), mutants (28 of 30),
         grid, lvs (7 of 7), power (188.84 mW), drc (3 of 3), parasitics, corners, macros, ir,
         exceptions, constrained, sdc, routing (6 of 6), levels, goals
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _083823_/A 0.3235 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _083823_/A 0.3235 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.014811 ns (at least 0), u_control.u_alloc.choice[95]$_DFF_P_/QN to
              g_east[1].u_east.g_slot[30].u_gate.u_icg/ENA; 54 of 37256 endpoints miss, by 0.3362 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 89.972 ps (at most 60), g_east[1].u_east.entries[1517]$_DFF_P_/CLK; 66 of 17978 pins over
         fail slew/shift/TT: the same
   SIGNOFF OPEN tcb (not signed off): 26 passed; open: slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

(The passed checks are listed on one line here; the log gives each with
its item count.) Recovery and hold pass in both modes (hold +3.2 ps), and
so does port skew.

Against run 22, before the port mends, and run 24:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
     - Run 25
   * - reset paths (recovery at sign-off; flat timing)
     - not measured (run 19's flat timing: -115.1 ps)
     - -209.0 ps; -212.1 ps
     - met; met
   * - ``core_clk`` skew
     - 106.4 ps
     - 246.6 ps
     - 113.0 ps
   * - pins over the 320 ps slew limit at SS
     - 27, worst 353.5 ps
     - 78, worst 409.8 ps
     - 1, 323.5 ps
   * - clock-pin slew at TT over 60 ps
     - 34 pins, 103.5 ps
     - 90 pins, 102.8 ps
     - 66 pins, 90.0 ps
   * - port skew at SS (limit 50 ps)
     - 70.7 ps
     - 79.3 ps
     - met
   * - setup at sign-off
     - not run (final stage -82.3 ps)
     - -12.3 ps
     - -14.8 ps

Worse than run 22: the skew, by 6.6 ps (the SRAM interface registers on
tap 0_0, which the ECO stage judged within its 40 ps window), and the
count of clock pins over 60 ps at TT (the east tables' slot clock gates'
leaves; the Vt-swap stage's bound of 85 ps at SS was too high for wire-bound
nets, whose TT slew reads nearly as at SS). The setup miss moved from the
request ports' inputs to the east tables' clock gate enables, which read
+8.8 ps at the first pass's final stage; the Vt-swap stage could not
mend them by swaps, and the cause of the 23.6 ps they lost between the
passes has not been traced (the launching register
``u_control.u_alloc.choice[95]`` was not among the delayed ones).

The routed top is ``doc/images/tcb_routed_run25.png``
(``scripts/layout_picture.tcl`` on ``6_final.odb``, resolution 0.9,
routing shown).
