# ----------------------------------------------------------------------
# Makefile  Synthesis and layout of the Quagga-ABW levels
# ----------------------------------------------------------------------
#
# A stage runs again when the content of its inputs changes, not their
# dates: each stage has a hash file under build/LEVEL/hash that is
# rewritten only when the hash of its inputs moves.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

include tools/tools.mk

.DEFAULT_GOAL := all

BUILD     ?= build
PLATFORM   = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
TILE_RTL   = $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL    = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))

TILE_SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib
TOP_SRAM_LIB  = $(ASAP7_LIB_DIR)/fakeram_256x64.lib

LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
       $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
       $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------
# Hash stamps
# ----------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,WORDS) writes the hash of the inputs' content
# and of the words, and touches FILE only when it differs. The new hash
# goes to a file of the shell's own, since the steps of make signoff
# can check one stamp side by side.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(strip $(3))"; sha256sum $(2); } > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; \
	else mv -f $(1).new.$$$$ $(1); echo "changed inputs: $(1)"; fi
endef

# ----------------------------------------------------------------------
# Tile: synthesis
# ----------------------------------------------------------------------

TILE      = $(BUILD)/quagga_tile
TILE_SYN  = $(TILE)/synth
TILE_HASH = $(TILE)/hash
TILE_SDC  = constraints/quagga_tile.sdc

# The layout takes the synthesized netlist unless another is named
# (make place-tile TILE_NET=FILE), as when the sources are mid-change.
TILE_SYN_NET = $(TILE_SYN)/quagga_tile.v
TILE_NET    ?= $(TILE_SYN_NET)

$(TILE_HASH)/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TILE_RTL) $(TOOL_VERSIONS))

$(TILE_SYN_NET): $(TILE_HASH)/synth
	@mkdir -p $(TILE_SYN)
	printf '%s\n' $(TILE_RTL) > $(TILE_SYN)/files.f
	$(call synthesize,quagga_tile,$(TILE_SYN)/files.f,$(TILE_SDC),$(TILE_SYN),,$(TILE_SRAM_LIB))

.PHONY: synth-tile
synth-tile: $(TILE_SYN_NET)
	@cat $(TILE_SYN)/results.rpt

# ----------------------------------------------------------------------
# Tile: layout through detailed placement
# ----------------------------------------------------------------------

TILE_CFG  = flow/tile/config.mk
TILE_SETTINGS =
TILE_WORK = $(TILE)/layout
TILE_RES  = $(TILE_WORK)/results/asap7/quagga_tile/base
TILE_REP  = $(TILE_WORK)/reports/asap7/quagga_tile/base
TILE_LOG  = $(TILE_WORK)/logs/asap7/quagga_tile/base
TILE_TCL  = flow/tile

# $(call stage,LEVEL,STAGE,PREVIOUS,OWN_INPUTS,FLOW_TARGETS): the LEVEL_*
# variables give the level's folders, settings, netlist and constraints.
define stage
$$($(1)_HASH)/$(2): $(3) $$($(1)_STAGE_VIEWS) FORCE
	$$(call stamp,$$@,$(3) $(4) $$($(1)_CFG) $$($(1)_SDC) $$($(1)_STAGE_VIEWS),$(2))

$$($(1)_RES)/$(2).odb: $$($(1)_HASH)/$(2)
	$$(call layout,$$($(1)_CFG),$$($(1)_WORK),$$($(1)_NET),$$($(1)_SETTINGS) $(5))
endef

REPORT_HOOKS = $(TILE_TCL)/stage_report.tcl

$(eval $(call stage,TILE,1_synth,$(TILE_NET),,\
    do-yosys do-1_synth))
$(eval $(call stage,TILE,2_1_floorplan,$(TILE_RES)/1_synth.odb,\
    $(TILE_TCL)/floorplan_targets.tcl $(TILE_TCL)/outline.tcl $(TILE_TCL)/scan_swap.tcl $(TILE_TCL)/pins.tcl,\
    do-2_1_floorplan))
$(eval $(call stage,TILE,2_2_floorplan_macro,$(TILE_RES)/2_1_floorplan.odb,\
    $(TILE_TCL)/macro.tcl,do-2_2_floorplan_macro))
$(eval $(call stage,TILE,2_3_floorplan_tapcell,$(TILE_RES)/2_2_floorplan_macro.odb,,\
    do-2_3_floorplan_tapcell))
$(eval $(call stage,TILE,2_4_floorplan_pdn,$(TILE_RES)/2_3_floorplan_tapcell.odb,\
    $(TILE_TCL)/pdn.tcl $(TILE_TCL)/floorplan_done.tcl $(REPORT_HOOKS),\
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,TILE,3_1_place_gp_skip_io,$(TILE_RES)/2_4_floorplan_pdn.odb,\
    $(TILE_TCL)/scan_stitch.tcl $(TILE_TCL)/floorplan_targets.tcl,do-3_1_place_gp_skip_io))
$(eval $(call stage,TILE,3_2_place_iop,$(TILE_RES)/3_1_place_gp_skip_io.odb,,\
    do-3_2_place_iop))
$(eval $(call stage,TILE,3_3_place_gp,$(TILE_RES)/3_2_place_iop.odb,\
    $(TILE_TCL)/global_place_done.tcl $(TILE_TCL)/scan_enable.tcl $(REPORT_HOOKS),do-3_3_place_gp))
$(eval $(call stage,TILE,3_4_place_resized,$(TILE_RES)/3_3_place_gp.odb,,\
    do-3_4_place_resized))
$(eval $(call stage,TILE,3_5_place_dp,$(TILE_RES)/3_4_place_resized.odb,\
    $(TILE_TCL)/detail_place_done.tcl $(REPORT_HOOKS),\
    do-3_5_place_dp do-3_place do-3_place.sdc))

# Picture of a stage, drawn by OpenROAD from the stage's DEF
$(TILE_REP)/%.png: $(TILE_RES)/%.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(TILE_RES)/$*.def) IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(TILE_LOG)/$*_image.log 2>&1 || { tail -20 $(TILE_LOG)/$*_image.log; exit 1; }
	@test -s $@ || { tail -5 $(TILE_LOG)/$*_image.log; echo "no picture written"; exit 1; }

.PHONY: floorplan-tile place-gp-tile place-tile
floorplan-tile: $(TILE_RES)/2_4_floorplan_pdn.odb $(TILE_REP)/2_floorplan.png
	@cat $(TILE_REP)/2_outline.rpt

place-gp-tile: $(TILE_RES)/3_3_place_gp.odb
	@cat $(TILE_REP)/3_3_place_gp_summary.rpt

place-tile: $(TILE_RES)/3_5_place_dp.odb $(TILE_REP)/3_5_place_dp.png
	@cat $(TILE_REP)/3_5_place_dp_summary.rpt
	$(MAKE) --no-print-directory check-floorplan-tile CHECK_STAGE=3_5_place_dp

# ----------------------------------------------------------------------
# Tile: clock tree, routing and GDS
# ----------------------------------------------------------------------

TIMING_HOOKS = $(REPORT_HOOKS) $(TILE_TCL)/timing_report.tcl

$(eval $(call stage,TILE,4_1_cts,$(TILE_RES)/3_5_place_dp.odb,\
    $(TILE_TCL)/clock_tree_setup.tcl $(TILE_TCL)/clock_tree_done.tcl $(TILE_TCL)/scan_reorder.tcl \
    $(TILE_TCL)/floorplan_targets.tcl $(TIMING_HOOKS),\
    do-4_1_cts do-4_cts))

