# ----------------------------------------------------------------------
# bench_window_off_by_one.sed  Window keeps the key at distance W
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_scheduler.sv, test=corners must fail.
s/^\( *assign window_masked *= .*(query_distance \)>= active_window);/\1> active_window);/
