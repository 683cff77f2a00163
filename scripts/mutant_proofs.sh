#!/usr/bin/env bash
# ----------------------------------------------------------------------
# mutant_proofs.sh  Formal proofs of the equivalent surviving mutants
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
tests=$root/tests/mutant_proofs
build=${MUTANT_PROOF_BUILD:-$root/build/mutant_proofs}
limit_s=${MUTANT_PROOF_LIMIT_S:-1800}

fail() {
    echo "mutant proofs: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for command_name in yosys yosys-abc yosys-smtbmc yices-smt2 sby sed cmp grep timeout; do
    command -v "$command_name" > /dev/null || fail "$command_name is not installed"
done

fadd_rtl=$root/rtl/common/quagga_fadd.sv
softmax_rtl=$root/rtl/top/quagga_softmax.sv
lane_rtl=$root/rtl/tile/quagga_tile_lane.sv
for file in "$fadd_rtl" "$softmax_rtl" "$lane_rtl" \
            "$tests"/{quagga_clock_gate_pass.sv,fadd_miter.sv,fadd.sby,exponent_input_lemma.sv,exponent_input.sby,lane_adder.sv,lane_proof.tcl}; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$build"
build=$(cd "$build" && pwd)

passed=0
failed=0
failures=""

# report NAME SECONDS RESULT TEXT prints one line and counts it.
report() {
    local name=$1 seconds=$2 result=$3 text=$4
    if [ "$result" = passed ]; then
        echo "$name ($seconds s): $text"
    else
        echo "$name ($seconds s): FAILED, $text"
    fi
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# mutate SOURCE COPY EXPRESSION... writes COPY through each sed expression
# in turn, and fails when one of them no longer changes the text.
mutate() {
    local source=$1 copy=$2 expression
    shift 2
    cp "$source" "$copy.new"
    for expression in "$@"; do
        sed -e "$expression" "$copy.new" > "$copy.step"
        if cmp -s "$copy.new" "$copy.step"; then
            echo "mutant proofs: '$expression' no longer changes $source" >&2
            rm -f "$copy.new" "$copy.step"
            return 1
        fi
        mv -f "$copy.step" "$copy.new"
    done
    mv -f "$copy.new" "$copy"
}

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# run_sby NAME EXPECT MESSAGE SBY_FILE [TASK]: a proof (EXPECT pass) must
# end in PASS, a control (EXPECT fail) in FAIL with MESSAGE in its log.
run_sby() {
    local name=$1 expect=$2 message=$3 sby_file=$4 task=${5:-}
    local work=$build/$name
    local log=$build/$name.log
    local began=$SECONDS status=0

    (cd "$tests" && timeout "$limit_s" sby -f -d "$work" "$sby_file" $task) > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - began))

    if [ "$status" -eq 124 ]; then
        report "$name" "$seconds" failed "no result after $limit_s s, see $log"
        return
    fi

    local done_line
    done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1 || true)
    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ]; then
            report "$name" "$seconds" passed "proved"
        else
            report "$name" "$seconds" failed "${done_line:-no result} (exit $status), see $log"
        fi
    elif [ "$status" -eq 2 ] && [ "$done_line" = "DONE (FAIL, rc=2)" ] && grep -qF "$message" "$log"; then
        local step
        step=$(grep -o "failed assertion .* step [0-9]*" "$log" | tail -n 1 | grep -o "step [0-9]*" || true)
        report "$name" "$seconds" passed "failed as expected with '$message'${step:+ at $step}"
    else
        report "$name" "$seconds" failed "expected a failure with '$message', got ${done_line:-no result} (exit $status), see $log"
    fi
}

# run_lane NAME EXPECT COPY: the proof must close by induction, the
# control must find a counterexample in the base case.
run_lane() {
    local name=$1 expect=$2 copy=$3
    local log=$build/$name.log
    local began=$SECONDS status=0

    FADD_RTL=$fadd_rtl LANE_RTL=$lane_rtl LANE_MUTANT=$copy \
        timeout "$limit_s" yosys -q -l "$log" -c "$tests/lane_proof.tcl" > "$build/$name.out" 2>&1 || status=$?
    local seconds=$((SECONDS - began))

    if [ "$status" -eq 124 ]; then
        report "$name" "$seconds" failed "no result after $limit_s s, see $log"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$log"; then
            report "$name" "$seconds" passed "proved"
        else
            report "$name" "$seconds" failed "no proof (exit $status), see $log"
        fi
    elif [ "$status" -ne 0 ] && grep -q "model found for base case: FAIL!" "$log" \
         && grep -q "proof did fail" "$log"; then
        report "$name" "$seconds" passed "failed as expected with a base case counterexample"
    else
        report "$name" "$seconds" failed "expected a base case counterexample (exit $status), see $log"
    fi
}