$(eval $(call stage,TILE,5_1_grt,$(TILE_RES)/4_1_cts.odb,\
    $(TILE_TCL)/global_route_done.tcl $(TIMING_HOOKS),do-5_1_grt))
$(eval $(call stage,TILE,5_2_route,$(TILE_RES)/5_1_grt.odb,\
    $(TILE_TCL)/detail_route_done.tcl $(REPORT_HOOKS),do-5_2_route))
$(eval $(call stage,TILE,5_3_fillcell,$(TILE_RES)/5_2_route.odb,,\
    do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,TILE,6_1_fill,$(TILE_RES)/5_3_fillcell.odb,,\
    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stage,TILE,6_final,$(TILE_RES)/6_1_fill.odb,\
    $(TILE_TCL)/final_done.tcl $(TIMING_HOOKS),do-6_report))

# The final stage also writes the DEF, netlist and SPEF; the GDS merges
# that DEF with the cells' layouts.
$(TILE_RES)/6_final.gds: $(TILE_RES)/6_final.odb
	rm -f $@
	$(call layout,$(TILE_CFG),$(TILE_WORK),$(TILE_NET),$(TILE_SETTINGS) do-gds)
	@test -s $@

.PHONY: cts-tile grt-tile route-tile final-tile
cts-tile: $(TILE_RES)/4_1_cts.odb
	@cat $(TILE_REP)/4_1_cts_summary.rpt $(TILE_REP)/4_1_cts_timing.rpt

grt-tile: $(TILE_RES)/5_1_grt.odb
	@cat $(TILE_REP)/5_1_grt_summary.rpt $(TILE_REP)/5_1_grt_timing.rpt

# Routing passes only without router violations.
route-tile: $(TILE_RES)/5_3_fillcell.odb
	@cat $(TILE_REP)/5_2_route_summary.rpt
	@grep -q "^violations   0$$" $(TILE_REP)/5_2_route_summary.rpt || { echo "route: router violations remain"; exit 1; }

final-tile: route-tile $(TILE_RES)/6_final.gds $(TILE_REP)/6_final.png
	@cat $(TILE_REP)/6_final_summary.rpt $(TILE_REP)/6_final_timing.rpt
	$(MAKE) --no-print-directory check-floorplan-tile CHECK_STAGE=6_final

# ----------------------------------------------------------------------
# Tile: views for the top
# ----------------------------------------------------------------------

# LEF and timing views of the routed tile, one corner a session, since a
# view written with several corners loaded gets the slow clock-to-output.
TILE_VIEWS = $(TILE)/views
VIEW_INPUTS = $(TILE_RES)/6_final.odb $(TILE_TCL)/views.tcl $(TILE_SDC)

$(TILE_VIEWS)/quagga_tile.lef $(TILE_VIEWS)/quagga_tile_slow.lib &: $(VIEW_INPUTS)
	rm -f $(TILE_VIEWS)/quagga_tile.lef $(TILE_VIEWS)/quagga_tile_slow.lib
	$(call layout_script,$(TILE_CFG),$(TILE_WORK),$(TILE_TCL)/views.tcl,views_slow.log,\
	    CORNERS=slow VIEWS_DIR=$(abspath $(TILE_VIEWS)))
	@test -s $(TILE_VIEWS)/quagga_tile.lef && test -s $(TILE_VIEWS)/quagga_tile_slow.lib

$(TILE_VIEWS)/quagga_tile_%.lib: $(VIEW_INPUTS)
	rm -f $@
	$(call layout_script,$(TILE_CFG),$(TILE_WORK),$(TILE_TCL)/views.tcl,views_$*.log,\
	    CORNERS=$* VIEWS_DIR=$(abspath $(TILE_VIEWS)))
	@test -s $@

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/quagga_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/quagga_tile_$(corner).lib)

# Hand-off of the routed tile: GDS, netlist, parasitics, constraints and
# DEF beside the views
TILE_HANDOFF = $(foreach kind,v spef sdc def,$(TILE_VIEWS)/quagga_tile.$(kind))

$(TILE_HANDOFF) &: $(TILE_RES)/6_final.odb
	@mkdir -p $(TILE_VIEWS)
	$(foreach kind,v spef sdc def,cp $(TILE_RES)/6_final.$(kind) $(TILE_VIEWS)/quagga_tile.$(kind);)

$(TILE_VIEWS)/quagga_tile.gds: $(TILE_RES)/6_final.gds
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

# Parasitics of each sign-off corner and constraints of each mode as an
# integrator reads them, written by the timer outside the flow. The flow
# names the corners SS, TT and FF slow, typ and fast.
VIEW_THREADS   ?= 4
VIEW_CORNERS    = SS TT FF
VIEW_MODES      = func shift
VIEW_RULES      = $(PLATFORM)/rcx_patterns.rules
VIEW_TECH_LEF   = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEW_CODE_slow  = SS
VIEW_CODE_typ   = TT
VIEW_CODE_fast  = FF

# Standard cells of a corner in every Vt. FF also has a SIMPLE_RVT view
# of 2025, which the flow does not read.
view_cells = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE SEQ,\
                 $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*)))

TILE_VIEW_LOG  = $(TILE_LOG)
TILE_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/quagga_tile_$(corner).spef)
TILE_SDCS      = $(foreach mode,$(VIEW_MODES),$(TILE_VIEWS)/quagga_tile_$(mode).sdc)
TILE_VIEW_LIBS = $(foreach corner,slow typ fast,$(TILE_VIEWS)/quagga_tile_$(corner).lib)

$(TILE_SPEFS) $(TILE_SDCS) $(TILE_VIEWS)/views_check.rpt: private LAYOUT_THREADS = $(VIEW_THREADS)

$(TILE_VIEWS)/quagga_tile_%.spef: $(TILE_RES)/6_final.odb scripts/extract_spef.tcl
	@mkdir -p $(TILE_VIEWS) $(TILE_VIEW_LOG)
	rm -f $@
	$(call timer_script,scripts/extract_spef.tcl,$(TILE_VIEW_LOG)/views_spef_$*.log,\
	    SPEF_ODB=$< SPEF_RULES=$(VIEW_RULES) SPEF_OUT=$@)
	@test -s $@

$(TILE_VIEWS)/quagga_tile_%.sdc: $(TILE_RES)/6_final.odb $(TILE_VIEWS)/quagga_tile_SS.spef scripts/mode_sdc.tcl $(TILE_SDC)
	rm -f $@
	$(call timer_script,scripts/mode_sdc.tcl,$(TILE_VIEW_LOG)/views_sdc_$*.log,\
	    SDC_MODE=$* SDC_LIBS="$(strip $(call view_cells,SS) $(TILE_SRAM_LIB))" SDC_ODB=$< \
	    SDC_SPEF=$(TILE_VIEWS)/quagga_tile_SS.spef SDC_FILE=$(TILE_SDC) SDC_OUT=$@)
	@test -s $@

# The router reads the LEF and the timer the Liberty views back, against
# the tile's DEF. A broken view stops the build here.
$(TILE_VIEWS)/views_check.rpt: $(TILE_VIEWS)/quagga_tile.lef $(TILE_VIEW_LIBS) $(TILE_VIEWS)/quagga_tile.def \
                               scripts/check_views.tcl
	rm -f $@
	$(call timer_script,scripts/check_views.tcl,$(TILE_VIEW_LOG)/views_check.log,\
	    CHECK_CELL=quagga_tile CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_LEF=$(TILE_VIEWS)/quagga_tile.lef \
	    CHECK_DEF=$(TILE_VIEWS)/quagga_tile.def CHECK_LIBS="$(TILE_VIEW_LIBS)" CHECK_CLOCKS=clk \
	    CHECK_OBS_LAYERS="M1 M2 M3 M4 M5 M6" CHECK_SUPPLY_LAYER=M6 CHECK_REPORT=$@)
	@tail -1 $@

