# ----------------------------------------------------------------------
# tile_bench_accumulate_no_bypass.sed  Accumulator operand taken without the bypass
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_accum.sv, +test=stalls +seed=1 must fail.
s/^\( *assign bypass *= *\)adder_valid .*;/\11'b0;/
