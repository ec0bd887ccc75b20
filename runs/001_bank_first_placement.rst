Run 1: first placement of the bank
==================================

The bank was synthesized at full size with ``QUEUE_DEPTH`` = 8 and taken
through its floorplan, power grid, scan flop replacement and global
placement (``make place-tcb_bank``, 4 threads, about 3 minutes).

Synthesis gave 7,472 cells, of which 1,648 are flip-flops, 37 clock gates and
4 SRAMs. The floorplan's side was derived from that netlist at 53%
utilization, which gave a 115.56 um square die. The four SRAMs stand flush
with the north edge in two facing pairs (R180, MX), with 15.96 um channels
between the pin columns of each pair. All 774 signal pins are on the south
edge, with ``core_clk`` at its middle.

::

   Design area 6856 um^2 53% utilization.
   worst slack max 129.94
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
   * - outputs (``ret*_data`` register to port)
     - +130
   * - register to register (queue head, round-robin grant)
     - +225
   * - into the SRAMs
     - +591
   * - SRAM, crossbar, return register
     - +487
   * - inputs
     - +217

A trial global route gave no overflow at 18% usage, with +124 ps. The cell
count is far below the specification's estimate of about 21,000 cells per
partition (see the README). No RTL change was needed at this level. The first
floorplan check then found the SRAM grid's M5 straps among the supply pins on
the north edge; the pins were made again from the M6 straps alone.

Not run: clock tree, routing, hold and the fast corner.
