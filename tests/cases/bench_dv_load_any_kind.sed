# ----------------------------------------------------------------------
# bench_dv_load_any_kind.sed  Bank 1 dV accumulator loaded by every word kind
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_write.sv, test=block_change must fail.
# Only the bank 1 kind compare is held true, so every word to bank 1 also
# loads its dV accumulators. A key or value word of an odd row shows this
# when it lands after the last dV update of the row two before and before
# that row's drain has read the tile.
s/^\( *load_dv\[bank\] *= *write_valid && (write_bank == bank\[0\]) && \)(write_kind == KIND_DV);/\1((write_kind == KIND_DV) || bank[0]);/
