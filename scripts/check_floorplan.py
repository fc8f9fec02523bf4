#!/usr/bin/env python3
"""Holds a placed camaqua-irr database and the flow settings to the floorplan targets."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "8", __file__] + sys.argv[1:])

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 20.0
CHANNEL = 60.0
STRIP = 40.0
PIN_GAP = (280.0, 400.0)
CLOCK_PIN_SPAN = 15.0
PIN_SLACK = 1.0
EDGE_PITCH = 6.9
EDGE_OFFSET = 0.0
CAPTURE_REACH = 100.0
TOP_SIGNAL_LAYER = "met4"
SUPPLY_PIN_LAYER = "met5"

NORTH_ROW = ["u_row_sram_0", "u_row_sram_1", "u_row_sram_2", "u_row_sram_3", "u_row_sram_4"]
SOUTH_WEST = ["u_hist_sram_0", "u_surv_sram"]
SOUTH_EAST = ["u_row_sram_5", "u_hist_sram_1"]
ORIENTATION = {"north": "R0", "south": "MX"}

PIN_SIDES = [
    ("cand_*", "west"),
    ("point_*", "east"),
    ("clk", "south"), ("ctrl_clk", "south"), ("rst_n", "south"), ("ctrl_rst_n", "south"),
    ("s_axi_*", "south"), ("irq", "south"),
    ("test_mode", "south"), ("scan_en", "south"), ("scan_in*", "south"), ("scan_out*", "south"),
]
CLOCK_PINS = ["clk", "ctrl_clk", "rst_n", "ctrl_rst_n"]

SETTINGS = {
    "FLOORPLAN_UTILIZATION": lambda value: float(value) == UTILIZATION,
    "FLOORPLAN_ASPECT": lambda value: float(value) == ASPECT,
    "MACRO_PLACE_HALO": lambda value: [float(v) for v in value.split()] == [HALO, HALO],
    "MACRO_CHANNEL": lambda value: float(value) >= CHANNEL,
    "MACRO_STRIP": lambda value: float(value) >= STRIP,
    "MIN_ROUTING_LAYER": lambda value: value == "met1",
    "MAX_ROUTING_LAYER": lambda value: value == TOP_SIGNAL_LAYER,
}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(a, margin):
    return (a[0] - margin, a[1] - margin, a[2] + margin, a[3] + margin)


def contains(outer, inner, slack=1e-6):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def find_macro(block, wrapper):
    for name in (f"{wrapper}/u_macro", f"{wrapper}.u_macro"):
        inst = block.findInst(name)
        if inst:
            return inst
    return None


def flow_settings(names, config, work):
    command = ["make", "-s", "-f", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "Makefile"),
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        match = re.match(r"(\w+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    return values


def instance_area(db_path):
    """Area of the scan-mapped netlist: every instance of the floorplan database (after scan replacement),
    macros included, less the tap and end cells that the floorplan adds."""
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    area = 0
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
            continue
        if inst.findITerm("SCE") is not None and inst.findITerm("SCD") is not None:
            scan += 1
        area += master.getWidth() * master.getHeight()
    if scan == 0:
        raise SystemExit(f"{db_path}: no scan flop, so this is not the scan-mapped netlist")
    return area / dbu / dbu


def check_outline(report, block, synth_area):
    core = box(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = 100.0 * synth_area / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, starting utilization {utilization:.2f}%, aspect {width / height:.4f}")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"aspect {width / height:.4f} is not {ASPECT} +- {ASPECT_TOLERANCE}")
    return core


def check_macros(report, block, core):
    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    boxes = {}
    rows = {"north": NORTH_ROW, "south": SOUTH_WEST + SOUTH_EAST}
    for row, wrappers in rows.items():
        for wrapper in wrappers:
            inst = find_macro(block, wrapper)
            if not report.check(inst is not None, f"{wrapper}: no SRAM macro found"):
                continue
            name = inst.getName()
            outline = box(block, inst.getBBox())
            boxes[wrapper] = outline
            report.check(inst.isPlaced(), f"{name}: not placed")
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         f"{name}: placement status {inst.getPlacementStatus()} is not fixed")
            report.check(inst.getOrient() == ORIENTATION[row],
                         f"{name}: orientation {inst.getOrient()} is not {ORIENTATION[row]} (port 0 toward the band)")
            x, y = inst.getLocation()
            report.check(x % grid == 0 and y % grid == 0, f"{name}: origin ({x}, {y}) is off the manufacturing grid")
            report.check(contains(core, outline), f"{name}: lies outside the core")
            edges = (outline[0] - core[0], outline[1] - core[1], core[2] - outline[2], core[3] - outline[3])
            report.check(min(edges) >= HALO - 1e-3,
                         f"{name}: {min(edges):.2f} um from a core edge, under the {HALO} um halo")
            far = edges[3] if row == "north" else edges[1]
            report.check(far >= STRIP - 1e-3, f"{name}: far strip of {far:.2f} um is under {STRIP} um")
            top = outline[3]
            steps = (top - EDGE_OFFSET) / EDGE_PITCH
            report.check(abs(steps - round(steps)) * EDGE_PITCH <= 0.01,
                         f"{name}: top edge {top:.3f} is not on a multiple of {EDGE_PITCH} um")
            halo = inst.getHalo()
            report.check(halo is not None and all(abs(microns(block, v) - HALO) < 1e-3
                                                  for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())),
                         f"{name}: halo is not {HALO} um on every side")

    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            report.check(not overlaps(boxes[first], boxes[second]), f"{first} overlaps {second}")
    return boxes


def check_rows(report, block, boxes, core):
    north = [boxes[w] for w in NORTH_ROW if w in boxes]
    south = [boxes[w] for w in SOUTH_WEST + SOUTH_EAST if w in boxes]
    for row_name, row in (("north", north), ("south", south)):
        order = [b[0] for b in row]
        report.check(order == sorted(order), f"{row_name} row is not in order west to east")
    if len(north) == len(NORTH_ROW):
        report.check(len({round(b[1], 3) for b in north}) == 1, "north row macros are not aligned")
        for a, b in zip(north, north[1:]):
            report.check(b[0] - a[2] >= CHANNEL - 1e-3, f"north channel of {b[0] - a[2]:.2f} um is under {CHANNEL}")
    if len(south) == len(SOUTH_WEST + SOUTH_EAST):
        report.check(len({round(b[3], 3) for b in south}) == 1, "south row top edges are not aligned")
        west = south[:len(SOUTH_WEST)]
        east = south[len(SOUTH_WEST):]
        for side in (west, east):
            for a, b in zip(side, side[1:]):
                report.check(b[0] - a[2] >= CHANNEL - 1e-3, f"south channel of {b[0] - a[2]:.2f} um is under {CHANNEL}")
        gap = (west[-1][2], east[0][0])
        centre = (core[0] + core[2]) / 2
        width = gap[1] - gap[0]
        print(f"south pin gap {width:.2f} um, centre off by {(gap[0] + gap[1]) / 2 - centre:.2f} um")
        report.check(PIN_GAP[0] <= width <= PIN_GAP[1], f"south pin gap of {width:.2f} um is outside {PIN_GAP}")
        report.check(abs((gap[0] + gap[1]) / 2 - centre) <= 1.0, "south pin gap is not centred")
        return gap
    return None


def check_keepouts(report, block, boxes, legal):
    halos = {w: grow(b, HALO - 1e-3) for w, b in boxes.items()}
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        outline = box(block, inst.getBBox())
        for halo in halos.values():
            if overlaps(outline, halo):
                intruders += 1
                if intruders <= 5:
                    print(f"  {inst.getName()} at {outline[0]:.2f} {outline[1]:.2f} lies in a macro halo")
                break
    # Global placement leaves cells off the rows, so cells in a halo count only once they are legalized.
    if legal:
        report.check(intruders == 0, f"{intruders} cells lie inside a macro halo")
    else:
        print(f"{intruders} cells lie inside a macro halo before legalization (not judged)")

    rows_inside = 0
    for row in block.getRows():
        outline = box(block, row.getBBox())
        if any(overlaps(outline, halo) for halo in halos.values()):
            rows_inside += 1
    report.check(rows_inside == 0, f"{rows_inside} rows reach into a macro halo")

    soft = [box(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    north = [boxes[w] for w in NORTH_ROW if w in boxes]
    for a, b in zip(north, north[1:]):
        middle = ((a[2] + b[0]) / 2, (a[1] + a[3]) / 2)
        report.check(any(s[0] <= middle[0] <= s[2] and s[1] <= middle[1] <= s[3] for s in soft),
                     f"north channel at x {middle[0]:.1f} has no soft blockage")
    for side in (SOUTH_WEST, SOUTH_EAST):
        row = [boxes[w] for w in side if w in boxes]
        for a, b in zip(row, row[1:]):
            middle = ((a[2] + b[0]) / 2, (a[1] + a[3]) / 2)
            report.check(any(s[0] <= middle[0] <= s[2] and s[1] <= middle[1] <= s[3] for s in soft),
                         f"south channel at x {middle[0]:.1f} has no soft blockage")
    core = box(block, block.getCoreArea())
    for wrapper, outline in boxes.items():
        x = (outline[0] + outline[2]) / 2
        y = (outline[3] + HALO + core[3]) / 2 if wrapper in NORTH_ROW else (core[1] + outline[1] - HALO) / 2
        report.check(any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in soft),
                     f"far strip of {wrapper} has no soft blockage")


def check_capture(report, design, block, boxes):
    # Read data arrives half a cycle late, so the flops that capture it must stay by their SRAM.
    # Buffers that repair puts on the read nets are followed through.
    for wrapper, outline in boxes.items():
        inst = find_macro(block, wrapper)
        nets = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        seen = set()
        far = []
        while nets:
            net = nets.pop()
            for load in net.getITerms():
                cell = load.getInst()
                if not load.isInputSignal() or cell.getName() in seen:
                    continue
                seen.add(cell.getName())
                master = cell.getMaster()
                if design.isBuffer(master) or design.isInverter(master):
                    nets.extend(i.getNet() for i in cell.getITerms() if i.isOutputSignal() and i.getNet() is not None)
                elif master.isSequential():
                    x, y = (microns(block, v) for v in cell.getLocation())
                    distance = max(outline[0] - x, 0, x - outline[2]) + max(outline[1] - y, 0, y - outline[3])
                    if distance > CAPTURE_REACH:
                        far.append(f"{cell.getName()} ({distance:.0f} um)")
        report.check(not far, f"{wrapper}: capture flops over {CAPTURE_REACH} um from the SRAM: {', '.join(far[:3])}")


def check_pins(report, block, boxes, gap):
    die = box(block, block.getDieArea())
    north_bottom = min(boxes[w][1] for w in NORTH_ROW if w in boxes)
    south_top = max(boxes[w][3] for w in SOUTH_WEST + SOUTH_EAST if w in boxes)
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    centre = (gap[0] + gap[1]) / 2 if gap else None
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(b.getTechLayer(), box(block, b)) for p in bterm.getBPins() for b in p.getBoxes()]
        if not report.check(bool(shapes) and all(p.getPlacementStatus() != "NONE" for p in bterm.getBPins()), f"port {name}: not placed"):
            continue
        side = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if not report.check(side is not None, f"port {name}: no edge assigned"):
            continue
        for layer, shape in shapes:
            report.check(layer.getRoutingLevel() <= top_level, f"port {name}: on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
            edge = {"west": abs(shape[0] - die[0]) < 1e-3, "east": abs(shape[2] - die[2]) < 1e-3,
                    "south": abs(shape[1] - die[1]) < 1e-3, "north": abs(shape[3] - die[3]) < 1e-3}
            report.check(edge[side], f"port {name}: not on the {side} edge")
            if side in ("west", "east"):
                report.check(south_top + HALO - PIN_SLACK <= shape[1] and shape[3] <= north_bottom - HALO + PIN_SLACK,
                             f"port {name}: outside the band between the macro rows")
            elif gap:
                report.check(gap[0] + HALO - PIN_SLACK <= shape[0] and shape[2] <= gap[1] - HALO + PIN_SLACK,
                             f"port {name}: outside the south pin gap")
                if name in CLOCK_PINS:
                    report.check(abs((shape[0] + shape[2]) / 2 - centre) <= CLOCK_PIN_SPAN,
                                 f"port {name}: more than {CLOCK_PIN_SPAN} um from the middle of the gap")


def check_supplies(report, block, boxes):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            nets[net.getName()] = net
    report.check(set(nets) == {"VDD", "VSS"}, f"supply nets are {sorted(nets)}, not VDD and VSS")

    unconnected = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected += 1
                if unconnected <= 5:
                    print(f"  {inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
    report.check(unconnected == 0, f"{unconnected} supply pins are not connected")

    tech = block.getDataBase().getTech()
    supply_level = tech.findLayer(SUPPLY_PIN_LAYER).getRoutingLevel()
    met4 = tech.findLayer("met4")
    halos = [grow(b, HALO - 0.5) for b in boxes.values()]
    for name, net in nets.items():
        pins = [b for bt in net.getBTerms() for p in bt.getBPins() for b in p.getBoxes()]
        report.check(bool(pins) and all(b.getTechLayer().getRoutingLevel() == supply_level for b in pins),
                     f"{name}: block pins are not all on {SUPPLY_PIN_LAYER}")
        drops = []
        straps_in_halo = 0
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    bottom = via.getBottomLayer() if via else None
                    if bottom is not None and bottom.getName() == "met4":
                        drops.append(box(block, shape))
                elif shape.getTechLayer() == met4:
                    outline = box(block, shape)
                    if any(overlaps(outline, h) for h in halos):
                        straps_in_halo += 1
        report.check(straps_in_halo == 0, f"{name}: {straps_in_halo} met4 straps reach into a macro halo")
        for wrapper in boxes:
            inst = find_macro(block, wrapper)
            pin_name = "vccd1" if name == "VDD" else "vssd1"
            iterm = inst.findITerm(pin_name)
            shapes = [box(block, rect) for layer, rect in iterm.getGeometries() if layer == met4]
            reached = sum(1 for d in drops if any(overlaps(d, s) for s in shapes))
            report.check(reached > 0, f"{inst.getName()}/{pin_name}: no met5 strap drops onto it")


def check_settings(report, config, work):
    values = flow_settings(list(SETTINGS) + ["SLOW_LIB_FILES"], config, work)
    for name, rule in SETTINGS.items():
        value = values.get(name)
        report.check(value is not None and rule(value), f"flow setting {name} = {value!r} misses the target")
    return values.get("SLOW_LIB_FILES", "").split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", required=True, help="floorplan database with the scan-mapped netlist, for the starting utilization")
    parser.add_argument("--legal", action="store_true", help="the database is legalized")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", default="build/flow")
    args = parser.parse_args()

    report = Report()
    libraries = check_settings(report, os.path.abspath(args.config), os.path.abspath(args.work))
    synth_area = instance_area(args.synth)

    # Liberty tells buffers and flops apart.
    tech = Tech()
    for library in libraries:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    core = check_outline(report, block, synth_area)
    boxes = check_macros(report, block, core)
    gap = check_rows(report, block, boxes, core)
    check_keepouts(report, block, boxes, args.legal)
    check_capture(report, design, block, boxes)
    check_pins(report, block, boxes, gap)
    check_supplies(report, block, boxes)

    print(f"{report.passes} checks passed, {len(report.failures)} failed")
    if report.failures:
        print("FLOORPLAN CHECK FAILED")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
