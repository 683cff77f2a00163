# ----------------------------------------------------------------------
# cfg_crossing_no_reset_send.sed  APB side sends no set after its reset
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_apb_regs.sv, scripts/cfg_crossing.sh bad must
# fail.
/u_taken_sync/,/);/s/^\( *\.rst *\)(prst)/\1(1'b0)/
s/^\( *post_reset *<= *\)1'b1;/\11'b0;/
