#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = (("slow", "ss", "SS"), ("typical", "tt", "TT"), ("fast", "ff", "FF"))
MODES = ("func", "shift")
SHARE_LIMIT = 10.0
NEAR_BAR = 10.0


def read_figures(path):
    figures, endpoints = {}, []
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=2)
        if words and words[0] == "endpoint":
            endpoints.append((float(words[1]), words[2]))
        elif len(words) == 2:
            figures[words[0]] = words[1]
    return figures, endpoints


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer report of the hand-off, from the view sessions.")
    parser.add_argument("work", type=Path, help="the view sessions' folder")
    parser.add_argument("--design", default="taconite_ddp")
    args = parser.parse_args()

    cell_area, buffers = None, []
    for line in (args.work / "hold_buffers.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "cell_area":
            cell_area = float(words[1])
        elif words[0] == "buffer":
            buffers.append((words[1], int(words[2]), float(words[3])))
    if not cell_area:
        print(f"error: no standard-cell area in {args.work / 'hold_buffers.txt'}", file=sys.stderr)
        return 1
    buffers.sort(key=lambda entry: -entry[1])
    count = sum(entry[1] for entry in buffers)
    area = sum(entry[2] for entry in buffers)
    share = 100.0 * area / cell_area

    sessions = {}
    for mode in MODES:
        for corner, tag, _ in CORNERS:
            path = args.work / f"{args.design}_{mode}_{tag}.figures"
            if not path.is_file():
                print(f"error: {path} is missing", file=sys.stderr)
                return 1
            sessions[(mode, corner)] = read_figures(path)

    print(f"Hold buffers of {args.design} in 6_final.odb")
    print()
    print(f"{'cell':<24} {'count':>8} {'area um2':>10}")
    for master, cells, cells_area in buffers:
        print(f"{master:<24} {cells:>8} {cells_area:>10.2f}")
    print(f"{'all':<24} {count:>8} {area:>10.2f}")
    print()
    print(f"Standard-cell area is {cell_area:.2f} um2 without fill, decap, taps and macros. The hold buffers take "
          f"{share:.2f}% of it, {'within' if share <= SHARE_LIMIT else 'over'} the bar of {SHARE_LIMIT:.0f}%.")
    print("Hold buffers are the resizer's hold* instances and every HB* delay cell.")
    print()
    print(f"Hold slack with the mode SDCs on 6_final.spef (ps); 'near' counts endpoints under {NEAR_BAR:.0f} ps")
    print(f"{'corner':<7} {'mode':<6} {'worst':>8} {'total':>10} {'failing':>8} {'near':>6} "
          f"{'buffers':>8} {'area um2':>9} {'share':>7}")
    for mode in MODES:
        for corner, _, label in CORNERS:
            figures, endpoints = sessions[(mode, corner)]
            print(f"{label:<7} {mode:<6} {figures['hold_worst']:>8} {figures['hold_total']:>10} "
                  f"{figures['hold_failing']:>8} {len(endpoints):>6} {count:>8} {area:>9.2f} {share:>6.2f}%")
    print()
    print(f"Endpoints under {NEAR_BAR:.0f} ps of hold slack, worst first")
    print(f"{'corner':<7} {'mode':<6} {'slack ps':>9}  endpoint")
    for mode in MODES:
        for corner, _, label in CORNERS:
            for slack, pin in sessions[(mode, corner)][1]:
                print(f"{label:<7} {mode:<6} {slack:>9.2f}  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
