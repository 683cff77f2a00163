.. ======================================================================
.. r030_eco_by_query.rst  Top ECO without objects named by hand
.. ======================================================================

====================================
R030 and R031 ECO Without Name Lists
====================================

Up to commit e62efac the ECO split two clock leaves of the softmax and
the net of ``u_tile5/wb_data[100]`` from lists typed in from the
sign-off report of R027. Both runs below start from the same routed
top as R026 (the top's layout of commit 0bbad74, rebuilt from a clean
folder) and the tile's views of R028, and were judged by sign-off's
``clocks``, ``electrical`` and ``slack`` checks alone.

1 Re-checked rounds (R030)
==========================

The lists were removed (commit e0131c3). Each round of the ECO now
times the state that the round before routed, clock leaves included,
and the loop ends on a round that finds nothing to change. Before this,
the last of three rounds routed its changes and nothing timed them
again. The ECO used four rounds and ended as below.

.. code-block:: text

   start          setup SS   -14.8 ps  TNS    -69.7 ps  hold SS   16.1 ps  hold FF    7.3 ps  slew  33
   final          setup SS    20.6 ps  TNS      0.0 ps  hold SS    6.1 ps  hold FF    6.3 ps  slew   0

Sign-off passed the clocks without the named leaves. It failed the
same tile input as R027 did.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 629 s
           fail slew/func/SS: 1 pins over; worst u_tile5/wb_data[100] 0.3249 ns (at most 0.3198)
   PASS  slack        36 of 36 items passed, 630 s
   PASS  clocks       16 of 16 items passed, 3221 s
   figures: period_ns=1.111 setup_slack_ns=0.010846 hold_slack_ns=0.005366

The cause is the slew that each timer computes, not the parasitics. The
net's SPEF from the flow and from sign-off agree within 1% (49.4 and
49.1 fF, 3,857 and 3,889 ohm summed over the segments). With
sign-off's SPEF, OpenSTA at SS reads the pins below as the table shows,
against the ECO's own timer on the same layout. Sign-off reads higher
only at the tiles' inputs, and up to 21% higher.

.. table:: Slew at SS on the same layout (R030)

   =========================  ===========  ===========
   Pin                        ECO (ps)     OpenSTA (ps)
   =========================  ===========  ===========
   ``u_tile5/wb_data[100]``   268.4        324.9
   ``u_tile5/wb_data[149]``   270.1        283.8
   ``rebuffer4903/A``         270.7        255.9
   ``wire66896/A``            268.3        250.7
   ``u_tile1/part_data[26]``  264.1        247.0
   =========================  ===========  ===========

Sign-off's clocks check gives 51.7 ps of clock slew at TT, on the leaf
of ``u_compute.u_reduce.g_level_one[2]`` (R029: 51.8 ps), and 42.3 ps of
port-register skew at SS. OpenSTA on its TT parasitics reads the
softmax's probability-gradient registers, which R027 read at 64.5 ps,
at 34.3 ps.

2 Margin at the tiles' inputs (R031)
====================================

The ECO now keeps a slew margin of 25% at a pin of a hardened block and
15% elsewhere (commit 1c81de0), so a net into a tile input is split
when its own timer reads more than 240 ps. It used four rounds.

.. code-block:: text

   final          setup SS    20.1 ps  TNS      0.0 ps  hold SS    3.7 ps  hold FF    6.4 ps  slew   0

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 671 s
   PASS  slack        36 of 36 items passed, 672 s
   figures: period_ns=1.111 setup_slack_ns=0.010806 hold_slack_ns=0.005098

Hold is +5.4 ps at FF, against +5.3 ps in R029, and +5.1 ps at SS,
against +5.9 ps. The ECO's own timer reads hold at SS lower than at
FF, and repairs only FF to its margin of 5 ps.

.. table:: ECO with and without the lists

   ==========================  ==========  ==========  ==========
   Figure                      R029        R030        R031
   ==========================  ==========  ==========  ==========
   objects named in the ECO    3           0           0
   ECO rounds                  3           4           4
   setup at SS, sign-off       +10.3 ps    +10.8 ps    +10.8 ps
   hold at FF, sign-off        +5.3 ps     +5.4 ps     +5.4 ps
   worst slew at SS, sign-off  260.1 ps    324.9 ps    within 319.8
   clock slew at TT            51.8 ps     51.7 ps     not run
   ==========================  ==========  ==========  ==========

R031 did not run the clocks check, since its clock tree came out of the
same rounds as R030's. The whole sign-off of this ECO is R032.