.PHONY: handoff-tile
handoff-tile: views-tile $(TILE_HANDOFF) $(TILE_VIEWS)/quagga_tile.gds $(TILE_SPEFS) $(TILE_SDCS) \
              $(TILE_VIEWS)/views_check.rpt
	@ls -l $(TILE_VIEWS)

# ----------------------------------------------------------------------
# Tile: checks
# ----------------------------------------------------------------------

CHECK_STAGE ?= 3_5_place_dp
TILE_CHECKS  = $(TILE)/checks

# Floorplan and scan targets on a placed stage's DEF and on the flow
# settings (the pins are placed with the first global placement)
.PHONY: check-floorplan-tile
check-floorplan-tile:
	CHECK_DEF=$(TILE_RES)/$(CHECK_STAGE).def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TILE_CFG) \
	CHECK_TARGETS=$(TILE_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# $(call check_bad_case,NAME,DEF,TARGETS,ITEM) runs the floorplan check
# on a bad case, which must fail on ITEM.
define check_bad_case
	@if CHECK_DEF=$(2) CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TILE_CFG) CHECK_TARGETS=$(3) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TILE_CHECKS)/$(1).log 2>&1; then \
	    cat $(TILE_CHECKS)/$(1).log; echo "check-floorplan: $(1) passed"; exit 1; fi
	@grep "FAIL $(4)" $(TILE_CHECKS)/$(1).log
	@echo "check-floorplan: $(1) fails as it should"
endef

# The same on the routed tile's final DEF
.PHONY: check-floorplan-tile-final
check-floorplan-tile-final: $(TILE_RES)/6_final.gds
	$(MAKE) --no-print-directory check-floorplan-tile CHECK_STAGE=6_final

# The check must fail on a pin on the north edge and on a net routed
# above the top layer.
.PHONY: check-floorplan-bad-case
check-floorplan-bad-case:
	@mkdir -p $(TILE_CHECKS)
	$(call check_bad_case,pin_north,tests/cases/tile_pin_north.def,$(TILE_TCL)/floorplan_targets.tcl,pins side)
	$(call check_bad_case,wire_m7,tests/cases/tile_wire_m7.def,$(TILE_TCL)/floorplan_targets.tcl,routing layers)

# The scan check must fail on the placed DEF with its first scan input
# taken off the net that feeds it, on the same DEF with the first clock
# pin taken off its clock, on targets that take every flop for a
# synchronizer's first stage, and on targets that allow scan_en fewer
# loads a net than the tree has.
.PHONY: check-scan-bad-case
check-scan-bad-case: $(TILE_RES)/3_3_place_gp.odb
	@mkdir -p $(TILE_CHECKS)
	sed '0,/( [^ ]* SI )/s///' $(TILE_RES)/3_3_place_gp.def > $(TILE_CHECKS)/scan_cut.def
	sed '0,/( [^ ]* CLK )/s///' $(TILE_RES)/3_3_place_gp.def > $(TILE_CHECKS)/clock_cut.def
	@for cut in scan_cut clock_cut; do \
	    if cmp -s $(TILE_RES)/3_3_place_gp.def $(TILE_CHECKS)/$$cut.def; then \
	        echo "check-scan: nothing found to cut for $$cut"; exit 1; fi; done
	$(call check_bad_case,scan_cut,$(TILE_CHECKS)/scan_cut.def,$(TILE_TCL)/floorplan_targets.tcl,scan chains)
	$(call check_bad_case,clock_cut,$(TILE_CHECKS)/clock_cut.def,$(TILE_TCL)/floorplan_targets.tcl,scan clocks)
	$(call check_bad_case,sync_end,$(TILE_RES)/3_3_place_gp.def,tests/cases/scan_sync_end_targets.tcl,scan chain ends)
	$(call check_bad_case,enable_fanout,$(TILE_RES)/3_3_place_gp.def,tests/cases/scan_enable_fanout_targets.tcl,scan enable tree)

# Scan shift through every chain of the routed netlist, and the same
# netlist with a chain cut, which must fail
.PHONY: scan-shift-tile
scan-shift-tile: $(TILE_RES)/6_final.odb
	scripts/scan_shift.sh all

# Constraints against the placed design: unconstrained endpoints,
# constraints that match nothing, and supply pins left open.
$(TILE_REP)/ci_checks.rpt: $(TILE_RES)/3_3_place_gp.odb FORCE
	rm -f $@ $(TILE_LOG)/ci_checks.log
	$(call layout_script,$(TILE_CFG),$(TILE_WORK),$(TILE_TCL)/ci_checks.tcl,ci_checks.log)
	@if grep -n "STA-036[0-9]\|STA-0471\|not found" $(TILE_LOG)/ci_checks.log; then \
	    echo "ci: a constraint matches nothing"; rm -f $@; exit 1; fi
	@test -f $@ || { echo "ci: the checks did not finish"; exit 1; }
	@cat $@
	@grep -q "^verdict PASS" $@

# Netlist after global placement against the RTL
TILE_EQ = $(TILE)/equivalence
$(TILE_EQ)/net.v: $(TILE_RES)/3_3_place_gp.odb $(TILE_TCL)/eq_netlist.tcl
	@mkdir -p $(TILE_EQ)
	rm -f $@
	EQ_NETLIST=$(abspath $@) $(call layout_script,$(TILE_CFG),$(TILE_WORK),$(TILE_TCL)/eq_netlist.tcl,eq_netlist.log)
	@test -s $@ || { echo "ci: no netlist written"; exit 1; }

.PHONY: equivalence-tile
equivalence-tile: $(TILE_EQ)/net.v
	$(call equivalence,quagga_tile,$(TILE_SYN)/files.f,$(TILE_EQ)/net.v,$(TILE_EQ)/run,$(TILE_SYN)/stages,$(TILE_SRAM_LIB))

# Tile through global placement with its checks; make stops at the first
# that fails, so the closing line counts them only when all pass.
.PHONY: ci-flow
ci-flow: $(TILE_REP)/ci_checks.rpt
	$(MAKE) --no-print-directory check-floorplan-tile CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-bad-case
	$(MAKE) --no-print-directory check-scan-bad-case
	$(MAKE) --no-print-directory equivalence-tile
	@echo "ci-flow: 5 passed, 0 failed"

# ----------------------------------------------------------------------
# Top: synthesis
# ----------------------------------------------------------------------

TOP      = $(BUILD)/quagga_abw
TOP_SYN  = $(TOP)/synth
TOP_HASH = $(TOP)/hash
TOP_SDC  = constraints/quagga_abw.sdc
TOP_SYN_NET = $(TOP_SYN)/quagga_abw.v
TOP_NET    ?= $(TOP_SYN_NET)

# Release 1.0 is laid out as it was released, with the configuration
# receiver before its mend, so that the ECOs of 1.1 and 1.2 start from
# the routed top that they were made on. The patch turns the mended
# receiver back in a copy, and the window ECO brings the mend into the
# layout of 1.1 together with the window.
REL_SRC     = $(TOP)/src
REL_PATCHES = eco/receiver_1_0.patch
REL_TOP_RTL = $(patsubst %,$(REL_SRC)/%,$(filter rtl/top/%,$(TOP_RTL))) $(filter-out rtl/top/%,$(TOP_RTL))

$(TOP_HASH)/src: FORCE
	$(call stamp,$@,$(TOP_RTL) $(REL_PATCHES),$(REL_PATCHES))

