# ----------------------------------------------------------------------
# bench_drain_without_room.sed  Drain words requested without room in the egress
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_gr_egress.sv, test=gr_hold must fail.
s/^\( *assign request *= queue_valid\[0\]\) .*;/\1;/
