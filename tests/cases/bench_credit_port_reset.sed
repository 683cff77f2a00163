# ----------------------------------------------------------------------
# bench_credit_port_reset.sed  Credit port register cleared by the compute reset
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_sg_egress.sv, test=compute_reset must fail.
s/^\( *credit_port *<= *sg_credit\);/\1 \& ~rst;/
