.. ======================================================================
.. r035_release.rst  Release 1.1, make signoff from a fresh checkout
.. ======================================================================

===================================
R035 Release 1.1 From a Clean Clone
===================================

Commit 6725d9b was cloned into a new folder with an empty build folder
and an empty HOME, and ``make signoff RUN=R035 SIGNOFF_FLAGS=--release``
ran once, in one piece, from 01:54 to 04:18 (143 minutes 51 seconds). It built
the tile and the top of release 1.0 from their sources to GDS, the top
through its timing ECO, then the window ECO of release 1.1 on that
top's final database, ran the sign-off command with its release bars on
the tile and on the top of release 1.1, and ran the project's own
checks. Every step passed.

Two earlier starts of the same command on the same commit stopped. The
first was cut off when its machine stopped, after the tile's sign-off
had passed. The second, on a new machine, ran from a clone in a folder
where the sign-off command found no copy of the locked limits, so its
``lock`` check read not applicable; it was stopped after 57 minutes and
started again from a clone where the copies are found. Both levels of
R035 compared the locked limits and passed ``lock``.

1 Steps
=======

The steps ran in three stages. The table gives each step's time. The
tile's hand-off came first, then the tile's sign-off and its own checks
beside the top's layout, timing ECO and hand-off of both releases, and
last the sign-off of the top of release 1.1 beside the checks that read
both levels.

.. table:: Steps of make signoff (R035)

   =================================  =====  ========  =========================
   Step                               Stage  Time (s)  Threads
   =================================  =====  ========  =========================
   ``handoff-tile``                   1      194       8
   ``signoff-tile``                   2      2,679     4
   ``scan-shift-tile``                2      5
   ``ci-reset``                       2      10
   ``bench-cases``                    2      1,587     4
   ``handoff-top``                    2      3,986     8 (layout), 6 (ECO),
                                                       4 (views)
   ``handoff-window``                 2      674       8 (ECO), 4 (views)
   ``signoff-window``                 3      3,777     10
   ``flat-timing-window``             3      36        4
   ``flat-timing-window-bad-case``    3      16        4
   ``flat-timing-report-window``      3      2
   ``scan-shift-window``              3      54
   ``check-floorplan-window``         3      67
   ``check-floorplan-tile-final``     3      42
   ``check-floorplan-bad-case``       3      2
   ``check-floorplan-top-bad-case``   3      1
   ``views-compare-window``           3      29        4
   ``window-reset-check``             3      19
   ``window-bench-cases``             3      1,773     4
   =================================  =====  ========  =========================

The CI of commit aa53c79, whose build inputs equal 6725d9b's, ran from a
fresh clone with an empty HOME beside stages 2 and 3 and passed its 10
steps in 13 minutes 10 seconds (ci-mutants-top, the longest, 782 s).

2 Verdicts
==========

The tile, release 1.0's, built again:

.. code-block:: text

   PASS  lock         2 of 2       0 of 2 locked files are missing or changed
   PASS  slack        36 of 36     setup/func/SS: 0.040601 ns; hold/func/FF: 0.010587 ns
   PASS  clocks       10 of 10     slew/func/TT: 39.637 ps (at most 60)
   PASS  ir           2 of 2       drop/VDD: 0.37271 % (at most 0.8); drop/VSS: 0.36443 %
   PASS  power        3 of 3       total: 14.35 mW on the run test=workload, corner TT
   PASS  rtl          7 of 7       registers: 3511 of 3897 proved equal to the RTL;
                                   random: 0 differences in 64 runs of 20000 cycles
   PASS  mutants      2 of 2       all: 29 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 100 %, branches 98.942 %
   PASS  faults       3 of 3       scan_chain_cut, accumulate_bypass_removed, stall_enable_late
   PASS  drc          3 of 3       the deck ran on 36 of the die's 140 windows
   PASS  goals        1 of 1       die_area_um2: 12345 (at most 12346)
   PASS  record       15 of 15
   SIGNOFF PASS quagga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top of release 1.1, after the timing ECO and the window ECO:

.. code-block:: text

   PASS  lock         1 of 1       0 of 2 locked files are missing or changed
   PASS  slack        36 of 36     setup/func/SS: 0.010788 ns, u_tile6/drain_data[42] to
                                   u_gr_egress.g_slot[1].slot_word[42]
                                   hold/func/SS: 0.006749 ns; hold/func/FF: 0.000483 ns,
                                   u_compute.u_scheduler.active_mask_en to
                                   u_compute.u_scheduler.record_mask[1]
   PASS  clocks       16 of 16     port_skew/func/FF/clk: 0.042345 ns (at most 0.05555)
   PASS  electrical   13 of 13     slew/func/SS: 0 pins over; worst 0.2545 ns (at most 0.32)
   PASS  ir           2 of 2       drop/VDD: 1.2571 % (at most 2.2), 8.8 mV at u_tile7
                                   drop/VSS: 1.0377 % (at most 2.2), 7.26 mV at u_tile0
   PASS  power        4 of 4       total: 132.5 mW on the run test=workload, corner TT
   PASS  drc          3 of 3       the deck ran on 304 of the die's 1517 windows
   PASS  lvs          7 of 7       0 shorts, 0 of 53151 nets open
   PASS  rtl          7 of 7       registers: 4311 of 4484 proved equal to the RTL;
                                   random: 0 differences in 64 runs of 20000 cycles
   PASS  equiv        6 of 6       registers: 4484 of 4484 proved equal to the synthesised netlist
   PASS  mutants      2 of 2       all: 28 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 99.715 %, branches 99.317 %
   PASS  faults       2 of 2       window_off_by_one, stall_read_lost caught by bench:run/test=stalls
   PASS  frozen       4 of 4       ports, pins, pin_order, outline: 0 changes
   PASS  levels       1 of 1       build/signoff/quagga_tile/report.json says PASS
   PASS  goals        6 of 6       cells_added 403 (at most 560), cells_removed 185 (at most 460),
                                   cells_moved 5 (at most 150); 500 triples/kcycle
   PASS  record       17 of 17
   SIGNOFF PASS quagga_abw_window: 32 passed; not applicable: antenna, rebuilt

