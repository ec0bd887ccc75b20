Run 21: the top's clock by tiles, calibrated clock wires, limits at placement
=============================================================================

Run 20 left the clock far from its targets: every sink at most 595 ps from
the clock port, skew at most 100 ps, the banks' clock pins at most 340 ps and
the inside of a bank at most 200 ps (the specification, Clock). On the
routed and extracted top of run 20 the skew was met (96.2 ps), but the
latest sink was at 747.3 ps and the banks' pins at 523.5 to 537.7 ps. This
run finds the causes on run 20's own database and changes the top's tree
stage and placement. The RTL, the floorplan and the bank are those of run 20
with commit 1367f7d (the bank's limits at placement and its SRAM hold buffers
at the tree stage).

Causes read on run 20
---------------------

The clock path to the latest top sink, extracted (slow corner, the top with
its bank views):

.. code-block:: text

   clock_trunk_0/Y .. clock_trunk_6/Y   BUFx12f SLVT, 28.0 .. 202.2 ps
   clock_logic/Y                        BUFx12f SLVT   226.2   the single tap
   clkbuf_0_clock_logic/Y               BUFx12f        251.6
   clkbuf_1_1_0 .. clkbuf_1_1_3         BUFx24         282.9 .. 382.5
   clkbuf_2_2_0 .. clkbuf_2_2_1         BUFx24         419.7 .. 454.6
   clkbuf_3_4_0 .. clkbuf_3_4_1         BUFx24         487.2 .. 521.1
   clkbuf_4_8_0                         BUFx24         556.1
   clock_balance_284, clock_balance_74  BUFx4          623.4, 653.0
   clkbuf_leaf_103                      BUFx24         681.7
   g_east[0].u_east.g_slot[43] gate     ICGx1          710.6
   two levels below the gate            BUFx12f        740.3, 780.4

The tree builder spans the whole west part and the spine from one tap, so
its upper levels carry repeaters of about 33 ps each: ten buffer levels
between the tap and the leaf.

