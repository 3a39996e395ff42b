#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift simulation through every chain
# ============================================================================
#
# Usage: scripts/scan_shift.sh [NETLIST]
# Without an argument the placed, stitched netlist is run. SIM_NETLIST
# holds the simulator command and comes from make.

set -u

cd "$(dirname "$0")/.."

netlist=${1:-build/flow/3_place.v}
work=${SIMCHECKS:-build/simchecks}/scan
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench=tests/scan_shift_tb.sv
time_limit=${SIM_TIME_LIMIT:-300}

finish() {
  if [ "$1" = PASS ]; then
    echo "PASS scan_shift $netlist ($2)"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL scan_shift $netlist: $2"
  echo "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${SIM_NETLIST:-}" ] || finish FAIL "no simulator command (SIM_NETLIST)"
[ -f "$netlist" ] || finish FAIL "missing netlist"
for file in $macro_models $bench "$cell_dir"/asap7sc7p5t_*.v "$cell_dir"/empty.v; do
  [ -f "$file" ] || finish FAIL "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# The kit's models exist for RVT only. Every threshold flavour has the same
# function, so the copy is renamed to RVT.
sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$work/bis.v"

scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_R\b' "$work/bis.v")
[ "$scan_flops" -gt 0 ] || finish FAIL "no scan flops in the netlist"

{
  echo "$work/bis.v"
  echo "$macro_models" | tr ' ' '\n'
  for model in "$cell_dir"/asap7sc7p5t_*.v "$cell_dir"/empty.v; do
    echo "-v $model"
  done
  echo "$bench"
} > "$work/sources.f"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout "$time_limit" $SIM_NETLIST -f "$work/sources.f" --top scan_shift_tb \
  +scan_flops="$scan_flops" > "$work/sim.log" 2>&1
status=$?
grep -E '^(CHAIN|CHAINS|RESULT) |ERROR' "$work/sim.log"

[ "$status" -ne 124 ] || finish FAIL "no end within $time_limit s"
[ "$status" -eq 0 ] || finish FAIL "simulator exit $status, see $work/sim.log"
grep -q '^RESULT scan_shift PASS' "$work/sim.log" || finish FAIL "no pass line in $work/sim.log"
finish PASS "$scan_flops scan flops, $(( $(date +%s) - start )) s"
