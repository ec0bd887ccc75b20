Run 5: the top with the decoded table read
==========================================

The request paths now keep the slot decoded in two one-hot groups (8 and 16
bits) at the port input register, and read the east base table as an AND-OR
of the entries. The bank views came from run 4. The top was synthesized and
placed again.

Synthesis gave 64,880 cells, 15,154 flip-flops and 447 clock gates. After
global placement, timed at SS with the functional mode's own constraints
(``constraints/tcb_func.sdc``) and placement parasitics
(``scripts/placed_timing.tcl``)::

   worst slack max 5.60
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Path
     - Run 3 (ps)
     - Run 5 (ps)
   * - base table read, ``u_request*.lookup_entry``
     - -354.8
     - +47.9
   * - scan chain end, ``scan_out[2]``
     - -368.6
     - met
   * - worst path, hull write data routing (``u_hull.g_bank[0].data``)
     - not in the worst list
     - +5.6
   * - TNS
     - -30.6 ns
     - 0

The flow's own report of this stage showed -137.5 ps, all of it on
``test_mode`` and ``scan_en`` reaching the register domain's flops. The
flow's constraints bounded those two inputs by the 1 ns bound between the
clocks, although they change only at the shift period. Their bound in the
flow's constraints is now the shift period's 6 ns, as for the resets. The
sign-off modes hold both inputs by case analysis, so these paths do not exist
there. That change takes effect at the next placement, which was not rerun.

Design area 67,710 um2 at 25% of the die, whose west part holds only the
grid, taps and filler, as planned.

Not run: clock tree, hold, the fast corner and the shift mode.
