# ----------------------------------------------------------------------
# window.mk  Release 1.1: sliding-window mask as an ECO on the top
# ----------------------------------------------------------------------
#
# Included by the Makefile after the rules of release 1.0. The sources of
# 1.0 stay as they are; the window's RTL and bench changes are patches,
# applied here to a copy under $(WIN)/src.

WIN         = $(BUILD)/window
WIN_SRC     = $(WIN)/src
WIN_HASH    = $(WIN)/hash
WIN_PATCHES = eco/window_rtl.patch eco/window_bench.patch

WIN_TOP_RTL = $(patsubst %,$(WIN_SRC)/%,$(filter rtl/top/%,$(TOP_RTL))) $(filter-out rtl/top/%,$(TOP_RTL))

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

$(WIN_HASH)/src: FORCE
	$(call stamp,$@,$(TOP_RTL) tb/quagga_model_pkg.sv tb/quagga_abw_tb.sv $(wildcard $(WIN_PATCHES)),$(WIN_PATCHES))

$(WIN_SRC)/applied: $(WIN_HASH)/src
	rm -rf $(WIN_SRC)
	mkdir -p $(WIN_SRC)/rtl
	cp -r rtl/top $(WIN_SRC)/rtl/top
	cp -r tb $(WIN_SRC)/tb
	for patch in $(WIN_PATCHES); do \
	    patch -d $(WIN_SRC) -p1 --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "window: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: window-src
window-src: $(WIN_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

# The same script and constraints as release 1.0
WIN_SYN     = $(WIN)/quagga_abw/synth
WIN_SYN_NET = $(WIN_SYN)/quagga_abw.v

$(WIN_HASH)/synth: $(WIN_SRC)/applied FORCE
	$(call stamp,$@,$(WIN_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(WIN_TOP_RTL) $(TOOL_VERSIONS))

$(WIN_SYN_NET): $(WIN_HASH)/synth
	@mkdir -p $(WIN_SYN)
	printf '%s\n' $(WIN_TOP_RTL) > $(WIN_SYN)/files.f
	$(call synthesize,quagga_abw,$(WIN_SYN)/files.f,$(TOP_SDC),$(WIN_SYN),quagga_tile,$(TOP_SRAM_LIB))

.PHONY: window-synth
window-synth: $(WIN_SYN_NET)
	@cat $(WIN_SYN)/results.rpt

# ----------------------------------------------------------------------
# Patch and ECO on the released top
# ----------------------------------------------------------------------

# The start is the released top's final database, after its timing ECO.
WIN_TOP      = $(WIN)/quagga_abw
WIN_WORK     = $(WIN_TOP)/layout
WIN_RES      = $(WIN_WORK)/results/asap7/quagga_abw/base
WIN_REP      = $(WIN_WORK)/reports/asap7/quagga_abw/base
WIN_PATCH    = $(WIN_TOP)/patch/window_patch.tcl
WIN_THREADS ?= 8
WIN_LIBERTY  = $(foreach group,SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
                   OA_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz,\
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))
WIN_UNITS    = u_apb_regs,u_cfg_receiver,u_compute.u_scheduler
WIN_SDC      = constraints/quagga_abw_window.sdc

$(WIN_PATCH): $(TOP_SYN_NET) $(WIN_SYN_NET) $(ECO_RES)/6_final.odb scripts/netlist_patch.py eco/window_rtl.patch
	@mkdir -p $(dir $@)
	python3 scripts/netlist_patch.py $(TOP_SYN_NET) $(WIN_SYN_NET) \
	    $(foreach lib,$(WIN_LIBERTY),--liberty $(lib)) --units $(WIN_UNITS) \
	    --layout-netlist $(ECO_RES)/6_final.v --out $@.tmp --report $(dir $@)/window_patch.rpt
	mv $@.tmp $@

WIN_SETTINGS = $(ECO_SETTINGS) WINDOW_INPUT_ODB=$(abspath $(ECO_RES)/6_final.odb) \
               WINDOW_INPUT_SDC=$(abspath $(ECO_RES)/6_final.sdc) WINDOW_PATCH=$(abspath $(WIN_PATCH)) \
               WINDOW_SDC=$(abspath $(WIN_SDC))

# Patch, scan chains, placement and the first route
$(WIN_HASH)/5_window_patched: $(WIN_PATCH) $(ECO_RES)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_RES)/6_final.odb $(ECO_RES)/6_final.sdc $(WIN_SDC) $(WIN_PATCH) $(TOP_TCL)/window_eco.tcl \
	    $(TOP_TCL)/window_procs.tcl $(TOP_TCL)/eco_procs.tcl $(TOP_TCL)/floorplan_targets.tcl \
	    $(TILE_TCL)/floorplan_targets.tcl $(TOP_CFG) $(ECO_TILE_LIBS),$(ECO_TILE_VIEWS))

