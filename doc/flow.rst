Implementation flow
===================

Both levels are built by one flow from a clean checkout with ``make``.
Synthesis is OpenROAD-flow-scripts' Yosys step. Every later stage is a Tcl
script of the project's own, run by ``openroad`` on the database of the stage
before and saving its own database in ``build/LEVEL/results``. A stage is
rebuilt when the contents of its inputs change, not their dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Script
   * - synthesis
     - ``1_synth.v``
     - ORFS Yosys, ``flow/LEVEL/config.mk``
   * - floorplan
     - ``2_1_floorplan.odb``
     - ``flow/LEVEL/floorplan.tcl``
   * - macro placement
     - ``2_2_macros.odb``
     - ``flow/LEVEL/macros.tcl``
   * - pin placement
     - ``2_3_pins.odb``
     - ``flow/LEVEL/pins.tcl``
   * - power grid
     - ``2_4_pdn.odb``
     - ``flow/LEVEL/pdn.tcl``
   * - scan flop replacement
     - ``2_5_scan.odb``
     - ``flow/common/scan_swap.tcl``
   * - global placement, chains
     - ``3_place.odb``
     - ``flow/LEVEL/place.tcl``, ``flow/common/scan_stitch.tcl`` (bank),
       ``flow/tcb/scan_order.tcl`` (top)

Technology set-up
-----------------

``flow/platform/make_platform.py`` generates the flow's platform in
``build/platform/asap7`` from the installed kit at build time. It links the
kit's libraries, LEF, GDS and rule files, and writes the configuration,
``setRC.tcl`` and ``platform.tcl`` that both levels use without change. It
only removes cells or tightens figures relative to the kit. Every figure is
listed with its source in ``derivation.txt`` beside the generated files.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
   * - ``tcb_bank``
     - M2 to M6
     - M6
   * - ``tcb``
     - M2 to M7
     - M9

M8 and M9 carry power only.

Per-layer R and C for placement and global-route estimates are derived from
the kit's extraction rules. R is the rules' resistance table at the layer's
drawn width. C is the rules' coupling and fringe capacitance on both sides,
with each neighbouring track and crossing layer taken as occupied with a
probability fitted for each layer against the extraction of the routed bank
(M2 0.33, M3 0.46, M4 0.33, M5 0.38, M6 0.29, and 0.4 on the layers that the
bank does not route). Widths, pitches and directions come from the technology
LEF. Via resistances are the kit's own, because neither the rules nor the LEF
give them.

.. list-table:: Derived wire parasitics
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Kit R
     - Kit C
   * - M2
     - 29.71
     - 0.173
     - 46.23
     - 0.185
   * - M3
     - 31.29
     - 0.166
     - 36.33
     - 0.154
   * - M4
     - 18.04
     - 0.168
     - 20.31
     - 0.189
   * - M5
     - 18.99
     - 0.178
     - 19.30
     - 0.172
   * - M6
     - 11.88
     - 0.165
     - 11.86
     - 0.176
   * - M7
     - 12.51
     - 0.185
     - 12.53
     - 0.147
   * - M8
     - 8.45
     - 0.178
     - none
     - none
   * - M9
     - 8.89
     - 0.165
     - none
     - none

Signal wires at placement are estimated with the mean of M2 to M5. Clock wires
use M5 (19 ohm/um), not the kit's 51 ohm/um, because the clock is routed on M4
and above. The fit holds each layer's C within 0.5% of the bank's extraction
(run 6). ``scripts/check_rc.py`` compares the estimates with each routed
level's extraction again, where the specification requires 5%.

The don't-use list is the kit's, plus ``DFFHQx4`` (no scan twin), the
falling-edge flops and the latches. Clock buffers and inverters are LVT. The Vt
order is LVT, RVT, SLVT, so flops, clock gates and clock cells are LVT.
Power-grid vias use cut pitches of 0.078 um on V6 and V7 and 0.114 um on V8,
the cut width plus the deck's spacing.

.. list-table:: Setup margin per stage
   :header-rows: 1

   * - Stage
     - Setup margin (ps)
     - Hold margin (ps)
   * - synthesis
     - 100
     -
   * - placement
     - 50
     -
   * - clock tree
     - 30
     - 10
   * - global route
     - 15
     - 10
   * - detailed route
     - 0
     - 5

