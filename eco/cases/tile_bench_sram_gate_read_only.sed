# ----------------------------------------------------------------------
# tile_bench_sram_gate_read_only.sed  SRAM clock gate opened by reads alone
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_sram.sv of release 1.2, +test=random +seed=3 must fail.
s/^\(        \.enable    \)(access),/\1(read),/
