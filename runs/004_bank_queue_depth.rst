Run 4: the bank at its planned queue depth
==========================================

``QUEUE_DEPTH`` is the bank's sizing parameter, allowed from 4 to 12. At 8
the bank synthesized to 7,472 cells, far below the specification's estimate
of about 21,000. The depth was set to 12, the value in the allowed range that
comes nearest, and the bank was rebuilt from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 8 (run 1)
     - Depth 12
   * - Cells after synthesis
     - 7,472
     - 8,336
   * - Flip-flops
     - 1,648
     - 1,948
   * - Side
     - 115.56 um
     - 115.56 um
   * - Utilization at start
     - 52.8%
     - 53.1%
   * - Worst setup slack after placement
     - +129.9 ps
     - +83.8 ps
   * - TNS
     - 0
     - 0

The floorplan script first took the smallest side under 53%, which at depth
12 was the next odd step of 1.08 um (117.72 um, 51.1%) and failed the
floorplan check's start utilization. It now takes whichever of the two sides
around 53% lies nearer. The testbench passes all 12 runs at depth 12, with the
same read rate (16 per cycle) and latency (9 cycles).

The bank remains about 12,700 cells short of its estimate. Nothing was added
to close the gap, because every cell must serve the function.
