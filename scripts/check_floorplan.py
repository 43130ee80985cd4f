#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed design to the floorplan and scan targets
# ----------------------------------------------------------------------------

# Run with: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb

import argparse
import re
import sys

import odb

UTILIZATION_START = 54.0
UTILIZATION_MAX = 62.0
REGION_DENSITY_MAX = 55.0
KEEPOUT = 30.0
CHANNEL = 14.0
PLAN_CORE = 186.0
SIGNAL_LAYERS = ("M2", "M7")

# regions of the 186 um plan (x0, y0, x1, y1), scaled to the core
REGIONS = {
    "capture corner": [(0, 0, 55, 70)],
    "west strip": [(0, 70, 55, 186), (0, 102, 25, 186)],
    "lane band": [(55, 46, 181, 98)],
    "output region": [(151, 102, 186, 156)],
}

# port prefix, die edge, range along the edge in plan coordinates
PIN_SIDES = [
    ("layer_", "west", None),
    ("weight_", "west", None),
    ("scan_", "west", None),
    ("core_", "west", None),
    ("antenna_", "east", (0, 156)),
    ("capture_", "south", (0, 55)),
    ("cal_", "south", (0, 55)),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<34} {detail}")
        if not passed:
            self.failures += 1


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Repair puts buffers on long scan nets and hold repair puts them on short
# ones, so the trace follows buffers and inverters between scan cells.
PASS_THROUGH = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTING = re.compile(r"^(INVx|CKINVDCx)")


def scan_successors(net, scan_flops):
    """Scan cells and scan_out ports that net reaches through buffers and inverters.

    Each is given with the inversions and the cells on the way to it."""
    ends = []
    stack = [(net, 0, 0)]
    while stack:
        current, parity, depth = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                ends.append((bterm, parity, depth))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                ends.append((inst, parity, depth))
            elif PASS_THROUGH.match(master) and depth < 64:
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    stack.append((output.getNet(), parity ^ bool(INVERTING.match(master)), depth + 1))
    return ends


