#!/usr/bin/env python3
import os
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without_nets.py IN.spef NETS.txt OUT.spef")
    source, names_file, target = sys.argv[1:]
    with open(names_file) as names:
        wanted = {plain(line.strip()) for line in names if line.strip()}

    # The SPEF escapes more characters than odb does, so names are compared without their escapes.
    index_names = {}
    dropped = set()
    in_map = False
    skipping = False
    with open(source) as spef, open(target + ".partial", "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index_names[fields[0]] = plain(fields[1].strip())
                else:
                    in_map = False

            if line.startswith("*D_NET "):
                key = line.split()[1]
                name = index_names.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False

    # A list that matches nothing means that the names were read wrongly.
    if wanted and not dropped:
        os.remove(target + ".partial")
        sys.exit(f"none of the {len(wanted)} listed nets is in {source}")
    os.replace(target + ".partial", target)
    print(f"SPEF: {len(dropped)} of {len(wanted)} listed nets left out of {source}")


if __name__ == "__main__":
    main()
