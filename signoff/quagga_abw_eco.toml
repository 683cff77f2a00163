# ----------------------------------------------------------------------
# quagga_abw_eco.toml  Sign-off configuration of the top after its ECO
# ----------------------------------------------------------------------

# The ECO's folder mirrors the build folder (-D build=build/eco), and
# start names the routed top that the ECO began from, as the ECO wrote it
# with its renamed nets.
include = "signoff/quagga_abw.toml"

[vars]
start = "build/eco/quagga_abw/layout/results/asap7/quagga_abw/base/eco_start.def"

# The ECO resizes cells on late paths and the drivers of long nets, puts
# a buffer halfway along each long net and renames nets that bore an
# instance's name. Resized and new cells may have moved into legal sites,
# so the placement is not frozen.
[frozen]
start  = "$start"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a sizing and buffering ECO on the routed top keeps its logic, clock tree, pins and outline"
