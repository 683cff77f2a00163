# ----------------------------------------------------------------------
# tile_bench_stall_read_phase_a.sed  Stalled phase A read re-reads the address register
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_operand.sv, +test=stalls +seed=1 must fail.
# The read stage holds phase A only in slot cycle 1, so only a stall that
# starts there reads the wrong row.
s/^\( *assign read_address *= *\)stall ? read_row *: address_row;/\1(stall \&\& read_phase_b) ? read_row : address_row;/
