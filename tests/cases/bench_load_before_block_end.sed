# ----------------------------------------------------------------------
# bench_load_before_block_end.sed  Block leaves LOADED when its block-end row starts
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_block_state.sv, test=block_change must fail.
s/^\( *\)if (block_reads_done) begin/\1if (row_start \& row_block_end) begin/
