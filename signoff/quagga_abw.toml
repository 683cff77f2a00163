# ----------------------------------------------------------------------
# quagga_abw.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/quagga_abw.limits.toml"
design  = "designs/quagga_abw.json"

# A run on another build folder or on other tile views names them with
# -D build=DIR or -D tile_views=DIR.
[vars]
build      = "build"
tile_views = "build/quagga_tile/views"

[files]
synth = "$build/quagga_abw/synth/quagga_abw.v"
def   = "$build/quagga_abw/layout/results/asap7/quagga_abw/base/6_final.def"
gds   = "$build/quagga_abw/layout/results/asap7/quagga_abw/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/quagga_abw.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quagga_abw.sdc"]

# ----------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["rst_n", "presetn"]
modes     = ["func"]
input_pct = [0, 50]

[[timing.port]]
name       = ["scan_en", "scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "quagga_tile"
lef  = "$tile_views/quagga_tile.lef"
lib  = { slow = "$tile_views/quagga_tile_slow.lib", typical = "$tile_views/quagga_tile_typ.lib", fast = "$tile_views/quagga_tile_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
