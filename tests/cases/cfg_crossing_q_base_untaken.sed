# ----------------------------------------------------------------------
# cfg_crossing_q_base_untaken.sed  Take leaves Q_BASE out of the set
# ----------------------------------------------------------------------

# Applied to rtl/top/quagga_cfg_receiver.sv, scripts/cfg_crossing.sh bad
# must fail.
s/^\( *cfg_q_base *<= *\)set_q_base;/\1cfg_q_base;/