$(WIN_RES)/5_window_patched.odb: $(WIN_HASH)/5_window_patched
	rm -f $@
	$(call layout_script,$(TOP_CFG),$(WIN_WORK),$(TOP_TCL)/window_eco.tcl,window_eco.log,$(WIN_SETTINGS))
	@test -s $@ || { echo "window ECO: no database written, see $(WIN_WORK)/logs"; exit 1; }

# Setup, slew and hold rounds
$(WIN_HASH)/6_1_fill: $(WIN_RES)/5_window_patched.odb FORCE
	$(call stamp,$@,$(WIN_RES)/5_window_patched.odb $(WIN_SDC) $(TOP_TCL)/window_repair.tcl $(TOP_TCL)/window_procs.tcl $(TOP_TCL)/eco_procs.tcl $(TOP_CFG),)

$(WIN_RES)/6_1_fill.odb: $(WIN_HASH)/6_1_fill
	rm -f $@
	$(call layout_script,$(TOP_CFG),$(WIN_WORK),$(TOP_TCL)/window_repair.tcl,window_repair.log,$(WIN_SETTINGS))
	@test -s $@ || { echo "window ECO: no database written, see $(WIN_WORK)/logs"; exit 1; }

$(WIN_RES)/6_final.odb: $(WIN_RES)/6_1_fill.odb
	$(call layout,$(TOP_CFG),$(WIN_WORK),$(WIN_SYN_NET),$(ECO_SETTINGS) do-6_report)
	@test -s $@ && test -s $(WIN_RES)/6_final.spef

$(WIN_RES)/6_final.gds: $(WIN_RES)/6_final.odb $(ECO_TILE_GDS)
	$(call layout,$(TOP_CFG),$(WIN_WORK),$(WIN_SYN_NET),$(ECO_SETTINGS) $(ECO_GDS_SETTINGS) do-gds)
	@test -s $@

# The ECO's routing follows the thread count, so it is pinned.
$(WIN_RES)/5_window_patched.odb $(WIN_RES)/6_1_fill.odb $(WIN_RES)/6_final.odb $(WIN_RES)/6_final.gds: private LAYOUT_THREADS = $(WIN_THREADS)

.PHONY: window-patch window-eco
window-patch: $(WIN_PATCH)
	@cat $(WIN_TOP)/patch/window_patch.rpt | head -8

window-eco: $(WIN_RES)/6_final.gds
	@cat $(WIN_REP)/eco_figures.rpt

# ----------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------

# The released constraints with the window's after them, as the ECO and
# sign-off read them, in one file for the view and timing scripts
WIN_FULL_SDC = $(WIN_TOP)/quagga_abw_window.sdc

$(WIN_FULL_SDC): $(TOP_SDC) $(WIN_SDC)
	@mkdir -p $(dir $@)
	cat $(TOP_SDC) $(WIN_SDC) > $@