$(REL_SRC)/applied: $(TOP_HASH)/src
	rm -rf $(REL_SRC)
	mkdir -p $(REL_SRC)/rtl
	cp -r rtl/top $(REL_SRC)/rtl/top
	for patch in $(REL_PATCHES); do \
	    patch -d $(REL_SRC) -p1 --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "release 1.0: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: released-src
released-src: $(REL_SRC)/applied

# The tile is a black box here until its own views are written.
$(TOP_HASH)/synth: $(REL_SRC)/applied FORCE
	$(call stamp,$@,$(REL_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(REL_TOP_RTL) $(TOOL_VERSIONS))

$(TOP_SYN_NET): $(TOP_HASH)/synth
	@mkdir -p $(TOP_SYN)
	printf '%s\n' $(REL_TOP_RTL) > $(TOP_SYN)/files.f
	$(call synthesize,quagga_abw,$(TOP_SYN)/files.f,$(TOP_SDC),$(TOP_SYN),quagga_tile,$(TOP_SRAM_LIB))

.PHONY: synth-top
synth-top: $(TOP_SYN_NET)
	@cat $(TOP_SYN)/results.rpt

# ----------------------------------------------------------------------
# Top: tile views after the tile's clock tree
# ----------------------------------------------------------------------

# The top's tree balances its registers to the tile's flops, which needs
# the tile's insertion delay in its view. The top is laid out on these
# views of the tile after its clock tree: on the views of the routed
# tile its tree placed the tiles' flops up to 80 ps later and its routing
# did not close (run R009). Sign-off reads the routed tile's views.
TOP_OWN_TILE_VIEWS = $(BUILD)/quagga_abw/tile_views
TILE_CTS_VIEW_INPUTS = $(TILE_RES)/4_1_cts.odb flow/top/tile_views.tcl $(TILE_SDC)

$(TOP_OWN_TILE_VIEWS)/quagga_tile.lef $(TOP_OWN_TILE_VIEWS)/quagga_tile_slow.lib &: $(TILE_CTS_VIEW_INPUTS)
	rm -f $(TOP_OWN_TILE_VIEWS)/quagga_tile.lef $(TOP_OWN_TILE_VIEWS)/quagga_tile_slow.lib
	$(call layout_script,$(TILE_CFG),$(TILE_WORK),flow/top/tile_views.tcl,tile_views_slow.log,\
	    CORNERS=slow VIEWS_DIR=$(abspath $(TOP_OWN_TILE_VIEWS)))
	@test -s $(TOP_OWN_TILE_VIEWS)/quagga_tile.lef && test -s $(TOP_OWN_TILE_VIEWS)/quagga_tile_slow.lib

$(TOP_OWN_TILE_VIEWS)/quagga_tile_%.lib: $(TILE_CTS_VIEW_INPUTS)
	rm -f $@
	$(call layout_script,$(TILE_CFG),$(TILE_WORK),flow/top/tile_views.tcl,tile_views_$*.log,\
	    CORNERS=$* VIEWS_DIR=$(abspath $(TOP_OWN_TILE_VIEWS)))
	@test -s $@

.PHONY: views-tile-cts
views-tile-cts: $(TOP_OWN_TILE_VIEWS)/quagga_tile.lef \
                $(foreach corner,slow typ fast,$(TOP_OWN_TILE_VIEWS)/quagga_tile_$(corner).lib)

# ----------------------------------------------------------------------
# Top: layout through detailed placement
# ----------------------------------------------------------------------

# The tile's views are taken from TOP_TILE_VIEWS, which can name a
# frozen copy so that a change to the tile's own scripts does not lay out
# the top again (make place-top TOP_TILE_VIEWS=DIR).
TOP_TILE_VIEWS ?= $(TOP_OWN_TILE_VIEWS)

TOP_CFG      = flow/top/config.mk
TOP_SETTINGS = TILE_VIEWS_DIR=$(TOP_TILE_VIEWS)
TOP_WORK     = $(TOP)/layout
TOP_RES      = $(TOP_WORK)/results/asap7/quagga_abw/base
TOP_REP      = $(TOP_WORK)/reports/asap7/quagga_abw/base
TOP_LOG      = $(TOP_WORK)/logs/asap7/quagga_abw/base
TOP_TCL      = flow/top
TILE_VIEW_FILES = $(TOP_TILE_VIEWS)/quagga_tile.lef $(TOP_TILE_VIEWS)/quagga_tile_slow.lib \
                  $(TOP_TILE_VIEWS)/quagga_tile_typ.lib $(TOP_TILE_VIEWS)/quagga_tile_fast.lib

# Every stage of the top reads the tile's views, so their content is in
# each stage's hash.
TOP_STAGE_VIEWS = $(TILE_VIEW_FILES)

$(eval $(call stage,TOP,1_synth,$(TOP_NET),$(TILE_VIEW_FILES),\
    do-yosys do-1_synth))
$(eval $(call stage,TOP,2_1_floorplan,$(TOP_RES)/1_synth.odb,\
    $(TOP_TCL)/floorplan_targets.tcl $(TOP_TCL)/outline.tcl $(TILE_TCL)/scan_swap.tcl $(TOP_TCL)/pins.tcl,\
    do-2_1_floorplan))
$(eval $(call stage,TOP,2_2_floorplan_macro,$(TOP_RES)/2_1_floorplan.odb,\
    $(TOP_TCL)/macro.tcl $(TOP_TCL)/regions.tcl $(TOP_TCL)/floorplan_targets.tcl,do-2_2_floorplan_macro))
$(eval $(call stage,TOP,2_3_floorplan_tapcell,$(TOP_RES)/2_2_floorplan_macro.odb,,\
    do-2_3_floorplan_tapcell))
$(eval $(call stage,TOP,2_4_floorplan_pdn,$(TOP_RES)/2_3_floorplan_tapcell.odb,\
    $(TOP_TCL)/pdn.tcl $(TOP_TCL)/floorplan_done.tcl $(TOP_TCL)/floorplan_targets.tcl $(REPORT_HOOKS),\
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,TOP,3_1_place_gp_skip_io,$(TOP_RES)/2_4_floorplan_pdn.odb,\
    $(TOP_TCL)/scan_stitch.tcl $(TOP_TCL)/floorplan_targets.tcl,do-3_1_place_gp_skip_io))
$(eval $(call stage,TOP,3_2_place_iop,$(TOP_RES)/3_1_place_gp_skip_io.odb,,\
    do-3_2_place_iop))
$(eval $(call stage,TOP,3_3_place_gp,$(TOP_RES)/3_2_place_iop.odb,\
    $(TOP_TCL)/global_place_done.tcl $(TILE_TCL)/scan_enable.tcl $(TOP_TCL)/tile_net_layers.tcl \
    $(TOP_TCL)/floorplan_targets.tcl $(REPORT_HOOKS),do-3_3_place_gp))
$(eval $(call stage,TOP,3_4_place_resized,$(TOP_RES)/3_3_place_gp.odb,,\
    do-3_4_place_resized))
$(eval $(call stage,TOP,3_5_place_dp,$(TOP_RES)/3_4_place_resized.odb,\
    $(TOP_TCL)/detail_place_done.tcl $(TOP_TCL)/tile_net_layers.tcl $(TOP_TCL)/floorplan_targets.tcl \
    $(REPORT_HOOKS),\
    do-3_5_place_dp do-3_place do-3_place.sdc))

$(TOP_REP)/%.png: $(TOP_RES)/%.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(TOP_RES)/$*.def) IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(LEFS) $(TOP_TILE_VIEWS)/quagga_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(TOP_LOG)/$*_image.log 2>&1 || { tail -20 $(TOP_LOG)/$*_image.log; exit 1; }
	@test -s $@ || { tail -5 $(TOP_LOG)/$*_image.log; echo "no picture written"; exit 1; }

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_RES)/2_4_floorplan_pdn.odb $(TOP_REP)/2_floorplan.png
	@cat $(TOP_REP)/2_outline.rpt

