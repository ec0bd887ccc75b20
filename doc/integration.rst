Integration notes
=================

The TCB is delivered as one hard block, ``tcb``, that contains four copies of
the hardened bank ``tcb_bank``. Chip integration places ``tcb`` in the slot of
the geometry engine and connects it by abutment of its edges to the hull-shader
output path (north), the domain-wave launchers (east), the patch-constant and
allocation logic (south) and the register ring and clock spine (southwest
corner).

Views
-----

Each level is handed over as GDS, a LEF abstract, Liberty for the slow,
typical and fast corners, a netlist, SPEF for each corner, and the SDC of each
mode (``constraints/LEVEL_MODE.sdc``). Each Liberty view is written in an
OpenROAD session that has only its own corner loaded, because a session with
several corners gives the fast view the slow clock-to-output, and from
constraints without a driving cell, which would be counted into every arc.

The bank's hand-off views are in ``build/tcb_bank/views`` (``make
views-tcb_bank``), from the final bank. ``build/tcb_bank/views_early`` holds
views of the placed bank, which serve only the top's synthesis and placement.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) enters at the southwest corner, where the geometry
engine's clock spine ends, and ``reg_clk`` (200 MHz) beside it. The two are
asynchronous. The block is specified to balance its own tree, banks
included, to an insertion delay of at most 595 ps and a skew of at most
100 ps, to match the launchers. The first full pass does not meet either
figure (the README's targets table has the measured ones).

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low resets. Each must
be held for at least 16 ``reg_clk`` cycles with both clocks running. Either
domain may be reset alone. The interface specification states what each
reset does to transfers in flight.

Test
----

``scan_en`` shifts every chain and opens every clock gate. ``test_mode`` makes
both resets bypass their synchronizers. Both are held low in functional
operation. The chains are listed below. Every chain inverts at each scan flop,
because the kit's scan flop has only an inverted output, so a chain of odd
length returns its pattern inverted. The top's ``core_clk`` chains hold 447
lockup latches (DLLx1, open while the clock is low) where a chain passes from
one clock branch to another; they add no shift cycle and do not invert.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
   * - 0 to 2
     - top, ``core_clk``, 5,038 flops each
   * - 3
     - top, ``reg_clk``, 57 flops, inverted
   * - 4 + 2b, 5 + 2b
     - bank ``b``, ``core_clk``, 974 flops each

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``hs_*``
     - north
     - 550 ps
   * - ``dom*_req_*``
     - east
     - 400 ps
   * - ``dom*_ret_*``
     - east
     - 450 ps
   * - ``pc_*``, ``alloc_*``, ``wave_*``
     - south
     - 500 ps
   * - ``reg_*``
     - southwest
     - 2.0 ns of ``reg_clk``

Budgets count from the mean arrival of ``core_clk`` (or ``reg_clk``) at the
block's registers. Every input is driven as if by a ``BUFx4`` and every output
sees 5 fF.

Power
-----

The block is fed on M9 through bumps at a 50 um pitch, on every fifth M9
strap of each rail (the rails' straps alternate every 5 um). Each VSS column
stands on the strap just west of a VDD column, one VDD column runs over the
SRAMs at the spine's west end, and the VSS rows lie halfway between the VDD
rows. No pad crosses the die's edge. The bump positions are in
``signoff/tcb.bumps.toml`` (seven feed points on the strap
under each 16 um pad), which the drop analysis uses and which ``make
check-bumps-tcb`` compares with the grid as built. The static drop inside it
is budgeted at 1.8% at the top level and 0.7% inside each bank, with each
SRAM counted at 4 mW. M8 and M9 carry power only, and the block routes
signals on M1 to M7.
