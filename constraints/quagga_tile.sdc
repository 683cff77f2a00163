# ----------------------------------------------------------------------
# quagga_tile.sdc  Tile partition constraints, modes func and shift
# ----------------------------------------------------------------------
#
# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE
# (func when unset).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "quagga_tile.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

if {$mode eq "shift"} { set clk_period 10000.0 } else { set clk_period 1111.0 }

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it gets 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------
# Scan mode
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so only the chains are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

# The timing views of the tile are written without the driver, which
# would count into every arc of the view (SDC_FOR_VIEWS set).
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
#
# Every tile port but stall is registered inside the tile, and at the
# top each tile input comes from a top register over up to 360 um of
# wire, and each tile output goes to one. Each budget is the time spent
# outside the tile, counted from the mean clock arrival at the tile's
# flops. At SS one BUFx4 stage with 100 um of wire takes about 80 ps, and
# a flop's clock-to-output about 80 ps.
#
#   Time outside the tile (ps, SS)       inputs   outputs   stall
#   top register clock to output             80         -      80
#   up to 360 um of buffered wire           290       290     330
#   top register setup                        -        40       -
#   5% late derate                           19        17      21
#   skew, top registers to tile flops        50        50      50
#   sum                                     439       397     481
#   budget (share of the period)            611       611     555
#   left inside the tile (less 33 ps)       467       467     523
#   needed inside the tile                  200       240     330
#
# The stall is 25 ps tighter because it fans out to all eight tiles and,
# inside, drives the clock-gate enables directly. Its inner share pays for
# the buffer tree, the enable logic, the gate's setup and the gate's own
# clock, which runs about 100 ps ahead of the flops. The split leaves the
# slack about even between the two sides. Hold budgets are 0 ps on every
# port.

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set in_budget    [expr {0.55 * $clk_period}]
set stall_budget [expr {0.50 * $clk_period}]
set out_budget   [expr {0.55 * $clk_period}]

# Reset, tile number, write bus, read commands, broadcast and drain requests
set data_inputs [get_ports {rst tile_id[*] wb_* cmd_* bc_* drain_valid drain_tile[*] drain_bank drain_word[*]}]
set_input_delay {*}$clk_outside -max $in_budget $data_inputs
set_input_delay {*}$clk_outside -min 0.0        $data_inputs

# Stall
set_input_delay {*}$clk_outside -max $stall_budget [get_ports stall]
set_input_delay {*}$clk_outside -min 0.0           [get_ports stall]

# Scan
set_input_delay {*}$clk_outside -max $in_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0        [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max $out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0         [get_ports {scan_out[*]}]

# Partial and drain ports
set data_outputs [get_ports {part_valid part_data[*] drain_data[*]}]
set_output_delay {*}$clk_outside -max $out_budget $data_outputs
set_output_delay {*}$clk_outside -min 0.0         $data_outputs
