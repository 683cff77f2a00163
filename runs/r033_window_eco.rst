.. ======================================================================
.. r033_window_eco.rst  Window mask ECO on the released top
.. ======================================================================

=====================================
R033 and R034 Window Mask ECO
=====================================

Release 1.1 adds the WINDOW register and the sliding-window mask
(specification, section 2.7) as a functional ECO on the top of release
1.0. Every run below starts from the final database of R032's timing ECO
(``build/eco/.../6_final.odb``, commit 1c81de0) with the tile's views of
R032, and was judged by sign-off on ``signoff/quagga_abw_window.toml``.
R033 gathers the runs that led to the ECO's form at commit 3d6c9ff, and
R034 is that form with the whole sign-off.

1 Estimate and goals
====================

The specification's estimate for the change is 48 scan flops and 150 to
250 gates in the south band. The goals of the ECO's sign-off are derived
from it, and were set before R034 was judged.

.. table:: Goals of the window ECO

   ===============  =====  ==============================================
   Figure           Bound  Derivation
   ===============  =====  ==============================================
   cells_added      560    48 flops, a clock gate and up to 250 gates
                           (299), one end cell for each of the 16 top
                           chains, about two hold buffers for each of the
                           some 100 scan links wired again (200), and up
                           to 45 repair buffers
   cells_removed    460    the replaced logic, at most the 250 gates of
                           the new, the hold buffers of the old links
                           (200) and the 16 end cells
   cells_moved      150    released cells are locked while the new ones
                           are placed, so only cells that the timing
                           rounds resize may move, fewer than half the
                           gates of the estimate
   ===============  =====  ==============================================

2 Patch
=======

The patched RTL is synthesized by the same script as release 1.0. Its
netlist differs in structure from 1.0's well beyond the three changed
units (1,628 data inputs have a different gate structure), so
``scripts/netlist_patch.py`` compares the two netlists by function. Each
register, clock-gate enable and port of the changed units is simulated
on 2^16 random patterns and, where the values agree, proved equal by the
solver. A first form took the random patterns alone and missed the 16
read-data registers, whose difference needs ``paddr`` = 0x018 on an
idle bus, about one pattern in 65,536. With the proofs, 1,118 inputs
are proved unchanged and 69 change: the 48 new flops, the new clock
gate's enable, ``prdata[15:0]``, ``pready``, ``pslverr``, ``state[0]``
and ``record_mask[1]``.

.. code-block:: text

   named cells added 49
   sinks proved      1118
   sinks changed     69
   gates inserted    206

A net of the new cones whose function a released gate of the same unit
already drives is taken from that gate. The first form also reused
gates of other units that happened to compute the same function (an
inverted reset of the softmax, for one); their new loads cost the
softmax 65 ps of setup, so reuse is now kept inside the changed units.

3 Scan chains
=============

The first form cut the chains again by the layout flow's rule on the
final places. The flops have moved since that stitching, so 3,964 of
4,484 links changed, and the sweep took 2,536 hold buffers with the old
links. The ECO now reads the released path back from the chains, puts
each new flop where it adds the least wire in the path of its clock, and
cuts that path again into equal counts. 4,389 links are kept, 95 are
wired again and 14 chains get a new end cell. The pclk chain grows from
187 to 203 flops and the clk chains from 283 or 284 to 285 or 286.

Sign-off's electrical check then failed ``port_buffers`` on
``scan_in[49]`` and ``scan_in[50]``, whose new first flops were wired to
the port's own net. A chain start now reads the net behind the port's
buffer (commit 3d6c9ff).

4 Window compare
================

The synthesized compare is a ripple of full adders and majority gates:
the query position, then the difference, then a 16-stage comparison.
Placed and routed it arrived 307.8 ps after the clock edge that follows
its launch. The record and take registers that feed it load only on an
unstalled edge of slot cycle 0, so the path has two clk periods. It is
constrained so in ``constraints/quagga_abw_window.sdc``, and the
assertion ``a_record_two_cycles`` in the scheduler fails if the record
gate ever opens on two edges in a row. Its first form fired on the first
edge after a compute reset, where ``disable iff`` sees the reset already
low while the sampled enable is still the reset's. The antecedent now
samples the reset too.

The worst path of the compare in R034 runs from
``record_address[4]`` through three full adders of the query position,
three of the difference and eleven majority gates into
``record_mask[1]``:

.. code-block:: text

   Startpoint: u_compute.u_scheduler.record_address[4]$_SDFF_PP0_
   Endpoint: u_compute.u_scheduler.record_mask[1]$_SDFF_PP0_
           1867.97   data arrival time
           2709.91   data required time
            841.94   slack (MET)

