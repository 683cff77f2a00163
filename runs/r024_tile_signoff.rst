.. ======================================================================
.. r024_tile_signoff.rst  Sixteen-lane tile signed off
.. ======================================================================

==============================
R024 Tile Sign-off Pass
==============================

The sign-off command ran in full, with ``--record``, on the routed tile
of R022 (RTL of commit 2c583bf, layout settings of e6fcc41, bench and
tile bench of fba0496). It ended SIGNOFF PASS with 27 checks passed and
frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 518 s
   PASS  clocks       10 of 10 items passed, 1346 s
   PASS  power        3 of 3 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 1959 s
   PASS  mutants      2 of 2 items passed, 2082 s
   figures: bench_triples_per_kcycle=500 synth_cells=24423 die_area_um2=12345
            power_mw=14.352 setup_slack_ns=0.040601 hold_slack_ns=0.010587
   SIGNOFF PASS quagga_tile: 27 passed

.. table:: Tile sign-off figures, eight lanes (R007) and sixteen (R024)

   =================================  ==============  ==============
   Figure                             R007            R024
   =================================  ==============  ==============
   cells after synthesis              20,275          24,423
   die                                11,253 um2      12,345 um2
   setup slack, SS                    +36.2 ps        +40.6 ps
   hold slack, FF                     +9.1 ps         +10.6 ps
   port-register skew, SS             n/a             11.1 ps (55.6)
   clock slew at the flops, TT        n/a             39.6 ps (60)
   power, workload at TT              12.83 mW        14.35 mW
   static IR drop, VDD / VSS          0.31%           0.37% / 0.36% (0.8)
   coverage, lines / branches         99.5 / 98.1%    100 / 98.9%
   mutants, all / control             29 / 19         29 / 20
   bench throughput                   250             500
   =================================  ==============  ==============

The power rises by 12%, not twice, because the workload now spends part
of its run on dense rows after the figure's rows, and because the SRAM's
4 mW is its Liberty's alone. The tile bench of ``tests/quagga_tile_tb.sv``
counts toward coverage and mutants; the design's own bench alone reaches
100% of lines, 98.9% of branches, 29 of 30 mutants of the whole draw and
19 of 20 of the control draw, which is what binds at a release.

Notes of the run that bear on the figures: paths that touch the SRAM are
estimates, since its timing view is typical only, and its power is what
its Liberty gives. The deck ran on 36 of the die's 140 windows, and its
14,011 markers lie in 10 rules that stock blocks break as well, which the
command does not judge. The RTL comparison rests on 20,000 random cycles
for 386 of 12,055 compare points, in the accumulate adders' sum stages,
rather than on a proof.

One survivor remains in the whole draw: the low bit of the lane's
high-underflow constant (``quagga_tile_lane.sv``, ``exponent_high <=
11'sd0``). It survived with eight lanes as well (R007, R019), and no
bench check has been found that catches it. It stays an open weakness
of the bench. The accumulate enable's stall term (survivor 104 of
R007) is now caught by the tile bench and by ``test=random,seed=1``.
