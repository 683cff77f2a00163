# ----------------------------------------------------------------------
# bench_write_bus_stalled.sed  Tile write bus dropped during a stall
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile.sv, test=credit_write must fail.
s/(wb_valid),/(wb_valid \& ~stall),/
