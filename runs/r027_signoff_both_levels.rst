.. ======================================================================
.. r027_signoff_both_levels.rst  Whole sign-off of both sixteen-lane levels
.. ======================================================================

=========================================
R027 to R029 Sign-off of Both Levels
=========================================

Both levels were built from a clean build folder from the sources of
commit 0bbad74: the
tile to its hand-off views, and the top to GDS and through its ECO (run
records R025 and R026). The sign-off command then ran in full, with
``--record``, on the top after its ECO (R027), on the tile (R028) and on
the top again (R029).

1 Top, first whole run (R027)
=============================

The run took 74 minutes at 11 threads, beside other work. Every check on
the design passed. The one failure was ``levels``, which wants a whole
run of the tile on the same GDS. The tile had been rebuilt with the
top, and its last whole run (R024) had judged the GDS of the earlier
build.

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.010252 ns, u_tile6/drain_data[42] to
                                   u_gr_egress.g_slot[1].slot_word[42]
                                   hold/func/FF: 0.005274 ns, u_compute.u_reduce.landed[120]
                                   to u_gr_egress.gr_last (scan input)
   PASS  clocks       16 of 16     port_skew/func/FF/clk: 0.045863 ns (at most 0.05555)
                                   slew/func/TT: 51.755 ps (at most 60)
   PASS  electrical   13 of 13     slew/func/SS: 0 pins over; worst 0.2601 ns (at most 0.32)
   PASS  ir           2 of 2       drop/VDD: 1.2571 % (at most 2.2), 8.8 mV at u_tile7
                                   drop/VSS: 1.0377 % (at most 2.2), 7.26 mV at u_tile0
   PASS  power        4 of 4       total: 132.7 mW on the run test=workload, corner TT
   PASS  drc          3 of 3       the deck ran on 304 of the die's 1517 windows
   PASS  lvs          7 of 7       0 shorts, 0 of 52908 nets open
   PASS  rtl          7 of 7       registers: 4263 of 4436 proved equal to the RTL;
                                   random: 0 differences in 64 runs of 20000 cycles
   PASS  mutants      2 of 2       all: 27 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 99.713 %, branches 99.313 %
   PASS  goals        1 of 1       bench_triples_per_kcycle: 500 (at least 485)
   FAIL  levels       0 of 1       quagga_tile: no run of its own has judged this GDS
   SIGNOFF FAIL quagga_abw_eco (not signed off): 29 passed; failed: levels

Both clock items that had failed the form of the ECO before the named
splits (run record R025) now pass, with 45.9 ps of port-register skew
at FF and 51.8 ps of clock slew at TT. The softmax's leaves are no
longer the worst for slew. The slew on ``u_tile5/wb_data[100]`` is
within its limit.

Flat timing of both levels (``make flat-timing``) on this layout passes
at both corners, as the table shows. The scan shift passes through all
64 chains of the final netlists and each of its bad cases fails. The
floorplan check passes on the final DEF.

.. table:: Flat timing of both levels (R027)

   ===============================  ==================  ==================
   Figure                           SS                  FF
   ===============================  ==================  ==================
   setup, register to register      +19.8 ps            +454.8 ps
   hold, register to register       +5.6 ps             +5.3 ps
   stall, worst setup               +224.6 ps, tile 4   n/a
   stall, worst hold                n/a                 +101.9 ps, tile 2
   broadcast, worst setup           +87.2 ps, tile 4    n/a
   broadcast, worst hold            n/a                 +82.7 ps, tile 2
   insertion at the flops           474.2 to 566.5 ps   292.1 to 365.8 ps
   spread of all flops              92.3 ps             73.7 ps
   ===============================  ==================  ==================

The latest flop is clocked 566.5 ps after the clock port at SS, against
the specification's 595 ps, and every tile's flops lie within 23.8 ps
of each other. Setup reads +10.3 ps at sign-off, which times the tiles
by their views, and +19.8 ps in flat timing, which times the tiles' own
netlists.

2 Tile (R028)
=============

The tile's whole run, at commit cd529e3 with four threads, took 48
minutes beside the CI run of the same commit. Its figures equal R024's
on the earlier build, and it signs the rebuilt tile off:

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.040601 ns, scan_en to
                                   u_write.g_bank[0].u_value_gate.u_icg/SE
                                   hold/func/FF: 0.010587 ns, bc_p[15] to u_operand.broadcast_p[15]
   PASS  clocks       10 of 10     port_skew/func/SS/clk: 0.011134 ns (at most 0.05555)
                                   slew/func/TT: 39.637 ps (at most 60)
   PASS  ir           2 of 2       drop/VDD: 0.37271 % (at most 0.8); drop/VSS: 0.36443 %
   PASS  power        3 of 3       total: 14.35 mW on the run test=workload, corner TT
   PASS  drc          3 of 3       the deck ran on 36 of the die's 140 windows
   PASS  mutants      2 of 2       all: 29 of 30 caught; control: 20 of 20 caught
   PASS  coverage     3 of 3       lines 100 %, branches 98.942 %
   SIGNOFF PASS quagga_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
         levels, goals, faults, record

3 Top, second whole run (R029)
==============================

The tile's run having passed, the whole run of the top was repeated on
the same layout at commit 1e04155, whose bench holds the load-to-row
check, with 14 threads in 63 minutes. Its figures equal R027's, the
mutant run catches one more, and the check ``levels`` now finds the
tile's run on the same GDS:

