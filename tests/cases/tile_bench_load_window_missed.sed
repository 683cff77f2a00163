# ----------------------------------------------------------------------
# tile_bench_load_window_missed.sed  First row planned before its loads fit
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *localparam int *FIRST_SLOT *= *\)200;/\1120;/
