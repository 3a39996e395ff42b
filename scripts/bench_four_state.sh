#!/usr/bin/env bash
# ============================================================================
# bench_four_state.sh    Bench runs on the RTL in four states
# ============================================================================
#
# Usage: scripts/bench_four_state.sh [WORK_FOLDER]
# Runs every bench run of design.json on the RTL in the simulator of SIM_RTL,
# from an unknown state: every run starts with both resets. Each run prints
# a PASS or FAIL line.

set -u

cd "$(dirname "$0")/.."

work=${1:-build/simchecks/bench_four_state}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
time_limit=${SIM_TIME_LIMIT:-300}

. scripts/bench_setup.sh

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

bench_setup "$work" $macro_models $cell_models

{
  for file in $rtl_files $macro_models; do
    echo "$file"
  done
  # the clock gate and revision wrappers instantiate the kit's cells
  for file in $cell_models; do
    echo "-v $file"
  done
  for file in $bench_files; do
    echo "$file"
  done
} > "$work/sources.f"

# ----------------------------------------------------------------------------
# One line per run
# ----------------------------------------------------------------------------

run_number=0
while read -r args; do
  [ -n "$args" ] || continue
  run_number=$((run_number + 1))
  log=$work/run$run_number.log
  start=$(date +%s)
  timeout "$time_limit" $SIM_RTL -f "$work/sources.f" --top "$bench_top" $args +period_ns="$period_ns" \
    > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    fail "$args" "no end within $time_limit s"
  elif [ "$status" -ne 0 ]; then
    fail "$args" "simulator exit $status, see $log"
  elif grep -q 'BENCH FAIL' "$log"; then
    fail "$args" "$(grep -m 1 'BENCH FAIL' "$log")"
  elif ! grep -q '^BENCH PASS' "$log"; then
    fail "$args" "no pass line in $log"
  else
    pass "$args ($(( $(date +%s) - start )) s)"
  fi
done < "$work/runs"

if [ "$run_number" -eq 0 ]; then
  fail design.json "no bench runs listed"
fi
finish
