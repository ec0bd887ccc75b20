# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![routed top](doc/images/tcb_routed_run24.png)

The routed top (run 24): each unit in its region beside its interface, the
patch-constant SRAMs at the south edge, the four banks at the east end with
the request and return paths and the east table copies in the spine between
them, and the clock trunk from the southwest corner. The placed top with its
regions is `doc/images/tcb_placed_run20.png` and the global-route congestion
map `doc/images/tcb_congestion_run20.png` (run 20, the same floorplan).

The design is **not signed off**. The bank signs off (`SIGNOFF PASS
tcb_bank`, runs 10, 19, 20, 22, 23 and 24). The top does not. Run 24
(record `runs/024_top_hull_index.rst`) is the present RTL, with the mends
of the ports at a core reset, of the register port across a core reset
and of a retire that overtakes a held launch, and with the SRAMs' check
derate, laid out to GDS with no router violation. `SIGNOFF_PART=top make
signoff` then ran every sign-off check and every project check on it.
The top passes DRC on the deck's 570 windows, LVS, IR drop, power,
crossings, macros, scan shift on all 12 chains and the four-state checks.
It misses:
- recovery, -209.0 ps from `core_rst_n` to two port reset synchronizers;
- setup, -12.3 ps over 18 input paths;
- slew, 78 pins at SS;
- clock-pin slew and port skew;
- clock skew, 246.6 ps;
- R and C on M2 and M4 to M7;
- slack correlation;
- flat timing, from the same reset paths.

The flow now mends the causes of the reset, input-path and skew misses
(commit 55c1dd1), but no layout has been made with it yet. Release 1.0
has not been made. Every open miss stands in `signoff/pending` with its
figure, and every run in `runs/index.rst`.

## Targets and measured results

