#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = sorted((PROJECT / "tb/macros").glob("*.v"))

PARSER = argparse.ArgumentParser(description="Shift simulation of the stitched scan chains")
PARSER.add_argument("netlist", type=Path, help="stitched netlist or database of taconite_ddp")
PARSER.add_argument("chains", type=Path, help="chain list written by scan_stitch.tcl")
PARSER.add_argument("--work", type=Path, default=PROJECT / "build/scan_shift", help="build folder")
PARSER.add_argument("--seed", type=int, default=1)
ARGS = PARSER.parse_args()
ARGS.work.mkdir(parents=True, exist_ok=True)
started = time.time()

# CHAIN LIST
lengths = {}
domains = {}
with open(ARGS.chains) as chain_file:
    next(chain_file)
    for line in chain_file:
        chain, order, _, domain = line.split()
        chain = int(chain)
        if int(order) != lengths.get(chain, 0):
            sys.exit(f"SCAN FAIL: chain {chain} is out of order in {ARGS.chains}")
        lengths[chain] = int(order) + 1
        domains[chain] = domain

# NETLIST
# A database is written out as Verilog first.
if ARGS.netlist.suffix == ".odb":
    written = ARGS.work / "netlist.v"
    script = ARGS.work / "write_netlist.tcl"
    script.write_text(f"read_db {ARGS.netlist.resolve()}\nwrite_verilog {written}\n")
    with open(ARGS.work / "netlist.log", "w") as log:
        if subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"SCAN FAIL: no netlist written from {ARGS.netlist}")
    ARGS.netlist = written
netlist = ARGS.netlist.read_text()
scan_flops = len(re.findall(r"^\s*SDFH\w+\s", netlist, re.MULTILINE))
if scan_flops != sum(lengths.values()):
    sys.exit(f"SCAN FAIL: the netlist has {scan_flops} scan flops, the chain list {sum(lengths.values())}")

# CELL MODELS
# The kit ships RVT models only, and its LVT and SLVT cells have the same function under another
# suffix. Its UDP tables are dropped because Verilator reads none, so the flops and clock gates
# get the behavioral models below.
kit_text = ""
for name in KIT_FILES:
    text = (KIT_MODELS / name).read_text()
    kit_text += re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)

masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
models = []
for suffix in sorted({master.rsplit("_", 1)[1] for master in masters}):
    models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", kit_text))
for master in sorted(masters):
    if master.startswith("SDFH"):
        models.append(f"module {master} (output reg QN, input D, SE, SI, CLK);\n"
                      f"  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"
                      f"endmodule\n")
    elif master.startswith("ICG"):
        models.append(f"module {master} (output GCLK, input ENA, SE, CLK);\n"
                      f"  reg enable;\n"
                      f"  always_latch if (!CLK) enable = ENA | SE;\n"
                      f"  assign GCLK = CLK & enable;\n"
                      f"endmodule\n")
    elif re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", master):
        sys.exit(f"SCAN FAIL: no model for {master}")
cell_models = ARGS.work / "cells.v"
cell_models.write_text("\n".join(models))

# BUILD
binary = ARGS.work / "obj/scan_shift_tb"
command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
           "--Mdir", str(ARGS.work / "obj"), "-o", "scan_shift_tb", "--output-split", "20000", "-CFLAGS", "-O1",
           "--x-initial", "unique", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
           str(PROJECT / "tests/scan/scan_shift_tb.sv"), str(cell_models), str(ARGS.netlist),
           *map(str, MACRO_MODELS)]
with open(ARGS.work / "build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"SCAN FAIL: Verilator build failed, see {ARGS.work / 'build.log'}")
built = time.time()

# SHIFT
plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
run = subprocess.run([str(binary), f"+seed={ARGS.seed}", "+verilator+rand+reset+2",
                      f"+verilator+seed+{ARGS.seed}", *plusargs], capture_output=True, text=True)
(ARGS.work / "run.log").write_text(run.stdout + run.stderr)
verdict = "SCAN FAIL: no verdict from the simulation"
for line in run.stdout.splitlines():
    match = re.match(r"chain (\d+): (.*)", line)
    if match:
        print(f"chain {match.group(1)} ({domains[int(match.group(1))]}): {match.group(2)}")
    elif line.startswith("SCAN "):
        verdict = line
print(f"build {built - started:.0f} s, shift {time.time() - built:.1f} s")
print(verdict)
sys.exit(0 if verdict.startswith("SCAN PASS") and run.returncode == 0 else 1)
