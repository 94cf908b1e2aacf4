#!/usr/bin/env bash
# Core pipeline latency on the sustained workload, on a replay under line-rate traffic and after swaps at line rate.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/latency
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Itb/macros -Mdir "$out/obj" --top-module latency_tb \
  rtl/taconite_pkg.sv $(ls rtl/*.sv | grep -v taconite_pkg) tb/macros/*.v tests/latency/latency_tb.sv \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1

# close_train and swap_beside are listed misses: the hold of a replay close keeps every later record waiting,
# whatever its connection, so their records reach the egress FIFO more than 22 cycles after the input register.
status=0
for name in workload reorder_rate swap_settle swap_neighbour swap_short swap_short_aligned close_cut close_train swap_beside; do
  "$out/obj/Vlatency_tb" +case=$name > "$out/$name.log" 2>&1 || true
  grep -E "^case |^FIGURE|ERROR" "$out/$name.log" | head -20
  grep -q "^LATENCY PASS" "$out/$name.log" || status=1
done
exit $status
