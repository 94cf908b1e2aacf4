import argparse
import os
import sys

import odb

PROJECT_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RESULTS_DIR = os.path.join(PROJECT_DIR, "build/flow/results/asap7/taconite_ddp/base")
TARGET = 53.0
TOLERANCE = 1.0
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

PARSER = argparse.ArgumentParser()
PARSER.add_argument("--floorplan", default=os.path.join(RESULTS_DIR, "2_floorplan.odb"))
PARSER.add_argument("--odb", default=os.path.join(RESULTS_DIR, "6_final.odb"))
ARGS = PARSER.parse_args()


def load(path):
    if not os.path.isfile(path):
        print(f"missing input {path}")
        print("FAIL")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def kind(inst):
    name = inst.getName()
    if name.startswith("hold") or inst.getMaster().getName().startswith("HB"):
        return "hold buffers"
    if inst.getMaster().isSequential():
        return "other added cells"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return "clock tree"
    return "other added cells"


# AREAS
# Cells and macros count, as at the floorplan, and fill, decap and taps do not.
def areas(block):
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        cells[inst.getName()] = (inst, master.getWidth() * master.getHeight() / dbu / dbu)
    core = block.getCoreArea()
    return cells, core.dx() * core.dy() / dbu / dbu, (core.xMin(), core.yMin(), core.xMax(), core.yMax())


floorplan_cells, floorplan_core, floorplan_box = areas(load(ARGS.floorplan))
final_cells, final_core, final_box = areas(load(ARGS.odb))

floorplan_area = sum(area for _, area in floorplan_cells.values())
final_area = sum(area for _, area in final_cells.values())
floorplan_utilization = 100.0 * floorplan_area / floorplan_core
final_utilization = 100.0 * final_area / final_core

# GROWTH SINCE THE FLOORPLAN
growth = {"resized cells": 0.0, "removed cells": 0.0, "clock tree": 0.0, "hold buffers": 0.0, "other added cells": 0.0}
for name, (inst, area) in final_cells.items():
    if name in floorplan_cells:
        growth["resized cells"] += area - floorplan_cells[name][1]
    else:
        growth[kind(inst)] += area
for name, (inst, area) in floorplan_cells.items():
    if name not in final_cells:
        growth["removed cells"] -= area

print(f"{'':24} {'area um2':>12} {'of core':>8}")
print(f"{'floorplan':24} {floorplan_area:12.1f} {floorplan_utilization:7.2f}%")
for label, area in growth.items():
    print(f"{label:24} {area:+12.1f} {100.0 * area / final_core:+7.2f}%")
print(f"{'final':24} {final_area:12.1f} {final_utilization:7.2f}%")
print(f"core {final_core:.1f} um2, floorplan target {TARGET:.0f}% +-{TOLERANCE:.0f}")

failed = False
if final_box != floorplan_box:
    print(f"the final core {final_box} differs from the floorplan's {floorplan_box}")
    failed = True
if abs(floorplan_utilization - TARGET) > TOLERANCE:
    print(f"floorplan utilization {floorplan_utilization:.2f}% misses {TARGET:.0f}% +-{TOLERANCE:.0f}")
    failed = True
print(f"final utilization {final_utilization:.2f}%, {final_utilization - floorplan_utilization:+.2f} points since the floorplan")

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
