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
south. The top after global route (run 12) is in
`doc/images/tcb_global_route_run12.png`.

The design is **not signed off**. The bank signs off (`SIGNOFF PASS tcb_bank`,
run 10). The top has been taken through placement, its clock tree and global
route twice (runs 11 and 12); its detailed routing has not run to its end
in either (run 11 was stopped in its second iteration, run 12 in its first),
so the top has no GDS and no sign-off run yet, and
the checks across the hierarchy, which read the routed top, have not run. The
RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named: the bank from run 10, built with the flow
of commit 13adb17; the top from run 12, built with the flow of commit
1d49fa8 up to global route. Timing is at SS (0.63 V, 100 C) for setup and FF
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
| Top sign-off, every check, both modes | SIGNOFF PASS | not run: the top has no routed database yet | run 12 |
| Top setup, func, SS | met | -77.8 ps (TNS -0.49 ns) on the hull's input clock gate's enable, flow constraints | global route, run 12 |
| Top hold, FF | met | -4.6 ps, flow constraints, after 14,129 hold buffers at the tree stage | global route, run 12 |
| Top routing | no overflow, no violations | 0 overflow at global route; detailed route not finished | run 12 |
| `core_clk` insertion, every register | at most 595 ps | top registers 850 ps mean, 886 ps max; bank registers about 860 ps | `clock_tree_check.py --db`, top's tree stage, run 12 |
| `core_clk` skew, every register | at most 100 ps | 337 ps over the top's own registers, 77.5 ps without the two reset synchronizer flops; 35 ps inside the bank | same, and `make clock-tree-tcb_bank`, run 10 |
| Clock to each bank pin / inside the bank (plan) | 340 ps / 200 ps | 662 ps / 214 ps | runs 12 and 10 |
| SLVT share | at most 28% | bank 8.3%; top after global route 10.0% of 91,735 cells; top with its four banks 9.4% of 141,763 | `check_vt.py`, runs 10 and 12 |
| Bank utilization at start | 53% | 53.6% | `make check-floorplan-tcb_bank` |
| Channels between banks and to the die edge | at most 12 um | 6.0 um | `check_floorplan.py` |
| Far west of the top holds only repeaters (plan) | only repeaters | 79 logic cells spilled there by placement | `check_floorplan.py`, placed top, run 12 |
| R and C estimates against extraction, per layer | within 5% | bank: R within 3.1%, C within 3.6%; top not yet extracted | `make check-rc-tcb_bank`, run 10 |
| Setup endpoints within 30 ps of tree-stage slack after route | at least 95% | bank 67.1%, no failure after route that met the tree stage; top not routed | `make check-slack-tcb_bank`, run 10 |
| Scan shift through every chain | every chain | bank: 2 chains of 974 flops; top with its banks (placed, 447 lockup latches): 12 chains, 22,963 flops | `make check-scan-tcb_bank`, run 10; `check_scan.py`, run 12 |
| Four-state: no control output unknown after reset | none | none, both levels, RTL and synthesized netlists | `make check-four-state`, `check-four-state-netlist` |
| Coverage (from RTL freeze) | 90% of lines and branches | bank 100% and 100%, top 100% and 99.5% | `signoff run --only coverage` |
| Mutants | 85% overall, 70% in control | bank 96.7%; top 28 of 30 | `signoff run --only mutants` |
| Bank cells | about 21,000 (estimate) | 8,332 after synthesis at `QUEUE_DEPTH` 12 | synthesis |
| Top cells | about 17,000 (estimate) | 62,257 logic cells, 65,186 after synthesis | `signoff run --only size` |
| Flat timing across the hierarchy | met | not run: needs the routed top's netlist and parasitics | `make flat-timing` |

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
  tap and global route with no overflow (run 12).
- The project's checks: scan shift, four-state, floorplan, SLVT, R and C
  correlation, slack correlation, clock insertion and skew, flat timing,
  each with a target that shows it failing on a bad input.

Open, each with its figure in `signoff/pending` where it has one:

- The top's detailed routing. Its first iteration ran for over 100 minutes
  in run 12 without finishing (37,886 violations after the first iteration
  in run 11), so the top has no final stage, no GDS and no sign-off run in
  either mode, and the flat timing, the flat clock check and the top's R/C,
  slack and SLVT checks on the routed top have not run. The stage now stops
  the router after its first iteration (`flow/tcb/detail_route.tcl`), so
  that the first pass reaches the GDS with its violations.
- `make signoff` has not run from a clean checkout in one go; the levels
  were built stage by stage in runs 6 to 12.
- Hold at the top's input ports: nearly all of the tree stage's 14,129
  hold buffers sit on input ports' paths, most of them on the 512 bits of
  `hs_data`. A port's budget counts from a reference register's
  early-derated clock and the capture's clock is late-derated, so at FF a
  port path starts about 10% of the insertion delay behind (about 55 ps of
  550 ps). Balancing the tree at FF instead of SS left the count at 13,468
  (trial, run 12). They crowd the hull's input registers, where the router
  stalls; a shorter insertion delay is the lever.
- The clock: insertion, skew and both plan budgets are missed (run 12:
  886 ps, 337 ps, 662 ps). The trunk to the far banks takes about 510 ps on
  M5-estimated wires and was not routed on M7. Without the two reset
  synchronizer flops, which hang near the clock port, the top's registers
  lie within 77.5 ps at the tree stage.
- Top timing after global route: setup -77.8 ps at the hull's input clock
  gate's enable, whose gate sees its clock 260 ps before the reference
  register; cloning the gates recovered most of it in a trial (-29 ps, run
  12), not yet in the flow.
- The far west of the top holds 79 logic cells that placement spilled
  there, against the plan's repeaters only.
- The slack correlation from the tree stage to the routed bank (67.1%).
- `tcb:size` and the two locked planned sizes, as before.
- Surviving mutants with no test that follows from the specification: the
  sub-bank arbiter's round-robin order and an SRAM enable stuck on while
  idle.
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
