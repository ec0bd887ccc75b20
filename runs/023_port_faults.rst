Run 23: the port faults mended, the SRAM check derate, and a top stopped at global route
=========================================================================================

This run carries the mends of four port faults and one constraint fault
into both levels: the ports' readies and response valids at a core
reset's assertion, a retire that overtakes a held launch, register
accesses across a core reset, and the 10% derate of the SRAMs' setup and
hold checks. The flow changes of run 22's record go in with them: a
design repair at the tree stage after the clock gate clones, and an ECO
stage without its wire length limit. The bank signs off. The top was
built to global route, where setup stood at -230.7 ps in the hull's word
index, and its detailed route was stopped.

RTL and constraints
-------------------

- Ports at a core reset. The units clear their readies and response
  valids from registered copies of the core reset, so transfers at the
  first two edges after ``core_rst_n`` fell were taken and then
  discarded. Each ready, response valid and input valid is now gated by
  a reset synchronizer copy beside its group of pins
  (``tcb_port_reset_sync``: hull, domain, control and patch-constant
  ports).
- Register port. ``core_rst_n`` has a synchronizer of its own in the
  register domain. No access completes while it is asserted, and an
  answered access whose ``reg_req`` is low during the reset is dropped,
  so the core does not carry it out again. The core side starts no
  access in the edge after the assertion.
- Wave counters. A retire that finds its slot at count 0 while a launch
  of that slot is held behind a count-255 wait is taken by the oldest
  such launch, which then adds no wave and still closes the slot with
  ``wave_launch_last``. The reference model and the interface
  specification's Launch at count 255 changed with it.
- Constraints. The SRAMs' checks are derated with ``-cell_check`` in
  every mode at both levels. On the bank's final database with
  ``tcb_bank_func.sdc`` at the slow corner, an SRAM address pin reads
  ``-55.0 library setup time`` and ``55.0 library hold time`` (50 ps in
  the view).

Testbench, before and after
---------------------------

``signoff run signoff/tcb.toml --only lock,design,bench,coverage,mutants``
on commit 4968a73: bench 16 of 16, lines 100% (611 of 611), branches
99.53% (212 of 213), mutants 28 of 30 (control 19 of 20). The three new
runs on the RTL of commit 5893f5d and on commit 4968a73:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Commit 5893f5d
     - Commit 4968a73
   * - ``core_reset_entry`` (core_rst_n falling at six offsets in a cycle)
     - fail, 25 errors
     - pass
   * - ``register_across_core_reset`` (cases a, b and c)
     - fail, 58 errors; case c alone passes
     - pass
   * - ``retire_before_held_launch`` (either held entry, with and without ``wave_launch_last``)
     - fail, 41 errors
     - pass

Case c (an access started 0 to 3.3 cycles after the fall, 34 tries) did
not fail on the earlier RTL, so it guards the new behaviour only. Two
mutants survive that the earlier bench caught: ``u_core_reset_sync.held``
never reset, and ``return_rst[0]`` stuck at 0. With the ports gated by
their own synchronizers, the first only delays the units' reset by one
edge behind gated ports, and the second leaves a return path's two valid
stages to drain during a reset, which the interface holds for at least
16 ``reg_clk`` cycles. No input within the interface's rules was found
that tells either from the design; neither has been proved equivalent.

Bank
----

Built from synthesis, then again from global route once the wire length
limit was taken out of that stage. ``signoff run signoff/tcb_bank.toml``:

.. code-block:: text

   SIGNOFF PASS tcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=33.873 period_ns=1 setup_slack_ns=0.057807 hold_slack_ns=0.005283 ...

IR drop 0.32%. The project's checks on the bank: scan shift of both
chains pass (974 flops each, 0 wrong, 0 X in 256 cycles); SLVT 8.17%;
R and C within 3.4% on every layer (M2 R -3.38%, design C +0.09%);
insertion 187.8 ps and skew 21.4 ps at the tree stage; slack correlation
76.43% of setup endpoints within 30 ps (run 22: 67.49%), 98.99% of hold,
no failure after route. The tree stage's design repair moved the scan
enables' buffers ahead of the slack reading, as the scratch build of run
22 had shown (75.71%).

Top placement
-------------

The first placement gated the ports with ``core_rst`` itself, from the
synchronizer in the southwest corner:

.. code-block:: text

   dom0_req_ready (output)               570.00  987.41 -417.41 (VIOLATED)

about 890 um of wire to the east edge's domain ports within a 570 ps
budget (TNS -40.55 ns). Copies of ``tcb_reset_sync`` beside each group of
pins were pulled back towards ``core_rst_n`` and ``test_mode`` by their
bypass multiplexers, and the placed top read -854.4 ps at
``dom2_ret_valid[2]``. ``tcb_port_reset_sync`` has the two flops only,
and placement locks each copy at the centre of its ports' pins through
global placement. The ports' paths then left the worst list, but the
placed top read -309.2 ps at ``u_hull.address_row[4]`` (TNS -47.44 ns).

Tree stage and global route
---------------------------

With a 100 um wire length limit the tree stage's design repair warned
``RSZ-0065 max wire length less than 176u increases wire delays`` and
buffered 2,186 long wires with 2,780 buffers; repair started at -414.4 ps.
The limit was taken out of the tree and global-route stages, and the
stage was run again: 84 buffers for 38 slew and 8 fanout violations;
repair from -375.7 ps over 1,399 endpoints ended at -155.5 ps over 140,
with 3,446 hold buffers. Global route: 0 overflow (9.48% of the
resources, 2,012,624 um), 507 design-rule buffers, 421 hold buffers, and:

.. code-block:: text

   worst slack max -230.66
   tns max -3564.06
   u_hull.address_row[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1457.83 1688.49 -230.66 (VIOLATED)
   hs_ready (output)                     971.04 1064.90  -93.87 (VIOLATED)
   g_east[1].u_east.g_slot[35].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1344.71 1393.51  -48.80 (VIOLATED)

Detailed routing was started and stopped, since setup was not nearly met.

Cause of the hull's miss
------------------------

Placements in scratch builds on this machine, 6 threads each:

.. list-table::
   :header-rows: 1

   * - RTL
     - Placement stage
     - WNS (ps)
     - TNS (ns)
   * - run 22 (commit 861cf89), flow of commit 861cf89
     - run 22's
     - -72.2
     - -1.87
   * - run 22, flow of commit 68cd8a0
     - run 22's
     - -66.4
     - -3.15
   * - run 23 (commit 68cd8a0)
     - run 22's (no locked copies)
     - -303.5
     - -13.99
   * - run 23 (commit 68cd8a0)
     - run 23's
     - -309.2
     - -47.44

The RTL moves it, not the flow. The hull's word index is
``cp * stride4 + group``, with ``cp`` and ``group`` from the hull's entry
register and ``stride4`` from the descriptor's output register in the
allocator's region, 140 um away. Synthesis keeps only registers' names,
and each other cell joins a region by its neighbours' votes. On run 22's
netlist the multiplier joined the hull and its path crossed once, from
``u_control.u_desc.desc_entry[11]`` (+36.8 ps at placement). On run 23's
netlist it joined the allocator, so the path leaves the hull's entry
register, crosses to the multiplier and crosses back to
``address_row``. The descriptor's output register and ``hs_ready`` feed
only the hull and its port, so the next run places them in the hull's
region.

Not run on this top: detailed route, the ECO stages, sign-off, flat
timing, the clock check across the hierarchy, the top's scan shift, its
SLVT share and its R and C check. The four-state check on both
synthesized netlists passes (18 of 18).
