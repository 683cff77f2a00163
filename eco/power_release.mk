# ----------------------------------------------------------------------
# power_release.mk  Release 1.2: hand-off, checks and sign-off of the top
# ----------------------------------------------------------------------
#
# Included by eco/power.mk after the power ECO of the top, whose folders
# (PWR_TOP, PWR_RES, PWR_REP) and tile views (PWR_TILE_VIEWS) it reads.

PWR = $(BUILD)/power

# ----------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------

# The constraints are those of release 1.1, in one file.
PWR_HANDOFF_DIR = $(PWR_TOP)/handoff
PWR_HANDOFF     = $(foreach kind,gds v spef sdc def,$(PWR_HANDOFF_DIR)/quagga_abw.$(kind))
PWR_VIEW_LOG    = $(PWR_TOP)/views_logs
PWR_SPEFS       = $(foreach corner,$(VIEW_CORNERS),$(PWR_HANDOFF_DIR)/quagga_abw_$(corner).spef)
PWR_SDCS        = $(foreach mode,$(VIEW_MODES),$(PWR_HANDOFF_DIR)/quagga_abw_$(mode).sdc)
PWR_VIEW_LIBS   = $(foreach corner,slow typ fast,$(PWR_HANDOFF_DIR)/quagga_abw_$(corner).lib)
PWR_VIEW_INPUTS = $(PWR_RES)/6_final.odb $(PWR_SPEFS) $(PWR_TILE_LIBS) $(TOP_TCL)/views.tcl $(WIN_FULL_SDC)

# $(call pwr_view_libs,CORNER,FLOW_CORNER): cells, SRAM and 1.2 tile views
pwr_view_libs = $(strip $(call view_cells,$(1)) $(TOP_SRAM_LIB) $(PWR_TILE_VIEWS)/quagga_tile_$(2).lib)

$(PWR_HANDOFF) &: $(PWR_RES)/6_final.gds
	@mkdir -p $(PWR_HANDOFF_DIR)
	$(foreach kind,gds v spef sdc def,cp $(PWR_RES)/6_final.$(kind) $(PWR_HANDOFF_DIR)/quagga_abw.$(kind);)

$(PWR_SPEFS) $(PWR_SDCS) $(PWR_VIEW_LIBS) $(PWR_HANDOFF_DIR)/quagga_abw.lef $(PWR_HANDOFF_DIR)/views_check.rpt: \
    private LAYOUT_THREADS = $(VIEW_THREADS)

$(PWR_HANDOFF_DIR)/quagga_abw_%.spef: $(PWR_RES)/6_final.odb scripts/extract_spef.tcl
	@mkdir -p $(PWR_HANDOFF_DIR) $(PWR_VIEW_LOG)
	rm -f $@
	$(call timer_script,scripts/extract_spef.tcl,$(PWR_VIEW_LOG)/views_spef_$*.log,\
	    SPEF_ODB=$< SPEF_RULES=$(VIEW_RULES) SPEF_OUT=$@)
	@test -s $@

$(PWR_HANDOFF_DIR)/quagga_abw_%.sdc: $(PWR_RES)/6_final.odb $(PWR_HANDOFF_DIR)/quagga_abw_SS.spef $(PWR_TILE_LIBS) \
                                     scripts/mode_sdc.tcl $(WIN_FULL_SDC)
	rm -f $@
	$(call timer_script,scripts/mode_sdc.tcl,$(PWR_VIEW_LOG)/views_sdc_$*.log,\
	    SDC_MODE=$* SDC_LIBS="$(call pwr_view_libs,SS,slow)" SDC_ODB=$< \
	    SDC_SPEF=$(PWR_HANDOFF_DIR)/quagga_abw_SS.spef SDC_FILE=$(WIN_FULL_SDC) SDC_OUT=$@)
	@test -s $@

