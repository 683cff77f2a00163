.. ======================================================================
.. r040_power_eco.rst  Release 1.2 top, power ECO on the routed 1.1 top
.. ======================================================================

=====================================
R040 Release 1.2 Top, Signed Off
=====================================

The top of release 1.2 is a power ECO on the final database of the 1.1
top, after its window ECO (``flow/top/power_eco.tcl`` and
``power_procs.tcl``, ``make power-eco``), with the views of the 1.2 tile
of R039. Sign-off (``signoff/quagga_abw_lp.toml``, its own folder)
passed every check and every goal with ``--record``:

.. code-block:: text

   SIGNOFF PASS quagga_abw_lp: 31 passed; not applicable: antenna, rebuilt, record

The layout was made from the sources of commit 897af89 on a build
folder that ``make -j2 handoff-window handoff-tile-lp`` had filled from
empty on this machine, and sign-off ran on commit 38d0a98, which adds
only the goals of section 5 to the configuration. The tile's own
sign-off was run again on the same build first: SIGNOFF PASS
quagga_tile_lp with the figures of R039 (13.088 mW, setup +16.65 ps,
hold +10.69 ps), and the top reads each tile's power from that run's
report. The project's checks of section 7 ran on commit fd170ae, which
changes one bad case of the reset check and one make prerequisite.
This is not the release run of 1.2: one ``make signoff`` from a fresh
clone has not run.

1 Result
========

The table gives the goals of the 1.2 top against R035's 1.1 top.

.. table:: Top goals (R040 against R035)

   ========================  ==========  ===========  ===========
   Figure                    Goal        1.1 (R035)   1.2 (R040)
   ========================  ==========  ===========  ===========
   power, TT, workload       121.9 mW    132.5 mW     120.81 mW
   top's own share           14.8 mW     16.23 mW     14.61 mW
   setup slack, SS           +10 ps      +10.8 ps     +16.9 ps
   hold slack, SS and FF     +5 ps       +0.5 ps      +7.8 ps (FF)
   cells removed             8,809                    6,370
   cells added               470                      327
   cells moved               940                      449
   IR drop, VDD                          1.26%        1.15%
   ========================  ==========  ===========  ===========

The total counts each tile at the 13.088 mW of the 1.2 tile's sign-off
(8 x 13.088 = 104.70 mW) and the 256x64 SRAM at its stated 1.5 mW;
``make power-share`` (``scripts/power_breakdown.py``) takes both from
the reports and finds the top's own share at 14.606 mW. Of the total's
11.7 mW fall, 10.1 mW come from the tiles and 1.62 mW from the top.
Hold at SS is +19.8 ps. IR drop is 1.15% on VDD (at ``u_tile7``) and
0.95% on VSS (at ``u_tile0``), against 2.2%. ``frozen`` found the ports,
pins, pin order and outline of the 1.1 top unchanged. The bench, the
RTL comparison and equivalence ran on 1.1's patched top RTL with the
1.2 tile's patched RTL. Coverage is 99.7% of lines and 99.3% of
branches, and mutants were caught 28 of 30 and 20 of 20 of the control
set, as in R035. The two survivors, a constant bit of
``quagga_fadd.sv`` line 70 and the enable of the softmax's exponent
input gate (``quagga_softmax.sv`` line 98), lie in files that the 1.2
patch does not change, and are the two top mutants that ``make
mutant-proofs`` proves equivalent at the ports (R028, R029; not run
again here). The RTL comparison proved the next states of 4,321 of the
4,484 registers, and 64 random runs of 20,000 cycles found no
difference.

2 Where the power went
======================

The table splits the top's own power by group. R035's figures are
those of R037.

.. table:: Top power by group (mW, TT, workload)

   ===============  ==========  ==========  =======
   Group            1.1 (R035)  1.2 (R040)  Change
   ===============  ==========  ==========  =======
   clock tree       1.883       1.877       -0.006
   clock gates      0.120       0.120       0
   registers        2.406       2.385       -0.021
   combinational    9.269       7.655       -1.614
   SRAM, Liberty    2.568       2.568       0
   total            16.246      14.606      -1.640
   ===============  ==========  ==========  =======

