# ----------------------------------------------------------------------
# quagga_tile.toml  Sign-off configuration of the tile partition
# ----------------------------------------------------------------------

include = "signoff/quagga_tile.limits.toml"
design  = "designs/quagga_tile.json"

[files]
synth = "build/quagga_tile/layout/results/asap7/quagga_tile/base/1_2_yosys.v"
def   = "build/quagga_tile/layout/results/asap7/quagga_tile/base/6_final.def"
gds   = "build/quagga_tile/layout/results/asap7/quagga_tile/base/6_final.gds"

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
reason = "scan flops are swapped in and chains stitched after the floorplan"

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

# The design's own hazards, each from a bench case of tests/cases
[[fault]]
name  = "accumulate_bypass_removed"
build = "sed -i -f tests/cases/tile_bench_accumulate_no_bypass.sed rtl/tile/quagga_tile_accum.sv"
fails = "bench"

[[fault]]
name  = "stall_enable_late"
build = "sed -i -f tests/cases/tile_bench_stall_enable_late.sed rtl/tile/quagga_tile.sv"
fails = "bench"

# The first scan input of the routed netlist tied low
[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -f tests/cases/scan_shift_cut.sed build/quagga_tile/layout/results/asap7/quagga_tile/base/6_final.v"
command = "scripts/scan_shift.sh tile design"
says    = "design: failed"
needs   = ["build/quagga_tile/layout/results/asap7/quagga_tile/base/6_final.v",
           "build/quagga_tile/layout/reports/asap7/quagga_tile/base/4_scan_chains.rpt"]
