# ----------------------------------------------------------------------
# cfg_crossing_ack_in_reset.sed  Acknowledge rises in compute reset
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_cfg_receiver.sv, scripts/cfg_crossing.sh bad
# must fail.
s/^\( *cfg_ack *<= *req_sync\) & (cfg_ack | ~rst);/\1;/