place-top: $(TOP_RES)/3_5_place_dp.odb $(TOP_REP)/3_5_place_dp.png
	@cat $(TOP_REP)/3_5_place_dp_summary.rpt
	$(MAKE) --no-print-directory check-floorplan-top CHECK_STAGE=3_5_place_dp

# ----------------------------------------------------------------------
# Top: clock tree, routing and GDS
# ----------------------------------------------------------------------

TOP_TIMING_HOOKS = $(REPORT_HOOKS) $(TILE_TCL)/timing_report.tcl

$(eval $(call stage,TOP,4_1_cts,$(TOP_RES)/3_5_place_dp.odb,\
    $(TOP_TCL)/clock_tree_setup.tcl $(TOP_TCL)/clock_tree_done.tcl $(TOP_TCL)/clock_balance.tcl \
    $(TOP_TCL)/floorplan_targets.tcl $(TOP_TIMING_HOOKS),do-4_1_cts do-4_cts))
$(eval $(call stage,TOP,5_1_grt,$(TOP_RES)/4_1_cts.odb,\
    $(TOP_TCL)/global_route_done.tcl $(TOP_TCL)/tile_net_layers.tcl $(TOP_TCL)/clock_balance.tcl \
    $(TOP_TCL)/floorplan_targets.tcl $(TOP_TIMING_HOOKS),do-5_1_grt))
$(eval $(call stage,TOP,5_2_route,$(TOP_RES)/5_1_grt.odb,,\
    do-5_2_route))
