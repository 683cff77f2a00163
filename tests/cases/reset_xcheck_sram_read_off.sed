# ----------------------------------------------------------------------
# reset_xcheck_sram_read_off.sed  Tile SRAM enabled for writes only
# ----------------------------------------------------------------------

# The first line serves the SRAM wrapper of release 1.0, the second that
# of release 1.2, whose enable also opens the SRAM's clock gate.
s/(write | read)/(write)/
s/assign access = write | read;/assign access = write;/
