# ----------------------------------------------------------------------
# tile_bench_drain_answers_all.sed  Drain port answers every tile's request
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_drain.sv, +test=stalls +seed=1 must fail.
s/^\( *assign take *= *\)drain_valid && (drain_tile == tile_id);/\1drain_valid;/
