# ----------------------------------------------------------------------
# config.mk  Tile partition layout settings
# ----------------------------------------------------------------------
#
# Read by the OpenROAD flow scripts with DESIGN_CONFIG pointing here.
# Paths count from the repository root, where make runs. LEVEL_NETLIST
# and the build folder are given by the Makefile.

TILE_DIR = flow/tile

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME          = quagga_tile
export DESIGN_NICKNAME      = quagga_tile
export PLATFORM             = asap7
export SDC_FILE             = constraints/quagga_tile.sdc
export SYNTH_NETLIST_FILES  = $(LEVEL_NETLIST)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LVT is the main flavour and gives the flops, clock buffers, taps and
# ties. RVT and SLVT serve repair.
export ASAP7_USE_VT         = LVT RVT SLVT

# ----------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------

SRAM_NAME = fakeram7_256x256

export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

# The typical corner serves only the tile's typical view.
export TYP_LIB_FILES        = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

# The platform assigns its own list after this file is read, so the list
# is forced here. DFFHQx4 has no scan twin, the falling-edge, latch and
# asynchronous cells are not wanted, flops stay LVT, and SLVT stays out of
# buffers, inverters and ties to hold its share under 32%.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                                 DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R \
                                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL \
                                 INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL TIE*_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The floorplan step would otherwise repair timing before any placement,
# by wire-load estimates and without the barred cells above, which turned
# most flops RVT. Buffers of synthesis are removed instead, and repair
# waits for placement.
export REMOVE_ABC_BUFFERS   = 1

# The outline, the SRAM and the pins are set by the hooks from the
# synthesized area and the targets in floorplan_targets.tcl.
export PRE_FLOORPLAN_TCL    = $(TILE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(TILE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(TILE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TILE_DIR)/macro.tcl
export PDN_TCL              = $(TILE_DIR)/pdn.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Routing stops at M6, which also holds the supply pins. M1 carries only
# the cells' own pins and rails.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export PLACE_PINS_ARGS        = -min_distance 3 -min_distance_in_tracks -corner_avoidance 2

# The chains are stitched by location after the first placement, so that
# the pin placer puts each scan pin beside its chain's end.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# BUFx24 alone, with the skew bounded, since the tree builder would
# otherwise spend skew on setup. The top balances its own registers to
# the tile's flops, so the tile's insertion delay sets the top's, and its
# spread must stay small. With 3,897 flops, BUFx12 to BUFx24 aimed at a
# slew of 37.5 ps took 8 levels and 250 to 259 ps at SS, which put the
# top's flops 80 ps later than with 3,379 flops and past the 595 ps of
# insertion. BUFx24 alone aimed at 65 ps takes 5 levels, 207 to 225 ps,
# with 52 ps of slew at the flops.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
                  -sink_clustering_buffer BUFx24_ASAP7_75t_L -max_slew 65 -max_skew 30

# Repair waits for the port budgets of the built tree, which the
# constraints take from the mean clock arrival at the flops. The flow
# unsets SDC_FILE before the tree, so the path goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = $(TILE_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL           = $(TILE_DIR)/clock_tree_done.tcl

# Hold reads 4 to 6 ps worse inside the top's flat timing than here.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------

export POST_PDN_TCL           = $(TILE_DIR)/floorplan_done.tcl
export POST_GLOBAL_PLACE_TCL  = $(TILE_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL  = $(TILE_DIR)/detail_place_done.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TILE_DIR)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL  = $(TILE_DIR)/detail_route_done.tcl
export POST_FINAL_REPORT_TCL  = $(TILE_DIR)/final_done.tcl
