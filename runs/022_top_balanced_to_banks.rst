Run 22: the bank's clock gate clones, the top balanced to the banks, a trunk rule that the deck takes, and the ECO's wire limit
=============================================================================================================================

Run 21 routed the top with no router violation and met the insertion
delay, but left setup at -46.8 ps after its Vt-swap stage, the skew at
103.1 ps, the banks' clock pins at 342.2 to 357.8 ps (340 ps) and their
inside at 212.2 to 219.3 ps (200 ps), and its sign-off run was stopped
after placement, grid and LVS. This run reads run 21's routed database for
the causes of what was left, changes the bank's tree stage and four of the
top's stages, and builds both again: the bank from its tree stage, the top
from its tree stage. The RTL, the floorplan and the placement are those of
run 21.

Readings on run 21's routed top
-------------------------------

DRC. ``signoff run signoff/tcb.toml --only drc`` on run 21's final ran
the deck on 570 of the die's 2,850 windows. Two rules that stock blocks do
not break fail, and nothing else:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 5385 s
         fail rule/M6.W.3: 28 of 'M6 vertical width may not be an even integer
              multiple of its minimum width' at (613.23, 198.42) in tcb, ...
         fail rule/M7.W.3: 7 of 'M7 horizontal width may not be an even integer
              multiple of its minimum width' at (653.26, 154.22) in tcb, ...
         note: 365429 markers lie in 20 rules that stock blocks break too, and are not judged

Every marker is a short piece of a net on the trunk's rule, whose width was
64 nm, twice the minimum of M6 and M7 (32 nm); the deck flags the edges of
a shape that is an even multiple of the minimum wide. The rule is now three
times the minimum (96 nm), with the spacing unchanged.

Slew. The final database read with its own extraction at SS, with the
sign-off's limit of 320 ps, has 308 pins over: 247 scan-enable pins of the
east tables' copies, up to 418.6 ps, 13 bank write-data pins, up to 419.6
ps, and a few scan paths of the return stage. The worst scan-enable net is
one that the ECO stage built: a BUFx16f (24.7 ps of slew at its output)
to 25 pins spread over 90 by 22 um, 31.7 fF of wire once routed. The worst
bank pin is driven by an INVx2 over 190 um. The ECO stage's design repair
had found 333 slew violations on the first route's extraction and added
397 buffers, but the nets that it builds have no extracted wire when it
judges them. Estimating every net and reading the extraction over the
estimate stops the resizer (EST-0104, inconsistent parasitics state). The
ECO's design repair now has a wire length limit of 100 um; on run 21's
first route it found 1,851 long wires, added 2,176 buffers, and the stage
ended at setup +6.7 ps (run 21's ECO stage: -1.1 ps).

Setup. The Vt-swap stage, run again on run 21's routed database with a
faster flavour tried in place of each change that it takes back, and in
two passes, read:

.. code-block:: text

   taken back: hold19592 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL is no Vt swap
   faster flavour: hold19592 to HB4xp67_ASAP7_75t_L, setup -45.6 to -3.9 ps, hold 45.7 ps
   taken back: hold19592 from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL is no Vt swap
   faster flavour: hold19592 to HB4xp67_ASAP7_75t_SL, setup -3.9 to 22.5 ps, hold 38.3 ps
   cells swapped to another Vt flavour: 75 (faster flavours in place of a change taken back: 1), other changes taken back: 2
   worst slack max 8.90, tns max 0.00

Bank
----

The bank's tree stage takes the clock gate clones and SRAM clock buffers
of ``runs/021_bank_clock_gate_clones.diff``: 25 clones of gates above 24
registers, and each SRAM's clock on a BUFx12f of its own fed one level
above its neighbours' leaf. The bank was built again from its tree stage
(6 threads) and signed off:

.. code-block:: text

   SIGNOFF PASS tcb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.068104 hold_slack_ns=0.006932 ... power_mw=33.865

``scripts/clock_tree_check.py --db`` on the routed bank: the latest sink is
184.3 ps after the bank's clock pin (limit 200 ps, run 21: 214.2 ps at the
tree stage), the skew 21.8 ps. The mean insertion that the slow view
run writes for the top is 179.3 ps (run 21: 197.0 ps). The SRAM input
hold buffers are 232 at global route.

