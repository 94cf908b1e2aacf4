"""Feed points for the static drop analysis, written into the sign-off configuration.

The chip's M8 straps are taken to run across the block at a pitch of 21.6 um for each rail, VDD at
5.4 um above the die's lower edge and VSS half a pitch above VDD. Each point where such a strap crosses one of
the block's M7 straps of the same net is a feed point. Usage, from the project's root:

    openroad -python flow/scripts/feed_points.py DATABASE.odb [--check] signoff/taconite_ddp.toml
"""
import re
import sys

import odb

CHIP_STRAP_PITCH = 21.6
CHIP_STRAP_OFFSET = {"VDD": 5.4, "VSS": 16.2}
BEGIN = "# FEED POINTS (written by flow/scripts/feed_points.py from the final database)"
END = "# END OF FEED POINTS"

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
check_only = "--check" in sys.argv
database_path, config_path = arguments

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

lines = [BEGIN, "[power.sources]"]
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    strap_boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M7":
                strap_boxes.append(box)
    if not strap_boxes:
        sys.exit(f"feed_points: {net_name} has no M7 straps in {database_path}")

    points = []
    strap_y = CHIP_STRAP_OFFSET[net_name]
    while strap_y * units <= die.yMax():
        for box in sorted(strap_boxes, key=lambda box: box.xMin()):
            if box.yMin() <= strap_y * units <= box.yMax():
                centre_x = (box.xMin() + box.xMax()) / 2 / units
                points.append(f'["M7", {centre_x:.3f}, {strap_y:.3f}]')
        strap_y = round(strap_y + CHIP_STRAP_PITCH, 3)
    if not points:
        sys.exit(f"feed_points: no chip strap crosses the {net_name} M7 straps")
    lines.append(f"{net_name} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
lines.append(END)
section = "\n".join(lines) + "\n"

with open(config_path) as config_file:
    config = config_file.read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
if check_only:
    found = pattern.search(config)
    if not found or found.group(0) != section:
        sys.exit(f"feed_points: the feed points in {config_path} do not match {database_path}; run without --check")
    print(f"feed_points: {config_path} matches {database_path}")
else:
    if pattern.search(config):
        config = pattern.sub(lambda match: section, config)
    else:
        config = config.rstrip("\n") + "\n\n" + section
    with open(config_path, "w") as config_file:
        config_file.write(config)
    print(f"feed_points: {len(section.splitlines()) - 4} points written to {config_path}")
