# ----------------------------------------------------------------------
# tile_bench_drain_uncounted.sed  Drain word checks not counted
# ----------------------------------------------------------------------

# Applied to tests/quagga_tile_tb.sv, +test=stalls +seed=1 must fail.
s/^\( *\)drain_words_checked++;$/\1drain_words_checked += 0;/
