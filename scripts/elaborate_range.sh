#!/usr/bin/env bash
# ============================================================================
# elaborate_range.sh    Lint the RTL across the tracker size range
# ============================================================================
#
# Usage: scripts/elaborate_range.sh [-f FILE_LIST] [ENTRIES ...]
# Without arguments the RTL of rtl/files.f is linted at TRACKER_ENTRIES 24,
# 32 and 40, which must pass, and at 23 and 41, which the RTL's range check
# must stop. Every Verilator warning of the default set counts as an error.

set -u

cd "$(dirname "$0")/.."

file_list=rtl/files.f
if [ "${1:-}" = "-f" ]; then
  file_list=$2
  shift 2
fi

if [ $# -eq 0 ]; then
  set -- 24 32 40 !23 !41
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The clock gate and tie cells come from the kit's Verilog and the SRAMs from the
# project's own models, so every instance resolves to a module.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"

for input in "$file_list" $cell_models $macro_models; do
  if [ ! -f "$input" ]; then
    echo "FAIL missing input $input"
    echo "0 passed, $# failed"
    exit 1
  fi
done

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  echo "0 passed, $# failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# One lint run per tracker size
# ----------------------------------------------------------------------------

passed=0
failed=0

for size in "$@"; do
  entries=${size#!}
  expected=pass
  if [ "$size" != "$entries" ]; then
    expected=fail
  fi

  log=$(mktemp)
  if verilator --lint-only --timing --timescale 1ns/1ps --quiet \
       -Wno-SPECIFYIGN \
       --top-module bis \
       -GTRACKER_ENTRIES="$entries" \
       -f "$file_list" \
       $macro_models \
       $(printf -- '-v %s ' $cell_models) > "$log" 2>&1; then
    outcome=pass
  elif grep -q "USERFATAL.*TRACKER_ENTRIES is $entries, outside" "$log"; then
    outcome=fail
  else
    outcome=error
  fi

  if [ "$outcome" = "$expected" ]; then
    echo "PASS TRACKER_ENTRIES=$entries elaboration ${outcome}ed as expected"
    passed=$((passed + 1))
  else
    cat "$log"
    echo "FAIL TRACKER_ENTRIES=$entries expected $expected, got $outcome"
    failed=$((failed + 1))
  fi
  rm -f "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
