.. ======================================================================
.. r007_tile_signoff_pass.rst  Tile signed off
.. ======================================================================

==============================
R007 Tile Sign-off Pass
==============================

The sign-off command ran in full, with ``--record``, on the routed tile
of R005 and the bench and checker of commit 2829197. It ended SIGNOFF PASS
with 27 checks passed and frozen, antenna, rebuilt, levels, goals, faults
and record not applicable. Its figures stand in ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_triples_per_kcycle=250 synth_cells=20275 die_area_um2=11253
            power_mw=12.828 setup_slack_ns=0.036188 hold_slack_ns=0.009129
   SIGNOFF PASS quagga_tile: 27 passed

Against R006, the two failing checks were answered without a change to the
layout. The gate-level runs pass from every start once the top's checker
waits for its pipelined reset (commit b0d7c8e), and the mutants pass after
the bench's corner stimulus reached the dot unit's special cases and the
accumulate adders' zero and rounding logic (commit 2829197).

.. table:: Mutants before and after (R006, R007)

   =======================  =========  =========
   Draw                     R006       R007
   =======================  =========  =========
   all modules              24 of 30   29 of 30
   control logic            19 of 20   19 of 20
   =======================  =========  =========

Notes of the run that bear on the figures: paths that touch the SRAM are
estimates, since its timing view is typical only, and its power is what
its Liberty gives. The deck's 14,395 markers lie in 11 rules that stock
blocks break as well, which the command does not judge. Equivalence holds
with 209 of 10,501 compare points resting on 20,000 random cycles rather
than a proof.

Two survivors remain and are open weaknesses of the bench. In the lane's
high-underflow logic (``quagga_tile_lane.sv``, ``exponent_high <= 0``)
the constant's low bit inverted survives, although the same edit made by
hand in the RTL is caught by ``test=corners``; the cause was not found. In
the accumulate adders (``quagga_tile_accum.sv``) the stall term of a stage
enable stuck at 1 survives: the stage then reloads the same frozen
operands during a stall, which is expected to change no output, but no
proof of that finished.
