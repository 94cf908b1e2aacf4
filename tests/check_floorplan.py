import argparse
import os
import re
import sys
import tomllib

import odb

PARSER = argparse.ArgumentParser()
PARSER.add_argument("--config", required=True)
PARSER.add_argument("--floorplan", required=True, help="2_floorplan.odb or earlier, before placement")
PARSER.add_argument("--placed", required=True)
PARSER.add_argument("--utilization", type=float, help="expected utilization in percent (default: the config)")
PARSER.add_argument("--aspect", type=float, help="expected width over height (default: the config)")
PARSER.add_argument("--chains", type=int, default=8, help="scan chains expected from scan_in to scan_out")
ARGS = PARSER.parse_args()

RESULTS = []

# A miss listed in signoff/pending under floorplan-NAME stays open and does not fail the run. A listed
# item that passes fails, so that its row is removed.
PENDING_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
PENDING = set()
if os.path.exists(PENDING_FILE):
    for row in open(PENDING_FILE):
        key = row.split(maxsplit=1)[0] if row.strip() else ""
        if key.startswith("floorplan-"):
            PENDING.add(key[len("floorplan-"):])


def check(name, passed, detail):
    key = name.replace(" ", "-")
    if key in PENDING:
        PENDING.discard(key)
        if passed:
            RESULTS.append(False)
            print(f"FAIL {name}: {detail}; it passes, so remove floorplan-{key} from signoff/pending")
        else:
            RESULTS.append(True)
            print(f"OPEN {name}: {detail}; listed in signoff/pending")
        return
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


CONFIG = read_config(ARGS.config)
PLANNED_UTILIZATION = ARGS.utilization if ARGS.utilization is not None else float(CONFIG["PLANNED_UTILIZATION"])
PLANNED_ASPECT = ARGS.aspect if ARGS.aspect is not None else float(CONFIG["PLANNED_ASPECT_RATIO"])
FIXED_DIE = tuple(float(value) for value in CONFIG["DIE_AREA"].split())
FIXED_CORE = tuple(float(value) for value in CONFIG["CORE_AREA"].split())
LIMITS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "taconite_ddp.limits.toml")
with open(LIMITS_FILE, "rb") as limits:
    DIE_AREA_LIMIT = float(next(goal["max"] for goal in tomllib.load(limits)["goal"] if goal["figure"] == "die_area_um2"))
ROW_MIN_WIDTH = float(CONFIG["ROW_MIN_WIDTH"])
ROW_HALO = float(CONFIG["MACRO_ROWS_HALO_Y"])
CHANNEL = float(CONFIG["PAIR_CHANNEL"])

FLOORPLAN = load(ARGS.floorplan)
PLACED = load(ARGS.placed)
DBU = PLACED.getDbUnitsPerMicron()


def um(value):
    return value / DBU


def box(rect):
    return (um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))


# UTILIZATION AT THE FLOORPLAN
core = FLOORPLAN.getCoreArea()
core_area = um(core.dx()) * um(core.dy())
used_area = 0.0
for inst in FLOORPLAN.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    used_area += um(master.getWidth()) * um(master.getHeight())
utilization = 100.0 * used_area / core_area
check("utilization", abs(utilization - PLANNED_UTILIZATION) <= 1.0,
      f"{utilization:.2f}% of a {core_area:.0f} um2 core, planned {PLANNED_UTILIZATION:.1f}% +-1")

# OUTLINE
core_x0, core_y0, core_x1, core_y1 = box(PLACED.getCoreArea())
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0
aspect = core_width / core_height
check("aspect", abs(aspect / PLANNED_ASPECT - 1.0) <= 0.02,
      f"core {core_width:.2f} x {core_height:.2f} um is {aspect:.3f}:1, planned {PLANNED_ASPECT:.3f}:1 +-2%")

die = box(PLACED.getDieArea())
die_area = (die[2] - die[0]) * (die[3] - die[1])
fixed = all(abs(a - b) < 0.0005 for a, b in zip(die + box(PLACED.getCoreArea()), FIXED_DIE + FIXED_CORE))
check("fixed outline", fixed and die_area <= DIE_AREA_LIMIT,
      f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({die_area:.0f} um2, limit {DIE_AREA_LIMIT:.0f}), "
      f"{'equal to' if fixed else 'not'} the fixed die and core boxes")

