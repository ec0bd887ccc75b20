import argparse
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# the specification's limit on the per-layer estimates
TOLERANCE = 0.05
# less wire than this on a layer is no basis for a per-um figure
MIN_LENGTH_UM = 500.0
MAX_SIGNAL_LAYER = {"tcb": "M7", "tcb_bank": "M6"}
FIRST_SIGNAL_LAYER = 2

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tcb", "tcb_bank"])
parser.add_argument("odb", help="a routed database")
parser.add_argument("--setrc", required=True, help="the flow's setRC.tcl, the estimates under test")
parser.add_argument("--rules", required=True, help="the kit's extraction rules")
parser.add_argument("--table", help="file for the per-layer figures and ratios")
args = parser.parse_args()

results = []


def report(item, figure, passed):
    results.append(bool(passed))
    print(f"{item:<42} {figure:<46} {'PASS' if passed else 'FAIL'}")


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else 0


for path in (args.odb, args.setrc, args.rules):
    if not os.path.isfile(path):
        report(f"input {os.path.basename(path)}", f"missing: {path}", False)
        sys.exit(1)

# estimates: kohm/um and fF/um a layer, kohm a cut
layer_rc = {}
via_r = {}
wire_rc = {}
for line in open(args.setrc):
    words = line.split()
    if words[:2] == ["set_layer_rc", "-layer"]:
        options = dict(zip(words[3::2], words[4::2]))
        layer_rc[words[2]] = (float(options["-resistance"]), float(options["-capacitance"]))
    elif words[:2] == ["set_layer_rc", "-via"]:
        via_r[words[2]] = float(words[4])
    elif words[:2] == ["set_wire_rc", "-signal"]:
        options = dict(zip(words[2::2], words[3::2]))
        wire_rc = {direction: (float(options[f"-{direction}_resistance"]), float(options[f"-{direction}_capacitance"]))
                   for direction in ("h", "v")}
signal_layers = [f"M{n}" for n in range(FIRST_SIGNAL_LAYER, layer_number(MAX_SIGNAL_LAYER[args.level]) + 1)]
missing = [layer for layer in signal_layers if layer not in layer_rc]
report("estimates read", f"{len(layer_rc)} layers, {len(via_r)} cuts, "
       f"missing {' '.join(missing) or 'none'}{'' if wire_rc else ', no set_wire_rc'}", not missing and wire_rc)
if missing or not wire_rc:
    sys.exit(1)

# Extraction with the flow's rules and corner, but one RC segment per wire
# shape and per cut, so that every segment's R and C belong to one layer.
# The net totals are those of the flow's merged extraction.
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"{args.level}: {args.odb}")
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {args.rules} -max_res 0 -no_merge_via_res")

# Per layer: centreline length, R and C of the segments. C is the ground
# capacitance plus every coupling capacitance counted in full, as the
# estimates count a neighbouring wire as a grounded one. The centreline is
# a shape's long side less its width, the router's default end extensions.
length = defaultdict(float)
resistance = defaultdict(float)
capacitance = defaultdict(float)
ground = defaultdict(float)
cuts = defaultdict(int)
loose = {"r": 0.0, "c": 0.0, "segments": 0}
routed = extracted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    wire = net.getWire()
    segments = list(net.getRSegs())
    extracted += bool(segments)
    for segment in segments:
        r = segment.getResistance(0) / 1e3
        c = segment.getCapacitance(0, 1.0)
        if segment.getShapeId() == 0:
            loose["r"] += r
            loose["c"] += c
            loose["segments"] += 1
            continue
        shape = odb.dbShape()
        wire.getShape(segment.getShapeId(), shape)
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            name = f"V{min(layer_number(via.getBottomLayer().getName()), layer_number(via.getTopLayer().getName()))}"
            cuts[name] += 1
        else:
            name = shape.getTechLayer().getName()
            length[name] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
            ground[name] += segment.getCapacitance(0, 0.0)
        resistance[name] += r
        capacitance[name] += c
report("every routed net extracted", f"{extracted} of {routed}", routed and extracted == routed)
if not extracted:
    sys.exit(1)

total_r = sum(resistance.values()) + loose["r"]
total_c = sum(capacitance.values()) + loose["c"]
report("R and C placed on a layer or cut", f"{loose['segments']} segments apart, "
       f"{100 * loose['c'] / total_c:.2f}% of C", loose["c"] <= 0.01 * total_c and loose["r"] <= 0.01 * total_r)

