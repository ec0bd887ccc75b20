Run 10: the bank signs off
==========================

The bank was routed again from its tree stage of run 8, with a fanout limit
of 32 added to the global-route stage's design repair. The repair split the
crossbar select net of run 9 and 71 others (120 buffers in 72 nets), and the
SRAM input rounds added 895 hold buffers. Detailed routing ended with no
violations.

The sign-off run (``--record``) ended ``SIGNOFF PASS tcb_bank: 27 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - setup, sign-off, SS
     - +78.1 ps
     - +54.6 ps
   * - hold, sign-off, FF
     - +4.2 ps
     - +6.6 ps
   * - pins over the 0.32 ns slew limit
     - 99
     - 0
   * - cells placed
     - 12,385
     - 12,507
   * - utilization (sign-off)
     - 56.2%
     - 56.8%
   * - clock insertion, mean / skew (sign-off)
     - 202 ps / 35 ps
     - 202 ps / 36 ps
   * - IR drop
     - 0.39%
     - 0.39%
   * - power
     - 34.2 mW
     - 34.2 mW

Coverage was 100% of lines and branches, mutants 96.7% (95% in control),
DRC, LVS and the router's checker clean.

The project's checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - scan shift, two chains of 974 flops, and its broken-chain case
     - pattern returned; the broken case reads FAIL
     - pass
   * - SLVT share
     - 8.25% of 12,507 cells
     - pass
   * - R estimate against extraction, M2 to M6
     - -3.1%, -1.5%, -1.5%, -0.4%, -0.2%
     - pass
   * - C estimate against extraction, M2 to M6
     - +0.1%, -0.1%, -3.6%, +0.5%, -1.1%
     - pass
   * - clock inside the bank, pin to latest sink (plan: 200 ps)
     - 214.2 ps, skew 35.1 ps
     - miss of 14 ps
   * - setup endpoints within 30 ps of their tree-stage slack
     - 67.1%, no setup failure after route
     - miss
   * - hold failures after route that passed at the tree stage
     - 0
     - pass

The setup slack moved further from the tree stage than in run 8 (67.1%
against 76.6% within 30 ps), because global route now adds the fanout
buffers and the SRAM input hold buffers after the tree stage's figures are
taken. No endpoint that met the tree stage's margin fails after route.
