# ----------------------------------------------------------------------
# floorplan_targets.tcl  Tile floorplan, scan and clock targets
# ----------------------------------------------------------------------
#
# Read by the floorplan hooks and by the floorplan check, so that both
# hold the layout to the same figures.

# Outline
set tile_utilization    0.58
set tile_aspect         1.5
set tile_margin         2.16
set tile_grid_x         0.432
set tile_grid_y         2.16

# Allowance for the scan swap, per flop of each drive
set tile_scan_swap      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# SRAM on the west side, pins facing east into the logic
set tile_sram_master    fakeram7_256x256
set tile_sram_orient    MY
set tile_sram_halo      2.0

# Pins
set tile_pin_edge       bottom
set tile_pin_layer      M5
set tile_clock_port     clk
set tile_clock_window   2.0

# Scan chains, stitched after the first global placement, lengths
# within tile_scan_balance of each other
set tile_scan_chains        6
set tile_scan_max_flops     1000
set tile_scan_balance       1
set tile_scan_row_height    2.16
set tile_scan_out_buffer    BUFx2_ASAP7_75t_L
set tile_scan_out_inverter  INVx2_ASAP7_75t_L
set tile_scan_sync_first    {_sync\.stage1}

# Scan enable tree, leaf cell first
set tile_scan_enable_fanout 24
set tile_scan_enable_cells  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Routing
set tile_min_layer      M2
set tile_max_layer      M6
set tile_supply_layer   M6

# Clock tree
set tile_clock_estimate_layer M5
set tile_sram_clock_pin       clk
set tile_clock_gate_cell      ICGx4_ASAP7_75t_L
set tile_sram_clock_buffer    BUFx12_ASAP7_75t_L
set tile_sram_clock_level     2
