# ----------------------------------------------------------------------
# tile_bench_partials_uncounted.sed  Partial checks not counted
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *\)partials_checked++;$/\1partials_checked += 0;/