$(eval $(call stage,TOP,5_3_fillcell,$(TOP_RES)/5_2_route.odb,$(TOP_TCL)/route_repair.tcl,\
    do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,TOP,6_1_fill,$(TOP_RES)/5_3_fillcell.odb,\
    $(TOP_TCL)/final_report_setup.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# The routed tile's GDS goes into the top's, whichever views the top was
# laid out on.
TOP_TILE_GDS     = $(TILE_VIEWS)/quagga_tile.gds
TOP_GDS_SETTINGS = ADDITIONAL_GDS=$(abspath $(TOP_TILE_GDS)) GDS_ALLOW_EMPTY='fakeram.*'

$(TOP_RES)/6_final.gds: $(TOP_RES)/6_1_fill.odb $(TOP_TILE_GDS)
	$(call layout,$(TOP_CFG),$(TOP_WORK),$(TOP_NET),$(TOP_SETTINGS) $(TOP_GDS_SETTINGS) do-gds)
	@test -s $@

.PHONY: cts-top route-top gds-top
cts-top: $(TOP_RES)/4_1_cts.odb
	@cat $(TOP_REP)/4_1_cts_summary.rpt $(TOP_REP)/4_1_cts_timing.rpt

route-top: $(TOP_RES)/6_1_fill.odb
	@cat $(TOP_REP)/5_1_grt_summary.rpt $(TOP_REP)/5_1_grt_timing.rpt

gds-top: $(TOP_RES)/6_final.gds $(TOP_REP)/6_final.png
	$(MAKE) --no-print-directory check-floorplan-top CHECK_STAGE=6_final

# ----------------------------------------------------------------------
# Top: checks
# ----------------------------------------------------------------------

# Floorplan, pins, layers and scan chains on a stage's DEF
.PHONY: check-floorplan-top
check-floorplan-top:
	CHECK_DEF=$(TOP_RES)/$(CHECK_STAGE).def CHECK_LEFS="$(LEFS) $(TOP_TILE_VIEWS)/quagga_tile.lef" \
	CHECK_CONFIG=$(TOP_CFG) CHECK_TARGETS=$(TOP_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Sign-off's early run on the placed top: constraints in every mode and
# corner, and the taps. Its best verdict is PARTIAL.
TOP_EARLY_OUT ?= $(BUILD)/so_early

.PHONY: signoff-early-top
signoff-early-top: $(TOP_RES)/3_5_place_dp.odb
	signoff run signoff/quagga_abw.toml --early $(TOP_RES)/3_5_place_dp.def --out $(TOP_EARLY_OUT) \
	    -D build=$(BUILD) -D tile_views=$(TOP_TILE_VIEWS) -j $(LAYOUT_THREADS)

# Slack and electrical checks on the routed top, between layouts
TOP_SLACK_OUT ?= $(BUILD)/so_slack

.PHONY: signoff-slack-top
signoff-slack-top: $(TOP_RES)/6_final.gds
	signoff run signoff/quagga_abw.toml --only slack,electrical --out $(TOP_SLACK_OUT) \
	    -D build=$(BUILD) -D tile_views=$(TOP_TILE_VIEWS) -j $(LAYOUT_THREADS)

# The top's check must fail on a floorplan with its key/value pins on the
# north edge and a signal routed on M8.
.PHONY: check-floorplan-top-bad-case
check-floorplan-top-bad-case:
	@mkdir -p $(TOP)
	@if CHECK_DEF=tests/cases/top_pin_north.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TOP_CFG) \
	    CHECK_TARGETS=$(TOP_TCL)/floorplan_targets.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/bad_case.log 2>&1; then \
	    cat $(TOP)/bad_case.log; echo "check-floorplan-top: the bad case passed"; exit 1; fi
	@grep "FAIL pins side" $(TOP)/bad_case.log
	@grep "FAIL routing layers" $(TOP)/bad_case.log
	@echo "check-floorplan-top: the bad case fails as it should"

# ----------------------------------------------------------------------
# Top: ECO
# ----------------------------------------------------------------------

# Resizing, buffering and net-name ECO on the routed top. ECO_IN names the
# folder of another routed top (6_final.odb and .sdc). The ECO times the
# top on the routed tile's views, which sign-off reads, whichever views
# the layout was built on (ECO_TILE_VIEWS). The ECO's folder mirrors the build
# folder, so that its sign-off takes -D build=$(ECO).
ECO              ?= $(BUILD)/eco
ECO_THREADS      ?= 6
ECO_CLOCK_EDITS  ?= 1
ECO_IN           ?= $(TOP_RES)
ECO_TILE_VIEWS   ?= $(TILE_VIEWS)
ECO_TOP           = $(ECO)/quagga_abw
ECO_WORK          = $(ECO_TOP)/layout
ECO_RES           = $(ECO_WORK)/results/asap7/quagga_abw/base
ECO_REP           = $(ECO_WORK)/reports/asap7/quagga_abw/base
ECO_HASH          = $(ECO_TOP)/hash
ECO_SETTINGS      = TILE_VIEWS_DIR=$(ECO_TILE_VIEWS)
ECO_TILE_LIBS     = $(foreach corner,slow typ fast,$(ECO_TILE_VIEWS)/quagga_tile_$(corner).lib)
ECO_TILE_GDS      = $(wildcard $(ECO_TILE_VIEWS)/quagga_tile.gds)
ECO_GDS_SETTINGS  = $(if $(ECO_TILE_GDS),ADDITIONAL_GDS=$(abspath $(ECO_TILE_GDS)) GDS_ALLOW_EMPTY='fakeram.*')

# The routed top of this build is made first; an ECO_IN elsewhere must
# already exist.
ECO_IN_STAGE = $(if $(filter $(TOP_RES),$(ECO_IN)),$(TOP_RES)/6_1_fill.odb)

$(ECO_HASH)/6_1_fill: $(ECO_TILE_LIBS) $(ECO_IN_STAGE) FORCE
	$(call stamp,$@,$(ECO_IN)/6_final.odb $(ECO_IN)/6_final.sdc $(TOP_TCL)/eco.tcl $(TOP_TCL)/eco_procs.tcl \
	    $(TOP_TCL)/floorplan_targets.tcl $(TOP_CFG) $(ECO_TILE_LIBS),$(ECO_IN) $(ECO_TILE_VIEWS) $(ECO_CLOCK_EDITS))

$(ECO_RES)/6_1_fill.odb: $(ECO_HASH)/6_1_fill
	rm -f $@
	$(call layout_script,$(TOP_CFG),$(ECO_WORK),$(TOP_TCL)/eco.tcl,eco.log,$(ECO_SETTINGS) \
	    ECO_INPUT_ODB=$(abspath $(ECO_IN)/6_final.odb) ECO_INPUT_SDC=$(abspath $(ECO_IN)/6_final.sdc) \
	    ECO_CLOCK_EDITS=$(ECO_CLOCK_EDITS))
	@test -s $@ || { echo "eco: no database written, see $(ECO_WORK)/logs"; exit 1; }

$(ECO_RES)/6_final.odb: $(ECO_RES)/6_1_fill.odb
	$(call layout,$(TOP_CFG),$(ECO_WORK),$(TOP_NET),$(ECO_SETTINGS) do-6_report)
	@test -s $@ && test -s $(ECO_RES)/6_final.spef

$(ECO_RES)/6_final.gds: $(ECO_RES)/6_final.odb $(ECO_TILE_GDS)
	$(call layout,$(TOP_CFG),$(ECO_WORK),$(TOP_NET),$(ECO_SETTINGS) $(ECO_GDS_SETTINGS) do-gds)
	@test -s $@

# Sign-off reads the synthesized netlist beside the layout. It is copied
# as it stands, since an ECO never synthesizes the top again.
ECO_SYNTH ?= $(TOP_SYN_NET)

$(ECO_TOP)/synth/quagga_abw.v:
	@mkdir -p $(dir $@)
	cp $(ECO_SYNTH) $@

$(ECO_REP)/6_final.png: $(ECO_RES)/6_final.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(ECO_RES)/6_final.def) IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(LEFS) $(ECO_TILE_VIEWS)/quagga_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(ECO_REP)/6_final_image.log 2>&1 || { tail -20 $(ECO_REP)/6_final_image.log; exit 1; }
	@test -s $@ || { tail -5 $(ECO_REP)/6_final_image.log; echo "no picture written"; exit 1; }

# Floorplan, pins, layers and scan chains of the top after its ECO
.PHONY: check-floorplan-final
check-floorplan-final: $(ECO_RES)/6_final.gds
	CHECK_DEF=$(ECO_RES)/6_final.def CHECK_LEFS="$(LEFS) $(ECO_TILE_VIEWS)/quagga_tile.lef" \
	CHECK_CONFIG=$(TOP_CFG) CHECK_TARGETS=$(TOP_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: eco-top signoff-slack-eco
# The ECO's threads are pinned whichever goal builds it, since its
# routing follows the thread count.
$(ECO_RES)/6_1_fill.odb $(ECO_RES)/6_final.odb $(ECO_RES)/6_final.gds: private LAYOUT_THREADS = $(ECO_THREADS)
signoff-slack-eco: private LAYOUT_THREADS = $(ECO_THREADS)

eco-top: $(ECO_RES)/6_final.gds $(ECO_TOP)/synth/quagga_abw.v
	@cat $(ECO_REP)/eco_figures.rpt

# Slack and electrical checks of the ECO, and [frozen] against its start
# (the input with the renamed nets, which the ECO writes)
ECO_SLACK_OUT ?= $(ECO)/so_slack

signoff-slack-eco: eco-top
	signoff run signoff/quagga_abw_eco.toml --only slack,electrical,frozen --out $(ECO_SLACK_OUT) \
	    -D build=$(ECO) -D tile_views=$(ECO_TILE_VIEWS) -D start=$(ECO_RES)/eco_start.def -j $(LAYOUT_THREADS)

# ----------------------------------------------------------------------
# Hierarchy: flat timing
# ----------------------------------------------------------------------

# Both levels' final netlists with their extracted parasitics, the top's
# after its ECO, one corner a session, in mode func.
FLAT         = $(BUILD)/flat
FLAT_GROUPS  = AO OA INVBUF SIMPLE SEQ
FLAT_LIB_slow = SS
FLAT_LIB_fast = FF
flat_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(FLAT_GROUPS),\
                $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
            $(TILE_SRAM_LIB) $(TOP_SRAM_LIB)

FLAT_INPUTS = $(TILE_VIEWS)/quagga_tile.v $(TILE_VIEWS)/quagga_tile.spef \
              $(ECO_RES)/6_final.v $(ECO_RES)/6_final.spef

# $(call flat_timing,CORNER,SDC,REPORT)
define flat_timing
	@mkdir -p $(FLAT)
	rm -f $(3)
	$(call timer_script,scripts/flat_timing.tcl,$(basename $(3)).log,\
	    FLAT_CORNER=$(1) FLAT_LIBS="$(strip $(call flat_libs,$(FLAT_LIB_$(1))))" \
	    FLAT_TILE_NET=$(TILE_VIEWS)/quagga_tile.v FLAT_TILE_SPEF=$(TILE_VIEWS)/quagga_tile.spef \
	    FLAT_TOP_NET=$(ECO_RES)/6_final.v FLAT_TOP_SPEF=$(ECO_RES)/6_final.spef \
	    FLAT_SDC=$(2) FLAT_REPORT=$(abspath $(3)))
endef

# A failing report is kept for its reader.
.PRECIOUS: $(FLAT)/flat_%.rpt
$(FLAT)/flat_%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TOP_SDC)
	$(call flat_timing,$*,$(TOP_SDC),$@)

# The script must fail on a clock far faster than the design can meet.
.PRECIOUS: $(FLAT)/bad_case.rpt
$(FLAT)/bad_case.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing_fast_clock.sdc FORCE
	$(call flat_timing,slow,tests/cases/flat_timing_fast_clock.sdc,$@)

.PHONY: flat-timing flat-timing-bad-case
flat-timing: $(FLAT)/flat_slow.rpt $(FLAT)/flat_fast.rpt

flat-timing-bad-case:
	@if $(MAKE) --no-print-directory $(FLAT)/bad_case.rpt > /dev/null 2>&1; then \
	    echo "flat timing: the bad case passed"; exit 1; fi
	@grep "FLAT TIMING FAIL" $(FLAT)/bad_case.rpt
	@echo "flat timing: the bad case fails as it should"

# Datasheet of both reports, named after the run whose layout they timed
# (make flat-timing-report RUN=R030)
COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: flat-timing-report
flat-timing-report: $(FLAT)/flat_slow.rpt $(FLAT)/flat_fast.rpt
	@test -n "$(RUN)" || { echo "flat timing report: RUN is not set"; exit 1; }
	python3 scripts/flat_timing_report.py --run $(RUN) --commit $(COMMIT) \
	    --slow $(FLAT)/flat_slow.rpt --fast $(FLAT)/flat_fast.rpt --output doc/flat_timing_report.rst

# ----------------------------------------------------------------------
# Hand-off and sign-off
# ----------------------------------------------------------------------

# Release 1.0 is withdrawn, because its configuration receiver can lose
# the STATUS word across a compute reset, so its top has no hand-off.
# Its routed top stays as the base of the ECOs of 1.1 and 1.2, and only
# its LEF is written, with the SPEF of SS that the LEF is written from,
# as the reference of their pin comparison.
TOP_BASE_VIEWS  = $(TOP)/base_views
TOP_VIEW_LOG    = $(TOP)/views_logs
TOP_VIEW_INPUTS = $(ECO_RES)/6_final.odb $(TOP_BASE_VIEWS)/quagga_abw_SS.spef $(ECO_TILE_LIBS) \
                  $(TOP_TCL)/views.tcl $(TOP_SDC)
top_view_libs   = $(strip $(call view_cells,$(1)) $(TOP_SRAM_LIB) $(ECO_TILE_VIEWS)/quagga_tile_$(2).lib)

$(TOP_BASE_VIEWS)/quagga_abw_SS.spef $(TOP_BASE_VIEWS)/quagga_abw.lef: private LAYOUT_THREADS = $(VIEW_THREADS)

$(TOP_BASE_VIEWS)/quagga_abw_SS.spef: $(ECO_RES)/6_final.odb scripts/extract_spef.tcl
	@mkdir -p $(TOP_BASE_VIEWS) $(TOP_VIEW_LOG)
	rm -f $@
	$(call timer_script,scripts/extract_spef.tcl,$(TOP_VIEW_LOG)/views_spef_SS.log,\
	    SPEF_ODB=$< SPEF_RULES=$(VIEW_RULES) SPEF_OUT=$@)
	@test -s $@

$(TOP_BASE_VIEWS)/quagga_abw.lef: $(TOP_VIEW_INPUTS)
	rm -f $@ $(TOP_BASE_VIEWS)/quagga_abw_slow.lib
	$(call timer_script,$(TOP_TCL)/views.tcl,$(TOP_VIEW_LOG)/views_slow.log,\
	    VIEWS_CORNER=slow VIEWS_LIBS="$(call top_view_libs,SS,slow)" \
	    VIEWS_ODB=$(ECO_RES)/6_final.odb VIEWS_SPEF=$(TOP_BASE_VIEWS)/quagga_abw_SS.spef \
	    VIEWS_SDC=$(TOP_SDC) VIEWS_DIR=$(TOP_BASE_VIEWS))
	@test -s $@

.PHONY: all signoff base-lef-top
all: handoff-tile handoff-window handoff-tile-lp handoff-power

base-lef-top: $(TOP_BASE_VIEWS)/quagga_abw.lef

# Scan shift through the 64 chains of the routed top with its eight
# tiles, and the bad cases, which must fail. SCAN_TOP_NET can name
# another routed netlist of the top.
SCAN_TOP_NET ?= $(ECO_RES)/6_final.v

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_NET) $(TILE_VIEWS)/quagga_tile.v
	SCAN_TOP_NETLIST=$(SCAN_TOP_NET) SCAN_TILE_NETLIST=$(TILE_VIEWS)/quagga_tile.v scripts/scan_shift.sh top all

