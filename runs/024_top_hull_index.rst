Run 24: the hull's word index placed with the hull
====================================================

Run 23's top missed setup by 230.7 ps at global route in the hull's word
index (``cp * stride4 + group``), whose multiplier its placement put in
the allocator's region beside the descriptor's output register. This run
places that register and ``hs_ready``, which feed only the hull and its
port, in the hull's region, and holds the inverter between each port
synchronizer's two flops beside them through global placement. The RTL
and the bank are run 23's (commit 68cd8a0); the flow is commit 14ba901.
The top was built from its placement to global route.

Placement
---------

The first placement moved only the registers. The inverter ahead of the
domain port synchronizer's second flop had joined the register region
by its neighbours' votes, 700 um from its flops:

.. code-block:: text

   u_domain_port_reset_sync.enable$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)  952.53 1129.17 -176.64 (VIOLATED)

A move after global placement found the inverter of only one copy,
since the placer's own buffering had already split the other three nets,
so the inverters are now held with their flops from before global
placement. The placement then read:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - run 22
     - -72.2
     - -1.87
     - ``u_control.u_alloc.u_chunks.free_tree[504]``
   * - run 23
     - -309.2
     - -47.44
     - ``u_hull.address_row[4]``
   * - run 24
     - -148.4
     - -15.06
     - ``u_control.u_alloc.u_chunks.release_launch_order[1]``

The hull's index left the worst list. The allocator's chunk release, fed
by the wave counters' free decision, which the retire taken by a held
launch lengthens, comes first.

Tree stage and global route
---------------------------

The tree stage's design repair buffered 64 nets (136 buffers). Setup
repair started at -325.7 ps over 973 endpoints, the east tables' clock
gate enables first, and ended at -9.9 ps over 113 (end-point TNS -30.3
ps). Global route: 0 overflow (9.39% of the resources), 725 design-rule
buffers, setup repair from -16.8 ps over 183 endpoints to -14.8 ps over 82
(end-point TNS -125.3 ps), the descriptor's output register
``u_control.u_desc.desc_entry[19]`` first: its SRAM read now crosses to
the hull's region.
Hold repair added 866 buffers. The stage read, on the flow's constraints:

.. code-block:: text

   Design area 70798 um^2 26% utilization.
   worst slack max -14.84
   tns max -137.73
   worst slack min 10.00
   u_control.u_desc.desc_entry[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1285.29 1300.13  -14.84 (VIOLATED)
   g_east[1].u_east.g_slot[51].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1363.39 1377.76  -14.37 (VIOLATED)

The worst is a scan path into the descriptor's output register, which
the chains, stitched by location, now reach from the hull's region;
the east tables' clock gate enables follow, as in run 22.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - run 22 (RTL before the port mends)
     - 0
     - -4.45
     - -0.017
     - met
   * - run 23
     - 0
     - -230.7
     - -3.56
     - +8.8
   * - run 24
     - 0
     - -14.8
     - -0.138
     - +10.0

Detailed route
--------------

The whole top routed to its own end with no violation and no antenna
violation: 29,213 violations after iteration 0, then 3,848, 1,570, 8 and
0, in 56.2 minutes on 14 threads (peak 33.3 GB), 1,792,216 um of wire.

ECO, ECO route, Vt swap and final stage
--------------------------------------

``make gds-tcb CORES=14`` went on from the saved route (flow of commit
4206e8c, which changes no stage since 14ba901). On its extraction, the
ECO stage read setup -55.1 ps (TNS -0.97 ns) at
``u_control.u_alloc.u_chunks.release_retire_base[3]`` and
``u_control.u_wave.errors[0]``. It split 72 clock nets, repaired 324 slew
misses with 472 buffers, resized 228 cells and added 286 hold buffers,
and read +1.8 ps. 2,257 nets lost their wires.

The ECO route routed the whole top again with no violation and no
antenna violation: 29,166, 3,752, 1,645, 24, 2, 2 and 0 violations, in
52.8 minutes on 14 threads (peak 33.9 GB), 1,795,532 um of wire.

The Vt-swap stage read -68.6 ps on the new route, at the domain request
ports' inputs (``dom1_req_slot[3]`` into
``u_request1.input_slot_high[7]``, through the hold buffer
``hold24750``). It swapped 51 cells and 5 clock buffers, and read -7.1 ps
at the east tables' clock gate enables. The final stage read -27.7 ps
(TNS -0.48 ns) on the same wires, at the same input paths, and hold
+20.6 ps; area 70,886 um2.

The two stages read the port delays against different register clock
pins. The constraints' port delays count from the register clock pin
nearest the mean arrival, and that pin is chosen when the constraints
are read. Both stages read them before the extraction, with different
corners loaded. Flat timing reads the extraction first, and reads -15.3
ps at the same endpoint. The ECO and Vt-swap stages now read the
constraints again after the extraction (commit 55c1dd1). The final
stage's report still reads them before it.

The routed top is ``doc/images/tcb_routed_run24.png``
(``scripts/layout_picture.tcl`` on ``6_final.odb``, resolution 0.9,
routing shown).

Project checks on the final top
-------------------------------

``SIGNOFF_PART=top CORES=8 make signoff`` (commit 17f8652) ran every
check on the final databases of both levels; the bank's are run 23's. The
verdicts and figures below are summarized from the step logs
(``build/signoff_logs``).

