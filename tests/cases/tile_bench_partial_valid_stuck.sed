# ----------------------------------------------------------------------
# tile_bench_partial_valid_stuck.sed  Partial valid held high
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_dot.sv, +test=stalls +seed=1 must fail.
s/^\( *part_valid *<= *\)sum_valid;/\11'b1;/
