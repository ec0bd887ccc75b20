Run 12: the top with lockup latches and a balanced tree, to GDS
===============================================================

Run 11 left the top's tree spread over 352 ps and its scan chains crossing
from one clock branch to another every few flops, so that the tree stage
inserted 20,827 hold buffers, and the first detailed-route iteration left
37,886 violations, two thirds on M2. This run changed both causes and ran
the top with ``make gds-tcb`` from placement (``CORES=8`` to global route,
12 for detailed routing), on the bank's routed views of run 10, with the
flow of commit 1d49fa8.

Scan chains by clock branch
---------------------------

``flow/tcb/scan_order.tcl`` keeps the flops of one clock net (one clock
gate's, or the ungated net's) together on a chain and puts a DLLx1 lockup
latch, open while the clock is low and clocked from the launching flop's own
net, where a chain passes to another branch. The placed top had::

   scan chain scan_in[0]: 5038 flops
   scan chain scan_in[1]: 5038 flops
   scan chain scan_in[2]: 5038 flops
   scan lockup latches on scan_in[0] scan_in[1] scan_in[2]: 447
   scan chain scan_in[3]: 57 flops
   scan lockup latches on scan_in[3]: 0

The scan shift check (``scripts/check_scan.py``, which now passes through
lockup latches and counts them) returned the pattern through all 12 chains
of the placed top, 22,963 flops, 53 items passed. The latches are listed
under ``[[allow]]`` in ``signoff/tcb.toml``.

Balancing below the logic tap
-----------------------------

``flow/tcb/clock_balance.tcl`` walks the tree from the logic tap down and
puts a chain of BUFx4 buffers ahead of each branch whose latest sink is more
than 25 ps earlier than the target, a stage counted at 30 ps, in four
rounds. The target was the 98th percentile of the sinks' arrivals before
balancing. On run 11's tree-stage database it took the top's sinks from
682-964 ps to 850-944 ps with 610 buffers. In this run's tree stage::

   clock balance round 0: 15564 sinks, earliest 685.0, median 815.7, 98th percentile 929.1, latest 965.1 ps
   clock balance done: 15564 sinks, earliest 861.1, median 908.2, 98th percentile 926.0, latest 946.3 ps
   mean insertion: top registers 905.5 ps, bank registers 768.9 ps
   5 delay stages ahead of clock_banks
   after balance: top registers 905.5 ps, bank registers 901.6 ps

The project's clock check on the tree stage's database (``clock_tree_check.py
--db``, SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
     - Target
   * - insertion, max / mean
     - 900 / 762 ps
     - 886 / 850 ps
     - 595 ps
   * - skew over the top's sinks
     - 352 ps
     - 337 ps
     - 100 ps
   * - skew without the two reset synchronizer flops
     - about 260 ps
     - 77.5 ps (808.4 to 885.9 ps)
     - 100 ps
   * - each bank's clock pin
     - 588 ps
     - 662 to 664 ps
     - 340 ps (plan)

The two reset synchronizer flops of ``core_clk`` hang directly on the tree's
root net, where the walk inserts nothing (it delays branches, not single
sinks), and stay at 548.7 ps. Every other sink of the top lies within
77.5 ps.

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - hold endpoints found at the tree stage (10 ps margin)
     - 9,978
     - 4,057
   * - hold buffers inserted at the tree stage
     - 20,827
     - 14,129
   * - setup after the tree stage's repair
     - not recorded
     - -98.6 ps
   * - global route: overflow
     - 0
     - 0
   * - global route: setup, flow constraints
     - -39.2 ps
     - -77.8 ps (TNS -0.49 ns)
   * - global route: hold
     - -175 ps
     - -4.6 ps

The remaining hold endpoints are the input ports' paths. Of the endpoints
that the hold repair's log names (one line every ten iterations), 712 of 843
are the hull's input registers ``u_hull.input_beat``, 76 the patch-constant
write registers ``u_pc.access_data``, 25 the patch-constant SRAMs' write
data and 27 the request skid registers; so most of the 14,129 buffers went
on the 512 bits of ``hs_data``. The port budgets count from the mean
arrival at the registers (a reference register in the middle of the tree),
and the hull's input registers are clocked after it at FF::

   hs_data[131] -> u_hull.input_beat[131]: reference register 519.6 ps, capture 617.5 ps (FF)

Two causes add up, read from that path:

- The 5% derates: the reference register's clock is taken early (0.95) and
  the capture's late (1.05), and the report shows no reconvergence credit
  for the shared part of the two clock paths on a port's reference. Without
  the derates the two arrivals would be about 547 and 588 ps, so the derates
  make about 57 ps of the 98. This part grows with the insertion delay.
- The corners: at SS the two differ by about 50 ps, at FF by 98 ps
  (derated). The balancing buffers are lightly loaded gates, which speed up
  by about half from SS to FF (BUFx4: 28 ps at SS, 14.5 ps at FF), while the
  hull's branch ends in long leaf wiring, which speeds up by a sixth (its
  leaf buffer: 70 ps at SS, 59 ps at FF). A tree balanced at SS with buffers
  is therefore not balanced at FF.

