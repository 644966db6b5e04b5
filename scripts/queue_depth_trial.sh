#!/bin/bash
# Sustained workload in RTL simulation at another QUEUE_DEPTH, built outside the repository's own bench
# Usage: scripts/queue_depth_trial.sh DEPTH [BUILD_FOLDER] [THREADS]
set -euo pipefail

depth=${1:?queue depth}
build=${2:-build}
threads=${3:-2}
repo=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$build/depth_$depth" && cd "$build/depth_$depth" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Package and file list at the new depth
sed "s/localparam int QUEUE_DEPTH = [0-9]*;/localparam int QUEUE_DEPTH = $depth;/" \
  "$repo/rtl/partition/subchannel_pkg.sv" > "$work/subchannel_pkg.sv"
grep -q "QUEUE_DEPTH = $depth;" "$work/subchannel_pkg.sv"
sed -e "s#^rtl/partition/subchannel_pkg.sv#$work/subchannel_pkg.sv#" \
    -e "s#^\([a-z][a-z_]*/\)#$repo/\1#" -e "s#^-y #-y $repo/#" \
  "$repo/tb/bench.f" > "$work/bench.f"

# Build
cells=()
for cell in "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  cells+=(-v "$cell")
done
if [ ! -x "$work/obj/bench" ] || [ -n "$(find "$repo/rtl" "$repo/tb" "$work/subchannel_pkg.sv" -newer "$work/obj/bench" -name '*.sv' -print -quit)" ]; then
  verilator --binary --timing -Wno-fatal -j "$threads" --top-module bannerstone_tb -f "$work/bench.f" \
    "${cells[@]}" -Mdir "$work/obj" -o bench > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; exit 1; }
fi

# Workload run
"$work/obj/bench" +test=workload +seed=1 +period_ns=0.952 > "$work/workload.log" 2>&1 || true
grep -E '^(window of|FIGURE column_slot_pct|BENCH)' "$work/workload.log"
grep -q '^BENCH PASS' "$work/workload.log"
