import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input_odb")
parser.add_argument("swaps")
parser.add_argument("output_odb")
args = parser.parse_args()

# The database is read into a database of its own, which the global router does not watch, so a
# master swap keeps the wires of the cell's nets.
database = odb.dbDatabase.create()
odb.read_db(database, args.input_odb)
block = database.getChip().getBlock()


def wiring(block):
    nets = 0
    length = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            nets += 1
            length += wire.getLength()
    return nets, length


wired_before = wiring(block)

swapped = 0
with open(args.swaps) as swaps:
    for line in swaps:
        name, old_master, new_master = line.split()
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"{name} is not in {args.input_odb}")
        if inst.getMaster().getName() != old_master:
            sys.exit(f"{name} has the master {inst.getMaster().getName()}, not {old_master}")
        master = database.findMaster(new_master)
        if master is None:
            sys.exit(f"{new_master} is not in the database's libraries")
        if not inst.swapMaster(master):
            sys.exit(f"{name} could not take {new_master}")
        swapped += 1

wired_after = wiring(block)
if wired_after != wired_before:
    sys.exit(f"the swaps changed the wiring: {wired_before[0]} nets and {wired_before[1]} dbu of wire "
             f"before, {wired_after[0]} and {wired_after[1]} after")

# Written under another name and renamed, so that a stopped session leaves no file that make takes
# for a finished stage.
partial = f"{args.output_odb}.partial"
odb.write_db(database, partial)
os.replace(partial, args.output_odb)
print(f"{swapped} cells swapped, {wired_after[0]} nets keep their {wired_after[1]} dbu of wire")