A shorter insertion is therefore the lever for the input ports' hold as
well as for the clock targets.

The worst setup path is the hull's input clock gate's enable::

   hs_valid (in) -> AO21x2 -> u_hull.u_input_gate.u_icg/ENA   -77.8 ps (global route)

The gate drives 530 registers through three levels of its own tree, so it
sees its clock 260 ps before the reference register, and the enable loses
that much of the period.

Two trials on the same placement, by hand in a scratch folder, with the
tree stage's script changed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after repair
     - Hold endpoints / repair
   * - as run (98th percentile target)
     - -98.6 ps
     - 4,057, all repaired at 10 ps
   * - clock gates of more than 64 registers cloned (135 clones)
     - -36.5 ps
     - 4,427, all repaired
   * - cloned, and the latest sink as the target
     - -29.2 ps
     - 4,805, -29.1 ps left

Cloning moves each gate close to its registers in the tree and recovers
most of the enable's loss; a higher target lifts the whole tree and makes the
FF imbalance worse. A third trial cloned the gates and also gave every
register more than 100 ps ahead of the target a chain of its own: the two
``core_clk`` reset synchronizer flops got 10 stages each, but by a fault of
the trial the ``reg_clk`` registers were also measured against
``core_clk``'s target and got up to 19 stages each, so its 4,482 hold
endpoints and 14,888 buffers are not a fair comparison. None of the three
is in this run.

The reset synchronizer flops of ``core_clk`` hang on
``clone_1_clock_logic``, a copy of the tap buffer that repair made at the
southwest corner, fed back from the trunk through three wire buffers; the
balancing walk starts below the tap and does not see them.

The SLVT check (``check_vt.py`` on the global-route database with the
bank's final one) passes: 10.0% of the top's 91,735 cells, and 9.4% of the
141,763 cells of the top with its four banks, against 28%.

.. image:: ../doc/images/tcb_global_route_run12.png

The top after global route (``scripts/layout_picture.tcl`` on
``5_1_grt.odb``): the four banks in the east, the logic in the spine and the
zone west of the banks, the descriptor and patch-constant SRAMs at the
zone's west side, and the far west empty but for the trunk's repeaters, as
the plan has it.

Detailed route
--------------

The route stage's global route again ended with no overflow. The router's
first iteration on 12 threads passed 50% after 16 minutes::

   Completing 40% with 10299 violations.
   elapsed time = 00:08:13, memory = 26966.73 (MB).
   Completing 50% with 18851 violations.
   elapsed time = 00:16:24, memory = 30364.64 (MB).

and then did not report again for 100 minutes, at 35 GB of memory. It was
stopped there, since its final stage, GDS and sign-off run could no longer
end within the working day, and the machine went to the trial below. So the
top has no routed database from this run. A first attempt at the stage had
stopped at once on a missing variable in the new script (fixed in commit
9c8c5bd), and an earlier one, without the iteration limit, was stopped at
50% of its first iteration to add the limit.

A trial balanced at FF
----------------------

To test whether the SS balance was the cause of the input ports' hold, the
tree stage ran once more on the same placement with the balancing pass
reading the FF arrivals (early, derated) and counting a stage at 16 ps, with
branches more than 15 ps early padded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Balanced at SS (this run)
     - Balanced at FF (trial)
   * - FF arrivals of the top's sinks below the tap, before / after
     - not measured
     - 406.6-574.1 ps / 496.2-561.2 ps
   * - hold endpoints found
     - 4,057
     - 4,484
   * - hold buffers
     - 14,129
     - 13,468
   * - setup after repair, the hull's input gate's enable
     - -98.6 ps
     - -84.1 ps

The count barely moved, and the endpoints that the repair's log names moved
from the hull's input registers to the request skid registers of domain 1
(512 of 820 samples). The hold misses therefore follow the input ports, not
the corner the tree was balanced at: each port's budget counts from the
reference register's early-derated clock and the capture register's clock
is late-derated, so even with every register clocked alike a port path at
FF starts about 10% of the insertion delay (about 55 ps of 550 ps) behind,
plus the 8 ps uncertainty and the flop's hold time, while its own path is a
buffer or two. About four hold buffers on each of some 4,000 port-fed
registers is what both runs inserted. A shorter insertion is the one lever
in the design's hands; whether the sign-off's timing credits the shared
part of a port's reference clock path was not checked.

What follows
------------

- The hold buffers on the input ports are the largest single cause of the
  top's crowding, and they scale with the insertion delay through the
  derates. A shorter clock (the trunk on M7, fewer levels below the tap, no
  padding of the whole tree up to its latest branch) is the lever.
- Clone the clock gates of more than 64 registers before the tree is built,
  and delay single early registers, restricted to their own clock.
- Judge those at global route by the hold buffer count and the crowding
  around the hull's input registers, before routing in detail again.
