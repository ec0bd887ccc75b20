Integration notes
=================

The TCB is delivered as one hard block, ``tcb``, which contains four copies of
the hardened bank ``tcb_bank``. Chip integration places ``tcb`` in the slot of
the geometry engine and connects it by abutment of its edges to the hull-shader
output path (north), the domain-wave launchers (east), the patch-constant and
allocation logic (south), and the register ring and clock spine at the
southwest corner. The top is not yet signed off, so its views come from its
latest routed database, with routing violations and timing and clock misses
still open (run 19).

Views
-----

``make views`` builds the views of both levels from their final databases and
collects them in ``build/views/tcb_bank`` and ``build/views/tcb``. ``make
handoff-tcb_bank`` and ``make handoff-tcb`` build one level each. Built views
are never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 24 34

   * - View
     - File
     - Written by
     - Used for
   * - GDS
     - ``LEVEL.gds``
     - ``make gds-LEVEL``, the flow's KLayout merge
     - chip assembly, with the bank's GDS inside the top's
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef``
     - placement and routing at the level above
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session
     - timing at the level above
   * - Synthesized netlist
     - ``LEVEL_synth.v``
     - ``make synth-LEVEL``
     - equivalence against the RTL
   * - Final netlist
     - ``LEVEL.v``
     - ``write_verilog`` of the final database
     - gate-level simulation, timing with the SPEF
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics``, one corner a session
     - timing of the final netlist
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode
     - timing in functional operation and in scan shift

Each Liberty corner and each SPEF is written in an OpenROAD session of its
own, and so are the top's abstract and final netlist. A Liberty session loads
only its own corner, because with several corners loaded the fast view gets
the slow clock-to-output. It reads the flow's constraints without their
driving cell, which would otherwise be counted into every arc, and the level's
parasitics of the same corner. The top's Liberty times each bank by the bank's
view of the same corner. The bank's Liberty views, abstract and final netlist
are the ones that the top's clock tree and later stages read (``make
views-tcb_bank``, whose slow session also writes the abstract and the
netlist), so the top is built on exactly the bank views that are handed
over.

The parasitics are extracted by OpenRCX with the kit's extraction rules, as
the sign-off does. The kit has one set of rules, so the three SPEF files of a
level carry the same resistance and capacitance, and the corners differ only
in their Liberty. The mode constraints call the sign-off command's procedure
(``at_mean_arrival``), which counts every port budget from the mean clock
arrival at the registers. A tool without it needs that reference set by hand.

Pins
----

The top's pins are placed by ``flow/tcb/pins.tcl`` in groups that follow the
data flow. Every input is driven as if by a ``BUFx4_ASAP7_75t_R`` and every
output sees 5 fF. A budget is the time that the outside may take, counted from
the mean arrival of the port's clock at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 22 22

   * - Edge
     - Ports, in order
     - Layer
     - Budget outside the block
     - Clock
   * - north
     - ``hs_data`` words 0 to 3, then the hull port's control, above the
       hull write path west of the bank group
     - M5
     - 550 ps in and out
     - ``core_clk``
   * - east
     - from south to north: return lanes 0 and 1 of ports 0 to 3, the request
       fields of ports 0 to 3, return lanes 2 and 3, all within the spine's
       130 um
     - M4, M6
     - requests 400 ps, returns 450 ps
     - ``core_clk``
   * - south
     - the patch-constant port under its SRAMs (bits 127 to 0 of
       ``pc_wr_data`` and ``pc_rsp_data``, the control, then bits 255 to
       128), and the allocation and wave ports, each under its own unit
     - M5
     - 500 ps in and out
     - ``core_clk``
   * - south, 2 to 12 um from the southwest corner
     - ``core_clk``, ``reg_clk``, the resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``reg_*``
     - M5
     - 2.0 ns for ``reg_*`` and chain 3's ends, 100 ps for the other chain
       ends, 500 ps for ``scan_en`` and ``test_mode`` (functional operation)
     - ``reg_clk`` for ``reg_*`` and chain 3, else ``core_clk``

Inside the top, each bank has every pin on its south edge on M5, with
``core_clk`` at the middle, the write port, ports 0 and 1, scan and reset in
the west half and ports 2 and 3 in the east half. The north banks are placed R0
and the south banks MX, so every pin edge faces the spine. Each bank port is
registered at the bank's edge and gives 650 ps of the period to the top's side.

The clock at the registers, as last measured (SS, extracted parasitics):

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Measured
     - Run and check
   * - ``core_clk`` insertion over every register, banks included, latest
       and mean
     - 570.1 ps and 525.6 ps (limit 595 ps)
     - run 21, ``scripts/clock_tree_check.py``
   * - skew over every register
     - 103.1 ps, 467.0 to 570.1 ps (limit 100 ps); 98.0 ps over the top's
       own registers
     - run 21, same
   * - each bank's clock pin
     - 342.2 to 357.8 ps
     - run 21, same
   * - inside each bank, from its clock pin to its latest sink, and skew
     - 212.2 to 219.3 ps, 40.9 ps
     - run 21, same
   * - the bank alone, mean insertion over its registers
     - 197.0 ps
     - the bank of commit 1367f7d, its slow view session

