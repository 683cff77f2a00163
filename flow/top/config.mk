# ----------------------------------------------------------------------
# config.mk  Top-level layout settings
# ----------------------------------------------------------------------
#
# Read by the OpenROAD flow scripts with DESIGN_CONFIG pointing here.
# Paths count from the repository root. LEVEL_NETLIST and TILE_VIEWS_DIR
# (the tile's LEF and timing views) are given by the Makefile.

TOP_DIR  = flow/top
TILE_DIR = flow/tile

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME          = quagga_abw
export DESIGN_NICKNAME      = quagga_abw
export PLATFORM             = asap7
export SDC_FILE             = constraints/quagga_abw.sdc
export SYNTH_NETLIST_FILES  = $(LEVEL_NETLIST)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT         = LVT RVT SLVT

# ----------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------

SRAM_NAME = fakeram_256x64

export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib \
                              $(TILE_VIEWS_DIR)/quagga_tile_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib \
                              $(TILE_VIEWS_DIR)/quagga_tile_fast.lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef $(TILE_VIEWS_DIR)/quagga_tile.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib $(TILE_VIEWS_DIR)/quagga_tile_slow.lib

# The same barred cells as in the tile.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                                 DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R \
                                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL \
                                 INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL TIE*_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# As in the tile: no repair before placement.
export REMOVE_ABC_BUFFERS   = 1

export PRE_FLOORPLAN_TCL    = $(TOP_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(TILE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_DIR)/macro.tcl
export PDN_TCL              = $(TOP_DIR)/pdn.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_Y    = 2

# Rows stop 5.4 um beside a block, which leaves the 10.8 um channels
# between tile columns and the side margins without rows. Buffers that
# repair put there had to leave them at their ends, and 1,150 such nets
# overflowed the central channel. Those wires now run on M7 over the tiles.
export MACRO_ROWS_HALO_X    = 5.4

# Signals route on M2 to M7; M8 and M9 carry only power.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20

# The side pins of the streams need both horizontal layers, and pins two
# tracks apart, to fit beside the band.
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export IO_PLACER_H            = M4 M6

# The top's own chains are stitched by location after the first
# placement, so that the pin placer puts each scan pin beside its chain.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# As in the tile, with the skew bounded. The tiles' views carry their own
# insertion delay, against which the tree balances the top's registers.
export CTS_ARGS = -repair_clock_nets \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -max_skew 30

# Repair waits for the port budgets of the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL           = $(TOP_DIR)/clock_tree_done.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------

# The flow's own repair at global routing buffers every net over the
# tiles, so it is left out and the hook after global routing repairs
# timing alone. The routed design is repaired again before the fillers.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/tile_net_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/global_route_done.tcl
export PRE_FILLCELL_TCL       = $(TOP_DIR)/route_repair.tcl
export PRE_FINAL_REPORT_TCL   = $(TOP_DIR)/final_report_setup.tcl

# The kit has no layout of the fakeram SRAMs, and the tile's layout is
# merged once the tile is routed.
export GDS_ALLOW_EMPTY        = (fakeram.*|quagga_tile)

# ----------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------

export POST_PDN_TCL           = $(TOP_DIR)/floorplan_done.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_DIR)/detail_place_done.tcl
