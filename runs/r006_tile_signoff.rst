.. ======================================================================
.. r006_tile_signoff.rst  First whole sign-off of the tile
.. ======================================================================

==============================
R006 Tile Sign-off
==============================

The sign-off command ran in full on the routed tile of R005, both modes
and all corners. It ended SIGNOFF FAIL on three checks outside the
layout, with 25 checks passed and six not applicable (frozen, antenna,
rebuilt, levels, goals, faults).

.. code-block:: text

   PASS  slack        setup/func/SS 0.036188 ns, u_dot.align_sign[5] to u_dot.sum_magnitude[27]
   PASS  slack        hold/func/SS 0.026839 ns; hold/func/FF 0.009129 ns
   PASS  clocks       port_skew/func/SS/clk 0.013458 ns (at most 0.05555)
   PASS  ir           drop/VDD 0.30514 % (at most 0.8), 2.14 mV
   PASS  drc          deck: ran 258 rules
   PASS  routing      opens: 0 of 24254 signal nets open; rules: 0 violations
   PASS  coverage     lines 99.531 %, branches 98.089 %
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
   FAIL  gatesim      fails from seed1: a_release_edge in quagga_compute_checks
   ERROR record       runs/signoff.csv has no row for quagga_tile

.. table:: Tile sign-off figures (R006)

   =============================  ===============
   Figure                         Value
   =============================  ===============
   setup slack, func, SS          +36.2 ps
   hold slack, func, SS / FF      +26.8 / +9.1 ps
   clock latency, skew            201.8 ps, 22.8 ps
   static IR drop                 0.31%
   power, workload at TT          12.8 mW
   utilization                    59.8%
   cells, buffers and ties aside  20,268
   =============================  ===============

The gate-level runs failed only from the first random start. There the
top's timing checker, which stays in RTL around the tile netlist, judged
its registers before the pipelined reset had reached them. The checker now
waits for the pipelined reset to follow a reset seen at the port. The
mutant survivors are in the tile's special-case and rounding logic, for
which the bench's corner stimulus was extended. The record error needs one
whole run with ``--record``.
