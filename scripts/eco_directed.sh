#!/usr/bin/env bash
# ============================================================================
# eco_directed.sh    Directed snoop spacing runs of the ECO trial
# ============================================================================
#
# Usage: scripts/eco_directed.sh [rtl[=FILE_LIST]] [netlist[=NETLIST]] ...
# Without arguments the trial's patched RTL and ECO'd netlist are run.
# SIM_RTL and SIM_NETLIST hold the simulator commands and come from make.

set -u

cd "$(dirname "$0")/.."

trial=build/eco/snoop_spacing
if [ $# -eq 0 ]; then
  set -- rtl netlist
fi

work=$trial/directed
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
macro_models="sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench=tests/cases/snoop_spacing_tb.sv
time_limit=${SIM_TIME_LIMIT:-600}

passed=0
failed=0

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# One run: name, simulator command, source list, strap path, strap value
# ----------------------------------------------------------------------------

simulate() {
  local name=$1 command=$2 sources=$3 strap_path=$4 strap=$5
  local folder log start status
  folder=$(dirname "$sources")/strap$strap
  log=$folder/sim.log
  mkdir -p "$folder"
  cp "$sources" "$folder/sources.f"

  if [ -z "$command" ]; then
    fail "$name strap=$strap" "no simulator command (SIM_RTL, SIM_NETLIST)"
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" $command -f "$folder/sources.f" --top snoop_spacing_tb \
    +define+SPACING_STRAP="$strap_path" +strap="$strap" > "$log" 2>&1
  status=$?
  grep -E '^(ERROR|SNOOPS|RESULT) ' "$log"

  if [ "$status" -eq 124 ]; then
    fail "$name strap=$strap" "no end within $time_limit s"
  elif [ "$status" -ne 0 ]; then
    fail "$name strap=$strap" "simulator exit $status, see $log"
  elif ! grep -q "^RESULT snoop_spacing strap=$strap PASS" "$log"; then
    fail "$name strap=$strap" "no pass line in $log"
  else
    echo "PASS $name strap=$strap ($(( $(date +%s) - start )) s)"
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

  case $kind in
    rtl)
      input=${input:-$trial/rtl/files.f}
      folder=$work/rtl
      ;;
    netlist)
      input=${input:-$trial/eco.v}
      folder=$work/$(basename "$input" .v)
      ;;
  esac
  if [ ! -f "$input" ]; then
    fail "$kind" "missing input $input"
    continue
  fi
  mkdir -p "$folder"
  sources=$folder/sources.f

  case $kind in
    rtl)
      sed -e 's://.*::' -e 's:#.*::' "$input" | awk 'NF {print $1}' > "$sources"
      echo "$macro_models" | tr ' ' '\n' >> "$sources"
      # The clock gate, the revision ties and the spacing strap instantiate
      # the kit's cells, so their models are read as libraries.
      echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$sources"
      echo "-v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >> "$sources"
      command=${SIM_RTL:-}
      strap_path=u_dut.u_snoop_queue.spacing_strap
      ;;
    netlist)
      # The kit's models exist for RVT only. Every threshold flavour has
      # the same function, so the copy is renamed to RVT.
      sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$input" > "$folder/bis.v"
      echo "$folder/bis.v" > "$sources"
      echo "$macro_models" | tr ' ' '\n' >> "$sources"
      for model in "$cell_dir"/asap7sc7p5t_*.v "$cell_dir"/empty.v; do
        echo "-v $model" >> "$sources"
      done
      command=${SIM_NETLIST:-}
      # The strap pin stays on spare group 35's tie-low net. Forcing the net
      # also drives that group's unused inputs, which change nothing.
      strap_path=u_dut.spare_g35_low_1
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
  for strap in 0 1; do
    simulate "$kind" "$command" "$sources" "$strap_path" "$strap"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
