# ----------------------------------------------------------------------
# clock_tree_setup.tcl  Clock wires, clock gates and SRAM clock
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]

set_wire_rc -clock -layer $top_clock_estimate_layer

# The RTL's clock gates are the smallest ICG, too weak for the leaf
# buffers of a gated branch.
set gate_master [[ord::get_db] findMaster $top_clock_gate_cell]
if {$gate_master eq "NULL"} { error "clock_tree_setup.tcl: no $top_clock_gate_cell" }
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates: $gates now $top_clock_gate_cell"

# The tree builder would put the L/D SRAM on the tiles' macro tree,
# clocked well apart from the top's flops. Its clock pin is taken off
# here and hung on the register tree once that is built.
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_sram_master} continue
    set pin [$inst findITerm $top_sram_clock_pin]
    lappend ::top_sram_clocks [$inst getName]
    $pin disconnect
}
if {![llength $::top_sram_clocks]} { error "clock_tree_setup.tcl: no $top_sram_master" }

source [file join [file dirname [info script]] tile_net_layers.tcl]
