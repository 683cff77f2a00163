# ----------------------------------------------------------------------
# reset_xcheck_gr_last_unreset.sed  Gradient output register loses its reset
# ----------------------------------------------------------------------

s/^\( *gr_last *<= *\)1'b0;/\1gr_last;/