def source_net(net):
    """Walk back from net through buffers and inverters to the net they repeat."""
    for _ in range(16):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not PASS_THROUGH.match(drivers[0].getInst().getMaster().getName()):
            break
        upstream = drivers[0].getInst().findITerm("A").getNet()
        if upstream is None:
            break
        net = upstream
    return net


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return ""
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--edit", help="Python file applied to the block before checking")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    args = parser.parse_args()

    report = Report()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if args.edit:
        exec(open(args.edit).read(), {"block": block, "db": db, "odb": odb})

    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    scale_x = core_width / PLAN_CORE
    scale_y = core_height / PLAN_CORE

    def plan_box(box):
        return (core[0] + box[0] * scale_x, core[1] + box[1] * scale_y,
                core[0] + box[2] * scale_x, core[1] + box[3] * scale_y)

    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])

    # ------------------------------------------------------------ outline

    aspect = core_width / core_height
    report.check(0.98 <= aspect <= 1.02, "outline near square",
                 f"core {core_width:.2f} x {core_height:.2f} um")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    def area(inst):
        box = box_um(inst.getBBox(), dbu)
        return (box[2] - box[0]) * (box[3] - box[1])

    macro_area = sum(area(inst) for inst in macros)
    cell_area = sum(area(inst) for inst in cells
                    if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100.0 * (macro_area + cell_area) / (core_width * core_height)
    limit = UTILIZATION_START + 1.5 if args.stage == "floorplan" else UTILIZATION_MAX
    report.check(utilization <= limit, "utilization",
                 f"{utilization:.1f}% of the core (cells, taps and macros), limit {limit:.1f}%")

    # ------------------------------------------------------------ macros

    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    north = sorted(by_master.get("fakeram_256x128", []), key=lambda inst: inst.getBBox().xMin())
    south = sorted(by_master.get("fakeram_256x64", []), key=lambda inst: inst.getBBox().xMin())
    capture = by_master.get("fakeregfile_128x64", [])
    report.check(len(north) == 5 and len(south) == 5 and len(capture) == 1, "macro count",
                 f"{len(north)} x 256x128, {len(south)} x 256x64, {len(capture)} x 128x64")

    for row_name, row, flush in (("north row", north, "north"), ("south row", south, "south")):
        boxes = [box_um(inst.getBBox(), dbu) for inst in row]
        edges_ok = all(abs((box[3] - core[3]) if flush == "north" else (box[1] - core[1])) < 0.27
                       for box in boxes)
        report.check(edges_ok and boxes, f"{row_name} flush {flush}",
                     ", ".join(f"{inst.getName()} y {box[1]:.2f}" for inst, box in zip(row, boxes)))
        orients = [inst.getOrient() for inst in row]
        report.check(orients == ["MY", "R0", "MY", "R0", "R0"], f"{row_name} orientation",
                     " ".join(orients))
        gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
        expected = [CHANNEL, 0.0, CHANNEL, CHANNEL]
        gaps_ok = len(gaps) == 4 and all(abs(gap - want) < 0.5 for gap, want in zip(gaps, expected))
        report.check(gaps_ok, f"{row_name} pin channels", " ".join(f"{gap:.2f}" for gap in gaps))

    if capture:
        box = box_um(capture[0].getBBox(), dbu)
        corner = plan_box((0, 0, 55, 70))
        inside = box[0] >= corner[0] - 0.01 and box[1] >= corner[1] - 0.01 \
            and box[2] <= corner[2] and box[3] <= corner[3]
        report.check(inside and capture[0].getOrient() == "MY", "capture buffer in SW corner",
                     f"{capture[0].getName()} at {box[0]:.2f} {box[1]:.2f} {capture[0].getOrient()}")

    overlaps = [(a.getName(), b.getName()) for index, a in enumerate(macros) for b in macros[index + 1:]
                if overlap(box_um(a.getBBox(), dbu), box_um(b.getBBox(), dbu)) > 0]
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER") for inst in macros)
    report.check(not overlaps and fixed, "macros fixed and apart", f"{len(overlaps)} overlaps")

    # ------------------------------------------------------------ keep-out

    hard = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()
            if not blockage.isSoft()]
    report.check(any(overlap(box, keepout) >= KEEPOUT * KEEPOUT - 0.01 for box in hard),
                 "keep-out placement blockage", f"{len(hard)} hard blockages")
    obstructed = {obstruction.getBBox().getTechLayer().getName()
                  for obstruction in block.getObstructions()
                  if overlap(box_um(obstruction.getBBox(), dbu), keepout) >= KEEPOUT * KEEPOUT - 0.01}
    missing = [layer for layer in ("M1", "M2", "M3", "M4", "M5") if layer not in obstructed]
    report.check(not missing, "keep-out routing blockage M1-M5",
                 "missing " + " ".join(missing) if missing else "M1 to M5 blocked")
    intruders = [inst.getName() for inst in insts if overlap(box_um(inst.getBBox(), dbu), keepout) > 0]
    report.check(not intruders, "no instance in keep-out", " ".join(intruders[:5]) or "none")

    low_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is None or shape.isVia():
                    continue
                if layer.getRoutingLevel() < 6 and overlap(box_um(shape, dbu), keepout) > 0:
                    low_shapes += 1
    report.check(low_shapes == 0, "no supply wire below M6 in keep-out", f"{low_shapes} shapes")

    # ------------------------------------------------------------ regions

    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    report.check(len(soft) >= 6, "soft blockages in pin channels", f"{len(soft)} soft blockages")
    macro_boxes = [box_um(inst.getBBox(), dbu) for inst in macros] + hard
    cell_boxes = [(box_um(inst.getBBox(), dbu), inst) for inst in cells
                  if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    for name, pieces in REGIONS.items():
        boxes = [plan_box(piece) for piece in pieces]
        # the second piece of the west strip lies inside the first where they meet
        free = 0.0
        used = 0.0
        for index, box in enumerate(boxes):
            earlier = boxes[:index]
            free += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, other) for other in earlier)
            free -= sum(overlap(box, other) for other in macro_boxes)
            for cell_box, inst in cell_boxes:
                share = overlap(cell_box, box) - sum(overlap(cell_box, other) for other in earlier)
                used += max(share, 0.0)
        density = 100.0 * used / free if free > 0 else 100.0
        report.check(density <= REGION_DENSITY_MAX, f"density {name}",
                     f"{density:.1f}% of {free:.0f} um2, limit {REGION_DENSITY_MAX:.0f}%")

    # ------------------------------------------------------------ pins

    for prefix, side, span in PIN_SIDES:
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            if not bterm.getName().startswith(prefix):
                continue
            count += 1
            placed, x, y = bterm.getFirstPinLocation()
            x /= dbu
            y /= dbu
            on_side = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                       "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}[side]
            if span and on_side:
                along = (x - core[0]) / scale_x if side in ("south", "north") else (y - core[1]) / scale_y
                on_side = span[0] - 1 <= along <= span[1] + 1
            if not placed or not on_side:
                wrong.append(bterm.getName())
        report.check(count > 0 and not wrong, f"pins {prefix}* {side}",
                     f"{count} pins" + (f", off side: {' '.join(wrong[:4])}" if wrong else ""))

    # ------------------------------------------------------------ routing layers

    settings = read_config(args.config)
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check(layers == SIGNAL_LAYERS, "signal routing layers",
                 f"{layers[0]} to {layers[1]} (target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 7:
                high_wires += 1
                break
    report.check(high_wires == 0, "no signal wire above M7", f"{high_wires} nets")

    # ------------------------------------------------------------ scan chains

    if args.stage == "place":
        scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDF")}
        plain_flops = [inst.getName() for inst in cells if re.match(r"DFF", inst.getMaster().getName())]
        report.check(not plain_flops, "every flop is a scan cell", f"{len(scan_flops)} scan, "
                     f"{len(plain_flops)} plain")
        seen = set()
        for chain in range(16):
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{chain}]")
            net = scan_in.getNet() if scan_in else None
            members = []
            names = set()
            repeaters = 0
            inversions = 0
            ended = False
            fault = ""
            while net is not None and len(members) <= len(scan_flops):
                ends = scan_successors(net, scan_flops)
                if len(ends) != 1:
                    fault = f", {'forks' if ends else 'stops'} after {len(members)} flops"
                    break
                end, parity, depth = ends[0]
                inversions += parity
                repeaters += depth
                if isinstance(end, odb.dbBTerm):
                    ended = scan_out is not None and end.getName() == scan_out.getName() and bool(members)
                    if not ended:
                        fault = f", reaches {end.getName()}"
                    break
                if end.getName() in seen or end.getName() in names:
                    fault = f", loops at {end.getName()}"
                    break
                members.append(end)
                names.add(end.getName())
                inversions += 1
                net = end.findITerm("QN").getNet()
            clocks = {clock_port(inst.findITerm("CLK")) for inst in members}
            want = "cal_clk" if chain == 15 else "core_clk"
            last = members[-1] if members else None
            first_stage = False
            if last is not None and last.findITerm("D").getNet() is not None:
                d_net = source_net(last.findITerm("D").getNet())
                first_stage = any(bterm.getIoType() == "INPUT" for bterm in d_net.getBTerms()) or any(
                    iterm.isOutputSignal() and iterm.getInst().getName() in scan_flops
                    and clock_port(iterm.getInst().findITerm("CLK")) != want for iterm in d_net.getITerms())
            passed = ended and clocks == {want} and not first_stage
            report.check(passed, f"scan chain {chain}",
                         f"{len(members)} flops on {' '.join(sorted(clocks)) or 'no clock'}, "
                         f"{repeaters} repeaters, {'inverting' if inversions % 2 else 'non-inverting'}"
                         + fault
                         + ("" if ended or fault else ", does not reach scan_out")
                         + (", ends on a synchronizer first stage" if first_stage else ""))
            seen.update(inst.getName() for inst in members)
        report.check(len(seen) == len(scan_flops), "every scan flop on a chain",
                     f"{len(seen)} of {len(scan_flops)}")

    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
