Implementation flow
===================

Both levels are built by one flow from a clean checkout with ``make``. The
bank ``tcb_bank`` is built first, and the top ``tcb`` is built on the bank's
views. Synthesis is OpenROAD-flow-scripts' Yosys step. Every later stage is a
Tcl script of the project's own, run by ``openroad`` in a session of its own
on the database of the stage before, and it saves its own database in
``build/LEVEL/results``. Logs go to ``build/LEVEL/logs`` and reports to
``build/LEVEL/reports``. ``make signoff`` builds both levels to GDS, the bank
beside the top's synthesis and placement, and then runs the sign-off and the
project's checks.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Stage
     - Saved as
     - Bank
     - Top
   * - synthesis
     - ``1_synth.v``
     - ORFS Yosys, ``flow/tcb_bank/config.mk``
     - ORFS Yosys, ``flow/tcb/config.mk``, on the placed bank's views
   * - floorplan
     - ``2_1_floorplan.odb``
     - ``flow/tcb_bank/floorplan.tcl``
     - ``flow/tcb/floorplan.tcl``
   * - macro placement
     - ``2_2_macros.odb``
     - ``flow/tcb_bank/macros.tcl``
     - ``flow/tcb/macros.tcl``
   * - pin placement
     - ``2_3_pins.odb``
     - ``flow/tcb_bank/pins.tcl``
     - ``flow/tcb/pins.tcl``
   * - power grid
     - ``2_4_pdn.odb``
     - ``flow/tcb_bank/pdn.tcl``
     - ``flow/tcb/pdn.tcl``
   * - scan flop replacement
     - ``2_5_scan.odb``
     - ``flow/common/scan_swap.tcl``
     - ``flow/common/scan_swap.tcl``
   * - global placement and chains
     - ``3_place.odb``
     - ``flow/tcb_bank/place.tcl``, ``flow/common/scan_stitch.tcl``
     - ``flow/tcb/place.tcl``, ``flow/tcb/scan_order.tcl``
   * - clock tree
     - ``4_cts.odb``
     - ``flow/common/cts.tcl``
     - ``flow/tcb/cts.tcl``, ``flow/tcb/clock_balance.tcl``, on the final
       bank's views
   * - global route
     - ``5_1_grt.odb``
     - ``flow/common/global_route.tcl``
     - ``flow/common/global_route.tcl``
   * - detailed route
     - ``5_2_route.odb``
     - ``flow/common/detail_route.tcl``
     - ``flow/tcb/detail_route.tcl``
   * - net names
     - ``5_3_names.odb``
     -
     - ``flow/tcb/net_names.tcl``
   * - ECO
     - ``5_4_eco.odb``
     -
     - ``flow/tcb/eco.tcl``, ``flow/tcb/eco_edits.tcl``
   * - ECO route
     - ``5_5_eco_route.odb``
     -
     - ``flow/tcb/eco_route.tcl``
   * - net names
     - ``5_6_eco_names.odb``
     -
     - ``flow/tcb/net_names.tcl``
   * - Vt-swap ECO
     - ``5_7_eco_vt_list.txt``, ``5_7_eco_vt.odb``
     -
     - ``flow/tcb/eco_vt.tcl``, ``flow/tcb/eco_vt_apply.tcl``
   * - final
     - ``6_final.odb``
     - ``flow/common/final.tcl``
     - ``flow/common/final.tcl``
   * - GDS
     - ``6_final.gds``
     - ORFS KLayout merge
     - ORFS KLayout merge, with the bank's GDS

The final stage also writes ``6_final.def``, ``6_final.v`` (and
``6_final_pg.v`` with supplies), ``6_final.sdc`` and ``6_final.spef``. The
bank's views for the top are written from the placed bank (early views, for
the top's synthesis and placement) and from the final bank (``make
views-tcb_bank``, for every later stage of the top). The hand-off views of both
levels are built by ``make views``, as the integration notes describe.

Each stage has a target, ``floorplan-LEVEL``, ``macros-LEVEL`` and so on
through ``place-``, ``cts-``, ``grt-``, ``route-``, ``final-`` and
``gds-LEVEL``. The top's net-name and ECO stages are built on the way to
``final-tcb``.

Restarting from a stage
~~~~~~~~~~~~~~~~~~~~~~~