(R037 gives the own share as 16.23 mW, the total less the tiles and the
stated SRAM; the rows above add to 16.25 by rounding of R037's table.)

By the units of R037, the buffers that the flow added for slew and wire
length went from 3.01 to 2.57 mW, those of setup repair from 2.27 to
1.89 mW, and hold buffers from 0.90 to 0.19 mW. The compute unit's own
logic went from 4.72 to 4.61 mW. The ECO's own cells of both releases
(the window's gates, and the slew and hold buffers of the ECOs) draw
0.25 mW. The clock root (0.91 mW), the pin buffers (0.30 mW), the
ingress and write bus units and the SRAM are as they were: the clock
tree, registers, clock gates, macros and port cells are left out of
the ECO. The remaining share is led by the compute unit (4.61 mW), the
SRAM (2.57 mW, whose clock runs every cycle; gating it is an RTL change
of the top, which release 1.2 does not make) and the repair buffers.

3 The ECO
=========

The ECO reads the 1.1 top's final database and constraints, swaps in the
1.2 tile's views and times both corners on a fresh extraction. It
leaves alone 6,741 cells: 4,551 registers and clock gates, 1,323 cells
on port nets, 345 clock tree cells, 9 macros, 367 cells of the scan
enable tree and 146 cells of the window compare into ``record_mask[1]``,
the end of 1.1's tightest hold. Then, each batch placed and routed
before the next reads its slack:

1. Hold buffers out: each of the 8,712 hold buffers that are not left
   alone goes, most hold slack first, where the worst early path
   through it keeps 16 ps at SS and FF without the buffer's delay, and
   is put back where its driver then falls under 25 ps of setup or
   over 200 ps of slew. 6,370 went, 2,307 were needed and 35 were put
   back.
2. The flow's buffers (load_slew, rebuffer, wire, max_length): each cell
   with 25 ps of setup takes the first cell of its function with no
   more drive, no lower threshold and no greater width, RVT and the
   smallest first, that keeps 25 ps of setup at its output and at the
   outputs of the gates it drives, 150 ps of slew at its output and
   240 ps at its loads. 7,366 of 9,427 changed.
3. Logic and the remaining buffers by the same rule: 8,149 of 15,435
   changed. Hold repair then takes the ends under 12 ps back to 12 ps.
4. Rounds of setup sizing at +20 ps, slew splitting at 25% under the
   320 ps limit, and hold repair at +12 ps, each routed, until a round
   finds nothing or five have run.

A threshold swap that keeps the cell's place counts as unchanged and is
not routed again, since the kit's three thresholds share each cell's
outline and pins. The table gives the ECO's own timing after each step
(``eco_figures.rpt``). It reads setup on a fresh extraction after each
route, and the routes moved setup by up to 40 ps, which the rounds
took back.

.. table:: ECO steps, the ECO's timing (ps)

   ===============  ========  =======  =======  ======
   Step             Setup SS  Hold SS  Hold FF  Cells
   ===============  ========  =======  =======  ======
   start            +20.2     +5.4     +6.1     53,459
   hold buffers     +21.9     +5.3     +6.4     47,089
   flow's buffers   +8.7      -0.4     +5.3     47,089
   logic and hold   +8.7      +13.9    +12.0    47,213
   routed           -31.5     +14.1    +10.5    47,213
   round 1          +11.7     +18.2    +8.1     47,343
   round 2          +10.5     +19.7    +12.1    47,395
   round 3          +16.2     +19.6    +12.1    47,412
   rounds 4 and 5   +17.8     +19.7    +12.1    47,416
   final, filled    +17.4     +19.7    +12.1    47,416
   ===============  ========  =======  =======  ======

Cells count without fillers: the start's 53,459 are the 47,089 left
after step 1 and the 6,370 hold buffers that went. The ECO's timer read
setup 0.5 ps above sign-off
(+17.4 against +16.9) and hold at FF 4.3 ps above it (+12.1 against
+7.8), against 9.4 and 5.6 ps on release 1.1 (R035).

In all, 7,650 cells changed threshold alone, 6,977 changed size, 6,370
hold buffers went and 327 cells came in (158
slew buffers and 169 hold buffers), by ``power_changes.rpt``.

4 How the ECO came to its form
==============================

The ECO came to its form over three runs, the last two on this build,
each judged by sign-off's checks where it routed.

- All changes routed at once (commit 66a5a90, a session before this
  run): the wires of 14,758 nets were taken up together, and the router
  left 741 violations after ten rounds, 590 of them where the compute
  unit's region is densest, near x = 150 to 200 um, y = 50 to 100 um.
  The run stopped.
- Three batches, with the router's mending pass where a batch leaves
  markers (commit 943a213). A first try stopped at legalisation: six
  resized buffers, wider than the cells they replaced, overlapped
  locked neighbours, so resizing keeps to cells no wider. In the run
  that followed, the buffers' batch left 537 markers after 20 minutes,
  the mending pass 486 and a second route none. The routed result gave
  120.69 mW, setup
  +11.9 ps and hold +7.2 ps, but failed ``electrical``: sign-off read
  333 ps at ``load_slew14799/A`` and 323 ps at ``eco_slew73316/A``
  (limit 320), where the ECO's timer read 269 and 248 ps. Both pins end
  nets of 155 um on M7 over a tile. The first net's driver had gone
  from BUFx12f to BUFx3. The ECO had kept 15% of the limit in hand.
- R040 (commit 897af89): the slew rounds keep 25% in hand at every pin,
  and recovery keeps the loads of a changed cell under that limit.
  Sign-off passed.

5 Bounds on the changes
=======================

The configuration bounds what the ECO may change against the 1.1 top,
from what the ECO does:

- cells_removed at most 8,809: the ECO removes only hold buffers, and
  the 1.1 top has 8,809 (R037); 6,370 went.
- cells_added at most 470: the ECO adds only hold and slew buffers, and
  1% of the 47,089 cells left once the hold buffers are out bounds them;
  327 came.
- cells_moved at most 940: the legaliser moves only cells that the ECO
  added or resized, with every other cell locked, and 2% of the 47,089
  bounds them; 449 moved, most of them drivers that the slew rounds
  made stronger and wider.

6 Paths that bind
=================

- Setup at SS, +16.9 ps: from ``u_tile5``'s drain output to
  ``u_gr_egress.g_slot[2].slot_word[17]``, a top path through the write
  bus to the result egress.
- Hold at FF, +7.8 ps: ``u_compute.u_scheduler.cmd_valid`` to
  ``record_valid[14]``, inside the scheduler.
- Hold at SS, +19.8 ps: ``u_compute.u_reduce.landed[55]`` into the
  first adder level of the reduction tree.

The flat timing of both levels (``make flat-timing-power``, the 1.2
tile's netlist and SPEF in each of the eight places) passed at SS and
FF with hold of +19.7 ps at SS and +12.1 ps at FF, register to
register. Its worst setup at SS is +0.7 ps, inside ``u_tile5``'s
accumulator (``g_adder[7].u_fadd.stage_sum[24]`` to ``adder_a[244]``),
where the 1.2 tile's own sign-off reads +16.65 ps: flat, the path's
launch clock arrives 33.6 ps after its capture clock once the common
path is taken off. The stall reaches the tiles' gate enables with
+32.0 ps at SS (``u_tile4``, +220.6 ps in R035) and the broadcast with
+21.5 ps (``u_tile4``, +87.1 ps), both spent by recovery in the top's
part of those paths. Insertion runs from 474.7 to 562.8 ps at SS (limit
595) and the spread over all flops is 88.0 ps at SS and 73.6 ps at FF
(limit 100). ``doc/flat_timing_report.rst`` is generated from these
reports.

7 Checks of the hand-off
========================

.. table:: Project checks on the R040 build

   ===============================================  ===========================================
   Check                                            State
   ===============================================  ===========================================
   hand-off views (``make handoff-power``)          LEF and Liberty read back, pass; 1,328
                                                    LEF pins with 1,401 shapes equal release
                                                    1.0's
   Liberty model against the routed top, SS, FF     setup up to 4.2 ps pessimistic; hold of the
                                                    inputs up to 3.9 ps (SS) and 3.7 ps (FF)
                                                    optimistic; outputs within 1.6 ps
   scan shift, every chain of the 1.2 top           pass, bad case fails
   floorplan check, 1.2 top and 1.2 tile            pass
   four-state reset check, 1.1 and 1.2 copies       pass, bad cases fail
   directed fault cases, 1.2 copy                   31 of 31 caught
   flat timing, SS and FF                           pass, bad case fails
   tile insertion against 1.0, SS and FF            within 0.2 ps (limit 5 ps)
   tile Liberty arcs against 1.0                    1,220 changed at FF, 17 cost the top, as in
                                                    R039
   top's own share (``make power-share``)           14.606 mW, at most 14.8
   ===============================================  ===========================================

The reset check's bad case ``sram_read_off`` changed nothing in the 1.2
tile's SRAM wrapper, whose enable now also opens the SRAM's clock gate,
and the check refused to run; the case gained a second line for that
wrapper (commit fd170ae), and it fails as it should on both copies.

8 Sign-off report
=================

The check lines and the verdict of the run, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  crossings    5 of 5 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  frozen       4 of 4 items passed, 223 s
   PASS  design       14 of 14 items passed, 224 s
   PASS  macros       11 of 11 items passed, 256 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  rtl          7 of 7 items passed, 539 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  exceptions   3 of 3 items passed, 681 s
   PASS  clocks       16 of 16 items passed, 682 s
   PASS  constrained  19 of 19 items passed, 682 s
   PASS  sdc          21 of 21 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1829 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 115 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_abw_lp: 31 passed; not applicable: antenna, rebuilt, record

The whole run took 33 minutes on 10 threads. The routed top has no
router violations and sign-off's DRC none; its wire capacitance is
202.84 pF against 209.40 pF in R032.

.. figure:: ../doc/images/quagga_abw_lp_layout.png
   :width: 480

   The routed top of release 1.2 (R040).

.. figure:: ../doc/images/quagga_tile_lp_layout.png
   :width: 360

   The routed tile of release 1.2 (R039, built again for R040).
