# ----------------------------------------------------------------------
# cfg_crossing_write_at_end.sed  Write lands when its handshake ends
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_apb_regs.sv, scripts/cfg_crossing.sh bad must
# fail.
s/^\( *assign write_start = \)operation_start & bus_pwrite;/\1operation_done \& bus_pwrite;/
