#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cfg_crossing.sh  Configuration crossing across both resets, and bad cases
# ----------------------------------------------------------------------
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/cfg_crossing.sh [design|bad|all|restored] [source root]"
mode=${1:-design}
case $mode in
    design|bad|all|restored) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
[ $# -le 2 ] || { echo "$usage" >&2; exit 2; }

check_name="cfg crossing"
build=$root/build/cfg_crossing
bench=$root/tests/cfg_crossing/quagga_cfg_crossing_tb.sv
top=quagga_cfg_crossing_tb
wall_limit_s=${CFG_CROSSING_WALL_S:-300}
source scripts/four_state_bench.sh

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

check_inputs

if [ $# -ge 2 ]; then
    source_root=$(cd "$caller" && cd "$2" 2> /dev/null && pwd) \
        || fail "source root $2 is missing"
else
    source_root=$root
fi

if [ "$source_root" = "$root" ]; then
    work_root=$build/repository
else
    work_root=$build/$(printf '%s' "${source_root#"$root"/}" | tr -c 'A-Za-z0-9_-' '_')
fi

top_files=(rtl/top/quagga_apb_regs.sv rtl/top/quagga_cfg_receiver.sv)
for file in "${top_files[@]}"; do
    [ -f "$source_root/$file" ] || fail "$source_root/$file is missing"
done

# The window's copy holds only rtl/top and is built with the repository's
# rtl/common, so a source root without rtl/common takes the repository's.
common_root=$source_root
if [ ! -d "$source_root/rtl/common" ]; then
    common_root=$root
    echo "cfg crossing: $source_root has no rtl/common, the repository's is used"
fi

sources=()
for pattern in "$common_root"/rtl/common/*.sv; do
    [ -f "$pattern" ] || fail "no source matches $common_root/rtl/common/*.sv"
    sources+=("$pattern")
done
for file in "${top_files[@]}"; do
    sources+=("$source_root/$file")
done

make_cell_model

# ----------------------------------------------------------------------
# The design
# ----------------------------------------------------------------------

check_design() {
    prepare_case design "$work_root/design"
    run_prepared design "$work_root/design" unknown
    expect_pass design "$work_root/design"
}

# ----------------------------------------------------------------------
# Bad cases, each of which must fail with its own message
# ----------------------------------------------------------------------

# name | sed file | file it changes, from the source root | message expected in the log
bad_cases=(
    "ack_reset|tests/cases/cfg_crossing_ack_reset.sed|rtl/top/quagga_cfg_receiver.sv|but the acknowledge that the APB side took"
    "take_in_reset|tests/cases/cfg_crossing_take_in_reset.sed|rtl/top/quagga_cfg_receiver.sv|in reset, the pending set changed"
    "ack_in_reset|tests/cases/cfg_crossing_ack_in_reset.sed|rtl/top/quagga_cfg_receiver.sv|the acknowledge rose in reset"
    "q_base_untaken|tests/cases/cfg_crossing_q_base_untaken.sed|rtl/top/quagga_cfg_receiver.sv|but the APB side's set was"
    "write_at_end|tests/cases/cfg_crossing_write_at_end.sed|rtl/top/quagga_apb_regs.sv|while cfg_req was high"
    "no_reset_send|tests/cases/cfg_crossing_no_reset_send.sed|rtl/top/quagga_apb_regs.sv|after settling, the pending set"
)

check_bad_cases() {
    local entry name sed_file changed expected
    for entry in "${bad_cases[@]}"; do
        IFS='|' read -r name sed_file changed expected <<< "$entry"
        [[ " ${top_files[*]} " == *" $changed "* ]] \
            || fail "$name: $changed is not one of the sources of the bench"
        prepare_case "$name" "$work_root/$name" "$root/$sed_file" "$source_root/$changed"
        run_prepared "$name" "$work_root/$name" unknown
        expect_failure "$name" "$work_root/$name" "$expected"
    done
}

# ----------------------------------------------------------------------
# The receiver before its mend, as release 1.0's top is laid out
# ----------------------------------------------------------------------

# The bench must fail on that receiver, so the source root is the copy
# that the top of release 1.0 is built from.
check_restored() {
    prepare_case restored "$work_root/restored"
    run_prepared restored "$work_root/restored" unknown
    expect_failure restored "$work_root/restored" "before the reset, but returned"
}

began=$SECONDS
echo "cfg crossing: sources from $source_root"
case $mode in
    design) check_design ;;
    bad)    check_bad_cases ;;
    all)    check_design; check_bad_cases ;;
    restored) check_restored ;;
esac
echo "cfg crossing: $mode passed in $((SECONDS - began)) s"
