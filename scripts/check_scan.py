import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from kit_cells import write_models

ROOT = Path(__file__).resolve().parent.parent

# the plan's chains: top chains 0 to 2 on core_clk and 3 on reg_clk, then
# the two chains of each bank
EXPECTED_CLOCKS = {
    "tcb_bank": ["core_clk"] * 2,
    "tcb": ["core_clk"] * 3 + ["reg_clk"] + ["core_clk"] * 8,
}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync\.meta\b")
RESET_SYNCHRONIZER = re.compile(r"reset_sync\.")
SRAM_MODELS = [ROOT / "sim/fakeram_256x128.sv", ROOT / "sim/fakeram7_128x64.sv"]

# cycles of random pattern, shifted in first and compared as it comes out
PATTERN = 256
TIMEOUT = 600

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(EXPECTED_CLOCKS))
parser.add_argument("database", help="stitched database of the level")
parser.add_argument("--bank-database", help="the bank's database, for the top's four banks")
parser.add_argument("--work", help="scratch folder, by default build/dft/scan_LEVEL")
parser.add_argument("--jobs", type=int, default=4, help="chains simulated at once")
parser.add_argument("--swap-si", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                    help="swap the scan inputs of two flops of a chain in the simulated netlist")
args = parser.parse_args()
if args.level == "tcb" and not args.bank_database:
    parser.error("the top needs --bank-database")

work = Path(args.work or ROOT / "build/dft" / f"scan_{args.level}").resolve()
work.mkdir(parents=True, exist_ok=True)
results = []


def report(item, figure, passed):
    results.append(passed)
    print(f"{item:<36} {figure:<72} {'PASS' if passed else 'FAIL'}", flush=True)


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


class ToolError(Exception):
    pass


def run(command, log, **options):
    start = time.time()
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ToolError(f"{command[0]}: {error}")
    if done.returncode != 0:
        raise ToolError(f"{command[0]} exit {done.returncode}, see {log}")
    return time.time() - start


def openroad(script, log, **environment):
    return run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / script)], log,
               env=dict(os.environ, **{name: str(value) for name, value in environment.items()}))


