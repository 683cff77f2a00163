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
# a buffer halfway along each long net, gives late tile inputs a buffer
# chain of their own and renames nets that bore an instance's name. On
# the clock tree it splits wide leaves with copies of their buffers and
# moves registers far from the mean arrival to nearer clock nets. Resized
# and new cells may have moved into legal sites, so neither placement nor
# the clock tree is frozen.
[frozen]
start  = "$start"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "a sizing, buffering and clock-leaf ECO on the routed top keeps its logic, pins and outline"
