.. ======================================================================
.. r016_eco_clock_edits.rst  ECO with clock edits on R008, a trial
.. ======================================================================

=================================
R016 ECO Clock Edits, a Trial
=================================

The ECO script gained three steps for the open items of R014, and was
tried on the routed top of R008 (``make eco-top ECO_IN=...``), six
threads, about 35 minutes:

- registers whose clock arrival lies beyond a tolerance from the mean of
  the top's registers are moved to a clock net of their own branch that
  comes nearer the mean (port-register skew, 72.3 ps against 55.6);
- clock leaves whose registers see more than 52 ps of slew at SS get a
  copy of their buffer at the centre of each group of loads, and the old
  buffer goes (clock slew, 76.4 ps at TT against 60);
- a tile input under the setup margin whose path wanders over the band
  and back gets a buffer chain of its own (``scan_en`` to ``u_tile7``,
  460 um of wire for 310 um of distance).

The ECO now times the top on the routed tile's views, which sign-off
reads. On those views R008 starts at -56.6 ps of setup at SS, against
+7.8 ps on the tree views it was laid out with. This trial also delayed
every tile whose flops came early against the top's mean, for the flop
spread of R010, and moved every register more than 30 ps from the mean.

.. code-block:: text

   start          setup SS   -56.6 ps  TNS   -176.9 ps  hold FF    6.3 ps  slew  30
   routed_0       setup SS   -43.5 ps  TNS   -665.6 ps  hold FF  -27.4 ps  slew  28
   routed_1       setup SS   -26.7 ps  TNS   -135.5 ps  hold FF    3.6 ps  slew   7
   final          setup SS   -27.0 ps  TNS   -112.1 ps  hold FF    5.3 ps  slew   2

At a tolerance of 30 ps, 45 registers moved, 28 of them in the first
level of the cross-tile tree, and one leaf took 60 loads. Every tile got
one or two delay buffers. The final misses are all in the first level of
the tree (``g_level_one[2].u_fadd.stage_sum[26]`` -27.0 ps), which
resizing could not win back, and the delayed tiles cost hold at FF until
the hold repair. The tile delays were therefore dropped, the tolerance
raised to 45 ps, a leaf is split once it has more than 48 loads, and the
clock edits can be left out (``ECO_CLOCK_EDITS=0``). The direct feed
worked: ``u_tile7/scan_en`` no longer appears among the late ends. No
sign-off was run on this trial.