# Both levels of release 1.2 from their sources to GDS, on the way the
# tile of release 1.0 and the top through its timing ECO, the window ECO
# of release 1.1 and the power ECO of release 1.2, the whole sign-off of
# both tiles and of the three tops, and the project's own checks. The
# top's layouts run beside the tiles' sign-off, and the checks that read
# both levels beside the tops' sign-off. Every step runs even when
# another fails, each with its log, status and time under SIGNOFF_LOGS,
# and the last line counts them. SIGNOFF_FLAGS passes --release or
# --record to the sign-off runs, and RUN names the run in the flat-timing
# report (make signoff RUN=R030).
SIGNOFF_FLAGS        ?=
SIGNOFF_TILE_THREADS ?= 4
SIGNOFF_TOP_THREADS  ?= 10
SIGNOFF_LOGS          = $(BUILD)/signoff_logs

SIGNOFF_FIRST = handoff-tile handoff-tile-lp
SIGNOFF_TILE  = signoff-tile-lp scan-shift-tile-lp arcs-tile-lp arcs-tile-lp-bad-case insertion-tile-lp \
                signoff-tile scan-shift-tile ci-reset cfg-crossing bench-cases
SIGNOFF_TOP   = eco-top handoff-window power-eco handoff-power
SIGNOFF_LAST  = signoff-power power-share signoff-window signoff-top
SIGNOFF_CHECK = flat-timing-power flat-timing-power-bad-case flat-timing-report-power scan-shift-power \
                check-floorplan-power check-floorplan-tile-lp views-compare-power power-reset-check \
                power-bench-cases flat-timing-window scan-shift-window check-floorplan-window \
                check-floorplan-tile-final check-floorplan-bad-case check-floorplan-top-bad-case \
                views-compare-window window-reset-check window-bench-cases
SIGNOFF_STEPS = $(SIGNOFF_FIRST) $(SIGNOFF_TILE) $(SIGNOFF_TOP) $(SIGNOFF_LAST) $(SIGNOFF_CHECK)

# $(call signoff_steps,STEPS,SETTINGS) runs steps one after the other,
# each in a make of its own at -j 1, so that the flow never runs stages
# side by side.
define signoff_steps
for step in $(1); do \
    echo "signoff: $$step started at $$(date +%H:%M:%S)"; \
    start=$$(date +%s); status=0; \
    $(MAKE) -j 1 --no-print-directory $$step $(2) > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
    echo "$$status $$(($$(date +%s) - start))" > $(SIGNOFF_LOGS)/$$step.status; \
    echo "signoff: $$step $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(($$(date +%s) - start)) s"; \
done
endef

# Small pictures for the README and the run records, from the flow's own
# pictures of the final layouts
.PHONY: readme-picture
readme-picture: $(TILE_REP)/6_final.png $(ECO_REP)/6_final.png
	@mkdir -p doc/images
	convert $(TILE_REP)/6_final.png -resize 360x doc/images/quagga_tile_layout.png
	convert $(ECO_REP)/6_final.png -resize 480x doc/images/quagga_abw_layout.png

# Directed bench runs against faulty copies of the RTL
.PHONY: bench-cases
bench-cases:
	scripts/bench_cases.sh

# Formal proofs of the surviving mutants that leave the ports unchanged,
# each with a control that must fail
.PHONY: mutant-proofs
mutant-proofs:
	scripts/mutant_proofs.sh

.PHONY: signoff-tile signoff-top
signoff-tile: handoff-tile
	signoff run signoff/quagga_tile.toml --out $(BUILD)/signoff/quagga_tile -j $(SIGNOFF_TILE_THREADS) $(SIGNOFF_FLAGS)

# The top of release 1.0 is withdrawn and stays only as the base of the
# ECOs, so it is never judged at the release bars. Its crossing miss
# stands in signoff/pending, and its verdict is OPEN.
signoff-top: eco-top
	signoff run signoff/quagga_abw_eco.toml --out $(BUILD)/signoff/quagga_abw -j $(SIGNOFF_TOP_THREADS) \
	    $(filter-out --release,$(SIGNOFF_FLAGS)) -D build=$(ECO) -D start=$(ECO_RES)/eco_start.def