The tile's figures equal those of R032 to the last digit, except the
control mutants: 102, which survived R032, is now caught by the key rows
of ``test=block_change`` that are held back into the drain of the row
two before. The top's figures equal those of R034 to the last digit,
so the window ECO repeats from a clean folder. At both levels the
``record`` check compared the figures with ``runs/signoff.csv`` and
passed, so that file stands unchanged. The mutants'
survivors at the top are 2 and 16, as in R032, which ``make
mutant-proofs`` proves equivalent at the ports.

3 Project checks
================

Flat timing of both levels passes at both corners on the final
netlists of release 1.1. The stall and broadcast report,
``doc/flat_timing_report.rst``, was written by this run and gives every
tile.

.. table:: Flat timing of both levels, release 1.1 (R035)

   ===============================  ==================  ==================
   Figure                           SS                  FF
   ===============================  ==================  ==================
   setup, register to register      +20.2 ps            +454.3 ps
   hold, register to register       +5.4 ps             +6.1 ps
   stall to clock-gate enables      +220.6 ps setup     +104.8 ps hold
                                    (u_tile4)           (u_tile2)
   broadcast                        +87.1 ps setup      +82.8 ps hold
                                    (u_tile4)           (u_tile2)
   insertion, port to flops         474.5 to 563.1 ps   292.3 to 361.4 ps
   spread over all flops            88.5 ps             69.1 ps
   ===============================  ==================  ==================

The flat-timing bad case fails (17 items). The scan shift passes through
the 6 chains of the tile and all 64 of the top of release 1.1: 15 chains
of 285 or 286 ``clk`` flops and one of 203 ``pclk`` flops, 4,484 of
4,484 flops on chains. Each bad case fails. The floorplan check passes
on the final DEF of the top of release 1.1 and on the tile's, and both
levels' bad cases fail. The four-state reset checks of both releases
pass and their bad cases fail. The directed fault cases are caught: 29
of 29 on the sources of release 1.0 (``make bench-cases``) and 30 of 30
on the patched copy (``make window-bench-cases``).

Both hand-off folders of release 1.1 were built and read back (VIEWS
CHECK PASS). The top's LEF has 1,326 signal pins and VDD and VSS on M9,
and its Liberty views at SS, TT and FF 1,326 ports and the clocks
``clk`` and ``pclk``. ``scripts/lef_pins_compare.py`` gave LEF PINS
PASS: 1,328 pins with 1,401 shapes equal to the released abstract.
``make views-compare-window`` gives the top's Liberty model against the
routed top at its ports, at both corners.

.. table:: Liberty model against the routed top of release 1.1 (R035)

   ======================  =====  ====================  ====================
   Figure                  Ports  SS mean, largest      FF mean, largest
                                  (ps)                  (ps)
   ======================  =====  ====================  ====================
   input setup arrival     899    -0.4, -4.2            -0.3, -3.9
                                  ``ql_data[217]``      ``scan_in[58]``
   input hold arrival      899    -0.3, -3.9            -0.2, -3.7
                                  ``ql_data[383]``      ``ql_data[383]``
   output delay, latest    423    +1.1, +1.7            +1.3, +1.7
                                  ``gr_data[112]``      ``scan_out[51]``
   output delay, earliest  423    +0.3, +0.6            +0.7, +0.9
                                  ``gr_data[199]``      ``gr_data[190]``
   ======================  =====  ====================  ====================

4 What remains
==============

Hold at FF at the top of release 1.1 is +0.5 ps at sign-off, on the
path from ``active_mask_en`` through two of the window's gates into
``record_mask[1]``; the ECO's hold margin of 5 ps went to the
difference between its own timer's extraction and sign-off's
(R033 and R034 Window Mask ECO, section 7). The deck of the sign-off
command ran on a share of the windows at both levels, as it draws them.

5 Release 1.0's configuration (R036)
====================================

After R035, ``make signoff-top SIGNOFF_FLAGS=--release`` ran on the same
build, with nothing rebuilt, and signed off the top of release 1.0
(after its timing ECO) with its own configuration,
``signoff/quagga_abw_eco.toml``, in 59 minutes on 10 threads. It gives
the figures of R032, so that configuration stays and still builds.

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.010806 ns; hold/func/SS: 0.005098 ns;
                                   hold/func/FF: 0.005398 ns
   PASS  mutants      2 of 2       all: 28 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 99.713 %, branches 99.313 %
   PASS  faults       1 of 1       stall_read_lost caught by bench:run/test=stalls
   PASS  drc          3 of 3       ran 258 rules
   PASS  record       16 of 16
   SIGNOFF PASS quagga_abw_eco: 32 passed; not applicable: antenna, rebuilt
