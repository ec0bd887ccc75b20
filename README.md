# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![routed top](doc/images/tcb_routed_run25.png)

The routed top (run 25; run 26 swapped Vt flavours only, which keeps every
shape, so the picture is the same): each unit in its region beside its interface, the
patch-constant SRAMs at the south edge, the four banks at the east end with
the request and return paths and the east table copies in the spine between
them, and the clock trunk from the southwest corner. The placed top with its
regions is `doc/images/tcb_placed_run20.png` and the global-route congestion
map `doc/images/tcb_congestion_run20.png` (run 20, the same floorplan).

The design is **not signed off**. The bank signs off (`SIGNOFF PASS
tcb_bank`, runs 10, 19, 20 and 22 to 27). The top does not. Run 26
(record `runs/026_top_clock_skew.rst`) is an ECO on run 25's route (record
`runs/025_top_clock_copies.rst`), which laid the present RTL out to GDS
with the flow's bound on the reset paths, the clock tree held from repair
and copies of its buffers put back on it, early registers' clocks
delayed, and slew, clock-pin slew and hold mended on the final wires. Run
26 ran the Vt-swap stage again with its skew step counted from the latest
clock pin, which swapped the clock buffers above the patch-constant
store's SRAM interface registers to RVT: the `core_clk` skew is 95.0 ps
and meets its limit. The recipe of `make signoff`
(`scripts/run_signoff.sh`, `SIGNOFF_PART=top`) then ran every sign-off
check and every project check on it. The top passes DRC on the deck's
570 windows, LVS, routing, IR drop, power, crossings, macros, recovery,
hold, port skew, the clock skew, scan shift on all 12 chains and the
four-state checks. It misses:
- setup, -14.8 ps over 54 east table clock gate enables;
- slew, 1 pin at SS (323.5 ps);
- clock-pin slew, 66 pins at TT (90.0 ps against 60);
- the banks' clock pins (345.3 to 361.9 ps against 340);
- R and C on M2 and M4 to M7;
- slack correlation;
- flat timing, on the same clock gate enables.

