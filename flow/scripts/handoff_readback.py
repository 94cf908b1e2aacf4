#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
MEMORY = re.compile(r"^fake(ram|regfile)_\w+$")


def run_session(command, env, log):
    """Runs one tool session, keeps its output in log and returns the exit code and the output."""
    result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def show(output, pattern=r"^(miss|netlist|parasitics|physical netlist|abstract|timing model|read-back|"
                        r"\w+_(worst|total|failing|inputs|outputs))\b"):
    """Prints the session's findings, at most 20 misses."""
    misses = 0
    for line in output.splitlines():
        if re.match(pattern, line):
            misses += line.startswith("miss:")
            if not line.startswith("miss:") or misses <= 20:
                print("  " + line)
    if misses > 20:
        print(f"  ... {misses - 20} more misses")


def verilog_ports(path):
    """Port bits and directions of the netlist's top module, read from its declarations."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, bus, high, low, name = match.groups()
                if bus:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
                else:
                    ports[name] = direction
            elif re.match(r"\s*(wire|assign|\w+_ASAP7_|fake)", line):
                break
    return ports


def liberty_groups(text):
    """The file as nested (name, argument, attributes, children) groups. A complex attribute such as
    values("...") is kept as a child without attributes or children."""
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, argument):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            if tokens[position + 1] == ":":
                attributes[key] = tokens[position + 2].strip('"')
                position += 3
            else:
                end = tokens.index(")", position)
                argument_text = " ".join(token.strip('"') for token in tokens[position + 2:end] if token != ",")
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, argument_text))
                else:
                    children.append((key, argument_text, {}, []))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        position += 1
        return (name, argument, attributes, children)

    return group("file", "")


def model_summary(path):
    """Pins, supply pins, the slowest clock-to-output at the smallest load and the clock insertion of a model."""
    root = liberty_groups(path.read_text())
    library = next(child for child in root[3] if child[0] == "library")
    cell = next(child for child in library[3] if child[0] == "cell")
    pins, clock_to_output, insertion = {}, 0.0, {}
    supplies = sorted(child[1] for child in cell[3] if child[0] == "pg_pin")

    def visit_pin(pin):
        nonlocal clock_to_output
        pins[pin[1]] = pin[2].get("direction")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type")
            tables = {child[0]: child for child in timing[3]}
            if kind == "rising_edge":
                for table in ("cell_rise", "cell_fall"):
                    values = next(child[1] for child in tables[table][3] if child[0] == "values")
                    clock_to_output = max(clock_to_output, float(values.split()[0].split(",")[0]))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [float(next(child[1] for child in tables[table][3] if child[0] == "values"))
                          for table in ("cell_rise", "cell_fall")]
                insertion.setdefault(pin[1], []).extend(values)

    for child in cell[3]:
        if child[0] == "pin":
            visit_pin(child)
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    visit_pin(member)
    return cell[1], pins, supplies, clock_to_output, insertion


def check_gds(path, design, die_area, macros):
    import klayout.db as kdb

    misses = []
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return [f"gds: top cells {tops}, expected {design}"]
    top = layout.top_cell()
    box = top.dbbox()
    print(f"  gds: top {design}, {layout.cells()} cells, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    expected = [float(value) for value in die_area]
    if max(abs(a - b) for a, b in zip([box.left, box.bottom, box.right, box.top], expected)) > 0.001:
        misses.append(f"gds: box {box}, the outline is {' '.join(die_area)}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        print(f"  gds: empty cell {name}, {placed.get(name, 0)} placed")
        if not MEMORY.match(name):
            misses.append(f"gds: cell {name} is empty and is no memory macro")
    memories = sum(count for name, count in placed.items() if MEMORY.match(name))
    if memories != macros:
        misses.append(f"gds: {memories} memory macros placed, the physical netlist has {macros}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back without the database.")
    parser.add_argument("views", type=Path, help="hand-off folder")
    parser.add_argument("work", type=Path, help="the view sessions' folder (figures, Liberty and LEF lists)")
    parser.add_argument("--design", default="taconite_ddp")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--no-layout", action="store_true", help="leave out the LEF, physical netlist and GDS")
    parser.add_argument("--logs", type=Path, help="folder for the session logs (default: the work folder)")
    args = parser.parse_args()
    logs = args.logs or args.work
    logs.mkdir(parents=True, exist_ok=True)
    design = args.design
    misses = []

    views = [f"{design}_{mode}_{TAGS[corner]}" for mode in args.modes for corner in args.corners]
    expected = [f"{design}.v", f"{design}.spef"] + [f"{view}.{kind}" for view in views for kind in ("sdc", "lib")]
    if not args.no_layout:
        expected += [f"{design}.lef", f"{design}_physical.v", f"{design}.gds", "hold_buffers.rpt"]
    for name in expected:
        if not (args.views / name).is_file():
            misses.append(f"{name} is missing")
    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        print("read-back FAIL")
        return 1

    # TIMING VIEWS
    logical_instances = None
    models = {}
    for mode in args.modes:
        for corner in args.corners:
            view = f"{design}_{mode}_{TAGS[corner]}"
            print(f"{view}: netlist, SPEF, SDC and Liberty in sta")
            status, output = run_session(
                ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "handoff_readback.tcl")],
                {"HANDOFF_DIR": str(args.views), "DESIGN_NAME": design, "READBACK_VIEW": view,
                 "READBACK_LIBERTY": str(args.work / f"liberty_{corner}.txt"),
                 "READBACK_FIGURES": str(args.work / f"{view}.figures")},
                logs / f"readback_{view}.log")
            show(output)
            if status != 0 or f"read-back {view}: PASS" not in output:
                misses.append(f"{view}: the sta read-back failed (exit {status}), see {logs / f'readback_{view}.log'}")
            found = re.search(r"^netlist: (\d+) instances", output, re.M)
            if found:
                logical_instances = int(found.group(1))
            models[(mode, corner)] = model_summary(args.views / f"{view}.lib")

    # TIMING MODELS
    # With several corners in one session the fast model took the slow clock-to-output, so each
    # mode's models must order SS > TT > FF.
    ports = verilog_ports(args.views / f"{design}.v")
    print(f"{'model':<24} {'clock to output ps':>18}  clock insertion ps")
    for (mode, corner), (cell, pins, supplies, clock_to_output, insertion) in models.items():
        spread = ", ".join(f"{clock} {min(values):.1f} to {max(values):.1f}" for clock, values in sorted(insertion.items()))
        print(f"{design}_{mode}_{TAGS[corner]:<10} {clock_to_output:>18.1f}  {spread}")
        if cell != design:
            misses.append(f"{mode} {corner} model: cell {cell}, expected {design}")
        if pins != ports:
            misses.append(f"{mode} {corner} model: {len(pins)} pins, the netlist has {len(ports)} ports"
                          f" ({len(set(pins.items()) ^ set(ports.items()))} differ in name or direction)")
        if supplies != ["VDD", "VSS"]:
            misses.append(f"{mode} {corner} model: supply pins {supplies}, expected VDD and VSS")
        if clock_to_output == 0.0:
            misses.append(f"{mode} {corner} model: no clock-to-output arc")
    for mode in args.modes:
        order = [models[(mode, corner)][3] for corner in ("slow", "typical", "fast") if (mode, corner) in models]
        if order != sorted(order, reverse=True) or len(set(order)) != len(order):
            misses.append(f"{mode} models: clock-to-output {order} does not fall from SS to FF")

    # LAYOUT VIEWS
    if not args.no_layout:
        layout_list = args.work / "layout.txt"
        die_area = next(line.split()[1:] for line in layout_list.read_text().splitlines() if line.startswith("die_area"))
        print(f"{design}.lef and {design}_physical.v in openroad")
        status, output = run_session(
            ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "handoff_readback_layout.tcl")],
            {"HANDOFF_DIR": str(args.views), "DESIGN_NAME": design, "READBACK_LAYOUT": str(layout_list)},
            logs / "readback_layout.log")
        show(output, r"^(miss|physical netlist|abstract|read-back)\b")
        if status != 0 or "read-back layout: PASS" not in output:
            misses.append(f"layout: the openroad read-back failed (exit {status}), see {logs / 'readback_layout.log'}")
        lef_pins = {match[0]: match[1] for match in re.findall(r"^pin (\S+) (\w+) signal$", output, re.M)}
        if lef_pins != ports:
            misses.append(f"abstract: {len(lef_pins)} signal pins, the netlist has {len(ports)} ports"
                          f" ({len(set(lef_pins.items()) ^ set(ports.items()))} differ in name or direction)")
        found = re.search(r"^physical netlist: (\d+) instances, (\d+) fill.* (\d+) macros$", output, re.M)
        if not found:
            misses.append("physical netlist: no instance count")
        elif logical_instances is not None:
            if int(found.group(1)) - int(found.group(2)) != logical_instances:
                misses.append(f"physical netlist: {found.group(1)} instances less {found.group(2)} fill, decap and tap"
                              f" cells, the netlist has {logical_instances}")

        print(f"{design}.gds in KLayout")
        misses += check_gds(args.views / f"{design}.gds", design, die_area, int(found.group(3)) if found else -1)

    for miss in misses:
        print(f"miss: {miss}")
    print(f"read-back {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
