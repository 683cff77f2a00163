.. ======================================================================
.. r042_mended_layout.rst  New layout of the mended sources, stopped
.. ======================================================================

==========================================
R042 New Layout of the Mended Sources
==========================================

Commit 23a8f15 mends the configuration receiver, so that a STATUS read
returns one whole word across a compute reset. The mend changes the
sources of release 1.0, and through the window patch those of 1.1 and
1.2. The run was one ``make signoff RUN=R042 SIGNOFF_FLAGS=--release``
from a fresh clone of 23a8f15 with an empty build folder, started at
07:43, which lays out the 1.0 top again from the mended sources and
makes the ECOs of 1.1 and 1.2 on it.

The tile steps passed, since the tile's sources are unchanged:

.. code-block:: text

   signoff: handoff-tile passed in 95 s
   signoff: handoff-tile-lp passed in 140 s
   SIGNOFF PASS quagga_tile_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: bench-cases passed in 602 s

The new 1.0 top did not close. Its detailed route took 35 minutes and
ended with 8 violations, the repair after routing rerouted with up to
28,236 violations in its first rounds, and the incremental route of
the timing ECO then stopped the step:

.. code-block:: text

   [WARNING DRT-9910] 8 violations are left after 29 rounds; this call does not close the route.
   [WARNING DRT-9910] 837 violations are left after 10 rounds; this call does not close the route.
   ECO: 837 router violations
   signoff: handoff-top failed in 2975 s

The released 1.0 top, from the same flow with the receiver before the
mend, routes clean (R041). The mend changes the logic of 23 of the
top's 4,436 registers, all in the receiver, which suggests that the new
placement rather than the new logic moved the crowding. This was not
examined further. Most of the violations of the first route were shorts
on M7 (322 of 330 in its 23rd round), where the wires of tile row 1 run
over tile row 0.

The run was stopped at 08:42, when the steps that wait on the 1.0 top
began to start the failed ECO again. The ECOs of 1.1 and 1.2 and the
sign-off of the three tops did not run.

Commit f291d8e therefore keeps the layout of release 1.0 as released.
Its top is synthesized from a copy of the sources in which
``eco/receiver_1_0.patch`` restores the released receiver, and the
window ECO of 1.1 inserts the mend together with the window, so that
the tops of 1.1 and 1.2 carry it. The release run of that commit is
R043 (``r043_release.rst``).
