Run 2: first placement of the top
=================================

The top was synthesized with the banks as macros (placed-bank views) and
placed on its floorplan. Synthesis gave 69,320 cells, 15,055 flip-flops and
447 clock gates.

Placement ended far from timing::

   Design area 68255 um^2 25% utilization.
   worst slack max -743.15
   tns max -6144105.50

Every one of the worst paths ran from ``test_mode`` through the reset
synchronizer's output and a single reset net to 15,000 flops, for example::

   400.0 v test_mode (in)
   590.5 v _087784_/Y (AND2x2_ASAP7_75t_SL)
   ...
  1555.9 ^ place8451/Y (BUFx3_ASAP7_75t_L)
  1720.9 v u_control.u_wave.g_slot[27].count[4]$_SDFF_PP0_/D
  -743.2   slack (VIOLATED)

Two causes were found. The flow's constraints then gave ``test_mode`` a
single-cycle path, although it changes only at the shift period. And one
reset register fed every register of the top, so the reset net spanned the
die with about 1.1 ns of buffering. Note also that the RTL's four bank reset
registers had been merged into one by synthesis, since they were equal.

The fixes: the flow constraints give ``scan_en`` and ``test_mode`` ten
cycles, and the RTL now has one registered reset copy per unit and per bank,
each in its own ``always_ff`` with ``keep`` so that synthesis leaves them
apart. Every copy has the same depth, so every unit still leaves reset at the
same edge, which the testbench confirms (all 12 runs pass).
