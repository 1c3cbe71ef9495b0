#!/usr/bin/env bash
# Formal checks of the port stages, then the proof on a stage with a broken ready rule
set -euo pipefail
cd "$(dirname "$0")"
out="$(realpath -m "${FORMAL_BUILD:-../build/formal}")"
cpus="${FORMAL_CPU_SET:-0-3}"
mkdir -p "$out"

# Each task must end in PASS. A task that ends in ERROR or runs out of time
# fails the script as well.
run_task() {
  local name=$1
  local task=$2
  local sby=$3
  local status=0
  timeout "${FORMAL_TIMEOUT:-1800}" taskset -c "$cpus" sby -f "$sby" -d "$out/$name" "$task" \
    > "$out/$name.log" 2>&1 || status=$?
  grep -h 'summary:\|DONE' "$out/$name.log" | sed "s/^SBY *[0-9:]* \[[^]]*\]/$name:/"
  return $status
}

run_task prove prove port_stage.sby
run_task order order port_stage.sby
run_task cover cover port_stage.sby

# Bad input: the ready rule lets a third group in, so a stage can hold three.
bad="$out/bad"
rm -rf "$bad"
mkdir -p "$bad/rtl"
sed 's/(held_next != 2'"'"'d2)/(held_next != 2'"'"'d3)/' ../rtl/pts_port_stage.sv > "$bad/rtl/pts_port_stage.sv"
if cmp -s ../rtl/pts_port_stage.sv "$bad/rtl/pts_port_stage.sv"; then
  echo "bad input: the ready rule was not found in pts_port_stage.sv"
  exit 1
fi
sed -e "s|^\.\./rtl/pts_port_stage\.sv|$bad/rtl/pts_port_stage.sv|" \
    -e "s|^\.\./rtl/|$PWD/../rtl/|" \
    -e "s|^\([a-z_]*\.s\?v\)$|$PWD/\1|" port_stage.sby > "$bad/port_stage.sby"
status=0
run_task bad_prove prove "$bad/port_stage.sby" || status=$?
if [ "$status" -eq 0 ] || ! grep -q 'DONE (FAIL' "$out/bad_prove.log"; then
  echo "bad input: the proof did not fail on a stage that can hold three groups"
  exit 1
fi
echo "bad input: the proof fails on a stage that can hold three groups, as it must"
