# ----------------------------------------------------------------------
# bench_apb_ready_kept.sed  APB reset leaves the set marked as sent
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_apb_regs.sv, test=apb_reset must fail.
s/^\( *apb_ready *<= *\)1'b0;/\1apb_ready;/
