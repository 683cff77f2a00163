# ----------------------------------------------------------------------
# arcs_drain_arcs_deleted.sed  Timing arcs of drain_data[42] taken out
# ----------------------------------------------------------------------

# Applied to a copy of the tile's slow view, the comparison must fail.
/pin("drain_data\[42\]")/,/^    }/{
  /^      timing() {/,/^      }/d
}
