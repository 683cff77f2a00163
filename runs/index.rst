.. ======================================================================
.. index.rst  Table of layout and sign-off runs
.. ======================================================================

=================
Quagga-ABW Runs
=================

Each row is one run that reached the stage shown. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainties, from the flow's own timer with ideal clocks before the clock
tree. The commit is the one whose sources the run used. Runs that decided
something have a record (.rst) of the name given, beside this file.

.. table:: Runs

   ====  ===========  ============  ========  ========  ======  ========  =====  =======  ============  =======  ============================
   Run   Level        Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Cells    Area (um2)    Commit   Record
   ====  ===========  ============  ========  ========  ======  ========  =====  =======  ============  =======  ============================
   R001  quagga_tile  synthesis     -74       -11,456   n/a     n/a       n/a    20,276   5,586         98cc7ee  r001_first_synthesis
   R002  quagga_abw   synthesis     -79       -20,365   n/a     n/a       n/a    22,237   3,775         98cc7ee  r001_first_synthesis
   R003  quagga_tile  placement     0         0         n/a     0         n/a    22,950   10,127 core   35f4190  r003_tile_placement
   R004  quagga_abw   placement     -292      -9,032    n/a     n/a       n/a    n/a      131,474 die   35f4190  r004_top_placement
   R005  quagga_tile  GDS           +26.8     0         +9.4    1 edge    0      20,275   11,253 die    4b68685  r005_tile_layout
   R006  quagga_tile  sign-off      +36.2     0         +9.1    n/a       0      20,268   11,253 die    4b68685  r006_tile_signoff
   R007  quagga_tile  sign-off      +36.2     0         +9.1    n/a       0      20,268   11,253 die    2829197  r007_tile_signoff_pass
   R008  quagga_abw   GDS           +7.8      0         +6.3    3,980     0      22,896   137,409 die   60874ba  r008_top_layout
   R009  quagga_abw   route         -209.6    -4,720    +6.8    n/a       1,145  22,896   137,409 die   896ed77  r009_top_rebuild
   R010  both         flat timing   -25.5     n/a       +6.3    n/a       n/a    n/a      n/a           896ed77  r010_flat_timing
   R011  quagga_abw   route, cut    -80.3     -395.4    +5.5    n/a       273    22,896   137,409 die   bf87b1a  r011_top_rebuild_cts_views
   R012  quagga_abw   ECO           +14.5     0         +3.7    n/a       0      22,896   137,409 die   ccda8ba  r012_top_eco
   R013  quagga_abw   sign-off      -19.1     n/a       +3.7    n/a       0      22,896   137,409 die   aafb782  r013_top_signoff
   R014  quagga_abw   sign-off      -19.1     n/a       +3.7    n/a       0      22,887   137,409 die   17601ab  r014_top_signoff_open
   R015  quagga_abw   GDS           +6.3      0         met     2,180     0      22,896   137,409 die   33f6666  r015_top_rebuild_gds
   R016  quagga_abw   ECO, trial    -27.0     -112.1    +5.3    n/a       0      22,896   137,409 die   a500f2c  r016_eco_clock_edits
   R017  quagga_abw   sign-off, ir  n/a       n/a       n/a     n/a       n/a    22,887   137,409 die   ba83638  r017_supply_bumps
   R018  quagga_abw   ECO           +5.7      0         +5.3    n/a       0      22,896   137,409 die   f2c800d  r018_top_eco_rebuild
   R019  quagga_abw   sign-off      +13.0     n/a       +4.5    n/a       0      22,887   137,409 die   f2c800d  r019_top_signoff
   R020  quagga_tile  synthesis     -56.6     -9,404    n/a     n/a       n/a    24,424   6,131         2c583bf  r020_sixteen_lane_synthesis
   R021  quagga_abw   synthesis     -60.3     -6,441    n/a     n/a       n/a    23,617   3,964         2c583bf  r020_sixteen_lane_synthesis
   R022  quagga_tile  GDS           +32.5     0         n/a     n/a       0      24,423   12,345 die    e6fcc41  r022_tile_clock_tree
   R023  quagga_abw   route, cut    -212.1    -3,899    -3.3    2,310     0      n/a      148,142 die   fba0496  r022_tile_clock_tree
   R024  quagga_tile  sign-off      +40.6     n/a       +10.6   n/a       0      24,423   12,345 die    e6fcc41  r024_tile_signoff
   R025  quagga_abw   GDS           +7.5      0         +7.3    2,236     0      23,617   148,142 die   5c66659  r025_top_rebuild_eco
   R026  quagga_abw   ECO           +19.8     0         +5.3    n/a       0      23,617   148,142 die   0bbad74  r025_top_rebuild_eco
   R027  quagga_abw   sign-off      +10.3     n/a       +5.3    n/a       0      23,608   148,142 die   0bbad74  r027_signoff_both_levels
   R028  quagga_tile  sign-off      +40.6     n/a       +10.6   n/a       0      24,423   12,345 die    cd529e3  r027_signoff_both_levels
   R029  quagga_abw   sign-off      +10.3     n/a       +5.3    n/a       0      23,608   148,142 die   1e04155  r027_signoff_both_levels
   R030  quagga_abw   ECO, checks   +10.8     n/a       +5.4    n/a       n/a    23,608   148,142 die   e0131c3  r030_eco_by_query
   R031  quagga_abw   ECO, checks   +10.8     n/a       +5.4    n/a       n/a    23,608   148,142 die   1c81de0  r030_eco_by_query
   R032  quagga_tile  sign-off      +40.6     n/a       +10.6   n/a       0      24,423   12,345 die    1c81de0  r032_release
   R032  quagga_abw   sign-off      +10.8     n/a       +5.4    n/a       0      23,608   148,142 die   1c81de0  r032_release
   R033  quagga_abw   ECO, checks   +10.8     n/a       +5.4    n/a       n/a    23,774   148,142 die   009600b  r033_window_eco
   R034  quagga_abw   sign-off      +10.8     n/a       +0.5    n/a       0      23,774   148,142 die   3d6c9ff  r033_window_eco
   R035  quagga_tile  sign-off      +40.6     n/a       +10.6   n/a       0      24,423   12,345 die    6725d9b  r035_release
   R035  quagga_abw   sign-off      +10.8     n/a       +0.5    n/a       0      23,774   148,142 die   6725d9b  r035_release
   R036  quagga_abw   sign-off      +10.8     n/a       +5.4    n/a       0      23,608   148,142 die   6725d9b  r035_release
   R037  both         power split   n/a       n/a       n/a     n/a       n/a    n/a      n/a           6725d9b  r037_power_baseline
   R038  quagga_tile  GDS, slack    +14.4     n/a       +13.0   n/a       0      24,262   12,345 die    cabb4bf  r038_tile_new_layout
   R039  quagga_tile  sign-off      +16.7     n/a       +10.7   n/a       0      24,261   12,345 die    62b67ad  r039_tile_eco
   R040  quagga_abw   sign-off      +16.9     n/a       +7.8    n/a       0      23,774   148,142 die   897af89  r040_power_eco
   R041  quagga_tile  sign-off      +16.7     n/a       +10.7   n/a       0      24,261   12,345 die    06ff3b8  r041_release
   R041  quagga_abw   sign-off      +16.9     n/a       +7.8    n/a       0      23,774   148,142 die   06ff3b8  r041_release
   R042  quagga_abw   route         n/a       n/a       n/a     n/a       837    n/a      148,142 die   23a8f15  r042_mended_layout
   R043  quagga_abw   window patch  n/a       n/a       n/a     n/a       n/a    n/a      148,142 die   f291d8e  r043_window_patch_names
   R044  quagga_tile  sign-off      +16.7     n/a       +10.7   n/a       0      24,261   12,345 die    e6a956f  r044_release
   R044  quagga_abw   sign-off      +5.8      n/a       +7.0    n/a       0      23,645   148,142 die   e6a956f  r044_release
   R045  quagga_abw   sign-off      +25.5     n/a       +7.4    n/a       0      23,645   148,142 die   d625370  r045_power_margin
   R046  quagga_tile  sign-off      +16.7     n/a       +10.7   n/a       0      24,261   12,345 die    6016eb3  r046_release
   R046  quagga_abw   sign-off      +25.5     n/a       +7.4    n/a       0      23,645   148,142 die   6016eb3  r046_release
   R047  quagga_tile  sign-off      +16.7     n/a       +10.7   n/a       0      24,261   12,345 die    93f4d80  r047_release
   R047  quagga_abw   sign-off      +25.5     n/a       +7.4    n/a       0      23,645   148,142 die   93f4d80  r047_release
   ====  ===========  ============  ========  ========  ======  ========  =====  =======  ============  =======  ============================