Synthesis
---------

Synthesis runs at the slow corner with an empty adder map and a single ABC
pass, because the kit's adder map and the default script give slow logic at
SS. Flops are mapped to ``DFFHQNx1``, whose scan twin ``SDFHx1`` replaces it
after the power grid. The RTL's clock-gate instances are kept as they are. The
SRAMs and, at the top, the banks are macros.

Scan
----

``scan_swap.tcl`` replaces every ``DFFHQN`` with ``SDFH`` by a master swap in
the database, since the tool's own scan replacement does not run on this kit.
In the bank, ``scan_stitch.tcl`` orders the flops of each chain by location
after global placement and connects them. At the top,
``flow/tcb/scan_order.tcl`` keeps the flops of one clock net (one clock
gate's, or the ungated net's) together, orders the nets nearest first and
each net's flops by location, and puts a DLLx1 lockup latch, open while the
clock is low and clocked from the launching flop's net, wherever a chain
passes to another net (447 latches in run 12). The next branch may then take
its edge up to half a period after the launching one without a hold miss on
the shift path. A chain never ends on a synchronizer's first stage. ``SDFH``
has only an inverted output, so each chain inverts at every stage. The reset
synchronizers keep their non-scan flops.

Constraints
-----------

The constraints are in ``constraints/``, one file per level and mode, arranged
by clock and interface. ``tcb_func.sdc`` and ``tcb_shift.sdc`` carry the
specification's port budgets and clocks. The flow reads ``tcb_flow.sdc`` and
``tcb_bank_flow.sdc``, which leave ``scan_en`` and ``test_mode`` free so that
repair sees both modes. Port delays count from the mean clock arrival at the
registers. Cells and nets carry 5% derates early and late, and the SRAMs,
which have only a typical view, 10%.

The two clocks are asynchronous. Every path between them is bounded with a
maximum delay of one ``core_clk`` period that ignores clock latency, and has
no hold check. Every exception has its reason in a comment above it.

Each bank port faces a register of the top in the spine. The top's side of
that path (its clock to output, up to 150 um of repeated wire and the skew
between the levels) is about 350 ps at SS, and 650 ps is given to it. The
remaining 320 ps covers the port buffer, the wire to the bank's edge register
and its setup.

Hold margins of 20 ps at the tree stage and 30 ps at global route, meant for
the SRAM write-data pins of the bank, took the bank's hold buffers from about
2,000 to over 5,000 and stopped its global route on congestion (run 8), so
the margins stayed at 10 ps.

Clock tree
----------

Every clock tree stage takes the SRAMs' clock pins off their net before the
tree is built and connects each to the leaf net of the nearest flop that
shared its net (``sram_clocks.tcl``). Left on the net, they would get a
macro tree of their own, clocked well before the flops beside them. Once the
tree is built, the stage reads the constraints again with the tree taken as
built, so that port budgets count from the mean clock arrival, and repairs
setup and hold at SS and FF. Hold repair may add buffers up to half the
design's cell count, because the scan paths between neighbouring flops and
the input ports need about one buffer an endpoint.

The bank's tree is the tool's own (``flow/common/cts.tcl``). The top's
(``flow/tcb/cts.tcl``) starts with a trunk that the script builds:
``core_clk`` enters at the southwest corner, runs north through the far west,
east below the descriptor SRAM to the west zone and along the spine to the
channel between the bank columns, with a BUFx12f repeater every 90 um. At the
channel one buffer a bank drives each bank's clock pin from halfway. The top's
own registers, clock gates and SRAMs hang on a branch that leaves the trunk
300 um before its end, and the tool builds their tree below it. The bank's
registers sit the bank's own mean insertion (written by the bank's slow view
session) behind its clock pin, so the stage compares the two means and adds
BUFx4 stages ahead of the earlier branch until they agree within half a
stage. Before that, ``flow/tcb/clock_balance.tcl`` balances the tree below
the tap: walking down from the tap, a branch whose latest sink is more than
25 ps before the target gets a chain of BUFx4 buffers at its input, a stage
counted at 30 ps, in four rounds; the target is the 98th percentile of the
sinks' arrivals before balancing. It delays branches, not single sinks, so a
sink on the root net itself keeps its arrival.