Run 27 (record `runs/027_top_clock_leaves.rst`, commit 922fd58) tried
a stage that routes the slow clock leaves again on M6 and M7 on the same
route. It took the clock pins over 60 ps at TT from 66 to 5 (79.9 ps),
but the sign-off's routing check failed on 43 spacing violations between
those leaves and the clock trunk's non-default-rule wires (`SIGNOFF FAIL
tcb`). The stage is not in the flow, and run 26 stays the layout of
record.

Release 1.0 has not been made. Every open miss stands in
`signoff/pending` with its figure, and every run in `runs/index.rst`.

## Targets and measured results

Figures are from the runs named. Run 26 is built on run 23's RTL and bank
(commit 68cd8a0). Its top is run 25's to the ECO route: from synthesis to
the first route on the flow of commit 55c1dd1, the ECO stage and ECO
route on commit 5303293. Run 26 ran the Vt-swap stage, the final stage
and GDS on commit cbd2a2f; the tree stage changed after run 25's route
(commit 6d94d49), so make held the ECO route's database as built
(`make -o`). Both levels' checks ran at commit cbd2a2f
(`scripts/run_signoff.sh`, the recipe of `make signoff`, with
`SIGNOFF_PART=bank` and `top` and the same `make -o`), and the figures
below come from those checks. Run 22 was built
from synthesis with the RTL of run 20 and the flow of commit 861cf89.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5%
derates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | bench `test=workload`, RTL of commit 4968a73 |
| Read latency without conflict | at most 9 cycles | 9 | same |
| Bench, coverage, mutants | pass, 90% lines and branches | bench 16 of 16 items; lines 100%, branches 99.53%; mutants 28 of 30 (control 19 of 20) | `signoff run signoff/tcb.toml --record`, run 25 (RTL of commit 68cd8a0) |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (27 passed), also with `--release` at runs 10 and 19 | `signoff run signoff/tcb_bank.toml --record`, run 26 (the bank of run 23) |
| Bank setup and hold | met | setup +57.8 ps, hold +5.3 ps, with the SRAMs' checks derated | sign-off, run 26 |
| Bank IR drop (0.7% share) | at most 0.7% | 0.32% (run 23); the IR check passes in run 26 | sign-off, runs 23 and 26 |
| Top sign-off, both modes | SIGNOFF PASS | `SIGNOFF OPEN tcb (not signed off): 26 passed; open: slack, clocks, electrical`; every open item is a pending row. Passed: lock, size, design, structure, bench, coverage, equiv, gatesim, rtl, mutants, grid, placement, LVS, power (188.84 mW), DRC (0 markers on 570 windows), parasitics, corners, macros, IR, crossings, exceptions, constrained, sdc, routing (0 violations, 0 opens, 0 shorts), levels, goals | `signoff run signoff/tcb.toml --record`, run 26 |
| Top setup and hold after route | met | setup -14.8 ps at SS over 54 of 37,256 endpoints (0.336 ns in all), `u_control.u_alloc.choice[95]` into the east tables' clock gate enables; recovery met (run 24: -209.0 ps); hold met in both modes at every corner (+3.2 ps at FF) | sign-off's slack check, run 26 |
| Top slew, capacitance, fanout | within limits | 1 pin over the 320 ps slew limit at SS, 323.5 ps (run 24: 78 pins, 409.8 ps); TT and FF pass; capacitance and fanout pass | sign-off's electrical check, run 26 |
| Top LVS | clean | clean | sign-off's LVS check, run 26 |
| Top DRC | clean | clean on the 570 windows that the deck ran on | sign-off's DRC check, run 26 |
| Planned size, top / bank | at most 1.5 x 126,000 / 17,000 | 67,854 / 8,332 cells (70,594 synthesized at the top), pass | sign-off's size check, run 26 |
| Die area (goal) | at most 280,000 um2 | 278,467 um2 (746.28 x 373.14 um) | floorplan |
| Top global route | no overflow | 0 overflow, setup -13.0 ps on the flow's constraints | run 25 |
| Top detailed route | no violations | 0 violations and 0 antenna violations after the first route and after the ECO route (60.9 min on 12 threads) | run 25 |
| Top static IR drop (1.8% share) | at most 1.8% | within the share (sign-off's IR check passes) | sign-off's IR check, run 26 |
| `core_clk` insertion, every register | at most 595 ps | 568.9 ps max, 522.2 ps mean, met | `make clock-tree` (`scripts/clock_tree_check.py` on the extracted hierarchy), run 26 |
| `core_clk` skew | at most 100 ps | 95.0 ps, met (run 22: 106.4, run 25: 113.0): `u_pc.sram_we` at 473.9 ps to `g_east[1].u_east.entries[404]` at 568.9 ps; 20.5 ps in each bank | same, run 26 |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | 345.3 to 361.9 ps (missed) / 180.3 to 188.1 ps (met) | same, run 26 |
| SLVT share | at most 28% | top 10.19%, bank 8.17%, hierarchy 9.48% | `make check-vt-tcb`, run 26 |
| Channels between banks and to the die edge | at most 12 um | 5.976 um | `make check-floorplan-tcb`, run 26 |
| R and C estimates against extraction | within 5% | bank within 3.38% on every layer; top R within 1.5%, C -5.63% on M2, +3.43% on M3, -11.78% on M4, +19.98% on M5, -9.64% on M6, +41.19% on M7 | `make check-rc-tcb_bank` and `make check-rc-tcb`, run 26 |
| Setup endpoints within 30 ps of tree-stage slack | at least 95% | bank 76.43% (hold 98.99%; 1,457 of the 1,675 setup endpoints outside are scan enables), top 63.72% (hold 81.48%); no setup failure after route had 30 ps at the tree stage at either level; at the top the check's own timing of the final database reads hold misses at three endpoints (-2.9 ps at `u_pc.access_valid`) that had 10 ps at the tree stage, where flat timing and the final stage read hold met | `make check-slack-tcb_bank` and `make check-slack-tcb`, run 26 |
| Scan shift, four-state | every chain; none unknown | pass: the top's 12 chains (53 items) and the bank's two shift with no wrong bit and no X; four-state on both synthesized netlists, 18 of 18 | `make check-scan-tcb`, `check-scan-tcb_bank` and `check-four-state-netlist`, run 26 |
| Flat timing across the hierarchy, both modes | met | fail: func setup -14.8 ps at SS over 54 endpoints (TNS -0.336 ns), the east tables' clock gate enables; no reset path fails (run 24: -212.1 ps); func hold +5.6 ps (SS) and +3.2 ps (FF); shift passes (setup +372.2 ps, hold +8.3 ps at FF); inside the banks and across their pins every group passes | `make flat-timing`, run 26 |

## What is closed and what is open

Closed: the specification and interface specification, the design review
table with R1 to R21, the RTL with the mends of the ports at a core reset,
the register port across a core reset and a retire that overtakes a held
launch, the reference model and testbench at full size with a run for
each of those three (each fails on the RTL before the mend), the SRAMs'
setup and hold checks derated by 10% at both levels, the technology
set-up, the bank from RTL to GDS and its views with `SIGNOFF PASS` (run
26), the top of the present RTL to GDS with no router violation, clean
DRC and LVS, recovery and hold met (run 26),
the top's floorplan in unit
regions with its check, scan shift through every chain at both levels,
the four-state checks on RTL and netlists, the SLVT share, the clock's
insertion delay over the whole hierarchy (568.9 ps) and inside each bank
(180.3 to 188.1 ps), the `core_clk` skew (95.0 ps, run 26), `make views`
for the hand-off views, and the integration and flow notes.

Open, each with its figure in `signoff/pending`, all from run 26:
- the top's setup (-14.8 ps over 54 east table clock gate enables) and
  slew (1 pin, 323.5 ps);
- clock-pin slew at TT (66 pins, 90.0 ps);
- flat timing (-14.8 ps, the same enables);
- the banks' clock pins (345.3 to 361.9 ps against 340);
- the R and C fit on the top, whose M4 to M7 coupling differs from the
  bank's;
- the slack correlation at both levels (top 63.72%, bank 76.43%);
- release 1.0.

The clock-pin slew misses are leaves of the east tables' slot clocks and
the patch-constant store's SRAM clock net, which the ECO route lays anew
after the ECO stage has judged them. Run 26 tried a clock ECO on the
final wires that split 153 such nets with 416 copies; its route ended
at 236 violations and it is not in the flow (its scripts are
`runs/026_clock_eco.diff`, below). Run 27 routed 94 such nets again on
M6 and M7 with no cell change: 5 pins over 60 ps remained, all behind one
BUFx6f whose own output slew is 79 ps, but the detailed route, run with
every other wire kept, put the leaves too close to the clock trunk's
wide wires (43 spacing violations at sign-off, none reported by the
router); it is not in the flow either (`runs/027_clock_layers.diff`).

The tree stage's setup repair now skips gate cloning, which copied a
held tap buffer in run 25; this is not yet laid out, nor is the ECO
stage's clock net split that leaves a bank's clock pin alone (run 25's
put a repeater ahead of `u_bank2`'s pin, the latest of the four). Run 25's tree stage
made the copy, and its ECO stage put the copy's load back on the tree.
The global-route stage, shared with the bank, neither holds the tree nor
skips gate cloning; the only other copies in run 25's final netlist
(`clone18804`, `clone23245`) drive data nets. The final stage's own report still reads the
constraints before the extraction.

Mutants: three survive. A bank SRAM's enable stuck at 1 in idle cycles
needs a bench that reaches inside the design. `u_core_reset_sync.held`
never reset, and `return_rst[0]` stuck at 0, are hidden by the ports'
own reset synchronizers: the first delays the units' reset by one edge
behind gated ports, and the second leaves two valid stages to drain
during a reset of at least 16 `reg_clk` cycles. No test within the
interface's rules that tells either from the design has been found, and
neither is proved equivalent. The testbench's register run across a core
reset includes accesses started just after the fall of `core_rst_n`,
which also passed on the RTL before the mend.

Patches tried in a run and left out of the flow stay in `runs/`, outside
the build and CI, each named in its run's record. Each applies to the
tree at the commit named: `017_cts_direct_gates.diff` at 62f771c,
`018_top_synth_dont_use.diff` at d99f25b and `020_cts_region_taps.diff`
at 537c1d4 (with `patch -p0`); `021_bank_clock_gate_clones.diff` at
2687b28, `021_bank_sram_clock_buffers.diff` at a6f0205 and
`022_cts_enable_fanout.diff` at ba744bd, `026_clock_eco.diff` (the
clock ECO stage of run 26) at d5c7cd7 and `027_clock_layers.diff` (the
clock leaf stage of run 27) at 4e965f5 (with `git apply`). The ECO
stages that the layout needs are stages of the flow (`flow/tcb/eco*.tcl`).

## Using the repository

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs, ending in `ci: N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` at both levels and every project check; `SIGNOFF_PART=bank` or `top` runs one level's steps on what is built |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF a corner, netlists, SDC a mode) |
| `make place-tcb`, `make grt-tcb`, `make gds-tcb` | the top to a stage; the bank likewise with `-tcb_bank` |
| `make check-floorplan-tcb`, `make check-scan-tcb` | the floorplan and scan checks of a level |
| `make route-clip-tcb` | the router on one window of the global-routed top (`CLIP_WINDOW`, `CLIP_ITERS`) |
| `make flat-timing`, `make clock-tree` | timing and the `core_clk` tree across the hierarchy |

`make test` runs the reference model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state check, the
bank through placement with `signoff run --early` and its floorplan and scan
checks, the bank's early views, the top's synthesis and `signoff run --early`
on it. Each project check has a target ending in `-fails` that must read FAIL
on a bad input. Stages are rebuilt when the contents of their inputs change.

The project needs these tools, as installed on the build machine: `signoff`,
the sign-off command, which alone decides what is signed off; OpenROAD and
OpenROAD-flow-scripts; Yosys with `read_slang`; OpenSTA; Verilator; Icarus
Verilog; KLayout; and Python 3.11. `.ci/run` installs the Debian packages that
the scripts call and stops if a tool is missing.

| Folder | Contents |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/cases/` | RTL, SRAM and clock-gate models, testbench, reference model and its cases |
| `constraints/`, `flow/`, `signoff/` | SDC per level and mode, the flow's stages, sign-off configurations and the pending list |
| `scripts/`, `doc/`, `runs/` | CI and project checks, the documents, the runs and their records |
