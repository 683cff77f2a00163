# ----------------------------------------------------------------------
# config.mk  Tile of release 1.2, ECO settings
# ----------------------------------------------------------------------
#
# The tile of release 1.2 is an ECO on the routed tile of release 1.0,
# whose settings it includes. Its own scripts gate the SRAM's clock and
# swap threshold flavours on the routed database; the flow then writes
# the final reports and the GDS.

include flow/tile/config.mk

# RVT scan flops are allowed, so that recovery can swap registers off
# the critical paths. The rest of the list is that of release 1.0.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* \
                                 DFF*_ASAP7_75t_R \
                                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL \
                                 INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL TIE*_ASAP7_75t_SL

# Setup slack kept at the slow corner by the threshold swaps, on the
# flow's extraction. Release 1.0 signed off 8 ps better than the flow's
# last report, so this leaves about 18 ps at sign-off. Hold keeps the
# tile's margin of 10 ps, since hold reads 4 to 6 ps worse in the top's
# flat timing.
export TILE_THRESHOLD_SETUP_MARGIN = 10
export TILE_THRESHOLD_HOLD_MARGIN  = 10
