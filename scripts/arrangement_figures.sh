#!/usr/bin/env bash
# =============================================================================
# arrangement_figures.sh    Figures of one SRAM arrangement at global route
# =============================================================================
#
# Usage: scripts/arrangement_figures.sh FLOW_FOLDER REPORT.txt
# Needs the folder's placed, clock-tree and global-route stages, and the
# part's FLOW_OUTLINE and CLK_PERIOD_PS in the environment.
set -euo pipefail

flow=$1
report=$2
for file in "$flow/3_place.def" "$flow/4_cts.def" "$flow/5_1_grt.def" "$flow/5_1_grt.log"; do
    [[ -s $file ]] || { echo "FAIL $file is missing or empty"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Setup by class after global routing, estimated wires and the built tree
FLOW_DEF=$flow/5_1_grt.def FLOW_SPEF=estimate PATH_MODE=func PATH_CORNER=SS PATH_CHECK=setup PATH_COUNT=1 \
    PATH_REPORT=$work/setup.txt PATH_CLASSES=$work/classes.txt \
    openroad -exit -no_init -no_splash scripts/timing_paths.tcl > "$work/setup.log" 2>&1 || \
    { tail -3 "$work/setup.log"; exit 1; }

# Read-data wires
FLOW_DEF=$flow/3_place.def openroad -exit -no_init -no_splash scripts/read_path.tcl > "$work/read.log" 2>&1 || \
    { tail -3 "$work/read.log"; exit 1; }

# Skew on the built tree, estimated wires
for corner in SS FF; do
    FLOW_DEF=$flow/4_cts.def FLOW_SPEF=placement CLOCK_CORNER=$corner CLOCK_REPORT=$work/clock_$corner.txt \
        openroad -exit -no_init -no_splash scripts/clock_report.tcl > "$work/clock_$corner.log" 2>&1 || true
    grep -q "^CLOCK $corner" "$work/clock_$corner.log" || { echo "FAIL no clock figures at $corner"; exit 1; }
done

overflow=$(grep 'GRT-9038\] Overflow:' "$flow/5_1_grt.log" | tail -1 | sed 's/.*Overflow: //')
[[ -n $overflow ]] || { echo "FAIL no overflow line in $flow/5_1_grt.log"; exit 1; }

{
    echo "Arrangement of $flow at a $CLK_PERIOD_PS ps period"
    echo
    sed -n '3,9p' "$work/classes.txt"
    echo
    grep '^READ' "$work/read.log"
    echo
    grep -h '^CLOCK' "$work"/clock_SS.log "$work"/clock_FF.log | sed 's/$/ (estimated wires, tree before its routed trim)/'
    echo
    echo "GROUTE overflow $overflow"
    grep -h '^FLOW \(setup_wns_ps\|hold_wns_ps\)' "$flow/5_1_grt.log" | sed 's/^FLOW/GROUTE/'
    grep -h '^HOLD grt        cells all total' "$flow/5_1_grt.log" | sed 's/^HOLD grt /GROUTE hold/'
} > "$report"
cat "$report"
