import argparse
import collections
import os
import sys

import odb

PROJECT_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RESULTS_DIR = os.path.join(PROJECT_DIR, "build/flow/results/asap7/taconite_ddp/base")
SLVT_LIMIT = 28.0
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
FLAVORS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}

PARSER = argparse.ArgumentParser()
PARSER.add_argument("--odb", default=os.path.join(RESULTS_DIR, "6_final.odb"))
ARGS = PARSER.parse_args()

if not os.path.isfile(ARGS.odb):
    print(f"missing input {ARGS.odb}")
    print("FAIL")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, ARGS.odb)
block = database.getChip().getBlock()

# COUNT BY FLAVOR
# Fill, decap and tap cells carry no logic and are left out of the count.
counts = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_ONLY:
        continue
    suffix = "_" + master.getName().rsplit("_", 1)[-1]
    if suffix in FLAVORS:
        counts[FLAVORS[suffix]] += 1
    else:
        unknown[master.getName()] += 1

total = sum(counts.values()) + sum(unknown.values())
if total == 0:
    print(f"no standard cells in {ARGS.odb}")
    print("FAIL")
    sys.exit(1)

print(f"cells by threshold voltage in {ARGS.odb}")
print(f"{'flavor':8} {'cells':>8} {'share':>8}")
for flavor in FLAVORS.values():
    print(f"{flavor:8} {counts[flavor]:8d} {100.0 * counts[flavor] / total:7.2f}%")
print(f"{'total':8} {total:8d}")

failed = False
if unknown:
    print(f"cells of no known flavor: {dict(unknown)}")
    failed = True

share = 100.0 * counts["SLVT"] / total
if share > SLVT_LIMIT:
    print(f"SLVT is {share:.2f}% of cells, over {SLVT_LIMIT:.0f}%")
    failed = True
else:
    print(f"SLVT is {share:.2f}% of cells, within {SLVT_LIMIT:.0f}%")

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
