# ----------------------------------------------------------------------
# cfg_crossing_take_in_reset.sed  Compute side takes the set in reset
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_cfg_receiver.sv, scripts/cfg_crossing.sh bad
# must fail.
s/^\( *assign take = req_sync & ~cfg_ack\) & ~rst;/\1;/
/always_ff @(posedge take_clk)/,/cfg_mask_en *<= *1'b1;/s/^\( *if (rst\)) begin/\1 \& ~take) begin/
