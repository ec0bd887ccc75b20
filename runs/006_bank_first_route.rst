Run 6: the bank from placement to GDS
=====================================

The bank went through the new clock tree, global route, detailed route and
final stages (``flow/common/``), then through the first whole sign-off run
of either level (``signoff run signoff/tcb_bank.toml``), with the
project's own checks on its databases.

The first clock tree stage stopped in hold repair::

   [INFO RSZ-0032] Inserted 2427 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path was an input port at -173 ps. The constraints were
read before the tree was built, so the port budgets still counted from an
ideal clock while the registers saw 200 ps of insertion. The stage now
reads the constraints again once the tree is built (``::clock_tree_built``),
and every later stage opens with the tree taken as built. The next tree
stage found 1,293 hold endpoints at -34 ps and inserted 1,998 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - +84.5
     - +9.4
     - insertion 213 to 247 ps, skew 34 ps, estimated wires
   * - global route
     - +83.0
     - +9.3
     - no overflow
   * - detailed route
     -
     -
     - 3,436 violations after the first pass, 0 at the end, 30 minutes
   * - final, extracted
     - +89.2
     -
     - flow constraints, SS only

The sign-off run ended ``SIGNOFF FAIL tcb_bank: 26 passed; failed:
structure, record``. Setup was +87.9 ps at SS and hold +0.3 ps at FF.
Coverage was 100% of lines and branches, mutants 96.7%, DRC and LVS clean,
IR drop 0.32% and power 34.1 mW, 27.9 mW of it in the four SRAMs. The two failures:

* ``structure``: ``2 nets with drivers that can fight ... scan_out[0],
  scan_out[1]``. The scan stitch had removed only the tie cell behind each
  port, but synthesis had put a buffer between the tie and the port, so the
  buffer and its tie stayed on a dead net still named as the port, and the
  written netlist gave that port two drivers. The scan shift check found
  the same net. The stitch now removes the whole dead path.
* ``record``: the run was not made with ``--record``, which the next run is.

The project's checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - clock inside the bank, pin to latest sink (200 ps budget)
     - 213.2 ps, skew 38.7 ps
     - miss of 13 ps
   * - SLVT share
     - 8.9%
     - pass
   * - C estimate against extraction, M2 to M6
     - +7.2%, -5.2%, +8.4%, +2.2%, +12.8%
     - miss on four layers
   * - R estimate against extraction, M2 to M6
     - within 3.4%
     - pass
   * - setup endpoints within 30 ps of their tree-stage slack
     - 82.9% (mean shift -10.8 ps)
     - miss
   * - hold failures after route that passed at the tree stage
     - 9, SRAM write-data pins at FF, worst -7.4 ps on the flow's
       constraints
     - miss
   * - scan shift, two chains of 974 flops
     - pattern returned, polarity right
     - pass except the dead scan_out net

The capacitance estimate assumed that 40% of the neighbouring tracks and
crossing layers are occupied. The routed bank gave a probability for each
layer (M2 0.33, M3 0.46, M4 0.33, M5 0.38, M6 0.29), and the technology
set-up now uses them, which puts each layer's estimate within 0.5% of this
extraction. The refit and the stitch fix rebuild the bank from synthesis
(run 8). The hold escapes at the SRAM write-data pins were not seen by the
sign-off run, whose hold at FF was +0.3 ps.

Not run here: the flat timing, which needs the routed top.
