# ----------------------------------------------------------------------
# tile_bench_adder_tag_stalled.sed  Adder stage tags advance during a stall
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_accum.sv, +test=stalls +seed=1 must fail.
s/^\( *\.enable *(rst | (\)update_valid & ~stall)),/\1update_valid \& 1'b1)),/
