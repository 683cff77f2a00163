# ----------------------------------------------------------------------
# tile_bench_partial_load_any_kind.sed  dV partial load taken from every word kind
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_write.sv, +test=stalls +seed=1 must fail.
s/^\( *load_dv\[bank\] *= *write_valid && (write_bank == bank\[0\]) && \)(write_kind == KIND_DV);/\11'b1;/
