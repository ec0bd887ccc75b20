Run 27: the slow clock leaves routed again on M6 and M7, left out
==================================================================

Runs 25 and 26 read 66 clock pins over the 60 ps clock-pin slew limit at
TT (up to 90.0 ps), against 34 in run 22 before the port mends. This run
is an ECO on run 25's routed database, like run 26: from run 25's ECO
route (``5_6_eco_names.odb``: RTL of commit 68cd8a0, the flow of commit
55c1dd1 to the first route and of commit 5303293 from the ECO stage), the
new clock leaf stage of commit 922fd58 ran, then the Vt-swap stage, the
final stage and GDS, all on commit 922fd58. The tree stage changed after
run 25's route (commit 6d94d49), so ``make -o`` held the ECO route's
database as built. The bank is run 23's, unchanged.

The clock-pin slew came down from 66 pins to 5, but sign-off's routing
check failed on 43 spacing violations between the rerouted leaves and the
clock trunk's wide wires. The stage is not in the flow, and run 26 stays
the layout of record. Its scripts are ``runs/027_clock_layers.diff``,
which applies with ``git apply`` at commit 4e965f5, which took the stage
out.

Cause
-----

On run 26's final database with its own extraction at TT (the flow's
``6_final.spef``, which gives the same 66 pins as sign-off), 61 of the 66
pins sit on 20 leaf nets of the east tables' slot clocks, each with nine
or ten registers over up to 67 by 54 um behind one BUFx12f. The driver's
own output slew is 15 to 35 ps; the rest comes from the wire. The global
router keeps the clock's trunk and upper tree on M6 and M7
(``TOP_CLOCK_LAYERS``) but routes leaf nets, those that reach a register
clock pin, on the signal layers, and the ECO route laid these leaves on
M2 to M4. ``clknet_1_1__leaf_g_east[1].u_east.g_slot[89].slot_clk``, for
example, had 12.9 um of M2, 67.1 um of M3 and 79.9 um of M4, at 29.7,
31.3 and 18.0 ohm/um in the flow's per-layer figures (fitted to the
extraction) against 11.9 and 12.5 on M6 and M7.

The other five pins are ``u_pc.sram_address[2..5,7]`` behind
``eco_clock_copy_104``, a BUFx6f that the ECO stage made, which also
drives the patch-constant store's two SRAM clock pins. Its own output
slew is 75.7 ps at TT, so its pins are bound by the driver, not the wire.

