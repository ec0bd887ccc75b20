Run 14: an ECO stage on the routed top
======================================

Run 13's whole sign-off run named the top's timing, slew and clock misses
(``runs/013_top_hold_cells.rst``). This run adds an ECO stage on run 13's
routed database (``flow/tcb/eco.tcl``, with its procedures in
``flow/tcb/eco_edits.tcl``; ``5_4_eco.odb``), routes the whole top again
with a route stage of its own (``5_5_eco_route.odb``), renames nets as
before (``5_6_eco_names.odb``), and runs the final stage and GDS on it. The
flow is that of the commit that adds this record.

What the sign-off run read, and what the stage does
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss (run 13, sign-off)
     - Cause, as read
     - Edit
   * - hold -66.5 ps (SS) to -56.3 ps (FF) at ``pc_rst``; clock skew
       404 ps
     - ``u_core_reset_sync.meta`` and ``.held`` hang on a copy of the tap
       buffer at the southwest corner (``clonenet_1_clock_logic``), clocked
       at 398 ps (SS), against a mean of 771 ps over the top's registers
       (read on run 13's extracted database)
     - a chain of BUFx4 clock buffers at their clock pins, added one stage
       at a time until the two flops are within half a stage of that mean:
       15 stages, 778 ps on the stage's extracted parasitics
   * - clock-pin slew at TT: 620 pins over 60 ps, up to 166 ps
     - 149 leaf drivers, 144 of them BUFx12f on the base table's slot
       clocks, each driving nine or ten registers spread over a box of
       about 100 by 95 um (half perimeter 130 um); the driver's own output
       slew is 25 to 40 ps and the far registers' 100 to 166 ps
     - every clock net with a register clock pin over 65 ps at SS (which
       stood for about 55 ps at TT on the worst nets) has its sinks halved
       along the longer side until each group spans at most 60 um; the
       group nearest the driver keeps it, and each other group gets a
       BUFx6f fed from the driver's input, at its centre: 188 nets, 571
       buffers, and one repeater (the register clock's synchronizer, whose
       two flops were 150 um from their driver)
   * - slew over 320 ps at 405 pins (SS)
     - 39 nets: BUFx2 fanout buffers driving 33 loads over 40 to 120 um
       (most of the pins), INVx1 cells driving the hull's bank data over
       up to 200 um, the slot gates' enables
     - ``repair_design -slew_margin 10`` on the extracted parasitics: 132
       violations found, 27 cells resized, 211 buffers in 131 nets
   * - setup -64.2 ps over 672 endpoints (SS)
     - input-port paths through hold cells (``pc_wr_data`` into
       ``u_pc.access_data``, ``hs_data`` into ``u_hull.input_beat``)
     - ``repair_timing -setup`` (margin 15 ps): 439 cells resized, 436 of
       them to another threshold flavour
   * - hold after the edits
     - 787 endpoints under the 5 ps margin, worst -18.7 ps
     - ``repair_timing -hold`` with the HB cells allowed: 241 hold
       buffers; -14.8 ps left at ``u_hull.input_beat[467]`` within the
       margin's reckoning

New and resized cells are legalized with the others locked (83,713 cells
locked; total displacement 1,176 um, at most 19.2 um). 2,911 nets whose
pins changed or moved lose their wires; the route stage after it removes
the others' too and routes the whole top again (below). A route that starts
from a routed database costs as much as one from scratch in any case: on
the routed bank, a route with the clean database as its start found 76
violations 30% into iteration 0, at the pace of a route from scratch.

The stage's own report after the edits (``report_stage 5_4_eco``, flow
constraints, extracted parasitics for the unchanged nets and none for the
2,911 changed ones) read setup +0.35 ps; at its start, on the same
parasitics, -60.44 ps. The changed nets carry no parasitics until the
route, so that figure is optimistic.

Second route
------------

