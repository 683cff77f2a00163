# ----------------------------------------------------------------------
# lane_proof.tcl  Lane and adder miter by temporal induction
# ----------------------------------------------------------------------

# LANE_RTL, FADD_RTL and LANE_MUTANT name the modules as written and the
# mutated lane.

set tests [file dirname [file normalize [info script]]]

yosys read_slang --ignore-assertions \
    $tests/quagga_clock_gate_pass.sv $env(FADD_RTL) $env(LANE_RTL) $env(LANE_MUTANT) $tests/lane_adder.sv \
    --top lane_adder_original --top lane_adder_mutant

yosys proc
yosys setattr -mod -unset top
yosys flatten
yosys opt -fast
yosys async2sync

yosys miter -equiv -flatten -make_outputs lane_adder_original lane_adder_mutant lane_miter
yosys hierarchy -top lane_miter
yosys sat -verify -tempinduct -prove trigger 0 -set-init-zero -show-ports lane_miter
