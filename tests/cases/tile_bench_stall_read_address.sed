# ----------------------------------------------------------------------
# tile_bench_stall_read_address.sed  Stalled SRAM re-reads the address register
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_operand.sv, +test=stalls +seed=1 must fail.
s/^\( *assign read_address *= *\)stall ? read_row *: address_row;/\1address_row;/
