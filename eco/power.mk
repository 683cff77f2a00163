# ----------------------------------------------------------------------
# power.mk  Release 1.2: power recovery of the tile and the top
# ----------------------------------------------------------------------
#
# Included by the Makefile after the rules of release 1.1. The tile of
# 1.2 is a layout of its own from the synthesized netlist of 1.0, in a
# folder of its own, so that the 1.0 tile and its sign-off stay.

TLP          = $(BUILD)/tile_lp
TLP_HASH     = $(TLP)/hash

# ----------------------------------------------------------------------
# Tile of release 1.2: patched RTL and synthesis
# ----------------------------------------------------------------------

# The tile's RTL change is a patch, applied to a copy under $(TLP)/src,
# and the sources of 1.0 stay as they are.
TLP_SRC      = $(TLP)/src
TLP_PATCHES  = eco/tile_power_rtl.patch
TLP_TILE_RTL = $(COMMON_RTL) $(patsubst %,$(TLP_SRC)/%,$(filter rtl/tile/%,$(TILE_RTL)))

$(TLP_HASH)/src: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TLP_PATCHES),$(TLP_PATCHES))

$(TLP_SRC)/applied: $(TLP_HASH)/src
	rm -rf $(TLP_SRC)
	mkdir -p $(TLP_SRC)/rtl
	cp -r rtl/tile $(TLP_SRC)/rtl/tile
	for patch in $(TLP_PATCHES); do \
	    patch -d $(TLP_SRC) -p1 --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "tile 1.2: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: tile-lp-src
tile-lp-src: $(TLP_SRC)/applied

# The same script and constraints as the 1.0 tile
TLP_SYN     = $(TLP)/synth
TLP_SYN_NET = $(TLP_SYN)/quagga_tile.v

$(TLP_HASH)/synth: $(TLP_SRC)/applied FORCE
	$(call stamp,$@,$(TLP_TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TLP_TILE_RTL) $(TOOL_VERSIONS))

$(TLP_SYN_NET): $(TLP_HASH)/synth
	@mkdir -p $(TLP_SYN)
	printf '%s\n' $(TLP_TILE_RTL) > $(TLP_SYN)/files.f
	$(call synthesize,quagga_tile,$(TLP_SYN)/files.f,$(TILE_SDC),$(TLP_SYN),,$(TILE_SRAM_LIB))

.PHONY: synth-tile-lp
synth-tile-lp: $(TLP_SYN_NET)
	@cat $(TLP_SYN)/results.rpt

# ----------------------------------------------------------------------
# Tile of release 1.2: layout
# ----------------------------------------------------------------------

TLP_CFG      = flow/tile_lp/config.mk
TLP_WORK     = $(TLP)/layout
TLP_RES      = $(TLP_WORK)/results/asap7/quagga_tile/base
TLP_REP      = $(TLP_WORK)/reports/asap7/quagga_tile/base
TLP_LOG      = $(TLP_WORK)/logs/asap7/quagga_tile/base
TLP_SDC      = $(TILE_SDC)
TLP_NET      = $(TLP_SYN_NET)
TLP_TCL      = flow/tile_lp
TLP_PIN_DEF  = $(TILE_RES)/6_final.def
TLP_SETTINGS = TILE_PIN_DEF=$(abspath $(TLP_PIN_DEF))

# The hooks of the 1.0 tile that the 1.2 tile runs as they are
TLP_TILE_HOOKS = $(TILE_CFG) $(TILE_TCL)/floorplan_targets.tcl $(TILE_TCL)/stage_report.tcl

$(eval $(call stage,TLP,1_synth,$(TLP_NET),$(TLP_TILE_HOOKS),\
    do-yosys do-1_synth))
$(eval $(call stage,TLP,2_1_floorplan,$(TLP_RES)/1_synth.odb,\
    $(TLP_TCL)/pins.tcl $(TLP_PIN_DEF) $(TILE_TCL)/outline.tcl $(TILE_TCL)/scan_swap.tcl,\
    do-2_1_floorplan))
$(eval $(call stage,TLP,2_2_floorplan_macro,$(TLP_RES)/2_1_floorplan.odb,\
    $(TILE_TCL)/macro.tcl,do-2_2_floorplan_macro))
$(eval $(call stage,TLP,2_3_floorplan_tapcell,$(TLP_RES)/2_2_floorplan_macro.odb,,\
    do-2_3_floorplan_tapcell))
$(eval $(call stage,TLP,2_4_floorplan_pdn,$(TLP_RES)/2_3_floorplan_tapcell.odb,\
    $(TILE_TCL)/pdn.tcl $(TILE_TCL)/floorplan_done.tcl,\
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,TLP,3_1_place_gp_skip_io,$(TLP_RES)/2_4_floorplan_pdn.odb,,\
    do-3_1_place_gp_skip_io))
$(eval $(call stage,TLP,3_2_place_iop,$(TLP_RES)/3_1_place_gp_skip_io.odb,,\
    do-3_2_place_iop))
