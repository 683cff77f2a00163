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
# and of the words, and touches FILE only when it differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(strip $(3))"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	 else mv -f $(1).new $(1); echo "changed inputs: $(1)"; fi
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
$$($(1)_HASH)/$(2): $(3) FORCE
	$$(call stamp,$$@,$(3) $(4) $$($(1)_CFG) $$($(1)_SDC),$(2))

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
$(eval $(call stage,TILE,3_1_place_gp_skip_io,$(TILE_RES)/2_4_floorplan_pdn.odb,,\
    do-3_1_place_gp_skip_io))
$(eval $(call stage,TILE,3_2_place_iop,$(TILE_RES)/3_1_place_gp_skip_io.odb,,\
    do-3_2_place_iop))
$(eval $(call stage,TILE,3_3_place_gp,$(TILE_RES)/3_2_place_iop.odb,\
    $(TILE_TCL)/global_place_done.tcl $(REPORT_HOOKS),do-3_3_place_gp))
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
# Tile: views for the top
# ----------------------------------------------------------------------

# LEF and timing views of the placed tile, one corner a session, since a
# view written with several corners loaded gets the slow clock-to-output.
TILE_VIEWS = $(TILE)/views
VIEW_INPUTS = $(TILE_RES)/3_5_place_dp.odb $(TILE_TCL)/views.tcl $(TILE_SDC)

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

# ----------------------------------------------------------------------
# Tile: checks
# ----------------------------------------------------------------------

CHECK_STAGE ?= 3_5_place_dp

# Floorplan and scan targets on a placed stage's DEF and on the flow
# settings (the pins are placed with the first global placement)
.PHONY: check-floorplan-tile
check-floorplan-tile:
	CHECK_DEF=$(TILE_RES)/$(CHECK_STAGE).def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TILE_CFG) \
	CHECK_TARGETS=$(TILE_TCL)/floorplan_targets.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on the deliberately bad case, and for its pin side.
.PHONY: check-floorplan-bad-case
check-floorplan-bad-case:
	@mkdir -p $(BUILD)/flow
	@if CHECK_DEF=tests/cases/tile_pin_north.def CHECK_LEFS="$(LEFS)" CHECK_CONFIG=$(TILE_CFG) \
	    CHECK_TARGETS=$(TILE_TCL)/floorplan_targets.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/flow/bad_case.log 2>&1; then \
	    cat $(BUILD)/flow/bad_case.log; echo "check-floorplan: the bad case passed"; exit 1; fi
	@grep "FAIL pins" $(BUILD)/flow/bad_case.log
	@echo "check-floorplan: the bad case fails as it should"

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
.PHONY: ci-flow ci
ci-flow: $(TILE_REP)/ci_checks.rpt
	$(MAKE) --no-print-directory check-floorplan-tile CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-bad-case
	$(MAKE) --no-print-directory equivalence-tile
	@echo "ci-flow: 4 passed, 0 failed"

ci: ci-flow

# ----------------------------------------------------------------------
# Top: synthesis
# ----------------------------------------------------------------------

TOP      = $(BUILD)/quagga_abw
TOP_SYN  = $(TOP)/synth
TOP_HASH = $(TOP)/hash
TOP_SDC  = constraints/quagga_abw.sdc
TOP_SYN_NET = $(TOP_SYN)/quagga_abw.v
TOP_NET    ?= $(TOP_SYN_NET)

# The tile is a black box here until its own views are written.
$(TOP_HASH)/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_RTL) $(TOOL_VERSIONS))

$(TOP_SYN_NET): $(TOP_HASH)/synth
	@mkdir -p $(TOP_SYN)
	printf '%s\n' $(TOP_RTL) > $(TOP_SYN)/files.f
	$(call synthesize,quagga_abw,$(TOP_SYN)/files.f,$(TOP_SDC),$(TOP_SYN),quagga_tile,$(TOP_SRAM_LIB))

.PHONY: synth-top
synth-top: $(TOP_SYN_NET)
	@cat $(TOP_SYN)/results.rpt

