# ----------------------------------------------------------------------
# bench_product_edge_flushed.sed  Lowest-binade phase B products flushed
# ----------------------------------------------------------------------

# Applied to rtl/tile/quagga_tile_lane.sv, test=edge_products must fail.
s/(exponent_high <= 11'sd0)/(exponent_high <= 11'sd1)/