A stage depends on the database before it and on a content stamp in
``build/stamps``, which holds the SHA-256 of the stage's scripts and
constraints, and for synthesis of the RTL. At the top the stamp also covers
the floorplan settings of ``flow/tcb/tcb.mk`` and the bank's early views, and
from the clock tree on the bank's final views. A stamp is rewritten only when
those contents change, so a new checkout with fresh file dates rebuilds
nothing whose inputs are the same, and an edit to a stage's script rebuilds
that stage and every stage after it. Each stamp is
written to a file of its own first, so two ``make`` runs in one checkout can
share the stamps.

To run a stage again with unchanged inputs, its database is removed, for
example ``rm build/tcb/results/4_cts.odb`` followed by ``make gds-tcb``. The
stage is rebuilt from the saved database before it, and every later stage
follows because its input is then newer. A stage that fails leaves no
database, and the next ``make`` starts there.

Technology set-up
-----------------

``flow/platform/make_platform.py`` generates the flow's platform in
``build/platform/asap7`` from the installed kit at build time. It links the
kit's libraries, LEF, GDS, Yosys and Verilog files, KLayout files, DRC deck,
extraction rules and its track, tap and grid scripts as they are, and writes
the configuration, ``setRC.tcl``, ``fastroute.tcl`` and ``platform.tcl``. Beside them, ``derivation.txt`` lists every generated
figure with its source.

Both levels read the generated files unchanged. The platform differs between
them only through the level (``LEVEL`` is ``partition`` or ``top``), which
selects the top routing layer and the supply pin layer from the generator's
own table. Another block on this kit would change nothing in the generator.
It would choose its level and keep any setting of its own in its own make
fragment, as the top does with the cells that its synthesis leaves out
(Synthesis).

