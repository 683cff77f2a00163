# ----------------------------------------------------------------------
# clock_tree_setup.tcl  Clock wires, clock gates and the SRAM's gate
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. tile floorplan_targets.tcl]

set block [ord::get_db_block]

# The trunks are routed on M5 and above, not on the thin lower layers.
set_wire_rc -clock -layer $tile_clock_estimate_layer

# The RTL's clock gates are the smallest ICG, too weak to drive the
# leaf buffers of a gated branch.
set gate_master [[ord::get_db] findMaster $tile_clock_gate_cell]
if {$gate_master eq "NULL"} { error "clock_tree_setup.tcl: no $tile_clock_gate_cell" }
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# The SRAM's clock comes through a gate of its own. As in the 1.0 tile,
# the tree builder would clock it well apart from the flops, so the
# gate's clock input is taken off the clock net here and hung on the
# upper tree once that is built. The SRAM stays on the gate's output.
set ::tile_sram_clocks {}
set ::tile_sram_gates  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_sram_master} continue
    set net [[$inst findITerm $tile_sram_clock_pin] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} { error "clock_tree_setup.tcl: no clock gate drives [$inst getName]/$tile_sram_clock_pin" }
    if {[llength [$net getITerms]] != 2} { error "clock_tree_setup.tcl: the SRAM's gate drives more than the SRAM" }
    lappend ::tile_sram_gates [list [$gate getName] [$inst getName]]
    [$gate findITerm CLK] disconnect
}
if {![llength $::tile_sram_gates]} { error "clock_tree_setup.tcl: no $tile_sram_master" }
