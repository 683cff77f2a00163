# ----------------------------------------------------------------------
# tile_bench_adder_runs_stalled.sed  Accumulate adders advance during a stall
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_accum.sv, +test=stalls +seed=1 must fail.
s/^\( *\.enable *(\)update_valid & ~stall),/\1update_valid \& 1'b1),/