Before the top's tree is built, each clock gate of more than 64 registers is
cloned, one clone for each 64 registers, each clone taking a strip of the
registers ordered by x and standing at their centre. A gate above a deep tree
of its own sees its clock well before its registers, and its enable loses
that much of the period. The clones share the gate's clock, enable and test
enable, so a scan chain that passes from one clone's registers to another's
has no lockup latch there.

The top's hold repair at the tree stage may use the kit's hold cells
(HB1xp67 to HB4xp67 in LVT and RVT) as well as buffers; the platform's
don't-use list bars them with every other xp67 cell, and the stage lifts the
bar for the hold repair only. Nearly all of the top's hold misses are on
input ports' paths, and HB4xp67 gives about twice a BUFx2's delay for its
area, so far fewer cells crowd the pins (run 13: 5,434 in place of 14,129).
The global-route stage, shared with the bank, repairs what is left with
buffers.

Routing and the final stage
---------------------------

Global routing runs on M2 to M6 in the bank and M2 to M7 at the top, with the
clock on M4 and above, and is offered 75% of every layer's tracks (the
platform's adjustment). Offering the top half of M2 and 60% of M3 cost
time and slack and slowed the router (run 16), and was taken back. The
stage repairs design rules and timing on the
global-route parasitics and routes again what moved. In the bank, detailed
routing runs to no violations. The top is routed twice. The first route
(``flow/tcb/detail_route.tcl``) only gives the ECO stage below its wires to
extract, so the router stops after iteration 0, which lays every net (run
14: 60.5 minutes on 12 threads, 45,206 violations left). The second route
stops after iteration 1 and saves what it has, violations included (run
14: 96 more minutes, 8,357 violations left); the top's routing is not
closed. In run 18 the second route's iteration 0 alone took 140 minutes on
the same thread count, so the whole of ``make signoff`` no longer fits in
one working day. ``make route-clip-tcb`` routes one window of the global-routed top
on its own and sorts its violations by the cells and pins under them; no
stage reads its result. On the tables west of the spine (run 17) most lie
between neighbouring inputs of the AND-OR cells and at the scan flops'
pins, and nearly a third name the clock nets of the trees below the tables'
clock gates. Letting those gates drive their registers directly took a
quarter of the violations away (run 17) but put the tables' clock pins at
168 ps of mean slew at SS, 488 ps at worst (run 18), since each gate's
registers lie spread over about 100 by 95 um. A stage of the top's own
(``flow/tcb/net_names.tcl``) then renames every net that shares an
instance's name, since the scripted trunk and balancing buffers name their
output nets after themselves and a Verilog netlist allows no such pair.

The top then has an ECO stage on its routed database (``flow/tcb/eco.tcl``,
procedures in ``flow/tcb/eco_edits.tcl``; run 14). On parasitics that it
extracts itself, read at the slow and fast corners, it puts a chain of
clock buffers at the clock pins of the ``core_clk`` reset synchronizer,
added one stage at a time until its flops reach the mean arrival of the
top's registers; splits every clock net whose register clock pins see more
than 65 ps of slew at SS into groups of at most 60 um, each other than the
driver's own group getting a BUFx6f fed from the driver's input; and runs
``repair_design`` and setup and hold repair (hold cells allowed). New and
resized cells are legalized with every other cell locked, and each net
whose pins changed or moved loses its wires. The whole top is then routed
again (``flow/tcb/eco_route.tcl``): every signal net loses its wires, since
global routing skips a net that has them, and the nets are renamed as
before. The final stage places filler, writes the database, DEF,
Verilog (with and without supplies) and the constraints, then extracts the
parasitics with the kit's rules and reports timing on them. The GDS is merged
by the flow's own KLayout step from the final DEF, with the bank's GDS for
its instances at the top. The top names the LEFs of the RVT and SLVT cells
to that step itself, since its list of macro LEFs on make's command line
replaces the list to which the platform adds them.

Hand-off views
--------------

The bank's Liberty views are written one corner a session
(``flow/tcb_bank/views.tcl``), from constraints without a driving cell, on
the extracted parasitics of the final bank. The slow session also writes the
abstract LEF, the netlist and the bank's mean register insertion. A second
set of early views, from the placed bank, serves the top's synthesis and
placement and CI.
