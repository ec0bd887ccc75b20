#!/usr/bin/env python3
"""Setup and hold of the top and its banks linked flat, one sta session for each mode and corner."""

import argparse
import concurrent.futures
import math
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CATEGORIES = ("inside_bank", "top_to_bank", "bank_to_top", "top", "other")


class Verdict:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, detail):
        self.failed |= not passed
        print(f"{name}: {detail} {'PASS' if passed else 'FAIL'}", flush=True)


def missing_inputs(verdict, files):
    missing = False
    for label, path in files:
        if not pathlib.Path(path).is_file():
            verdict.item(f"input {label}", False, f"{path} is missing")
            missing = True
    return missing


def run_session(script, environment, log, timeout, tool="sta"):
    """Runs one session and returns its fact lines, or an error text."""
    command = [tool, "-no_init", "-no_splash", "-exit", str(script)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s, see {log}"
    except OSError as error:
        return None, f"{tool} could not start: {error}"
    facts = [line.split()[1:] for line in open(log) if line.startswith("fact ")]
    if result.returncode != 0:
        return facts, f"{tool} exited with {result.returncode}, see {log}"
    if ["done"] not in facts:
        return facts, f"the session stopped early, see {log}"
    return facts, None


def judge_link(verdict, label, facts, bank_design, top_spef):
    """Link and parasitics items, shared with the clock tree check."""
    linked = [fact for fact in facts if fact[0] == "linked"]
    blocks = [fact for fact in facts if fact[0] == "block" and fact[2] == bank_design]
    verdict.item(f"{label} link", bool(linked), "top linked" if linked else "the top did not link")
    if not blocks:
        verdict.item(f"{label} banks", False, f"no instance of {bank_design}")
    for _, name, _, cells in blocks:
        verdict.item(f"{label} bank {name}", int(cells) > 0, f"{cells} cells from the bank netlist")
    boxes = [fact for fact in facts if fact[0] == "blackbox"]
    unlinked = [fact for fact in boxes if int(fact[2]) > 0]
    physical = sum(int(fact[3]) for fact in boxes if int(fact[2]) == 0)
    if unlinked:
        for _, reference, pins, count, example in unlinked:
            verdict.item(f"{label} unlinked {reference}", False, f"{count} instances with {pins} pins, e.g. {example}")
    else:
        verdict.item(f"{label} unlinked", True, f"none; {physical} physical cells without a view")
    warnings = [fact for fact in facts if fact[0] == "spef_warnings"]
    if not warnings:
        verdict.item(f"{label} parasitics", False, "no report from the SPEF reader")
    else:
        count, *first = warnings[0][1:]
        verdict.item(f"{label} parasitics read", count == "0", f"{count} warnings {' '.join(first)}".strip())
    constrained = [fact for fact in facts if fact[0] == "constrained"]
    if constrained:
        count, *first = constrained[0][1:]
        verdict.item(f"{label} constraints", count == "0", f"{count} warnings {' '.join(first)}".strip())
    annotation = {}
    for fact in facts:
        if fact[0] == "parasitics":
            _, scope, kind, count, example = fact
            annotation.setdefault(scope, {})[kind] = (int(count), example)
    for scope, kinds in annotation.items():
        unannotated, example = kinds.get("unannotated", (0, "-"))
        partial, partial_example = kinds.get("partial", (0, "-"))
        shown = example if unannotated else partial_example
        detail = f"{unannotated} nets unannotated, {partial} partly" + (f", e.g. {shown}" if shown != "-" else "")
        verdict.item(f"{label} parasitics {scope}", unannotated == 0 and partial == 0, detail)
    if len(annotation) != len(blocks) + bool(top_spef):
        verdict.item(f"{label} parasitics", False, "the annotation report was not read for every level")


def judge_timing(verdict, label, facts):
    worst = {fact[1]: fact[2:] for fact in facts if fact[0] == "worst"}
    for side, word in (("max", "setup"), ("min", "hold")):
        if side not in worst:
            verdict.item(f"{label} {word}", False, "no slack was reported")
            continue
        slack, total = map(float, worst[side])
        if not math.isfinite(slack):
            verdict.item(f"{label} {word}", False, "no path is timed")
            continue
        verdict.item(f"{label} {word}", slack >= 0, f"WNS {slack:.1f} ps, TNS {total:.1f} ps")
    summary = {}
    for fact in facts:
        if fact[0] == "group":
            _, category, group, side, slack, total, count = fact
            entry = summary.setdefault((category, side), [None, 0.0, 0, []])
            if slack != "none":
                entry[0] = float(slack) if entry[0] is None else min(entry[0], float(slack))
            entry[1] += float(total)
            entry[2] += int(count)
            entry[3].append(group)
    if all(entry[0] is None for entry in summary.values()):
        verdict.item(f"{label} paths", False, "no path is timed in any group")
    for category in CATEGORIES:
        for side, word in (("max", "setup"), ("min", "hold")):
            if (category, side) not in summary:
                verdict.item(f"{label} {word} {category}", True, "no paths")
                continue
            slack, total, count, groups = summary[(category, side)]
            if slack is None:
                verdict.item(f"{label} {word} {category}", True, "no paths")
                continue
            verdict.item(f"{label} {word} {category}", slack >= 0,
                         f"WNS {slack:.1f} ps, TNS {total:.1f} ps, {count} endpoints fail ({' '.join(groups)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/tcb/results/6_final.v")
    parser.add_argument("--top-spef", default="build/tcb/results/6_final.spef",
                        help="an empty value reads none, which fails")
    parser.add_argument("--bank-netlist", default="build/tcb_bank/results/6_final.v")
    parser.add_argument("--bank-spef", default="build/tcb_bank/results/6_final.spef")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default="build/sta/flat")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    arguments = parser.parse_args()

    verdict = Verdict()
    platform = ROOT / arguments.platform
    macro_libs = [platform / "lib/NLDM/fakeram_256x128.lib", platform / "lib/NLDM/fakeram7_128x64.lib"]
    inputs = [("top netlist", ROOT / arguments.top_netlist), ("bank netlist", ROOT / arguments.bank_netlist),
              ("bank parasitics", ROOT / arguments.bank_spef), ("platform", platform / "platform.tcl")]
    inputs += [(f"{mode} constraints", ROOT / f"constraints/tcb_{mode}.sdc") for mode in arguments.modes]
    inputs += [("SRAM view", path) for path in macro_libs]
    if arguments.top_spef:
        inputs.append(("top parasitics", ROOT / arguments.top_spef))
    else:
        verdict.item("input top parasitics", False, "none given, so the top is timed without wires")
    if missing_inputs(verdict, inputs):
        return 1

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(len(arguments.modes) * len(arguments.corners)) as pool:
        for mode in arguments.modes:
            for corner in arguments.corners:
                label = f"{mode}/{corner}"
                environment = {
                    "PLATFORM_DIR": str(platform),
                    "LEVEL": "top",
                    "FLAT_CORNER": corner,
                    "MACRO_LIBS": " ".join(map(str, macro_libs)),
                    "TOP_DESIGN": "tcb",
                    "BANK_DESIGN": "tcb_bank",
                    "TOP_NETLIST": str(ROOT / arguments.top_netlist),
                    "TOP_SPEF": str(ROOT / arguments.top_spef) if arguments.top_spef else "",
                    "BANK_NETLIST": str(ROOT / arguments.bank_netlist),
                    "BANK_SPEF": str(ROOT / arguments.bank_spef),
                    "FLAT_SDC": str(ROOT / f"constraints/tcb_{mode}.sdc"),
                    "FLAT_REPORTS": str(out / f"{mode}_{corner}"),
                }
                log = out / f"{mode}_{corner}.log"
                sessions[label] = pool.submit(run_session, ROOT / "scripts/flat_timing.tcl", environment, log,
                                              arguments.timeout)

    for label, session in sessions.items():
        facts, error = session.result()
        if facts is None:
            verdict.item(f"{label} session", False, error)
            continue
        try:
            judge_link(verdict, label, facts, "tcb_bank", arguments.top_spef)
            if error:
                verdict.item(f"{label} session", False, error)
                continue
            judge_timing(verdict, label, facts)
        except (ValueError, IndexError) as problem:
            verdict.item(f"{label} facts", False, f"a line of the session could not be read ({problem})")
            continue
        print(f"{label} reports: {out / label.replace('/', '_')}/", flush=True)

    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
