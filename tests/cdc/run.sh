#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/cdc/tests}
rtl=$root/rtl
macros=$root/tb/macros
here=$root/tests/cdc
mkdir -p "$work"
cd "$work"

# BUILD
# tb_sync_cell.sv stands in for rtl/sync_cell.sv and gives each bit its own wire delay.
vl="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"
gate="$rtl/clock_gate.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for side in INGRESS EGRESS; do
  $vl -D$side --top-module tb_fifo -Mdir obj_$side -o tb \
    $rtl/taconite_pkg.sv $here/tb_sync_cell.sv $rtl/regfile_64x64.sv $rtl/regfile_128x64.sv \
    $macros/fakeregfile_64x64.v $macros/fakeregfile_128x64.v $rtl/ingress_fifo.sv $rtl/egress_fifo.sv \
    $gate $here/tb_fifo.sv > build_$side.log 2>&1
done
$vl --top-module tb_capture -Mdir obj_capture -o tb \
  $rtl/taconite_pkg.sv $here/tb_sync_cell.sv $rtl/regfile_64x64.sv $macros/fakeregfile_64x64.v \
  $rtl/ingress_fifo.sv $rtl/capture_input.sv $gate $here/tb_capture.sv > build_capture.log 2>&1

# RUNS
failed=0
check() {
  local name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name"
    failed=1
  fi
}

for side in INGRESS EGRESS; do
  for pair in "1280 1024" "1024 1280" "1024 1000" "1000 1024" "1280 1000" "1000 1280"; do
    set -- $pair
    for seed in 1 2; do
      check "${side,,}_w$1_r$2_s$seed" ./obj_$side/tb +verilator+seed+$seed +wp=$1 +rp=$2 +cycles=200000 +preset=5
    done
    check "${side,,}_w$1_r$2_short_resets" ./obj_$side/tb +wp=$1 +rp=$2 +cycles=100000 +preset=10 +rstmin=1 +rstspan=6
  done
done

for seed in 1 2 3; do
  check "capture_s$seed" ./obj_capture/tb +verilator+seed+$seed +cycles=200000
  check "capture_resets_s$seed" ./obj_capture/tb +verilator+seed+$seed +cycles=200000 +preset=5
done

# The Gray checks must fire when a pointer is cleared under a running reader.
for side in INGRESS EGRESS; do
  if ./obj_$side/tb +selftest=1 +cycles=20000 2>&1 | grep -q 'non-Gray step'; then
    echo "pass  ${side,,}_gray_check_fires"
  else
    echo "FAIL  ${side,,}_gray_check_fires"
    failed=1
  fi
done

exit $failed
