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

check_name="reset xcheck"
build=$root/build/xcheck
bench=$root/tests/reset_xcheck/quagga_reset_xcheck_tb.sv
top=quagga_reset_xcheck_tb
wall_limit_s=${XCHECK_WALL_S:-900}
source scripts/four_state_bench.sh

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

check_inputs

sources=()
for pattern in rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv models/*.v; do
    [ -f "$pattern" ] || fail "no source matches $pattern"
    sources+=("$root/$pattern")
done

make_cell_model

# ----------------------------------------------------------------------
# The design
# ----------------------------------------------------------------------

check_design() {
    prepare_case design "$build/design"
    run_prepared design "$build/design" unknown
    expect_pass design "$build/design"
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
        prepare_case "$name" "$build/$name" "${sed_file:+$root/$sed_file}" "${target:+$root/$target}"
        run_prepared "$name" "$build/$name" "$start"
        expect_failure "$name" "$build/$name" "$expected"
    done
}

began=$SECONDS
case $mode in
    design) check_design ;;
    bad)    check_bad_cases ;;
    all)    check_design; check_bad_cases ;;
esac
echo "reset xcheck: $mode passed in $((SECONDS - began)) s"