# MACROS
macros = {inst.getName(): inst for inst in PLACED.getInsts() if inst.getMaster().isBlock()}
ROW_STEP = 0.27


def find(pattern):
    return sorted((name for name in macros if re.fullmatch(pattern, name)),
                  key=lambda name: int(re.search(r"_(\d+)\.u_macro$", name).group(1)))


def orientation(name):
    return macros[name].getOrient()


def bounds(name):
    return box(macros[name].getBBox())


bad_orientation = [name for name in macros if orientation(name) not in ("R0", "MY")]
check("macro orientation", len(macros) == 22 and not bad_orientation,
      f"{len(macros)} macros, not R0 or MY: {bad_orientation or 'none'}")

ingress = find(r"u_ingress_fifo\.u_ram_\d+\.u_macro")
north = find(r"u_reorder_store\.u_bank_\d+\.u_macro") + find(r"u_region_lookup\.u_way_\d+\.u_macro")
context = find(r"u_context_store\.u_ctx_\d+\.u_macro")
egress = find(r"u_egress_fifo\.u_ram_\d+\.u_macro")

faults = []
if len(ingress) != 6 or len(north) != 10 or len(context) != 4 or len(egress) != 2:
    faults.append("macro groups incomplete")
else:
    # West column: stacked downwards from the north edge, pins west.
    column_x = bounds(ingress[0])[0]
    for index, name in enumerate(ingress):
        x0, y0, x1, y1 = bounds(name)
        if orientation(name) != "R0" or abs(x0 - column_x) > 0.01 or x0 - core_x0 > 0.25 * core_width:
            faults.append(f"{name} off the west column")
        if index == 0 and core_y1 - y1 > ROW_STEP:
            faults.append(f"{name} not flush with the north edge")
        if index > 0 and y1 > bounds(ingress[index - 1])[1] + 0.01:
            faults.append(f"{name} out of stack order")
    # North row: pairs west to east, each facing a shared channel, flush with the north edge.
    for index, name in enumerate(north):
        x0, y0, x1, y1 = bounds(name)
        if core_y1 - y1 > ROW_STEP:
            faults.append(f"{name} not flush with the north edge")
        if orientation(name) != ("MY" if index % 2 == 0 else "R0"):
            faults.append(f"{name} does not face its pair channel")
        if index > 0 and x0 < bounds(north[index - 1])[2] - 0.01:
            faults.append(f"{name} out of west-to-east order")
        if index % 2 == 1:
            gap = x0 - bounds(north[index - 1])[2]
            if not 10.0 - 0.01 <= gap <= 14.0 + 0.06:
                faults.append(f"{name} pair channel {gap:.2f} um, planned 10 to 14")
    # South edge: the reorder half under store pair 0, the framing half under store pair 3.
    for index, name in enumerate(context):
        x0, y0, x1, y1 = bounds(name)
        store_pair = 0 if index < 2 else 3
        span_x0 = bounds(north[2 * store_pair])[0]
        span_x1 = bounds(north[2 * store_pair + 1])[2]
        if y0 - core_y0 > ROW_STEP:
            faults.append(f"{name} not flush with the south edge")
        if x0 < span_x0 - 0.01 or x1 > span_x1 + 0.01:
            faults.append(f"{name} not under store pair {store_pair}")
        if orientation(name) != ("MY" if index % 2 == 0 else "R0"):
            faults.append(f"{name} does not face its pair channel")
    # East column: stacked, pins east, in the middle half of the height.
    for name in egress:
        x0, y0, x1, y1 = bounds(name)
        if orientation(name) != "MY" or core_x1 - x1 > 0.25 * core_width:
            faults.append(f"{name} off the east column")
        if not core_y0 + 0.15 * core_height <= (y0 + y1) / 2 <= core_y1 - 0.15 * core_height:
            faults.append(f"{name} not at mid height")
check("macro regions", not faults, "; ".join(faults) or "every macro in its planned place")

# KEEP-OUTS
short_rows = []
covered_rows = []
for row in PLACED.getRows():
    x0, y0, x1, y1 = box(row.getBBox())
    if x1 - x0 < ROW_MIN_WIDTH - 0.01:
        short_rows.append(row.getName())
    for name in macros:
        mx0, my0, mx1, my1 = bounds(name)
        if x0 < mx1 - 0.01 and x1 > mx0 + 0.01 and y0 < my1 + ROW_HALO - 0.01 and y1 > my0 - ROW_HALO + 0.01:
            covered_rows.append(row.getName())
            break
