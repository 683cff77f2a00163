# ----------------------------------------------------------------------
# compare_model.tcl  Top timing view against the routed top
# ----------------------------------------------------------------------

set side ""
if {[info exists ::env(COMPARE_SIDE)]} { set side $::env(COMPARE_SIDE) }
set needed(full)  {COMPARE_ODB COMPARE_SPEF}
set needed(model) {COMPARE_MODEL_LIB COMPARE_CORNER COMPARE_REPORT}
if {![info exists needed($side)]} {
    puts "compare model: COMPARE_SIDE is '$side', not full or model"
    exit 1
}
foreach name [concat COMPARE_LIBS COMPARE_SDC COMPARE_TABLE $needed($side)] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "compare model: $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}

if {$side eq "full"} {
    read_db   $::env(COMPARE_ODB)
    read_spef $::env(COMPARE_SPEF)
} else {
    # One instance of the view, with ports of the same names as the top's
    read_liberty $::env(COMPARE_MODEL_LIB)
    set model [lindex [get_lib_cells */quagga_abw] 0]
    set directions [dict create]
    set bits       [dict create]
    foreach port [get_lib_pins -of_objects $model] {
        set name [get_name $port]
        set bit  ""
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        dict set directions $name [get_property $port direction]
        dict lappend bits $name $bit
    }
    set declarations {}
    set connections  {}
    dict for {name direction} $directions {
        set range ""
        if {[lindex [dict get $bits $name] 0] ne ""} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections  "    .$name\($name\)"
    }
    set wrapper [file rootname $::env(COMPARE_TABLE)]_model.v
    set file [open $wrapper w]
    puts $file "module quagga_abw_model ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  quagga_abw u_model (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design quagga_abw_model
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Mode func as sign-off reads it, driver included. The input budgets of
# the routed top count from a register's clock arrival and those of the
# view from the clock port, so the ports are compared by their required
# times and arrivals, which do not depend on that reference.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------

# Inputs: latest and earliest allowed arrival. Outputs: latest and
# earliest arrival. Untimed ports and the clocks are left out.
proc port_time {port property pick} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $port ${property}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e9} { lappend values $value }
    }
    if {[llength $values] == 0} { return "" }
    return [tcl::mathfunc::$pick {*}$values]
}

set times [dict create]
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        set kinds {setup required_max min hold required_min max}
    } else {
        set kinds {out_max arrival_max max out_min arrival_min min}
    }
    foreach {kind property pick} $kinds {
        set value [port_time $port $property $pick]
        if {$value ne ""} { dict set times $name $kind $value }
    }
}

# The routed top's times go to the table, which the view's run reads.
if {$side eq "full"} {
    set file [open $::env(COMPARE_TABLE) w]
    dict for {name kinds} $times {
        dict for {kind value} $kinds { puts $file "$name $kind $value" }
    }
    close $file
    puts "compare model: [dict size $times] ports of the routed top written to $::env(COMPARE_TABLE)"
    exit 0
}

# ----------------------------------------------------------------------
# Differences, view less routed top
# ----------------------------------------------------------------------

proc port_group {name} {
    if {[regexp {^(ql|kv|gr|sg)_} $name -> group]} { return $group }
    if {[string match scan_* $name]} { return scan }
    if {$name in {rst_n presetn}} { return reset }
    return apb
}

set full [dict create]
set file [open $::env(COMPARE_TABLE)]
while {[gets $file line] >= 0} {
    lassign $line name kind value
    dict set full $name $kind $value
}
close $file

set rows [dict create]
set missing 0
dict for {name kinds} $full {
    dict for {kind value} $kinds {
        if {![dict exists $times $name $kind]} {
            incr missing
            continue
        }
        set diff [expr {[dict get $times $name $kind] - $value}]
        foreach group [list [port_group $name] all] {
            dict lappend rows "$kind $group" [list $diff $name]
        }
    }
}

set report [open $::env(COMPARE_REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}

note "corner   $::env(COMPARE_CORNER), mode func"
note "ports    [dict size $full] timed in the routed top, $missing times without a counterpart in the view"
note "times    view less routed top; setup and hold are the allowed input arrivals"
note ""
note [format "%-8s %-6s %6s %10s %10s  %s" kind group ports "mean ps" "worst ps" port]
foreach kind {setup hold out_max out_min} {
    foreach group {ql kv gr sg apb reset scan all} {
        if {![dict exists $rows "$kind $group"]} continue
        set entries [dict get $rows "$kind $group"]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
            list [expr {abs([lindex $entry 0])}] {*}$entry
        }]] 0]
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
        note [format "%-8s %-6s %6d %10.1f %10.1f  %s" $kind $group [llength $entries] $mean \
                  [lindex $worst 1] [lindex $worst 2]]
    }
}
close $report

if {![dict exists $rows "setup all"] || ![dict exists $rows "out_max all"]} {
    puts "compare model: no input or no output compared"
    exit 1
}
