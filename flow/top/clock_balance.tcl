# ----------------------------------------------------------------------
# clock_balance.tcl  Clock arrival at the top's and the tiles' flops
# ----------------------------------------------------------------------

# The top's registers are balanced to the tiles' flops, not to the tile
# clock pins. A tile flop's arrival is taken as that at the tile's pin
# plus the view's max_clock_tree_path at the pin's slew, late derate
# included. Late arrivals, rising edges, at the slow corner.

proc clock_tree_path {lib_file} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    set start [string first max_clock_tree_path $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template values]} {
        error "clock_balance.tcl: $lib_file has no max_clock_tree_path"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
        error "clock_balance.tcl: $lib_file has no template $template"
    }
    return [list [split $index ,] [split $values ,]]
}

proc table_value {table slew} {
    lassign $table index values
    for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc clock_balance {stage tile_master tile_lib derate} {
    set table [clock_tree_path $tile_lib]
    set report [open $::env(REPORTS_DIR)/${stage}_clock_balance.rpt w]

    set top {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        dict lappend top [get_full_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
    }

    set tiles {}
    puts $report [format "%-10s %8s %8s %10s %10s" tile pin slew insertion flops]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set pin [get_pins [$inst getName]/clk]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set inside [expr {$derate * [table_value $table $slew]}]
        lappend tiles [expr {$arrival + $inside}]
        puts $report [format "%-10s %8.1f %8.1f %10.1f %10.1f" [$inst getName] $arrival $slew $inside [expr {$arrival + $inside}]]
    }

    puts $report ""
    puts $report [format "%-22s %6s %8s %8s %8s %8s" flops count min mean max spread]
    set all {}
    dict for {clock arrivals} $top {
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
        puts $report [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" "top, $clock" [llength $sorted] \
                          [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        if {$clock eq "clk"} { set all $sorted }
    }
    if {[llength $tiles]} {
        set sorted [lsort -real $tiles]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
        puts $report [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" "tiles, clk" [llength $sorted] \
                          [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        set all [lsort -real [concat $all $tiles]]
        puts $report [format "%-22s %6d %8.1f %8s %8.1f %8.1f" "both levels, clk" [llength $all] \
                          [lindex $all 0] "" [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    }
    close $report
}
