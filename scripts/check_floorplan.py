import argparse
import re
import sys

import odb

# the specification's limits
CHANNEL_MAX_UM = 12.0
BANK_START_UTILIZATION = 53.0
BANK_START_TOLERANCE = 1.0
MAX_SIGNAL_LAYER = {"tcb": "M7", "tcb_bank": "M6"}
SUPPLY_PIN_LAYER = {"tcb": "M9", "tcb_bank": "M6"}
POWER_ONLY_LAYERS = ("M8", "M9")
PLATFORM_LEVEL = {"tcb": "top", "tcb_bank": "partition"}

EDGE_TOLERANCE_UM = 0.5
REGION_SHARE = 0.95
# registers of each placement region, by instance name
REGION_REGISTERS = {
    "reg": ("u_control.u_reg_port.", "u_reg_reset_sync.", "u_core_reset_sync.", "u_core_reset_reg_sync."),
    "pc": ("u_pc.",),
    "alloc": ("u_control.u_alloc.", "u_control.u_desc.", "u_control.u_reg_file."),
    "west": ("u_control.u_base.",),
    "wave": ("u_control.u_wave.",),
    "hull": ("u_hull.", "u_control.u_desc.desc_entry", "u_control.u_desc.hs_ready"),
    "spine": ("u_request", "u_return", "g_east"),
}
SPILL_UM = 10.0
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tcb", "tcb_bank"])
parser.add_argument("odb")
parser.add_argument("--platform", required=True, help="the flow's platform.tcl, for its layer settings")
parser.add_argument("--start", help="the level's first floorplan database, for the starting utilization")
parser.add_argument("--spine", type=float, help="the flow's spine width, um")
parser.add_argument("--density", type=float, help="the flow's placement density")
parser.add_argument("--stitched", action="store_true", help="scan chains must be stitched")
parser.add_argument("--move", nargs=3, metavar=("NAME", "DX", "DY"),
                    help="move an instance or port by DX, DY um before checking")
args = parser.parse_args()
if args.level == "tcb" and None in (args.spine, args.density):
    parser.error("the top needs --spine and --density")
if args.level == "tcb_bank" and args.start is None:
    parser.error("the bank needs --start")

platform = {}
for line in open(args.platform):
    match = re.match(r"set (top_layer|supply_pin_layer)\((\w+)\) (\w+)", line)
    if match:
        platform[(match.group(1), match.group(2))] = match.group(3)
flow_top_layer = platform.get(("top_layer", PLATFORM_LEVEL[args.level]), "unset")
flow_supply_layer = platform.get(("supply_pin_layer", PLATFORM_LEVEL[args.level]), "unset")

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


results = []


def report(item, figure, passed):
    results.append(passed)
    print(f"{item:<50} {figure:<36} {'PASS' if passed else 'FAIL'}")


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_physical(inst):
    master = inst.getMaster()
    return master.getName().startswith(PHYSICAL_PREFIXES) or master.getType() in (
        "CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "CKINV", "HB"))


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def bterm_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(um(b.xMin()) for b in boxes), min(um(b.yMin()) for b in boxes),
            max(um(b.xMax()) for b in boxes), max(um(b.yMax()) for b in boxes))


def bterm_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
die_width = die[2] - die[0]
die_height = die[3] - die[1]


def edge_of(box):
    if box is None:
        return "unplaced"
    if box[1] <= die[1] + EDGE_TOLERANCE_UM:
        return "south"
    if box[3] >= die[3] - EDGE_TOLERANCE_UM:
        return "north"
    if box[0] <= die[0] + EDGE_TOLERANCE_UM:
        return "west"
    if box[2] >= die[2] - EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