# ----------------------------------------------------------------------
# Top: layout through detailed placement
# ----------------------------------------------------------------------

TOP_CFG      = flow/top/config.mk
TOP_SETTINGS = TILE_VIEWS_DIR=$(TILE_VIEWS)
TOP_WORK     = $(TOP)/layout
TOP_RES      = $(TOP_WORK)/results/asap7/quagga_abw/base
TOP_REP      = $(TOP_WORK)/reports/asap7/quagga_abw/base
TOP_LOG      = $(TOP_WORK)/logs/asap7/quagga_abw/base
TOP_TCL      = flow/top
TILE_VIEW_FILES = $(TILE_VIEWS)/quagga_tile.lef $(TILE_VIEWS)/quagga_tile_slow.lib \
                  $(TILE_VIEWS)/quagga_tile_typ.lib $(TILE_VIEWS)/quagga_tile_fast.lib

$(eval $(call stage,TOP,1_synth,$(TOP_NET),$(TILE_VIEW_FILES),\
    do-yosys do-1_synth))
$(eval $(call stage,TOP,2_1_floorplan,$(TOP_RES)/1_synth.odb,\
    $(TOP_TCL)/floorplan_targets.tcl $(TOP_TCL)/outline.tcl $(TILE_TCL)/scan_swap.tcl $(TOP_TCL)/pins.tcl,\
    do-2_1_floorplan))
$(eval $(call stage,TOP,2_2_floorplan_macro,$(TOP_RES)/2_1_floorplan.odb,\
    $(TOP_TCL)/macro.tcl,do-2_2_floorplan_macro))
$(eval $(call stage,TOP,2_3_floorplan_tapcell,$(TOP_RES)/2_2_floorplan_macro.odb,,\
    do-2_3_floorplan_tapcell))
$(eval $(call stage,TOP,2_4_floorplan_pdn,$(TOP_RES)/2_3_floorplan_tapcell.odb,\
    $(TOP_TCL)/pdn.tcl $(TOP_TCL)/floorplan_done.tcl $(REPORT_HOOKS),\
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,TOP,3_1_place_gp_skip_io,$(TOP_RES)/2_4_floorplan_pdn.odb,,\
    do-3_1_place_gp_skip_io))
$(eval $(call stage,TOP,3_2_place_iop,$(TOP_RES)/3_1_place_gp_skip_io.odb,,\
    do-3_2_place_iop))
$(eval $(call stage,TOP,3_3_place_gp,$(TOP_RES)/3_2_place_iop.odb,\
    $(TOP_TCL)/global_place_done.tcl $(REPORT_HOOKS),do-3_3_place_gp))
$(eval $(call stage,TOP,3_4_place_resized,$(TOP_RES)/3_3_place_gp.odb,,\
    do-3_4_place_resized))
$(eval $(call stage,TOP,3_5_place_dp,$(TOP_RES)/3_4_place_resized.odb,\
    $(TOP_TCL)/detail_place_done.tcl $(REPORT_HOOKS),\
    do-3_5_place_dp do-3_place do-3_place.sdc))

$(TOP_REP)/%.png: $(TOP_RES)/%.odb $(TILE_TCL)/image.tcl
	rm -f $@
	IMAGE_DEF=$(abspath $(TOP_RES)/$*.def) IMAGE_PNG=$(abspath $@) \
	IMAGE_LEFS="$(LEFS) $(TILE_VIEWS)/quagga_tile.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TILE_TCL)/image.tcl \
	    > $(TOP_LOG)/$*_image.log 2>&1 || { tail -20 $(TOP_LOG)/$*_image.log; exit 1; }
	@test -s $@ || { tail -5 $(TOP_LOG)/$*_image.log; echo "no picture written"; exit 1; }

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_RES)/2_4_floorplan_pdn.odb $(TOP_REP)/2_floorplan.png
	@cat $(TOP_REP)/2_outline.rpt

place-top: $(TOP_RES)/3_5_place_dp.odb $(TOP_REP)/3_5_place_dp.png
	@cat $(TOP_REP)/3_5_place_dp_summary.rpt

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)