Bank slack correlation
----------------------

The bank, built again on 12 and 6 threads, gave the same database
figures as the signed-off one (setup +68.1 ps, mean insertion 179.3 ps).
``make check-slack-tcb_bank`` on it:

.. code-block:: text

   setup: 7106 endpoints, 0 timed at one stage only; route minus clock tree mean -31.9 ps, deviation 51.7 ps, worst -249.2 ps, best +39.6 ps
     outside the window by pin: SE 2000, D 233, wd_in 64, SI 11, addr_in 2
   setup endpoints within 30 ps of clock-tree slack   67.49% (4796 of 7106)   FAIL
   hold endpoints within 30 ps of clock-tree slack    95.09% (6757 of 7106)   PASS

The clock gate clones made the 95% share harder to reach (run 20's bank,
without them: 79.88%). 2,000 of the 2,310 setup endpoints outside the
window are scan enables (SE pins of the scan flops and clock gates), all
with more than 8 ns of slack, which move by -98.7 ps on the mean; without
them the share would be 95.6%. The path into ``u_write_gate.u_icg/SE``
shows why: the clones join their gate's enable and test enable nets, so
after the tree stage one scan-enable buffer drove 35 loads and another 37,
over the placement's fanout limit of 32. The tree stage repairs no
electrical limit, so the global-route stage split those nets, and the new
buffer (``fanout4320``, a BUFx2 with 32 loads, 110 ps) came ahead of
nearly the whole scan-enable tree; a hold buffer at the ``scan_en`` port
(26.6 ps) came there too.

The tree stage was then given the placement's limits and a design repair
after the clones and the tree (``runs/022_cts_enable_fanout.diff``), and
the bank built from its tree stage on 3 threads in a scratch build: 2
fanout violations were repaired at the tree stage and none at global
route, and the setup share rose to 75.71% (5,380 of 7,106), the scan
enables' mean shift to -39.4 ps (1,455 still outside), hold to 98.72%.
Setup fell to +56.9 ps (from +68.1 ps). This is not yet in the flow,
since the top of run 22 was already built on the bank as it stands; the
rest of the scan enables' shift (the port's hold buffer and the routed
wires of long nets) is not yet read.

Top
---

Changes at the top's tree stage:

- Taps: a branch below a tap is balanced from 15 ps early (25 ps in run
  21), its stage count rounded up from a third of a stage (down in run 21).
- Branches: the taps are brought to the banks' mean, and the banks get no
  stage. A first attempt, with the target at the latest branch as before,
  put one stage ahead of the banks: the bank's clones had brought the
  banks' mean to 570.4 ps at the tree stage, below the latest tap's 593.0
  ps, and the stage would have made the banks' pins about 31 ps later. It
  read setup +5.1 ps at the tree stage and -2.6 ps at global route with no
  overflow, and was stopped during detailed routing once the
  trunk's DRC markers above were read.
- The trunk's rule: 96 nm wide on M6 and M7.

And after routing: the ECO's wire length limit, and the Vt-swap stage's
faster flavours in two passes.

Build
-----

Both levels were built again from their synthesis with the flow of commit
861cf89 (the clone procedure of that commit writes the same DEF as the
inline code before it): the bank through placement on 12 threads and from
its tree stage on 6, the top's placement on 8 threads beside the bank, and
the top from its tree stage on 12. The bank's stages ran beside a scratch
build of the bank on 3 threads and its sign-off on 2, so the top's routes
took longer than in run 21.

