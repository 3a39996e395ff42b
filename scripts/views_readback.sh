#!/usr/bin/env bash
# =============================================================================
# views_readback.sh    Hand-off views of bis read back as a top would
# =============================================================================
#
# Usage: scripts/views_readback.sh VIEW_DIR FINAL.def WORK_DIR
# SDC_MISS holds the timer's words for a constraint that matches nothing,
# VIEW_PERIODS the main periods of the speed grades in ps.
set -uo pipefail

view_dir=$1
def=$2
work=$3
threads=${THREADS:-4}
sdc_miss=${SDC_MISS:?SDC_MISS must give the pattern of a constraint miss}
periods=${VIEW_PERIODS:?VIEW_PERIODS must give the main period of each speed grade}
mkdir -p "$work"
status=0

fail() {
    echo "FAIL $*"
    status=1
}

# Runs one openroad session and keeps its log.
session() {
    local log=$1 script=$2
    shift 2
    env "$@" openroad -threads "$threads" -exit -no_init -no_splash "$script" > "$work/$log.log" 2>&1
}

# A speed grade is named by its main clock in MHz.
grade_of() {
    awk -v period="$1" 'BEGIN { printf "%d\n", 1.0e6 / period + 0.5 }'
}

# -----------------------------------------------------------------------------
# Views present
# -----------------------------------------------------------------------------

grade_sdc=$(for period in $periods; do echo "bis_func_$(grade_of "$period").sdc"; done)
for view in bis.gds bis.lef bis.v bis_SS.lib bis_FF.lib bis_SS.spef bis_FF.spef $grade_sdc \
            bis_shift.sdc bis_clock.txt bis_SS_arrival.txt bis_FF_arrival.txt; do
    [[ -s $view_dir/$view ]] || fail "view $view is missing or empty"
done
[[ -s $def ]] || fail "layout $def is missing or empty"
(( status == 0 )) || exit 1

# The clock report gives the arrival and lead of all 20 SRAM clock pins at
# SS and at FF.
sram_lines=$(grep -cE '^u_\S+\.u_macro/[rw]?clk +-?[0-9.]+ +-?[0-9.]+$' "$view_dir/bis_clock.txt")
echo "CLOCK REPORT $sram_lines SRAM clock pins with arrival and lead"
(( sram_lines == 40 )) || fail "clock report gives $sram_lines SRAM pin lines, not 20 at each corner"

# -----------------------------------------------------------------------------
# Outline and pins
# -----------------------------------------------------------------------------

session pins scripts/views_pins.tcl VIEW_LEF="$view_dir/bis.lef" || status=1
grep -E '^(OUTLINE|CLOCK|PINS|FAIL)' "$work/pins.log"
grep -q '^PINS' "$work/pins.log" || fail "pin check ended early: $(tail -1 "$work/pins.log")"

# -----------------------------------------------------------------------------
# Extractions of the two corners
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners' nets should
# carry equal capacitance. Differences are counted, never assumed away.
awk '
    FNR == 1 { file++ }
    /^\*D_NET/ { net = $2; cap[file, net] = $3; if (file == 1) names[net] = 1; section = ""; next }
    /^\*(CONN|CAP|RES|END)/ { section = $1; next }
    section == "*RES" && NF == 4 { res[file, net] += $4 }
    END {
        nets = 0; missing = 0; cap_differ = 0; res_differ = 0; cap_gap = 0; res_gap = 0
        for (name in names) {
            nets++
            if (!((2, name) in cap)) { missing++; continue }
            gap = cap[1, name] - cap[2, name]; if (gap < 0) gap = -gap
            if (gap > 0) cap_differ++
            if (gap > cap_gap) cap_gap = gap
            gap = res[1, name] - res[2, name]; if (gap < 0) gap = -gap
            if (gap > 0) res_differ++
            if (gap > res_gap) res_gap = gap
        }
        printf "SPEF SS and FF: %d nets, %d missing at FF\n", nets, missing
        printf "SPEF capacitance differs on %d of %d nets, by %.1e fF at most\n", cap_differ, nets, cap_gap * 1000
        printf "SPEF resistance differs on %d of %d nets, by %.3f ohm at most\n", res_differ, nets, res_gap
        exit (nets == 0 || missing > 0)
    }' "$view_dir/bis_SS.spef" "$view_dir/bis_FF.spef" || fail "SPEF files do not cover the same nets"
