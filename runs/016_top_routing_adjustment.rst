Run 16: less of M2 and M3 for the top's global routing
======================================================

The top's detailed routing has never closed. Run 14's second route left
45,206 violations after iteration 0 and 8,357 after iteration 1, and run
15's first route 39,428 after iteration 0, in 54 minutes of a 61-minute
stage. Two thirds of run 14's violations after iteration 0 were on M2 and
M3 (23,258 and 9,860), and three quarters of those after iteration 1 lay in
the spine's western half (``runs/015_top_grid_make_signoff.rst``).

What stands there
-----------------

Read on run 15's placed top (``3_place.odb``, ten-micron bins, standard
cells only):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tile (x, y from the die's origin, 50 by 62 um)
     - Cell area (um2)
     - Cell pins (supply pins included)
     - Largest flop groups
   * - 450 to 500, 124 to 186
     - 854 (28%)
     - 35,537
     - ``u_control.u_base.g_slot`` 614, ``u_control.u_wave.g_slot`` 141,
       ``u_control.u_alloc.choice`` 106
   * - 450 to 500, 186 to 248
     - 766 (25%)
     - 34,116
     - ``u_control.u_base.g_slot`` 473, ``u_control.u_wave.g_slot`` 290
   * - 700 to 750, 186 to 248
     - 756 (24%)
     - 25,668
     - ``u_return3.g_lane`` 408, ``u_return2.g_lane`` 331

The densest tiles hold the per-slot base table and wave counters, each a
register array read through wide muxes: 1,003 scan flops and 1,078 INVx1
in the first tile. No ten-micron bin of the placement is over 47% of its
area, so the cells are not packed. The load is the wiring of the tables.

Trials at placement
-------------------

Each trial placed run 15's floorplan again (``flow/tcb/place.tcl``, 4
threads) with one setting changed:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Placement
     - Setup (ps)
     - Densest bin
     - Pins in the densest tile
   * - run 15 (density 0.60, no padding)
     - +15.6
     - 47%
     - 35,537
   * - density 0.40
     - +2.4
     - 43%
     - not read
   * - density 0.60, two sites of padding each side
     - -57.9 (TNS -1.05 ns)
     - 38%
     - 33,432

A lower density moved few cells, since the placer does not fill its target
here, and padding cost 73 ps of setup while the densest tile kept 94% of
its pins. Neither was taken further.

Global routing alone (no repair, 3 threads) on run 15's placement with 0.6
on M2 and 0.5 on M3 ended with no overflow after 10 extra iterations, in 9
minutes. On run 15's tree stage with 0.5 and 0.4 it still overflowed after
9 extra iterations, took the non-default rule off a clock net of the base
table (``GRT-0273``) and started over, and was stopped 11 minutes in. Where
it overflowed was not read. The likely reading is that the tables need
more room than the placement gave them once the tree is in, and that the
placer had not seen the shortage, since it reads the platform's 0.25 on
every layer.

With the adjustments below in place, the placer's estimate still reverted
its inflation to the round with the least overflow (``GPL-0055``), so it
spread the tables only a little. A trial that let the placer judge
congestion by global routing (``-routability_use_grt``) crashed in its fifth
routability round (signal 8, 3 threads), and was not taken further.

The change
----------

Placement and global routing at the top are offered half of M2's tracks
and 60% of M3's (adjustments 0.5 and 0.4, the platform's 0.25 elsewhere),
in the placement stage, whose routability-driven mode then inflates the
cells where the estimate overflows, in the global route stage and in both
route stages (``flow/tcb/routing_layers.tcl`` of commit 7f2acf0, since
taken back). The bank keeps the
platform's adjustments. The run is ``CORES=12 make signoff`` in the clean
checkout of run 15, moved to the commit that makes the change; the stages
before the top's placement are run 15's.

Stages
------

The bank was built again from its global route, since the change touches
the script that its stage shares with the top, and signed off with run 10's
figures once more (``SIGNOFF PASS tcb_bank: 26 passed``, setup +54.6 ps,
hold +6.6 ps; the same two project-check misses). The top's stages, against
run 15's on the same floorplan:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - Run 15
     - Run 16
   * - placement
     - setup +15.6 ps; densest tile 35,537 pins
     - setup +25.4 ps; densest tile 31,896 pins, the second 31,011
       (34,116); 23 minutes beside the bank's route
   * - clock tree
     - setup -35.4 ps, TNS -0.83 ns; 4,491 hold endpoints, 24 hold buffers
     - setup -41.2 ps, TNS -1.74 ns; 4,549 hold endpoints, 6 hold buffers
   * - global route
     - 49 minutes; no overflow; setup -48.8 ps, TNS -0.42 ns; hold +3.8
       ps; 127 SRAM input hold buffers
     - 93 minutes, of which 24 in the first global routing (18 extra
       iterations against overflow); no overflow; 974 buffers in 664 nets
       for slew; setup -53.0 ps, TNS -1.99 ns; hold -17.4 ps; 428 SRAM
       input hold buffers
   * - first detailed route
     - 61 minutes; iteration 0 left 39,428 violations
     - global routing again in 6 minutes (6 extra iterations); the router's
       iteration 0 stood at 3,324 violations at 20%, 8,481 at 40% and
       14,798 at 50% (32 minutes in), and had not reached 60% 55 minutes
       later, at 35 GB

Result
------

The router was stopped about 85 minutes into iteration 0, still between 50% and
60%, so the run has no count of violations to set against run 15's 39,428.
The change cost the stages before detailed routing 44 more minutes of
global route, 4.2 ps of setup and 1.57 ns of TNS at global route, 428 hold
buffers at the SRAMs' inputs in place of 127, and a hold miss of 17.4 ps
left at that stage, and iteration 0 took longer than all of run 15's, in
the band of rows that holds the tables. It was taken back, and ``make
signoff`` was started again in the same checkout on run 15's flow.

A last placement trial on run 15's flow put a partial placement blockage
(at most 40% of its area for cells) over the western tiles, x 402 to 505
um and y 115 to 255 um. Their cell area fell from 5,110 to 3,640 um2, but
the cells gathered just east of it: the densest tile (500 to 550, 124 to
186) then held 39,004 pins, more than run 15's densest, and setup at
placement fell to -17.6 ps.

The tables' wiring stays the cause to remove. What was not tried: padding
the tables' cells alone, a blockage that reaches over the tables' whole
spread, and giving the tables' read muxes a structure that needs fewer
long connections.
