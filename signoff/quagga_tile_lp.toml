# ----------------------------------------------------------------------
# quagga_tile_lp.toml  Sign-off of the release 1.2 tile
# ----------------------------------------------------------------------

# The tile of release 1.2 is the tile RTL with the patch of
# eco/tile_power_rtl.patch, applied to a copy under build/tile_lp/src,
# made as an ECO on the routed 1.0 tile. It includes the tile's locked
# limits and restates the rest of the tile's configuration. Its folder
# is its own, and the 1.0 tile's run, which release 1.1 reads, stays.
include = "signoff/quagga_tile.limits.toml"
design  = "designs/quagga_tile_lp.json"

[files]
synth = "build/tile_lp/synth/quagga_tile.v"
def   = "build/tile_lp/layout/results/asap7/quagga_tile/base/6_final.def"
gds   = "build/tile_lp/layout/results/asap7/quagga_tile/base/6_final.gds"

# ----------------------------------------------------------------------
# Against the release 1.0 tile
# ----------------------------------------------------------------------

# The top is routed to the 1.0 tile's pins and outline, which the ECO
# keeps.
[frozen]
start  = "build/quagga_tile/layout/results/asap7/quagga_tile/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 1.1 is routed to the pins and outline of the 1.0 tile, which the 1.2 tile replaces"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/quagga_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quagga_tile.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Shares of the period from the tile budget table of the specification,
# the same in both modes, with hold budgets of 0
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = ["rst", "tile_id", "wb_valid", "wb_kind", "wb_tiles", "wb_bank", "wb_addr", "wb_data",
             "cmd_valid", "cmd_phase_b", "cmd_addr", "cmd_bank", "bc_valid", "bc_p", "bc_ds",
             "drain_valid", "drain_tile", "drain_bank", "drain_word", "scan_en", "scan_in"]
input_pct = [0, 55]

[[timing.port]]
name      = "stall"
input_pct = [0, 50]

[[timing.port]]
name       = ["part_valid", "part_data", "drain_data", "scan_out"]
output_pct = [0, 55]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan of the 1.0 tile"

# ----------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------

# At block level a stall can only start in slot cycle 0, so the tile alone
# is also run with stalls that start in either slot cycle.
[[extra_bench]]
top      = "quagga_tile_tb"
files    = ["tb/quagga_model_pkg.sv", "tests/quagga_tile_tb.sv"]
plusargs = ["+test=stalls +seed=1", "+test=stalls +seed=2", "+test=random +seed=3"]

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# The design's own hazards, each from a bench case of tests/cases, in
# the patched copy that the 1.2 tile reads
[[fault]]
name  = "accumulate_bypass_removed"
build = "sed -i -f tests/cases/tile_bench_accumulate_no_bypass.sed build/tile_lp/src/rtl/tile/quagga_tile_accum.sv"
fails = "bench"

[[fault]]
name  = "stall_enable_late"
build = "sed -i -f tests/cases/tile_bench_stall_enable_late.sed build/tile_lp/src/rtl/tile/quagga_tile.sv"
fails = "bench"

# The SRAM's clock gate of release 1.2 opened by reads alone
[[fault]]
name  = "sram_gate_read_only"
build = "sed -i -f eco/cases/tile_bench_sram_gate_read_only.sed build/tile_lp/src/rtl/tile/quagga_tile_sram.sv"
fails = "bench"

# The first scan input of the routed netlist of the 1.2 tile tied low.
# The ECO keeps the chains of the 1.0 tile and their report.
[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -f tests/cases/scan_shift_cut.sed build/tile_lp/layout/results/asap7/quagga_tile/base/6_final.v"
command = "scripts/scan_shift.sh tile design build/tile_lp/layout/results/asap7/quagga_tile/base/6_final.v build/quagga_tile/layout/reports/asap7/quagga_tile/base/4_scan_chains.rpt"
says    = "design: failed"
needs   = ["build/tile_lp/layout/results/asap7/quagga_tile/base/6_final.v",
           "build/quagga_tile/layout/reports/asap7/quagga_tile/base/4_scan_chains.rpt"]

# ----------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------

# 8% under the 14.35 mW of the 1.0 tile in run R035, on the same workload
[[goal]]
figure = "power_mw"
max    = 13.20

# Power is taken from setup slack, never from the margin of the top.
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

# Hold reads 4 to 6 ps worse in the top's flat timing than in the tile
# alone, so the tile keeps 10 ps at both corners.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010
