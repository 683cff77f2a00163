# ----------------------------------------------------------------------
# cfg_crossing_ack_reset.sed  Compute reset clears the acknowledge again
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_cfg_receiver.sv, scripts/cfg_crossing.sh bad
# must fail.
/u_req_sync/,/);/s/^\( *\.rst *\)(1'b0)/\1(rst)/
s/^\( *cfg_ack *<= *req_sync\) & (cfg_ack | ~rst);/\1 \& ~rst;/