- Bank: setup +68.1 ps, mean insertion 179.3 ps, as in the bank that
  signed off before; ``signoff run signoff/tcb_bank.toml`` on this build:
  ``SIGNOFF PASS tcb_bank: 28 passed``.
- Top tree stage: 135 clock gate clones, setup +0.38 ps, TNS 0.
- Top global route: 0 overflow, setup -4.45 ps (TNS -16.9 ps), 434
  buffers in 248 nets for 240 slew and 11 fanout violations, 570 hold
  buffers.
- Top detailed route: 0 violations after 108 minutes (31,555 after
  iteration 0, 4,446 after iteration 1).
- ECO stage: on the first route's extraction setup -65.5 ps (TNS -4.49
  ns); design repair found 316 slew, 1 fanout and 1,851 long-wire
  violations and added 2,176 buffers in 1,944 nets; the stage ended at
  setup +15.1 ps, TNS 0, with 63 hold buffers.

- ECO route: 0 violations (31,630 after iteration 0, 4,768 after
  iteration 1, 2,988 after iteration 2), 95 minutes.
- Vt-swap stage: on the ECO route's extraction setup -120.2 ps (TNS -15.49
  ns); 398 cells swapped (5 faster flavours in place of a change taken
  back, 42 other changes taken back), setup -82.3 ps, TNS -5.58 ns, hold
  -7.8 ps after the swaps.
- Final stage on its extraction: setup -82.3 ps, TNS -5.58 ns.

The ECO's wire length limit is the cause of the setup miss. The worst path
(``u_control.u_alloc.choice[107]`` into the clock gate
``g_east[0].u_east.g_slot[23].u_gate.u_icg/ENA``, -82.3 ps) runs through
``wire19704``, ``wire19554``, ``wire19544`` and ``wire19516``, BUFx2 and
BUFx3 cells that the ECO's design repair put on long wires (its buffers are
``wire19646`` to ``wire20766``), 39 to 72 ps each, between strong buffers
that the placement had sized for the whole wire. The ECO stage judged them
with no extracted wire on the nets that it built, so it read +15.1 ps,
and the extraction after the ECO route read -120.2 ps. The probe on run
21's first route, which led to the limit (commit 4eaac5a), read its
slack in the same way and was not routed. The limit is to be taken out of
the ECO stage, and the long scan-enable nets, for which it was made, are
to be buffered where an estimate covers the new nets (the placement and
tree stages, with ``runs/022_cts_enable_fanout.diff``).

.. code-block:: text

   Startpoint: u_control.u_alloc.choice[107]$_DFF_P_
   Endpoint: g_east[0].u_east.g_slot[23].u_gate.u_icg
     Fanout    Cap   Slew  Delay   Time   Description
                         546.7  546.7   clock network delay (propagated)
       2   18.6   13.8   22.3  843.4 v place7565/Y (BUFx12f_ASAP7_75t_SL)
       1   11.7   54.1   72.1  915.5 v wire19704/Y (BUFx2_ASAP7_75t_SL)
       1    9.2   54.6   39.1 1047.2 ^ wire19554/Y (BUFx2_ASAP7_75t_SL)
       4   12.4   52.4   44.4 1134.8 ^ wire19544/Y (BUFx3_ASAP7_75t_SL)
       1   10.8   51.2   45.4 1254.9 v wire19516/Y (BUFx2_ASAP7_75t_SL)
                  54.3   16.6 1405.2 ^ g_east[0].u_east.g_slot[23].u_gate.u_icg/ENA
                         380.1 1380.1   clock network delay (propagated)
                               -82.3   slack (VIOLATED)

Clock across the hierarchy (``make clock-tree`` on the final netlists and
extractions of both levels):

