# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, gives each patch one of
128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers
with up to 16 reads of 128 bits per cycle. It is built on ASAP7 for 1.0 GHz as
the top `tcb`, which holds four copies of the hardened bank partition
`tcb_bank`, with 19 SRAMs in all.

![placed top](doc/images/tcb_placed.png)

The top after global placement (run 5): the four banks at the east end with
the spine between their rows, the top's logic and SRAMs west of them. The
bank after global placement is in `doc/images/tcb_bank_placed.png`.

The design is **not signed off**. The RTL, testbench, constraints and both
levels' floorplans are complete at full size, and both levels are placed. The
clock trees, routing, GDS and the whole `signoff run` are the next work.

## Targets and measured results

Figures are from commit 8452d9c (run 5 was placed before that commit's change to the flow's bound on the test inputs, see its record). Timing is at SS (0.63 V, 100 C) with
5% derates and 30 ps setup uncertainty, after global placement with ideal
clocks and placement parasitics, in the functional mode.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Read rate without conflicts | 16 reads per cycle | 16.0 | `signoff run --only bench`, `test=workload` |
| Read latency without conflict | at most 9 cycles | 9 | same run |
| Bank setup slack after placement | no worse than -50 ps | +83.8 ps, TNS 0 | run 4, `make place-tcb_bank` |
| Top setup slack after placement | no worse than -50 ps | +5.6 ps, TNS 0 | run 5, `scripts/placed_timing.tcl` |
| Spine routing (R6) | no overflow | 0 overflow, 58.4% of M4 tracks at the east end | run 3 |
| Bank utilization at start | 53% | 53.1% | run 4 |
| Channels between banks and to the die edge | at most 12 um | 6 um | floorplan |
| Bank cells | about 21,000 (estimate) | 8,336 at `QUEUE_DEPTH` 12 | synthesis |
| Top cells | about 17,000 (estimate) | 64,880 | synthesis |
| Total cells | about 101,000 (estimate) | about 98,200 | synthesis |
| Mutants, top and bank | 85% of 30, 70% of 20 in control | pass at both levels | `signoff run --only mutants` |
| Hold at FF, clock insertion (595 ps) and skew (100 ps), SLVT share, IR drop, R and C correlation, post-route slack | as specified | not run yet | |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the flow and technology set-up (`doc/flow.rst`) and integration notes.
- The RTL of both levels at full size, a Python reference model, and a
  self-checking testbench of 12 runs that all pass under `signoff run --only
  lock,design,bench` at both levels, with mutants passing at both levels.
- The technology set-up generator, the constraints of both levels and modes,
  and both levels' flows through global placement on their floorplans, with
  the top also through one global route.

Open, each with its figure in `signoff/pending` where `signoff` measures it:

- `tcb:size`: the top synthesizes to 61,976 logic cells, over the 51,000 that
  the locked plan of 34,000 allows. The top's function needs about 15,000
  flops. The requirements' estimates put about 17,000 cells in the top and
  21,000 in each bank; the design has the total about right but the split the
  other way round, as the design review (R7) expected. The candidates for
  the next attempt, from a scratch synthesis study that is not yet part of
  the flow: ABC's speed script in place of the area script, which maps the
  decoded table reads far more compactly; a register polarity step before
  flop mapping, since the kit's flops have only an inverted output and about
  7,600 inverters only restore polarity (equivalence of such a netlist is not
  yet shown); and a decoded read of the wave state for the register block.
- The locked planned sizes (34,000 and 42,000 cells) are twice the
  requirements' estimates (17,000 and 21,000). They are listed as pending
  project items.
- Timing is judged only after placement, with ideal clocks, at SS in the
  functional mode. The shift mode, hold and the fast corner are not yet timed.
- The top's placement from run 5 has not been routed in the committed flow.
  A global route of the same flow at placement density 0.60 ended with 771
  overflows, nearly all at the spine's west end (x 500 to 570 um, y 170 to
  200 um), where the request paths' table reads are packed. A trial at
  density 0.45 cleared them (1 overflow) but lost about 110 ps of setup. A
  density limit on that cluster alone is the next attempt. The register block
  also places near x 400 to 430 um, not in the southwest corner that the plan
  gives it, because a placement region for it made the placer diverge
  (GPL-0304).
- Surviving mutants that no test catches yet: the round-robin order of the
  sub-bank arbiter (not observable at the ports as specified), an SRAM enable
  stuck on while idle, a chunk run that looks free for one edge after it is
  taken, the hull entry's reset value, and a clock gate stuck open. The last
  two change only power or unknown SRAM contents.
- Clock trees, routing, antennas, GDS, hand-off views of the routed levels,
  the whole `signoff run` at both levels, the scan shift simulation, the
  four-state simulation, flat timing, and the project's checks of insertion
  delay, SLVT share, channels, R and C correlation and post-route slack.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs, ending in `ci: N passed, N failed` |
| `make place-tcb_bank` | the bank from RTL through global placement |
| `make views-tcb_bank` | the bank's LEF, netlist and Liberty per corner from its placed database |
| `make place-tcb`, `make grt-tcb` | the top through global placement and global route |
| `make check-floorplan-tcb_bank`, `make check-floorplan-tcb` | the floorplan and scan check of a placed level |

`make test` runs, in order: the reference model's self-test; `signoff run
--only lock,design,bench,mutants` at both levels; the bank through global
placement; `signoff run --early` on the placed bank; the floorplan and scan
check on the placed bank, once as placed and once with an SRAM moved, which
must fail; the bank's views; the top's synthesis; and `signoff run --early` on
the top's synthesized netlist. Stages are rebuilt when the contents of their
inputs change.

The project needs these tools, as installed on the build machine: `signoff`,
the sign-off command, which alone decides what is signed off; OpenROAD and
OpenROAD-flow-scripts; Yosys with its `read_slang` frontend; Verilator; Icarus
Verilog; KLayout; and Python 3.11. `.ci/run` installs the Debian packages that
the scripts call and stops if one of the tools is missing.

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the landing test script, the floorplan check and the layout picture |
| `doc/` | specification, interface, flow, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |
