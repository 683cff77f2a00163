# ----------------------------------------------------------------------
# four_state_bench.sh  Shared steps of the four-state bench scripts
# ----------------------------------------------------------------------
#
# Sourced from the repository root by scripts/reset_xcheck.sh and
# scripts/cfg_crossing.sh, after they set check_name, build, bench, top
# and wall_limit_s.

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_seq_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "$check_name: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

check_inputs() {
    local command_name
    for command_name in make sed grep cmp timeout; do
        command -v "$command_name" > /dev/null || fail "$command_name is not installed"
    done
    [ -f tools/sim.mk ]     || fail "tools/sim.mk is missing"
    [ -f "$bench" ]         || fail "$bench is missing"
    [ -r "$kit_seq_model" ] || fail "kit cell model $kit_seq_model is missing"
    [[ $wall_limit_s =~ ^[1-9][0-9]*$ ]] || fail "the time limit is not a number of seconds: $wall_limit_s"
}

# The RTL clock gate names the low-Vt ICG, and the kit ships the
# sequential models for the regular Vt only, so the names are changed in
# a run-time copy.
make_cell_model() {
    mkdir -p "$build"
    sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$kit_seq_model" > "$build/asap7_seq_l.v.new"
    grep -q "module ICGx1_ASAP7_75t_L" "$build/asap7_seq_l.v.new" \
        || fail "the kit cell model has no ICGx1 clock gate"
    mv -f "$build/asap7_seq_l.v.new" "$build/asap7_seq_l.v"
}

# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

# prepare_case NAME WORK [SED_FILE TARGET] empties WORK and writes the
# file list WORK/files.f of the sources, with TARGET replaced by its
# copy through SED_FILE, the cell model and the bench.
prepare_case() {
    local name=$1 work=$2 sed_file=${3:-} target=${4:-}
    local replacement=""

    rm -rf "$work"
    mkdir -p "$work"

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
        if [ -n "$replacement" ] && [ "$file" = "$target" ]; then
            echo "$replacement"
        else
            echo "$file"
        fi
    done > "$work/files.f"
    echo "$build/asap7_seq_l.v" >> "$work/files.f"
    echo "$bench" >> "$work/files.f"
}

# run_prepared NAME WORK START runs the bench on WORK/files.f. It leaves
# the exit status in run_status and the summary line, the one line that
# begins with check_name and PASS or FAIL, in run_summary.
run_prepared() {
    local name=$1 work=$2 start=$3
    local log=$work/sim.log
    local began=$SECONDS

    run_status=0
    timeout "$wall_limit_s" make --no-print-directory -f tools/sim.mk simulate-four-state \
        SIM_FILE_LIST="$work/files.f" SIM_TOP="$top" SIM_LOG="$log" SIM_START="$start" \
        > "$work/make.log" 2>&1 || run_status=$?
    if [ "$run_status" -eq 124 ]; then
        cat "$work/make.log"
        fail "$name: no result after $wall_limit_s s"
    fi

    run_summary=$(grep -E "^$check_name (PASS|FAIL):" "$log" 2>/dev/null || true)
    if [ "$(printf '%s' "$run_summary" | grep -c "^$check_name")" -ne 1 ]; then
        tail -n 30 "$work/make.log" "$log" 2>/dev/null || true
        fail "$name: the run did not reach its summary line (exit $run_status)"
    fi
    echo "$name ($((SECONDS - began)) s): $run_summary"
}

# expect_failure NAME WORK MESSAGE requires the last run to have failed
# with MESSAGE in its log.
expect_failure() {
    local name=$1 work=$2 expected=$3
    if [ "$run_status" -eq 0 ] || [[ $run_summary != "$check_name FAIL:"* ]]; then
        fail "$name: the bad case passed (exit $run_status)"
    fi
    if ! grep -qF "$expected" "$work/sim.log"; then
        fail "$name: failed, but without '$expected', see $work/sim.log"
    fi
    echo "$name: failed as expected with '$expected'"
}

# expect_pass NAME WORK requires the last run to have passed.
expect_pass() {
    local name=$1 work=$2
    if [ "$run_status" -ne 0 ] || [[ $run_summary != "$check_name PASS:"* ]]; then
        grep -E "^(ERROR|WARNING)|^ *Time:" "$work/sim.log" | head -n 40 || true
        fail "$name: failed (exit $run_status), see $work/sim.log"
    fi
}
