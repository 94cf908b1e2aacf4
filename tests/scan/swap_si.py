#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PARSER = argparse.ArgumentParser(description="Copy a netlist with the SI nets of two scan flops swapped")
PARSER.add_argument("netlist", type=Path)
PARSER.add_argument("copy", type=Path)
PARSER.add_argument("flops", nargs=2, help="instance names as the chain list gives them")
ARGS = PARSER.parse_args()

text = ARGS.netlist.read_text()
spans = []
nets = []
for flop in ARGS.flops:
    # The chain list keeps the database's escapes, and the netlist writes the name escaped whole.
    name = "\\" + flop.replace("\\", "") + " "
    start = text.index(name)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
    spans.append(match.span(1))
    nets.append(match.group(1))

for span, net in sorted(zip(spans, reversed(nets)), reverse=True):
    text = text[:span[0]] + net + text[span[1]:]
ARGS.copy.write_text(text)
print(f"{ARGS.flops[0]} SI {nets[0]} -> {nets[1]}, {ARGS.flops[1]} SI {nets[1]} -> {nets[0]}")
