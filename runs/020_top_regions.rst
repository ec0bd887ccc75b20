Run 20: the top in unit regions, with port registers and table copies
======================================================================

Runs 17 to 19 showed that the top could not be routed as it was built. The
tables west of the spine put 1,003 scan flops and about 35,000 cell pins in
one 50 by 62 um tile (11.3 pins per um2). Routed on its own, a window of that
tile left thousands of violations between the inputs of the AO221 and AO32
cells, at the scan flops' pins and on the clock trees below the tables' 384
gates (run 17), and the whole top kept 7,358 violations at sign-off (run 19).
Run 19 also missed setup by 103 ps on the retire port into the wave
counters. These reports are the reason for the RTL change after the freeze
that this run makes, together with a new floorplan.

Changes
-------

- RTL: the wave and allocation ports are captured in ungated port registers
  beside their pins. A transfer reaches the counters one cycle later, and a
  two-entry holding queue keeps launches in order behind a launch that waits
  at count 255. The east base table has two copies, each read by a pair of
  request paths, so no table bit drives all four read trees. The interface
  specification, the reference model, the cases and the bench moved to the
  added cycle.
- Synthesis leaves out the AO32, AO33, AO221 and AO222 families at the top.
- Floorplan: each unit is fenced in a region of its own during global
  placement, sized from its cells at 15% density (the specification,
  Floorplan). Routability-driven placement is off, since it inflated the wave
  counters beyond their region and the placer diverged (GPL-0305).
- Clock: the trunk runs north from the corner to the spine's height and east
  through the empty middle of the west part, on SLVT BUFx12f every 90 um with
  a double-width, double-spacing rule. The clock's upper nets route on M6 and
  M7 only. The tree builder's own rule on its root nets then left the two-pin
  net between the hull's address gate and its first buffer unroutable (474
  overflows, all on M6 and M7), so that rule is removed after the tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (or as named)
     - Run 20
   * - Top cells after synthesis
     - 62,257
     - 70,328 (17,390 flops)
   * - Densest 50 x 50 um tile
     - 11.3 pins per um2 (run 17)
     - 5.2 pins per um2, in the wave counters
   * - Placement, ideal clocks
     - not recorded
     - WNS -32.2 ps, TNS -0.23 ns
   * - Tree stage
     - not recorded
     - WNS -31.5 ps, TNS -0.54 ns
   * - Global route: overflow
     - 0
     - 0 (9.84% of the resources used, 2,087,025 um)
   * - Global route: setup, hold (flow's constraints)
     - -48.8 ps (run 19's reading on run 18's netlist)
     - +2.1 ps, TNS 0; hold +7.3 ps
   * - Hold cells, all / on input-port paths
     - 5,434 on input ports (run 13)
     - 6,392 / 2,522
   * - Window of the wave counters (200 50 260 112), violations by iteration
     - 2,857 after iteration 0 in window C (run 17)
     - 1,256, 144, 7, 0 in 5.6 minutes on 3 threads
   * - Window of the east tables in the spine (550 150 610 212)
     - not routed
     - 1,522, 216, 143, 2 (two M4 shorts with a supply net) in 7.6 minutes

The floorplan check (``make check-floorplan-tcb``) passes 52 items on the
placed top: every unit's registers lie in their region, and the cell
density in each region is between 3.0% and 14.4% against the placer's 18%.
The placed picture with its regions is ``doc/images/tcb_placed_run20.png``
and the global-route congestion map is ``doc/images/tcb_congestion_run20.png``.
The windows were routed on a global route of the tree-stage database without
the global-route stage's repair, with ``scripts/route_clip.tcl``.

The first placement, with the core side of the register block in the
southwest corner and the wave counters east of the west table, missed setup
by 959 ps at placement: the allocator's slot search read the wave counters'
allocated flags 160 um away and fed the register block's descriptor
arbitration 450 um away. The register block's core side moved into the
allocator's region and the wave counters between the west table and the
allocator, which gave the -32.2 ps above.

Clock
-----

The clock misses its targets by a wide margin. On placement parasitics,
after the balancing pass, the top's registers sit at a mean of 862.5 ps and
the banks' registers were delayed to 873.0 ps, against at most 595 ps for
every sink. The single tap feeds a tree of 17,908 sinks spread over the
whole west part and the spine, whose median was 827 ps before balancing. A
reading with one tap for each region, fed from the nearest trunk repeater
(``runs/020_cts_region_taps.diff``, not in the flow), brought every region
and the banks to means of 758 to 778 ps, about 100 ps better, which is still
far from the target. On placement parasitics the trunk reaches the banks'
pins at about 450 ps, against a budget of 340 ps. Those estimates use M5's
resistance for every clock wire, not the trunk's double-width M6 and M7, so
the trunk is to be measured on the routed and extracted top before it is
sized again.

The bank's tree was built of SLVT buffers, with its SRAMs one buffer above
their neighbours' leaf. Its sinks then spanned 157 to 239 ps from the bank's
clock pin, against 183.5 to 220.6 ps for the LVT tree, because the tree
builder delays the register tree to the clock gates' branches (five delay
buffers at the root) and the level above the leaves drove 98 fF. The change
was taken back, and the bank is built as before.

