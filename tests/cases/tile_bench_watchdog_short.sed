# ----------------------------------------------------------------------
# tile_bench_watchdog_short.sed  Watchdog below the length of the run
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *cycle_limit *= *\)20000;/\13000;/