Hold on the same paths at FF is +6.1 ps.

5 Clock gate
============

Sign-off's clocks check failed on 104.7 ps of slew at TT (limit 60 ps)
at the 16 WINDOW flops, which the synthesized ICGx1 drove without a
tree. A new clock gate now takes the master of the released gate
nearest to it (ICGx4), and the new clk flops hang on the leaf of their
clock gate nearest to them, so the tree gains sinks and no buffer.

6 Result
========

The ECO's own timer gives the figures below (``eco_figures.rpt``).
Hold is repaired at SS and FF. Sign-off's figures of R034 are in
section 7.

.. code-block:: text

   start          setup SS    20.1 ps  TNS      0.0 ps  hold SS    3.7 ps  hold FF    6.4 ps  slew   0
   routed_0       setup SS   -60.2 ps  TNS   -190.2 ps  hold SS   -1.8 ps  hold FF  -12.6 ps  slew  13
   routed_1       setup SS    20.5 ps  TNS      0.0 ps  hold SS    5.4 ps  hold FF    6.0 ps  slew   0
   final          setup SS    20.2 ps  TNS      0.0 ps  hold SS    5.4 ps  hold FF    6.1 ps  slew   0

.. table:: The top before and after the window ECO

   ======================  ===========  ===========
   Figure                  R032         R034
   ======================  ===========  ===========
   registers               4,436        4,484
   top scan chains, clk    283 to 284   285 to 286
   top scan chain, pclk    187          203
   ======================  ===========  ===========

The pictures show the band before and after, drawn by
``scripts/eco_band_picture.py`` from the two DEFs (``make
window-pictures``): cells that the ECO removed in blue, added ones in
red, resized ones in orange and moved ones in magenta. Filler, tap and
decap cells are left out of the pictures and their counts.

.. figure:: ../doc/images/window_band_before.png
   :width: 800

   The band of release 1.0, with the cells that the ECO removed.

.. figure:: ../doc/images/window_band_after.png
   :width: 800

   The band after the window ECO (R034). Both pictures are drawn from
   the build of the release run R035, whose ECO gives the same counts.

.. code-block:: text

   added       403 (red)
   removed     185 (blue, in the start)
   resized     118 (orange)
   moved       5 (magenta)

Of the 403 cells added, 206 are the new gates, 48 the new flops, one
the clock gate, 14 end cells of chains, 127 hold buffers of the repair
at SS and FF and 7 buffers of long nets. The gates and flops stand
beside the scheduler and the APB registers east of the L/D SRAM. The
column of new cells near the west edge is 56 of the hold buffers and two
end cells.

7 Sign-off (R034)
=================

R034 is the whole sign-off of the ECO's form at commit 3d6c9ff on the
build of R033, without the release bars and with ``--record``, which
wrote the rows of ``quagga_abw_window`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  rtl          7 of 7 items passed, 1055 s
   PASS  clocks       16 of 16 items passed, 1444 s
   PASS  drc          3 of 3 items passed, 3353 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 166 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quagga_abw_window: 31 passed; not applicable: antenna, rebuilt, record

.. table:: Sign-off of the top, release 1.0 and the window ECO

   ==============================  ==============  ==============
   Figure                          R032            R034
   ==============================  ==============  ==============
   setup at SS                     +10.8 ps        +10.8 ps
   hold at SS                      +5.1 ps         +6.7 ps
   hold at FF                      +5.4 ps         +0.5 ps
   clock slew at TT                51.8 ps         51.8 ps
   port-register skew              42.4 ps         42.3 ps
   IR drop, VDD and VSS            1.26%, 1.04%    1.26%, 1.04%
   power                           132.6 mW        132.5 mW
   coverage, lines and branches    99.7%, 99.3%    99.7%, 99.3%
   mutants, all and control        28 / 20         28 / 20
   cells added, removed            n/a             403, 185
   cells resized, moved            n/a             118, 5
   nets rerouted                   n/a             2,407
   ==============================  ==============  ==============

The worst hold at FF, +0.5 ps, is the path from ``active_mask_en``
through two new gates into ``record_mask[1]``, whose take-gate clock
arrives 62 ps ahead of the record gate's. The ECO's own timer read it
at least 5.6 ps better, so the ECO's hold margin of 5 ps was spent on
the difference between the two extractions. The window's fault
``window_off_by_one`` failed ``test=stalls`` and the 1.0 fault
``stall_read_lost`` still fails the bench of the patched copy.

8 Not checked here
==================

Flat timing, the hand-off views of release 1.1, their comparison with
the routed netlist at SS and FF, the scan shift and the floorplan check
were run on this build by hand and are recorded with the release run,
which runs them from make.