.. code-block:: text

   PASS  slack        36 of 36     setup/func/SS: 0.010252 ns; hold/func/FF: 0.005274 ns
   PASS  clocks       16 of 16     port_skew/func/FF/clk: 0.045863 ns; slew/func/TT: 51.755 ps
   PASS  ir           2 of 2       drop/VDD: 1.2571 %; drop/VSS: 1.0377 % (at most 2.2)
   PASS  mutants      2 of 2       all: 28 of 30 caught; control: 20 of 20 caught
   PASS  drc          3 of 3       the deck ran on 304 of the die's 1517 windows
   PASS  levels       1 of 1       quagga_tile: build/signoff/quagga_tile/report.json says PASS
   SIGNOFF PASS quagga_abw_eco: 30 passed; not applicable: antenna, rebuilt,
         faults, record

Both levels are therefore signed off. The figures of both runs stand in
``runs/signoff.csv``.

Not covered in full: sign-off's comparison of the final netlist with
the RTL proves 4,263 of the 4,436 register next states, and the other
173 rest on 64 random runs of 20,000 cycles; the equivalence of the
final netlist with the synthesized one is proved in full. The deck ran
on the windows that the command drew, 304 of 1,517 at the top and 36 of
140 in the tile. Paths through the L/D SRAM are timed on its
typical-only views.

4 Surviving mutants
===================

R027's mutant run left three survivors at the top, and the tile's own
mutant run (R024, repeated alone on this build with the same draw) left
one. The top bench was then given a check of the load-to-row latency
(commit cd529e3), which catches the third top survivor. The other two
top survivors and the tile's survivor change nothing at the ports, for
the reasons below.

.. table:: Surviving mutants

   =======  ==============================  =====================================  ==========================
   Level    Place                           Change                                 Outcome
   =======  ==============================  =====================================  ==========================
   top 2    rtl/common/quagga_fadd.sv:70    bit 12 of the zero magnitude constant  equivalent at the ports
   top 16   rtl/top/quagga_softmax.sv:98    exponent input gate enable held at 1   equivalent in mode func
   top 28   rtl/top/quagga_abw.sv:203       ``bus_idle`` of the block state at 1   caught from cd529e3
   tile 17  rtl/tile/quagga_tile_lane.sv    high-underflow compare against -1      equivalent at the ports
   =======  ==============================  =====================================  ==========================

Top 2. The constant is the magnitude that the adder compares when the
operand ``b`` is zero, and it decides only which operand is taken as the
larger. With bit 12 set it can change that choice only when both
operands have an exponent field of 0, since every other operand's
magnitude is at least 2^23. Both operands then read as zero, the sum is
zero, and the encoder gives +0 without reading the sign that the swap
moved. A miter of the adder as written against the changed copy, from
a common reset, is proved by k-induction at depth 3. Its control sets
bit 30 of the constant in place of bit 12, which makes a zero operand
look larger than a nonzero one, and fails.

Top 16. The register feeds only the first stage of exp2, which loads in
slot cycle 0 of the record behind it. With its gate held open the
register loads again in the stalled and slot-1 cycles in between, but
the subtractor stage that drives it does not change in those cycles, so
every extra load writes the value that it already holds. A model of the
scheduler's slot register, records 8 and 9, the subtractor's stage and
both forms of the register was proved equal at every edge where exp2
takes its input, and the same model fails at once when the two
registers are required to be equal in every cycle. The proof covers the
register's neighbourhood, not the whole softmax, and holds with
``scan_en`` at 0.

Top 28. With ``bus_idle`` at 1 the block state leaves CLOSING one cycle
early, while the last query word is still in the write-bus register. The
write still lands before the first read of the block, so every result
stays right, and a waiting row starts 0 or 2 cycles early. The interface
now gives the latency from the ``ql_last`` handshake to the first
score-gradient beat of a waiting row (Quagga-ABW Interface, section
2.2), and the bench measures it. The fault case
``bench_load_landing_early`` fails ``test=block_change`` with row 9 at
43 cycles against 44 or 45, and the mutant run on commit cd529e3 caught
it in ``test=random,seed=3``.

Tile 17. Sign-off reduces the constant 0 of ``exponent_high <= 0`` to a
1-bit signed value before it draws mutants, so the inverted bit gives
-1, not 1. The lane then flushes one product form less: a product whose
biased exponent sum is 126 and whose significand product is 2 or more
keeps a word with an exponent field of 0 in place of +0. That product
goes only to an accumulate adder, which reads any operand with an
exponent field of 0 as zero. The lane followed by the adder was proved
equal to the changed copy by temporal induction. Its control is the
compare against +1, which flushes normal products in the lowest binade
and is also the fault case ``bench_product_edge_flushed`` of
``test=edge_products``; the proof fails on it at once.

The proofs run with ``make mutant-proofs``, which builds each changed
module from its RTL file at run time. Its last run (commit feeb8e6)
gave the lines below. The clock gates are modelled as passing the
clock, so every gated register loads at every edge; that covers every
enable for the adder, whose stage registers take a function of its
inputs, but it was not proved separately. None of the proofs covers the
whole design, and they are not part of CI.

.. code-block:: text

   fadd_proof (186 s): proved
   fadd_control (80 s): failed as expected with 'Assert failed in fadd_miter' at step 2
   exponent_input_proof (1 s): proved
   exponent_input_control (1 s): failed as expected with 'Assert failed in exponent_input_lemma' at step 2
   lane_proof (124 s): proved
   lane_control (5 s): failed as expected with a base case counterexample
   mutant proofs: 6 passed, 0 failed in 398 s
