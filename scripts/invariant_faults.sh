#!/usr/bin/env bash
# ============================================================================
# invariant_faults.sh    Bench invariants on the RTL and on planted faults
# ============================================================================
#
# Usage: scripts/invariant_faults.sh [FOLDER]
# Work goes to FOLDER/invariants (default build/mut_a). SIM_RTL holds the
# simulator command and comes from make.

set -u

cd "$(dirname "$0")/.."

work=${1:-build/mut_a}/invariants
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
invariants=tb/bis_invariants.sv
time_limit=${SIM_TIME_LIMIT:-120}

. scripts/bench_setup.sh

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------

bench_setup "$work" $invariants $macro_models $cell_models

# Bench sources around one copy of the RTL
sources() {
  local copy=$1 file
  for file in $rtl_files; do
    echo "$copy/${file#rtl/}"
  done
  echo "$macro_models" | tr ' ' '\n'
  for file in $cell_models; do
    echo "-v $file"
  done
  echo "$bench_files" | tr ' ' '\n'
  echo "$invariants"
}

copy_rtl() {
  local folder=$1
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  sources "$folder/rtl" > "$folder/sources.f"
}

# ----------------------------------------------------------------------------
# Every bench run, invariants bound, in Verilator as the sign-off bench
# ----------------------------------------------------------------------------

# C++ at -O0 builds in half the time, and the runs still take seconds.
clean=$work/clean
copy_rtl "$clean"
echo "BUILD $clean"
if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique \
     -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --Mdir "$clean/obj" --top-module "$bench_top" -o bench -I"$clean/rtl" -Itb \
     -f "$clean/sources.f" > "$clean/build.log" 2>&1; then
  fail build "Verilator build failed, see $clean/build.log"
  finish
fi

run_number=0
while read -r args; do
  [ -n "$args" ] || continue
  run_number=$((run_number + 1))
  log=$clean/run$run_number.log
  timeout "$time_limit" "$clean/obj/bench" $args +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    fail "rtl $args" "no end within $time_limit s"
  elif [ "$status" -ne 0 ] || grep -q -e '%Error' -e 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    fail "rtl $args" "exit $status, see $log"
  else
    pass "rtl $args"
  fi
done < "$work/runs"

# ----------------------------------------------------------------------------
# Planted faults, in the simulator of SIM_RTL
# ----------------------------------------------------------------------------

# simulate FOLDER ARGS: exit status of one run, log in FOLDER/sim.log
simulate() {
  local folder=$1 args=$2
  timeout "$time_limit" $SIM_RTL -f "$folder/sources.f" --top "$bench_top" $args +period_ns="$period_ns" \
    > "$folder/sim.log" 2>&1
}

cases=$(ls tests/cases/invariant_*.patch 2>/dev/null)
if [ -z "$cases" ]; then
  fail faults "no tests/cases/invariant_*.patch"
  finish
fi

for patch in $cases; do
  name=$(basename "$patch" .patch)
  args=$(sed -n 's/^run: *//p' "$patch")
  message=$(sed -n 's/^expect: *//p' "$patch")
  if [ -z "$args" ] || [ -z "$message" ]; then
    fail "$name" "no run or expect line"
    continue
  fi

  # the same run without the fault passes and stays silent
  control=$work/$name/control
  copy_rtl "$control"
  simulate "$control" "$args"
  status=$?
  if [ "$status" -ne 0 ] || grep -q -F "$message" "$control/sim.log" || ! grep -q '^BENCH PASS' "$control/sim.log"; then
    fail "$name" "control run $args did not pass (exit $status), see $control/sim.log"
    continue
  fi

  faulty=$work/$name/fault
  copy_rtl "$faulty"
  if ! patch -s -p1 -d "$faulty" < "$patch" > "$faulty/patch.log" 2>&1; then
    fail "$name" "patch does not apply, see $faulty/patch.log"
    continue
  fi
  simulate "$faulty" "$args"
  status=$?
  if [ "$status" -eq 124 ]; then
    fail "$name" "no end within $time_limit s"
  elif [ "$status" -eq 0 ]; then
    fail "$name" "run $args passed with the fault"
  elif ! grep -q -F "$message" "$faulty/sim.log"; then
    fail "$name" "exit $status without '$message', see $faulty/sim.log"
  else
    pass "$name: $(grep -m 1 -F "$message" "$faulty/sim.log" | sed 's/^ *//')"
  fi
done

finish
