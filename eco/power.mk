# ----------------------------------------------------------------------
# power.mk  Release 1.2: power recovery of the tile and the top
# ----------------------------------------------------------------------
#
# Included by the Makefile after the rules of release 1.1. The tile of
# 1.2 is an ECO on the routed 1.0 tile, with its RTL patch, in a folder
# of its own, so that the 1.0 tile and its sign-off stay.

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
# Tile of release 1.2: ECO on the routed 1.0 tile
# ----------------------------------------------------------------------

# The gate and the threshold swaps are made on the final database of the
# 1.0 tile, and the flow then writes the final reports and the GDS.
TLP_CFG      = flow/tile_lp/config.mk
TLP_WORK     = $(TLP)/layout
TLP_RES      = $(TLP_WORK)/results/asap7/quagga_tile/base
TLP_REP      = $(TLP_WORK)/reports/asap7/quagga_tile/base
TLP_LOG      = $(TLP_WORK)/logs/asap7/quagga_tile/base
TLP_SDC      = $(TILE_SDC)
TLP_NET      = $(TLP_SYN_NET)
TLP_TCL      = flow/tile_lp
TLP_THREADS ?= 8
TLP_SETTINGS = TILE_ECO_INPUT_ODB=$(abspath $(TILE_RES)/6_final.odb) \
               TILE_ECO_INPUT_SDC=$(abspath $(TILE_RES)/6_final.sdc)

$(TLP_HASH)/6_1_fill: $(TILE_RES)/6_final.odb FORCE
	$(call stamp,$@,$(TILE_RES)/6_final.odb $(TILE_RES)/6_final.sdc $(TLP_TCL)/sram_gate_eco.tcl \
	    $(TLP_TCL)/threshold_recovery.tcl $(TLP_TCL)/boundary.tcl $(TOP_TCL)/eco_procs.tcl \
	    $(TILE_TCL)/floorplan_targets.tcl $(TLP_CFG) $(TILE_CFG),)

$(TLP_RES)/6_1_fill.odb: $(TLP_HASH)/6_1_fill
	rm -f $@
	$(call layout_script,$(TLP_CFG),$(TLP_WORK),$(TLP_TCL)/sram_gate_eco.tcl,sram_gate_eco.log,$(TLP_SETTINGS))
	@test -s $@ || { echo "tile 1.2: no database written, see $(TLP_LOG)/sram_gate_eco.log"; exit 1; }

$(TLP_RES)/6_final.odb: $(TLP_RES)/6_1_fill.odb $(TILE_TCL)/final_done.tcl $(TILE_TCL)/timing_report.tcl
	$(call layout,$(TLP_CFG),$(TLP_WORK),$(TLP_NET),do-6_report)
	@test -s $@ && test -s $(TLP_RES)/6_final.spef

$(TLP_RES)/6_final.gds: $(TLP_RES)/6_final.odb
	rm -f $@
	$(call layout,$(TLP_CFG),$(TLP_WORK),$(TLP_NET),do-gds)
	@test -s $@

# The ECO's routing follows the thread count, so it is pinned.
$(TLP_RES)/6_1_fill.odb $(TLP_RES)/6_final.odb $(TLP_RES)/6_final.gds: private LAYOUT_THREADS = $(TLP_THREADS)

$(TLP_REP)/%.png: $(TLP_RES)/%.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(TLP_RES)/$*.def) IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(TLP_LOG)/$*_image.log 2>&1 || { tail -20 $(TLP_LOG)/$*_image.log; exit 1; }
	@test -s $@ || { tail -5 $(TLP_LOG)/$*_image.log; echo "no picture written"; exit 1; }

.PHONY: final-tile-lp
final-tile-lp: $(TLP_RES)/6_final.gds $(TLP_REP)/6_final.png
	@cat $(TLP_REP)/eco_figures.rpt $(TLP_REP)/6_final_summary.rpt $(TLP_REP)/6_final_timing.rpt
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

# Scan shift through every chain of the routed 1.2 tile, whose chains
# and their report are those of the 1.0 tile
.PHONY: scan-shift-tile-lp
scan-shift-tile-lp: $(TLP_RES)/6_final.odb
	scripts/scan_shift.sh tile all $(TLP_RES)/6_final.v $(TILE_REP)/4_scan_chains.rpt

# ----------------------------------------------------------------------
# Sign-off of the 1.2 tile
# ----------------------------------------------------------------------

.PHONY: signoff-tile-lp
signoff-tile-lp: handoff-tile-lp $(TLP_SYN_NET)
	signoff run signoff/quagga_tile_lp.toml --out $(BUILD)/signoff/quagga_tile_lp -j $(SIGNOFF_TILE_THREADS) \
	    $(SIGNOFF_FLAGS)

# Checks of the 1.2 tile against the 1.0 tile
include eco/power_checks.mk

# Power ECO of the top and the checks of its hand-off
include eco/power_top.mk
include eco/power_release.mk
