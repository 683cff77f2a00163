#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh  Scan shift through every chain of the routed netlists
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/scan_shift.sh [tile|top] [design|bad|all] [NETLIST [CHAIN_REPORT]]"
level=tile
case ${1:-} in
    tile|top) level=$1; shift ;;
esac
mode=${1:-design}
case $mode in
    design|bad|all) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac

wall_limit_s=${SCAN_SHIFT_WALL_S:-900}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
tile_sram_model=$root/models/fakeram7_256x256.v
top_sram_model=$root/models/fakeram_256x64.v

if [ "$level" = tile ]; then
    results=$root/build/quagga_tile/layout/results/asap7/quagga_tile/base
    reports=$root/build/quagga_tile/layout/reports/asap7/quagga_tile/base
    netlist=${2:-$results/6_final.v}
    chain_report=${3:-$reports/4_scan_chains.rpt}
    build=$root/build/quagga_tile/scan_shift
    bench=$root/tests/scan_shift/quagga_tile_scan_tb.sv
    top=quagga_tile_scan_tb
    bad_case=$root/tests/cases/scan_shift_cut.sed
    inputs=("$bench" "$netlist" "$chain_report" "$tile_sram_model" "$bad_case")
else
    [ $# -le 1 ] || { echo "$usage (the top takes SCAN_TOP_NETLIST and SCAN_TILE_NETLIST)" >&2; exit 2; }
    top_netlist=$(realpath -m "${SCAN_TOP_NETLIST:-build/quagga_abw/layout/results/asap7/quagga_abw/base/6_final.v}")
    tile_netlist=$(realpath -m "${SCAN_TILE_NETLIST:-build/quagga_tile/views/quagga_tile.v}")
    build=$root/build/scan_shift_top
    bench=$root/tests/scan_shift/quagga_abw_scan_tb.sv
    top=quagga_abw_scan_tb
    top_cut=$root/tests/cases/scan_shift_top_chain_cut.sed
    tile_cut=$root/tests/cases/scan_shift_top_tile_chain_cut.sed
    long_chain=$root/tests/cases/scan_shift_top_long_chain.sed
    mixed_clock=$root/tests/cases/scan_shift_top_mixed_clock.sed
    inputs=("$bench" "$top_netlist" "$tile_netlist" "$tile_sram_model" "$top_sram_model"
            "$top_cut" "$tile_cut" "$long_chain" "$mixed_clock")
fi

fail() {
    echo "scan shift: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for command_name in make sed grep awk cmp timeout python3; do
    command -v "$command_name" > /dev/null || fail "$command_name is not installed"
done
[ -f tools/netlist_sim.mk ] || fail "tools/netlist_sim.mk is missing"
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "$file is missing"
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
# Common steps
# ----------------------------------------------------------------------

# cut_copy NAME SOURCE SED_FILE COPY
cut_copy() {
    local name=$1 source=$2 sed_file=$3 copy=$4
    sed -f "$sed_file" "$source" > "$copy"
    if cmp -s "$source" "$copy"; then
        fail "$name: $sed_file no longer changes $source, so the case would test the design"
    fi
}

# simulate NAME WORK PLUSARGS FILE... leaves the exit status in
# run_status and the summary line in run_summary.
simulate() {
    local name=$1 work=$2 plusargs=$3
    shift 3
    local log=$work/sim.log

    printf '%s\n' "$@" > "$work/files.f"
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
# Tile
# ----------------------------------------------------------------------

# Chain lengths from the table at the head of the tile's report
tile_plusargs() {
    local chain flops
    local -a lengths=()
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
}

# run_tile_case NAME [SED_FILE]
run_tile_case() {
    local name=$1 sed_file=${2:-}
    local work=$build/$name
    local tile=$netlist

    rm -rf "$work"
    mkdir -p "$work"
    if [ -n "$sed_file" ]; then
        tile=$work/$(basename "$netlist")
        cut_copy "$name" "$netlist" "$sed_file" "$tile"
    fi
    simulate "$name" "$work" "$plusargs" "$cells" "$tile_sram_model" "$tile" "$bench"
}

check_tile_design() {
    run_tile_case design
    grep -E "^chain [0-9]" "$build/design/sim.log" || true
    if [ "$run_status" -ne 0 ] || [[ $run_summary != *"scan shift PASS:"* ]]; then
        grep -E "scan_out|Error" "$build/design/sim.log" | head -n 20 || true
        fail "design: failed (exit $run_status), see $build/design/sim.log"
    fi
}

check_tile_bad_case() {
    run_tile_case chain_cut "$bad_case"
    if [ "$run_status" -eq 0 ] || [[ $run_summary != *"scan shift FAIL:"* ]]; then
        fail "chain_cut: the cut chain passed"
    fi
    echo "chain_cut: failed as expected"
}

# ----------------------------------------------------------------------
# Top: chains traced in the netlists
# ----------------------------------------------------------------------

# trace_chains TOP_NETLIST TILE_NETLIST REPORT PLUSARGS follows each
# scan_in of the top from flop to flop, through buffers, inverters and
# the tiles' own chains, to its scan_out. It writes the length, clock and
# verdict of every chain and the simulator's plusargs, and exits 1 when a
# chain or the flop count is wrong, 2 when a netlist cannot be read.
trace_chains() {
    python3 - "$@" <<'PYTHON'
import re
import sys
from collections import defaultdict

TOP_CHAINS  = 64
TILE_CHAINS = 6
TILES       = 8
MAX_FLOPS   = 1000
PASS_CELLS  = ("BUF", "HB", "INV", "CKINV")
INVERTING   = ("INV", "CKINV")

IDENT       = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
NET_TOKEN   = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
INSTANCE    = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN         = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*$", re.S)
ASSIGN      = re.compile(r"\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*$", re.S)


class Module:
    def __init__(self, name):
        self.name    = name
        self.inputs  = set()
        self.outputs = set()
        self.cells   = {}
        self.alias   = {}
        self.loads   = defaultdict(list)
        self.driver  = {}

    def canon(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def net(self, instance, pin, bit=0):
        nets = self.cells[instance][1].get(pin, [])
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        statements = body.split(";")
        header = re.match(r"\s*module\s+(" + IDENT + ")", statements[0])
        if not header:
            continue
        module = Module(header.group(1).strip())
        assigns = []
        for statement in statements[1:]:
            declaration = DECLARATION.match(statement)
            assign = ASSIGN.match(statement)
            instance = INSTANCE.match(statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                name = name.strip()
                if msb is None:
                    bits = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (module.inputs if kind == "input" else module.outputs).update(bits)
            elif assign:
                assigns.append((assign.group(1).strip(), assign.group(2).strip()))
            elif instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1"):
                pins = {pin: [token.strip() for token in NET_TOKEN.findall(nets)]
                        for pin, nets in PIN.findall(instance.group(3))}
                module.cells[instance.group(2).strip()] = (instance.group(1), pins)

        # An assigned port and its net are one node, named by the port.
        ports = module.inputs | module.outputs
        for left, right in assigns:
            left, right = module.canon(left), module.canon(right)
            if left != right:
                if right in ports and left not in ports:
                    left, right = right, left
                module.alias[right] = left

        for name, (cell, pins) in module.cells.items():
            drives = cell.startswith(PASS_CELLS + ("ICG", "SDF"))
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = nets[index] = module.canon(net)
                    if drives and pin in ("Y", "GCLK", "QN"):
                        module.driver[net] = (name, pin)
                    else:
                        module.loads[net].append((name, pin, len(nets) - 1 - index))
        modules[module.name] = module
    return modules


# Clock port behind a net, back through the tree's buffers and gates
def clock_of(module, net):
    inverted = False
    for _ in range(64):
        if net in module.inputs:
            return ("~" if inverted else "") + net
        if net not in module.driver:
            return "undriven"
        instance, _ = module.driver[net]
        cell = module.cells[instance][0]
        if cell.startswith(PASS_CELLS):
            inverted ^= cell.startswith(INVERTING)
            net = module.net(instance, "A")
        elif cell.startswith("ICG"):
            net = module.net(instance, "CLK")
        else:
            return "logic"
    return "unresolved"


# Scan inputs, tile scan inputs and scan outputs that a net reaches
# through buffers and inverters, each with its inversion
def reach(module, net, blocks):
    found, seen, queue = [], {net}, [(net, False)]
    while queue:
        net, inverted = queue.pop()
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port and net in module.outputs:
            found.append(("port", None, int(port.group(1)), inverted))
        for instance, pin, bit in module.loads.get(net, []):
            cell = module.cells[instance][0]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, 0, inverted))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", instance, bit, inverted))
            elif cell.startswith(PASS_CELLS) and pin == "A":
                output = module.net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ cell.startswith(INVERTING)))
    return found


def trace(module, chain, blocks):
    net = module.canon(f"scan_in[{chain}]")
    flops, inverted, clocks, visited = 0, False, set(), []
    while True:
        found = reach(module, net, blocks)
        if not found:
            return flops, clocks, visited, f"open after {flops}"
        if len(found) > 1:
            return flops, clocks, visited, f"forks after {flops}"
        kind, instance, bit, parity = found[0]
        inverted ^= parity
        if kind == "port":
            if bit != chain:
                return flops, clocks, visited, f"ends on scan_out[{bit}]"
            if inverted:
                return flops, clocks, visited, "inverted"
            if len(clocks) != 1 or not clocks <= module.inputs:
                return flops, clocks, visited, "clocks " + ",".join(sorted(clocks))
            if flops > MAX_FLOPS:
                return flops, clocks, visited, f"over {MAX_FLOPS}"
            return flops, clocks, visited, "ok"
        if instance in visited:
            return flops, clocks, visited, f"loops after {flops}"
        visited.append(instance)
        cell = module.cells[instance][0]
        if kind == "flop":
            flops += 1
            inverted = not inverted
            clocks.add(clock_of(module, module.net(instance, "CLK")))
            net = module.net(instance, "QN")
        else:
            inner_flops, inner_clocks, inner_status = blocks[cell][bit]
            if inner_status != "ok":
                return flops + inner_flops, clocks, visited, f"{instance} chain {bit} {inner_status}"
            flops += inner_flops
            clocks |= {clock_of(module, module.net(instance, clock)) for clock in inner_clocks}
            net = module.net(instance, "scan_out", bit)
        if net is None:
            return flops, clocks, visited, f"open after {flops}"


def chain_count(module):
    return sum(1 for net in module.inputs if re.fullmatch(r"scan_in\[\d+\]", net))


def scan_flops(module):
    return sum(1 for cell, _ in module.cells.values() if cell.startswith("SDF"))


top_path, tile_path, report_path, plusargs_path = sys.argv[1:5]
try:
    tile = read_netlist(tile_path)["quagga_tile"]
    top = read_netlist(top_path)["quagga_abw"]
except (OSError, KeyError) as error:
    print(f"trace: cannot read the netlists ({error})", file=sys.stderr)
    sys.exit(2)

tile_chains, tile_on_chain = [], 0
for chain in range(chain_count(tile)):
    flops, clocks, visited, status = trace(tile, chain, {})
    tile_chains.append((flops, clocks, status))
    tile_on_chain += len(visited)

rows, top_on_chain = [], 0
tiles = sum(1 for cell, _ in top.cells.values() if cell == "quagga_tile")
for chain in range(chain_count(top)):
    flops, clocks, visited, status = trace(top, chain, {"quagga_tile": tile_chains})
    top_on_chain += sum(1 for instance in visited if top.cells[instance][0].startswith("SDF"))
    rows.append((chain, ",".join(sorted(clocks)) or "-", flops, status))

off_top = scan_flops(top) - top_on_chain
off_tile = scan_flops(tile) - tile_on_chain
problems = [f"{name} is {count}, not {wanted}" for name, count, wanted in (
    ("top chains", len(rows), TOP_CHAINS), ("tile chains", len(tile_chains), TILE_CHAINS),
    ("tiles", tiles, TILES), ("top scan flops on no chain", off_top, 0),
    ("tile scan flops on no chain", off_tile, 0)) if count != wanted]

with open(report_path, "w") as report:
    report.write(f"{'chain':<6} {'clock':<9} {'flops':>6}  netlist\n")
    for row in rows:
        report.write("{:<6} {:<9} {:>6}  {}\n".format(*row))
    report.write("\n")
    report.write(f"top scan flops {scan_flops(top)}, on chains {top_on_chain}\n")
    report.write(f"tile scan flops {scan_flops(tile)}, on chains {tile_on_chain}, {tiles} tiles\n")
    for problem in problems:
        report.write(f"FAIL {problem}\n")

with open(plusargs_path, "w") as plusargs:
    pclk_chains = 0
    for chain, clock, flops, status in rows:
        plusargs.write(f"+length{chain}={flops}\n")
        pclk_chains |= (clock == "pclk") << chain
    plusargs.write(f"+pclk_chains={pclk_chains:x}\n")

sys.exit(1 if problems or any(row[3] != "ok" for row in rows) else 0)
PYTHON
}

# ----------------------------------------------------------------------
# Top: one run
# ----------------------------------------------------------------------

# run_top_case NAME [TOP_SED [TILE_SED]] traces and simulates the
# netlists, or copies through the sed files, and leaves the chains that
# fail in trace_failed and sim_failed.
run_top_case() {
    local name=$1 top_sed=${2:-} tile_sed=${3:-}
    local work=$build/$name
    local top_copy=$top_netlist tile_copy=$tile_netlist

    rm -rf "$work"
    mkdir -p "$work"
    if [ -n "$top_sed" ]; then
        top_copy=$work/quagga_abw.v
        cut_copy "$name" "$top_netlist" "$top_sed" "$top_copy"
    fi
    if [ -n "$tile_sed" ]; then
        tile_copy=$work/quagga_tile.v
        cut_copy "$name" "$tile_netlist" "$tile_sed" "$tile_copy"
    fi

    trace_status=0
    trace_chains "$top_copy" "$tile_copy" "$work/chains.rpt" "$work/plusargs" || trace_status=$?
    if [ "$trace_status" -gt 1 ] || [ ! -s "$work/plusargs" ]; then
        fail "$name: the netlist trace did not finish (exit $trace_status)"
    fi

    simulate "$name" "$work" "$(tr '\n' ' ' < "$work/plusargs")" \
        "$cells" "$tile_sram_model" "$top_sram_model" "$tile_copy" "$top_copy" "$bench"

    trace_failed=$(awk 'NR > 1 && NF == 0 { exit }
                        NR > 1 && $4 != "ok" { printf "%s%s", list, $1; list = " " }' "$work/chains.rpt")
    sim_failed=$(awk '$1 == "chain" && /, FAIL/ { sub(":", "", $2); printf "%s%s", list, $2; list = " " }' \
                     "$work/sim.log")
}

check_top_design() {
    run_top_case design
    local log=$build/design/sim.log
    grep -E "^chain [0-9]+:" "$log" || true
    awk 'NR > 1 && NF == 0 { tail = 1; next } tail' "$build/design/chains.rpt"
    if [ "$trace_status" -ne 0 ]; then
        awk 'NR > 1 && NF == 0 { exit } NR > 1 && $4 != "ok"' "$build/design/chains.rpt"
        fail "design: the netlist trace failed, see $build/design/chains.rpt"
    fi
    if [ "$run_status" -ne 0 ] || [[ $run_summary != *"scan shift PASS:"* ]]; then
        grep -E "scan_out|ERROR|Error" "$log" | head -n 20 || true
        fail "design: failed (exit $run_status), see $log"
    fi
}

# check_top_bad_case NAME CHAINS TRACE_REASON SIM_REASON TOP_SED TILE_SED:
# the trace and the simulation must both fail on exactly the same CHAINS
# chains, and name the reasons given.
check_top_bad_case() {
    local name=$1 count=$2 trace_reason=$3 sim_reason=$4
    run_top_case "$name" "$5" "$6"
    echo "$name: trace fails chains ${trace_failed:-none}, simulation ${sim_failed:-none}"
    if [ "$run_status" -eq 0 ] || [[ $run_summary != *"scan shift FAIL:"* ]]; then
        fail "$name: the simulation passed"
    fi
    if [ "$trace_status" -eq 0 ]; then
        fail "$name: the netlist trace passed"
    fi
    if [ "$trace_failed" != "$sim_failed" ] || [ "$(wc -w <<< "$sim_failed")" -ne "$count" ]; then
        fail "$name: expected the same $count chains to fail in the trace and the simulation"
    fi
    grep -q "  $trace_reason" "$build/$name/chains.rpt" || fail "$name: the trace gives no '$trace_reason'"
    grep -q "^chain .*, $sim_reason" "$build/$name/sim.log" || fail "$name: the simulation gives no '$sim_reason'"
    echo "$name: failed as expected"
}

check_top_bad_cases() {
    check_top_bad_case top_chain_cut  1 "open after" "FAIL open" "$top_cut" ""
    check_top_bad_case tile_chain_cut 8 "u_tile0 chain [0-5] open after" "FAIL open" "" "$tile_cut"
    check_top_bad_case long_chain    16 "u_tile0 chain 3 over 1000" "FAIL over 1000 flops" "" "$long_chain"
    check_top_bad_case mixed_clock    1 "clocks clk,pclk" "FAIL" "$mixed_clock" ""
}

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

began=$SECONDS
if [ "$level" = tile ]; then
    tile_plusargs
fi
case $level-$mode in
    tile-design) check_tile_design ;;
    tile-bad)    check_tile_bad_case ;;
    tile-all)    check_tile_design; check_tile_bad_case ;;
    top-design)  check_top_design ;;
    top-bad)     check_top_bad_cases ;;
    top-all)     check_top_design; check_top_bad_cases ;;
esac
echo "scan shift: $level $mode passed in $((SECONDS - began)) s"
