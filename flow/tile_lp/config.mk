# ----------------------------------------------------------------------
# config.mk  Tile of release 1.2, settings for lower power
# ----------------------------------------------------------------------
#
# The tile of release 1.0 with its SRAM's clock gated, its pins fixed
# where 1.0 has them and power recovery after the clock tree and after
# routing. Settings not given here are
# those of flow/tile/config.mk. TILE_PIN_DEF names the final DEF of the
# release 1.0 tile and comes from the Makefile.

include flow/tile/config.mk

TILE_LP_DIR = flow/tile_lp

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every pin is fixed in the floorplan, so the pin placer never runs and
# the chains are stitched after the first full placement.
export FOOTPRINT_TCL                 = $(TILE_LP_DIR)/pins.tcl
export IO_CONSTRAINTS                =
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL         = $(TILE_LP_DIR)/global_place_done.tcl

# ----------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------

# Setup slack kept at the slow corner on placement wires, that of the
# repair before it. Release 1.0 signed off 8 ps better than its flow's
# last report.
export TILE_RECOVERY_MARGIN = 10

# RVT scan flops are allowed, so that recovery can swap registers off
# the critical paths. The rest of the list is that of release 1.0.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                                 DFF*_ASAP7_75t_R \
                                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL \
                                 INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL TIE*_ASAP7_75t_SL
export PRE_CTS_TCL          = $(TILE_LP_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL         = $(TILE_LP_DIR)/clock_tree_done.tcl

# Threshold swaps after detailed routing, on the extracted wires. Release
# 1.0 signed off 8 ps better than the flow's extraction, so the margin
# here leaves about 16 ps at sign-off.
export TILE_RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
export TILE_ROUTE_SETUP_MARGIN = 8
export TILE_ROUTE_HOLD_MARGIN  = 10
export POST_DETAIL_ROUTE_TCL   = $(TILE_LP_DIR)/detail_route_done.tcl
