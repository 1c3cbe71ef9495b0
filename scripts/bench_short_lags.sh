#!/usr/bin/env bash
# Input and output rates against the 99.9% target when a packet's records
# follow each other within a few hundred cycles. The workload's traffic (a new
# packet every cycle with a random ID, drawn again while its set already holds
# JOIN_WAYS live packets, so that nothing is evicted; out_ready held at 1) with
# one copy a packet, at three pairs of lags (TM record after the ingress
# record, egress record after the TM record): 12 and 10 cycles over 16 seeds,
# 100 and 100 over 8, and the workload's 300 and 200 over 8, each measured over
# 150,000 cycles. Prints each run, then the mean and the worst of each pair,
# and fails if the worst input or output rate of any pair is below 99.9%: the
# short lags miss the target, and the run is kept to track the shortfall.
# BENCH_JOBS runs side by side (8 unless set), each on one thread.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/bench_short_lags
jobs=${BENCH_JOBS:-8}
cycles=${BENCH_CYCLES:-150000}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/madtom_pts.json"))["files"]))')
clock_gate_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
verilator --binary --timing -j 2 --top-module madtom_pts_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -I. --Mdir "$out/obj" -o Vtb "$clock_gate_model" macros/*.sv $files tb/madtom_pts_tb.sv \
  > "$out/build.log" 2>&1 || { grep -A4 '%Error' "$out/build.log" | head -40; exit 1; }

# one line a run: TM lag, egress lag, seed
runs=$out/runs.txt
: > "$runs"
for seed in $(seq 1 16); do echo "12 10 $seed" >> "$runs"; done
for seed in $(seq 1 8); do echo "100 100 $seed" >> "$runs"; done
for seed in $(seq 1 8); do echo "300 200 $seed" >> "$runs"; done
rm -f "$out"/run_*.log
xargs -P "$jobs" -L 1 sh -c '"$0/obj/Vtb" +test=workload +tm_lag=$1 +egress_lag=$2 +seed=$3 \
  +multicast_permille=0 +measure_cycles='"$cycles"' +period_ns=0.888 > "$0/run_$1_$2_$3.log" 2>&1' "$out" < "$runs"

python3 - "$out" "$runs" <<'EOF'
import re, statistics, sys
out, runs = sys.argv[1], sys.argv[2]
pairs = {}
failed = False
for line in open(runs):
    tm, eg, seed = line.split()
    log = f"{out}/run_{tm}_{eg}_{seed}.log"
    text = open(log).read()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if "input_rate_pct" not in figures or "output_rate_pct" not in figures or "BENCH PASS" not in text:
        print(f"lags {tm} and {eg}, seed {seed}: no rate or no bench pass in {log}")
        failed = True
        continue
    cycles = figures.get("cycles", "?")
    print(f"lags {tm} and {eg}, seed {seed}: input {figures['input_rate_pct']}%, "
          f"output {figures['output_rate_pct']}%")
    pairs.setdefault((int(tm), int(eg)), []).append(
        (float(figures["input_rate_pct"]), float(figures["output_rate_pct"])))
for (tm, eg), rates in sorted(pairs.items()):
    ins = [r[0] for r in rates]
    outs = [r[1] for r in rates]
    print(f"FIGURE lags {tm} {eg}: {len(rates)} runs, input mean {statistics.mean(ins):.3f}% worst {min(ins):.3f}% "
          f"best {max(ins):.3f}%; output mean {statistics.mean(outs):.3f}% worst {min(outs):.3f}%")
    if min(ins) < 99.9 or min(outs) < 99.9:
        print(f"lags {tm} and {eg}: below the 99.9% target")
        failed = True
sys.exit(1 if failed else 0)
EOF
