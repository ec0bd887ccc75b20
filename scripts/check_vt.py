import argparse
import os
import re
import sys
from collections import Counter

import odb

# the specification's leakage budget
SLVT_MAX_SHARE = 28.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
HARDENED = ("tcb_bank",)

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="+", help="one database per level; a level placed inside another is counted in it")
parser.add_argument("--force-slvt", type=float, metavar="SHARE",
                    help="give this share of each level's logic cells their SLVT twin before counting")
args = parser.parse_args()

results = []


def report(item, figure, passed):
    results.append(bool(passed))
    print(f"{item:<50} {figure:<44} {'PASS' if passed else 'FAIL'}")


def is_physical(master):
    return master.getName().startswith(PHYSICAL_PREFIXES) or master.getType() in PHYSICAL_TYPES


def shares(counts):
    total = sum(counts[flavour] for flavour in FLAVOURS.values())
    return total, {flavour: 100 * counts[flavour] / total if total else 0.0 for flavour in FLAVOURS.values()}


levels = {}
for path in args.odb:
    if not os.path.isfile(path):
        report(f"database {path}", "missing", False)
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    levels[block.getName()] = (path, db, block)

# fault injection, to show that the check fails on a bad database
if args.force_slvt:
    for path, db, block in levels.values():
        logic = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
        wanted = int(args.force_slvt * len(logic))
        swapped = 0
        for inst in logic:
            if swapped >= wanted:
                break
            match = CELL_NAME.match(inst.getMaster().getName())
            if not match or match.group(2) == "SL":
                continue
            twin = db.findMaster(f"{match.group(1)}_ASAP7_75t_SL")
            if twin and inst.swapMaster(twin):
                swapped += 1
        print(f"{block.getName()}: {swapped} cells forced to SLVT")

counts = {}
macros = {}
for name, (path, db, block) in levels.items():
    print(f"{name}: {path}")
    flavours = Counter()
    unknown = Counter()
    physical = 0
    macros[name] = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[name][master.getName()] += 1
            continue
        if is_physical(master):
            physical += 1
            continue
        match = CELL_NAME.match(master.getName())
        if match:
            flavours[FLAVOURS[match.group(2)]] += 1
        else:
            unknown[master.getName()] += 1
    counts[name] = flavours
    total, share = shares(flavours)
    macro_list = ", ".join(f"{count} {master}" for master, count in sorted(macros[name].items())) or "none"
    print(f"  counted {total} logic cells, left out {physical} taps, fillers and decaps and {macro_list}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:<5} {flavours[flavour]:>7} {share[flavour]:6.2f}%")
    report(f"{name} cells with a known threshold flavour",
           f"{sum(unknown.values())} other ({', '.join(sorted(unknown)[:3]) or 'none'})", not unknown)
    report(f"{name} SLVT share", f"{share['SLVT']:.2f}% of {total} (limit {SLVT_MAX_SHARE:g}%)",
           total > 0 and share["SLVT"] <= SLVT_MAX_SHARE)

# whole hierarchy: each hardened level counted once per instance
for name in levels:
    children = macros[name]
    hardened = [master for master in children if master in levels]
    missing = [master for master in children if master in HARDENED and master not in levels]
    if not hardened and not missing:
        continue
    whole = Counter(counts[name])
    for master in hardened:
        for flavour, count in counts[master].items():
            whole[flavour] += children[master] * count
    total, share = shares(whole)
    parts = " + ".join([name] + [f"{children[master]} x {master}" for master in hardened])
    print(f"{parts}: {total} logic cells, "
          + ", ".join(f"{flavour} {share[flavour]:.2f}%" for flavour in FLAVOURS.values()))
    report(f"{name} hierarchy, every hardened level given", f"{len(missing)} missing {' '.join(missing)}",
           not missing)
    report(f"{name} hierarchy SLVT share", f"{share['SLVT']:.2f}% of {total} (limit {SLVT_MAX_SHARE:g}%)",
           not missing and share["SLVT"] <= SLVT_MAX_SHARE)

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
