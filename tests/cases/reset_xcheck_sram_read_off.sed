# ----------------------------------------------------------------------
# reset_xcheck_sram_read_off.sed  Tile SRAM enabled for writes only
# ----------------------------------------------------------------------

s/(write | read)/(write)/