.. code-block:: text

   insertion: 547.3 ps at g_east[0].u_east.entries[1910]$_DFF_P_/CLK, mean 514.7 (limit 595) PASS
   skew over every sink: 106.4 ps (limit 100), 440.9 at u_pc.sram_we$_DFFE_PP_/CLK to 547.3 ... FAIL
   skew u_bank0: 21.8 ps (limit 100) ... PASS
   u_bank0 clock pin: 344.3 ps (limit 340) FAIL      u_bank0 inside: 188.9 ps (limit 200) PASS
   u_bank1 clock pin: 341.6 ps (limit 340) FAIL      u_bank1 inside: 187.4 ps (limit 200) PASS
   u_bank2 clock pin: 358.3 ps (limit 340) FAIL      u_bank2 inside: 181.4 ps (limit 200) PASS
   u_bank3 clock pin: 345.5 ps (limit 340) FAIL      u_bank3 inside: 189.3 ps (limit 200) PASS

The inside of the bank meets its 200 ps in the hierarchy for the first
time (run 21: 212.2 to 219.3 ps). The insertion fell from 570.1 to 547.3
ps. The skew is 106.4 ps: the earliest sink, ``u_pc.sram_we`` at 440.9 ps,
is a register of the patch-constant store next to the clock port, 74 ps
before the mean; the banks' pins are 1.6 to 18.3 ps over their budget,
u_bank2 the latest as in run 21.

Slack correlation (``make check-slack-tcb``): 63.15% of setup endpoints
(run 21: 61.56%) and 77.36% of hold endpoints within 30 ps; 14,867 of the
setup endpoints outside are scan enables; 132 of the 135 setup failures
after route had 30 ps at the tree stage; the worst two paths, which were read, run through the ECO's wire buffers.

R and C (``make check-rc-tcb``): R within 1.5% on every layer; C -7.58%
on M2, +0.42% on M3, -13.85% on M4, +11.94% on M5, -12.05% on M6, +34.97%
on M7, as in run 21.

The routed top is ``doc/images/tcb_routed_run22.png``
(``scripts/layout_picture.tcl`` on ``6_final.odb``, resolution 0.9).

Sign-off
--------

``signoff run signoff/tcb.toml --only`` on run 22's final, in three runs
of their own (DRC; timing; layout), read at the commit that adds these
lines:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst g_east[1].u_east.entries[537]$_DFF_P_/SE 0.3535 ns (at most 0.32)
         fail slew/func/FF: 39 pins over; worst g_east[1].u_east.entries[537]$_DFF_P_/SE 0.3626 ns (at most 0.32)
   OPEN  slack        34 of 42 items passed
         fail setup/func/SS: -0.082259 ns, u_control.u_alloc.choice[107]$_DFF_P_/QN to
              g_east[0].u_east.g_slot[23].u_gate.u_icg/ENA; 139 of 37244 endpoints miss, by 5.568 ns in all
         fail output_setup/func/SS: -0.007466 ns, u_bank3/scan_out[0] to scan_out[10]; 1 of 2512 endpoints miss
         fail hold/func/FF: -0.007817 ns, u_return0.g_lane[2].stage_data[46]$_DFF_P_/QN to
              u_return0.g_lane[2].stage_data[60]$_DFF_P_/SI; 1 of 37242 endpoints miss

Later in the same runs:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   OPEN  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.070739 ns (at most 0.05), u_pc.access_valid$_SDFF_PP0_/CLK at 0.4418,
              mean 0.5125; 2 of 3844 port registers over
         fail slew/func/TT: 103.54 ps (at most 60), u_pc.sram_address[6]$_DFFE_PP_/CLK; 34 of 17964 pins over

The ECO's wire length limit took the slew misses from run 21's 308 pins
(flow's extraction) to 27 at SS, all on the east tables' scan enables, and
cost the setup above. The one hold miss is a scan path inside the return
stage, the same in both modes. LVS is clean and the static IR drop within
its share. The clock misses lie at the patch-constant store's SRAM
interface registers near the clock port, the skew's earliest sinks too.
The checks routing and DRC had not ended at the commit of these figures
(the deck had run 320 of its 570 windows after 94 minutes), so the trunk
rule's effect on M6.W.3 and M7.W.3 is not yet read.
