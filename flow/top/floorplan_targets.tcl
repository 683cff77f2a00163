# ----------------------------------------------------------------------
# floorplan_targets.tcl  Top floorplan targets
# ----------------------------------------------------------------------
#
# Read by the top's floorplan hooks, so that outline, tiles, SRAM and
# pins follow the same figures.

# Tile cluster, 4 columns and 2 rows
set top_tile_master     quagga_tile
set top_tile_columns    4
set top_tile_rows       2
set top_channel         10.8
set top_side_margin     6.48
set top_north_margin    4.32
set top_band            60.48
set top_core_margin     2.16
set top_grid_x          0.432
set top_grid_y          2.16

# L/D SRAM flush with the south edge, pins facing east
set top_sram_master     fakeram_256x64
set top_sram_orient     MY
set top_sram_share      0.25
set top_sram_halo       2.0

# Pins by edge: streams west and east beside the band and tile row 0,
# APB, clocks, resets and scan south
set top_west_ports      {ql_* kv_*}
set top_east_ports      {gr_* sg_*}
set top_south_ports     {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
set top_clock_port      clk
set top_side_layer      M4
set top_south_layer     M5

# Routing and supply
set top_min_layer       M2
set top_max_layer       M7
set top_supply_layer    M9