define power_views
	$(call timer_script,$(TOP_TCL)/views.tcl,$(PWR_VIEW_LOG)/views_$(1).log,\
	    VIEWS_CORNER=$(1) VIEWS_LIBS="$(call pwr_view_libs,$(VIEW_CODE_$(1)),$(1))" \
	    VIEWS_ODB=$(PWR_RES)/6_final.odb VIEWS_SPEF=$(PWR_HANDOFF_DIR)/quagga_abw_$(VIEW_CODE_$(1)).spef \
	    VIEWS_SDC=$(WIN_FULL_SDC) VIEWS_DIR=$(PWR_HANDOFF_DIR))
endef

$(PWR_HANDOFF_DIR)/quagga_abw.lef $(PWR_HANDOFF_DIR)/quagga_abw_slow.lib &: $(PWR_VIEW_INPUTS)
	rm -f $(PWR_HANDOFF_DIR)/quagga_abw.lef $(PWR_HANDOFF_DIR)/quagga_abw_slow.lib
	$(call power_views,slow)
	@test -s $(PWR_HANDOFF_DIR)/quagga_abw.lef && test -s $(PWR_HANDOFF_DIR)/quagga_abw_slow.lib

$(PWR_HANDOFF_DIR)/quagga_abw_%.lib: $(PWR_VIEW_INPUTS)
	rm -f $@
	$(call power_views,$*)
	@test -s $@

