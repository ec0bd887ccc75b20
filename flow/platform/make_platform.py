#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from pathlib import Path

KIT_NAME = "asap7"
LAYERS = [f"M{n}" for n in range(1, 10)]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5"]
CLOCK_LAYER = "M5"

# Partitions route up to M6 and carry their supply pins there, for the top
# to join from M7. The top routes up to M7; M8 and M9 carry power only.
LEVELS = {"partition": {"top_layer": "M6", "supply_pins": "M6"},
          "top": {"top_layer": "M7", "supply_pins": "M9"}}

# Probability that a neighbouring track, or a crossing layer, holds a wire.
# 0.4 reproduces the kit's own correlated capacitance on M2 to M6 within 6%;
# it is refit against the extraction of the routed partition and top.
TRACK_USE = 0.4

# Per-layer probabilities refitted against the extraction of the routed
# bank (scripts/check_rc.py --table). Layers not fitted keep TRACK_USE.
LAYER_TRACK_USE = {"M2": 0.33, "M3": 0.46, "M4": 0.33, "M5": 0.38, "M6": 0.29}

# Setup margins in ps at SS. Synthesis maps to a 900 ps clock. Placement is
# timed with ideal clocks. The tree stage keeps the 30 ps that routing may
# take from an endpoint, and global routing what detailed routing may take.
SETUP_MARGIN = {"synth": 100, "place": 50, "cts": 30, "grt": 15, "route": 0}
HOLD_MARGIN = {"cts": 10, "grt": 10, "route": 5}

OWN_DONT_USE = {
    "DFFHQx4_ASAP7*": "no scan twin; flops are mapped to DFFHQN and swapped to SDFH",
    "DFFLQ*_ASAP7*": "falling-edge flops have no place in a rising-edge design",
    "DHL*_ASAP7*": "the design has no latches",
    "DLL*_ASAP7*": "the design has no latches",
}

VT_LIST = ["LVT", "RVT", "SLVT"]
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
                 "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"]
CLOCK_INVERTERS = ["CKINVDCx5p33_ASAP7_75t_L", "CKINVDCx8_ASAP7_75t_L",
                   "CKINVDCx12_ASAP7_75t_L", "CKINVDCx16_ASAP7_75t_L",
                   "CKINVDCx20_ASAP7_75t_L"]

# Via resistance in kohm per cut. Neither the rules nor the technology LEF
# give one, so the kit's own setRC.tcl figures are kept.
KIT_VIA_RESISTANCE = {"V1": 1.72e-2, "V2": 1.72e-2, "V3": 1.72e-2, "V4": 1.18e-2,
                      "V5": 1.18e-2, "V6": 8.20e-3, "V7": 8.20e-3, "V8": 6.30e-3}

# V8 cuts at the deck's minimum pitch (0.097) come out of GDS stream-out with
# merged shapes, so the grid uses 0.114.
V8_CUT_PITCH = 0.114

LINKED = ["lib", "lef", "gds", "yoSys", "verilog", "KLayout", "drc",
          "rcx_patterns.rules", "liberty_suppressions.tcl"]