Figures are from the runs named. Run 24 is built on run 23's RTL and bank
(commit 68cd8a0). Its top ran from placement to global route on the flow
of commit 14ba901, and from the route to GDS on commit 4206e8c, whose
stages are the same. The checks of both levels on it ran from commit
17f8652 (`SIGNOFF_PART=bank` and `SIGNOFF_PART=top make signoff`), and the
figures below come from those checks. Run 22 was built from synthesis with
the RTL of run 20 and the flow of commit 861cf89. Run 20 was built with the
RTL and flow of the commit that adds `runs/020_top_regions.rst`. Timing is
at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | bench `test=workload`, RTL of commit 4968a73 |
| Read latency without conflict | at most 9 cycles | 9 | same |
| Bench, coverage, mutants | pass, 90% lines and branches | bench 16 of 16 items; lines 100%, branches 99.53%; mutants 28 of 30 (control 19 of 20) | `signoff run signoff/tcb.toml --record`, run 24 (RTL of commit 68cd8a0) |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (27 passed), also with `--release` at runs 10 and 19 | `signoff run signoff/tcb_bank.toml --record`, run 24 (the bank of run 23) |
| Bank setup and hold | met | setup +57.8 ps, hold +5.3 ps, with the SRAMs' checks derated | sign-off, run 24 |
| Bank IR drop (0.7% share) | at most 0.7% | 0.32% (run 23); the IR check passes in run 24 | sign-off, runs 23 and 24 |
| Top sign-off, both modes | SIGNOFF PASS | `SIGNOFF FAIL tcb (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, electrical`. Routing (0 violations, 0 opens, 0 shorts) and DRC (0 markers on 570 windows, outside the stock rules) failed only because their pending rows had nothing left under them, and the rows are removed; the run has not been repeated with the new list. Passed: lock, size, design, structure, bench, coverage, equiv, gatesim, rtl, mutants, grid, placement, LVS, crossings, macros, parasitics, corners, power, exceptions, constrained, sdc, IR, levels, goals | `signoff run signoff/tcb.toml --record`, run 24 |
| Top setup and hold after route | met | setup -12.3 ps at SS over 18 of 37,256 endpoints (0.101 ns in all), the domain request ports' inputs; recovery -209.0 ps at SS, `core_rst_n` to the domain and hull port reset synchronizers (4 endpoints); hold met in both modes at every corner | sign-off's slack check, run 24 |
| Top slew, capacitance, fanout | within limits | 78 pins over the 320 ps slew limit at SS (7 at TT and FF), worst 409.8 ps at an output port's buffer; capacitance and fanout pass | sign-off's electrical check, run 24 |
| Top LVS | clean | clean | sign-off's LVS check, run 24 |
| Top DRC | clean | clean on the 570 windows that the deck ran on | sign-off's DRC check, run 24 |
| Planned size, top / bank | at most 1.5 x 126,000 / 17,000 | 67,854 / 8,332 cells (70,594 synthesized at the top), pass | sign-off's size check, run 24 |
| Die area (goal) | at most 280,000 um2 | 278,467 um2 (746.28 x 373.14 um) | floorplan |
| Top global route | no overflow | 0 overflow, setup -14.8 ps (TNS -0.138 ns), hold +10.0 ps on the flow's constraints | run 24 |
| Top detailed route | no violations | 0 violations and 0 antenna violations after the first route and after the ECO route (52.8 min on 14 threads) | run 24 |
| Top static IR drop (1.8% share) | at most 1.8% | within the share (sign-off's IR check passes) | sign-off's IR check, run 24 |
| `core_clk` insertion, every register | at most 595 ps | 571.8 ps max, 520.7 ps mean, met | `make clock-tree` (`scripts/clock_tree_check.py` on the extracted hierarchy), run 24 |
| `core_clk` skew | at most 100 ps | 246.6 ps: 19 registers of `u_control.u_desc.desc_entry` at 325.2 ps, on a copy of a tap buffer that the tree stage's setup repair made ahead of the tap's balancing stages; the other sinks span 441.0 to 571.8 ps; 20.5 ps in each bank | same, run 24 |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | 344.0 to 358.4 ps / 180.2 to 189.0 ps, met | same, run 24 |
| SLVT share | at most 28% | top 9.77%, bank 8.17%, hierarchy 9.20% | `make check-vt-tcb`, run 24 |
| Channels between banks and to the die edge | at most 12 um | 5.976 um | `make check-floorplan-tcb`, run 24 |
| R and C estimates against extraction | within 5% | bank within 3.38% on every layer; top R within 1.5%, C -5.57% on M2, +3.52% on M3, -12.02% on M4, +19.63% on M5, -9.92% on M6, +39.87% on M7 | `make check-rc-tcb_bank` and `make check-rc-tcb`, run 24 |
| Setup endpoints within 30 ps of tree-stage slack | at least 95% | bank 76.43% (hold 98.99%; 1,457 of the 1,675 setup endpoints outside are scan enables), top 69.84% (hold 82.52%); no setup failure after route had 30 ps at the tree stage at either level | `make check-slack-tcb_bank` and `make check-slack-tcb`, run 24 |
| Scan shift, four-state | every chain; none unknown | pass: the top's 12 chains (53 items) and the bank's two shift with no wrong bit and no X; four-state on both synthesized netlists, 18 of 18 | `make check-scan-tcb`, `check-scan-tcb_bank` and `check-four-state-netlist`, run 24 |
| Flat timing across the hierarchy, both modes | met | fail: func setup -212.1 ps at SS over 28 endpoints (TNS -0.85 ns), from `core_rst_n` to the domain and hull port reset synchronizers, then the request ports' inputs (-15.3 ps); func hold +20.6 ps (SS) and +2.6 ps (FF); shift passes (setup +353.3 ps, hold +8.3 ps at FF); inside the banks and across their pins every group passes | `make flat-timing`, run 24 |

## What is closed and what is open

Closed: the specification and interface specification, the design review
table with R1 to R21, the RTL with the mends of the ports at a core reset,
the register port across a core reset and a retire that overtakes a held
launch, the reference model and testbench at full size with a run for
each of those three (each fails on the RTL before the mend), the SRAMs'
setup and hold checks derated by 10% at both levels, the technology
set-up, the bank from RTL to GDS and its views with `SIGNOFF PASS` (run
24), the top of the present RTL to GDS with no router violation, clean
DRC and LVS (run 24), the top's floorplan in unit regions with its check,
scan shift through every chain at both levels, the four-state checks on
RTL and netlists, the SLVT share, the clock's insertion delay over the
whole hierarchy (571.8 ps) and inside each bank (180.2 to 189.0 ps),
`make views` for the hand-off views, and the integration and flow notes.

Open, each with its figure in `signoff/pending`, all from run 24:
- the top's recovery from `core_rst_n` to the port reset synchronizers
  (-209.0 ps), its setup (-12.3 ps over 18 input paths), slew (78 pins),
  clock-pin slew (90 pins) and port skew (79.3 ps);
- flat timing (-212.1 ps, the same reset paths);
- the clock skew (246.6 ps) and the banks' pins (344.0 to 358.4 ps
  against 340);
- the R and C fit on the top, whose M4 to M7 coupling differs from the
  bank's;
- the slack correlation at both levels (top 69.84%, bank 76.43%);
- release 1.0.

The flow's mends for the first and the skew (commit 55c1dd1) are not yet
laid out: the flow's constraints bound the resets to their synchronizers
by 1 ns, the ECO and Vt-swap stages read the constraints again after the
extraction, and the clock tree's buffers are held from timing repair. The
final stage's own report still reads the constraints before the
extraction (setup -27.7 ps there against -12.3 ps at sign-off).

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
tree at the commit that adds it: `017_cts_direct_gates.diff` at 62f771c,
`018_top_synth_dont_use.diff` at d99f25b and `020_cts_region_taps.diff`
at 537c1d4 (with `patch -p0`); `021_bank_clock_gate_clones.diff` at
2687b28, `021_bank_sram_clock_buffers.diff` at a6f0205 and
`022_cts_enable_fanout.diff` at ba744bd (with `git apply`). The ECO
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