$(PWR_HANDOFF_DIR)/views_check.rpt: $(PWR_HANDOFF_DIR)/quagga_abw.lef $(PWR_VIEW_LIBS) $(PWR_HANDOFF_DIR)/quagga_abw.def \
                                    scripts/check_views.tcl
	rm -f $@
	$(call timer_script,scripts/check_views.tcl,$(PWR_VIEW_LOG)/views_check.log,\
	    CHECK_CELL=quagga_abw CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_LEF=$(PWR_HANDOFF_DIR)/quagga_abw.lef \
	    CHECK_DEF=$(PWR_HANDOFF_DIR)/quagga_abw.def CHECK_LIBS="$(PWR_VIEW_LIBS)" CHECK_CLOCKS="clk pclk" \
	    CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7" CHECK_SUPPLY_LAYER=M9 CHECK_REPORT=$@)
	@tail -1 $@

# Nothing changes at the pins: the LEF's pins equal those of release 1.0.
$(PWR_HANDOFF_DIR)/lef_pins.rpt: $(PWR_HANDOFF_DIR)/quagga_abw.lef $(TOP_BASE_VIEWS)/quagga_abw.lef
	python3 scripts/lef_pins_compare.py $(TOP_BASE_VIEWS)/quagga_abw.lef $(PWR_HANDOFF_DIR)/quagga_abw.lef > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

.PHONY: handoff-power
handoff-power: $(PWR_HANDOFF) $(PWR_SPEFS) $(PWR_SDCS) $(PWR_HANDOFF_DIR)/quagga_abw.lef $(PWR_VIEW_LIBS) \
               $(PWR_HANDOFF_DIR)/views_check.rpt $(PWR_HANDOFF_DIR)/lef_pins.rpt
	@ls -l $(PWR_HANDOFF_DIR)

# The timing view against the routed top at its ports, at SS and FF
PWR_COMPARE = $(PWR_TOP)/views_compare

define power_compare
	$(call timer_script,scripts/compare_model.tcl,$(PWR_COMPARE)/full_$(1).log,\
	    COMPARE_SIDE=full COMPARE_LIBS="$(call pwr_view_libs,$(1),$(2))" COMPARE_SDC=$(WIN_FULL_SDC) \
	    COMPARE_TABLE=$(PWR_COMPARE)/full_$(1).txt COMPARE_ODB=$(PWR_RES)/6_final.odb \
	    COMPARE_SPEF=$(PWR_HANDOFF_DIR)/quagga_abw_$(1).spef)
	$(call timer_script,scripts/compare_model.tcl,$(PWR_COMPARE)/model_$(1).log,\
	    COMPARE_SIDE=model COMPARE_LIBS="$(call pwr_view_libs,$(1),$(2))" COMPARE_SDC=$(WIN_FULL_SDC) \
	    COMPARE_TABLE=$(PWR_COMPARE)/full_$(1).txt COMPARE_MODEL_LIB=$(PWR_HANDOFF_DIR)/quagga_abw_$(2).lib \
	    COMPARE_CORNER=$(1) COMPARE_REPORT=$(PWR_COMPARE)/compare_$(1).rpt)
endef

.PHONY: views-compare-power
views-compare-power: private LAYOUT_THREADS = $(VIEW_THREADS)
views-compare-power: $(PWR_VIEW_LIBS) $(PWR_SPEFS) scripts/compare_model.tcl
	@mkdir -p $(PWR_COMPARE)
	rm -f $(PWR_COMPARE)/compare_SS.rpt $(PWR_COMPARE)/compare_FF.rpt
	$(call power_compare,SS,slow)
	$(call power_compare,FF,fast)
	@cat $(PWR_COMPARE)/compare_SS.rpt $(PWR_COMPARE)/compare_FF.rpt

# ----------------------------------------------------------------------
# Checks of release 1.2
# ----------------------------------------------------------------------

# The project's scripts run on a copy of the repository as that of
# release 1.1, with the 1.2 tile's patched RTL over the tile's and the
# 1.2 fault cases beside the others.
PWR_ROOT = $(PWR)/root

$(PWR_ROOT)/ready: $(WIN_ROOT)/ready $(TLP_SRC)/applied $(wildcard eco/cases/*.sed) FORCE
	rm -rf $(PWR_ROOT)
	mkdir -p $(PWR_ROOT)
	cp -r $(WIN_ROOT)/. $(PWR_ROOT)/
	rm -f $(PWR_ROOT)/ready
	cp $(TLP_SRC)/rtl/tile/*.sv $(PWR_ROOT)/rtl/tile/
	cp eco/cases/*.sed $(PWR_ROOT)/tests/cases/
	touch $@

.PHONY: power-reset-check power-bench-cases
power-reset-check: $(PWR_ROOT)/ready
	cd $(PWR_ROOT) && scripts/reset_xcheck.sh all

power-bench-cases: $(PWR_ROOT)/ready
	cd $(PWR_ROOT) && scripts/bench_cases.sh

# Scan shift through every chain of the 1.2 top with the 1.2 tile
.PHONY: scan-shift-power
scan-shift-power: $(PWR_ROOT)/ready $(PWR_RES)/6_final.v $(PWR_TILE_VIEWS)/quagga_tile.v
	cd $(PWR_ROOT) && SCAN_TOP_NETLIST=$(abspath $(PWR_RES)/6_final.v) \
	    SCAN_TILE_NETLIST=$(abspath $(PWR_TILE_VIEWS)/quagga_tile.v) scripts/scan_shift.sh top all

# Floorplan, pins, layers and scan chains of the final top
.PHONY: check-floorplan-power
check-floorplan-power: $(PWR_RES)/6_final.gds
	CHECK_DEF=$(PWR_RES)/6_final.def CHECK_LEFS="$(LEFS) $(PWR_TILE_VIEWS)/quagga_tile.lef" \
	CHECK_CONFIG=$(TOP_CFG) CHECK_TARGETS=$(TOP_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Flat timing of both levels of release 1.2, and its datasheet
PWR_FLAT        = $(PWR)/flat
PWR_FLAT_INPUTS = $(PWR_TILE_VIEWS)/quagga_tile.v $(PWR_TILE_VIEWS)/quagga_tile.spef $(PWR_RES)/6_final.v $(PWR_RES)/6_final.spef

define power_flat_timing
	@mkdir -p $(PWR_FLAT)
	rm -f $(3)
	$(call timer_script,scripts/flat_timing.tcl,$(basename $(3)).log,\
	    FLAT_CORNER=$(1) FLAT_LIBS="$(strip $(call flat_libs,$(FLAT_LIB_$(1))))" \
	    FLAT_TILE_NET=$(PWR_TILE_VIEWS)/quagga_tile.v FLAT_TILE_SPEF=$(PWR_TILE_VIEWS)/quagga_tile.spef \
	    FLAT_TOP_NET=$(PWR_RES)/6_final.v FLAT_TOP_SPEF=$(PWR_RES)/6_final.spef \
	    FLAT_SDC=$(2) FLAT_REPORT=$(abspath $(3)))
endef

.PRECIOUS: $(PWR_FLAT)/flat_%.rpt
$(PWR_FLAT)/flat_%.rpt: $(PWR_FLAT_INPUTS) scripts/flat_timing.tcl $(WIN_FULL_SDC)
	$(call power_flat_timing,$*,$(WIN_FULL_SDC),$@)

.PRECIOUS: $(PWR_FLAT)/bad_case.rpt
$(PWR_FLAT)/bad_case.rpt: $(PWR_FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing_fast_clock.sdc FORCE
	$(call power_flat_timing,slow,tests/cases/flat_timing_fast_clock.sdc,$@)

.PHONY: flat-timing-power flat-timing-power-bad-case flat-timing-report-power
flat-timing-power: $(PWR_FLAT)/flat_slow.rpt $(PWR_FLAT)/flat_fast.rpt

flat-timing-power-bad-case:
	@if $(MAKE) --no-print-directory $(PWR_FLAT)/bad_case.rpt > /dev/null 2>&1; then \
	    echo "flat timing: the bad case passed"; exit 1; fi
	@grep "FLAT TIMING FAIL" $(PWR_FLAT)/bad_case.rpt
	@echo "flat timing: the bad case fails as it should"

flat-timing-report-power: $(PWR_FLAT)/flat_slow.rpt $(PWR_FLAT)/flat_fast.rpt
	@test -n "$(RUN)" || { echo "flat timing report: RUN is not set"; exit 1; }
	python3 scripts/flat_timing_report.py --run $(RUN) --commit $(COMMIT) \
	    --slow $(PWR_FLAT)/flat_slow.rpt --fast $(PWR_FLAT)/flat_fast.rpt --output doc/flat_timing_report.rst

# The top's own share of the power: the total less the eight tiles, each
# at the 1.2 tile's own sign-off, and less the SRAM's stated 1.5 mW
.PHONY: power-share
power-share:
	python3 scripts/power_breakdown.py $(BUILD)/signoff/quagga_abw_lp --tiles $(BUILD)/signoff/quagga_tile_lp \
	    --own-max 14.8

# ----------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------

.PHONY: signoff-power
signoff-power: handoff-power $(WIN_SYN_NET)
	signoff run signoff/quagga_abw_lp.toml --out $(BUILD)/signoff/quagga_abw_lp -j $(SIGNOFF_TOP_THREADS) \
	    $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(PWR_REP)/6_final.png: $(PWR_RES)/6_final.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(PWR_RES)/6_final.def) IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(LEFS) $(PWR_TILE_VIEWS)/quagga_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(PWR_REP)/6_final_image.log 2>&1 || { tail -20 $(PWR_REP)/6_final_image.log; exit 1; }
	@test -s $@ || { tail -5 $(PWR_REP)/6_final_image.log; echo "no picture written"; exit 1; }

.PHONY: power-pictures
power-pictures: $(TLP_REP)/6_final.png $(PWR_REP)/6_final.png
	@mkdir -p doc/images
	convert $(TLP_REP)/6_final.png -resize 360x doc/images/quagga_tile_lp_layout.png
	convert $(PWR_REP)/6_final.png -resize 480x doc/images/quagga_abw_lp_layout.png
