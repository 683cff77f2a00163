# ----------------------------------------------------------------------
# bench_apb_handshake_idle.sed  Set sent again whenever the APB side idles
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_apb_regs.sv, test=apb_latency must fail.
s/^\( *assign operation_start *= *\)(state == WAITING)/\1(state != WAITING)/