WIN_HANDOFF_DIR = $(WIN_TOP)/handoff
WIN_HANDOFF     = $(foreach kind,gds v spef sdc def,$(WIN_HANDOFF_DIR)/quagga_abw.$(kind))
WIN_VIEW_LOG    = $(WIN_TOP)/views_logs
WIN_SPEFS       = $(foreach corner,$(VIEW_CORNERS),$(WIN_HANDOFF_DIR)/quagga_abw_$(corner).spef)
WIN_SDCS        = $(foreach mode,$(VIEW_MODES),$(WIN_HANDOFF_DIR)/quagga_abw_$(mode).sdc)
WIN_VIEW_LIBS   = $(foreach corner,slow typ fast,$(WIN_HANDOFF_DIR)/quagga_abw_$(corner).lib)
WIN_VIEW_INPUTS = $(WIN_RES)/6_final.odb $(WIN_SPEFS) $(ECO_TILE_LIBS) $(TOP_TCL)/views.tcl $(WIN_FULL_SDC)

$(WIN_HANDOFF) &: $(WIN_RES)/6_final.gds
	@mkdir -p $(WIN_HANDOFF_DIR)
	$(foreach kind,gds v spef sdc def,cp $(WIN_RES)/6_final.$(kind) $(WIN_HANDOFF_DIR)/quagga_abw.$(kind);)

$(WIN_SPEFS) $(WIN_SDCS) $(WIN_VIEW_LIBS) $(WIN_HANDOFF_DIR)/quagga_abw.lef $(WIN_HANDOFF_DIR)/views_check.rpt: \
    private LAYOUT_THREADS = $(VIEW_THREADS)

$(WIN_HANDOFF_DIR)/quagga_abw_%.spef: $(WIN_RES)/6_final.odb scripts/extract_spef.tcl
	@mkdir -p $(WIN_HANDOFF_DIR) $(WIN_VIEW_LOG)
	rm -f $@
	$(call timer_script,scripts/extract_spef.tcl,$(WIN_VIEW_LOG)/views_spef_$*.log,\
	    SPEF_ODB=$< SPEF_RULES=$(VIEW_RULES) SPEF_OUT=$@)
	@test -s $@

$(WIN_HANDOFF_DIR)/quagga_abw_%.sdc: $(WIN_RES)/6_final.odb $(WIN_HANDOFF_DIR)/quagga_abw_SS.spef $(ECO_TILE_LIBS) \
                                     scripts/mode_sdc.tcl $(WIN_FULL_SDC)
	rm -f $@
	$(call timer_script,scripts/mode_sdc.tcl,$(WIN_VIEW_LOG)/views_sdc_$*.log,\
	    SDC_MODE=$* SDC_LIBS="$(call top_view_libs,SS,slow)" SDC_ODB=$< \
	    SDC_SPEF=$(WIN_HANDOFF_DIR)/quagga_abw_SS.spef SDC_FILE=$(WIN_FULL_SDC) SDC_OUT=$@)
	@test -s $@

define window_views
	$(call timer_script,$(TOP_TCL)/views.tcl,$(WIN_VIEW_LOG)/views_$(1).log,\
	    VIEWS_CORNER=$(1) VIEWS_LIBS="$(call top_view_libs,$(VIEW_CODE_$(1)),$(1))" \
	    VIEWS_ODB=$(WIN_RES)/6_final.odb VIEWS_SPEF=$(WIN_HANDOFF_DIR)/quagga_abw_$(VIEW_CODE_$(1)).spef \
	    VIEWS_SDC=$(WIN_FULL_SDC) VIEWS_DIR=$(WIN_HANDOFF_DIR))
endef

$(WIN_HANDOFF_DIR)/quagga_abw.lef $(WIN_HANDOFF_DIR)/quagga_abw_slow.lib &: $(WIN_VIEW_INPUTS)
	rm -f $(WIN_HANDOFF_DIR)/quagga_abw.lef $(WIN_HANDOFF_DIR)/quagga_abw_slow.lib
	$(call window_views,slow)
	@test -s $(WIN_HANDOFF_DIR)/quagga_abw.lef && test -s $(WIN_HANDOFF_DIR)/quagga_abw_slow.lib

