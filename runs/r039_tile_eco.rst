.. ======================================================================
.. r039_tile_eco.rst  Release 1.2 tile, ECO on the routed 1.0 tile
.. ======================================================================

=======================================
R039 Release 1.2 Tile, Signed Off
=======================================

The tile of release 1.2 is an ECO on the final database of the routed
1.0 tile (``flow/tile_lp/sram_gate_eco.tcl``, ``make final-tile-lp``).
It gates the SRAM's clock as the patched RTL does, then swaps cells to
RVT where slack allows, and keeps the pins, the scan chains, the clock
tree and the boundary of the 1.0 tile as they are routed. Sign-off
(``signoff/quagga_tile_lp.toml``, its own folder) passed every check
and every goal of the 1.2 tile, with ``--record``. The run used the
sources of commit 62b67ad.

1 Result
========

The table gives the goals of the 1.2 tile against R035's 1.0 tile.

.. table:: Tile goals (R039 against R035)

   ==================  ==========  ===========  ===========
   Figure              Goal        1.0 (R035)   1.2 (R039)
   ==================  ==========  ===========  ===========
   power, TT           13.20 mW    14.35 mW     13.09 mW
   setup slack, SS     +10 ps      +40.6 ps     +16.7 ps
   hold slack          +10 ps      +10.6 ps     +10.7 ps
   SLVT share          32%         6.4%         4.7%
   IR drop, VDD        0.8%        0.37%        0.37%
   ==================  ==========  ===========  ===========

Mutants caught 29 of 30 and 20 of 20 of the control set, coverage was
100% of lines and 98.9% of branches of the patched RTL, and the four
faults were caught, among them ``sram_gate_read_only`` (the gate opened
by reads alone), which the workload run failed. ``frozen`` found no
change of ports, pins, pin order or outline against the 1.0 tile. The
``rtl`` check proved 3,513 of 3,898 registers' next states and ran 64
random runs of 20,000 cycles with no difference, as in R035 (3,511 of
3,897). A sign-off run before this one (same ECO, the gate in the clock
buffer's place) failed the hold goal at +9.9 ps, section 3.

2 Where the power went
======================

Power fell by 1.26 mW. The SRAM's Liberty power fell by 1.04 mW, since
its clock pin now toggles only in the 57% of cycles that read or write.
Threshold swaps took 0.10 mW from the registers and 0.12 mW from the
logic. The clock tree is the 1.0 tile's and stays at 0.93 mW.

.. table:: Tile power by group (mW, TT, workload)

   ===============  ==========  ==========  =======
   Group            1.0 (R035)  1.2 (R039)  Change
   ===============  ==========  ==========  =======
   clock tree       0.942       0.927       -0.015
   clock gates      0.059       0.067       +0.008
   registers        2.616       2.512       -0.104
   combinational    4.138       4.021       -0.117
   SRAM, Liberty    2.597       1.560       -1.037
   SRAM, stated     4.000       4.000       0
   total            14.352      13.088      -1.264
   ===============  ==========  ==========  =======

3 The ECO
=========

The RTL patch (``eco/tile_power_rtl.patch``) puts a clock gate in the
SRAM wrapper, enabled by the SRAM's chip enable, with ``scan_en`` as its
test enable. The ECO adds the same gate, named as in the RTL
(``u_sram.u_ram_gate.u_icg``), between the SRAM's own clock buffer and
its clock pin, and routes the four nets it touches, with no router
violations.

The first placement of the gate took the buffer's place. The gate's
clock pin loads the upper tree 1.1 fF more than the buffer's input,
which moved the clock at every register 1 to 2 ps later, and the tile's
hold went from +10.6 to +9.9 ps at FF on ``bc_p[15]``, whose input has
a hold budget of 0 ps. Behind the buffer the upper tree sees the same
load as in 1.0: the registers' clock arrival moved by less than 0.2 ps,
and the SRAM's clock comes 42 ps later at SS and 22 ps later at FF,
which leaves its inputs 12.4 ps of hold at FF in the flow's timing.

The threshold swaps (``flow/tile_lp/threshold_recovery.tcl``) take
cells one at a time in order of slack, on the flow's extraction, and
keep a swap while every path through the cell keeps 10 ps of setup at
SS and 10 ps of hold. The boundary (port registers, pin buffers and the
cells between), the clock tree and the registers on the
boundary registers' clock leaves are left out. 8,584 cells became RVT
and 2,979 were taken back. The flow's setup went from +32.8 to +8.3 ps,
which sign-off read as +16.7 ps.

.. table:: ECO rounds, the flow's timing (eco_figures.rpt)

   =========  ========  =======  =======
   Round      Setup SS  Hold SS  Hold FF
   =========  ========  =======  =======
   start      +32.5     +34.2    +10.8
   gate       +32.8     +34.2    +10.8
   threshold  +10.0     +37.1    +12.4
   final      +8.3      +37.1    +12.4
   =========  ========  =======  =======

4 Against the 1.0 tile
======================

``make insertion-tile-lp`` compares the clock arrival at the tile's
registers with the 1.0 tile's, within 5 ps (design review RC-1). It
passed: mean 223.57 against 223.75 ps at SS and 146.45 against 146.61
ps at FF, minimum and maximum within 0.2 ps. ``make arcs-tile-lp``
compares the views arc by arc at slews of 40 ps and a load of 5 fF.
Of 1,539 moved values at SS, 16 cost the top, and 17 of 1,220 at FF:

- ``scan_out[0]`` to ``scan_out[5]`` clock-to-output, up to +14.9 ps at
  SS: the chains' last flops became RVT. These arcs are timed only in
  shift mode, at 10 ns.
- ``scan_en`` setup, +11.4 ps at SS, timed only in shift mode.
- ``stall`` hold, +11.5 ps at FF: the stall reaches the SRAM gate's
  enable, whose clock comes 22 ps later. The stall's hold at the top has
  more than 80 ps (R035, flat timing).
- ``clk`` minimum period, +24.2 ps at SS, from the tile's own setup
  slack; the minimum period is 954 ps.

No drain, part or broadcast arc costs the top by more than 0.5 ps at
the operating point. ``lef_pins.rpt`` found the LEF's 447 pins with 495
shapes equal to the 1.0 tile's, and the views check passed.

5 Sign-off report
=================

The check lines and the verdict of the run, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  frozen       4 of 4 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  corners      11 of 11 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  routing      6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 634 s
   PASS  clocks       10 of 10 items passed, 635 s
   PASS  constrained  19 of 19 items passed, 635 s
   PASS  sdc          20 of 20 items passed, 636 s
   PASS  rtl          7 of 7 items passed, 658 s
   PASS  bench        15 of 15 items passed, 863 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  power        3 of 3 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1118 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 226 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_tile_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
