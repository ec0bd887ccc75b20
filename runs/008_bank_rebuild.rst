Run 8: the bank rebuilt with the refitted wire estimates
========================================================

The bank was rebuilt from synthesis with the changes that run 6 called for:
the per-layer capacitance fit, and the scan stitch that removes the whole
dead tie path behind ``scan_out``.

A first attempt also raised the hold margins to 20 ps at the tree stage and
30 ps at global route, to cover the SRAM write-data pins. The tree stage
then inserted 3,774 hold buffers (against 1,998 in run 6) and global route's
hold repair another 1,329, after which the incremental route stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 10%
   [ERROR GRT-0232] Routing congestion too high.

The margins went back to 10 ps. At 20 ps the top's tree stage had found
15,261 hold endpoints, and 9,978 at 10 ps. With 10 ps the bank's tree stage inserted
2,032 hold buffers and global route 102, and detailed routing ended with no
violations.

The sign-off run (``--record``, which wrote ``runs/signoff.csv``) ended
``SIGNOFF FAIL tcb_bank: 25 passed; failed: slack, electrical``:

* ``hold/func/FF`` and ``hold/shift/FF``: -1.45 ps at
  ``g_subbank[3].u_sram.u_ram/wd_in[54]``, 2 of 4,501 endpoints.
* ``slew``: 133 pins at up to 0.410 ns against 0.32 ns, all on one net that
  a BUFx10 from placement repair drives to 133 loads. The kit's Liberty
  states no slew limit, so the flow never repaired to the sign-off's.

A scripted ECO on the routed bank was tried first: it extracted the routed
database, repaired slew to 320 ps (3 buffers) and hold to 5 ps at FF (12
buffers), legalized, and destroyed the wires of the 54 nets whose pins had
changed or moved. The detailed router then reported 270,293 violations at
60% of its first pass, so the global router's state made afresh from the
routed database did not match the wires it kept. The attempt was stopped
and is not part of the flow. Both misses are now prevented at global route
instead (run 9): the stage sets the 320 ps slew limit for its design repair,
with a 10% margin, and gives every SRAM input under 30 ps of hold a hold
buffer, twice over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - setup, sign-off, SS
     - +87.9 ps
     - +76.7 ps
   * - hold, sign-off, FF
     - +0.3 ps
     - -1.5 ps
   * - cells placed
     - 11,571
     - 11,492
   * - clock inside the bank, pin to latest sink
     - 213.2 ps
     - 214.2 ps
   * - clock skew over the bank's sinks
     - 38.7 ps
     - 35.1 ps
   * - worst C estimate error, M2 to M6
     - +12.8% (M6)
     - +1.8% (M4)
   * - worst R estimate error
     - -3.4% (M2)
     - -3.4% (M2)
   * - setup endpoints within 30 ps of their tree-stage slack
     - 82.9%
     - 76.6%
   * - hold failures after route that passed at the tree stage
     - 9
     - 21
   * - scan shift, two chains of 974 flops
     - dead net on scan_out
     - pass
   * - SLVT share
     - 8.9%
     - 9.0%
   * - IR drop
     - 0.32%
     - 0.39%

Coverage stayed at 100% of lines and branches, and DRC and LVS were clean.

The slack shift from the tree stage to the routed bank is mostly on
``SE`` pins and SRAM write-data pins, none of which is near failing in setup
(run 6's analysis found none under 100 ps after route). The check counts
every endpoint, as the specification does, so it stays a listed miss.

The bank's registers sit up to 214 ps behind its clock pin, 14 ps over the
plan's 200 ps. The latest sink is an SRAM clock pin on a leaf of the
register tree, and the latest flop is 208 ps behind the pin.