Every register of the bank is behind its clock pin by the bank's own
insertion, which the bank's Liberty carries in its arcs. The top's tree
balances its own registers against the bank's mean insertion, which the bank's
slow view session writes beside the views. Since run 21 the top's registers
hang on taps of 90 um tiles, each brought to the banks' mean arrival, so the
port registers beside the pins are clocked at that mean like the others.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) enters at the southwest corner, where the geometry
engine's clock spine ends, and ``reg_clk`` (200 MHz) beside it. The two are
asynchronous. The block balances its own tree, banks included, and is
specified to an insertion delay of at most 595 ps and a skew of at most
100 ps. Neither is met yet (table above).

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
Each must be held for at least 16 ``reg_clk`` cycles with both clocks running,
and is released through a synchronizer in its own domain. The readies of the
core ports rise together two to four ``core_clk`` cycles after ``core_rst_n``
is released, and a transfer in that first cycle is accepted. Either domain may
be reset alone. What each reset does to transfers in flight is stated in the
interface specification (Core reset alone, Register reset alone). A reset
leaves the SRAMs' contents unchanged, and they must be taken as unknown.

The block needs no register write before use: after a core reset the slot
limit is 128 and the swizzle mode 0. The register port is a four-phase
handshake on ``reg_clk`` with an 8-bit address, and its eight registers lie at
0x00 to 0x07 (``SLOT_LIMIT`` first). They are listed in the interface
specification, Register map.

Test
----

``scan_en`` shifts every chain and opens every clock gate. ``test_mode`` makes
both resets bypass their synchronizers, so they are controlled from the ports.
Both are held low in functional operation. Every register is a scan flop
except those of the reset synchronizers, and no chain ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 30

   * - ``scan_in`` / ``scan_out`` bit
     - Level
     - Clock
     - Length
     - Lockup latches
   * - 0, 1, 2
     - top
     - ``core_clk``
     - 5,038 flops each
     - 447 in the three chains
   * - 3
     - top
     - ``reg_clk``
     - 57 flops
     - none
   * - 4 + 2b, 5 + 2b
     - bank ``b``
     - ``core_clk``
     - 974 flops each
     - none

The lengths and the latch count are those of the placed top (run 12), and
the routed top has the same (run 13). The kit's scan flop has only an inverted
output, so a chain inverts at every flop, and the 57-flop chain returns its pattern inverted. The top's lockup
latches (DLLx1, open while the clock is low) stand where a chain passes from
one clock branch to another. They neither invert nor add a shift cycle. All
12 chains and 22,963 scan flops shift through the routed top with its banks
(runs 13 and 19, ``make check-scan-tcb``).

The shift mode's constraints:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Constraint
   * - clocks
     - ``core_clk`` and ``reg_clk`` at 10 ns, 30 ps setup and 8 ps hold
       uncertainty
   * - case analysis
     - ``scan_en`` and ``test_mode`` at 1
   * - every port
     - 4.0 ns outside the block, from the mean arrival of its clock
   * - resets
     - held inactive while the chains shift, bounded by 6 ns, with no hold
       check
   * - register crossing
     - bounded by 1 ns each way, with no hold check
   * - variation
     - 5% early and late on cells and nets, 10% on the SRAMs

What the views model
--------------------

The Liberty views model only the ports: the clock pin to each output, setup
and hold at each input, and the level's insertion delay as the clock pin's
clock-tree path, with the level's own tree and extracted wires inside the
arcs. Paths inside a level are timed by its own sign-off run and,
across the hierarchy, by the project's flat timing. The views carry no power
data, and the three SPEF files share one set of extraction rules (Views).

The SRAMs (``fakeram_256x128``, ``fakeram7_128x64``) are the kit's abstracts.
They have a typical Liberty view only (25 C), which the slow and fast sessions
use too, with a 10% derate, so every timing figure through an SRAM is an
estimate. Their power is counted at 4 mW each, as specified, and not taken
from that view. The GDS holds an empty cell for each
SRAM, since the kit has no layout for them. The project's simulation models of
both SRAMs are in ``sim/``.

The synthesized netlist precedes the scan flop replacement, the chains, the
clock tree and every repair, so it serves equivalence only. The final netlist
holds all of them, with taps and filler, and no supply pins.

Power
-----

The block is fed on M9 through bumps at a 50 um pitch, on every fifth M9 strap
of each rail (the straps alternate between the rails every 5 um, 1.92 um wide).
Each VSS column stands on the strap just west of a VDD column, one VDD column
runs over the SRAMs at the spine's west end, and the VSS rows lie halfway
between the VDD rows. No pad crosses the die's edge. Each 16 um pad is given
to the drop analysis as seven feed points on the strap under it (735 on VDD
and 686 on VSS in run 15). The positions are in ``signoff/tcb.bumps.toml``, which ``make
check-bumps-tcb`` compares with the grid as built.

Below M8 the top has rails on M1 and M2 and straps on M5 (5.4 um pitch), M6
and M7 (10.8 um), and twice as dense M5 to M7 straps over each SRAM. The bank
has rails on M1 and M2 and straps on M5 and M6 at 5.4 um. Its M6 straps are
its supply pins, which the top's M7 straps join where they cross. M8 and M9
carry power only.

The static drop limit of 2.5% a rail is shared between the levels, whose drops
add: 0.7% inside each bank and 1.8% at the top, with each SRAM counted at
4 mW. Since the SRAMs' power is that count and not a model's, the drop
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Static drop
     - Run
   * - bank
     - 0.39% (share 0.7%)
     - run 10, bank sign-off
   * - top, first grid
     - VDD 2.70%, VSS 2.90%
     - run 13, top sign-off
   * - top, present grid on run 14's database
     - VDD 1.62%, VSS 1.77%
     - run 15, trial E
   * - top, present grid
     - VDD 1.49%, VSS 1.67% (share 1.8%)
     - run 19, top sign-off

Added together, the bank's 0.39% and the top's 1.67% make 2.06%, within the
2.5% of the specification.
