#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh  Scan shift through every chain of the routed tile
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/scan_shift.sh [design|bad|all] [NETLIST [CHAIN_REPORT]]"
mode=${1:-design}
case $mode in
    design|bad|all) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

results=$root/build/quagga_tile/layout/results/asap7/quagga_tile/base
reports=$root/build/quagga_tile/layout/reports/asap7/quagga_tile/base
netlist=${2:-$results/6_final.v}
chain_report=${3:-$reports/4_scan_chains.rpt}
build=$root/build/quagga_tile/scan_shift
bench=$root/tests/scan_shift/quagga_tile_scan_tb.sv
top=quagga_tile_scan_tb
wall_limit_s=${SCAN_SHIFT_WALL_S:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
sram_model=$root/models/fakeram7_256x256.v
bad_case=$root/tests/cases/scan_shift_cut.sed

fail() {
    echo "scan shift: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for command_name in make sed grep awk cmp timeout; do
    command -v "$command_name" > /dev/null || fail "$command_name is not installed"
done
[ -f tools/netlist_sim.mk ] || fail "tools/netlist_sim.mk is missing"
for file in "$bench" "$netlist" "$chain_report" "$sram_model" "$bad_case"; do
    [ -s "$file" ] || fail "$file is missing"
done

# Chain lengths from the table at the head of the report
lengths=()
while read -r chain flops; do
    lengths[$chain]=$flops
done < <(awk '$1 == "chain" && $2 == "flops" { table = 1; next }
              table && NF == 0 { exit }
              table && $1 ~ /^[0-9]+$/ { print $1, $2 }' "$chain_report")
[ "${#lengths[@]}" -eq 6 ] || fail "$chain_report gives ${#lengths[@]} chains, not 6"
plusargs=""
for chain in "${!lengths[@]}"; do
    plusargs+=" +length$chain=${lengths[$chain]}"
done

mkdir -p "$build"

# The kit ships its cell models for the regular Vt alone. The low and
# super-low Vt names are made in run-time copies, without the shared
# primitives, which the regular copy keeps.
cells=$build/asap7_cells.v
: > "$cells.new"
for model in "$cell_models"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [ -r "$model" ] || fail "kit cell model $model is missing"
    cat "$model" >> "$cells.new"
    for flavour in L SL; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells.new"
    done
done
grep -q "module SDFHx1_ASAP7_75t_L" "$cells.new" || fail "the cell models have no SDFHx1"
mv -f "$cells.new" "$cells"

# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

# run_case NAME [SED_FILE] simulates the netlist, or its copy through
# SED_FILE, and leaves the exit status in run_status and the summary
# line in run_summary.
run_case() {
    local name=$1 sed_file=${2:-}
    local work=$build/$name
    local log=$work/sim.log
    local tile=$netlist

    rm -rf "$work"
    mkdir -p "$work"
    if [ -n "$sed_file" ]; then
        tile=$work/$(basename "$netlist")
        sed -f "$sed_file" "$netlist" > "$tile"
        if cmp -s "$netlist" "$tile"; then
            fail "$name: $sed_file no longer changes the netlist, so the case would test the design"
        fi
    fi
    printf '%s\n' "$cells" "$sram_model" "$tile" "$bench" > "$work/files.f"

    local began=$SECONDS
    run_status=0
    timeout "$wall_limit_s" make --no-print-directory -f tools/netlist_sim.mk simulate-netlist \
        SIM_FILE_LIST="$work/files.f" SIM_TOP="$top" SIM_LOG="$log" SIM_ARGS="$plusargs" \
        > "$work/make.log" 2>&1 || run_status=$?
    if [ "$run_status" -eq 124 ]; then
        cat "$work/make.log"
        fail "$name: no result after $wall_limit_s s"
    fi

    run_summary=$(grep -E "scan shift (PASS|FAIL):" "$log" 2>/dev/null | tail -n 1 || true)
    if [ -z "$run_summary" ]; then
        tail -n 30 "$work/make.log" "$log" 2>/dev/null || true
        fail "$name: the run did not reach its summary line (exit $run_status)"
    fi
    echo "$name ($((SECONDS - began)) s): ${run_summary#*scan shift }"
}

# ----------------------------------------------------------------------
# The routed netlist, and a netlist with a chain cut
# ----------------------------------------------------------------------

check_design() {
    run_case design
    grep -E "^chain [0-9]" "$build/design/sim.log" || true
    if [ "$run_status" -ne 0 ] || [[ $run_summary != *"scan shift PASS:"* ]]; then
        grep -E "scan_out|Error" "$build/design/sim.log" | head -n 20 || true
        fail "design: failed (exit $run_status), see $build/design/sim.log"
    fi
}

check_bad_case() {
    run_case chain_cut "$bad_case"
    if [ "$run_status" -eq 0 ] || [[ $run_summary != *"scan shift FAIL:"* ]]; then
        fail "chain_cut: the cut chain passed"
    fi
    echo "chain_cut: failed as expected"
}

began=$SECONDS
case $mode in
    design) check_design ;;
    bad)    check_bad_case ;;
    all)    check_design; check_bad_case ;;
esac
echo "scan shift: $mode passed in $((SECONDS - began)) s"