.. code-block:: text

   PASS  scan_tcb           53 items: 12 chains stitched and shifted, 0 wrong, 0 X
   PASS  floorplan_tcb      52 items; channels 5.976 um
   PASS  vt_tcb             SLVT 9.77% of 90,465 top cells; 9.20% of 139,501 over the hierarchy
   FAIL  rc_tcb             R within 1.5% on every layer; C -5.57% M2, +3.52% M3, -12.02% M4,
                            +19.63% M5, -9.92% M6, +39.87% M7 (limit 5%)
   FAIL  slack_tcb          setup 69.84%, hold 82.52% of endpoints within 30 ps of the tree
                            stage's slack; 0 of 5 setup failures after route had 30 ps there
   FAIL  flat_timing        func/slow setup -212.1 ps (28 endpoints, TNS -0.85 ns);
                            func/slow hold +20.6, func/fast setup +149.7, hold +2.6;
                            shift/slow setup +353.3, hold +26.2; shift/fast setup +656.2, hold +8.3
   PASS  flat_timing_fails
   FAIL  clock_tree         insertion 571.8 ps (limit 595, pass); skew 246.6 ps (limit 100);
                            bank pins 344.0 to 358.4 ps (plan 340); inside each bank 180.2 to 189.0 ps
   PASS  four_state, four_state_fails
   PASS  four_state_netlist 18 of 18 outputs with no X or Z in 320 cycles

Flat timing's four worst endpoints are the reset pins of the domain and
hull port synchronizers, from ``core_rst_n`` (-212.1 and -137.6 ps). The
functional constraints bound those paths by 1 ns from the port's
reference, the flow's by the 6 ns shift period only, so no stage
repaired them. They cross the die through nine BUFx2 and BUFx3 cells.
The flow's constraints now bound them by 1 ns too (commit 55c1dd1). The
next 24 are the request ports' input paths (-15.3 ps and less) and three
east table clock gate enables (-7.1 ps).

The skew comes from 19 registers, the descriptor's output register
``u_control.u_desc.desc_entry``, clocked at 325.2 ps against a mean of
520.7 ps. The other sinks span 441.0 to 571.8 ps (130.8 ps). Their gate
hangs on ``clone_1_clock_tap_4_1``, a copy of the tap buffer that the
tree stage's setup repair made ("Cloned 4 instances"). The copy is fed
from the tap's feed, ahead of the eight balancing stages in front of the
tap itself, and the balancing walks only the taps' own nets. The tree's
buffers are now held from repair at the tree and ECO stages (commit
55c1dd1). The earliest of the other sinks are the patch-constant store's
SRAM interface registers (441.0 ps), as in run 22.

Not run on this top: ``make route-clip-tcb`` and the spine report.

Sign-off
--------

``signoff run signoff/tcb_bank.toml --record -j 4`` (the
``SIGNOFF_PART=bank`` step of ``make signoff``, commit 17f8652, on run
23's bank):

.. code-block:: text

   SIGNOFF PASS tcb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's figures: setup +57.8 ps, hold +5.3 ps, power 33.87 mW, 8,332
synthesized cells. Its project checks passed (scan shift, clock tree,
SLVT 8.17%, R and C within 3.38%, floorplan), except the slack
correlation (76.43% of setup endpoints, pending).

``signoff run signoff/tcb.toml --record -j 8`` (the ``SIGNOFF_PART=top``
step, 8,142 s, beside the project checks above):

.. code-block:: text

   PASS  design, structure, bench (16 of 16), coverage (lines 100%, branches 99.531%),
         equiv, gatesim, rtl, mutants (28 of 30), grid, placement, lvs (7 of 7),
         crossings (8 of 8), macros, parasitics, corners, power, exceptions,
         constrained, sdc, ir, size (67854 cells), levels, goals
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 78 pins over; worst output16700/A 0.4098 ns (at most 0.32)
         fail slew/func/TT: 7 pins over; worst _086761_/B1 0.371 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed
         fail recovery/func/SS: -0.20901 ns (at least 0), core_rst_n to
              u_domain_port_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 14 endpoints miss, by 0.687 ns in all
         fail setup/func/SS: -0.012291 ns (at least 0), dom1_req_slot[3] to
              u_request1.input_slot_high[7]$_SDFF_PP0_/D; 18 of 37256 endpoints miss, by 0.1007 ns in all
   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.079316 ns (at most 0.05), u_pc.access_valid$_SDFF_PP0_/CLK
              at 0.4412, mean 0.5205; 1 of 3848 port registers over
         fail slew/func/TT: 102.78 ps (at most 60), u_pc.sram_address[6]$_DFFE_PP_/CLK; 90 of 17978 pins over
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row tcb:drc: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row tcb:routing: remove the row
   SIGNOFF FAIL tcb (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

(The passed checks are listed on one line here; the log gives each with
its item count.) The deck ran on 570 of the die's 2,850 windows with no
marker outside the stock rules (361,505 stock markers, not judged). The
routing check found 0 violations, 0 opens and 0 shorts. Both failed
only because their pending rows had nothing left under them. The two
rows are now removed, and the run has not been repeated with the new
list. The remaining open items are in ``signoff/pending`` with these
figures. The shift mode's slew items read as the functional ones.

The top's recovery miss is flat timing's reset paths. The setup miss is
the request ports' inputs, whose hold buffers the ECO stage placed on
the shared part of the path. The clock misses are the patch-constant
store's SRAM interface registers near the clock port, as in run 22.

Run 25
------

The flow's mends were laid out in run 25 (``runs/025_top_clock_copies.rst``).
