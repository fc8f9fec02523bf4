#!/usr/bin/env python3
"""Power grid of an ECO database against its start: every special net, wire, via and pin shape."""

import argparse
import collections
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

SHOWN = 10


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def box_shape(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return ("via", via.getName() if via else "?", *box.getViaXY())
    return ("wire", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def grid(path):
    """Each special net's type and the multiset of its wire, via and pin shapes."""
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    nets = {}
    for net in chip.getBlock().getNets():
        if not net.isSpecial():
            continue
        shapes = collections.Counter()
        for wire in net.getSWires():
            for box in wire.getWires():
                shapes[(str(box.getWireShapeType()), *box_shape(box))] += 1
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    shapes[("pin", bterm.getName(), box.getTechLayer().getName(),
                            box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
        nets[net.getName()] = (net.getSigType(), shapes)
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start", help="the database that the ECO started from")
parser.add_argument("eco", help="the database that the ECO wrote")
args = parser.parse_args()

start = grid(args.start)
eco = grid(args.eco)
if not start:
    fail(f"no special net in {args.start}")

differences = []
for name in sorted(set(start) | set(eco)):
    if name not in eco:
        differences.append(f"special net {name} is missing")
        continue
    if name not in start:
        differences.append(f"special net {name} is new")
        continue
    (start_type, start_shapes), (eco_type, eco_shapes) = start[name], eco[name]
    if start_type != eco_type:
        differences.append(f"{name}: type {start_type} became {eco_type}")
    for shape, count in sorted((start_shapes - eco_shapes).items()):
        differences.append(f"{name}: {count} x {' '.join(map(str, shape))} removed")
    for shape, count in sorted((eco_shapes - start_shapes).items()):
        differences.append(f"{name}: {count} x {' '.join(map(str, shape))} added")

shapes = sum(sum(shapes.values()) for _, shapes in start.values())
print(f"FIGURE grid_nets {len(start)}")
print(f"FIGURE grid_shapes {shapes}")
print(f"FIGURE grid_differences {len(differences)}")
if differences:
    for difference in differences[:SHOWN]:
        print(f"NOTE {difference}")
    fail(f"{len(differences)} differences in the power grid")
print(f"PASS: power grid unchanged ({len(start)} special nets, {shapes} shapes)")
