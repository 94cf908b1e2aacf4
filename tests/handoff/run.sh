#!/bin/bash
# Broken copies of the hand-off views, each of which the read-back must refuse for its own reason.
# Usage: tests/handoff/run.sh HANDOFF_DIR WORK_DIR SCRATCH_DIR
set -u
views=$(realpath "$1")
work=$(realpath "$2")
scratch=$3
readback="python3 $(dirname "$0")/../../flow/scripts/handoff_readback.py"
failures=0

# copy NAME: a folder of links to the views, in which the case replaces one file
copy() {
  case_dir=$scratch/$1
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  ln -s "$views"/* "$case_dir"/
}

# expect NAME PATTERN: the read-back of the func views at SS must fail with a miss that matches
expect() {
  $readback "$scratch/$1" "$work" --modes func --corners slow --no-layout --logs "$scratch/$1.logs" > "$scratch/$1.out" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -E "^ *miss: $2" "$scratch/$1.out"; then
    echo "$1: refused as expected"
    grep -E "^ *miss: $2" "$scratch/$1.out" | head -3
  else
    echo "$1: not refused for the expected reason (exit $status), see $scratch/$1.out"
    failures=$((failures + 1))
  fi
}

# SPEF WITHOUT ONE NET
copy spef_net
rm "$case_dir/taconite_ddp.spef"
awk '/^\*D_NET/ && !done { skip = 1; print $2 > "/dev/stderr" }
     skip { if (/^\*END/) { skip = 0; done = 1 }; next }
     { print }' "$views/taconite_ddp.spef" > "$case_dir/taconite_ddp.spef" 2> "$scratch/spef_net.removed"
echo "spef_net: removed $(grep -m1 -F "$(cat "$scratch/spef_net.removed") " "$views/taconite_ddp.spef")"
expect spef_net "parasitics: .* has no parasitics"
rm "$case_dir/taconite_ddp.spef"

# SDC NAMING A MISSING PORT
# The capture stream has no tready, since a tap cannot stall.
copy sdc_port
rm "$case_dir/taconite_ddp_func_ss.sdc"
cp "$views/taconite_ddp_func_ss.sdc" "$case_dir/"
echo "set_output_delay 100 -clock [get_clocks {rx_clk}] [get_ports {cap_tready}]" >> "$case_dir/taconite_ddp_func_ss.sdc"
expect sdc_port "constraints: .*cap_tready"

if [ $failures -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
