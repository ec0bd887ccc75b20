# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![routed top](doc/images/tcb_routed_run22.png)

The routed top (run 22): each unit in its region beside its interface, the
patch-constant SRAMs at the south edge, the four banks at the east end with
the request and return paths and the east table copies in the spine between
them, and the clock trunk from the southwest corner. The placed top with its
regions is `doc/images/tcb_placed_run20.png` and the global-route congestion
map `doc/images/tcb_congestion_run20.png` (run 20, the same floorplan).

The design is **not signed off**. The bank signs off (`SIGNOFF PASS
tcb_bank`, runs 10, 19, 20, 22 and 23). The top does not: its last whole
sign-off run (run 19) read `SIGNOFF FAIL`, and no top has been laid out
with the present RTL. Run 23 (record `runs/023_port_faults.rst`) carries
the mends of the ports at a core reset, of the register port across a
core reset and of a retire that overtakes a held launch, with the SRAMs'
check derate. Its bank signs off; its top reached global route with 0
overflow and setup -230.7 ps in the hull's word index, whose multiplier
the placement put in the allocator's region, and its detailed route was
stopped. Run 24 (record `runs/024_top_hull_index.rst`) places the
descriptor's output register with the hull and reaches global route with
0 overflow, setup -14.8 ps and hold +10.0 ps on the flow's constraints,
and its detailed route ends with no violation; its route was not yet
extracted and timed, and its ECO stages and sign-off were not run. The routed top of the table's later rows is run 22's, built on
the RTL before those mends: to GDS with no router violation, setup -82.3 ps
after its ECO stage, 27 slew pins, DRC not run to its end. Release 1.0
has not been made. Every open miss stands in `signoff/pending` with its
figure, and every run in `runs/index.rst`.

## Targets and measured results