$(eval $(call stage,TLP,3_3_place_gp,$(TLP_RES)/3_2_place_iop.odb,\
    $(TLP_TCL)/global_place_done.tcl $(TILE_TCL)/scan_stitch.tcl $(TILE_TCL)/global_place_done.tcl \
    $(TILE_TCL)/scan_enable.tcl,do-3_3_place_gp))
$(eval $(call stage,TLP,3_4_place_resized,$(TLP_RES)/3_3_place_gp.odb,,\
    do-3_4_place_resized))
$(eval $(call stage,TLP,3_5_place_dp,$(TLP_RES)/3_4_place_resized.odb,\
    $(TILE_TCL)/detail_place_done.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,TLP,4_1_cts,$(TLP_RES)/3_5_place_dp.odb,\
    $(TLP_TCL)/clock_tree_setup.tcl $(TILE_TCL)/clock_tree_done.tcl $(TILE_TCL)/scan_reorder.tcl \
    $(TILE_TCL)/timing_report.tcl $(TLP_TCL)/clock_tree_done.tcl $(TLP_TCL)/power_recovery.tcl \
    $(TLP_TCL)/boundary.tcl,\
    do-4_1_cts do-4_cts))
$(eval $(call stage,TLP,5_1_grt,$(TLP_RES)/4_1_cts.odb,\
    $(TILE_TCL)/global_route_done.tcl $(TILE_TCL)/timing_report.tcl,do-5_1_grt))
$(eval $(call stage,TLP,5_2_route,$(TLP_RES)/5_1_grt.odb,\
    $(TILE_TCL)/detail_route_done.tcl $(TLP_TCL)/detail_route_done.tcl $(TLP_TCL)/route_recovery.tcl \
    $(TLP_TCL)/boundary.tcl,do-5_2_route))
$(eval $(call stage,TLP,5_3_fillcell,$(TLP_RES)/5_2_route.odb,,\
    do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,TLP,6_1_fill,$(TLP_RES)/5_3_fillcell.odb,,\
    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stage,TLP,6_final,$(TLP_RES)/6_1_fill.odb,\
    $(TILE_TCL)/final_done.tcl $(TILE_TCL)/timing_report.tcl,do-6_report))

$(TLP_RES)/6_final.gds: $(TLP_RES)/6_final.odb
	rm -f $@
	$(call layout,$(TLP_CFG),$(TLP_WORK),$(TLP_NET),$(TLP_SETTINGS) do-gds)
	@test -s $@

$(TLP_REP)/%.png: $(TLP_RES)/%.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(TLP_RES)/$*.def) IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(TLP_LOG)/$*_image.log 2>&1 || { tail -20 $(TLP_LOG)/$*_image.log; exit 1; }
	@test -s $@ || { tail -5 $(TLP_LOG)/$*_image.log; echo "no picture written"; exit 1; }

.PHONY: place-tile-lp cts-tile-lp grt-tile-lp route-tile-lp final-tile-lp
place-tile-lp: $(TLP_RES)/3_5_place_dp.odb
	@cat $(TLP_REP)/3_5_place_dp_summary.rpt

cts-tile-lp: $(TLP_RES)/4_1_cts.odb
	@cat $(TLP_REP)/4_1_cts_summary.rpt $(TLP_REP)/4_1_cts_timing.rpt

grt-tile-lp: $(TLP_RES)/5_1_grt.odb
	@cat $(TLP_REP)/5_1_grt_summary.rpt $(TLP_REP)/5_1_grt_timing.rpt

route-tile-lp: $(TLP_RES)/5_3_fillcell.odb
	@cat $(TLP_REP)/5_2_route_summary.rpt
	@grep -q "^violations   0$$" $(TLP_REP)/5_2_route_summary.rpt || { echo "route: router violations remain"; exit 1; }

final-tile-lp: route-tile-lp $(TLP_RES)/6_final.gds $(TLP_REP)/6_final.png
	@cat $(TLP_REP)/6_final_summary.rpt $(TLP_REP)/6_final_timing.rpt
	$(MAKE) --no-print-directory check-floorplan-tile-lp

