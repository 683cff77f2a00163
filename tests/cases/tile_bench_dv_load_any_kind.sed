# ----------------------------------------------------------------------
# tile_bench_dv_load_any_kind.sed  Bank 1 dV accumulator loaded by every word kind
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_write.sv, +test=stalls +seed=1 must fail.
# The loop is unrolled into one kind compare for each bank, and only the
# bank 1 compare is held true, so bank 0 still loads dV words alone.
s/^\( *load_dv\[bank\] *= *write_valid && (write_bank == bank\[0\]) && \)(write_kind == KIND_DV);/\1((write_kind == KIND_DV) || bank[0]);/