Global routes of the 21 slow nets and two others (the bank pin net of
``u_bank1`` and the descriptor SRAM's leaf) alone, on the ECO route's database
with every other wire kept, estimated at SS from the global route (these
estimates read lower than the extraction) gave 22 sinks over 60 ps on
M2 to M7, 13 on M4 to M7, 11 on M5 to M7 and 7 on M6 to M7; the seven
left on M6 to M7 are the five registers and two SRAM clock pins of
``eco_clock_copy_104``.

Clock leaf stage (commit 922fd58)
---------------------------------

A new stage between the ECO route's net names and the Vt-swap stage
(``flow/tcb/eco_clock_layers.tcl``, ``eco_clock_layers_apply.tcl``):

- the first session extracts the routed top and lists every leaf net
  with a register clock pin over 58 ps at SS; over the pins above 55 ps
  at TT in run 26 (sign-off's extraction), SS read 1.04 to 1.48 times TT,
  1.09 in the median, so 58 ps at SS keeps every pin that the limit at TT
  would find. It listed
  94 nets, 93 east table slot leaves and ``eco_clock_copy_104_net``, with
  321 register clock pins over 58 ps;
- the second session removes the wires of those 94 nets only, routes
  them globally on M6 and M7 with every other net left out of the global
  router (13,466 um), sets the layers back and runs the detailed router
  on the whole top. No cell changes, so every pin keeps the access points
  of run 25's route. Violations after each iteration: 919, 35, 17, 1, 1,
  0; 41 minutes at 12 threads; 0 antenna violations.

Vt-swap stage, final stage and GDS
----------------------------------

On the new route's extraction the Vt-swap stage read setup -28.54 ps and
hold -1.52 ps at the start, as in run 26, and made the same kinds of
change: the four clock buffers above the patch-constant store's SRAM
interface registers to RVT (top registers' mean 560.5 ps, latest 614.7
ps), two clock drivers to SLVT for clock-pin slew, 80 pins over 300 ps of
slew to 10 with 34 swaps, one cell to a slower flavour for hold; 85 swaps
in all, 15 other changes taken back; hold +3.20 ps. The final stage reads
setup -14.47 ps, TNS -0.279 ns.

Clock-pin slew at TT on the final database, from the flow's extraction
(``6_final.spef``, TT libraries; register clock pins, the SRAM and bank
pins left out as sign-off leaves them out):

.. code-block:: text

   run 26: 66 pins over 60 ps, worst 90.0 ps (g_east[1].u_east.entries[1517])
   run 27:  5 pins over 60 ps, worst 79.9 ps (u_pc.sram_address[2], behind eco_clock_copy_104)

No east table clock pin reads over 55 ps. The patch-constant store's SRAM
clock pins went from 104 to 76 ps; the five registers beside them went
from 76.0 to 79.9 ps, with the driver's own output slew, from 75.7 to
79.2 ps, since the net now also carries the via stacks to M6.

``make clock-tree`` on the final hierarchy:

.. code-block:: text

   insertion: 570.1 ps at g_east[1].u_east.entries[404]$_DFF_P_/CLK, mean 522.3 (limit 595) PASS
   skew over every sink: 96.1 ps (limit 100), 473.9 at u_pc.sram_we$_DFFE_PP_/CLK to 570.1 at g_east[1].u_east.entries[404]$_DFF_P_/CLK PASS
   skew u_bank0 .. u_bank3: 20.5 ps each PASS
   u_bank0 .. u_bank3 clock pin: 345.6, 350.4, 362.2, 345.5 ps (limit 340) FAIL
   u_bank0 .. u_bank3 inside: 187.6, 188.0, 180.3, 187.4 ps after the pin (limit 200) PASS

The latest sink, ``entries[404]``, is not on a rerouted leaf, and moved
by 1.2 ps.

Sign-off
--------

``scripts/run_signoff.sh`` with ``SIGNOFF_PART=top CORES=12`` (the recipe
of ``make signoff``, commit 922fd58, with the same ``make -o``), 9,378 s
for the sign-off command:

.. code-block:: text

   PASS  lock, size, design, structure, bench (16 of 16), placement, coverage, equiv, mutants, rtl,
         gatesim, crossings, parasitics, corners, grid, lvs (7 of 7), drc (3 of 3), exceptions,
         constrained, sdc, power, macros, ir, levels, goals
   OPEN  electrical   fail slew/func/SS and slew/shift/SS: 1 pins over; worst _083823_/A 0.324 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.014468 ns, u_control.u_alloc.choice[95]$_DFF_P_/QN to
                      g_east[1].u_east.g_slot[30].u_gate.u_icg/ENA; 49 of 37256 endpoints miss, by 0.2717 ns in all
   OPEN  clocks       fail slew/func/TT and slew/shift/TT: 79.923 ps (at most 60),
                      u_pc.sram_address[2]$_DFFE_PP_/CLK; 5 of 17978 pins over
   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M6: 38, e.g. clknet_1_0__leaf_g_east[1].u_east.g_slot[109].slot_clk
              and clock_trunk_7_net at 527.738 186.464 um
         fail rules/Metal_Spacing/M7: 5, e.g. clknet_1_0__leaf_g_east[1].u_east.g_slot[122].slot_clk
              and clock_feed_5_2_0_net at 526.720 217.872 um
   SIGNOFF FAIL tcb (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

Hold +3.2 ps at FF and +5.0 ps at SS, port skew 33.2 ps, power 188.85 mW.
The bank, run again at the same commit with ``SIGNOFF_PART=bank``:
``SIGNOFF PASS tcb_bank: 27 passed``, setup +57.8 ps, hold +5.3 ps,
33.87 mW, as in run 26.

The project checks beside it: scan (53 items), floorplan (52), Vt (top
10.19%, hierarchy 9.48%) and the four-state checks pass; flat timing reads
func setup -14.5 ps at SS over 49 endpoints (TNS -0.272 ns), hold +6.4 ps
at SS and +3.2 ps at FF, shift setup +372.2 ps and hold +17.9 ps at SS and
+8.3 ps at FF; the slack correlation 63.61% of setup and 81.48% of hold
endpoints, with the same three input-port hold readings as in run 26
(``u_pc.access_valid`` -3.0 ps); R and C fail on M2 and M4 to M7 as
before.

Cause of the routing failure
----------------------------

Every one of the 43 violations pairs a rerouted east table leaf with a
net of the clock's scripted trunk (``clock_trunk_7_net``, six
``clock_feed_*`` nets, ``clock_banks_net`` and ``clock_u_bank2_net``),
on M6 (38) and M7 (5), in the spine's east end (x 526 to 599 um, y 185
to 231 um). Those nets carry the ``clock_trunk`` non-default rule, 96 nm
wide and 64 nm apart on M6 and M7, against the layers' 32 nm. The
detailed router, which routed only the leaves and kept every other wire,
reported 0 violations; sign-off reads the wires back as plain routed
wires and checks them with the router's own rule check, which finds
them. The KLayout deck (``drc``) passed. In the ECO route, where the
trunk and the leaves are routed in one session, no such violation was
found (runs 25 and 26). Run 26's clock ECO also ended on violations
beside the clock's non-default-rule nets (cut spacing on V5 and V6).

What the next attempt needs: the leaves kept off the trunk's non-default
rule nets, either on M4 and M5 (below the trunk, which uses only M6 and
M7 for its wires) or with the trunk's nets near them routed again in the
same detailed route; and the routing check of sign-off read before the
run is taken. Global routes of the same 94 nets alone, estimated at SS
from the global route as above, give 39 of their 899 sinks over 60 ps on
M2 to M7, 12 on M4 and M5, and 7 on M6 and M7. The five pins behind ``eco_clock_copy_104`` need a larger
driver, which is a cell change.

Against run 22, before the port mends, and run 26, the layout of record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 26
     - Run 27 (left out)
   * - ``core_clk`` skew
     - 106.4 ps
     - 95.0 ps
     - 96.1 ps
   * - pins over the 320 ps slew limit at SS
     - 27, worst 353.5 ps
     - 1, 323.5 ps
     - 1, 324.0 ps
   * - clock-pin slew at TT over 60 ps
     - 34 pins, 103.5 ps
     - 66 pins, 90.0 ps
     - 5 pins, 79.9 ps
   * - port skew at SS (limit 50 ps)
     - 70.7 ps
     - met (33.2 ps)
     - met (33.2 ps)
   * - routing at sign-off
     - not ended at run 22's figures
     - clean
     - 43 spacing violations

The build folder's Vt-swap, final and GDS results were then made again
from run 25's ECO route on the flow without the stage (commit 4e965f5):
88 swaps, and the final stage reads setup -14.81 ps and TNS -0.343 ns, as
in run 26.
