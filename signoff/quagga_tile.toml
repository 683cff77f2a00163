# ----------------------------------------------------------------------
# quagga_tile.toml  Sign-off configuration of the tile partition
# ----------------------------------------------------------------------

include = "signoff/quagga_tile.limits.toml"
design  = "designs/quagga_tile.json"

[files]
synth = "build/quagga_tile/synth/quagga_tile.v"
def   = "build/quagga_tile/views/quagga_tile.def"
gds   = "build/quagga_tile/views/quagga_tile.gds"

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
