#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset check of the block and bad cases
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/reset_xcheck.sh [design|bad|all]"
mode=${1:-design}
case $mode in
    design|bad|all) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

build=$root/build/xcheck
bench=$root/tests/reset_xcheck/quagga_reset_xcheck_tb.sv
top=quagga_reset_xcheck_tb
wall_limit_s=${XCHECK_WALL_S:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_seq_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "reset xcheck: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for command_name in make sed grep cmp timeout; do
    command -v "$command_name" > /dev/null || fail "$command_name is not installed"
done
[ -f tools/sim.mk ] || fail "tools/sim.mk is missing"
[ -f "$bench" ]     || fail "$bench is missing"
[ -r "$kit_seq_model" ] || fail "kit cell model $kit_seq_model is missing"

sources=()
for pattern in rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv models/*.v; do
    [ -f "$pattern" ] || fail "no source matches $pattern"
    sources+=("$root/$pattern")
done

mkdir -p "$build"

# The RTL clock gate names the low-Vt ICG, and the kit ships the
# sequential models for the regular Vt only, so the names are changed in
# a run-time copy.
sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$kit_seq_model" > "$build/asap7_seq_l.v.new"
grep -q "module ICGx1_ASAP7_75t_L" "$build/asap7_seq_l.v.new" \
    || fail "the kit cell model has no ICGx1 clock gate"
mv -f "$build/asap7_seq_l.v.new" "$build/asap7_seq_l.v"

# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

# run_case NAME START [SED_FILE TARGET] writes the case's file list, with
# TARGET replaced by its copy through SED_FILE, and runs the bench. It
# leaves the exit status in run_status and the summary line in
# run_summary.
run_case() {
    local name=$1 start=$2 sed_file=${3:-} target=${4:-}
    local work=$build/$name
    local list=$work/files.f
    local log=$work/sim.log

    rm -rf "$work"
    mkdir -p "$work"

    local replacement=""
    if [ -n "$sed_file" ]; then
        [ -f "$sed_file" ] || fail "$name: $sed_file is missing"
        [ -f "$target" ]   || fail "$name: $target is missing"
        replacement=$work/$(basename "$target")
        sed -f "$sed_file" "$target" > "$replacement"
        if cmp -s "$target" "$replacement"; then
            fail "$name: $sed_file no longer changes $target, so the case would test the design"
        fi
    fi

    local file
    for file in "${sources[@]}"; do
        if [ -n "$replacement" ] && [ "$file" = "$root/$target" ]; then
            echo "$replacement"
        else
            echo "$file"
        fi
    done > "$list"
    echo "$build/asap7_seq_l.v" >> "$list"
    echo "$bench" >> "$list"

    local began=$SECONDS
    run_status=0
    timeout "$wall_limit_s" make --no-print-directory -f tools/sim.mk simulate-four-state \
        SIM_FILE_LIST="$list" SIM_TOP="$top" SIM_LOG="$log" SIM_START="$start" \
        > "$work/make.log" 2>&1 || run_status=$?
    if [ "$run_status" -eq 124 ]; then
        cat "$work/make.log"
        fail "$name: no result after $wall_limit_s s"
    fi

    run_summary=$(grep -E "^reset xcheck (PASS|FAIL):" "$log" 2>/dev/null || true)
    if [ "$(printf '%s' "$run_summary" | grep -c '^reset xcheck')" -ne 1 ]; then
        tail -n 30 "$work/make.log" "$log" 2>/dev/null || true
        fail "$name: the run did not reach its summary line (exit $run_status)"
    fi
    echo "$name ($((SECONDS - began)) s): $run_summary"
}

# ----------------------------------------------------------------------
# The design
# ----------------------------------------------------------------------

check_design() {
    run_case design unknown
    if [ "$run_status" -ne 0 ] || [[ $run_summary != "reset xcheck PASS:"* ]]; then
        grep -E "^(ERROR|WARNING)|^ *Time:" "$build/design/sim.log" | head -n 40 || true
        fail "design: failed (exit $run_status), see $build/design/sim.log"
    fi
}

# ----------------------------------------------------------------------
# Bad cases, each of which must fail with its own message
# ----------------------------------------------------------------------

# name | start | sed file | file it changes | message expected in the log
bad_cases=(
    "gr_last_unreset|unknown|tests/cases/reset_xcheck_gr_last_unreset.sed|rtl/top/quagga_gr_egress.sv|X check: gr_last is "
    "ql_ready_early|unknown|tests/cases/reset_xcheck_ql_ready_early.sed|rtl/top/quagga_ql_ingress.sv|reset check: ql_ready is not low"
    "sram_read_off|unknown|tests/cases/reset_xcheck_sram_read_off.sed|rtl/tile/quagga_tile_sram.sv|X check: sg_data is "
    "zero_start|zero|||did not start in four states"
)

check_bad_cases() {
    local entry name start sed_file target expected
    for entry in "${bad_cases[@]}"; do
        IFS='|' read -r name start sed_file target expected <<< "$entry"
        run_case "$name" "$start" "${sed_file:+$root/$sed_file}" "$target"
        if [ "$run_status" -eq 0 ] || [[ $run_summary != "reset xcheck FAIL:"* ]]; then
            fail "$name: the bad case passed"
        fi
        if ! grep -qF "$expected" "$build/$name/sim.log"; then
            fail "$name: failed, but without '$expected', see $build/$name/sim.log"
        fi
        echo "$name: failed as expected with '$expected'"
    done
}

began=$SECONDS
case $mode in
    design) check_design ;;
    bad)    check_bad_cases ;;
    all)    check_design; check_bad_cases ;;
esac
echo "reset xcheck: $mode passed in $((SECONDS - began)) s"
