# ----------------------------------------------------------------------
# tile_bench_stalls_slot_zero.sed  Planned stalls kept out of slot cycle 1
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *if (\)stall_slot >= 0 && slot_cycle != stall_slot)$/\1slot_cycle == 1)/
