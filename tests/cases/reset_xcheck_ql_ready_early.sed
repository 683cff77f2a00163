# ----------------------------------------------------------------------
# reset_xcheck_ql_ready_early.sed  Query ready leaves reset one cycle early
# ----------------------------------------------------------------------

s/if (rst | rst_early) begin/if (rst_early) begin/