signoff:
	@test -n "$(RUN)" || { echo "signoff: RUN is not set (make signoff RUN=R030)"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@began=$$(date +%s); \
	$(call signoff_steps,$(SIGNOFF_FIRST)); \
	{ $(call signoff_steps,$(SIGNOFF_TILE)); } & \
	{ $(call signoff_steps,$(SIGNOFF_TOP)); } & \
	wait; \
	{ $(call signoff_steps,$(SIGNOFF_LAST)); } & \
	{ $(call signoff_steps,$(SIGNOFF_CHECK),LAYOUT_THREADS=4); } & \
	wait; \
	echo "signoff: all steps ended after $$(($$(date +%s) - began)) s"
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    status=missing; seconds=-; \
	    if [ -s $(SIGNOFF_LOGS)/$$step.status ]; then read status seconds < $(SIGNOFF_LOGS)/$$step.status || true; fi; \
	    if [ "$$status" = 0 ]; then result=passed; passed=$$((passed + 1)); \
	    else result=failed; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	    printf '%-22s %-7s %6s s  exit %s\n' $$step $$result $$seconds $$status; \
	done; \
	for step in signoff-tile-lp signoff-power signoff-tile signoff-window signoff-top; do \
	    echo "$$step: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -n 1 || echo 'no verdict')"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed$${failures:+ (failed:$$failures)}"; \
	test $$failed -eq 0

# Release 1.1: the window ECO on the released top, its hand-off, checks
# and sign-off
include eco/window.mk

# Release 1.2: power recovery of the tile and the top
include eco/power.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Each sign-off run has a folder of its own, since a run empties it.
CI_OUT  = $(BUILD)/ci
CI_LOGS = $(CI_OUT)/logs

# Threads of each step, CI_THREADS where none is given
CI_THREADS                 ?= 2
CI_THREADS_ci-mutants-top  ?= 8
CI_THREADS_ci-mutants-tile ?= 3
ci_threads = $(or $(CI_THREADS_$(1)),$(CI_THREADS))

# Steps side by side. The CI_JOBS largest thread counts must fit in
# CI_CORES, which the ci target checks before it starts.
CI_CORES ?= 15
CI_JOBS  ?= 4

.PHONY: ci ci-bench-tile ci-bench-top ci-mutants-tile ci-mutants-top ci-coverage-tile ci-coverage-top \
        ci-early-tile ci-early-top ci-reset ci-reset-window cfg-crossing ci-crossing

# The design that release 1.2 hands off: the tile with its patch, and
# the top of release 1.1 with that tile
ci-bench-tile: $(TLP_SRC)/applied
	signoff run signoff/quagga_tile_lp.toml --only lock,design,bench -j $(call ci_threads,$@) --out $(CI_OUT)/tile_bench

ci-bench-top: $(WIN_SRC)/applied $(TLP_SRC)/applied
	signoff run signoff/quagga_abw_lp.toml --only lock,design,bench -j $(call ci_threads,$@) --out $(CI_OUT)/top_bench

ci-mutants-tile: $(TLP_SRC)/applied
	signoff run signoff/quagga_tile_lp.toml --only mutants -j $(call ci_threads,$@) --out $(CI_OUT)/tile_mutants

ci-mutants-top: $(WIN_SRC)/applied $(TLP_SRC)/applied
	signoff run signoff/quagga_abw_lp.toml --only mutants -j $(call ci_threads,$@) --out $(CI_OUT)/top_mutants

ci-coverage-tile: $(TLP_SRC)/applied
	signoff run signoff/quagga_tile_lp.toml --only coverage -j $(call ci_threads,$@) --out $(CI_OUT)/tile_coverage

ci-coverage-top: $(WIN_SRC)/applied $(TLP_SRC)/applied
	signoff run signoff/quagga_abw_lp.toml --only coverage -j $(call ci_threads,$@) --out $(CI_OUT)/top_coverage

# The tile's flow through global placement is that of release 1.0, on
# which the 1.2 tile is an ECO.
ci-early-tile: $(TILE_RES)/3_3_place_gp.odb
	signoff run signoff/quagga_tile.toml --early $(TILE_RES)/3_3_place_gp.def -j $(call ci_threads,$@) \
	    --out $(CI_OUT)/tile_early

ci-early-top: $(WIN_SYN_NET) $(TLP_SRC)/applied
	signoff run signoff/quagga_abw_lp.toml --early $(WIN_SYN_NET) -j $(call ci_threads,$@) --out $(CI_OUT)/top_early

ci-reset:
	scripts/reset_xcheck.sh all

# STATUS reads and writes across a reset of either side, on the sources
# of 1.0 and on the patched copy of 1.1 and 1.2, with the fault cases
cfg-crossing: $(WIN_SRC)/applied $(REL_SRC)/applied
	scripts/cfg_crossing.sh all
	scripts/cfg_crossing.sh all $(WIN_SRC)
	scripts/cfg_crossing.sh restored $(REL_SRC)

ci-crossing: cfg-crossing

ci-reset-window: window-reset-check

# The longest steps come first, since make starts them in this order.
CI_STEPS = ci-mutants-top ci-mutants-tile ci-flow ci-early-tile ci-early-top \
           ci-coverage-top ci-coverage-tile ci-bench-top ci-bench-tile ci-reset-window ci-crossing

# Steps that read another's results run after it in the same job. Make
# would start a step that waits on a prerequisite only after all others.
CI_AFTER_ci-flow = ci-early-tile
CI_FIRST_STEPS   = $(filter-out $(foreach step,$(CI_STEPS),$(CI_AFTER_$(step))),$(CI_STEPS))

# $(call ci_step,STEP) runs one step in a make of its own, with its log
# and exit status under CI_LOGS. The step's make gets -j 1, which takes
# it off the jobserver of the ci run, so that the layout flow's own make
# never starts stages side by side or threads beyond the pinned ones.
define ci_step
echo "ci: $(1) started with $(call ci_threads,$(1)) threads"; \
start=$$(date +%s); status=0; \
$(MAKE) -j 1 --no-print-directory $(1) $(foreach kind,SYNTH LAYOUT EQ,$(kind)_THREADS=$(call ci_threads,$(1))) \
    > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
echo "$$status $$(($$(date +%s) - start))" > $(CI_LOGS)/$(1).status; \
echo "ci: $(1) $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(($$(date +%s) - start)) s";
endef

# A job runs its step and then those after it.
ci-run-%: FORCE
	@mkdir -p $(CI_LOGS)
	@$(foreach step,$* $(CI_AFTER_$*),$(call ci_step,$(step))) true

# Every step runs even when another fails. The logs follow in the order
# of CI_STEPS, then the tails of those that failed, and the last line
# counts the steps.
# The steps share the patched copies of releases 1.1 and 1.2, which are
# made before they start.
CI_TAIL ?= 40

ci:
	@rm -rf $(CI_LOGS)
	@busiest=$$(printf '%s\n' $(foreach step,$(CI_STEPS),$(call ci_threads,$(step))) \
	    | sort -rn | head -n $(CI_JOBS) | awk '{ sum += $$1 } END { print sum }'); \
	if [ $$busiest -gt $(CI_CORES) ]; then \
	    echo "ci: $(CI_JOBS) steps side by side may take $$busiest threads, over $(CI_CORES)"; exit 1; fi
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) side by side, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"
	@$(MAKE) --no-print-directory window-src tile-lp-src released-src > /dev/null
	@start=$$(date +%s); \
	$(MAKE) -j $(CI_JOBS) --no-print-directory $(addprefix ci-run-,$(CI_FIRST_STEPS)) || true; \
	echo "ci: all steps ended after $$(($$(date +%s) - start)) s"
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "ci: $$step left no log"; \
	done; \
	echo "=== summary"; \
	for step in $(CI_STEPS); do \
	    status=missing; seconds=-; \
	    if [ -s $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status || true; fi; \
	    if [ "$$status" = 0 ]; then result=passed; passed=$$((passed + 1)); \
	    else result=failed; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	    printf '%-18s %-7s %6s s  exit %s\n' $$step $$result $$seconds $$status; \
	done; \
	for step in $$failures; do \
	    echo "=== $$step, last $(CI_TAIL) lines of $(CI_LOGS)/$$step.log"; \
	    tail -n $(CI_TAIL) $(CI_LOGS)/$$step.log 2>/dev/null || echo "ci: $$step left no log"; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)
