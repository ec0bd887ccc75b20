# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![routed top](doc/images/tcb_routed_run20.png)

The routed top (run 20): each unit in its region beside its interface, the
patch-constant SRAMs at the south edge, the four banks at the east end with
the request and return paths and the east table copies in the spine between
them, and the clock trunk from the southwest corner. The placed top with its
regions is `doc/images/tcb_placed_run20.png` and the global-route congestion
map `doc/images/tcb_congestion_run20.png`.

The design is **not signed off**. The bank signs off (`SIGNOFF PASS
tcb_bank`, run 10, and again in run 19's `make signoff`). The top does not:
its last whole sign-off run (run 19) read `SIGNOFF FAIL`, and run 20 rebuilt
the top on a new floorplan and RTL, which routes with no violation, but has
not yet been through sign-off. Release 1.0 has not been
made. Every open miss stands in `signoff/pending` with its figure, and every
run in `runs/index.rst`.

## Targets and measured results

Figures are from the runs named. Run 20 was built with the RTL and flow of
the commit that adds its record, `runs/020_top_regions.rst`; run 19 from a
clean checkout of commit bcdf5fa; run 10 from commit 13adb17. Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, with 5% derates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | bench `test=workload`, run 20's RTL |
| Read latency without conflict | at most 9 cycles | 9 | same |
| Bench, coverage, mutants | pass, 90% lines and branches | 12 of 12 runs; lines 100%, branches 99.5%; mutants 29 of 30 | `signoff run --only bench,coverage,mutants`, run 20's RTL |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | `signoff run signoff/tcb_bank.toml`, runs 10 and 19 (`--record`) and run 20 (`--release`) |
| Bank setup and hold | met | setup +70.1 ps, hold +5.5 ps | run 20 (bank of commit 1367f7d) |
| Bank IR drop (0.7% share) | at most 0.7% | 0.39% | run 10 |
| Top sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL (run 19); run 20's sign-off run had not ended at this commit | run 19 |
| Top setup and hold after route (flow's report) | met | setup -115.3 ps (TNS -0.95 ns), hold +16.8 ps | final stage, run 20 |
| Planned size, top / bank | at most 1.5 x 126,000 / 17,000 | 70,328 / 8,332 cells, pass | `signoff run --only size`, run 20 |
| Die area (goal) | at most 280,000 um2 | 278,467 um2 (746.28 x 373.14 um) | floorplan |
| Top global route | no overflow | 0 overflow, setup +2.1 ps, hold +7.3 ps on the flow's constraints | run 20 |
| Top detailed route | no violations | run 20: 0 after the router's eight iterations (51.5 minutes), 0 antenna violations; run 19: 7,358 | run 20 |
| Top static IR drop (1.8% share) | at most 1.8% | 1.49% VDD, 1.67% VSS (run 19's floorplan) | run 19 |
| `core_clk` insertion, every register | at most 595 ps | 747.3 ps max, 705.1 ps mean (run 19: 841.8 ps) | `make clock-tree` check on the extracted hierarchy, run 20 |
| `core_clk` skew | at most 100 ps | 96.2 ps, met (run 19: 192.2 ps) | same, run 20 |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | 523.5 to 537.7 ps (185 ps of it balancing stages) / 209.6 to 218.0 ps; an SLVT bank tree gave 239.0 ps | same, run 20 |
| SLVT share | at most 28% | top 11.39%, hierarchy 10.23% | run 19 |
| Channels between banks and to the die edge | at most 12 um | 6.0 um | `make check-floorplan-tcb`, run 20 |
| R and C estimates against extraction | within 5% | bank within 3.6%; top R within 1.5%, C -13.05% on M4 to +31.99% on M7 | run 10; run 20 |
| Setup endpoints within 30 ps of tree-stage slack | at least 95% | bank 79.88% (hold 98.99%), top 56.19% (hold 64.07%) | run 20 |
| Scan shift, four-state | every chain; none unknown | pass | runs 13 and 19 |

## What is closed and what is open

Closed: the specification and interface specification (with the wave and
allocation port registers), the design review table with R1 to R21, the RTL,
reference model and testbench at full size, the technology set-up, the bank
from RTL to GDS and its views with `SIGNOFF PASS`, the top's floorplan in unit
regions with its check, the top routed with no router violation and no
antenna violation (run 20, first route and ECO route), the clock skew over
the whole hierarchy (96.2 ps), `make views` for the hand-off views, and the
integration and flow notes.

Open, each with its figure in `signoff/pending`: the top's sign-off on the
routed top (DRC, LVS, slack, electrical and clock-pin slew), with setup at
-115.3 ps after the ECO route; the clock's insertion (747.3 ps) and the two
plan budgets, whose cause is the depth of the top's own tree below one tap;
the R and C fit on the top and the slack correlation at both levels (bank
79.88%); release 1.0. Run 20's top was built on the bank of the flow before
commit 1367f7d, so `make` from this commit rebuilds the top from its tree
stage. One mutant survives, a bank SRAM's
enable stuck at 1 in idle cycles, since a check on the macros' enables would
need a bench that reaches inside the design.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs, ending in `ci: N passed, N failed` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run --record` at both levels and every project check |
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
