.. ======================================================================
.. r025_top_rebuild_eco.rst  Sixteen-lane top to GDS and its ECO
.. ======================================================================

=====================================
R025, R026 Top Rebuild and its ECO
=====================================

``make gds-top`` rebuilt the top from its synthesis (R021) on the views
of the tile of R022 after its clock tree, at eight threads, in about 45
minutes (commit 5c66659). The die is 408.240 x 362.880 um (specification,
section 9). The floorplan check passed on the final DEF.

With the tile's insertion delay back near 216 ps, the top's tree came
out close to the eight-lane top's (R015). The clock balance reports of
the two runs follow.

.. code-block:: text

   4_1_cts_clock_balance.rpt           count      min     mean      max   spread
   R015  top, clk                       4177    495.7    523.8    569.4     73.7
   R025  top, clk                       4249    507.9    536.8    600.0     92.1
   5_1_grt_clock_balance.rpt
   R015  top, clk                       4177    554.0    601.8    671.3    117.3
   R025  top, clk                       4249    559.1    636.2    753.0    193.9

.. table:: Stages of the top (R025), flow's timer at SS, CTS views of the tile

   ==============================  ==========  ===========  ========  ============
   Stage                           Setup       TNS          Hold      Slew pins
   ==============================  ==========  ===========  ========  ============
   global route                    -28.7 ps    -161.1 ps    +4.8 ps   n/a
   detailed route, first timing    -46.2 ps    -2,397.9 ps  +8.0 ps   2,305
   routed repair, round 10         +7.8 ps     0            +7.3 ps   798
   final                           +7.5 ps     0            +7.3 ps   n/a
   ==============================  ==========  ===========  ========  ============

Global routing left 2,372 overflowing tracks on 2,236 gcell edges (R015:
2,322 on 2,130), and detailed routing ended with no violation.

``make eco-top`` then ran on the routed top, timed on the routed tile's
views, at six threads, in about 15 minutes a run (R026). Its steps are
those of R018, with one more: a clock gate whose registers lie beyond the
45 ps tolerance and sit late on average moves to an earlier net of the
branch above it.

The first form of the ECO (commit 08e1b6e) kept the 256 landing
registers of the reduction tree 59 to 65 ps after the mean clock
arrival. They sit behind their clock gate, and no net of the gate's own
branch was earlier. Its whole sign-off failed only on the clocks check,
and the flat timing on its spread:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.063972 ns (at most 0.05555),
        u_compute.u_reduce.landed[35]$_SDFF_PP0_/CLK at 0.5624, mean 0.4984; 40 of 4249 over
   fail slew/func/TT: 64.527 ps (at most 60),
        u_compute.u_softmax.u_probability_gradient.stage_product[14]$_SDFF_PP0_/CLK; 21 of 4436 pins over
   insert all          474.3 to     591.1 ps, spread  116.8 ps
   FAIL clock: skew 116.8 ps over 100

With the gate move (commits a7156f7 and 4b14da4, which give the same
result) the landing gate went 34 ps earlier:

.. code-block:: text

   ECO: start     setup SS -14.8 ps  TNS -69.7 ps  hold SS 16.1 ps  hold FF  7.3 ps  slew 33
   ECO: gate u_compute.u_reduce.u_landed_gate.u_icg, 256 registers +34.3 ps from the mean
        (latest +64.8), now on clknet_7_2__f_clk (about +2.8 ps)
   ECO: mean clock arrival 519.5 ps, 0 registers moved
   ECO: 7 clock leaves over 52.0 ps, 9 driver copies
   ECO: routed_1  setup SS  18.0 ps  TNS   0.0 ps  hold SS  5.9 ps  hold FF  6.2 ps  slew 17
   ECO: routed_3  setup SS  19.9 ps  TNS   0.0 ps  hold SS  6.0 ps  hold FF  6.3 ps  slew  0
   ECO: final     setup SS  19.5 ps  TNS   0.0 ps  hold SS  6.0 ps  hold FF  6.3 ps  slew  0

Seventeen late tile inputs, most of them write-bus bits of ``u_tile7``,
took a buffer chain of their own from their last logic cell.

The softmax leaf that sign-off reads at 64.5 ps of slew at TT stays
under the ECO's own 52 ps limit at SS in the ECO's timer. Its buffer
stands 27 um from the centre of its 22 registers. Two trials moved every
leaf buffer standing more than 15 um (87 leaves) or 25 um (56 leaves)
from its registers' centre to that centre. Both cost setup that the
ECO's rounds did not win back (-14.9 ps and -10.5 ps after their second
and third rounds), and neither was kept.

.. table:: ECO runs on R025 (R026)

   =========================================  ========  =======  =======  ====  ==============
   Form                                       Setup SS  Hold SS  Hold FF  Slew  Kept
   =========================================  ========  =======  =======  ====  ==============
   R018's steps                               +19.8 ps  +20.6    +6.1     0     no, spread
   with the gate move                         +19.5 ps  +6.0     +6.3     0     no, see below
   with the gate move, far leaves over 15 um  -14.9 ps  +6.9     +5.4     0     no, stopped
   with the gate move, far leaves over 25 um  -10.5 ps  +14.2    +5.6     4     no, stopped
   with the gate move and the named splits    +19.8 ps  +5.6     +5.3     0     yes, R027
   =========================================  ========  =======  =======  ====  ==============

A whole sign-off of the form with the gate move (commit 4b14da4) failed
two items that the ECO's own timer reads within its margins: 64.5 ps of
clock slew at TT on the two leaves of the softmax's probability-gradient
registers, and 324.9 ps of slew at SS, against 319.8 ps, on
``u_tile5/wb_data[100]``. The run was cut off before it ended, so no
other item of it is counted. The ECO now splits those two leaves and
that net by name (commit 0bbad74), and its last form is the one that
R027 signs off.

The top was then built again from a clean build folder on another
machine of the same kind, at commit 0bbad74, with the same thread
counts. The tile's stages and the top's stages up to GDS repeated the
figures above (the tile +32.5 ps setup and +10.8 ps hold at FF in the
flow's timer, the top +7.8 ps after round 10 of its routed repair), and
the ECO ended as below.

.. code-block:: text

   ECO: clock leaf clknet_leaf_0_u_compute_u_softmax_u_probability_gradient__0001_,
        24 loads over 6.2 x 7.3 um, 1 groups
   ECO: clock leaf clknet_leaf_1_u_compute_u_softmax_u_probability_gradient__0001_,
        21 loads over 8.4 x 14.3 um, 1 groups
   ECO: routed_3  setup SS  20.1 ps  TNS   0.0 ps  hold SS  5.6 ps  hold FF  5.3 ps  slew  0
   ECO: final     setup SS  19.8 ps  TNS   0.0 ps  hold SS  5.6 ps  hold FF  5.3 ps  slew  0