The route stage after the ECO (``flow/tcb/eco_route.tcl``) removes the
wires of every signal net, then routes the top as the first route stage
does: global routing with the platform's adjustment of 0.25 on every
layer, and the router stopped after its iterations 0 and 1, on 12 threads.
It took four attempts to get there:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - What happened
   * - the first route's script, unchanged
     - stopped two minutes in, to try other global-route adjustments
   * - adjustments of 0.65 on M2, 0.5 on M3 and 0.2 on M4 to M7, run 13's
       wires kept on the nets that the ECO left alone
     - global routing routed only the 2,909 nets without wires (it skips a
       net that has them); the router's iteration 0 then stood at 3,483
       violations at 10% and 2,213,265 at 40%, and was stopped
   * - the same adjustments, every signal net's wires removed (84,900 nets)
     - global routing was still in its 22nd extra iteration against
       overflow after 20 minutes (run 13's needed 4), and was stopped for
       want of time
   * - the platform's adjustments, every signal net's wires removed
     - the run whose results follow

The adjustments were meant to move connections off M2 and M3: run 13's
global route had used 12.1% of M2's resources, 11.2% of M3's and 0.3% of
M7's, and its detailed route's violations were M2's and M3's (31,403 of
39,126 after iteration 0). They stay to be tried with time for global
routing to end; they were not judged here.

Global routing routed 87,809 nets (84,900 of them had lost their wires)
with no overflow after 5 extra iterations (run 13: 84,299 nets, 4).
Iteration 0 of the route took 60.5 minutes and left 45,206 violations
(run 13: 51 minutes, 39,126): M2 23,258, M3 9,860, M4 7,149 (end-of-line
keep-out 16,672, metal spacing 7,777, shorts 8,096, cut spacing 1,948).
The ECO's 571 clock buffers, 211 repair buffers and 241 hold buffers are
the change from run 13's placement.

Iteration 1 took 96 minutes and left 8,357 violations (run 13: 81
minutes, 8,126); the stage's peak memory was 39.3 GB. The net-name stage
renamed no net. The final stage's report (flow constraints, extracted)::

   worst slack max -134.40     (u_control.u_wave.retire_low[11], setup, SS)
   tns max -10512.88
   worst slack min -11.52

Sign-off's timing checks
------------------------

``signoff run signoff/tcb.toml --only slack,electrical,clocks -j 8`` on
this run's final database (a partial run: no verdict, nothing recorded):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 13 (whole run)
     - Run 14
   * - setup, func, SS
     - -64.2 ps, 672 endpoints, 16.44 ns in all
     - -133.1 ps, 393 endpoints, 9.99 ns in all; worst ``wave_retire_slot[3]``
       into ``u_control.u_wave.retire_low[11]``
   * - hold, func, SS / FF
     - -66.5 ps (1 endpoint) / -56.3 ps (6), at ``pc_rst``
     - -11.5 ps (4) / -14.7 ps (13), worst ``u_control.u_alloc.stride4_q[2]``
       into ``u_control.u_base.east_table[1764]``
   * - hold, shift, FF
     - -11.6 ps, 5 endpoints
     - -14.7 ps, 13 endpoints (the same paths as func)
   * - slew over 320 ps, SS / TT / FF
     - 405 / 28 / 15 pins, worst 455 ps
     - 23 / 10 / 10 pins, worst 362 ps
   * - clock-pin slew at TT over 60 ps (each mode)
     - 620 of 15,622 pins, worst 165.8 ps
     - 38 pins, worst 112.0 ps at ``u_hull.entry_beat[522]``

The run ended ``SIGNOFF PARTIAL`` with slack, clocks and electrical open
(failing, and listed in ``signoff/pending``). The reset synchronizer's hold
miss is gone, the slew misses fell from 405 pins to 23, and the clock pins
over 60 ps at TT from 620 to 38. Setup got worse at its worst: the path from
``wave_retire_slot[3]`` now runs through ``hold26155``, an HB4xp67 that
the ECO's hold repair put in front of seven loads, which the route made
226 ps at SS with a 273 ps output slew. The ECO's hold repair ran with
extracted parasitics on the unchanged nets and none on the new ones, and
warned so (EST-0027, "no estimated parasitics. Using wire load models"):
it could not see what a hold cell before seven loads would cost once
routed. The input budget counts from the registers' mean arrival, 783.9 ps
in this path's report, and the capturing registers' clock arrives at about
661 ps, 123 ps before that mean, which the path loses.

.. image:: ../doc/images/tcb_routed_run14.png

The routed top of run 14 (``scripts/layout_picture.tcl`` on
``6_final.odb``, routing shown, 0.46 um a pixel).

The project's flat checks
-------------------------

On this run's final netlist and parasitics with the bank's
(``scripts/clock_tree_check.py`` and ``scripts/flat_timing.py``, the
commands of ``make clock-tree`` and ``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Target
   * - ``core_clk`` insertion, max / mean
     - 776.0 / 729.6 ps
     - 808.5 / 731.6 ps (max at ``u_control.u_base.east_table[324]``)
     - 595 ps
   * - skew over every sink
     - 404.4 ps (110.9 without the reset synchronizer)
     - 149.0 ps, 659.5 to 808.5 ps
     - 100 ps
   * - each bank's clock pin / inside
     - 548.4 to 560.0 / 215.2 to 216.8 ps
     - 542.5 to 553.1 / 214.2 to 219.1 ps
     - 340 / 200 ps (plan)
   * - flat func, SS: setup / hold at the top
     - -73.8 ps (751) / -66.5 ps
     - -134.0 ps (403 endpoints, TNS -10.4 ns) / -11.5 ps (4)
     - met
   * - flat func, FF: hold at the top / bank to top
     - -56.3 ps (6) / +0.6 ps
     - -14.7 ps (11) / -10.4 ps (6)
     - met
   * - flat shift
     - met
     - met (hold +2.2 ps at FF)
     - met

The skew fell from 404 to 149 ps with the reset synchronizer at the
registers' mean; without it, run 13's sinks had spanned 111 ps. The latest
sink is now a base-table register on a slot clock that the ECO split;
whether it hangs on a copy or on the original leaf buffer was not read.
The banks' inside timing and the bank-to-top setup meet; six bank-to-top
hold paths, at +0.6 ps in run 13, miss by up to 10.4 ps at FF.

What follows
------------

- The ECO's hold repair placed hold cells on nets that had no parasitics
  (the changed nets, whose wires it had removed): a second round, on the
  routed and extracted result of this one, or hold repair kept to cells
  before one load, would see what they cost.
- The whole sign-off run on this run's database, with LVS, DRC, routing and
  IR, has not been made; run 13's figures stand for those checks.
- The route is no cleaner (8,357 violations after two iterations); the
  global-route adjustments that would move connections off M2 and M3 need
  a run in which global routing may take its time.
- The static drop needs a change to the top's power grid (over the
  descriptor SRAM) and its bump columns (by the east edge), which means a
  rebuild from the grid stage.
