# ----------------------------------------------------------------------
# quagga_abw.sdc  Top-level constraints, modes func and shift
# ----------------------------------------------------------------------
#
# Times in ps, capacitances in fF. The mode comes from SIGNOFF_MODE
# (func when unset).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "quagga_abw.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period  10000.0
    set pclk_period 10000.0
} else {
    set clk_period   1111.0
    set pclk_period 10000.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The L/D SRAM has only a typical view, so it gets 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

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

# The timing views of the top are written without the driver, which
# would count into every arc of the view (SDC_FOR_VIEWS set).
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock clk: streams, reset and scan
# ----------------------------------------------------------------------
#
# The stream budgets are the specification's and count from the mean
# clock arrival at the top's registers. The reset and scan budgets are
# the project's own. Scan ports reach the tiles over up to 360 um, so they
# keep only a fifth of the period outside the block.

set clk_outside [at_mean_arrival clk]

proc stream_budget {pattern budget outside} {
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0.0     $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0.0     $outputs
    }
}

# Query load, west
stream_budget {ql_*} [expr {0.555 / 1.111 * $clk_period}] $clk_outside

# Key and value, west
stream_budget {kv_*} [expr {0.445 / 1.111 * $clk_period}] $clk_outside

# Gradient, east
stream_budget {gr_*} [expr {0.500 / 1.111 * $clk_period}] $clk_outside

# Score gradient, east
stream_budget {sg_*} [expr {0.445 / 1.111 * $clk_period}] $clk_outside

# Compute reset
stream_budget {rst_n} [expr {0.50 * $clk_period}] $clk_outside

# Scan, but for the chain of the pclk flops
set clk_scan {scan_en}
for {set bit 0} {$bit < 63} {incr bit} {
    lappend clk_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
stream_budget $clk_scan [expr {0.20 * $clk_period}] $clk_outside

# ----------------------------------------------------------------------
# Clock pclk: APB
# ----------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

# APB port and its reset
stream_budget {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr presetn} \
    [expr {0.50 * $pclk_period}] $pclk_outside

# Scan chain of the pclk flops. The layout stitches the top's chains one
# clock each, and the pclk flops, the fewest, take the last chain.
stream_budget {scan_in[63] scan_out[63]} [expr {0.20 * $pclk_period}] $pclk_outside

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------
#
# Configuration and status cross by a request and acknowledge handshake
# behind two-flop synchronizers, and the data stay stable while the
# request is high. The bound keeps every bit of a crossing within one clk
# period, so the data have settled before the synchronized request is
# seen.

# Configuration set and request, pclk to clk: bounded, not timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]

# Status word and acknowledge, clk to pclk: bounded, not timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between unrelated edges, pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated edges, clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
