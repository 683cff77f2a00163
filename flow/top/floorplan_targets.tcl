# ----------------------------------------------------------------------
# floorplan_targets.tcl  Top floorplan targets
# ----------------------------------------------------------------------
#
# Read by the top's floorplan hooks and by the floorplan check, so that
# outline, tiles, SRAM, pins and scan follow the same figures.

# Tile cluster, 4 columns and 2 rows
set top_tile_master     quagga_tile
set top_tile_columns    4
set top_tile_rows       2
set top_channel         10.8
set top_side_margin     6.48
set top_north_margin    4.32
set top_band            75.60
set top_core_margin     2.16
set top_grid_x          0.432
set top_grid_y          2.16
set top_row_height      0.27
set top_tile_halo       2.0
set top_tile_orient     R0
set top_channel_max     12.0

# L/D SRAM flush with the south edge, pins facing east
set top_sram_master     fakeram_256x64
set top_sram_orient     MY
set top_sram_share      0.25
set top_sram_halo       2.0

# Placement regions along the band, each as wide as its cells need at
# its density: name, side, members, exceptions, density. The centre holds
# the reduction but its partial registers, the softmax, broadcast and
# scheduler, the write-bus and stall registers and the gradient egress,
# which reach all tiles. At the east edge the egress was 470 um from tile
# 4, and the drain words missed by 330 ps. The ingress takes 787 pins
# beside the band, and at a density of 0.50 every router violation left
# in run R011 lay within 20 um of the west edge, so it is spread wider.
set top_regions {
    ingress west   {^u_(ql_ingress|kv_ingress|block_state)\.} {}   0.35
    centre  centre {^(u_compute\.u_(reduce|softmax|broadcast|scheduler)\.|u_write_bus\.|u_gr_egress\.|u_compute\.u_sg_egress\.stall\$)}
                   {^u_compute\.u_reduce\.(partial|u_partial_gate)}  0.40
}

# Pins by edge: streams west and east beside the band and tile row 0,
# APB, clocks, resets and scan south
set top_west_ports      {ql_* kv_*}
set top_east_ports      {gr_* sg_*}
set top_south_ports     {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
set top_clock_port      clk
set top_clock_window    2.0
set top_side_layer      M4
set top_south_layer     M5
set top_pin_group       256

# Scan chains of the top's own flops, stitched after the first global
# placement, one clock domain a chain
set top_scan_chains         16
set top_scan_first_port     48
set top_scan_max_flops      1000
set top_scan_balance        1
set top_scan_row_height     2.16
set top_scan_clocks         {clk pclk}
set top_scan_sync_first     {_sync\.stage1}
set top_scan_out_buffer     BUFx2_ASAP7_75t_L
set top_scan_out_inverter   INVx2_ASAP7_75t_L
set top_scan_tile_driver    BUFx16f_ASAP7_75t_L

# Clock tree
set top_clock_estimate_layer M5
set top_clock_gate_cell       ICGx4_ASAP7_75t_L
set top_sram_clock_pin        clk
set top_sram_clock_buffer     BUFx12_ASAP7_75t_L
set top_sram_clock_lead       80.0
set top_sram_clock_reach      60.0
set top_tile_clock_buffer     BUFx16f_ASAP7_75t_L
set top_tile_clock_reach      150.0
set top_tile_clock_slew       20.0
set top_clock_late_derate     1.05
set top_gate_tolerance        15.0
set top_gate_reach            60.0

# Rough delay of a hung clock pin: wire on M5 to M7, and its own buffer
set top_clock_wire_ps_per_um  0.25
set top_clock_buffer_ps       22.0

# Routing and supply
set top_min_layer       M2
set top_max_layer       M7
set top_tile_net_layers M4-M7
set top_supply_layer    M9
