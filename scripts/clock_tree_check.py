#!/usr/bin/env python3
"""core_clk insertion delay and skew over every sink, flat across the levels or on one level's database."""

import argparse
import math
import pathlib
import statistics
import sys

from flat_timing import ROOT, Verdict, judge_link, missing_inputs, run_session

INSERTION_PS = 595
SKEW_PS = 100
PIN_PS = 340
INSIDE_PS = 200


def number(text):
    value = float(text)
    return value if math.isfinite(value) else None


def spread(verdict, name, arrivals, limit):
    early = min(arrivals, key=arrivals.get)
    late = max(arrivals, key=arrivals.get)
    skew = arrivals[late] - arrivals[early]
    verdict.item(name, skew <= limit,
                 f"{skew:.1f} ps (limit {limit}), {arrivals[early]:.1f} at {early} to {arrivals[late]:.1f} at {late}")


def judge(verdict, facts, bank_design, out):
    design = next((fact[1] for fact in facts if fact[0] == "design"), None)
    wires = next((fact[1:] for fact in facts if fact[0] == "wires"), ["unknown"])
    print(f"{design}: wires {' '.join(wires)}", flush=True)

    arrivals, kinds, unreached = {}, {}, []
    for fact in facts:
        if fact[0] == "sink":
            _, pin, kind, early, late = fact
            early, late = number(early), number(late)
            if early is None or late is None:
                unreached.append(pin)
                continue
            # midway between early and late, which takes the symmetric derate out
            arrivals[pin] = (early + late) / 2
            kinds[pin] = kind
    falling = next((int(fact[1]) for fact in facts if fact[0] == "falling"), None)
    lockups = next((int(fact[1]) for fact in facts if fact[0] == "lockups"), None)
    unclocked = next((int(fact[1]) for fact in facts if fact[0] == "unclocked"), None)
    memories = sum(kind == "memory" for kind in kinds.values())
    detail = f"{len(arrivals)} reached ({len(arrivals) - memories} flops, {memories} SRAM clock pins)"
    detail += f", {len(unreached)} unreached" + (f" (e.g. {unreached[0]})" if unreached else "")
    detail += f", {falling} on the falling edge, {unclocked} registers on no clock"
    detail += f", {lockups} scan lockup latches (falling edge, not counted)"
    verdict.item("sinks", bool(arrivals) and not unreached and falling == 0 and lockups is not None
                 and unclocked == 0, detail)
    if not arrivals:
        return

    with open(out / "sinks.txt", "w") as table:
        for pin in sorted(arrivals, key=arrivals.get):
            table.write(f"{arrivals[pin]:9.1f} {kinds[pin]:6} {pin}\n")

    pins = {}
    for fact in facts:
        if fact[0] in ("pin", "source"):
            name = fact[1]
            if len(fact) < 5:
                verdict.item(f"{name} clock pin", False, "no arrival at the pin or its loads")
                continue
            early, late = number(fact[2]), number(fact[3])
            if early is None or late is None:
                verdict.item(f"{name} clock pin", False, f"the clock does not reach {fact[4]}")
                continue
            pins[(fact[0], name)] = ((early + late) / 2, fact[4])

    if design == bank_design:
        # one partition alone, from the loads of its own clock port
        source = next((key for key in pins if key[0] == "source"), None)
        if source is None:
            verdict.item("clock port", False, "the clock port was not found")
            return
        arrival, load = pins[source]
        late = max(arrivals, key=arrivals.get)
        inside = arrivals[late] - arrival
        verdict.item("insertion inside the bank", inside <= INSIDE_PS,
                     f"{inside:.1f} ps from {load} at {arrival:.1f} to {late} (limit {INSIDE_PS})")
        spread(verdict, "skew", arrivals, SKEW_PS)
        return

    pins = {name: value for (kind, name), value in pins.items() if kind == "pin"}

    scopes = {}
    for pin, arrival in arrivals.items():
        scope = next((block for block in pins if pin.startswith(f"{block}/")), "top")
        scopes.setdefault(scope, {})[pin] = arrival
    late = max(arrivals, key=arrivals.get)
    verdict.item("insertion", arrivals[late] <= INSERTION_PS,
                 f"{arrivals[late]:.1f} ps at {late}, mean {statistics.mean(arrivals.values()):.1f} (limit {INSERTION_PS})")
    spread(verdict, "skew over every sink", arrivals, SKEW_PS)
    if len(scopes) > 1:
        for scope, members in sorted(scopes.items()):
            spread(verdict, f"skew {scope}", members, SKEW_PS)
    for block, (arrival, load) in sorted(pins.items()):
        verdict.item(f"{block} clock pin", arrival <= PIN_PS, f"{arrival:.1f} ps at {load} (limit {PIN_PS})")
        if block in scopes:
            inside = max(scopes[block].values()) - arrival
            verdict.item(f"{block} inside", inside <= INSIDE_PS, f"{inside:.1f} ps after the pin (limit {INSIDE_PS})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="one level's database, in place of the flat link")
    parser.add_argument("--design", default="tcb_bank", help="the database's design")
    parser.add_argument("--top-netlist", default="build/tcb/results/6_final.v")
    parser.add_argument("--top-spef", default="build/tcb/results/6_final.spef")
    parser.add_argument("--bank-netlist", default="build/tcb_bank/results/6_final.v")
    parser.add_argument("--bank-spef", default="build/tcb_bank/results/6_final.spef")
    parser.add_argument("--bank-view", default="build/tcb_bank/views/tcb_bank_slow.lib",
                        help="the bank's Liberty view, for the top's database")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--out", default="build/sta/clock")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    verdict = Verdict()
    platform = ROOT / arguments.platform
    macro_libs = [platform / "lib/NLDM/fakeram_256x128.lib", platform / "lib/NLDM/fakeram7_128x64.lib"]
    environment = {
        "PLATFORM_DIR": str(platform),
        "FLAT_CORNER": "slow",
        "CLOCK_NAME": "core_clk",
        "BANK_DESIGN": "tcb_bank",
    }
    inputs = [("platform", platform / "platform.tcl")] + [("SRAM view", path) for path in macro_libs]
    if arguments.db:
        level = "partition" if arguments.design == "tcb_bank" else "top"
        if level == "top":
            macro_libs.append(ROOT / arguments.bank_view)
        sdc = ROOT / f"constraints/{arguments.design}_func.sdc"
        inputs += [("database", ROOT / arguments.db), ("constraints", sdc), ("bank view", ROOT / arguments.bank_view)]
        inputs = inputs[:-1] if level == "partition" else inputs
        environment.update(LEVEL=level, CLOCK_DB=str(ROOT / arguments.db), FLAT_SDC=str(sdc))
        label, tool = pathlib.Path(arguments.db).stem, "openroad"
    else:
        sdc = ROOT / "constraints/tcb_func.sdc"
        inputs += [("top netlist", ROOT / arguments.top_netlist), ("bank netlist", ROOT / arguments.bank_netlist),
                   ("bank parasitics", ROOT / arguments.bank_spef), ("constraints", sdc)]
        if arguments.top_spef:
            inputs.append(("top parasitics", ROOT / arguments.top_spef))
        else:
            verdict.item("input top parasitics", False, "none given, so the top's tree is timed without wires")
        environment.update(LEVEL="top", TOP_DESIGN="tcb", FLAT_SDC=str(sdc),
                           TOP_NETLIST=str(ROOT / arguments.top_netlist),
                           TOP_SPEF=str(ROOT / arguments.top_spef) if arguments.top_spef else "",
                           BANK_NETLIST=str(ROOT / arguments.bank_netlist), BANK_SPEF=str(ROOT / arguments.bank_spef))
        label, tool = "flat", "sta"
    environment["MACRO_LIBS"] = " ".join(map(str, macro_libs))
    if missing_inputs(verdict, inputs):
        return 1

    out = ROOT / arguments.out / label
    out.mkdir(parents=True, exist_ok=True)
    facts, error = run_session(ROOT / "scripts/clock_tree_check.tcl", environment, out / "session.log",
                               arguments.timeout, tool)
    try:
        if facts is not None and not arguments.db:
            judge_link(verdict, label, facts, "tcb_bank", arguments.top_spef)
        if error:
            verdict.item("session", False, error)
        else:
            judge(verdict, facts, "tcb_bank", out)
    except (ValueError, IndexError, TypeError) as problem:
        verdict.item("facts", False, f"a line of the session could not be read ({problem})")
    print(f"sink arrivals: {out / 'sinks.txt'}", flush=True)
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
