# ----------------------------------------------------------------------
# sim.mk  Simulator command line for the four-state checks
# ----------------------------------------------------------------------
#
# Scripts run the simulator only through the target below, so they name
# neither the tool nor its options:
#   make -f tools/sim.mk simulate-four-state SIM_FILE_LIST=F SIM_TOP=T SIM_LOG=L

SIM_THREADS       ?= 2
SIM_BUILD_THREADS ?= 1
SIM_SEED          ?= 1
SIM_START         ?= unknown

# Registers start unknown unless a check asks for a start at zero
SIM_START_unknown =
SIM_START_zero    = --x-initial 0

# The simulator keeps a helper thread busy beside its own, so the build
# gets one thread to stay within two cores. The kit's cell models set a
# time unit of their own, so every other file gets one here to keep the
# units and the precision of a run fixed.
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
              --timescale 1ps/1ps --error-exit 1

# $(call simulate_four_state,FILE_LIST,TOP,SEED,LOG,START)
define simulate_four_state
	poppy sim -f $(1) --top $(2) --seed $(3) $(SIM_OPTIONS) $(SIM_START_$(5)) > $(4) 2>&1
endef

# ----------------------------------------------------------------------
# Target for scripts
# ----------------------------------------------------------------------

sim_default_goal := $(.DEFAULT_GOAL)

.PHONY: simulate-four-state
simulate-four-state:
	@test -n "$(SIM_FILE_LIST)" -a -n "$(SIM_TOP)" -a -n "$(SIM_LOG)" \
	    || { echo "simulate-four-state: SIM_FILE_LIST, SIM_TOP and SIM_LOG are needed"; exit 1; }
	@test -n "$(filter $(SIM_START),unknown zero)" \
	    || { echo "simulate-four-state: SIM_START is unknown or zero, not '$(SIM_START)'"; exit 1; }
	@command -v poppy > /dev/null || { echo "simulate-four-state: the simulator is not installed"; exit 1; }
	$(call simulate_four_state,$(SIM_FILE_LIST),$(SIM_TOP),$(SIM_SEED),$(SIM_LOG),$(SIM_START))

# Including this file leaves the including Makefile's default target alone
.DEFAULT_GOAL := $(sim_default_goal)