echo "mutant proofs: limit of $limit_s s a run, results in $build"
began=$SECONDS

# ----------------------------------------------------------------------
# Top mutant 2, constant of b_magnitude in quagga_fadd
# ----------------------------------------------------------------------

# The control sets bit 30 instead, so that a zero b outweighs every a
# below 2.0 and the swap reaches the sum.
fadd_rename='s/^module quagga_fadd (/module quagga_fadd_mutant (/'
fadd_constant="s/b_zero ? 31'd0 : b\[30:0\]/b_zero ? 31'h"

if mutate "$fadd_rtl" "$build/quagga_fadd_mutant.sv" "$fadd_rename" "${fadd_constant}0000_1000 : b[30:0]/" \
   && mutate "$fadd_rtl" "$build/quagga_fadd_control.sv" "$fadd_rename" "${fadd_constant}4000_0000 : b[30:0]/"; then
    FADD_RTL=$fadd_rtl FADD_MUTANT=$build/quagga_fadd_mutant.sv \
        run_sby fadd_proof pass "" fadd.sby
    FADD_RTL=$fadd_rtl FADD_MUTANT=$build/quagga_fadd_control.sv \
        run_sby fadd_control fail "Assert failed in fadd_miter" fadd.sby
else
    report fadd_proof 0 failed "no mutated copy"
    report fadd_control 0 failed "no mutated copy"
fi

# ----------------------------------------------------------------------
# Top mutant 16, enable of u_exponent_input_gate stuck at 1
# ----------------------------------------------------------------------

# The lemma is a model of the register's surroundings, so the copy is
# made only to show that the RTL still holds both enables the model takes.
softmax_gate='/u_exponent_input_gate (/,/);/s/(rst | (stage_valid\[18\] & ~stall))/(1'"'"'b1)/'

if mutate "$softmax_rtl" "$build/quagga_softmax_mutant.sv" "$softmax_gate" \
   && grep -q "\.enable  *(stage_valid\[17\] & ~stall)" "$softmax_rtl"; then
    run_sby exponent_input_proof pass "" exponent_input.sby proof
    run_sby exponent_input_control fail "Assert failed in exponent_input_lemma" exponent_input.sby control
else
    report exponent_input_proof 0 failed "the enables of $softmax_rtl no longer match the model"
    report exponent_input_control 0 failed "the enables of $softmax_rtl no longer match the model"
fi

# ----------------------------------------------------------------------
# Tile mutant 17, high_underflow compare in quagga_tile_lane
# ----------------------------------------------------------------------

# The mutant compares against a signed 1-bit 1 (that is -1), the control
# against +1, which flushes normal products of exponent 1.
lane_rename='s/^module quagga_tile_lane (/module quagga_tile_lane_mutant (/'
lane_compare="s/(exponent_high <= 11'sd0)/(exponent_high <= "

if mutate "$lane_rtl" "$build/quagga_tile_lane_mutant.sv" "$lane_rename" "${lane_compare}\$signed(1'b1))/" \
   && mutate "$lane_rtl" "$build/quagga_tile_lane_control.sv" "$lane_rename" "${lane_compare}11'sd1)/"; then
    run_lane lane_proof pass "$build/quagga_tile_lane_mutant.sv"
    run_lane lane_control fail "$build/quagga_tile_lane_control.sv"
else
    report lane_proof 0 failed "no mutated copy"
    report lane_control 0 failed "no mutated copy"
fi

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

[ -z "$failures" ] || echo "mutant proofs: failed:$failures"
echo "mutant proofs: $passed passed, $failed failed in $((SECONDS - began)) s"
[ "$failed" -eq 0 ]