def read_table(path):
    table = {"flops": None, "chains": {}, "unchained": [], "block_clocks": {}, "aliases": [], "lockups": None,
             "done": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "done":
            table["done"] = True
        elif kind == "flops":
            table["flops"] = int(fields[1])
        elif kind == "lockups":
            table["lockups"] = int(fields[1])
        elif kind == "unchained":
            table["unchained"].append(fields[1])
        elif kind == "alias":
            table["aliases"].append(f"{fields[1]} driven by {fields[2] or 'nothing'}")
        elif kind == "block_clock":
            table["block_clocks"][(fields[1], fields[2])] = fields[3]
        elif kind in ("flop", "block", "end", "broken"):
            chain = table["chains"].setdefault(int(fields[1]), {"stops": [], "end": None, "broken": None})
            if kind == "broken":
                chain["broken"] = fields[2]
            elif kind == "end":
                chain["end"] = (fields[3], int(fields[2]))
            else:
                chain["stops"].append((kind, int(fields[2]), fields[3:]))
        else:
            raise ToolError(f"{path}: cannot read the line '{line}'")
    if not table["done"] or table["flops"] is None or table["lockups"] is None:
        raise ToolError(f"{path} is incomplete")
    return table


def unescape(name):
    return name.replace("\\", "")


# chains in the databases
try:
    for database in filter(None, (args.database, args.bank_database)):
        if not Path(database).is_file():
            raise ToolError(f"{database} missing")
    table_path = work / f"{args.level}.chains"
    openroad("check_scan_chains.tcl", work / f"{args.level}_chains.log",
             SCAN_DATABASE=Path(args.database).resolve(), SCAN_TABLE=table_path)
    table = read_table(table_path)
    bank = None
    if args.level == "tcb":
        openroad("check_scan_chains.tcl", work / "tcb_bank_chains.log",
                 SCAN_DATABASE=Path(args.bank_database).resolve(), SCAN_TABLE=work / "tcb_bank.chains")
        bank = read_table(work / "tcb_bank.chains")
except ToolError as error:
    report("chains in the database", str(error)[:72], False)
    finish()
print(f"{args.level}: {args.database}" + (f", banks {args.bank_database}" if bank else ""))
print(f"lockup latches passed on the chains: {table['lockups']}" + (f", in the bank {bank['lockups']}" if bank else ""))

# Chains of the level, with the banks' chains spliced in where a top chain
# passes through a bank. A flop is (name, clock, inverters before it).
chains = {}
for index, chain in sorted(table["chains"].items()):
    flops, broken = [], chain["broken"]
    for kind, inversions, fields in chain["stops"]:
        if kind == "flop":
            flops.append((unescape(fields[0]), fields[1], inversions))
            continue
        inst, bank_chain, master = fields[0], int(fields[1]), fields[2]
        inner = bank["chains"].get(bank_chain) if bank and master == "tcb_bank" else None
        if inner is None or inner["broken"] or inner["end"] is None \
                or inner["end"][0] != f"scan_out[{bank_chain}]":
            broken = f"through {inst} chain {bank_chain}, which is not stitched"
            break
        carried = inversions
        for _, inner_inversions, (name, clock) in inner["stops"]:
            flops.append((f"{unescape(inst)}/{unescape(name)}",
                          table["block_clocks"].get((inst, clock), f"{inst}/{clock}"),
                          inner_inversions + carried))
            carried = 0
        if chain["end"]:
            chain["end"] = (chain["end"][0], chain["end"][1] + inner["end"][1])
    chains[index] = {"flops": flops, "end": chain["end"], "broken": broken}

# structure, from the database
expected_clocks = EXPECTED_CLOCKS[args.level]
report("chains", f"{len(chains)} scan_in ports, {len(expected_clocks)} in the plan",
       sorted(chains) == list(range(len(expected_clocks))))
shapes = {}
for index, chain in chains.items():
    flops = chain["flops"]
    inverters = sum(flop[2] for flop in flops) + (chain["end"][1] if chain["end"] else 0)
    ending = chain["end"][0] if chain["end"] else None
    stitched = not chain["broken"] and ending == f"scan_out[{index}]" and bool(flops)
    if chain["broken"]:
        figure = f"broken after {len(flops)} flops: {chain['broken']}"
    else:
        figure = f"scan_in[{index}] to {ending}, {len(flops)} flops, {inverters} inverters"
    report(f"chain {index} stitched", figure, stitched)
    if stitched:
        shapes[index] = (len(flops), (len(flops) + inverters) % 2)

    clocks = sorted({flop[1] for flop in flops})
    expected = expected_clocks[index] if index < len(expected_clocks) else "none"
    report(f"chain {index} one clock", f"{' '.join(clocks) or 'no flops'} (plan {expected})",
           clocks == [expected])

    last = flops[-1][0] if flops else "none"
    report(f"chain {index} last flop", last[-72:], bool(flops) and not SYNCHRONIZER_FIRST_STAGE.search(last))

total = table["flops"]
unchained = list(table["unchained"])
if bank:
    passes = [stop for chain in table["chains"].values() for stop in chain["stops"] if stop[0] == "block"]
    instances = {stop[2][0] for stop in passes}
    total += len(instances) * bank["flops"]
    unchained += [f"bank {name}" for name in bank["unchained"]]
    report("bank chains", f"{len(passes)} passes through {len(instances)} banks",
           len(instances) == 4 and len(passes) == 8)
on_chain = sum(len(chain["flops"]) for chain in chains.values())
report("scan flops on a chain", f"{on_chain} of {total}, {len(unchained)} off", on_chain == total and not unchained)
aliases = table["aliases"] + [f"tcb_bank {alias}" for alias in (bank["aliases"] if bank else [])]
report("no other net named as a port", f"{len(aliases)} nets", not aliases)
for alias in aliases:
    print(f"  {alias}")
resets = [flop[0] for chain in chains.values() for flop in chain["flops"] if RESET_SYNCHRONIZER.search(flop[0])]
report("reset synchronizers off the chains", f"{len(resets)} on a chain", not resets)

# Each chain is simulated on its own, in a netlist of only the cells that
# its scan output depends on, because Icarus takes about 2 us a flop and
# cycle with the kit's models.
cells = work / "asap7_cells.v"
models = [cells, *SRAM_MODELS]
try:
    write_models(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell", cells)
    if bank:
        openroad("check_scan_netlist.tcl", work / "tcb_bank_netlist.log",
                 SCAN_DATABASE=Path(args.bank_database).resolve(), SCAN_NETLIST=work / "tcb_bank.v", SCAN_OUTPUTS="all")
        models.append(work / "tcb_bank.v")
except (OSError, ValueError, ToolError) as error:
    report("models and bank netlist", str(error)[:72], False)
    finish()
longest = max((shape[0] for shape in shapes.values()), default=total)
chain_count = len(expected_clocks)


def swap_scan_inputs(netlist, chain, first, second):
    text = netlist.read_text()
    stops = [stop for stop in table["chains"][chain]["stops"] if stop[0] == "flop"]
    connections = []
    for position in (first, second):
        name = unescape(stops[position][2][0])
        token = r"(?<=\s)" + re.escape(f"\\{name} " if re.search(r"\W", name) else f"{name} ")
        match = re.search(token + r"\s*\(.*?\.SI\(([^()]*)\)", text, re.DOTALL)
        connections.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(connections)
    netlist.write_text(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])


# harness: clocks from the shift clock, resets inactive, test inputs high,
# every other input low
def write_harness(netlist, path):
    header = re.search(rf"^module {args.level}\b.*?;(.*?)^\s*(wire|[A-Za-z]\w*_ASAP7|endmodule)",
                       netlist.read_text(), re.DOTALL | re.MULTILINE).group(1)
    connections = []
    for direction, _, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if name in ("scan_in", "scan_out"):
                value = name
            elif direction == "output":
                value = ""
            elif name.endswith("_clk"):
                value = "clock"
            elif name.endswith("_rst_n") or name in ("scan_en", "test_mode"):
                value = "1'b1"
            else:
                value = "'0"
            connections.append(f"    .{name}({value})")
    path.write_text(
        f"module scan_harness (\n  input clock,\n  input [{chain_count - 1}:0] scan_in,\n"
        f"  output [{chain_count - 1}:0] scan_out\n);\n\n  {args.level} dut (\n"
        + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def simulate(index):
    folder = work / f"chain_{index}"
    folder.mkdir(exist_ok=True)
    netlist = folder / f"{args.level}.v"
    trace = folder / "scan_trace.txt"
    trace.unlink(missing_ok=True)
    cycles = shapes.get(index, (longest, 0))[0] + PATTERN
    try:
        openroad("check_scan_netlist.tcl", folder / "netlist.log", SCAN_DATABASE=Path(args.database).resolve(),
                 SCAN_NETLIST=netlist, SCAN_OUTPUTS=index)
        if args.swap_si and args.swap_si[0] == index:
            swap_scan_inputs(netlist, *args.swap_si)
        write_harness(netlist, folder / "scan_harness.v")
        binary = folder / "check_scan.vvp"
        run(["iverilog", "-g2012", "-s", "check_scan", "-o", str(binary), f"-Pcheck_scan.CHAINS={chain_count}",
             f"-Pcheck_scan.CYCLES={cycles}", f"-Pcheck_scan.PATTERN={PATTERN}",
             str(ROOT / "scripts/check_scan.sv"), str(folder / "scan_harness.v"), str(netlist), *map(str, models)],
            folder / "compile.log")
        run(["vvp", "-n", str(binary)], folder / "simulation.log", cwd=folder)
    except (ToolError, AttributeError, IndexError, KeyError) as error:
        return None, f"{type(error).__name__}: {error}"
    lines = trace.read_text().splitlines() if trace.exists() else []
    if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        return None, f"{len(lines)} trace lines for {cycles} cycles"
    bits = [(line.split()[0][chain_count - 1 - index], int(line.split()[1][chain_count - 1 - index]))
            for line in lines[:-1]]
    return bits, None


def measured_length(bits):
    """The delay and polarity after which the chain gives its input back, if any."""
    for delay in range(len(bits) - PATTERN // 2):
        if bits[delay][0] not in "01":
            continue
        polarity = int(bits[delay][0]) ^ bits[0][1]
        if all(bits[cycle][0] in "01" and int(bits[cycle][0]) ^ polarity == bits[cycle - delay][1]
               for cycle in range(delay, len(bits))):
            return delay, polarity
    return None, None


def polarity_name(polarity):
    return "inverting" if polarity else "true"


start = time.time()
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    simulations = dict(zip(sorted(chains), pool.map(simulate, sorted(chains))))
print(f"shift at 10 ns, {len(chains)} chains simulated in {time.time() - start:.0f} s")

for index in sorted(chains):
    bits, note = simulations[index]
    if bits is None:
        report(f"chain {index} shift", note[:72], False)
        continue
    found, found_polarity = measured_length(bits)
    shifted = f"shifted {found} {polarity_name(found_polarity)}" if found is not None else "no delay fits"
    if index not in shapes:
        report(f"chain {index} shift", f"not stitched in the database, {shifted}", False)
        continue
    length, polarity = shapes[index]
    wrong = unknown = 0
    for cycle in range(length, len(bits)):
        if bits[cycle][0] not in "01":
            unknown += 1
        elif int(bits[cycle][0]) ^ polarity != bits[cycle - length][1]:
            wrong += 1
    figure = f"expected {length} {polarity_name(polarity)}, {shifted}, {wrong} wrong, {unknown} X in {len(bits) - length}"
    report(f"chain {index} shift", figure, wrong == 0 and unknown == 0 and found == length)

finish()
