# ----------------------------------------------------------------------
# extract_spef.tcl  Parasitics of a routed level at one corner
# ----------------------------------------------------------------------

foreach name {SPEF_ODB SPEF_RULES SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract spef: $name is not set"
        exit 1
    }
}

# One rules file serves every corner here, but each corner's file still
# comes from an extraction of its own, as the flow's final report runs it.
read_db $::env(SPEF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
