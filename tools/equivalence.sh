#!/bin/bash
# =============================================================================
# equivalence.sh    eqcheck proof of the placed netlist
# =============================================================================
#
# Usage: tools/equivalence.sh OUT_DIR SYNTH_DIR PLACED_ODB [TRACKER_ENTRIES]
# Run from the repository root, with PLATFORM_DIR, THREADS and WALL set.
# Exits with eqcheck's code, so only 0 passes. RTL_LIST names another copy of
# the RTL than the one in SYNTH_DIR, whose stages still serve as hints.
set -euo pipefail

out=$1
synth=$2
placed=$3
tracker=${4:-}
rtl_list=${RTL_LIST:-$synth/rtl/files.f}
libs=$PLATFORM_DIR/lib/NLDM

# The SRAMs, the RVT clock gate and the RVT revision ties are library cells
# in both designs.
macros=("$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
        "$libs/fakeram_256x64.lib" "$libs/fakeregfile_64x64.lib")
cells=()
for vt in LVT SLVT; do
    cells+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120; do
        cells+=("$libs/asap7sc7p5t_$(printf $group $vt).lib.gz")
    done
done
cells+=("${macros[@]}")

rm -rf "$out"
mkdir -p "$out/in"

# Reference from synthesis' copy of the RTL, without the scan outputs that
# the RTL ties low and the chains drive.
parameters=()
if [ -n "$tracker" ]; then parameters=(-G "TRACKER_ENTRIES=$tracker"); fi
gatesyn ref --top bis --threads "$THREADS" "${parameters[@]}" \
    $(printf -- '--lib %s ' "${macros[@]}") \
    --remove-port scan_out --findings "$out/findings.txt" \
    -o "$out/in/ref.v" $(cat "$rtl_list") 2>&1 | tee "$out/ref.log"

FLOW_DB=$placed EQCHECK_NETLIST=$out/in/net.v \
    laypnr -exit -no_splash -threads "$THREADS" tools/eqcheck_netlist.tcl 2>&1 | tee "$out/netlist.log"
cp -r "$synth/stages" "$out/in/stages"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bis'
verilog_design2_top: 'bis'
liberty_files: [$(printf "'%s', " "${cells[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $WALL
threads: $THREADS
JOB

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path with the inputs one folder below.
cd "$(realpath "$out")"
eqcheck --config job.yaml 2>&1 | tee eqcheck.log