.. list-table:: What the set-up changes against the kit
   :header-rows: 1
   :widths: 22 22 30 26

   * - Item
     - Kit
     - Set-up
     - Source
   * - don't-use cells
     - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``
     - the kit's, plus ``DFFHQx4`` (no scan twin), ``DFFLQ*`` (falling edge),
       ``DHL*`` and ``DLL*`` (latches)
     - the kit's configuration, and the flop types of the design
   * - routing layers
     - M2 to M7, clock from M4
     - bank M2 to M6, top M2 to M7, clock from M4
     - the specification, Floorplan
   * - supply pins
     - none set
     - bank M6, top M9
     - the specification, Power
   * - synthesis corner
     - fast (BC)
     - slow (WC)
     - sign-off corner SS
   * - threshold flavours
     - RVT
     - LVT, RVT and SLVT, LVT first, so flops, clock gates and clock cells
       are LVT
     - the kit's own ``ASAP7_USE_VT``
   * - clock cells
     - the tool's choice
     - BUFx4 to BUFx24 and CKINVDC, LVT
     - the flavour order above
   * - setup margin
     - 0 (the flow's default)
     - 100 ps at synthesis to 0 ps at detailed route (table below)
     - the generator's table
   * - hold margin
     - 0 (the flow's default)
     - 10 ps at the tree stage and global route, 5 ps at detailed route
     - run 8
   * - cut pitch on V6 and V7
     - pdngen's 34 nm
     - 0.078 um, the cut width (0.032 um) plus the deck's spacing
       (0.045 um), on the 2 nm grid
     - the kit's KLayout DRC deck
   * - cut pitch on V8
     - pdngen's default
     - 0.114 um
     - GDS stream-out merges cuts at the deck's minimum of 0.097 um
   * - global-route adjustment
     - 0.25 on every layer
     - 0.25, unchanged
     - the kit's ``fastroute.tcl``
   * - via resistance
     - the kit's ``setRC.tcl``
     - unchanged
     - the rules and the LEF give none
   * - wire R and C per layer
     - the kit's ``setRC.tcl``
     - derived from the kit's extraction rules (below)
     - the kit's extraction rules and technology LEF

The wire estimates are the one item that is not a removal or a tightening.
They are matched to the extraction that sign-off uses, so they lie both above
and below the kit's estimates (R is lower on M2 to M5), and clock wires are
estimated on M5 instead of at the kit's 51 ohm/um. M8 and M9 get the rules'
resistance, which the kit leaves out, so that the drop analysis can run on
them.

R is the rules' resistance table at the layer's drawn width. C is the rules'
coupling and fringe capacitance on both sides, with each neighbouring track
and crossing layer taken as occupied with a probability fitted for each layer
against the extraction of the routed bank (run 6): M2 0.33, M3 0.46, M4 0.33,
M5 0.38, M6 0.29, and 0.4 on the layers that the bank does not route. Widths,
pitches and directions come from the technology LEF.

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

Signal wires at placement are estimated with the mean of M2 to M5 in each
direction (23.9 and 25.1 ohm/um, 0.171 and 0.172 fF/um). Clock wires use M5
(19 ohm/um), between the signal layers that carry the leaves and M6 and
M7, which carry the trunk and upper tree.

.. list-table:: Margins per stage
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

Synthesis maps to a 900 ps clock. The tree stage keeps the 30 ps that routing
may take from an endpoint, and global routing the 15 ps that detailed routing
may take. Hold margins of 20 ps at the tree stage and 30 ps at global route,
meant for the bank's SRAM write-data pins, took the bank's hold buffers from
about 2,000 to over 5,000 and stopped its global route on congestion (run 8),
so the margins stayed at 10 ps.

Synthesis
---------

Synthesis runs at the slow corner with an empty adder map and a single ABC
pass by ABC's area script, which maps for delay, because the kit's adder map
and the default script give slow logic at SS. Flops are mapped to
``DFFHQNx1``, whose scan twin ``SDFHx1`` replaces it after the power grid. The
RTL's clock-gate instances are kept as they are. The SRAMs and, at the top,
the banks are macros.

The top is mapped without the AND-OR families AO32, AO33, AO221 and AO222.
This is a setting of the top's make fragment (``flow/tcb/tcb.mk``), which adds
them to the platform's don't-use list for the top's synthesis only. The
generator and the bank are unchanged. Those cells' neighbouring inputs took
most of the router's pin-access violations in the tables west of the spine
(run 17: AO221x1 1.10 and AO32x1 0.69 violations an instance in the whole
top's first route, against 0.20 for AO21x1). Without them the top
synthesized to 65,321 cells against 65,186 (run 18), and a routed window of
the densest tables left 1,673 violations after one iteration against 2,857,
with no overflow and setup -38.1 ps at global route against -48.8 ps (run 19).
The whole top has not yet been routed with this mapping.

Scan
----

``scan_swap.tcl`` replaces every ``DFFHQN`` with ``SDFH`` by a master swap in
the database, since the tool's own scan replacement does not run on this kit.
In the bank, ``scan_stitch.tcl`` orders the flops of each chain by location
after global placement and connects them. At the top, ``scan_order.tcl``
keeps the flops of one clock net (one clock gate's, or the ungated net's)
together, orders the nets nearest first and each net's flops by location,
and puts a DLLx1 lockup latch, open while the clock is low and clocked from
the launching flop's net, wherever a chain passes to another net (447
latches, run 12). The next branch may then take its edge up to half a period
after the launching one without a hold miss on the shift path. The don't-use
list bars latches from synthesis and repair only. A chain never ends on a
synchronizer's first stage, and the reset synchronizers keep their non-scan
flops. ``SDFH`` has only an inverted output, so each chain inverts at every
stage.

Constraints
-----------

The constraints are in ``constraints/``, one file per level and mode,
arranged by clock and interface. ``tcb_func.sdc`` and ``tcb_shift.sdc`` carry
the specification's port budgets and clocks, and the bank's files its own.
The flow reads ``tcb_flow.sdc`` and ``tcb_bank_flow.sdc``, which leave
``scan_en`` and ``test_mode`` free so that repair sees both modes. Port delays
count from the mean clock arrival at the registers. Cells and nets carry 5%
derates early and late, and the SRAMs, which have only a typical view, 10%.

The two clocks are asynchronous. Every path between them is bounded by a
maximum delay of one ``core_clk`` period that ignores clock latency, and has
no hold check. Every exception has its reason in a comment above it.

Each bank port faces a register of the top in the spine. The top's side of
that path (its clock to output, up to 150 um of repeated wire and the skew
between the levels) is about 350 ps at SS, and 650 ps is given to it. The
remaining 320 ps covers the port buffer, the wire to the bank's edge register
and its setup.

Clock tree
----------

Every clock tree stage takes the SRAMs' clock pins off their net before the
tree is built and connects each to the leaf net of the nearest flop that
shared its net (``flow/common/sram_clocks.tcl``). Left on the net, they would
get a macro tree of their own, clocked well before the flops beside them. Once
the tree is built, the stage reads the constraints again with the tree taken
as built, so that port budgets count from the mean clock arrival, and repairs
setup and hold at SS and FF. Hold repair may add buffers up to half the
design's cell count, because the scan paths between neighbouring flops and
the input ports need about one buffer an endpoint.

The bank's tree is the tool's own, built after each clock gate of more
than 24 registers is cloned, one clone for each 24 registers placed at
their centre, and with each SRAM's clock pin on a BUFx12f of its own beside
the pin, fed from the net one buffer above its neighbours' leaf. With one
gate over a wide group, the tool delays the ungated registers to the gates'
deeper branches; on its neighbours' leaf, an SRAM was the bank's latest
sink. Run 21 had neither, and its bank's latest sink was 212.2 to 219.3 ps
behind the bank's clock pin across the extracted hierarchy, against 200 ps;
on the bank alone, the two gave 187.8 ps at the tree stage.

The top's starts with a trunk that the
script builds. ``core_clk`` enters at the southwest corner, runs north to the
spine's height and east along the spine to the channel between the bank
columns, with an SLVT BUFx12f repeater every 90 um on a rule of three times
the minimum width and twice the spacing on M6 and M7 (twice the width up to
run 21, whose trunk gave 28 M6.W.3 and 7 M7.W.3 markers at the sign-off's
DRC: the deck bars widths that are even multiples of the minimum). At the channel one buffer a bank drives each
bank's clock pin from halfway. The top's own sinks are grouped by tiles of
90 um: each tile with sinks gets a tap at their centroid, fed from the
nearest trunk repeater through a BUFx12f beside that repeater (so that the
trunk sees one input pin a tile, not the feed's wire) and further BUFx12f
every 90 um on the trunk's rule, and the tool builds one tree a tap. With a
single tap for the whole west part the tool's tree took ten buffer levels of
about 33 ps across it (run 20), and the top's registers reached 651 to 739
ps.

The tree stage estimates clock wires at 6 ohm/um and 0.19 fF/um, fitted on
run 20's double-width M6 and M7 trunk, in place of the platform's M5 figure. On the routed
top of run 20, M5's figure put the top's register clock pins 117.5 ps late
on average against extraction and the trunk's end about 100 ps late, which
made the balancing below add 185 ps ahead of the banks; the figure used
gives 17.7 ps on average with a deviation of 13.9 ps.

The bank's registers sit the bank's own mean insertion (written by the
bank's slow view session) behind its clock pin. ``clock_balance.tcl`` first
balances each tap's tree: walking down from the tap, a branch whose latest
sink is more than 15 ps before the tap's target gets a chain of BUFx4
buffers at its input, a stage counted at 30 ps and the count rounded up
from a third of a stage, in four rounds, with the target the 98th
percentile of that tap's sinks before balancing. Run 21 balanced only
branches more than 25 ps early and rounded the count down: a leaf of eight
registers 20 ps early got nothing and set the skew at 109.5 ps. It delays
branches, not single sinks, so a sink on the root net itself keeps its
arrival. Then every tap whose mean arrival is below the banks' mean gets
BUFx4 stages ahead of it, as many as its gap needs, in up to three rounds, a
stage first counted at 30 ps and then at what the tap's stages gave. The
banks get no stage, since their clock pins have a budget of their own, and
taps later than the banks stay as they are. Up to run 21 the target was the
latest branch, then the banks; with the bank's clock gate clones the banks'
mean fell below the latest tap's, and a first attempt at run 22 put a stage
ahead of the banks, about 31 ps, and was stopped.

Before the top's tree is built, each clock gate of more than 64 registers is
cloned, one clone for each 64 registers, each clone taking a strip of the
registers ordered by x and standing at their centre. A gate above a deep tree
of its own sees its clock well before its registers, and its enable loses
that much of the period. The clones share the gate's clock, enable and test
enable, so a chain that passes from one clone's registers to another's has no
lockup latch there.

The top's hold repair at the tree stage may use the kit's hold cells (HB1xp67
to HB4xp67 in LVT and RVT) as well as buffers. The platform's don't-use list
bars them with every other xp67 cell, and the stage lifts the bar for the
hold repair only. Nearly all of the top's hold misses are on input ports'
paths, and HB4xp67 gives about twice a BUFx2's delay for its area, so far
fewer cells crowd the pins (run 13: 5,434 in place of 14,129). The
global-route stage, shared with the bank, repairs what is left with buffers.

Routing and the final stage
---------------------------

Global routing runs on M2 to M6 in the bank and M2 to M7 at the top, with the
clock on M4 and above, and is offered 75% of every layer's tracks. Offering
the top only half of M2's tracks and 60% of M3's cost time and slack and
slowed the router (run 16), and was taken back. The stage sets the sign-off's slew limit of
320 ps and a fanout limit of 32, repairs design rules and timing on the
global-route parasitics, gives each SRAM input still under 30 ps of hold a
hold buffer, and routes again what moved. At both levels the same limits are
already set at placement (the top's from run 21), and the bank's tree stage
places the SRAM inputs' hold buffers, so that the tree stage's slack counts
the buffer trees and hold buffers that routing would otherwise add later
(run 20).

In the bank, detailed routing runs to no violations. The top is routed
twice, each time to the router's own end. The first route gives the ECO stage
wires to extract. The ECO stage (run 14), on parasitics that it extracts
itself at the slow and fast corners, puts a chain of clock buffers at the
clock pins of the ``core_clk`` reset synchronizer until its flops reach the
mean arrival of the top's registers, splits every clock net whose register
clock pins see more than 65 ps of slew at SS into groups of at most 60 um
(a net to a bank's clock pin is left alone, since a repeater there would
move every sink of the bank), and repairs slew, setup and hold. Its design repair has a wire length
limit of 100 um: the nets that it builds have no extracted wire when it
judges them, and run 21's ECO left scan-enable nets of 25 pins over 90 um
and an INVx2 on 190 um of bank write data, 308 pins over the 320 ps slew
limit at SS on the routed top (up to 419.6 ps). On run 21's first route the
limit found 1,851 long wires and added 2,176 buffers, and the stage ended at
setup +6.7 ps. New and resized cells are legalized with every other cell
locked. The ECO route then removes every signal net's
wires, since global routing skips a net that has them, and routes the whole
top again. An incremental route in the ECO stage's session, with global
routing started before the edits and ended after them, stood at 3.3 million
violations 40% into its first iteration (run 21), so the whole top is routed
again. Both net-name stages rename every net that shares an instance's
name, since the scripted trunk and balancing buffers name their output nets
after themselves and a Verilog netlist allows no such pair.

The global router keeps the clock's trunk and upper tree on M6 and M7 and
leaf nets, those that reach a register's clock pin, on every layer. The
ECO route lays the east tables' slot clock leaves, nine or ten registers
over up to 67 by 54 um behind one BUFx12f, on M2 to M4 (about 30 and 18
ohm/um against 12 on M6 and M7), and run 25 read 66 clock pins over the
60 ps limit at TT on them. Run 27 tried a stage that routes those leaves
again on M6 and M7 on the final wires (``runs/027_clock_layers.diff``):
it took the pins over 60 ps from 66 to 5, but its detailed route, run on
the whole top with every other wire kept, left 43 spacing violations on
M6 and M7 against the clock trunk's wide wires, which only the sign-off's
routing check found. It is not in the flow.

A route of every net moves the slack of the paths that the ECO stage
repaired: in run 20 setup went from +2.2 ps after the ECO stage to -115.3 ps
after the ECO route. The Vt-swap ECO stage therefore extracts the routed top
again and repairs setup to a margin of 10 ps by swapping cells between the
Vt flavours only (``repair_timing -sequence vt_swap`` without pin swaps). A
flavour has the same size, footprint and pin shapes, so no wire changes and
the extraction stays true; the stage checks each change and takes back any
that is not such a swap. In place of a change taken back, it tries the next
faster flavour of the same cell (RVT to LVT, LVT to SLVT) and keeps it if
setup at the cell's output improves and hold there keeps 5 ps: on run 21's
routed top the resizer had made the hold cell ``hold19592`` (HB4xp67, RVT)
a BUFx4, which was taken back and left setup at -45.6 ps; its LVT flavour
gives -3.9 ps with 45.7 ps of hold. The stage runs two passes, and a change
taken back in the second returns to the flavour of the first, so that the
SLVT flavour is tried next: on run 21's database that gives setup +8.9 ps
(TNS 0) and hold +4.68 ps, against -46.8 ps from the stage as run 21 had it
(a rerun of the stage on run 21's database). Pin swaps are barred, since they would move a net
onto another pin's shape. Before the setup repair, every edge-triggered ``core_clk``
clock pin of the top more than 100 ps before the top's latest, or more than
55 ps before the top's mean, gets the buffers above it swapped to RVT
(about 7 ps each), leaf first and one level up at a time, at most three,
while every sink below, with the levels still to come, stays within 5 ps of
the latest pin. This stage's arrivals carry the late derate and spread about
1.15 times as wide as the flat clock check's, so 100 ps here stands for about
87 ps of the 100 ps skew limit there. Extraction drops the router's patches from the database in memory, so
the stage writes its swaps as a list (``5_7_eco_vt_list.txt``) and
``eco_vt_apply.tcl`` makes them on the routed database; run 21's first final,
saved from the extracting session, had 232 open nets at the sign-off's LVS. On run 20's routed top a first reading, with pin
swaps still allowed, changed 121 cells (120 of them Vt swaps) and took setup
from -115.3 to +10.0 ps, with hold at +2.8 ps.

The final stage places filler, writes the database, DEF, netlists and
constraints, then extracts the parasitics with the kit's rules and reports
timing on them. The GDS is merged by the flow's own KLayout step from the
final DEF, with the bank's GDS for its instances at the top. The top names
the LEFs of the RVT and SLVT cells to that step itself, since its list of
macro LEFs on make's command line replaces the list to which the platform
adds them (run 13).

``make route-clip-tcb`` routes one window of the global-routed top on its own
and sorts its violations by the cells and pins under them. No stage reads its
result.

Correlation
-----------

The specification asks for per-layer R and C estimates within 5% of
extraction on both routed levels (``make check-rc-LEVEL``), and for at least
95% of endpoints within 30 ps of their tree-stage slack after route, with no
failure after route that passed the tree stage with its margin (``make
check-slack-LEVEL``).

.. list-table:: Estimate against extraction, per layer (%)
   :header-rows: 1

   * - Layer
     - Bank R, run 10
     - Bank C, run 10
     - Top R, runs 13 and 18
     - Top C, run 13
     - Top C, runs 18 and 19
   * - M2
     - -3.1
     - +0.1
     - within 1.8
     - within 4.3
     - -4.62
   * - M3
     - -1.5
     - -0.1
     - within 1.8
     - within 4.3
     - -0.08
   * - M4
     - -1.5
     - -3.6
     - within 1.8
     - -11.98
     - -10.35
   * - M5
     - -0.4
     - +0.5
     - within 1.8
     - +10.23
     - +13.54
   * - M6
     - -0.2
     - -1.1
     - within 1.8
     - -16.22
     - -13.69
   * - M7
     -
     -
     - within 1.8
     - +20.18
     - +21.22

Before the per-layer fit the bank's C was off by up to 12.8% on M6 (run 6),
and after it within 1.8% (run 8). The fit was made on the bank, whose M4 to M6
carry dense short routing. On the top's longer and sparser wires it misses C
on M4 to M7 by 10% to 21%, and the cause has not been examined.

.. list-table:: Slack from the tree stage to the routed database
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level and run
     - Setup endpoints within 30 ps
     - Hold endpoints within 30 ps
     - Failures after route that met the tree stage with margin
   * - bank, run 6
     - 82.9%
     - not recorded
     - 9 hold (SRAM write data at FF)
   * - bank, run 8
     - 76.6%
     - not recorded
     - 21 hold
   * - bank, run 10 (and runs 15 to 19)
     - 67.1%
     - not recorded
     - none
   * - top, run 13
     - 62.77% of 50,830
     - 80.64% of 50,769
     - 197 of 216 setup, 10 of 13 hold
   * - top, run 19
     - 61.80%
     - not recorded
     - 1 of 21 setup, 74 of 92 hold
   * - bank, run 20 (limits at placement, SRAM hold buffers at the tree
       stage)
     - 79.88%
     - 98.99%
     - none

Up to run 19 the bank's global-route stage added the fanout buffers and the
SRAM input hold buffers after the tree stage's figures were taken, so the
setup slack moved by more than 30 ps on many endpoints, none of which failed
(run 10). Run 20 moved both ahead of the tree stage's figures. The scan
enables still move by about 38 ps, all with more than 8 ns of slack. At the top the ECO stage's edits and the unfinished route come on top
of that.

Open
----

Both correlation targets are missed at the top, and the slack target in the
bank. The top's routing is not finished (7,358 violations in run 19's
sign-off), and the top has not been routed with the mapping without the
AND-OR families. Insertion delay and skew miss their limits (run 19: 841.8 ps
and 192.2 ps). Each open item stands in the sign-off's pending list with its
figure.
