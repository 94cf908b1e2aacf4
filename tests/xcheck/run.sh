#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/taconite_ddp/base/1_2_yosys.v}
work=${WORK:-$root/build/xcheck}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
here=$root/tests/xcheck

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

[ -f "$netlist" ] || fail "missing input $netlist"
[ -d "$stdcell" ] || fail "missing cell models in $stdcell"

# ICARUS 13
iverilog_bin=""
for candidate in $(which -a iverilog); do
  version=$("$candidate" -V 2>&1 | head -1 || true)
  if [[ $version == *"version 13."* ]]; then
    iverilog_bin=$candidate
    break
  fi
done
[ -n "$iverilog_bin" ] || fail "no Icarus Verilog 13 on PATH"
vvp_bin=$(dirname "$iverilog_bin")/vvp
[ -x "$vvp_bin" ] || fail "no vvp beside $iverilog_bin"

# CELL MODELS
# The kit ships RVT models only, and every file repeats the same primitives. The primitives are
# kept once, and the modules are copied for the LVT and SLVT names that the netlist uses.
mkdir -p "$work"
models=$work/asap7_cells.v
awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$models"
for flavor in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' "$file" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g"
  done
done >> "$models"

# BUILD AND RUN
# Icarus cannot read the models' edge-sensitive ifnone paths and skips them with a "sorry".
"$iverilog_bin" -g2012 -s tb_xcheck -o "$work/xcheck.vvp" \
  "$here/tb_xcheck.sv" "$models" "$root"/tb/macros/*.v "$netlist" > "$work/build.log" 2>&1 ||
  { grep -v 'sorry: ifnone' "$work/build.log" | head -20; fail "the netlist did not build"; }
"$vvp_bin" -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q '^PASS$' "$work/run.log" || fail "a control output was unknown after a reset, or the run did not finish"
