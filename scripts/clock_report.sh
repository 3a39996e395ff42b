#!/usr/bin/env bash
# =============================================================================
# clock_report.sh    Hand-off clock report of bis at SS and FF
# =============================================================================
#
# Usage: scripts/clock_report.sh FINAL.def FINAL.spef REPORT.txt
set -euo pipefail

def=$1
spef=$2
report=$3
for file in "$def" "$spef"; do
    [[ -s $file ]] || { echo "FAIL $file is missing or empty"; exit 1; }
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One corner a session, so that no corner's delays leak into the other.
status=0
for corner in SS FF; do
    FLOW_DEF=$def FLOW_SPEF=$spef CLOCK_CORNER=$corner CLOCK_REPORT=$work/$corner.txt \
        openroad -exit -no_init -no_splash scripts/clock_report.tcl > "$work/$corner.log" 2>&1 || status=1
    grep -E '^(CLOCK|FAIL)' "$work/$corner.log" || true
    if [[ ! -s $work/$corner.txt ]]; then
        echo "FAIL no report at $corner"
        tail -3 "$work/$corner.log"
        status=1
    fi
done

cat "$work"/SS.txt <(echo) "$work"/FF.txt > "$report" 2>/dev/null || true
exit $status