The tree stage estimated every clock wire with the platform's M5 figure
(19 ohm/um). The trunk runs on M6 and M7 at twice the width, about 6
ohm/um. ``estimate_parasitics -placement`` on run 20's routed top, compared
with its extraction over all 17,971 top register clock pins:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Estimate less extraction, mean
     - Deviation
     - Trunk's 7th repeater (extracted 202.2 ps)
     - Bank pin u_bank0 (extracted 556.5 ps)
   * - M5 (the platform's)
     - +117.5 ps
     - 12.7 ps
     - 274.1 ps
     - 664.9 ps
   * - M6
     - +40.2 ps
     - 11.4 ps
     - 233.9 ps
     - 599.8 ps
   * - M7
     - +70.0 ps
     - 11.6 ps
     - 248.6 ps
     - 624.0 ps
   * - 6 ohm/um, 0.19 fF/um
     - +17.7 ps
     - 13.9 ps
     - 220.2 ps
     - 578.4 ps
   * - 12 ohm/um, 0.18 fF/um
     - +59.8 ps
     - 11.6 ps
     - 243.5 ps
     - 615.6 ps

(The bank pin here is timed through the bank's Liberty view, and includes
run 20's eight delay stages.) With M5's figure the balancing at the tree
stage saw the trunk about 100 ps late and put 185 ps of delay ahead of the
banks.

Changes
-------

- Placement: the top sets the slew limit of 320 ps and the fanout limit of
  32 before its design repair, as the bank does since commit 1367f7d, so
  that the scan enables' buffer trees exist at the tree stage.
- Clock taps: the top's sinks are grouped by 90 um tiles (18 tiles with
  sinks). Each tile gets an SLVT BUFx12f tap at its sinks' centroid, fed
  from the nearest trunk repeater through a BUFx12f beside that repeater and
  further BUFx12f every 90 um, on the trunk's double-width rule. The tree
  builder builds one tree a tap.
- Clock wires at the tree stage are estimated at 6 ohm/um and 0.19 fF/um.
- Balancing: each tap's tree is balanced to its own 98th percentile, then
  every tap and the banks' branch get BUFx4 stages ahead of them up to the
  latest branch's mean, all in one pass of up to three rounds.

Readings at the tree stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Reading (tree stage, before repair)
     - Bank pins
     - Latest branch mean
     - Top sinks
   * - Run 20, single tap, M5 estimate
     - about 453 ps before 8 delay stages
     - 862.5 ps (top registers)
     - median 827 ps before balancing
   * - Region taps (``runs/020_cts_region_taps.diff``), M5 estimate
     - not recorded
     - 758 to 778 ps
     - not recorded
   * - Tiles of 90 um, feeds on the trunk's repeaters, M5 estimate
     - 558 ps
     - 755.4 ps (banks)
     - 588.6 to 747.2 ps before balancing
   * - Tiles of 90 um, feed buffers beside the trunk, calibrated estimate
     - 390.8 to 392.8 ps
     - 588.8 ps (banks)
     - median 586.3 ps, latest 624.5 ps after balancing
   * - Tiles of 60 um, same
     - 396.4 to 398.4 ps
     - not better
     - median 592.3 ps, latest 631.6 ps

The feeds first hung on the trunk's own repeaters, whose load then made the
banks' pins 105 ps later than with one tap; a buffer beside each repeater
cured that. Tiles of 60 um gave 22 taps and a later tree than 90 um, so 90
um stays. With the calibrated estimate, no delay stage goes ahead of the
banks: the tiles are brought up to the banks' mean of 588.8 ps, with 12 to
19 stages ahead of the taps nearest the clock port.

Bank
----

The bank is unchanged in this run. Two attempts at its inside delay were
made on the side, on the bank alone:

- The SRAMs joined one buffer above their neighbours' leaf, as in run 20 but
  on the LVT tree: the SRAMs' pins and wires on the net above the leaves
  slowed its sixteen leaves by up to 120 ps, and the latest sink moved to
  296.8 ps (bank alone, against 246.4 ps).
- The same with a BUFx12f of its own beside each SRAM's clock pin
  (``runs/021_bank_sram_clock_buffers.diff``): routed, the bank's latest
  sink moved to a gated queue register behind five of the tree builder's
  delay buffers, 239.7 ps (bank alone), about 7 ps better; the SRAM input
  hold buffers fell from 1,008 to 647.

- Clock gates of more than 24 registers cloned before the tree, one clone
  for each 24 registers placed at their centre (as the top does above 64),
  with the SRAMs on buffers of their own as above
  (``runs/021_bank_clock_gate_clones.diff``): routed, the bank's latest sink
  is 213.6 ps (bank alone, about 184 ps after the clock pin), the flat
  clock check reads 187.8 ps inside the bank at the tree stage against
  214.2 ps, the skew inside the bank 21.4 ps, the mean insertion 179.3 ps
  (against 197.0 ps), setup +68.1 ps, and the SRAM input hold buffers 559 at
  the tree stage and 232 at global route. This meets the bank's 200 ps, but
  it changes the bank's views, so the top would have to be built again from
  its tree stage; it is left for the next run.

Route and ECO
-------------

Global route: 0 overflow (9.87% of the resources, 2,086,954 um), setup
-12.6 ps and hold +10.0 ps on the flow's constraints, with 123 hold buffers
and 64 SRAM input hold buffers. The tree stage read setup -0.8 ps (run 20:
-31.5 ps). Placement, with the slew and fanout limits, read -72.2 ps (run
20: -32.2 ps) before the tree stage's repair.

The whole top routed to its own end with no violation, 31,353 after
iteration 0, then 4,770, 3,066, 128, 42, 6, 6, 3, 3, 3 and 0, in 60.7
minutes on 12 threads (peak 32.3 GB). On its extraction the ECO stage read
setup -94.9 ps (TNS -4.86 ns), the wave counters' slot gates' enables and
the allocator's chunk release first, and repaired it to -1.1 ps with 400
resized cells, 397 design-rule buffers and 81 hold buffers.

An incremental route of the ECO's changes in the ECO stage's own session
(global routing started before the edits, ended after them, then the
detailed router) stood at 3,342,881 violations 40% into its first iteration
and was stopped; the ECO route therefore routes every net again, as before.
It reached 0 violations and 0 antenna violations in 49.3 minutes (30,876
after iteration 0). On its extraction setup was -45.7 ps (TNS -0.66 ns), a
loss of 44.6 ps against the ECO stage's own reading (run 20: 117.5 ps).

The new Vt-swap ECO stage (``flow/tcb/eco_vt.tcl``) swapped 73 cells to a
faster flavour and took back one change that was not a swap: the resizer had
replaced the hold cell ``hold19592`` (HB4xp67, RVT) on the input paths of
``u_request0.input_slot_high`` with a BUFx4 of the same footprint. Its first
version saved the database from the session that had extracted it, and
extraction drops the router's patches from the database in memory: that
final read setup +10.2 ps, but the sign-off's LVS found 232 open nets and 26
wires missing from the GDS, and was stopped. The stage now writes its swaps
as a list, and ``flow/tcb/eco_vt_apply.tcl`` makes them on the routed
database. It also swaps the clock buffers above registers more than 55 ps
before the top's mean clock arrival to RVT: here one leaf, which moved the
eight early registers by 7.4 ps (top alone); the buffer above it also feeds
registers after the mean and was left alone.

The final stage, on its own extraction of the database with the patches,
reads setup -46.8 ps (TNS -0.26 ns) over the input paths into
``u_request0.input_slot_high`` through ``hold19592``, the change that was
taken back, and hold +5.9 ps at the slow and fast corners. A faster flavour
of the same hold cell is the swap that the stage should try when it takes a
change back. The final netlist has 3,348 hold cells (run 20: 6,556, both
counted by name in the final netlist). The Vt-swap stage's two steps write
one log name, so the list's log is overwritten by the apply step's; the
figures above are from the make run's output.

The routed top is ``doc/images/tcb_routed_run21.png``.

Clock on the extracted hierarchy
--------------------------------

``scripts/clock_tree_check.py`` on both final netlists and SPEF files:

.. code-block:: text

   sinks: 25142 reached (25123 flops, 19 SRAM clock pins), 0 unreached PASS
   insertion: 570.1 ps at u_bank2/g_subbank[3].u_sram.u_ram/clk, mean 525.6 (limit 595) PASS
   skew over every sink: 103.1 ps (limit 100), 467.0 at u_pc.sram_we$_DFFE_PP_/CLK to 570.1 at u_bank2/g_subbank[3].u_sram.u_ram/clk FAIL
   skew top: 98.0 ps (limit 100), 467.0 at u_pc.sram_we$_DFFE_PP_/CLK to 565.0 at u_control.u_desc.u_sram.u_ram/clk PASS
   skew u_bank0 .. u_bank3: 40.8 to 40.9 ps PASS
   u_bank0 .. u_bank3 clock pin: 342.2 to 357.8 ps (limit 340) FAIL
   u_bank0 .. u_bank3 inside: 212.2 to 219.3 ps after the pin (limit 200) FAIL

Against run 20 (747.3 ps, 96.2 ps, 523.5 to 537.7 ps at the banks' pins),
the insertion is met with 24.9 ps to spare and the banks' pins are within
18 ps of their budget. Before the Vt-swap stage's clock step the skew was
109.5 ps: eight registers of the patch-constant store's SRAM interface hang
on one leaf of the tap nearest the clock port, at 460.6 to 461.3 ps, the
next sinks at 480.8 ps. That leaf's branch was less than the balancing
threshold of 25 ps early at the tree stage, so it got no delay. The RVT
flavour of the leaf moved them to 467.0 ps; the buffer above it (another 7
ps, measured on the top with its bank views) also feeds registers after the
mean, so the step left it. A lower balancing threshold at the tree stage is
the fix at the cause. The inside of the bank is unchanged from run 20; the
clock gate clones above bring it to 187.8 ps at the bank's tree stage.

R and C on the routed top
-------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - C estimate (fF/um)
     - C extracted, top (run 21)
     - Against extraction, top
     - C extracted, bank (commit 1367f7d)
     - Against extraction, bank
   * - M2
     - 0.1734
     - 0.1872
     - -7.35%
     - 0.1746
     - -0.66%
   * - M3
     - 0.1664
     - 0.1649
     - +0.92%
     - 0.1671
     - -0.41%
   * - M4
     - 0.1683
     - 0.1937
     - -13.07%
     - 0.1730
     - -2.70%
   * - M5
     - 0.1776
     - 0.1560
     - +13.84%
     - 0.1790
     - -0.75%
   * - M6
     - 0.1655
     - 0.1884
     - -12.19%
     - 0.1650
     - +0.26%
   * - M7
     - 0.1848
     - 0.1410
     - +31.06%
     - not used
     - not used

R is within 1.5% on every layer at both levels (``scripts/check_rc.py``).
The coupling part of C (total less the part to ground) is what differs: on
M4 it is 0.1226 fF/um at the top against 0.0954 in the bank, on M5 0.0745
against 0.1230. At the top M4 and M6 carry the spine's long east-west buses
beside one another for most of their length, while M5 and M7 carry short,
sparse north-south hops; in the bank every layer is about equally dense.
One C a layer that splits the difference between the levels (2ab/(a+b))
would be 0.1807, 0.1660, 0.1827, 0.1667 and 0.1760 fF/um on M2 to M6, and
0.1410 on M7, which only the top uses: 3.5% off at each level on M2, 0.7%
on M3 and exact on M7, but 5.6%, 6.9% and 6.6% on M4, M5 and M6. No refit
was made: a new figure changes the platform and with it every stage of both
levels, and it would still miss 5% on three layers. The design C of the
whole top is -5.05% against extraction (-0.79% in the bank).

Slack from the tree stage to the routed top
-------------------------------------------

``make check-slack-tcb``, with the tree stage read on its own clock wire
figure: 61.56% of the 57,858 setup endpoints (run 20: 56.19%) and 79.44% of
the 57,797 hold endpoints (run 20: 64.07%) stay within 30 ps of their
tree-stage slack. The mean setup move is -33.9 ps (run 20: -65.4 ps) with a
deviation of 68.0 ps. Of the 8 setup failures after route, none had 30 ps
at the tree stage (the worst had -26.8 ps there). Of the setup endpoints
outside the window, 15,334 are scan enables (run 20: 17,507) and 4,888 data
inputs. The check's reading puts one hold endpoint at -1.6 ps
(``u_request1.skid_valid``, 24.3 ps at the tree stage); its dump reads the
SPEF once for both corners, where the final stage reads it for each corner
and finds +5.9 ps, so the sign-off's hold figure below decides.

Sign-off checks
---------------

``signoff run signoff/tcb.toml --only`` with every layout and timing check
but DRC, and DRC in a run of its own, on the final of the flow at commit
58a6dcc (the Vt swaps made on the routed database): placement passed (4
items), grid passed (7 items) and LVS passed: no short or open, every pin
on its net (the sign-off reports that nothing fails under the pending row
``tcb:lvs``, which is removed). Slack, electrical, clocks, routing, IR and
DRC had not ended when this record was committed, so run 21's routed
top has no sign-off figure for them. The run on the first final (the
database saved from the extracting session) had found the 232 open nets
above before it was stopped.

Open
----

Setup (-46.8 ps on the input paths through one hold cell), the clock skew
(103.1 ps), the banks' clock pins (342.2 to 357.8 ps) and their inside
(212.2 to 219.3 ps), the correlation targets, and the sign-off checks that
had not ended. The next run takes the bank's clock gate clones, a lower
balancing threshold at the top's tree stage, and a faster flavour of a cell
in place of a change that the Vt-swap stage takes back.
