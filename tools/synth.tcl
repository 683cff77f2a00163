# ----------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------
#
# The level, its sources and the build folder come from the environment,
# as set by the synthesize function of tools.mk.

set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILE_LIST)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)
set threads    $::env(SYNTH_THREADS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set lib_dir    $::env(SYNTH_LIB_DIR)

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first: its file sets the time unit (ps) and it is the main flavour.
# The SRAM views come last because they are in ns.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------

# The kit's small-drive cells crowd the pins, as in the layout flow.
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops must have a scan twin of the same footprint (DFFHQNx1-3 to
# SDFHx1-3), so the Q flop, latches, falling-edge and asynchronous flops
# are barred. Scan flops and clock gates are only placed by hand.
lappend barred DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# Flops stay LVT, the main flavour. SLVT is kept to logic gates: flops,
# buffers, inverters and ties, which make up most of the tree and repair
# cells, never take it, so its share can be held under 32%.
lappend barred DFF*_ASAP7_75t_R
foreach kind {DFF SDF ICG BUF INV CKINV HB TIE} {
    lappend barred ${kind}*_ASAP7_75t_SL
}
set_dont_use $barred

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_channel

set rtl_options [list -top $top -include rtl/common]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources

# ----------------------------------------------------------------------
# Registers, hierarchy and clock gates
# ----------------------------------------------------------------------

# Registers stay as written and hold the source's value, never its
# complement, so that equivalence and the sign-off register check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Modules are kept for the report by module; logic still crosses them.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those whose enable is constant.
set gate_outputs [get_pins -hierarchical -quiet */GCLK]
if {[llength $gate_outputs]} { set_dont_touch [get_cells -of_objects $gate_outputs] }

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells_by_module.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_checks -path_count 20    > $out_dir/timing.rpt
report_worst_slack              > $out_dir/worst_slack.rpt
report_tns                      > $out_dir/tns.rpt
report_estimate                 > $out_dir/estimate.rpt
report_self_check               > $out_dir/self_check.rpt
write_register_record -flat       $out_dir/registers.tsv