wire_layers = sorted(length, key=layer_number)
wire_total = sum(length.values())
print(f"routed wire {wire_total:.0f} um: " + ", ".join(f"{layer} {100 * length[layer] / wire_total:.1f}%"
                                                       for layer in wire_layers))
print(f"{'layer':<7}{'length um':>10}{'R est':>9}{'R ext':>9}{'R est/ext':>11}"
      f"{'C est':>9}{'C ext':>9}{'C ground':>10}{'C est/ext':>11}")
rows = []
for layer in signal_layers:
    if length[layer] < MIN_LENGTH_UM:
        report(f"{layer} R and C", f"{length[layer]:.0f} um of wire, too little to judge", False)
        continue
    r_est, c_est = layer_rc[layer]
    r_ext = resistance[layer] / length[layer]
    c_ext = capacitance[layer] / length[layer]
    c_ground = ground[layer] / length[layer]
    rows.append((layer, length[layer], r_est, r_ext, c_est, c_ext, c_ground))
    print(f"{layer:<7}{length[layer]:10.0f}{1e3 * r_est:9.2f}{1e3 * r_ext:9.2f}{r_est / r_ext:11.4f}"
          f"{c_est:9.4f}{c_ext:9.4f}{c_ground:10.4f}{c_est / c_ext:11.4f}")
print("R in ohm/um, C in fF/um of routed centreline")

for layer, _, r_est, r_ext, c_est, c_ext, _ in rows:
    report(f"{layer} R estimate against extraction", f"{100 * (r_est / r_ext - 1):+.2f}% "
           f"({1e3 * r_est:.2f} against {1e3 * r_ext:.2f} ohm/um)", abs(r_est / r_ext - 1) <= TOLERANCE)
    report(f"{layer} C estimate against extraction", f"{100 * (c_est / c_ext - 1):+.2f}% "
           f"({c_est:.4f} against {c_ext:.4f} fF/um)", abs(c_est / c_ext - 1) <= TOLERANCE)

for via in sorted(cuts, key=layer_number):
    print(f"{via}: {cuts[via]} cuts, {1e3 * resistance[via] / cuts[via]:.2f} ohm a cut extracted, "
          f"{1e3 * via_r.get(via, float('nan')):.2f} estimated, no capacitance extracted")

# whole design at the per-layer estimates, over the same wire and cuts
r_wire = sum(length[layer] * layer_rc[layer][0] for layer in wire_layers if layer in layer_rc)
r_cuts = sum(count * via_r.get(via, 0.0) for via, count in cuts.items())
c_wire = sum(length[layer] * layer_rc[layer][1] for layer in wire_layers if layer in layer_rc)
print(f"design R: estimate {r_wire + r_cuts:.1f} kohm ({r_cuts:.1f} in cuts), extracted {total_r:.1f} kohm, "
      f"{100 * ((r_wire + r_cuts) / total_r - 1):+.2f}%")
print(f"design C: estimate {c_wire / 1e3:.3f} pF, extracted {total_c / 1e3:.3f} pF "
      f"({sum(ground.values()) / 1e3:.3f} pF of it to ground), {100 * (c_wire / total_c - 1):+.2f}%")

# the placement estimate against the routed mix of layers in each direction
for direction, wanted in (("h", "HORIZONTAL"), ("v", "VERTICAL")):
    chosen = [row for row in rows if block.getTech().findLayer(row[0]).getDirection() == wanted]
    run = sum(row[1] for row in chosen)
    if not run:
        continue
    r_mix = sum(row[1] * row[3] for row in chosen) / run
    c_mix = sum(row[1] * row[5] for row in chosen) / run
    r_est, c_est = wire_rc[direction]
    print(f"placement, {wanted.lower()} ({' '.join(row[0] for row in chosen)}): "
          f"R {1e3 * r_est:.2f} against {1e3 * r_mix:.2f} ohm/um ({100 * (r_est / r_mix - 1):+.2f}%), "
          f"C {c_est:.4f} against {c_mix:.4f} fF/um ({100 * (c_est / c_mix - 1):+.2f}%)")

if args.table:
    with open(args.table, "w") as table:
        table.write("layer length_um r_estimate r_extracted r_ratio c_estimate c_extracted c_ground c_ratio\n")
        for layer, run, r_est, r_ext, c_est, c_ext, c_ground in rows:
            table.write(f"{layer} {run:.0f} {1e3 * r_est:.3f} {1e3 * r_ext:.3f} {r_est / r_ext:.4f} "
                        f"{c_est:.5f} {c_ext:.5f} {c_ground:.5f} {c_est / c_ext:.4f}\n")
    print(f"figures written to {args.table}")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
