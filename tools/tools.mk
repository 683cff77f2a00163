# ----------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------
#
# Included by the Makefile. Each step is a make function that the
# Makefile calls with its own paths, so only this folder names the tools.

SYNTH_THREADS  ?= 8
LAYOUT_THREADS ?= 8
EQ_THREADS     ?= 8
EQ_WALL_S      ?= 3600

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1); \
                $(shell laypnr --version 2>&1 | head -1); \
                $(shell eqcheck --version 2>&1 | head -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOXES,MACRO_LIBS)
# A constraint that synthesis cannot run is only a warning there
# (SDC-002), so the log is searched and the step fails on one.
define synthesize
	@mkdir -p $(4)
	@rm -f $(4)/run.json
	SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIB_DIR=$(ASAP7_LIB_DIR) \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -30 $(4)/synth.log; exit 1; }
	@if grep -n "SDC-002\|ERROR" $(4)/synth.log; then \
	    echo "synthesis: a constraint or source line was refused, see $(4)/synth.log"; exit 1; fi
	@grep "FLOW-040" $(4)/synth.log
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The OpenROAD flow scripts, run by the router in place of OpenROAD. The
# flow's targets of one call are run one after another (-j1): under an
# outer make -j they would otherwise share its job slots, and the flow
# copies a stage's database before the stage has written it.
LAYOUT_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(LAYOUT_THREADS)

# $(call layout,CONFIG,WORK_HOME,NETLIST,FLOW_TARGETS)
define layout
	$(LAYOUT_MAKE) DESIGN_CONFIG=$(1) WORK_HOME=$(2) LEVEL_NETLIST=$(3) $(4)
endef

# $(call layout_script,CONFIG,WORK_HOME,SCRIPT,LOG,SETTINGS) runs a script
# of our own on the flow's settings, with the level's libraries and
# layers. The flow's target hides the script's exit status, so each such
# script writes its own result, which the Makefile looks for.
define layout_script
	$(LAYOUT_MAKE) DESIGN_CONFIG=$(1) WORK_HOME=$(2) $(5) \
	    RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) run
endef

# $(call timer_script,SCRIPT,LOG,SETTINGS) runs a timing script of our own
# in the router's timer, outside the flow. SETTINGS are environment
# assignments that the script reads. The script's exit status is the step's.
define timer_script
	$(3) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
              INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)))

# $(call equivalence,TOP,FILE_LIST,NETLIST,WORK_DIR,STAGES,MACRO_LIBS)
# The checker refuses inputs in its working folder and paths through
# links, so it runs in the real folder with its inputs one level below.
# Scan is held off, and the scan outputs, which the stitched chains drive,
# are taken off both sides.
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(1) $(foreach lib,$(EQ_LIBS) $(6),--lib $(lib)) \
	    --remove-port scan_out -f $(2) -o $(4)/in/ref.v > $(4)/ref.log 2>&1 \
	    || { tail -20 $(4)/ref.log; exit 1; }
	cp $(3) $(4)/in/net.v
	cp -r $(5) $(4)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS) $(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && status=0 && \
	    { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	    grep "Verdict" eqcheck.log; \
	    if [ $$status -ne 0 ]; then tail -20 eqcheck.log; echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)
