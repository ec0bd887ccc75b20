# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![routed bank](doc/images/tcb_bank_routed.png)

The routed bank (run 10): the four SRAMs in facing pairs at the north edge,
the queues, arbiters and crossbar in the band above the pin edge at the
south. The routed top is in `doc/images/tcb_routed_run13.png` (run 13,
8,126 routing violations left) and `doc/images/tcb_routed_run14.png` (run
14, 8,357).

The design is **not signed off**. The bank signs off (`SIGNOFF PASS
tcb_bank`, run 10, and again in every `make signoff` since). The top
reaches GDS with its routing unfinished. Its latest whole sign-off run (run
19, both modes, on run 18's route) read `SIGNOFF FAIL tcb (not signed off):
20 passed; failed: ir; open: size, routing, drc, lvs, slack, clocks,
electrical`; the one failure asked for the pending row `tcb:ir` to be
removed, since the drop now meets its share, and the row was removed. Each
open miss stands in `signoff/pending` with its figure. The main open item is the top's
routing: the router leaves thousands of violations in the flop tables west
of the spine, where pin access between the inputs of the AND-OR cells and
at the scan flops, and the clock trees below the tables' clock gates, take
most of them (runs 16 to 18). `make signoff` from a clean checkout has run
to its end (run 19, commit bcdf5fa, on the stages saved from run 18): the
bank signs off, the top's sign-off run reads the verdict above, and every
project check ran, with the results in the table below. Every run and its record
are listed in `runs/index.rst`. The RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named: the bank from run 10, built with the flow
of commit 13adb17; the top from run 13, built with the flow of commit
480b0fb and the GDS step of commit 2a5ca7b (its placement from run 12,
which that flow leaves unchanged); run 14 from run 13's routed top with the
ECO and route stages of commit b4676e3; run 15 from a clean checkout of
commit 4dd7fc5, and its drop trials from that commit's grid on run 14's
database; run 16 from a clean checkout of commit 7f2acf0 (the stages before
the top's placement are run 15's, which that commit leaves unchanged), a
change that commit 89a524a takes back; run 17 from the same clean
checkout moved to commit 89a524a, its router windows from run 15's and
run 16's global-routed tops, and its tree-stage trial from run 15's
placement with the change in `runs/017_cts_direct_gates.diff`; run 18 from the same checkout, with its
readings on run 17's tree-stage databases and on scratch synthesis runs of
the top; run 19 from the same checkout moved to commit bcdf5fa, with every
stage saved from run 18 (`runs/019_make_signoff_end.rst`). Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, with 5% derates and the specification's uncertainties. "Sign-off"
figures come from `signoff run` on the final database with extracted
parasitics, in both modes. The top's figures are the flow's own, at the
stage named, on the flow's constraints.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | bench, `test=workload` |
| Read latency without conflict | at most 9 cycles | 9 | same run |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/tcb_bank.toml --record`, run 10 |
| Bank setup and hold, both modes | met | setup +54.6 ps, hold +6.6 ps | same run |
| Bank DRC, LVS, slew, IR drop (0.7% share) | clean, 0.7% | clean, clean, clean, 0.39% | same run |
| Top sign-off, every check, both modes | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; routing, ir, drc, lvs, slack, clocks and electrical fail; size open as listed (`runs/013_top_hold_cells.rst`); run 19: SIGNOFF FAIL: 20 passed; ir failed only on its pending row, now removed; size, routing, drc, lvs, slack, clocks and electrical open | `signoff run signoff/tcb.toml --record`, run 13 (second run) and run 19 (in `make signoff`) |
| Top setup and hold, sign-off | met | run 13: setup -64.2 ps at SS (672 endpoints, `pc_wr_data` into `u_pc.access_data` worst); hold -56.3 ps at FF (6 endpoints, `pc_rst` worst), -11.6 ps in shift. Run 14: setup -133.1 ps (393 endpoints, `wave_retire_slot[3]` into `u_control.u_wave.retire_low[11]`), hold -14.7 ps at FF (13 endpoints) in each mode. Run 19: setup -102.9 ps (30 endpoints, `wave_retire_slot[6]` into `u_control.u_wave.retire_high[6]`), hold -83.4 ps at FF (33 endpoints in func, 40 in shift, a scan path in `u_control.u_base` worst) | same run; run 14, `signoff run --only slack,electrical,clocks` |
| Top slew | at most 320 ps | run 13: 405 pins over at SS, worst 455 ps; run 14: 23 pins, worst 362 ps; run 19: 37 pins, worst 508.6 ps | same runs |
| Top routing | no overflow, no violations | 0 overflow at global route; 8,126 violations left after two detailed-route iterations; the sign-off's router check finds 6,736; run 19 on run 18's ECO route: 7,358, no net open | run 13; same sign-off run |
| Top DRC and LVS | clean | DRC: 12 rules broken on the 570 of 2,850 windows that the deck ran on (M4 spacing and bends at the east edge's pins, via spacing); LVS: 508 shorts, the cells match. Run 19: 622 markers in 12 rules on the same 570 windows; 467 shorts | same sign-off run |
| Top static IR drop (1.8% share) | at most 1.8% a rail | run 13: VDD 2.70% (the descriptor SRAM), VSS 2.90% (output buffers by the east edge); run 15's grid on run 14's database: VDD 1.62%, VSS 1.77% (both at the east edge's output buffers); run 19 on run 18's route: VDD 1.49%, VSS 1.67%, met | same sign-off run; `signoff run --only ir`, trial E in `runs/015_top_grid_make_signoff.rst` |
| `core_clk` insertion, every register | at most 595 ps | run 13: 776 ps max, 730 ps mean over all 22,927 sinks, banks included; run 14: 808.5 ps max, 731.6 ps mean; run 19: 841.8 ps max, 723.1 ps mean | `make clock-tree` (flat, extracted), runs 13, 14 and 19 |
| `core_clk` skew, every register | at most 100 ps | run 13: 404 ps, 111 ps without the two reset synchronizer flops; run 14: 149 ps (659.5 to 808.5 ps); run 19: 192.2 ps (649.6 to 841.8 ps); 37 ps inside each bank | same |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | run 13: 548 to 560 ps / 215 to 217 ps; run 14: 543 to 553 ps / 214 to 219 ps | same |
| SLVT share | at most 28% | bank 8.3%; routed top 10.7% of 84,176 cells; top with its four banks 9.8% of 134,204; run 19: top 11.39% of 85,581, with its banks 10.23% of 135,609 | `make check-vt-tcb`, runs 13 and 19 |
| Bank utilization at start | 53% | 53.6% | `make check-floorplan-tcb_bank` |
| Channels between banks and to the die edge | at most 12 um | 6.0 um | `check_floorplan.py` |
| Far west of the top holds only repeaters (plan) | only repeaters | 79 logic cells spilled there by placement; run 19 (routed top): 84 | `check_floorplan.py`, placed top, run 12 |
| R and C estimates against extraction, per layer | within 5% | bank: R within 3.1%, C within 3.6%; top: R within 1.8% on every layer, C within 4.3% on M2 and M3 but -12.0% on M4, +10.2% on M5, -16.2% on M6 and +20.2% on M7; run 19: C -10.35% on M4, +13.54% on M5, -13.69% on M6, +21.22% on M7 | `make check-rc-tcb_bank`, run 10; `make check-rc-tcb`, run 13 |
| Setup endpoints within 30 ps of tree-stage slack after route | at least 95% | bank 67.1%, no failure after route that met the tree stage; top 62.8%, 197 of 216 setup failures after route had 30 ps at the tree stage, and 10 of 13 hold failures had 10 ps; run 19: top 61.80%, 1 of 21 setup and 74 of 92 hold failures had the margin | `make check-slack-tcb_bank`, run 10; `make check-slack-tcb`, run 13 |
| Scan shift through every chain | every chain | bank: 2 chains of 974 flops; routed top with its banks (447 lockup latches): 12 chains, 53 items passed | `make check-scan-tcb_bank`, run 10; `make check-scan-tcb SCAN_STAGE=6_final`, run 13 |
| Four-state: no control output unknown after reset | none | none, both levels, RTL and synthesized netlists | `make check-four-state`, `check-four-state-netlist` |
| Coverage (from RTL freeze) | 90% of lines and branches | bank 100% and 100%, top 100% and 99.5% | `signoff run --only coverage` |
| Mutants | 85% overall, 70% in control | bank 100% (30 of 30) overall and 95% (19 of 20) in control; top 96.7% (29 of 30) and 100% | `signoff run --only mutants`, commit 015bd96 |
| Bank cells | about 21,000 (estimate) | 8,332 after synthesis at `QUEUE_DEPTH` 12 | synthesis |
| Top cells | about 17,000 (estimate) | 62,257 logic cells, 65,186 after synthesis | `signoff run --only size` |
| Flat timing across the hierarchy | met | run 13, func: setup -73.8 ps at SS (751 endpoints, TNS -23.3 ns), hold -66.5 ps at SS and -56.3 ps at FF (6 endpoints). Run 14, func: setup -134.0 ps at SS (403 endpoints, TNS -10.4 ns), hold -14.7 ps at FF (11 endpoints) and -10.4 ps from the banks to the top (6). Shift met at both corners in both runs. Run 19, func: setup -115.1 ps at SS (54 endpoints, TNS -1.07 ns), hold -59.8 ps at SS and -83.4 ps at FF (26 endpoints), all inside the top; every group inside and across the banks met | `make flat-timing`, runs 13, 14 and 19 |

## RTL freeze

The RTL is frozen at commit bc4d530, its last change, after the first full pass
(runs 6 to 11). From here on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason go into `runs/`.
Coverage joined CI at the freeze: `make test` runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels. Lines and branches were
100% and 100% in the bank and 100% and 99.5% at the top. Run 11 named one
candidate for a later change, the wave launch's path from its input port
(-39 ps at global route). It runs from the port, whose budget counts from
the mean clock arrival, into registers that run 11's tree clocked 207 ps
before that mean; with run 12's balanced tree the same path is at -17 ps.
No RTL change has been made for it: whether one is needed depends on the
tree.

## What is closed and what is open

Closed:

- The specification, interface specification, design review table (with
  the cases R13 to R15), flow and integration notes.
- The RTL of both levels at full size, frozen; the reference model; the
  self-checking testbench of 12 runs, including `wave_full` and
  `close_order`, with a protocol assertion on the bench's own drivers.
- The technology set-up, refitted per layer against the routed bank's
  extraction; the constraints of both levels and modes.
- The bank from RTL to GDS and hand-off views: `SIGNOFF PASS tcb_bank`
  (run 10), recorded in `runs/signoff.csv`.
- The top's scan chains, ordered by clock branch with 447 lockup latches;
  the scan shift check passes all 12 chains of the placed top (run 12).
- The top through placement, its scripted trunk, a balancing pass below the
  tap, cloned clock gates and global route with no overflow, and to GDS
  with its routing unfinished (run 13).
- The top's whole sign-off run in both modes, to its verdict, recorded in
  `runs/signoff.csv` (runs 13 and 19): every class of violation is known.
- `make signoff` from a clean checkout to its end (run 19, commit
  bcdf5fa): both levels to GDS, both sign-off runs and every project check
  in one script, `signoff: 20 passed, 8 failed` (the eight are the
  misses listed under Open).
- The project's checks: scan shift, four-state, floorplan, SLVT, R and C
  correlation, slack correlation, clock insertion and skew, flat timing,
  each with a target that shows it failing on a bad input.

Open, each with its figure in `signoff/pending` where it has one:

- The top's detailed routing: the stage stops the router after two
  iterations (81 minutes for the second), which left 8,126 violations
  (4,219 on M2, 953 shorts) in run 13.
- The top's sign-off: the whole run of run 19 (both modes, on run 18's
  ECO route) leaves routing (7,358 router violations), DRC (622 markers)
  and LVS (467 shorts) open as the unfinished route's work, with slack
  (setup -102.9 ps, hold -83.4 ps at FF), slew (37 pins over at SS) and
  clock-pin slew (20 pins over 60 ps at TT, up to 94.9 ps) and the size
  row. Its IR drop meets the top's share (1.49% VDD, 1.67% VSS).
- The project checks across the top that fail in run 19: flat timing,
  clock insertion (841.8 ps) and skew (192.2 ps), R and C correlation
  (C on M4 to M7), slack correlation (61.80%) and the far west's 84 logic
  cells; the bank's 214.2 ps inside against 200 and its 67.09% slack
  correlation.
- A candidate for the top's routing, not yet in the flow: synthesized
  without the AO32, AO33, AO221 and AO222 families, the top routed its
  densest window with 1,673 violations after one iteration against 2,857,
  with no overflow and setup -38.1 ps at global route (run 19's reading);
  the whole top has not been routed with it.
- The top's routing in the tables west of the spine: the per-slot base
  table and wave counters put 1,003 scan flops and about 35,000 cell pins
  in one 50 by 62 um tile at 28% of its area, and most of the router's
  violations and time there. Lower placement density, padding of every
  cell and a partial placement blockage over those tiles (run 16) did not
  spread them, and padding the tables' flops by a site hardly moved them
  (run 17). Routed on its own (run 17), a window of the tables shows two
  causes: pin access between neighbouring inputs of the AND-OR cells
  (AO221x1 1.13 violations an instance after the router's iteration 0,
  AO32x1 0.65, INVx1 0.02) and at the scan flops' pins, and the clock trees
  that the tree builder puts below each of the tables' clock gates (1,444
  of 4,824 places name a clock net; 242 BUFx12f clock buffers in the densest tile).
  A trial tree stage in which the tables' 384 gates drive their registers
  directly (run 17) took 27% of the densest tile's violations away, and 59%
  of those on clock nets, and cut the router's time there from 23 to 8.4
  minutes, for 14 ps of setup and 475 more balancing buffers at the tree
  stage. It cannot enter the flow as it is: read at the tree stage (run
  18), the tables' clock pins see 168 ps of slew at SS on average and up
  to 487 ps, against the sign-off's 60 ps at TT, since each gate's
  registers lie spread over about 100 by 95 um. The top's synthesis
  without the AO32, AO33, AO221 and AO222 families (run 18) maps that
  logic to AO22x1 and AO21x1 (0.20 violations an instance in run 17's
  first route) for 135 more cells; its timing and routing are untried, as
  is a read-mux structure with fewer long connections.
- Top timing at sign-off (run 13): setup -64.2 ps at SS over 672
  endpoints (worst `pc_wr_data` into `u_pc.access_data`; how the 672
  spread over paths was not read); hold -56.3 ps at FF over 6 endpoints, worst
  at `pc_rst`, whose reset synchronizer flops hang near the clock port,
  about 400 ps before it; hold -11.6 ps in shift over 5 endpoints; 405
  pins over the 320 ps slew limit at SS. The input ports' hold now takes
  5,434 hold cells at the tree stage (HB4xp67; 14,129 BUFx2 in run 12),
  and a hold cell slows by about twice from FF to SS, which costs the same
  paths setup.
- The clock: insertion, skew and both plan budgets are missed (run 13,
  flat and extracted: 776 ps, 404 ps, 560 ps to a bank pin and 217 ps
  inside). The trunk was not routed on M7. Without the two reset
  synchronizer flops every sink lies within 111 ps.
- Flat timing across the hierarchy: func setup -73.8 ps (751 endpoints),
  hold -66.5 ps; shift met (run 13).
- The per-layer R and C fit, made on the routed bank, misses the routed
  top's C by 10% to 20% on M4 to M7 (run 13); the cause has not been
  examined.
- The slack correlation from the tree stage to the routed bank (67.1%) and
  to the routed top (62.8%, with 197 setup and 10 hold failures after
  route that met the tree stage with margin).
- The far west of the top holds 79 logic cells that placement spilled
  there, against the plan's repeaters only.
- `tcb:size` and the two locked planned sizes, as before.
- One surviving mutant, at both levels: a bank SRAM's enable stuck at 1 in
  idle cycles. The specification holds an idle SRAM's enable low, but an
  idle read changes nothing at the ports, and a testbench check on the
  macros' enables (tried) fails the sign-off's design check, which forbids a
  bench that reaches inside the design. The arbiter's round-robin mutant is
  killed by the sub-bank turns that the `swizzle` run now checks.
- In the `core_reset` run, no hull beat or patch-constant write is sent in
  the first cycle after the reset, because every slot is free then and the
  closing-order rule leaves no legal one. The other ports are tested in that
  cycle.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs, ending in `ci: N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` at both levels and every project check, ending in `signoff: N passed, N failed` |
| `make gds-tcb_bank views-tcb_bank` | the bank to GDS and its hand-off views (LEF, netlist, Liberty per corner) |
| `make gds-tcb` | the top to GDS on the bank's views |
| `make place-tcb_bank`, `make place-tcb` | either level through global placement |
| `make check-floorplan-tcb_bank`, `make check-floorplan-tcb` | the floorplan and scan-structure check of a placed level |
| `make check-scan-tcb_bank`, `make check-scan-tcb` | the scan shift simulation through every chain |
| `make check-four-state`, `make check-four-state-netlist` | no control output unknown after reset, on the RTL and on the synthesized netlists |
| `make route-clip-tcb` | a diagnosis: the router on one window of the global-routed top (`CLIP_WINDOW`, `CLIP_ITERS`), and its violations sorted by the cells and pins under them |
| `make flat-timing`, `make clock-tree` | timing and the `core_clk` tree across the hierarchy, from each level's final netlist and parasitics |
| `make check-vt-tcb`, `make check-rc-tcb_bank`, `make check-slack-tcb_bank` | SLVT share, R and C estimates against extraction, and slack from the tree stage to the routed database (also for the other level) |

`make test` runs, in order: the reference model's self-test; `signoff run
--only lock,design,bench,coverage,mutants` at both levels; the four-state
check and its failing case; the bank through global placement; `signoff run
--early` on the placed bank; the floorplan check and the scan shift check on
the placed bank, each once as built and once on a broken input that must
fail; the bank's early views; the top's synthesis; and `signoff run --early`
on the top's synthesized netlist. Stages are rebuilt when the contents of
their inputs change. Each project check has a target ending in `-fails` that
feeds it a bad input and passes only when the check reads FAIL for it.

The project needs these tools, as installed on the build machine: `signoff`,
the sign-off command, which alone decides what is signed off; OpenROAD and
OpenROAD-flow-scripts; Yosys with its `read_slang` frontend; OpenSTA;
Verilator; Icarus Verilog; KLayout; and Python 3.11. `.ci/run` installs the
Debian packages that the scripts call and stops if one of the tools is
missing.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tcb_pkg.sv` holds `QUEUE_DEPTH` |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench of the top |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | directed cases that the model generates |
| `constraints/` | SDC per level and mode, and the flow's SDC |
| `flow/` | technology set-up generator and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits, bump positions and the pending list |
| `scripts/` | the CI and sign-off scripts and the project's own checks |
| `doc/` | specification, interface, flow, integration notes, review table |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
