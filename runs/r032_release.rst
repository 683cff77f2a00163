.. ======================================================================
.. r032_release.rst  Release 1.0, make signoff from a fresh checkout
.. ======================================================================

===================================
R032 Release 1.0 From a Clean Clone
===================================

Commit 1c81de0 was cloned into a new folder with an empty build folder,
and ``make signoff RUN=R032 SIGNOFF_FLAGS=--release`` ran once, in one
piece, from 17:13 to 19:32 (138 minutes 53 seconds). It built both levels from their
sources to GDS and the top through its ECO, ran the sign-off command
with its release bars on both, and ran the project's own checks. Every
step passed.

Two earlier starts of the same command stopped. The first, on commit
f4847dc, stopped at the ECO, whose hash step read the routed top before
any rule had built it (fixed in 9528155). Sign-off also refuses
``--record`` beside ``--release``, since a release compares its figures
with the record. The second, on 9528155, was stopped once R030 showed
that its ECO would fail one slew limit (fixed in 1c81de0).

1 Steps
=======

The steps ran in three stages. The table gives each step's time. The
tile's hand-off came first, then the tile's sign-off and the tile's own
checks beside the top's layout, ECO and hand-off, and last the top's
sign-off beside the checks that read both levels.

.. table:: Steps of make signoff (R032)

   ===========================  =====  ========  ===============================
   Step                         Stage  Time (s)  Threads
   ===========================  =====  ========  ===============================
   ``handoff-tile``             1      270       8
   ``signoff-tile``             2      2,847     4
   ``scan-shift-tile``          2      6
   ``ci-reset``                 2      9
   ``bench-cases``              2      1,347     4
   ``handoff-top``              2      4,137     8 (layout), 6 (ECO), 4 (views)
   ``signoff-top``              3      3,854     10
   ``flat-timing``              3      30        4
   ``flat-timing-bad-case``     3      15        4
   ``flat-timing-report``       3      3
   ``scan-shift-top``           3      51
   ``check-floorplan-final``    3      55
   ===========================  =====  ========  ===============================

2 Verdicts
==========

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.040601 ns; hold/func/FF: 0.010587 ns
   PASS  clocks       10 of 10     slew/func/TT: 39.637 ps (at most 60)
   PASS  ir           2 of 2       drop/VDD: 0.37271 % (at most 0.8); drop/VSS: 0.36443 %
   PASS  power        3 of 3       total: 14.35 mW on the run test=workload, corner TT
   PASS  mutants      2 of 2       all: 29 of 30 caught; control: 19 of 20 caught
   PASS  coverage     3 of 3       lines 100 %, branches 98.942 %
   PASS  faults       3 of 3       scan_chain_cut, accumulate_bypass_removed, stall_enable_late
   PASS  goals        1 of 1       die_area_um2: 12345 (at most 12346)
   PASS  record       15 of 15
   SIGNOFF PASS quagga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.010806 ns, u_tile6/drain_data[42] to
                                   u_gr_egress.g_slot[1].slot_word[42]
                                   hold/func/SS: 0.005098 ns; hold/func/FF: 0.005398 ns
   PASS  clocks       16 of 16     port_skew/func/SS/clk: 0.042398 ns (at most 0.05555)
                                   slew/func/TT: 51.796 ps (at most 60)
   PASS  electrical   13 of 13     slew/func/SS: 0 pins over; worst 0.2549 ns (at most 0.32)
   PASS  ir           2 of 2       drop/VDD: 1.2571 % (at most 2.2), 8.8 mV at u_tile7
                                   drop/VSS: 1.0377 % (at most 2.2), 7.26 mV at u_tile0
   PASS  power        4 of 4       total: 132.6 mW on the run test=workload, corner TT
   PASS  drc          3 of 3       the deck ran on 304 of the die's 1517 windows
   PASS  lvs          7 of 7       0 shorts, 0 of 52916 nets open
   PASS  rtl          7 of 7       registers: 4263 of 4436 proved equal to the RTL;
                                   random: 0 differences in 64 runs of 20000 cycles
   PASS  mutants      2 of 2       all: 28 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 99.713 %, branches 99.313 %
   PASS  faults       1 of 1       stall_read_lost caught by bench:run/test=stalls
   PASS  frozen       5 of 5
   PASS  levels       1 of 1       build/signoff/quagga_tile/report.json says PASS
   PASS  goals        3 of 3       die_area_um2 148142 (148141 to 148143); 500 triples/kcycle
   PASS  record       16 of 16
   SIGNOFF PASS quagga_abw_eco: 32 passed; not applicable: antenna, rebuilt

