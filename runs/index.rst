Runs
====

Every run that decided something, in order. Slack is at SS with 5% derates
and 30 ps setup uncertainty. Runs 1 to 5 were timed with ideal clocks and
placement parasitics, on the flow's constraints for runs 1 to 4 and on the
functional mode's constraints for run 5. From run 6 on, a run that reached
GDS gives the sign-off run's worst slack over both modes (setup at SS, hold
at FF) on extracted parasitics, and a run that stopped earlier gives its
stage's own report. Area is the standard-cell area reported by the stage.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 11 8 10 8 14

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - ``tcb_bank``
     - global placement
     - +129.9
     - 0
     - not run
     - 0 (trial)
     - not run
     - 6,856
   * - 2
     - ``tcb``
     - global placement
     - -743.2
     - -6,144
     - not run
     - not run
     - not run
     - 68,255
   * - 3
     - ``tcb``
     - global route
     - -368.6
     - -30.6
     - not run
     - 0
     - not run
     - not recorded
   * - 4
     - ``tcb_bank``
     - global placement
     - +83.8
     - 0
     - not run
     - not run
     - not run
     - 7,029
   * - 5
     - ``tcb``
     - global placement
     - +5.6
     - 0
     - not run
     - not run
     - not run
     - 67,710
   * - 6
     - ``tcb_bank``
     - GDS, sign-off run
     - +87.9
     - 0
     - +0.3
     - 0
     - 0
     - 7,306
   * - 7
     - ``tcb``
     - clock tree trials
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - 8
     - ``tcb_bank``
     - GDS, sign-off run
     - +76.7
     - 0
     - -1.5
     - 0
     - 0
     - 7,301
   * - 9
     - ``tcb_bank``
     - GDS, sign-off run
     - +78.1
     - 0
     - +4.2
     - 0
     - 0
     - 7,366
   * - 10
     - ``tcb_bank``
     - GDS, SIGNOFF PASS
     - +54.6
     - 0
     - +6.6
     - 0
     - 0
     - 7,375
   * - 11
     - ``tcb``
     - detailed route, first pass
     - -39.2
     - -0.48
     - -175
     - 0
     - 37,886 after the first pass
     - 70,227
   * - 12
     - ``tcb``
     - global route; detailed route's first iteration unfinished
     - -77.8
     - -0.49
     - -4.6
     - 0
     - not reached
     - 69,940
   * - 13
     - ``tcb``
     - GDS, routing stopped after two iterations; whole sign-off run to its
       verdict (SIGNOFF FAIL), recorded
     - -64.2
     - -16.44
     - -56.3
     - 0
     - 8,126 router violations; 6,736 at sign-off
     - 69,499
   * - 14
     - ``tcb``
     - ECO stage on run 13's routed top, routed again (two iterations),
       final stage and GDS; sign-off's timing checks only
     - -133.1
     - -9.99
     - -14.7
     - 0
     - 8,357 router violations
     - 69,661 after the ECO stage
   * - 15
     - ``tcb_bank``, ``tcb``
     - ``make signoff`` from a clean checkout: the bank to GDS and its
       sign-off (run 10's figures again); the top with a new grid through
       the ECO stage, first route 39,428 violations; not ended
     - bank +54.6
     - 0
     - bank +6.6
     - 0
     - bank 0
     - not recorded
   * - 16
     - ``tcb_bank``, ``tcb``
     - ``make signoff`` from a clean checkout with the top's M2 and M3
       adjustments: the bank to GDS and its sign-off (run 10's figures); the top to its first detailed route, stopped about 85 minutes into iteration 0; the change taken back
     - -53.0 (global route)
     - -1.99
     - -17.4
     - 0
     - 14,798 at 50% of iteration 0
     - not recorded
   * - 17
     - ``tcb_bank``, ``tcb``
     - ``make signoff`` again on run 15's flow: the bank to GDS and its
       sign-off (run 10's figures), the top to its ECO route with run 15's
       figures at every stage; the router on windows of the tables
     - -48.8 (global route)
     - -0.42
     - +3.8 (global route)
     - 0
     - 39,428 after the first route's iteration 0
     - not recorded
   * - 18
     - ``tcb_bank``, ``tcb``
     - ``make signoff`` resumed on run 15's flow: the bank's sign-off
       again (run 10's figures), the top to GDS again, its sign-off run not made; the
       clock-pin slew of run 17's trial and the top's synthesis without
       AO32x1 and AO221x1
     - -96.65 (final stage)
     - -0.42
     - -83.4 (flat, FF)
     - 0
     - 9,075 after the ECO route's iteration 1
     - not recorded
   * - 19
     - ``tcb_bank``, ``tcb``
     - ``make signoff`` from a clean checkout to its end, on run 18's
       databases: both sign-off runs in both modes and every project check
     - -102.9
     - -0.58
     - -83.4
     - 0
     - 7,358 (sign-off's router check)
     - not recorded
   * - 20
     - ``tcb``
     - the top in unit regions, with the wave and allocation port
       registers and two east table copies, routed with no violation;
       sign-off checks without DRC
     - -115.3 (sign-off, ``func`` at SS)
     - -0.95
     - +5.9 (sign-off, FF)
     - 0
     - 0 (router); DRC not run
     - 70,904 (global route)
   * - 21
     - ``tcb``
     - a clock tap a 90 um tile, the tree stage's clock wires at the
       trunk's figure, limits at placement, the Vt-swap ECO stage; GDS
     - -46.8 (final stage, extracted, flow's constraints)
     - -0.26
     - +5.9 (final stage, SS and FF)
     - 0
     - 0 (router); sign-off checks not ended
     - 70,650 (final)

   * - 22
     - ``tcb``
     - bank clock gate clones, taps to the banks' mean, trunk rule 96 nm,
       ECO wire length limit; GDS
     - -82.3 (final stage, extracted, flow's constraints)
     - -5.58
     - -7.8 (Vt-swap stage, SS and FF)
     - 0
     - 0 (router, both routes); sign-off checks not ended
     - 70,848 (final)

   * - 23
     - ``tcb_bank``
     - the SRAM check derate and the tree stage's design repair; sign-off
     - +57.8 (sign-off, ``func`` at SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 1,658 (sign-off)
   * - 23
     - ``tcb``
     - the port faults mended, the port reset synchronizer copies; global
       route, detailed route stopped
     - -230.7 (global route, flow's constraints)
     - -3.56
     - +8.8 (global route)
     - 0
     - not routed
     - 70,892 (global route)

   * - 24
     - ``tcb``
     - the descriptor's output register in the hull's region, the port
       synchronizers' inverters held with their flops; detailed route
     - -209.0 (sign-off, ``func`` recovery at SS); setup -12.3
     - -0.10 (setup)
     - +3.4 (sign-off)
     - 0
     - 0 (router); clean on 570 windows
     - 70,886 (final)
   * - 25
     - ``tcb``
     - the flow's reset bound and tree hold (first pass); clock tree
       copies undone, early registers delayed, slew, clock-pin slew and
       hold mended by Vt swaps on the final wires (second pass); sign-off
     - -14.8 (sign-off, ``func`` at SS)
     - -0.34
     - +3.2 (sign-off)
     - 0
     - 0 (router); clean on 570 windows
     - 71,000 (final)
   * - 26
     - ``tcb``
     - ECO on run 25's route: clock skew mended by Vt swaps; a clock ECO
       on the final wires tried and left out (236 router violations);
       sign-off
     - -14.8 (sign-off, ``func`` at SS)
     - -0.34
     - +3.2 (sign-off)
     - 0
     - 0 (router); clean on 570 windows
     - 71,000 (final)
   * - 27
     - ``tcb``
     - ECO on run 25's route: slow clock leaves routed again on M6 and
       M7 (clock-pin slew 66 pins to 5); sign-off's routing check failed;
       left out
     - -14.5 (sign-off, ``func`` at SS)
     - -0.27
     - +3.2 (sign-off)
     - 0
     - 0 (router); 43 spacing violations at sign-off's routing check;
       clean on 570 windows
     - 71,000 (final)

Records:

.. toctree::

   001_bank_first_placement
   002_top_reset_tree
   003_top_spine_global_route
   004_bank_queue_depth
   005_top_table_read
   006_bank_first_route
   007_top_clock_trunk
   008_bank_rebuild
   009_bank_sram_hold
   010_bank_signoff_pass
   011_top_first_pass
   012_top_lockups_balance
   013_top_hold_cells
   014_top_eco
   015_top_grid_make_signoff
   016_top_routing_adjustment
   017_top_route_window
   018_make_signoff_eco_route
   019_make_signoff_end
   020_top_regions
   021_top_clock_tiles
   022_top_balanced_to_banks
   023_port_faults
   024_top_hull_index
   025_top_clock_copies
   026_top_clock_skew
   027_top_clock_leaves
