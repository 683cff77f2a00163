# ----------------------------------------------------------------------
# boundary.tcl  Port registers, pin buffers and the cells between
# ----------------------------------------------------------------------

proc tile_is_register {inst} {
    return [string match {*DF*} [[$inst getMaster] getName]]
}

proc tile_is_end {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

# Cells from each input pin forward and from each output pin back, up to
# and with the first register. Reset and scan reach every register and
# are left out of the trace.
proc tile_boundary {} {
    set block [ord::get_db_block]
    set skipped {clk rst scan_en scan_in* scan_out*}
    set boundary [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set traced 1
        foreach pattern $skipped {
            if {[string match $pattern $name]} { set traced 0 }
        }
        if {!$traced} continue

        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[tile_is_end $inst]} continue
                dict set boundary [$inst getName] 1
                if {[tile_is_register $inst]} continue
                foreach next [$inst getITerms] {
                    if {$input ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
                }
            }
        }
    }
    return $boundary
}