cmp -s "$view_dir/bis_SS.spef" "$view_dir/bis_FF.spef" \
    && echo "SPEF SS and FF files are byte for byte equal" \
    || echo "SPEF SS and FF files differ in $(diff "$view_dir/bis_SS.spef" "$view_dir/bis_FF.spef" | grep -c '^<') lines"

# -----------------------------------------------------------------------------
# Constraints on the netlist
# -----------------------------------------------------------------------------

sdc_checks="shift:10000.0:bis_shift.sdc"
for period in $periods; do
    sdc_checks+=" func:$period:bis_func_$(grade_of "$period").sdc"
done
for check in $sdc_checks; do
    IFS=: read -r mode period file <<< "$check"
    label=${file#bis_}
    label=${label%.sdc}
    session "sdc_$label" scripts/views_sdc.tcl VIEW_DIR="$view_dir" VIEW_SDC="$view_dir/$file" VIEW_MODE="$mode" \
        CLK_PERIOD_PS="$period" || status=1
    grep -E '^(SDC|FAIL)' "$work/sdc_$label.log"
    grep -q "^SDC $label ring" "$work/sdc_$label.log" || fail "$label SDC check ended early: $(tail -1 "$work/sdc_$label.log")"
    if grep -E "$sdc_miss" "$work/sdc_$label.log" | head -3; then
        fail "$label SDC names objects that the netlist lacks"
    fi
done

# -----------------------------------------------------------------------------
# Port timing through the Liberty views against the flat layout
# -----------------------------------------------------------------------------

# One grade and corner a session, for the layout and for the top alike. The
# flat session names the reference registers that sign-off counts the port
# budgets from, and the views' arrivals must name the same.
table_head="Grade|"
for period in $periods; do
    grade=$(grade_of "$period")
    for corner in SS FF; do
        run=${grade}_$corner
        session "flat_$run" scripts/views_flat.tcl FLOW_DEF="$def" VIEW_SPEF="$view_dir/bis_$corner.spef" \
            VIEW_CORNER="$corner" CLK_PERIOD_PS="$period" SLACK_FILE="$work/flat_$run.txt"
        if [[ ! -s $work/flat_$run.txt ]]; then
            fail "flat timing at $corner, $grade MHz ended early: $(tail -1 "$work/flat_$run.log")"
            continue
        fi
        for clock in clk ring_clk; do
            signoff_reference=$(awk -v corner="$corner" -v clock="$clock" \
                '$1 == "REFERENCE" && $2 == corner && $3 == clock { print $4 }' "$work/flat_$run.log")
            view_reference=$(awk -v clock="$clock" '$1 == clock { print $5 }' "$view_dir/bis_${corner}_arrival.txt")
            if [[ -z $signoff_reference || $view_reference != "$signoff_reference" ]]; then
                fail "$corner arrivals name ${view_reference:-no register} as reference register of $clock, sign-off ${signoff_reference:-none}"
            fi
        done

        session "top_$run" scripts/views_top.tcl VIEW_DIR="$view_dir" VIEW_CORNER="$corner" CLK_PERIOD_PS="$period" \
            FLAT_FILE="$work/flat_$run.txt" WORK_DIR="$work" || status=1
        grep -E '^(PINS|CLOCK)' "$work/top_$run.log"
        grep -E "^(${table_head}[0-9]+ +(SS|FF) |DIFF|FAIL)" "$work/top_$run.log"
        table_head=""
        grep -q '^Grade' "$work/top_$run.log" || fail "top timing at $corner, $grade MHz ended early: $(tail -1 "$work/top_$run.log")"
    done
done

if (( status == 0 )); then
    echo "READBACK PASS"
else
    echo "READBACK FAIL"
fi
exit $status
