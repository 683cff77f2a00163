# ----------------------------------------------------------------------
# bench_load_landing_early.sed  Block state leaves CLOSING with the bus busy
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_abw.sv, test=block_change must fail.
s/^\( *\.bus_idle *(\)~query_busy)/\11'b1)/