Hold is the worst at FF. From R005 on, slacks are with the built clock
tree, and R006's are the sign-off command's, with extracted parasitics.
Synthesis slacks (R001, R002) are by ideal clocks and wires by fan-out
before any repair, so they only rank paths. The tile's core area in R003
is the placement area at 58% utilization. R003's overflow is from a global
route run only to read congestion. R015's overflow column counts the
congested edges of global routing. R016 ran the ECO script in a form
that was changed before it was committed in f2c800d; its record gives
the differences. From R016 on, the ECO's figures are timed on the routed
tile's views. From R020 on, the tile has sixteen lanes and the block one
triple every 2 cycles. R023 gathers two top runs on earlier clock trees
of the tile, both stopped before they ended. R025's overflow column
counts congested gcell edges of global routing, as R015's does. R026's
figures are those of the ECO's last form, run on the top rebuilt from a
clean folder. R030 and R031 ran sign-off's clocks, electrical and slack
checks alone (R031 without clocks) on two forms of the ECO with no
object named by hand; R030 failed one slew limit. R032 is release 1.0:
one ``make signoff`` from a fresh checkout, with the sign-off of both
levels at its release bars. R033 and R034 are the window ECO of release
1.1 on R032's top: R033 judged by sign-off's layout and timing checks
alone (it failed clocks and electrical, which commit 3d6c9ff mended),
R034 by the whole sign-off without the release bars. R035 is release
1.1: one ``make signoff`` from a fresh checkout, with the sign-off of
the tile and of the top after both ECOs at their release bars. R036 is
release 1.0's sign-off configuration run on the build of R035. R037
splits R035's power reports by group and unit before the power recovery
of release 1.2, and runs nothing. R038 is a new layout of the 1.2 tile,
judged by sign-off's slack check alone and dropped. R039 is the 1.2
tile as an ECO on the 1.0 tile, signed off with ``--record``. R040 is
the 1.2 top, the power ECO on the 1.1 top, signed off with
``--record``; its layout used the sources of 897af89, and sign-off the
configuration of 38d0a98, which adds only the bounds on the ECO's
changes. R041 is the release run of 1.2 from a
fresh checkout: every sign-off passed at its release bars, and one
check of release 1.1 failed on a fault case of 1.2. R042 laid out the
1.0 top again from the sources with the mended configuration receiver
and was stopped when the route of its timing ECO did not close. R043
laid out the 1.0 top as released and was stopped when the window patch
refused the mended receiver's renamed registers. R044 is the release run
of commit e6a956f: four sign-offs passed at their release bars, and the
1.2 top failed its own setup goal of +10 ps with +5.8 ps. R045 runs the
power ECO of d625370 on R044's 1.1 top and signs off the 1.2 top in
two partial runs, which together leave its bounds on changes unjudged.
R046 is the release run of commit 6016eb3, whose build inputs are
d625370's: all five sign-offs passed at their release bars, and all
38 steps passed. R047 is ``make signoff`` of commit 93f4d80, where release 1.0
is withdrawn: the four sign-offs of 1.1 and 1.2 passed at their release
bars with R046's figures, the 1.0 top's read OPEN on its pending
crossing, and all 38 steps passed.
