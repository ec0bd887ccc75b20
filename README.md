# Nokomis-TCB

The tessellation control-point and patch-constant buffer (TCB) of one geometry
engine. It takes hull-shader output on a 512-bit port, allocates each patch one
of 128 slots and a run of attribute chunks, counts the domain waves that read
each patch and frees it out of order, and serves four domain-wave launchers at
up to 16 reads of 128 bits per cycle. It is implemented on ASAP7 at 1.0 GHz as
the top `tcb`, which contains four copies of the hardened bank partition
`tcb_bank`, 19 SRAMs in all.

![placed top](doc/images/tcb_placed.png)

LAYOUT_CAPTION

## Targets

FIGURES_TABLE

## Status

STATUS_TEXT

## Using the repository

| Command | Does |
|---|---|
| `make test` | the landing checks that CI runs (see below) |
| `make place-tcb_bank` | the bank from RTL through global placement |
| `make views-tcb_bank` | the bank's LEF and Liberty from its placed database |
| `make place-tcb`, `make grt-tcb` | the top through global placement and global route |

`make test` runs, in order: the reference model's self-test; `signoff run
--only lock,design,bench,mutants` at both levels; the bank through global
placement; `signoff run --early` on the placed bank; the floorplan and scan
check on the placed bank, once on the database and once on a copy with an SRAM
moved, which must fail; the top's synthesis; and `signoff run --early` on the
top's synthesized netlist. It ends with a line `ci: N passed, N failed`.

The project needs these tools, as installed on the build machine:
`signoff` (the sign-off command, which alone decides what is signed off),
OpenROAD and OpenROAD-flow-scripts, Yosys with its `read_slang` frontend,
Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the
Debian packages that the scripts call and stops if one of the tools is
missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tcb_pkg.sv` holds `QUEUE_DEPTH` |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench of the top |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode, and the flow's SDC |
| `flow/` | technology set-up generator and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the landing test script and the floorplan check |
| `doc/` | specification, interface, flow, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |
