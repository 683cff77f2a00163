#!/usr/bin/env bash
# ----------------------------------------------------------------------
# bench_cases.sh  Directed bench runs against faulty RTL copies
# ----------------------------------------------------------------------
#
# Each tests/cases/bench_*.sed names the RTL or bench file it applies to
# and the bench run that must catch it. The fault goes into a copy of the
# sources, assertions are left out so that only the bench's own checks
# judge, and the named run must end without BENCH PASS. BENCH_CASE_BUILD gives
# another build folder than build/bench_cases.
#
# Cases named tile_bench_*.sed go to the tile bench (tests/quagga_tile_tb.sv)
# in the same way, and name their run with its plusargs. Case files given
# as arguments run alone.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
build=${BENCH_CASE_BUILD:-$root/build/bench_cases}
threads=${BENCH_CASE_THREADS:-4}

fail() {
    echo "bench cases: $*" >&2
    exit 1
}

for command_name in verilator make python3 sed timeout; do
    command -v "$command_name" > /dev/null || fail "$command_name is not installed"
done

# RTL and bench files in the order of the design files
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/quagga_abw.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/quagga_abw.json"))["bench"]["files"]))')
mapfile -t tile_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/quagga_tile.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in designs/quagga_abw.json"
[ ${#tile_files[@]} -gt 0 ] || fail "no RTL files in designs/quagga_tile.json"
tile_bench_files=(tb/quagga_model_pkg.sv tests/quagga_tile_tb.sv)
models=(models/fakeram7_256x256.v models/fakeram_256x64.v "$build/clock_gate_cell.sv")

# Behaviour of the kit's clock-gate cell, which the RTL instantiates: a
# latch open while the clock is low, and the gated clock after it.
mkdir -p "$build"
cat > "$build/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
CELL

if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=(tests/cases/bench_*.sed tests/cases/tile_bench_*.sed)
fi
[ -f "${cases[0]}" ] || fail "no bench cases in tests/cases"

caught=0
missed=0
for case_file in "${cases[@]}"; do
    [ -f "$case_file" ] || fail "$case_file does not exist"
    name=$(basename "$case_file" .sed)
    if [[ $name == tile_bench_* ]]; then
        target=$(grep -o "Applied to \(rtl\|tests\)/[^,]*" "$case_file" | cut -d' ' -f3)
        run=$(grep -o "+test=[a-z_]*\( +[a-z_]*=[0-9]*\)*" "$case_file" | head -1)
        top=quagga_tile_tb
        sources_listed=("${tile_files[@]}" "${tile_bench_files[@]}")
    else
        target=$(grep -o "Applied to \(rtl\|tb\)/[^,]*" "$case_file" | cut -d' ' -f3)
        run=$(grep -o "test=[a-z_]*" "$case_file" | head -1)
        [ -z "$run" ] || run="+$run"
        top=quagga_abw_tb
        sources_listed=("${rtl_files[@]}" "${bench_files[@]}")
    fi
    [ -n "$target" ] && [ -n "$run" ] || fail "$case_file names no RTL or bench file or run"

    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work/tests"
    cp -r rtl "$work/rtl"
    cp -r tb "$work/tb"
    cp tests/quagga_tile_tb.sv "$work/tests/"
    sed -i -f "$case_file" "$work/$target"
    if cmp -s "$target" "$work/$target"; then
        fail "$name: the fault did not change $target"
    fi

    sources=()
    for file in "${sources_listed[@]}"; do
        sources+=("$work/$file")
    done
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --no-assert \
        --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        "${models[@]}" "${sources[@]}" > "$work/verilate.log" 2>&1 \
        || fail "$name: the bench did not build, see $work/verilate.log"
    make -s -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$work/compile.log" 2>&1 || fail "$name: the bench did not compile, see $work/compile.log"

    status=0
    read -r -a run_args <<< "$run"
    timeout 300 "$work/obj/bench" "${run_args[@]}" +period_ns=1.111 > "$work/run.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log"; then
        echo "$name: $run passed, the fault was not caught"
        missed=$((missed + 1))
    else
        echo "$name: $run caught it: $(grep -m1 -h 'BENCH FAIL\|Error\|%Error' "$work/run.log" || echo "exit $status")"
        caught=$((caught + 1))
    fi
done

echo "bench cases: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
