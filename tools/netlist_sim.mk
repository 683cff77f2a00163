# ----------------------------------------------------------------------
# netlist_sim.mk  Simulator command line for gate-level netlists
# ----------------------------------------------------------------------
#
# Scripts run the simulator only through the target below, so they name
# neither the tool nor its options:
#   make -f tools/netlist_sim.mk simulate-netlist SIM_FILE_LIST=F SIM_TOP=T SIM_LOG=L [SIM_ARGS=+A=1]

SIM_THREADS       ?= 2
SIM_BUILD_THREADS ?= 1
SIM_SEED          ?= 1

# The kit's cell models carry zero path delays and timing checks, which
# are left off. Every file without a time unit gets one, so that the
# cells' own unit and the bench's agree.
NETLIST_SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
                      --timescale 1ps/1ps --error-exit 1 -nospecify

# $(call simulate_netlist,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
define simulate_netlist
	poppy sim -f $(1) --top $(2) --seed $(3) $(NETLIST_SIM_OPTIONS) $(5) > $(4) 2>&1
endef

netlist_sim_default_goal := $(.DEFAULT_GOAL)

.PHONY: simulate-netlist
simulate-netlist:
	@test -n "$(SIM_FILE_LIST)" -a -n "$(SIM_TOP)" -a -n "$(SIM_LOG)" \
	    || { echo "simulate-netlist: SIM_FILE_LIST, SIM_TOP and SIM_LOG are needed"; exit 1; }
	@command -v poppy > /dev/null || { echo "simulate-netlist: the simulator is not installed"; exit 1; }
	$(call simulate_netlist,$(SIM_FILE_LIST),$(SIM_TOP),$(SIM_SEED),$(SIM_LOG),$(SIM_ARGS))

.DEFAULT_GOAL := $(netlist_sim_default_goal)