Whole top route
---------------

With the global route above, the router ran to its own end on 12 threads
and left no violation: 31,639 after iteration 0, then 4,692, 3,165, 167, 8,
1, 1 and 0, in 51.5 minutes at a peak of 32.3 GB. The antenna check found no
violation. Run 19's route of the packed floorplan left 7,358 at sign-off.
The routed top is ``doc/images/tcb_routed_run20.png``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31639.
   [INFO DRT-0199]   Number of violations = 4692.
   [INFO DRT-0199]   Number of violations = 3165.
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:19:10, elapsed time = 00:51:31, memory = 27275.53 (MB), peak = 32273.38 (MB)

On the routed top's extraction the ECO stage read setup at -97.4 ps (TNS
-4.45 ns) on the flow's constraints, against +2.1 ps at global route. The
worst paths run from the west table's read into the allocator's chunk
release and into the wave counters' count registers. The stage's repair
brought setup to +2.2 ps with 192 hold buffers.

Bank
----

The bank's sign-off run with ``--release`` passed (``SIGNOFF PASS
tcb_bank: 28 passed``) on the bank as built in this run, whose flow is that
of run 19.

The bank's endpoints moved by -40.1 ps on average from the tree stage to the
route (deviation 63.4 ps), so that 67.09% of them stayed within 30 ps. By
pin, the scan enables moved by -90.2 ps, the clock-gate enables by -103.8 ps,
the SRAMs' inputs by -35 to -65 ps and the data inputs by -36.8 ps. The scan
enable's and the gate enables' buffer trees were built only at global route,
where the slew and fanout limits were first set, and the SRAM inputs' hold
buffers were added there too. With the limits set at placement and the SRAM
hold buffers placed at the tree stage (a reading in a copy of the flow, with
``buffer_sram_inputs`` in ``flow/common/sram_clocks.tcl``), the mean move
fell to -14.1 ps (deviation 20.6 ps) and 79.88% of the setup endpoints and
98.99% of the hold endpoints stayed within 30 ps, against 67.09% and
90.65%. The routed bank's setup rose from +54.6 to +70.1 ps. The scan
enables still moved by -37.9 ps on average, all with more than 8 ns of
slack, which the 95% target still counts.

The change entered the flow at commit 1367f7d. The bank built with it signs
off (``SIGNOFF PASS tcb_bank: 27 passed``, setup +70.1 ps, hold +5.5 ps);
its ``--release`` run has not been made. The top of this run was built on
the bank as it was before the change, and a rebuild from the commit that
carries it starts the top again from its tree stage.

ECO route and final stage
-------------------------

The ECO route, which routes the whole top again after the ECO stage's
edits, also ran to no violations (31,646 after iteration 0, then 4,689,
3,173, 160, 6 and 0). The final stage's own report, on its extraction at
the slow corner and the flow's constraints, reads setup -115.3 ps (TNS
-0.95 ns, worst at ``u_control.u_wave.errors[1]``, then the allocator's
chunk release from the west table) and hold +16.8 ps. The reroute lost the
ECO stage's +2.2 ps: the paths from the west table's read to the allocator
cross the wave counters' region, about 130 um, and their wires changed.

Clock on the extracted hierarchy
--------------------------------

``scripts/clock_tree_check.py`` on both levels' final netlists and
parasitics (the check behind ``make clock-tree``):

.. code-block:: text

   insertion: 747.3 ps at u_bank2/g_subbank[3].u_sram.u_ram/clk, mean 705.1 (limit 595) FAIL
   skew over every sink: 96.2 ps (limit 100), 651.1 at u_pc.sram_we$_DFFE_PP_/CLK to 747.3 at u_bank2/g_subbank[3].u_sram.u_ram/clk PASS
   u_bank2 clock pin: 537.7 ps at u_bank2/delaybuf_19_core_clk/A (limit 340) FAIL
   u_bank2 inside: 209.6 ps after the pin (limit 200) FAIL

