# ----------------------------------------------------------------------
# tile_bench_write_takes_all.sed  Write bus taken whatever wb_tiles holds
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_write.sv, +test=stalls +seed=1 must fail.
s/^\( *assign take *= *\)wb_valid && wb_tiles\[tile_id\];/\1wb_valid;/