$(WIN_HANDOFF_DIR)/quagga_abw_%.lib: $(WIN_VIEW_INPUTS)
	rm -f $@
	$(call window_views,$*)
	@test -s $@

$(WIN_HANDOFF_DIR)/views_check.rpt: $(WIN_HANDOFF_DIR)/quagga_abw.lef $(WIN_VIEW_LIBS) $(WIN_HANDOFF_DIR)/quagga_abw.def \
                                    scripts/check_views.tcl
	rm -f $@
	$(call timer_script,scripts/check_views.tcl,$(WIN_VIEW_LOG)/views_check.log,\
	    CHECK_CELL=quagga_abw CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_LEF=$(WIN_HANDOFF_DIR)/quagga_abw.lef \
	    CHECK_DEF=$(WIN_HANDOFF_DIR)/quagga_abw.def CHECK_LIBS="$(WIN_VIEW_LIBS)" CHECK_CLOCKS="clk pclk" \
	    CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7" CHECK_SUPPLY_LAYER=M9 CHECK_REPORT=$@)
	@tail -1 $@

# Nothing changes at the pins: the LEF's pins equal those of release 1.0.
$(WIN_HANDOFF_DIR)/lef_pins.rpt: $(WIN_HANDOFF_DIR)/quagga_abw.lef $(TOP_BASE_VIEWS)/quagga_abw.lef
	python3 scripts/lef_pins_compare.py $(TOP_BASE_VIEWS)/quagga_abw.lef $(WIN_HANDOFF_DIR)/quagga_abw.lef > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

.PHONY: handoff-window
handoff-window: $(WIN_HANDOFF) $(WIN_SPEFS) $(WIN_SDCS) $(WIN_HANDOFF_DIR)/quagga_abw.lef $(WIN_VIEW_LIBS) \
                $(WIN_HANDOFF_DIR)/views_check.rpt $(WIN_HANDOFF_DIR)/lef_pins.rpt
	@ls -l $(WIN_HANDOFF_DIR)

# The timing view against the routed top at its ports, at SS and FF
WIN_COMPARE = $(WIN_TOP)/views_compare

# $(call window_compare,CORNER,LIBERTY_CORNER) times the routed top and
# its timing view at one corner and compares them at the ports.
define window_compare
	$(call timer_script,scripts/compare_model.tcl,$(WIN_COMPARE)/full_$(1).log,\
	    COMPARE_SIDE=full COMPARE_LIBS="$(call top_view_libs,$(1),$(2))" COMPARE_SDC=$(WIN_FULL_SDC) \
	    COMPARE_TABLE=$(WIN_COMPARE)/full_$(1).txt COMPARE_ODB=$(WIN_RES)/6_final.odb \
	    COMPARE_SPEF=$(WIN_HANDOFF_DIR)/quagga_abw_$(1).spef)
	$(call timer_script,scripts/compare_model.tcl,$(WIN_COMPARE)/model_$(1).log,\
	    COMPARE_SIDE=model COMPARE_LIBS="$(call top_view_libs,$(1),$(2))" COMPARE_SDC=$(WIN_FULL_SDC) \
	    COMPARE_TABLE=$(WIN_COMPARE)/full_$(1).txt COMPARE_MODEL_LIB=$(WIN_HANDOFF_DIR)/quagga_abw_$(2).lib \
	    COMPARE_CORNER=$(1) COMPARE_REPORT=$(WIN_COMPARE)/compare_$(1).rpt)
endef

.PHONY: views-compare-window
views-compare-window: private LAYOUT_THREADS = $(VIEW_THREADS)
views-compare-window: $(WIN_VIEW_LIBS) $(WIN_SPEFS) scripts/compare_model.tcl
	@mkdir -p $(WIN_COMPARE)
	rm -f $(WIN_COMPARE)/compare_SS.rpt $(WIN_COMPARE)/compare_FF.rpt
	$(call window_compare,SS,slow)
	$(call window_compare,FF,fast)
	@cat $(WIN_COMPARE)/compare_SS.rpt $(WIN_COMPARE)/compare_FF.rpt


# ----------------------------------------------------------------------
# Checks of release 1.1
# ----------------------------------------------------------------------

# The project's scripts of release 1.0 run unchanged on a copy of the
# repository whose top RTL and bench are the patched ones, with the
# window's fault cases beside the others and the reset check reading
# WINDOW, which is no longer an error offset.
WIN_ROOT = $(WIN)/root

# The fault cases of release 1.1. Those of release 1.2 in eco/cases
# change the 1.2 tile's RTL, which this copy does not hold, and the
# bench cases refuse a case that changes nothing.
WIN_CASES = eco/cases/bench_window_off_by_one.sed

$(WIN_ROOT)/ready: $(WIN_SRC)/applied $(WIN_CASES) eco/window_reset_check.patch FORCE
	rm -rf $(WIN_ROOT)
	mkdir -p $(WIN_ROOT)
	cp -r rtl tb tests scripts tools models designs constraints $(WIN_ROOT)/
	cp $(WIN_SRC)/rtl/top/*.sv $(WIN_ROOT)/rtl/top/
	cp $(WIN_SRC)/tb/*.sv $(WIN_ROOT)/tb/
	cp $(WIN_CASES) $(WIN_ROOT)/tests/cases/
	patch -d $(WIN_ROOT) -p1 --no-backup-if-mismatch < eco/window_reset_check.patch > /dev/null
	touch $@

.PHONY: window-reset-check window-bench-cases
window-reset-check: $(WIN_ROOT)/ready
	cd $(WIN_ROOT) && scripts/reset_xcheck.sh all

window-bench-cases: $(WIN_ROOT)/ready
	cd $(WIN_ROOT) && scripts/bench_cases.sh

# Scan shift through every chain of the top after both ECOs
.PHONY: scan-shift-window
scan-shift-window: $(WIN_ROOT)/ready $(WIN_RES)/6_final.v $(TILE_VIEWS)/quagga_tile.v
	cd $(WIN_ROOT) && SCAN_TOP_NETLIST=$(abspath $(WIN_RES)/6_final.v) \
	    SCAN_TILE_NETLIST=$(abspath $(TILE_VIEWS)/quagga_tile.v) scripts/scan_shift.sh top all

# Floorplan, pins, layers and scan chains of the final top
.PHONY: check-floorplan-window
check-floorplan-window: $(WIN_RES)/6_final.gds
	CHECK_DEF=$(WIN_RES)/6_final.def CHECK_LEFS="$(LEFS) $(ECO_TILE_VIEWS)/quagga_tile.lef" \
	CHECK_CONFIG=$(TOP_CFG) CHECK_TARGETS=$(TOP_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Flat timing of both levels, the top after both ECOs, and its datasheet
WIN_FLAT        = $(WIN)/flat
WIN_FLAT_INPUTS = $(TILE_VIEWS)/quagga_tile.v $(TILE_VIEWS)/quagga_tile.spef $(WIN_RES)/6_final.v $(WIN_RES)/6_final.spef

define window_flat_timing
	@mkdir -p $(WIN_FLAT)
	rm -f $(3)
	$(call timer_script,scripts/flat_timing.tcl,$(basename $(3)).log,\
	    FLAT_CORNER=$(1) FLAT_LIBS="$(strip $(call flat_libs,$(FLAT_LIB_$(1))))" \
	    FLAT_TILE_NET=$(TILE_VIEWS)/quagga_tile.v FLAT_TILE_SPEF=$(TILE_VIEWS)/quagga_tile.spef \
	    FLAT_TOP_NET=$(WIN_RES)/6_final.v FLAT_TOP_SPEF=$(WIN_RES)/6_final.spef \
	    FLAT_SDC=$(2) FLAT_REPORT=$(abspath $(3)))
endef

.PRECIOUS: $(WIN_FLAT)/flat_%.rpt
$(WIN_FLAT)/flat_%.rpt: $(WIN_FLAT_INPUTS) scripts/flat_timing.tcl $(WIN_FULL_SDC)
	$(call window_flat_timing,$*,$(WIN_FULL_SDC),$@)

.PRECIOUS: $(WIN_FLAT)/bad_case.rpt
$(WIN_FLAT)/bad_case.rpt: $(WIN_FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing_fast_clock.sdc FORCE
	$(call window_flat_timing,slow,tests/cases/flat_timing_fast_clock.sdc,$@)

.PHONY: flat-timing-window flat-timing-window-bad-case flat-timing-report-window
flat-timing-window: $(WIN_FLAT)/flat_slow.rpt $(WIN_FLAT)/flat_fast.rpt

flat-timing-window-bad-case:
	@if $(MAKE) --no-print-directory $(WIN_FLAT)/bad_case.rpt > /dev/null 2>&1; then \
	    echo "flat timing: the bad case passed"; exit 1; fi
	@grep "FLAT TIMING FAIL" $(WIN_FLAT)/bad_case.rpt
	@echo "flat timing: the bad case fails as it should"

flat-timing-report-window: $(WIN_FLAT)/flat_slow.rpt $(WIN_FLAT)/flat_fast.rpt
	@test -n "$(RUN)" || { echo "flat timing report: RUN is not set"; exit 1; }
	python3 scripts/flat_timing_report.py --run $(RUN) --commit $(COMMIT) \
	    --slow $(WIN_FLAT)/flat_slow.rpt --fast $(WIN_FLAT)/flat_fast.rpt --output doc/flat_timing_report.rst

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

.PHONY: signoff-window
signoff-window: handoff-window $(WIN_SYN_NET)
	signoff run signoff/quagga_abw_window.toml --out $(BUILD)/signoff/quagga_abw_window -j $(SIGNOFF_TOP_THREADS) \
	    $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(WIN_REP)/6_final.png: $(WIN_RES)/6_final.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(WIN_RES)/6_final.def) IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(LEFS) $(ECO_TILE_VIEWS)/quagga_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(WIN_REP)/6_final_image.log 2>&1 || { tail -20 $(WIN_REP)/6_final_image.log; exit 1; }
	@test -s $@ || { tail -5 $(WIN_REP)/6_final_image.log; echo "no picture written"; exit 1; }

# The cells of the band before and after the window ECO
WIN_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(WIN_REP)/window_band_before.png $(WIN_REP)/window_band_after.png $(WIN_REP)/window_band.rpt &: \
    $(WIN_RES)/6_final.odb $(ECO_RES)/6_final.odb scripts/eco_band_picture.py
	python3 scripts/eco_band_picture.py --start $(ECO_RES)/6_final.def --final $(WIN_RES)/6_final.def \
	    $(foreach lef,$(WIN_CELL_LEFS),--lef $(lef)) --before $(WIN_REP)/window_band_before.png \
	    --after $(WIN_REP)/window_band_after.png --report $(WIN_REP)/window_band.rpt

.PHONY: window-pictures
window-pictures: $(WIN_REP)/6_final.png $(WIN_REP)/window_band_after.png $(WIN_REP)/window_band_before.png
	@mkdir -p doc/images
	convert $(WIN_REP)/6_final.png -resize 480x doc/images/quagga_abw_window_layout.png
	convert $(WIN_REP)/window_band_before.png -resize 800x doc/images/window_band_before.png
	convert $(WIN_REP)/window_band_after.png -resize 800x doc/images/window_band_after.png
