import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from kit_cells import write_models

ROOT = Path(__file__).resolve().parent.parent

# Outputs that must be known in every cycle after reset, and outputs that
# may stay unknown until a transfer loads them. Every output port must match
# exactly one of the two. scan_out counts as data, because once stitched it
# is the last flop of a chain, which need not have a reset.
CONTROL = re.compile(r"_(valid|ready|ack|credit)$")
DATA = re.compile(r"_(data|tag|slot)$|^reg_rdata$|^scan_out$")

RESET_CYCLES = 20
CYCLES = 320
TIMEOUT = 300

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tcb", "tcb_bank"])
parser.add_argument("--netlist", nargs="+", help="synthesized netlists of the level and of the blocks it holds, "
                    "simulated with the kit's cell models")
parser.add_argument("--no-reset", action="store_true", help="never assert the resets")
parser.add_argument("--work", help="scratch folder, by default build/dft/four_state_LEVEL")
args = parser.parse_args()

work = Path(args.work or ROOT / "build/dft" / f"four_state_{args.level}").resolve()
work.mkdir(parents=True, exist_ok=True)
results = []


def report(item, figure, passed):
    results.append(passed)
    print(f"{item:<36} {figure:<48} {'PASS' if passed else 'FAIL'}", flush=True)


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def run(item, command, log, **options):
    start = time.time()
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(item, str(error)[:48], False)
        finish()
    if done.returncode != 0:
        report(item, f"exit {done.returncode}, see {log}", False)
        finish()
    return time.time() - start


# ports, from the RTL
source = (ROOT / "rtl" / f"{args.level}.sv").read_text()
header = re.search(rf"^module {args.level}\b(.*?)^\);", source, re.DOTALL | re.MULTILINE)
ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$",
                   header.group(1) if header else "", re.MULTILINE)
outputs = [name for direction, _, name in ports if direction == "output"]
control = [name for name in outputs if CONTROL.search(name)]
unclassified = [name for name in outputs if bool(CONTROL.search(name)) == bool(DATA.search(name))]
report("output ports classified", f"{len(control)} control, {len(outputs) - len(control) - len(unclassified)} data, "
       f"{len(unclassified)} other", bool(outputs) and not unclassified)
if not outputs or unclassified:
    print("unclassified: " + " ".join(unclassified))
    finish()

# harness: resets from the testbench, test inputs low, every other input
# unknown until the resets are released
lines = ["module four_state_harness (", "  input core_clk,", "  input reg_clk,", "  input core_reset,",
         "  input reg_reset,", "  input known", ");", "", "  import tcb_pkg::*;", ""]
connections = []
for direction, width, name in ports:
    if name in ("core_clk", "reg_clk"):
        connections.append(f"    .{name}({name})")
        continue
    value = {"core_rst_n": "!core_reset", "reg_rst_n": "!reg_reset", "core_rst": "core_reset",
             "scan_en": "1'b0", "test_mode": "1'b0"}.get(name)
    if value:
        connections.append(f"    .{name}({value})")
        continue
    lines.append(f"  logic {width + ' ' if width else ''}{name};")
    if direction == "input":
        lines.append(f"  assign {name} = known ? '0 : 'x;")
    connections.append(f"    .{name}({name})")
lines += ["", f"  {args.level} dut (", ",\n".join(connections), "  );", "",
          "  task automatic sample(int trace, int cycle);"]
lines += [f'    $fwrite(trace, "%0d {name} %b\\n", cycle, {name});' for name in control]
lines += ["  endtask", "", "endmodule", ""]
harness = work / "four_state_harness.sv"
harness.write_text("\n".join(lines))

# design files
if args.netlist:
    missing = [netlist for netlist in args.netlist if not Path(netlist).is_file()]
    if missing:
        report("netlist", f"{' '.join(missing)} missing", False)
        finish()
    cells = work / "asap7_cells.v"
    try:
        write_models(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell", cells)
    except (OSError, ValueError) as error:
        report("cell models", str(error)[:48], False)
        finish()
    design = [ROOT / "rtl/tcb_pkg.sv", *(Path(netlist).resolve() for netlist in args.netlist), cells]
    what = f"netlist {' '.join(args.netlist)}"
else:
    design = [ROOT / "rtl/tcb_pkg.sv"] + sorted(path for path in (ROOT / "rtl").glob("*.sv")
                                                if path.name != "tcb_pkg.sv")
    design.append(ROOT / "sim/ICGx1_ASAP7_75t_L.v")
    what = "RTL"
design += [ROOT / "sim/fakeram_256x128.sv", ROOT / "sim/fakeram7_128x64.sv"]
print(f"{args.level}: {what}, resets {'held for' if not args.no_reset else 'never asserted over'} "
      f"{RESET_CYCLES} reg_clk cycles, then {CYCLES} core_clk cycles")

# simulation
binary = work / "check_four_state.vvp"
trace = work / "four_state_trace.txt"
trace.unlink(missing_ok=True)
compile_seconds = run("compile", ["iverilog", "-g2012", "-s", "check_four_state", "-o", str(binary),
                                  f"-Pcheck_four_state.RESET_CYCLES={RESET_CYCLES}",
                                  f"-Pcheck_four_state.CYCLES={CYCLES}",
                                  f"-Pcheck_four_state.RESET={0 if args.no_reset else 1}",
                                  str(design[0]), str(ROOT / "scripts/check_four_state.sv"), str(harness),
                                  *map(str, design[1:])],
                      work / "compile.log")
simulate_seconds = run("simulation", ["vvp", "-n", str(binary)], work / "simulation.log", cwd=work)
samples = trace.read_text().splitlines() if trace.exists() else []
if not samples or samples[-1] != "end" or len(samples) != CYCLES * len(control) + 1:
    report("simulation", f"{len(samples)} trace lines for {CYCLES} cycles", False)
    finish()
print(f"compile {compile_seconds:.0f} s, simulation {simulate_seconds:.0f} s")

# every control output known in every sampled cycle
unknown = {name: [0, 0, None] for name in control}
for line in samples[:-1]:
    cycle, name, value = line.split()
    counts = unknown[name]
    if re.search("[xX]", value):
        counts[0] += 1
    if re.search("[zZ]", value):
        counts[1] += 1
    if re.search("[xXzZ]", value) and counts[2] is None:
        counts[2] = int(cycle)
for name in control:
    x, z, first = unknown[name]
    figure = f"{x} X, {z} Z in {CYCLES} cycles" + (f", first in cycle {first}" if first is not None else "")
    report(name, figure, x == 0 and z == 0)

finish()
