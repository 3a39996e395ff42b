#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh    Four-state reset simulation of RTL and netlists
# ============================================================================
#
# Usage: scripts/reset_four_state.sh [rtl[=FILE_LIST]] [netlist[=NETLIST]] ...
# Without arguments the RTL of rtl/files.f and the synthesized netlist are
# run. Each netlist given runs in a folder named after its file. SIM_RTL
# and SIM_NETLIST hold the simulator commands and come from make.

set -u

cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  set -- rtl netlist
fi

work=${SIMCHECKS:-build/simchecks}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench=tests/reset_four_state_tb.sv
time_limit=${SIM_TIME_LIMIT:-600}

passed=0
failed=0

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# One run: name, simulator command, source list
# ----------------------------------------------------------------------------

simulate() {
  local name=$1 command=$2 sources=$3 log=$4 start status
  if [ -z "$command" ]; then
    fail "$name" "no simulator command (SIM_RTL, SIM_NETLIST)"
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" $command -f "$sources" --top reset_four_state_tb > "$log" 2>&1
  status=$?
  grep -E '^(RESET|PHASE|MISS|RESULT) ' "$log"

  if [ "$status" -eq 124 ]; then
    fail "$name" "no end within $time_limit s"
  elif [ "$status" -ne 0 ]; then
    fail "$name" "simulator exit $status, see $log"
  elif ! grep -q '^RESULT reset_four_state PASS' "$log"; then
    fail "$name" "no pass line in $log"
  else
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for target in "$@"; do
  kind=${target%%=*}
  input=${target#*=}
  [ "$input" = "$target" ] && input=""
  if [ "$kind" != rtl ] && [ "$kind" != netlist ]; then
    fail "$target" "unknown kind, expected rtl or netlist"
    continue
  fi
  folder=$work/reset_$kind
  if [ "$kind" = netlist ] && [ -n "$input" ]; then
    folder=$work/reset_$(basename "$input" .v)
  fi
  mkdir -p "$folder"
  sources=$folder/sources.f

  case $kind in
    rtl)
      input=${input:-rtl/files.f}
      if [ ! -f "$input" ]; then
        fail "$kind" "missing file list $input"
        continue
      fi
      sed -e 's://.*::' -e 's:#.*::' "$input" | awk 'NF {print $1}' > "$sources"
      # The clock gate and the revision ties instantiate the kit's cells, so
      # their models are read as libraries.
      echo "$macro_models" | tr ' ' '\n' >> "$sources"
      echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$sources"
      echo "-v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >> "$sources"
      command=${SIM_RTL:-}
      ;;
    netlist)
      input=${input:-build/flow/synth/bis.v}
      if [ ! -f "$input" ]; then
        fail "$kind" "missing netlist $input"
        continue
      fi
      # The kit's models exist for RVT only. Every threshold flavour has
      # the same function, so the copy is renamed to RVT.
      sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$input" > "$folder/bis.v"
      echo "$folder/bis.v" > "$sources"
      echo "$macro_models" | tr ' ' '\n' >> "$sources"
      for model in "$cell_dir"/asap7sc7p5t_*.v "$cell_dir"/empty.v; do
        echo "-v $model" >> "$sources"
      done
      command=${SIM_NETLIST:-}
      ;;
  esac
  echo "$bench" >> "$sources"

  missing=""
  for file in $(sed 's/^-v //' "$sources"); do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    fail "$kind" "missing$missing"
    continue
  fi

  echo "RUN $kind $input"
  simulate "$kind" "$command" "$sources" "$folder/sim.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
