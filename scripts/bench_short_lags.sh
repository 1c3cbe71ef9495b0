#!/usr/bin/env bash
# Workload run with a packet's records 12 and 10 cycles apart across the
# streams, against the 99.9% rate target. This traffic lies outside the one the
# target is stated for, and the run is kept to track the shortfall.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/bench_short_lags
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/madtom_pts.json"))["files"]))')
clock_gate_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
verilator --binary --timing -j 2 --top-module madtom_pts_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -I. --Mdir "$out/obj" -o Vtb "$clock_gate_model" macros/*.sv $files tb/madtom_pts_tb.sv \
  > "$out/build.log" 2>&1 || { grep -A4 '%Error' "$out/build.log" | head -40; exit 1; }
"$out/obj/Vtb" +test=workload +tm_lag=12 +egress_lag=10 +period_ns=0.888 > "$out/run.log" 2>&1
grep '^FIGURE input_rate_pct\|^FIGURE output_rate_pct\|^BENCH' "$out/run.log"
rate=$(awk '/^FIGURE input_rate_pct/ {print $3}' "$out/run.log")
if [ -z "$rate" ]; then
  echo "short-lag workload: no input rate printed"
  exit 1
fi
awk -v rate="$rate" 'BEGIN { if (rate < 99.9) { print "short-lag workload: input rate " rate "% is below 99.9%"; exit 1 } }'
