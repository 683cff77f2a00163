# ----------------------------------------------------------------------
# window_procs.tcl  Procedures of the window ECO on the routed top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------

# A database with the released constraints and the window's, and the
# margins of the release 1.0 timing ECO, whose reasons hold here too
proc window_open {odb} {
    read_db $odb
    read_sdc $::env(WINDOW_INPUT_SDC)
    read_sdc $::env(WINDOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    set_dont_use $::env(DONT_USE_CELLS)
    set ::setup_margin     20
    set ::hold_margin      5
    set ::slew_margin      15
    set ::tile_slew_margin 25
    set ::strong_buffer    BUFx16f_ASAP7_75t_L
}

# ----------------------------------------------------------------------
# Names and nets
# ----------------------------------------------------------------------

# The layout keeps a synthesized name with its brackets escaped.
proc window_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc window_find_inst {name} {
    set inst [[ord::get_db_block] findInst [window_db_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "window ECO: no cell $name in the layout" }
    return $inst
}

proc window_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc window_has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc window_is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc window_is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# A net that only feeds one buffer is taken from the buffer's output, so
# that a new load of an input port hangs beside the old ones.
proc window_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "window ECO: no port $name" }
    set net [$bterm getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# Source of a clock pin's net, back through buffers and inverters of the
# tree: the clock gate or port that the RTL connects it to
proc window_clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver [window_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[window_is_clock_gate $inst]} { return "gate [$inst getName]" }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock pins of registers and clock gates by source, with their places
proc window_clock_sinks {} {
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![window_is_register $inst] && ![window_is_clock_gate $inst]} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [window_clock_source $net]
        if {$source eq ""} continue
        lassign [$inst getLocation] x y
        dict lappend sinks $source [list $x $y $net [window_is_clock_gate $inst]]
    }
    return $sinks
}

# The leaf net of that source nearest to a place, from sinks of the same
# kind (register or clock gate)
proc window_nearest_leaf {sinks source x y gate} {
    if {![dict exists $sinks $source]} { error "window ECO: no clock sinks behind $source" }
    set best ""
    set best_distance 0
    foreach sink [dict get $sinks $source] {
        lassign $sink sink_x sink_y net sink_gate
        if {$sink_gate != $gate} continue
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "window ECO: no [expr {$gate ? "clock gate" : "register"}] behind $source" }
    return $best
}

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# Nets that lost their loads take their driving gates with them, back
# to registers, clock gates, macros and ports.
proc window_sweep {nets} {
    set removed {}
    set work $nets
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[catch {$net getName}]} continue
        if {[window_has_loads $net]} continue
        set driver [window_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            continue
        }
        set inst [$driver getInst]
        if {[window_is_register $inst] || [window_is_clock_gate $inst] || [[$inst getMaster] getType] ne "CORE"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [window_has_loads [$iterm getNet]]} { set live 1 }
        }
        if {$live} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
        }
        lappend work {*}$inputs
    }
    return $removed
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The flop or scan input that a scan input pin reads, back through the
# buffers that hold repair put on the chain
proc window_scan_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [window_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[window_is_register $inst]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Clock port of a register, back through its clock gates
proc window_register_clock {inst} {
    set source [window_clock_source [[$inst findITerm CLK] getNet]]
    for {set depth 0} {$depth < 4 && [lindex $source 0] eq "gate"} {incr depth} {
        set gate [[ord::get_db_block] findInst [lindex $source 1]]
        set source [window_clock_source [[$gate findITerm CLK] getNet]]
    }
    if {[lindex $source 0] ne "port"} { error "window ECO: [$inst getName] is clocked from '$source'" }
    return $source
}

# The flop that a scan output repeats, and the inverters on the way
proc window_scan_end {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [window_driver $net]
        if {$driver eq ""} { return [list "" 0] }
        set inst [$driver getInst]
        if {[window_is_register $inst]} { return [list [$inst getName] $inversions] }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list "" 0]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" 0]
}
