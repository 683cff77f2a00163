# ----------------------------------------------------------------------
# tile_bench_stalls_not_started.sed  Planned stalls never reached
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *end else if (stall_plan.exists(\)virtual_edge))/\1virtual_edge + 1000000))/
