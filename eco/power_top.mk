# ----------------------------------------------------------------------
# power_top.mk  Release 1.2: power ECO on the routed top
# ----------------------------------------------------------------------
#
# Included by eco/power.mk. The start is the final database of release
# 1.1, and the tile views are those of PWR_TILE_VIEWS, the views of the
# 1.2 tile once that is routed. Both are read as they stand and enter the
# stage hashes by content, so that neither the window's layout nor a
# tile is made again here.

PWR_TOP         = $(BUILD)/power/quagga_abw
PWR_HASH        = $(PWR_TOP)/hash
PWR_WORK        = $(PWR_TOP)/layout
PWR_RES         = $(PWR_WORK)/results/asap7/quagga_abw/base
PWR_REP         = $(PWR_WORK)/reports/asap7/quagga_abw/base
PWR_IN         ?= $(WIN_RES)
PWR_THREADS    ?= 8
PWR_TILE_VIEWS ?= $(TLP)/views
PWR_TILE_LIBS   = $(foreach corner,slow typ fast,$(PWR_TILE_VIEWS)/quagga_tile_$(corner).lib)
PWR_TILE_GDS    = $(wildcard $(PWR_TILE_VIEWS)/quagga_tile.gds)
PWR_GDS_SETTINGS = $(if $(PWR_TILE_GDS),ADDITIONAL_GDS=$(abspath $(PWR_TILE_GDS)) GDS_ALLOW_EMPTY='fakeram.*')

PWR_SETTINGS = TILE_VIEWS_DIR=$(PWR_TILE_VIEWS)
PWR_ECO_SETTINGS = $(PWR_SETTINGS) POWER_INPUT_ODB=$(abspath $(PWR_IN)/6_final.odb) \
                   POWER_INPUT_SDC=$(abspath $(PWR_IN)/6_final.sdc)

# ----------------------------------------------------------------------
# Patch and ECO on the top of release 1.1
# ----------------------------------------------------------------------

# The hash reads the input's content, so a missing input stops here.
$(PWR_HASH)/6_1_fill: FORCE
	@test -s $(PWR_IN)/6_final.odb || { echo "power ECO: no $(PWR_IN)/6_final.odb, make window-eco first"; exit 1; }
	$(call stamp,$@,$(PWR_IN)/6_final.odb $(PWR_IN)/6_final.sdc $(TOP_TCL)/power_eco.tcl $(TOP_TCL)/power_procs.tcl \
	    $(TOP_TCL)/eco_procs.tcl $(TOP_CFG) $(PWR_TILE_LIBS),$(PWR_IN) $(PWR_TILE_VIEWS))

$(PWR_RES)/6_1_fill.odb: $(PWR_HASH)/6_1_fill
	rm -f $@
	$(call layout_script,$(TOP_CFG),$(PWR_WORK),$(TOP_TCL)/power_eco.tcl,power_eco.log,$(PWR_ECO_SETTINGS))
	@test -s $@ || { echo "power ECO: no database written, see $(PWR_WORK)/logs"; exit 1; }

$(PWR_RES)/6_final.odb: $(PWR_RES)/6_1_fill.odb
	$(call layout,$(TOP_CFG),$(PWR_WORK),$(WIN_SYN_NET),$(PWR_SETTINGS) do-6_report)
	@test -s $@ && test -s $(PWR_RES)/6_final.spef

# The tile's layout is hashed rather than made, as the views are.
$(PWR_HASH)/6_final_gds: $(PWR_RES)/6_final.odb FORCE
	$(call stamp,$@,$(PWR_RES)/6_final.odb $(PWR_TILE_GDS),$(PWR_TILE_GDS))

$(PWR_RES)/6_final.gds: $(PWR_HASH)/6_final_gds
	$(call layout,$(TOP_CFG),$(PWR_WORK),$(WIN_SYN_NET),$(PWR_SETTINGS) $(PWR_GDS_SETTINGS) do-gds)
	@test -s $@

# The ECO's routing follows the thread count, so it is pinned.
$(PWR_RES)/6_1_fill.odb $(PWR_RES)/6_final.odb $(PWR_RES)/6_final.gds: private LAYOUT_THREADS = $(PWR_THREADS)

.PHONY: power-eco
power-eco: $(PWR_RES)/6_final.gds
	@cat $(PWR_REP)/eco_figures.rpt