The tile's figures equal those of R028 to the last digit, and the top's
slack, clock and electrical figures equal those of R031, so the build
repeats from a clean folder. Against R029 the top gains 0.5 ps of setup
and 0.1 ps of hold at FF and loses 0.8 ps of hold at SS. The worst slew
at SS fell from 260.1 to 254.9 ps. The mutants' survivors at the top are
2 and 16, which ``make mutant-proofs`` proves equivalent at the ports
(R027 to R029 Sign-off of Both Levels, section 4). The tile's survivor
17 is proved there too, and sign-off proved one more mutant equivalent
at each level by itself.

3 Project checks
================

Flat timing of both levels passes at both corners on the final
netlists. The stall and broadcast report, ``doc/flat_timing_report.rst``,
was written by this run and gives every tile.

.. table:: Flat timing of both levels (R032)

   ===============================  ==================  ==================
   Figure                           SS                  FF
   ===============================  ==================  ==================
   setup, register to register      +20.1 ps            +456.4 ps
   hold, register to register       +3.7 ps             +6.4 ps
   stall to clock-gate enables      +220.6 ps setup     +104.9 ps hold
                                    (u_tile4)           (u_tile2)
   broadcast                        +87.1 ps setup      +82.7 ps hold
                                    (u_tile4)           (u_tile2)
   insertion, port to flops         474.4 to 562.8 ps   292.2 to 361.3 ps
   spread over all flops            88.5 ps             69.1 ps
   ===============================  ==================  ==================

The scan shift passes through the 6 chains of the tile and all 64 of
the block, and each bad case fails. The four-state reset check passes
and its bad cases fail. All 27 directed fault cases are caught. The
floorplan check passes on the top's final DEF. The tile's floorplan
check on its final DEF and both levels' bad cases are not steps of
``make signoff`` at 1c81de0; they were run on this build after it and
pass, and the bad cases fail.

Both hand-off folders were built and read back. The top's LEF has 1,326
signal pins and VDD and VSS on M9, and its Liberty views 1,326 ports
and the clocks ``clk`` and ``pclk``. The tile's has 445 pins with its
supplies on M6. ``make views-compare``, run on this build after the
run, gives the top's Liberty model at SS against the routed top at its
ports.

.. table:: Liberty model against the routed top at SS (R032)

   ======================  =====  ==========  ==============================
   Figure                  Ports  Mean (ps)   Largest (ps), port
   ======================  =====  ==========  ==============================
   input setup arrival     899    -0.4        -4.2, ``ql_data[217]``
   input hold arrival      899    -0.3        -3.9, ``ql_data[383]``
   output delay, latest    423    +1.1        +1.7, ``gr_data[112]``
   output delay, earliest  423    +0.3        +0.6, ``gr_data[199]``
   ======================  =====  ==========  ==============================

4 What remains
==============

At a release the sign-off command counts the block's bench alone for
mutants. The tile's control mutant 102, which makes every write to
bank 1 also load that bank's dV accumulators, survives there, since no
block run lands a key or value word of an odd row between the last dV
update of the row two before and its drain. The tile's own bench
catches it at every other run. A held-back key row in
``test=block_change`` and the fault case ``bench_dv_load_any_kind``
follow the release.

The ECO's hold at SS, +5.1 ps at sign-off and +3.7 ps in flat timing,
is not repaired to a margin of its own. The tile's floorplan check on
its final DEF and the floorplan bad cases of both levels are to become
steps of ``make signoff``.