def kit_dont_use(path):
    cells = []
    for line in path.read_text().splitlines():
        match = re.match(r"export DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            cells += match.group(1).split()
    return cells


def parse_tech_lef(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name is None:
            continue
        elif words[0] == "TYPE" and "type" not in layers[name]:
            layers[name]["type"] = words[1]
        elif words[0] == "DIRECTION":
            layers[name]["direction"] = words[1]
        elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";":
            layers[name].setdefault("width", float(words[1]))
        elif words[0] == "PITCH" and words[-1] == ";":
            layers[name]["pitches"] = [float(word) for word in words[1:-1]]
    for layer in layers.values():
        pitches = layer.get("pitches")
        if pitches:
            horizontal = layer.get("direction") == "HORIZONTAL"
            layer["pitch"] = pitches[-1] if horizontal and len(pitches) > 1 else pitches[0]
    return layers


def parse_rules(path):
    lines = path.read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["Metal"] and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            rows = []
            index += 2
            while not lines[index].startswith("END"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[(int(words[1]), " ".join(words[2:]))] = rows
        index += 1
    return tables


def parse_deck_cuts(path):
    text = path.read_text()
    cuts = {}
    for name, width in re.findall(r"\bv(\d)\.width\((\d+)\.nm\)", text):
        cuts.setdefault(f"V{name}", {})["width"] = int(width) / 1000
    for name, space in re.findall(r"\bv(\d)\.space\((\d+)\.nm", text):
        rule = cuts.setdefault(f"V{name}", {})
        rule["space"] = max(rule.get("space", 0), int(space) / 1000)
    return cuts


def side_capacitance(rows, pitch, width, use):
    # rows are (spacing, coupling, fringe, res) per um, one side of the wire
    coupled = [row for row in rows if row[1] > 0]
    last_coupled = coupled[-1][0] if coupled else 0.0
    isolated = rows[-1][2]

    def at(spacing):
        if spacing <= rows[0][0]:
            return rows[0][1] + rows[0][2]
        for low, high in zip(rows, rows[1:]):
            if low[0] <= spacing <= high[0]:
                t = (spacing - low[0]) / (high[0] - low[0])
                return (low[1] + low[2]) * (1 - t) + (high[1] + high[2]) * t
        return rows[-1][1] + rows[-1][2]

    expected = 0.0
    empty = 1.0
    track = 1
    while track * pitch - width <= last_coupled + 1e-9:
        expected += empty * use * at(track * pitch - width)
        empty *= 1 - use
        track += 1
    return expected + empty * isolated


def pattern(below, above):
    if below == 0 and above is None:
        return "OVER 0"
    if below == 0:
        return f"UNDER {above}"
    if above is None:
        return f"OVER {below}"
    return f"OVER {below} UNDER {above}"


def layer_capacitance(tables, number, pitch, width, use):
    top = len(LAYERS)
    below = [(number - step, use * (1 - use) ** (step - 1)) for step in range(1, number)]
    below.append((0, (1 - use) ** (number - 1)))
    above = [(number + step, use * (1 - use) ** (step - 1)) for step in range(1, top - number + 1)]
    above.append((None, (1 - use) ** (top - number)))
    total = 0.0
    for lower, lower_weight in below:
        for upper, upper_weight in above:
            rows = tables[(number, pattern(lower, upper))]
            total += lower_weight * upper_weight * side_capacitance(rows, pitch, width, use)
    # both sides; the rules are in pF/um, set_layer_rc takes fF/um
    return 2 * total * 1000


def layer_resistance(tables, number):
    # RESOVER row at the layer's drawn width, kohm/um as set_layer_rc takes it
    return tables[(number, "RESOVER 0")][0][3]


def kit_setrc(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


def derive(kit):
    lef = parse_tech_lef(kit / "lef" / "asap7_tech_1x_201209.lef")
    tables = parse_rules(kit / "rcx_patterns.rules")
    rc = {}
    for number, layer in enumerate(LAYERS, start=1):
        pitch = lef[layer]["pitch"]
        width = lef[layer]["width"]
        rc[layer] = {
            "pitch": pitch,
            "width": width,
            "direction": lef[layer]["direction"],
            "resistance": layer_resistance(tables, number),
            "capacitance": layer_capacitance(tables, number, pitch, width, LAYER_TRACK_USE.get(layer, TRACK_USE)),
            "dense": layer_capacitance(tables, number, pitch, width, 1.0),
            "sparse": layer_capacitance(tables, number, pitch, width, 0.0),
        }
    cuts = parse_deck_cuts(kit / "drc" / "asap7.lydrc")
    cut_pitch = {}
    for via in ("V6", "V7"):
        rule = cuts[via]
        # pdngen's own via arrays stand 34 nm apart; cuts sit on a 2 nm grid
        cut_pitch[via] = math.ceil(round((rule["width"] + rule["space"]) * 500, 6)) / 500
    cut_pitch["V8"] = V8_CUT_PITCH
    cuts["V8"].setdefault("width", lef["V8"]["width"])
    return rc, cut_pitch, cuts


def write_setrc(path, rc):
    lines = ["# generated by flow/platform/make_platform.py, see derivation.txt"]
    for layer in LAYERS:
        figures = rc[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {figures['resistance']:.5e} "
                     f"-capacitance {figures['capacitance']:.5e}")
    for via, resistance in KIT_VIA_RESISTANCE.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.3e}")
    lines.append("")
    lines.append("# placement estimate for signal wires over the layers that carry them")
    h_layers = [layer for layer in SIGNAL_LAYERS if rc[layer]["direction"] == "HORIZONTAL"]
    v_layers = [layer for layer in SIGNAL_LAYERS if rc[layer]["direction"] == "VERTICAL"]
    h_res = sum(rc[layer]["resistance"] for layer in h_layers) / len(h_layers)
    h_cap = sum(rc[layer]["capacitance"] for layer in h_layers) / len(h_layers)
    v_res = sum(rc[layer]["resistance"] for layer in v_layers) / len(v_layers)
    v_cap = sum(rc[layer]["capacitance"] for layer in v_layers) / len(v_layers)
    lines.append(f"set_wire_rc -signal -h_resistance {h_res:.5e} -h_capacitance {h_cap:.5e} "
                 f"-v_resistance {v_res:.5e} -v_capacitance {v_cap:.5e}")
    lines.append("")
    lines.append("# clock nets are built on one layer; the top can name another")
    lines.append(f"if {{![info exists ::env(CLOCK_WIRE_LAYER)]}} {{ set ::env(CLOCK_WIRE_LAYER) {CLOCK_LAYER} }}")
    lines.append("set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)")
    path.write_text("\n".join(lines) + "\n")
    return {"h": (h_res, h_cap), "v": (v_res, v_cap)}


def write_fastroute(path):
    path.write_text("""# generated by flow/platform/make_platform.py
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
""")


def vt_tag(vt):
    return vt[:-2]


def write_config(path, kit, dont_use):
    vts = " ".join(VT_LIST)
    path.write_text(f"""# generated by flow/platform/make_platform.py from {kit}
# Everything the kit sets is kept; the lines after the include only add to
# the bans or tighten.

export ASAP7_USE_VT ?= {vts}
export CORNER ?= WC
include {kit}/config.mk

export DONT_USE_CELLS := {' '.join(dont_use)}
ifeq ($(LEVEL),partition)
export MAX_ROUTING_LAYER := {LEVELS['partition']['top_layer']}
else
export MAX_ROUTING_LAYER := {LEVELS['top']['top_layer']}
endif
export FASTROUTE_TCL := $(PLATFORM_DIR)/fastroute.tcl
export CTS_BUF_LIST ?= {' '.join(CLOCK_BUFFERS)}

export SLOW_LIB_FILES ?= $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES ?= $(BC_NLDM_LIB_FILES)

export SETUP_SLACK_MARGIN ?= {SETUP_MARGIN['cts'] / 1000:g}
export HOLD_SLACK_MARGIN ?= {HOLD_MARGIN['cts'] / 1000:g}
export ABC_CLOCK_MARGIN_PS := {SETUP_MARGIN['synth']}
""")


def lib_list(kit, corner, vts):
    names = {"slow": "SS", "fast": "FF", "typical": "TT"}
    flavour = names[corner]
    files = []
    for vt in vts:
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SIMPLE", "211120")):
            files.append(kit / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{flavour}_nldm_{date}.lib.gz")
        files.append(kit / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{vt}_{flavour}_nldm_220123.lib")
    for file in files:
        if not file.exists():
            sys.exit(f"missing kit file {file}")
    return files


def write_platform_tcl(path, kit, dont_use, cut_pitch):
    lines = ["# generated by flow/platform/make_platform.py", ""]
    lines.append("set platform_dir [file dirname [file normalize [info script]]]")
    lines.append(f"set kit_dir {kit}")
    lines.append("set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef")
    cell_lefs = " ".join(f"$kit_dir/lef/asap7sc7p5t_28_{vt_tag(vt)}_1x_220121a.lef" for vt in VT_LIST)
    lines.append(f"set cell_lefs [list {cell_lefs}]")
    lines.append("set site asap7sc7p5t")
    lines.append("")
    for corner in ("slow", "fast", "typical"):
        files = " \\\n    ".join(str(file).replace(str(kit), "$kit_dir") for file in lib_list(kit, corner, VT_LIST))
        lines.append(f"set lib_files({corner}) [list \\\n    {files}]")
    lines.append("")
    lines.append(f"set dont_use_cells {{{' '.join(dont_use)}}}")
    lines.append(f"set clock_buffers {{{' '.join(CLOCK_BUFFERS)}}}")
    lines.append(f"set clock_inverters {{{' '.join(CLOCK_INVERTERS)}}}")
    lines.append("set hold_buffer BUFx2_ASAP7_75t_L")
    lines.append("set tap_cell TAPCELL_ASAP7_75t_L")
    lines.append("set tie_high {TIEHIx1_ASAP7_75t_L H}")
    lines.append("set tie_low {TIELOx1_ASAP7_75t_L L}")
    fill = " ".join(f"{cell}{vt_tag(vt)}" for vt in VT_LIST
                    for cell in ("FILLERxp5_ASAP7_75t_", "FILLER_ASAP7_75t_", "DECAPx1_ASAP7_75t_",
                                 "DECAPx2_ASAP7_75t_", "DECAPx4_ASAP7_75t_", "DECAPx6_ASAP7_75t_",
                                 "DECAPx10_ASAP7_75t_"))
    lines.append(f"set fill_cells {{{fill}}}")
    lines.append("set tap_distance 25")
    lines.append("")
    for level, settings in LEVELS.items():
        lines.append(f"set top_layer({level}) {settings['top_layer']}")
        lines.append(f"set supply_pin_layer({level}) {settings['supply_pins']}")
    lines.append("set level $::env(LEVEL)")
    lines.append("set min_routing_layer M2")
    lines.append("set min_clock_layer M4")
    lines.append("set max_routing_layer $top_layer($level)")
    lines.append("")
    for stage, margin in SETUP_MARGIN.items():
        lines.append(f"set setup_margin({stage}) {margin}")
    for stage, margin in HOLD_MARGIN.items():
        lines.append(f"set hold_margin({stage}) {margin}")
    lines.append("")
    for via, pitch in cut_pitch.items():
        lines.append(f"set cut_pitch({via}) {pitch}")
    lines.append("")
    lines.append("proc read_libraries {corners {macro_libs {}}} {")
    lines.append("  global lib_files platform_dir")
    lines.append("  source $platform_dir/liberty_suppressions.tcl")
    lines.append("  define_corners {*}$corners")
    lines.append("  foreach corner $corners {")
    lines.append("    foreach file [concat $lib_files($corner) $macro_libs] {")
    lines.append("      read_liberty -corner $corner $file")
    lines.append("    }")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append("# after the design is linked")
    lines.append("proc apply_platform {} {")
    lines.append("  global dont_use_cells platform_dir")
    lines.append("  set_dont_use $dont_use_cells")
    lines.append("  source $platform_dir/setRC.tcl")
    lines.append("}")
    lines.append("")
    lines.append("# once the tracks are made")
    lines.append("proc apply_routing_layers {} {")
    lines.append("  global min_routing_layer min_clock_layer max_routing_layer")
    lines.append("  set_routing_layers -signal $min_routing_layer-$max_routing_layer")
    lines.append("  set_routing_layers -clock $min_clock_layer-$max_routing_layer")
    lines.append("  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_derivation(path, kit, rc, signal, cut_pitch, cuts, dont_use):
    kit_rc = kit_setrc(kit / "setRC.tcl")
    out = [f"Platform derived from {kit}", ""]
    out.append("Per-layer R and C (R in ohm/um, C in fF/um)")
    out.append("R: RESOVER table of the extraction rules at the layer's drawn width.")
    out.append(f"C: the rules' coupling plus fringe per side, summed over both sides, with each")
    out.append(f"   neighbouring track and each crossing layer occupied with probability {TRACK_USE},")
    out.append(f"   refitted per layer as {LAYER_TRACK_USE}.")
    out.append("   Width, pitch and direction from the technology LEF.")
    out.append("")
    header = f"{'layer':6}{'dir':6}{'width':>7}{'pitch':>7}{'R':>8}{'C':>8}{'C empty':>9}{'C full':>8}{'kit R':>8}{'kit C':>8}"
    out.append(header)
    for layer in LAYERS:
        figures = rc[layer]
        kit_r, kit_c = kit_rc.get(layer, (float("nan"), float("nan")))
        out.append(f"{layer:6}{figures['direction'][0]:6}{figures['width']:7.3f}{figures['pitch']:7.3f}"
                   f"{figures['resistance'] * 1000:8.2f}{figures['capacitance']:8.4f}"
                   f"{figures['sparse']:9.4f}{figures['dense']:8.4f}{kit_r * 1000:8.2f}{kit_c:8.4f}")
    out.append("")
    out.append(f"signal wires at placement: mean of {' '.join(SIGNAL_LAYERS)}, "
               f"horizontal {signal['h'][0] * 1000:.2f} ohm/um {signal['h'][1]:.4f} fF/um, "
               f"vertical {signal['v'][0] * 1000:.2f} ohm/um {signal['v'][1]:.4f} fF/um")
    out.append(f"clock wires: the layer named by CLOCK_WIRE_LAYER, default {CLOCK_LAYER} "
               f"({rc[CLOCK_LAYER]['resistance'] * 1000:.2f} ohm/um)")
    out.append("vias: the kit's setRC.tcl figures (the rules and LEF have none)")
    out.append("")
    out.append("Power grid cut pitch (um): cut width plus the DRC deck's spacing, on the 2 nm grid")
    for via, pitch in cut_pitch.items():
        rule = cuts.get(via, {})
        out.append(f"  {via} {pitch:.3f}  (width {rule.get('width', 0):.3f}, space {rule.get('space', 0):.3f})")
    out.append("")
    out.append("Setup margin per stage (ps): " + ", ".join(f"{k} {v}" for k, v in SETUP_MARGIN.items()))
    out.append("Hold margin per stage (ps): " + ", ".join(f"{k} {v}" for k, v in HOLD_MARGIN.items()))
    out.append("")
    out.append("Don't use: " + " ".join(dont_use))
    for cell, reason in OWN_DONT_USE.items():
        out.append(f"  {cell}: {reason}")
    out.append("Clock buffers: " + " ".join(CLOCK_BUFFERS))
    out.append("Vt order: " + " ".join(VT_LIST) + " (the first gives flops, clock gates and clock cells)")
    path.write_text("\n".join(out) + "\n")


def link(target, source):
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/platform/asap7")
    args = parser.parse_args()

    kit = Path(args.flow_home) / "platforms" / KIT_NAME
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "openRoad").mkdir(exist_ok=True)

    for name in LINKED:
        link(out / name, kit / name)
    for name in ("make_tracks.tcl", "tapcell.tcl", "pdn"):
        link(out / "openRoad" / name, kit / "openRoad" / name)

    dont_use = kit_dont_use(kit / "config.mk")
    dont_use += [cell for cell in OWN_DONT_USE if cell not in dont_use]
    rc, cut_pitch, cuts = derive(kit)
    signal = write_setrc(out / "setRC.tcl", rc)
    write_fastroute(out / "fastroute.tcl")
    write_config(out / "config.mk", kit, dont_use)
    write_platform_tcl(out / "platform.tcl", kit, dont_use, cut_pitch)
    write_derivation(out / "derivation.txt", kit, rc, signal, cut_pitch, cuts, dont_use)
    print(f"platform written to {out}")


if __name__ == "__main__":
    main()
