.. ======================================================================
.. r012_top_eco.rst  ECO of the routed top
.. ======================================================================

==============================
R012 Top ECO
==============================

``make eco-top`` (``flow/top/eco.tcl``, commit ccda8ba) ran on the
routed top of R008 with the tile views it was laid out on, and
``signoff/quagga_abw_eco.toml`` judged the result for slack, electrical
rules and its [frozen] table. Six threads; about 10 minutes to the GDS
and the sign-off checks.

Most of sign-off's setup miss on R008 was not extraction. The sign-off
timer left 14 nets without parasitics, each a net that bears the name of
an instance: the tiles' clock relays and buffers, the L/D SRAM's clock
buffer and the tiles' scan-enable branch, all made by the top's clock
tree and placement scripts. Its SPEF reader took a node of such a net for
a pin of the instance:

.. code-block:: text

   [WARNING STA-1652] .../parasitics/SS.spef line 469159, pin u_tile4_clock_relay:24 not found.

Without its 140 um of wire, the relay of ``u_tile4`` delivered the tile's
clock 44 ps early. With those 14 nets renamed and nothing else changed,
sign-off read -7.0 ps on 3 endpoints. What is left is a true gap of up
to 16 ps between sign-off's extraction and the flow's on the late paths,
and up to 4 ps on FF hold, for which the ECO keeps 20 ps of setup and
5 ps of hold margin.

.. table:: ECO attempts on R008 (R012)

   ====  =====================================  ========  ==============  =======  ====
   Run   Change                                 Router    Sign-off setup  Hold FF  Slew
   ====  =====================================  ========  ==============  =======  ====
   R6    none (R008)                            0         -52.4 ps        +3.7 ps  31
   --    14 nets renamed                        0         -7.0 ps         +3.7 ps  31
   E1    sizing, double-width wires on 80 nets  32 left   not run         n/a      n/a
   E2    sizing, one round of halfway buffers   0         not run         n/a      7
   E3    E2 and a second round                  0         -16.6 ps        +3.7 ps  7
   E5    E2, no split under 40 ps of slack      0         +23.8 ps        +3.7 ps  11
   E6    E3, no split under 80 ps of slack      0         +14.5 ps        +3.7 ps  2
   ====  =====================================  ========  ==============  =======  ====

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 141 s     (E5)
   FAIL  electrical   7 of 13 items passed, 198 s
           fail slew/func/SS: 11 pins over; worst eco_slew129027/A 0.571 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 198 s
   figures: period_ns=1.111 setup_slack_ns=0.023764 hold_slack_ns=0.003666

E1's wide wires could not be kept on most of their length, and 1,041
shorts on M7 over tile row 0 remained after eight rounds, so wide wires
were dropped. E3's second round split the scan-enable branch of
``u_tile7``, whose new buffer was legalised 80 um from its aim, and the
path missed by 16.6 ps. E5 and E6 keep setup and hold at sign-off. E6,
the script as committed, buffers twice but never on a path with under
80 ps of slack; its [frozen] table counts 98 cells added, 125 resized,
71 moved and 5,176 nets re-routed, with ports, logic, clock tree, pins,
pin order and outline unchanged. E6 took 20 minutes with its sign-off
checks, of which the two detailed routes took 453 and 424 s. These
checks read the tile's views after its tree, as the layout used them.

Still open: 2 pins over the slew limit (``load_slew16675/A`` at 0.39 ns
and ``load_slew15950/A`` at 0.34 ns), on long nets between the band and
tile row 1, whose halfway buffers found no free site near their aim and
were legalised up to 83 um away. Hold at FF stays at +3.7 ps. The
scripts that make the tiles' clock feeds still give each buffer and its
net one name, so a rebuilt top needs the ECO's renaming as well. The whole sign-off of the ECO result was not run in this record.
The flop spread of R010 is not changed by the ECO, which keeps the clock
tree.
