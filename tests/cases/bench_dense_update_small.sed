# ----------------------------------------------------------------------
# bench_dense_update_small.sed  Dense rows whose P spans 30 binades
# ----------------------------------------------------------------------

# Applied to tb/quagga_model_pkg.sv, test=workload must fail.
s/ROW_DENSE: *blk.lse\[row\] = uniform_fp32(-0.98, -0.02);/ROW_DENSE:    blk.lse[row] = uniform_fp32(-0.98, 30.0);/