# fault injection, to show that the check fails on a bad database
if args.move:
    name, dx, dy = args.move[0], int(float(args.move[1]) * dbu), int(float(args.move[2]) * dbu)
    inst = block.findInst(name)
    bterm = block.findBTerm(name)
    if inst:
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + dx, y + dy)
    elif bterm:
        for pin in bterm.getBPins():
            shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in pin.getBoxes()]
            for box in pin.getBoxes():
                odb.dbBox_destroy(box)
            for layer, x0, y0, x1, y1 in shapes:
                odb.dbBox_create(pin, layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
    else:
        sys.exit(f"no instance or port named {name}")
    print(f"moved {name} by {args.move[1]}, {args.move[2]} um")

print(f"{args.level}: {args.odb}")
print(f"die {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if not is_physical(inst)]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
core_area = (core[2] - core[0]) * (core[3] - core[1])


def area_um2(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


# macros are placed and apart
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report("every instance placed", f"{len(unplaced)} unplaced", not unplaced)
macro_boxes = [(inst, box_um(inst.getBBox())) for inst in macros]
clashes = [(a.getName(), b.getName()) for i, (a, box_a) in enumerate(macro_boxes)
           for b, box_b in macro_boxes[i + 1:] if overlaps(box_a, box_b)]
outside = [inst.getName() for inst, box in macro_boxes
           if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
report("macros inside the die, apart", f"{len(clashes)} overlaps, {len(outside)} outside",
       not clashes and not outside)
intruders = [inst.getName() for inst in logic
             if any(overlaps(box_um(inst.getBBox()), box) for _, box in macro_boxes)]
report("no cell over a macro", f"{len(intruders)} cells", not intruders)

if args.level == "tcb":
    report("outline 2:1", f"{die_width:.2f} / {die_height:.2f} = {die_width / die_height:.3f}",
           abs(die_width / die_height - 2.0) < 0.01)

    banks = instances_of("tcb_bank")
    report("four banks", f"{len(banks)}", len(banks) == 4)
    if len(banks) != 4:
        sys.exit(1)

    # bank abstract: square, pins on its south edge
    master = banks[0].getMaster()
    side = um(master.getWidth())
    report("bank square", f"{side:.2f} x {um(master.getHeight()):.2f} um",
           master.getWidth() == master.getHeight())
    off_edge = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
        if not boxes or min(box.yMin() for box in boxes) > EDGE_TOLERANCE_UM * dbu:
            off_edge.append(mterm.getName())
    report("bank pins on its south edge", f"{len(off_edge)} elsewhere", not off_edge)

    # 2x2 group at the east end, pin edges facing the spine
    boxes = {bank.getName(): box_um(bank.getBBox()) for bank in banks}
    by_y = sorted(banks, key=lambda bank: boxes[bank.getName()][1])
    south_row, north_row = by_y[:2], by_y[2:]
    for bank in north_row:
        report(f"{bank.getName()} north, R0", bank.getOrient(), bank.getOrient() == "R0")
    for bank in south_row:
        report(f"{bank.getName()} south, MX", bank.getOrient(), bank.getOrient() == "MX")
    group_x = min(box[0] for box in boxes.values())

    # lane q is bank q: lanes 0 and 1 south, 2 and 3 north, odd lanes west
    for bank in banks:
        lane = int(re.findall(r"\d+", bank.getName())[-1])
        box = boxes[bank.getName()]
        site = ("north" if box[1] > die_height / 2 else "south") + (
            "west" if box[0] < group_x + side / 2 else "east")
        expected = ["southeast", "southwest", "northwest", "northeast"][lane]
        report(f"{bank.getName()} position", site, site == expected)

    for row_name, row in (("north", north_row), ("south", south_row)):
        west, east = sorted((boxes[bank.getName()] for bank in row), key=lambda box: box[0])
        gap = east[0] - west[2]
        report(f"{row_name} column channel", f"{gap:.3f} um", 0 < gap <= CHANNEL_MAX_UM)
        east_margin = die[2] - east[2]
        report(f"{row_name} margin to east edge", f"{east_margin:.3f} um", 0 <= east_margin <= CHANNEL_MAX_UM)
    north_margin = die[3] - max(boxes[bank.getName()][3] for bank in north_row)
    south_margin = min(boxes[bank.getName()][1] for bank in south_row) - die[1]
    report("margin to north edge", f"{north_margin:.3f} um", 0 <= north_margin <= CHANNEL_MAX_UM)
    report("margin to south edge", f"{south_margin:.3f} um", 0 <= south_margin <= CHANNEL_MAX_UM)
    spine_low = max(boxes[bank.getName()][3] for bank in south_row)
    spine_high = min(boxes[bank.getName()][1] for bank in north_row)
    spine = spine_high - spine_low
    report("spine width", f"{spine:.2f} um, set {args.spine:g}", abs(spine - args.spine) < 1.0)

    # keep-outs: no cells or rows beside the banks, and nothing but
    # repeaters in the far west outside the register corner
    bands = [(group_x, die[1], die[2], spine_low), (group_x, spine_high, die[2], die[3])]
    in_bands = [inst.getName() for inst in logic
                if any(overlaps(box_um(inst.getBBox()), band) for band in bands)]
    report("no logic in bank channels or margins", f"{len(in_bands)} cells", not in_bands)
    site_rows = [row.getName() for row in block.getRows()
                 if any(overlaps(box_um(row.getBBox()), band) for band in bands)]
    report("no rows in bank channels or margins", f"{len(site_rows)} rows", not site_rows)

    # every unit in its region, read from the boxes that placement kept
    regions = {}
    for name in REGION_REGISTERS:
        found = odb.dbStringProperty.find(block, f"region_{name}")
        if found is None:
            report(f"region {name} recorded", "missing", False)
            continue
        regions[name] = tuple(float(value) for value in found.getValue().split())
    registers = [inst for inst in logic if inst.getMaster().getName().startswith("SDFH")]
    for name, box in regions.items():
        members = [inst for inst in registers if inst.getName().startswith(REGION_REGISTERS[name])]
        grown = (box[0] - SPILL_UM, box[1] - SPILL_UM, box[2] + SPILL_UM, box[3] + SPILL_UM)
        inside = [inst for inst in members if overlaps(box_um(inst.getBBox()), grown)]
        share = len(inside) / len(members) if members else 0.0
        report(f"registers of {name} in their region", f"{len(inside)} of {len(members)}",
               members and share >= REGION_SHARE)
    pocket = regions.get("reg", (die[0], die[1], die[0], die[1]))

    # pins by edge
    corner_ports = ("reg_", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_", "test_mode")
    expected_edges = [(("hs_",), "north"), (("dom",), "east"), (("pc_", "alloc_", "wave_"), "south"),
                      (corner_ports, "southwest corner")]
    signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for prefixes, edge in expected_edges:
        bterms = [bterm for bterm in signal_bterms if bterm.getName().startswith(prefixes)]
        wrong = []
        for bterm in bterms:
            box = bterm_box(bterm)
            side_found = edge_of(box)
            if edge == "southwest corner":
                good = side_found in ("south", "west") and box[0] <= pocket[2] and box[1] <= pocket[3]
            elif edge == "east":
                good = side_found == "east" and spine_low <= box[1] and box[3] <= spine_high
            else:
                good = side_found == edge
            if not good:
                wrong.append(bterm.getName())
        label = "/".join(prefix.rstrip("_") for prefix in prefixes[:3])
        where = "east, within the spine" if edge == "east" else edge
        report(f"pins {label} {where}", f"{len(bterms) - len(wrong)} of {len(bterms)}",
               bterms and not wrong)
    others = [bterm.getName() for bterm in signal_bterms
              if not bterm.getName().startswith(tuple(p for prefixes, _ in expected_edges for p in prefixes))]
    report("no other signal ports", f"{len(others)}", not others)

    # density of each region against the placer's target
    for name, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        for inst, macro in macro_boxes:
            if overlaps(macro, box):
                area -= (min(macro[2], box[2]) - max(macro[0], box[0])) * \
                        (min(macro[3], box[3]) - max(macro[1], box[1]))
        cell_area = 0.0
        for inst in logic:
            cell = box_um(inst.getBBox())
            centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                cell_area += area_um2(inst)
        density = cell_area / area
        report(f"logic density in region {name}", f"{100 * density:.1f}% (target {100 * args.density:.0f}%)",
               density <= args.density)

else:
    # bank: square, pins on the south edge with the clock at its middle
    report("bank square", f"{die_width:.2f} x {die_height:.2f} um", abs(die_width - die_height) < 0.01)
    signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    wrong = [bterm.getName() for bterm in signal_bterms if edge_of(bterm_box(bterm)) != "south"]
    report("pins on the south edge", f"{len(signal_bterms) - len(wrong)} of {len(signal_bterms)}",
           signal_bterms and not wrong)
    clock = block.findBTerm("core_clk")
    if clock and bterm_box(clock):
        offset = (bterm_box(clock)[0] + bterm_box(clock)[2]) / 2 - (die[0] + die[2]) / 2
        report("clock pin at the middle of the pin edge", f"{offset:+.2f} um from centre",
               abs(offset) <= 0.05 * die_width)
    else:
        report("clock pin at the middle of the pin edge", "no placed core_clk", False)

    # SRAMs flush with the north edge, in facing pairs R180 then MX
    rams = sorted(instances_of("fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
    report("four SRAMs", f"{len(rams)}", len(rams) == 4)
    pattern = [inst.getOrient() for inst in rams]
    report("SRAM pairs R180, MX", " ".join(pattern), pattern == ["R180", "MX"] * (len(rams) // 2))
    for inst in rams:
        gap = core[3] - box_um(inst.getBBox())[3]
        report(f"{inst.getName()} flush with north edge", f"{gap:.3f} um below the core edge",
               -EDGE_TOLERANCE_UM <= gap <= EDGE_TOLERANCE_UM)

    # starting utilization: cells and SRAMs of the first floorplan over its
    # core, every flop counted as the scan flop that the flow swaps in
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    start_block = start_db.getChip().getBlock()
    start_area = 0.0
    for inst in start_block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            master = start_db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        start_area += um(master.getWidth()) * um(master.getHeight())
    start_core = box_um(start_block.getCoreArea())
    start = 100 * start_area / ((start_core[2] - start_core[0]) * (start_core[3] - start_core[1]))
    macro_area = sum(area_um2(inst) for inst in macros)
    placed = 100 * (sum(area_um2(inst) for inst in cells) + macro_area) / core_area
    report("utilization at start", f"{start:.1f}% (placed {placed:.1f}%)",
           abs(start - BANK_START_UTILIZATION) <= BANK_START_TOLERANCE)

# routing layers: the platform's settings, the ports and the wiring, with
# M8 and M9 for power only
level_max = MAX_SIGNAL_LAYER[args.level]
report("flow's top signal layer", flow_top_layer, flow_top_layer == level_max)
report("flow's supply pin layer", flow_supply_layer, flow_supply_layer == SUPPLY_PIN_LAYER[args.level])
high_ports = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")
              and any(layer_number(layer) > layer_number(level_max) for layer in bterm_layers(bterm))]
report(f"signal ports on {level_max} or below", f"{len(high_ports)} above", not high_ports)
signal_high = 0
power_layers = set()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if supply:
                power_layers.add(layer)
            elif layer_number(layer) > layer_number(level_max):
                signal_high += 1
    if supply:
        continue
    for guide in net.getGuides():
        if layer_number(guide.getLayer().getName()) > layer_number(level_max):
            signal_high += 1
    wire = net.getWire()
    if wire:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer and layer_number(layer.getName()) > layer_number(level_max):
                signal_high += 1
report(f"signal wiring on {level_max} or below", f"{signal_high} shapes above", signal_high == 0)
supply_layers = {layer for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for layer in bterm_layers(bterm)}
report(f"supply pins on {SUPPLY_PIN_LAYER[args.level]}", " ".join(sorted(supply_layers)) or "none",
       supply_layers == {SUPPLY_PIN_LAYER[args.level]})
if args.level == "tcb":
    report("power grid on M8 and M9", " ".join(sorted(power_layers & set(POWER_ONLY_LAYERS))) or "none",
           set(POWER_ONLY_LAYERS) <= power_layers)
else:
    above = sorted(layer for layer in power_layers if layer_number(layer) > 6)
    report("nothing above M6", " ".join(above) or "none", not above)

# scan chains: from scan_in[k] through scan flops to scan_out[k], one clock
# each, none ending on a synchronizer's first stage; a bank's chains pass
# through the top to ports of their own
flops = [inst for inst in logic if inst.getMaster().isSequential()]
scan_flops = [inst for inst in flops if inst.findITerm("SI")]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[.\\/])meta($|[^\w])")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_lockup(iterm):
    """A scan lockup latch's data input, which a chain passes through."""
    inst = iterm.getInst()
    return (iterm.getMTerm().getName() == "D" and inst.getMaster().getName().startswith("DLL")
            and inst.getName().startswith("scan_lockup_"))


def fanout(net):
    """The loads and output ports that a net reaches, itself or through repeaters."""
    loads, ports, seen, pending = [], set(), set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports |= {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_repeater(iterm.getInst()) or is_lockup(iterm):
                pending += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
            else:
                loads.append(iterm)
    return loads, ports


def source_port(net):
    """The input port behind a net, through buffers, clock gates and inverters."""
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_input(inst):
    net = inst.findITerm("SI").getNet()
    driver = driver_of(net) if net is not None else None
    if driver is None:
        return None
    if isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("TIE"):
        return None
    return driver


stitched = [inst for inst in scan_flops if scan_input(inst) is not None]
if not stitched:
    report("scan chains", f"not stitched, {len(scan_flops)} of {len(flops)} flops scan", not args.stitched)
else:
    chains = 0
    wrong = []
    on_chain = set()
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        clocks = set()
        last = None
        loads, ports = fanout(bterm.getNet())
        while True:
            following = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI"
                         and iterm.getInst().getName() not in on_chain]
            if len(following) != 1:
                break
            last = following[0]
            on_chain.add(last.getName())
            clocks.add(source_port(last.findITerm("CLK").getNet()))
            outputs = [iterm for iterm in last.getITerms() if iterm.isOutputSignal()]
            loads, ports = fanout(outputs[0].getNet())
        if last is None:
            continue
        chains += 1
        ends = {port for port in ports if port.startswith("scan_out")}
        if len(clocks) != 1 or ends != {f"scan_out[{match.group(1)}]"} \
                or SYNCHRONIZER_FIRST_STAGE.search(last.getName()):
            wrong.append(bterm.getName())
    missing = len(scan_flops) - len(on_chain)
    report("scan chains stitched", f"{chains} chains, {missing} scan flops off chain",
           chains > 0 and missing == 0)
    report("one clock a chain, own scan_out, no sync end", f"{len(wrong)} chains wrong", not wrong)

if args.level == "tcb":
    # bank b's chains j = 0, 1 on top bits 4 + 2b + j
    misrouted = []
    for bank in banks:
        lane = int(re.findall(r"\d+", bank.getName())[-1])
        for chain in range(2):
            bit = 4 + 2 * lane + chain
            into = bank.findITerm(f"scan_in[{chain}]").getNet()
            ends = fanout(bank.findITerm(f"scan_out[{chain}]").getNet())[1]
            if source_port(into) != f"scan_in[{bit}]" or ends != {f"scan_out[{bit}]"}:
                misrouted.append(f"{bank.getName()}/{chain}")
    report("bank chains on their own scan ports", f"{len(misrouted)} of 8 misrouted", not misrouted)

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
