Run 9: SRAM input hold and the slew limit at global route
=========================================================

The bank was routed again from its tree stage of run 8, with two additions
to the global-route stage: the sign-off's 320 ps slew limit set for its
design repair, with a 10% margin, and a hold buffer ahead of every SRAM input
with less than 30 ps of hold, in two rounds. The rounds added 893 buffers,
and detailed routing ended with no violations.

The sign-off run (``--record``) ended ``SIGNOFF FAIL tcb_bank: 26 passed;
failed: electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - setup, sign-off, SS
     - +76.7 ps
     - +78.1 ps
   * - hold, sign-off, FF
     - -1.5 ps
     - +4.2 ps
   * - pins over the 0.32 ns slew limit, SS
     - 133, worst 0.410 ns
     - 99, worst 0.364 ns
   * - standard-cell area (sign-off)
     - 1,614.7 um2
     - 1,679.8 um2

The slew misses are all on the net that run 8 found, which a BUFx10 from
placement repair drives to the 133 select inputs of one crossbar lane. The
global-route estimate put its slew under the repair's target, and the
extraction did not. The global-route stage now also sets a fanout limit of
32, so that the repair splits such nets, and the bank is routed again
(run 10).

Scan shift passed on this database (two chains of 974 flops). The other
project checks were not run on it, because run 10 replaced it.
