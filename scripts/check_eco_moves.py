#!/usr/bin/env python3
"""Share of standard cells that an ECO added, resized, moved or removed, and its largest move."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

MAX_TOUCHED_PERCENT = 4.0
MAX_MOVE_UM = 10.0

# Fill and taps carry no logic, and the router's flow removes and places fill afresh, so they are left
# out on both sides. Antenna diodes sit on signal nets and count like any other cell.
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    cells = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        state = (master.getName(), inst.getOrient(), *inst.getLocation())
        if master.isBlock():
            macros[inst.getName()] = state
        elif master.getType() not in PHYSICAL_ONLY and "__decap" not in master.getName():
            cells[inst.getName()] = state
    return cells, macros, block.getDbUnitsPerMicron()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start", help="the database that the ECO started from")
parser.add_argument("eco", help="the database that the ECO wrote")
args = parser.parse_args()

start_cells, start_macros, units = load(args.start)
eco_cells, eco_macros, eco_units = load(args.eco)
if not start_cells:
    fail(f"no standard cells in {args.start}")
if units != eco_units:
    fail(f"database units differ: {units} and {eco_units}")

added = [name for name in eco_cells if name not in start_cells]
removed = [name for name in start_cells if name not in eco_cells]
resized = []
moved = []
distances = {}
for name, (master, orient, x, y) in start_cells.items():
    if name not in eco_cells:
        continue
    new_master, new_orient, new_x, new_y = eco_cells[name]
    if new_master != master:
        resized.append(name)
    # Distance is taken along x plus along y, which is never less than the straight line.
    distance = (abs(new_x - x) + abs(new_y - y)) / units
    if distance > 0 or new_orient != orient:
        moved.append(name)
        distances[name] = distance

touched = set(added) | set(removed) | set(resized) | set(moved)
percent = 100.0 * len(touched) / len(start_cells)
print(f"FIGURE eco_start_cells {len(start_cells)}")
print(f"FIGURE eco_cells_added {len(added)}")
print(f"FIGURE eco_cells_removed {len(removed)}")
print(f"FIGURE eco_cells_resized {len(resized)}")
print(f"FIGURE eco_cells_moved {len(moved)}")
print(f"FIGURE eco_cells_touched {len(touched)}")
print(f"FIGURE eco_touched_percent {percent:.2f}")
largest = max(((d, n) for n, d in distances.items()), default=(0.0, ""))
print(f"FIGURE eco_largest_move_um {largest[0]:.3f}")
if largest[1]:
    print(f"NOTE largest move: {largest[1]}")

failures = []
if percent > MAX_TOUCHED_PERCENT:
    failures.append(f"{len(touched)} of {len(start_cells)} standard cells touched, "
                    f"{percent:.2f}% over {MAX_TOUCHED_PERCENT}%")
far = [name for name, distance in distances.items() if distance > MAX_MOVE_UM]
if far:
    failures.append(f"{len(far)} cells moved over {MAX_MOVE_UM} um, worst {largest[1]} by {largest[0]:.3f} um")
for name in sorted(set(start_macros) | set(eco_macros)):
    if start_macros.get(name) != eco_macros.get(name):
        failures.append(f"macro {name} changed: {start_macros.get(name)} against {eco_macros.get(name)}")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)
print(f"PASS: {percent:.2f}% of standard cells touched, largest move {largest[0]:.3f} um")
