.. ======================================================================
.. r013_top_signoff.rst  First whole sign-off of the top
.. ======================================================================

==============================
R013 Top Sign-off
==============================

The sign-off command ran in full, both modes and all corners, with
``signoff/quagga_abw_eco.toml`` on the ECO's top of R012 (E6, commit
aafb782) and the routed tile's views, eight cores. The layout's own
closure used the views of the tile after its tree, so slack here is the
first reading of that layout on the routed tile's views. The top's GDS
of this run holds the tiles as their LEF only.

.. code-block:: text

   PASS  placement    4 of 4      PASS  lvs          7 of 7
   PASS  equiv        6 of 6      PASS  routing      6 of 6
   PASS  frozen       6 of 6      PASS  power        4 of 4
   PASS  coverage     3 of 3      PASS  bench        16 of 16
   PASS  rtl          7 of 7      PASS  constrained  19 of 19
   PASS  sdc          21 of 21    PASS  exceptions   3 of 3
   FAIL  structure    unread_input: paddr[0], paddr[1]
   FAIL  crossings    121 crossings with no [[crossing]] entry
   OPEN  electrical   slew/func/SS: 2 pins over; worst load_slew16675/A 0.3926 ns
   FAIL  slack        setup/func/SS: -0.019058 ns, scan_en to u_tile7/scan_en
   FAIL  gatesim      0 of 24: quagga_tile.sv:244 key_value_load_into_idle_bank
   FAIL  ir           drop/VDD: 2.3111 % (at most 2.2), 16.2 mV at u_tile7
   FAIL  clocks       port_skew/func/SS/clk: 0.072257 ns (at most 0.05555)
                      slew/func/TT: 76.421 ps (at most 60), 34 of 4364 pins

Three of the failures were in the project's configuration or RTL checks
and are mended since, without a change to the layout:

- ``structure``: ``paddr[1:0]`` are not decoded, as the interface says;
  they are now listed under [[allow]].
- ``crossings``: the configuration handshake's crossings had no entries.
  With the synchronized flags and the qualified set and status word
  listed, ``--only crossings`` on the same layout passes (5 of 5).
- ``gatesim``: with the top as a netlist, the tiles run as RTL, and their
  assertions judged them from random starts before the top's reset
  pipeline had reached them. They now wait for four cycles of reset
  (commit fed8fc3), and the gate-level runs then pass, 24 of 24.

The rest are open and stand in ``signoff/pending``:

- ``slack``: on the routed tile's views, ``scan_en`` to ``u_tile7``
  misses by 19.1 ps, where the ECO read +14.5 ps on the tree views.
  That path is the one that E3 of R012 split and lost.
- ``electrical``: 2 slew pins on long nets to tile row 1.
- ``clocks``: four port registers of the gradient egress are clocked
  72 ps after the mean, against 55.6 ps, and 34 landing registers behind
  one wide clock gate see a clock slew of 76 ps at TT, against 60 ps.
- ``ir``: 2.31% on VDD at ``u_tile7`` in the north-east corner, against
  the top's share of 2.2%, with the 42 bumps of ``scripts/bump_points.py``
  and each tile at its own 12.83 mW. VSS passes.

The deck and the mutants passed late in the run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2374 s
   PASS  drc          3 of 3 items passed, 2638 s
   SIGNOFF FAIL quagga_abw_eco (not signed off): 22 passed; failed: gatesim,
         structure, crossings, ir, slack, clocks, record; open: electrical

The deck ran on 280 of the die's 1,400 windows with the tiles and the
SRAM as their LEF, and its 161,911 markers lie in 15 rules that stock
blocks break as well. The run was made without ``--record``, so the
record check has no row of the top.

After the tiles' assertions were mended, ``--only gatesim`` on the same
layout passed all 24 runs, from three random starts and from all ones.