# Floorplan, pins, layers and scan chains of the routed 1.2 tile. The
# layer settings are those of the 1.0 tile, which its settings include.
.PHONY: check-floorplan-tile-lp
check-floorplan-tile-lp:
	CHECK_DEF=$(TLP_RES)/6_final.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TILE_CFG) \
	CHECK_TARGETS=$(TILE_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The pins come from the routed 1.0 tile.
$(TLP_HASH)/2_1_floorplan: $(TILE_RES)/6_final.odb

# ----------------------------------------------------------------------
# Tile of release 1.2: views for the top
# ----------------------------------------------------------------------

# The same views as the 1.0 tile's, each corner in a session of its own
TLP_VIEWS       = $(TLP)/views
TLP_VIEW_INPUTS = $(TLP_RES)/6_final.odb $(TILE_TCL)/views.tcl $(TLP_SDC)
TLP_VIEW_LIBS   = $(foreach corner,slow typ fast,$(TLP_VIEWS)/quagga_tile_$(corner).lib)
TLP_SPEFS       = $(foreach corner,$(VIEW_CORNERS),$(TLP_VIEWS)/quagga_tile_$(corner).spef)
TLP_SDCS        = $(foreach mode,$(VIEW_MODES),$(TLP_VIEWS)/quagga_tile_$(mode).sdc)
TLP_HANDOFF     = $(foreach kind,v spef sdc def,$(TLP_VIEWS)/quagga_tile.$(kind))

$(TLP_VIEWS)/quagga_tile.lef $(TLP_VIEWS)/quagga_tile_slow.lib &: $(TLP_VIEW_INPUTS)
	rm -f $(TLP_VIEWS)/quagga_tile.lef $(TLP_VIEWS)/quagga_tile_slow.lib
	$(call layout_script,$(TLP_CFG),$(TLP_WORK),$(TILE_TCL)/views.tcl,views_slow.log,\
	    CORNERS=slow VIEWS_DIR=$(abspath $(TLP_VIEWS)))
	@test -s $(TLP_VIEWS)/quagga_tile.lef && test -s $(TLP_VIEWS)/quagga_tile_slow.lib

$(TLP_VIEWS)/quagga_tile_%.lib: $(TLP_VIEW_INPUTS)
	rm -f $@
	$(call layout_script,$(TLP_CFG),$(TLP_WORK),$(TILE_TCL)/views.tcl,views_$*.log,\
	    CORNERS=$* VIEWS_DIR=$(abspath $(TLP_VIEWS)))
	@test -s $@

$(TLP_HANDOFF) &: $(TLP_RES)/6_final.odb
	@mkdir -p $(TLP_VIEWS)
	$(foreach kind,v spef sdc def,cp $(TLP_RES)/6_final.$(kind) $(TLP_VIEWS)/quagga_tile.$(kind);)

$(TLP_VIEWS)/quagga_tile.gds: $(TLP_RES)/6_final.gds
	@mkdir -p $(TLP_VIEWS)
	cp $< $@

$(TLP_SPEFS) $(TLP_SDCS) $(TLP_VIEWS)/views_check.rpt: private LAYOUT_THREADS = $(VIEW_THREADS)

$(TLP_VIEWS)/quagga_tile_%.spef: $(TLP_RES)/6_final.odb scripts/extract_spef.tcl
	@mkdir -p $(TLP_VIEWS) $(TLP_LOG)
	rm -f $@
	$(call timer_script,scripts/extract_spef.tcl,$(TLP_LOG)/views_spef_$*.log,\
	    SPEF_ODB=$< SPEF_RULES=$(VIEW_RULES) SPEF_OUT=$@)
	@test -s $@

$(TLP_VIEWS)/quagga_tile_%.sdc: $(TLP_RES)/6_final.odb $(TLP_VIEWS)/quagga_tile_SS.spef scripts/mode_sdc.tcl $(TLP_SDC)
	rm -f $@
	$(call timer_script,scripts/mode_sdc.tcl,$(TLP_LOG)/views_sdc_$*.log,\
	    SDC_MODE=$* SDC_LIBS="$(strip $(call view_cells,SS) $(TILE_SRAM_LIB))" SDC_ODB=$< \
	    SDC_SPEF=$(TLP_VIEWS)/quagga_tile_SS.spef SDC_FILE=$(TLP_SDC) SDC_OUT=$@)
	@test -s $@

$(TLP_VIEWS)/views_check.rpt: $(TLP_VIEWS)/quagga_tile.lef $(TLP_VIEW_LIBS) $(TLP_VIEWS)/quagga_tile.def \
                              scripts/check_views.tcl
	rm -f $@
	$(call timer_script,scripts/check_views.tcl,$(TLP_LOG)/views_check.log,\
	    CHECK_CELL=quagga_tile CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_LEF=$(TLP_VIEWS)/quagga_tile.lef \
	    CHECK_DEF=$(TLP_VIEWS)/quagga_tile.def CHECK_LIBS="$(TLP_VIEW_LIBS)" CHECK_CLOCKS=clk \
	    CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6" CHECK_SUPPLY_LAYER=M6 CHECK_REPORT=$@)
	@tail -1 $@

# Nothing changes at the pins: the LEF's pins equal those of release 1.0.
$(TLP_VIEWS)/lef_pins.rpt: $(TLP_VIEWS)/quagga_tile.lef $(TILE_VIEWS)/quagga_tile.lef
	python3 scripts/lef_pins_compare.py $(TILE_VIEWS)/quagga_tile.lef $(TLP_VIEWS)/quagga_tile.lef > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

.PHONY: handoff-tile-lp
handoff-tile-lp: $(TLP_VIEWS)/quagga_tile.lef $(TLP_VIEW_LIBS) $(TLP_HANDOFF) $(TLP_VIEWS)/quagga_tile.gds \
                 $(TLP_SPEFS) $(TLP_SDCS) $(TLP_VIEWS)/views_check.rpt $(TLP_VIEWS)/lef_pins.rpt
	@ls -l $(TLP_VIEWS)

# Checks of the 1.2 tile against the 1.0 tile
include eco/power_checks.mk
