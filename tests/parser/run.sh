#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/parser/unit}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module tb_parser \
  -Mdir "$build/obj" -o tb_parser \
  "$root/rtl/taconite_pkg.sv" "$root/rtl/frame_parser.sv" "$root/rtl/payload_aligner.sv" "$root/rtl/clock_gate.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/parser/tb_parser.sv" > "$build/verilator.log"

# random traffic with idle input cycles and stalled outputs
status=0
for seed in 1 2 3 4; do
  python3 "$root/tests/parser/parser_model.py" generate "$build/seed$seed" --seed "$seed" --frames 3000
  "$build/obj/tb_parser" +case="$build/seed$seed" +idle=$((seed * 9 % 40)) +stall=$((seed * 13 % 50)) \
    +verilator+seed+$seed > "$build/seed$seed/log.txt" || status=1
  python3 "$root/tests/parser/parser_model.py" compare "$build/seed$seed" || status=1
done

# back-to-back 64-byte frames must run at one beat per cycle
python3 "$root/tests/parser/parser_model.py" generate "$build/minimum" --minimum --frames 1000
"$build/obj/tb_parser" +case="$build/minimum" +idle=0 +stall=0 > "$build/minimum/log.txt" || status=1
python3 "$root/tests/parser/parser_model.py" compare "$build/minimum" || status=1
grep -q "input beats 2000 in 2000 cycles" "$build/minimum/log.txt" || { echo "FAIL: 64-byte frames below one beat per cycle"; status=1; }

exit $status
