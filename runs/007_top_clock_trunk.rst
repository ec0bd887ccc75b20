Run 7: the top's clock tree
===========================

These trials built the top's ``core_clk`` tree on the placed top of run 5's
floorplan, timed with placement parasitics at SS, and stopped before timing
repair. They decided the structure of ``flow/tcb/cts.tcl``.

The tool's own tree, as in the bank, put the four banks and the 447 clock
gates on one macro tree and the 676 ungated flops on another, rooted at the
sinks' centre of gravity. Its root buffer sat 600 um from the clock port at
the southwest corner, with an unbuffered wire between them, and the trees
were balanced by strings of delay buffers (about 50 on one branch)::

   2   13.09   22.33   56.21  382.64 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   1    4.22   10.72   23.10  405.74 ^ delaybuf_924_core_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
   1    2.40    8.30   16.77 1315.94 ^ delaybuf_460_core_clk/Y (BUFx12f_ASAP7_75t_L)

The bank clock pins were reached at 1,382 ps and the core reset
synchronizer at 2,126 ps, a skew of 743 ps. So the top builds its own
trunk, and the tool builds only the tree of the top's own sinks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Delay a stage
     - Bank clock pin
     - Top registers, mean
     - Bank registers, mean
   * - tool's tree
     - none
     -
     - 1,382 ps
     - about 1,900 ps
     -
   * - A
     - BUFx12f every 90 um, split at the channel
     - 49 ps
     - 557 ps
     - 837 ps
     - 744 ps
   * - B
     - BUFx24 every 100 um, top tapped 300 um early, a buffer a bank
     - 64 ps
     - 709 ps
     - 861 ps
     - 825 ps

In trial A the four bank pins hung on one BUFx12f and 250 um of wire, with a
slew of 222 ps and 71 ps of wire delay. Six BUFx4 stages, taken at 15 ps
each, added 160 ps to the bank branch, so the balance overshot. In trial B
each bank has its own buffer halfway to its pin, and the top's tree leaves
the trunk 300 um before its end, which brought the two means within 36 ps
before any delay stage.

The flow now uses trial B's topology with trial A's BUFx12f repeaters, and
adds delay stages one at a time, timing after each, until the means agree
within half a stage.

The insertion delay cannot meet the specification's 595 ps on these
estimates. The far bank pins lie about 930 um of trunk from the clock port,
which costs about 510 ps at 49 ps per 90 um with the clock wires estimated
on M5, and the bank's registers add 197 ps on average. The plan's figure of
380 ps/mm assumed the trunk on M7, whose resistance is two thirds of M5's.
No routing layer can be given to single nets in this flow, so whether the
trunk is routed on M7 is read from the routed top.