Skew over all 25,142 sinks is 96.2 ps, against 192.2 ps in run 19. The
trunk itself is fast: on the top's extraction its SLVT repeaters on the
double-width M6 and M7 rule take 27 to 30 ps for each 90 um, and its end
is reached at 266.7 ps. The banks' pins are late because the balancing step put eight
BUFx4 stages (185 ps) ahead of the banks' branch, to meet the top's own
registers, which the tree below the single tap takes to 651 to 739 ps. The
tree-stage estimate put those registers at 862.5 ps, about 140 ps above
their extracted arrival, so the estimate that the balancing used was also
too pessimistic. Without the delay stages the banks' pins would be at
about 340 ps. The cause of the miss is therefore the depth of the top's own
tree below one tap, and the next step is one tap a region, as in the
reading above, with the balancing taken from an extracted trunk.

R and C on the routed top
-------------------------

``scripts/check_rc.py`` on the routed top (the check behind ``make
check-rc-tcb``) finds R within 1.5% on every layer, and C off in a pattern
that follows the direction of each layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire at the top (um)
     - C estimate (fF/um)
     - C extracted (fF/um)
     - of it to ground
     - Estimate against extraction
   * - M2
     - 589,440
     - 0.1734
     - 0.1874
     - 0.0907
     - -7.44%
   * - M3
     - 642,160
     - 0.1664
     - 0.1650
     - 0.0692
     - +0.83%
   * - M4
     - 402,802
     - 0.1683
     - 0.1936
     - 0.0713
     - -13.05%
   * - M5
     - 91,242
     - 0.1776
     - 0.1576
     - 0.0814
     - +12.70%
   * - M6
     - 148,885
     - 0.1655
     - 0.1848
     - 0.0840
     - -10.45%
   * - M7
     - 14,591
     - 0.1848
     - 0.1400
     - 0.1087
     - +31.99%

The estimates were fitted on the routed bank, whose wires run densely on M2
to M6. At the top the horizontal layers M2, M4 and M6 carry the long runs
of the spine and the south band beside many neighbours, so their coupling,
the part of C that is not to ground, is larger than in the bank, and the
sparse vertical layers M5 and M7 have little coupling. A single C per
micron on each layer cannot follow that: a fit that splits the difference
between the two levels would still be 5.5% to 7% off on M4, M5 and M6 at
each of them. M7 is not used in the bank, so its C can be fitted on the
top alone. No refit was made in this run.

Slack from the tree stage to the routed top
-------------------------------------------

``scripts/check_slack_correlation.py`` on the top's tree-stage and final
databases: 56.19% of 57,858 setup endpoints and 64.07% of the hold
endpoints stay within 30 ps of their tree-stage slack; the mean move is
-65.4 ps (deviation 119.3 ps). Of the 48 setup failures after route, 28 had
30 ps at the tree stage, all in the allocator's chunk release and the wave
counters' error and count registers. By pin, 17,507 of the setup endpoints
outside the window are scan enables and 6,821 data inputs. The scan
enable's buffer tree is built at global route at the top too, since the top's
placement sets no slew or fanout limit; the bank's change (limits at
placement) has not been made at the top.

Sign-off checks on the routed top
---------------------------------

``signoff run signoff/tcb.toml --only`` with the placement, grid, LVS,
electrical, parasitics, corners and slack checks, on the routed top of this
run and its bank:

- placement (4 items) and grid (7 items) pass, and corners and parasitics
  pass.
- LVS: no short and no open, every pin and port on its net. The sign-off
  reports that nothing fails under the pending row ``tcb:lvs``; the row stays
  until the next layout passes too.
- Slack: hold is met in both modes at every corner (worst +6.0 ps at FF in
  ``func``, +5.9 ps in ``shift``). Setup misses only in ``func`` at SS: -115.3
  ps over 48 of 37,244 endpoints, 0.95 ns in all, from the wave counters'
  retire registers into their error flags and from the west table into the
  allocator's chunk release.
- Electrical: 269 pins over the 320 ps slew limit at SS (204 at TT, 242 at
  FF), worst 404.1 ps, all on the east tables' scan enables.

The worst setup path launches at 750.9 ps and is captured at 645.8 ps on
two leaves of the single tap's tree (after 55 ps of common-path pessimism is
given back), and its data crosses a BUFx5 driving 36 fF over a long wire
into an RVT NOR2x1 (171 ps). The ECO stage had repaired it on the first
route's extraction, and the ECO route routed every net again.

The routing check, the clock check, IR drop and DRC did not finish: they
were stopped to free memory for run 21's route, so the routed top of this
run has no DRC or IR figure.

Open
----

The clock's insertion, the bank's clock pins and its inside delay, setup at
SS, the scan enables' slew and the correlation targets are open, each with
its figure in the sign-off's pending list.