blockages = len(list(PLACED.getBlockages()))
check("keep-outs", not short_rows and not covered_rows,
      f"{len(short_rows)} rows under {ROW_MIN_WIDTH} um, {len(covered_rows)} rows inside a macro or its "
      f"{ROW_HALO} um halo, {blockages} placement blockages")

# PINS
die_x0, die_y0, die_x1, die_y1 = box(PLACED.getDieArea())
die_width = die_x1 - die_x0


def pin_place(bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return box(shape), shape.getTechLayer().getName()
    return None, None


def edge(rect):
    x0, y0, x1, y1 = rect
    if abs(x0 - die_x0) < 0.01:
        return "west"
    if abs(x1 - die_x1) < 0.01:
        return "east"
    if abs(y0 - die_y0) < 0.01:
        return "south"
    if abs(y1 - die_y1) < 0.01:
        return "north"
    return "inside"


SOUTH_ZONES = {"rx_clk": (0.0, 1 / 3), "core_clk": (1 / 3, 2 / 3), "scan_clk": (1 / 3, 2 / 3), "rec_clk": (2 / 3, 1.0)}
misplaced = []
pin_layers = set()
for bterm in PLACED.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    rect, layer = pin_place(bterm)
    if rect is None:
        misplaced.append(f"{name} unplaced")
        continue
    pin_layers.add(layer)
    planned = "west" if name.startswith("cap_") else "east" if name.startswith("rec_t") else "south"
    if edge(rect) != planned:
        misplaced.append(f"{name} on {edge(rect)}, planned {planned}")
    if name in SOUTH_ZONES:
        low, high = SOUTH_ZONES[name]
        share = ((rect[0] + rect[2]) / 2 - die_x0) / die_width
        if not low <= share <= high:
            misplaced.append(f"{name} at {share:.2f} of the south edge")
check("pin edges", not misplaced, "; ".join(misplaced[:8]) or "capture west, records east, clocks, resets and test south")

# ROUTING LAYERS
tech_layers = [layer.getName() for layer in PLACED.getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = tech_layers[:tech_layers.index("M7") + 1]
supply_layers = set()
for net in PLACED.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                supply_layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
layers_ok = (CONFIG.get("MAX_ROUTING_LAYER") == "M7" and CONFIG.get("MIN_ROUTING_LAYER") in allowed
             and pin_layers <= set(allowed) and supply_layers == {"M7"})
check("routing layers", layers_ok,
      f"signals {CONFIG.get('MIN_ROUTING_LAYER')} to {CONFIG.get('MAX_ROUTING_LAYER')}, signal pins on "
      f"{sorted(pin_layers)}, supply pins on {sorted(supply_layers)}")

# SCAN CHAINS
# The resizer may put buffers or inverters between a flop's QN and the next SI, so each link is
# followed through them.
def chain_sinks(net):
    sinks, outputs, nets, seen_nets = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current.getName() in seen_nets:
            continue
        seen_nets.add(current.getName())
        outputs += [bterm for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(iterm)
            elif master.startswith(("BUF", "INV", "HB")) or iterm.getInst().getName().startswith("scan_out_gate"):
                output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    nets.append(output[0].getNet())
    return sinks, outputs


chains = 0
for index in range(64):
    bterm = PLACED.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        break
    net = bterm.getNet()
    seen = set()
    while net is not None:
        sinks, outputs = chain_sinks(net)
        if outputs:
            chains += 1
            break
        if len(sinks) != 1 or sinks[0].getInst().getName() in seen:
            break
        flop = sinks[0].getInst()
        seen.add(flop.getName())
        net = flop.findITerm("QN").getNet()
check("scan chains", chains == ARGS.chains, f"{chains} chains from scan_in to scan_out, expected {ARGS.chains}")

for key in sorted(PENDING):
    RESULTS.append(False)
    print(f"FAIL floorplan-{key}: listed in signoff/pending, but no check has that name")

passed = sum(RESULTS)
print(f"{passed} passed or open, {len(RESULTS) - passed} failed")
sys.exit(0 if passed == len(RESULTS) else 1)