Figures are from the runs named. Run 24 is run 23's RTL and bank with the
top from placement to global route on the flow of commit 14ba901. Run 23
was built from synthesis with the RTL and flow of commit 68cd8a0, both
levels, the top to global route. Run
22 was built from synthesis with the RTL of run 20 and the flow of commit
861cf89, both levels. Run 21 was built with the flow of commit 58a6dcc and
the RTL of run 20, on the bank of commit 1367f7d. Run 20 was built with
the RTL and flow of the commit that adds `runs/020_top_regions.rst`, run 10
from commit 13adb17. Timing is at SS (0.63 V, 100 C) for setup and FF for
hold, with 5% derates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | bench `test=workload`, RTL of commit 4968a73 |
| Read latency without conflict | at most 9 cycles | 9 | same |
| Bench, coverage, mutants | pass, 90% lines and branches | 12 of 12 runs; lines 100%, branches 99.53%; mutants 28 of 30 (control 19 of 20) | `signoff run --only bench,coverage,mutants`, RTL of commit 4968a73 |
| Bank sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 passed), also with `--release` at runs 10 and 19 | `signoff run signoff/tcb_bank.toml`, run 23; runs 10 and 19 (`--record`), 20 and 22 |
| Bank setup and hold | met | setup +57.8 ps, hold +5.3 ps, with the SRAMs' checks derated (run 22: +68.1 ps, +6.9 ps without) | sign-off, run 23 |
| Bank IR drop (0.7% share) | at most 0.7% | 0.32% | sign-off, run 23 |
| Top sign-off, both modes | SIGNOFF PASS | not passed; not run on run 23, whose top was not routed. Run 22 (RTL before the port mends): its sign-off checks pass grid, placement, power, LVS, IR, macros, parasitics, corners, sdc, constrained and exceptions, and fail slack, electrical and clocks (clock-pin slew 103.5 ps at TT on 34 pins, port skew 70.7 ps on 2 registers); routing and DRC had not ended at the commit of these figures | `signoff run --only`, run 22 |
| Top setup and hold after route | met | run 22 at sign-off: setup -82.3 ps at SS over 139 endpoints (5.57 ns in all) into the east tables' clock gate enables, through BUFx2 cells that the ECO's wire length repair added, judged there with no extracted wire; output setup -7.5 ps at one scan output; hold -7.8 ps at FF at one scan path; run 21 (final stage): setup -46.8 ps, hold +5.9 ps | sign-off's slack check, run 22; final stage, run 21 |
| Top slew, capacitance, fanout | within limits | 27 pins over the 320 ps slew limit at SS (39 at FF), worst 353.5 ps, all on the east tables' scan enables; run 21: 308 pins over at SS on the flow's extraction | sign-off's electrical check, run 22 |
| Top LVS | clean | clean (runs 20, 21 and 22) | sign-off's LVS check, run 22 |
| Top DRC | clean | run 21: 28 M6.W.3 and 7 M7.W.3 markers on the trunk's 64 nm rule, now 96 nm; run 22 not run to its end | sign-off's DRC check |
| Planned size, top / bank | at most 1.5 x 126,000 / 17,000 | 70,328 / 8,332 cells, pass | `signoff run --only size`, run 20 |
| Die area (goal) | at most 280,000 um2 | 278,467 um2 (746.28 x 373.14 um) | floorplan |
| Top global route | no overflow | 0 overflow, setup -14.8 ps (TNS -0.138 ns), hold +10.0 ps on the flow's constraints; run 23: -230.7 ps in the hull's word index; run 22: -4.45 ps | run 24 (RTL of commit 68cd8a0, flow of commit 14ba901) |
| Top detailed route | no violations | 0 violations and 0 antenna violations after the first route (run 24, not yet through its ECO route); run 22: 0 after the first route and after the ECO route | run 24; run 22 |
| Top static IR drop (1.8% share) | at most 1.8% | within the share (sign-off's IR check passes); run 19: 1.49% VDD, 1.67% VSS | sign-off's IR check, run 22 |
| `core_clk` insertion, every register | at most 595 ps | 547.3 ps max, 514.7 ps mean, met (run 21: 570.1 ps) | `make clock-tree` (`scripts/clock_tree_check.py` on the extracted hierarchy), run 22 |
| `core_clk` skew | at most 100 ps | 106.4 ps (run 21: 103.1 ps): the earliest sink, `u_pc.sram_we` at 440.9 ps, is 74 ps before the mean; 21.8 ps in each bank | same, run 22 |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | 341.6 to 358.3 ps (run 21: 342.2 to 357.8) / 181.4 to 189.3 ps, met (run 21: 212.2 to 219.3 ps) | same, run 22 |
| SLVT share | at most 28% | bank 8.17% (run 23); top 11.39%, hierarchy 10.23%, on run 19's design; the top not measured on runs 20 to 23, which add SLVT cells in the trunk, feeds, taps, Vt-swap and ECO buffers | `make check-vt-tcb_bank`, run 23; `make check-vt-tcb`, run 19 |
| Channels between banks and to the die edge | at most 12 um | 6.0 um | `make check-floorplan-tcb`, run 20 |
| R and C estimates against extraction | within 5% | bank within 3.4% on every layer (run 23); top, run 22's routed top: R within 1.5%, C -7.58% on M2, -13.85% on M4, +11.94% on M5, -12.05% on M6, +34.97% on M7 | `make check-rc-tcb_bank`, run 23; `make check-rc-tcb`, run 22 |
| Setup endpoints within 30 ps of tree-stage slack | at least 95% | bank 76.43% (hold 98.99%; 1,457 of the 1,675 setup endpoints outside are scan enables), no failure after route (run 23); top, run 22: 63.15% (hold 77.36%), 132 of the 135 setup failures after route had 30 ps at the tree stage | `make check-slack-tcb_bank`, run 23; `make check-slack-tcb`, run 22 |
| Scan shift, four-state | every chain; none unknown | bank's two chains pass (run 23); four-state on both synthesized netlists passes (run 23, 18 of 18); the top's chains pass on run 19's design only, and were not shifted on runs 20 to 23, whose RTL adds scan flops and whose chains are stitched again in unit regions | `make check-scan-tcb_bank` and `make check-four-state-netlist`, run 23; `make check-scan-tcb`, run 19 |
| Flat timing across the hierarchy, both modes | met | fail on run 19: func setup -115.1 ps at SS (54 endpoints, TNS -1.07 ns), hold -59.8 ps at SS and -83.4 ps at FF (26 endpoints), all inside the top; not run on runs 20 to 23 | `make flat-timing`, run 19 |

## What is closed and what is open

Closed: the specification and interface specification, the design review
table with R1 to R21, the RTL with the mends of the ports at a core reset,
the register port across a core reset and a retire that overtakes a held
launch, the reference model and testbench at full size with a run for
each of those three (each fails on the RTL before the mend), the SRAMs'
setup and hold checks derated by 10% at both levels, the technology
set-up, the bank from RTL to GDS and its views with `SIGNOFF PASS` (run
23), the top's floorplan in unit regions with its check, the top routed
with no router violation on the earlier RTL (runs 20 to 22), the clock's
insertion delay over the whole hierarchy (547.3 ps, run 22) and the clock
inside each bank (181.4 to 189.3 ps, run 22), `make views` for the
hand-off views, and the integration and flow notes.

Open, each with its figure in `signoff/pending`: the top laid out and
signed off with the present RTL (run 24 routed with no violation, setup
-14.8 ps at global route, its ECO stages and sign-off not run); the top's sign-off (DRC, slack, electrical, clocks); flat timing; the
top's scan shift, SLVT share and R and C on a layout of the present RTL;
the clock skew (106.4 ps, run 22) and the banks' pins (341.6 to 358.3 ps
against 340); the R and C fit on the top, whose M4 to M7 coupling differs
from the bank's; the slack correlation at both levels (bank 76.43%, run
23); release 1.0.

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
