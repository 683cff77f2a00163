# ----------------------------------------------------------------------
# flat_timing_fast_clock.sdc  Bad case: clk far too fast
# ----------------------------------------------------------------------
#
# The top's constraints with the compute clock redefined at 300 ps, which
# no register-to-register path of the block meets. The flat timing check
# must fail on it.

source constraints/quagga_abw.sdc
create_clock -name clk -period 300 [get_ports clk]
