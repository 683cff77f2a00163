# ----------------------------------------------------------------------
# tile_bench_stall_enable_late.sed  Stall reaches the clock-gate enables late
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile.sv, +test=stalls +seed=1 must fail.
/^    logic tile_reset;$/a\
    logic stall_late;\
\
    always_ff @(posedge clk) begin\
        stall_late <= stall;\
    end
s/^\( *\.stall *\)(stall),/\1(stall_late),/
