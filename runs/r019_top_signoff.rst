.. ======================================================================
.. r019_top_signoff.rst  Whole sign-off of the rebuilt top after its ECO
.. ======================================================================

=================================
R019 Top Sign-off after the ECO
=================================

The sign-off command ran in full, with ``--record``, on the top of R018
(run A3: the rebuilt top of R015 through ``make eco-top``, commit
f2c800d), with the routed tile's views, 13 to 14 threads, about 42
minutes a run. The flat timing, the scan shift and the floorplan check
ran on the same layout.

Every check of the first run passed on the design. The four failures
were the pending rows of R013 for slack, electrical rules, clocks and IR
drop, which no longer had anything under them:

.. code-block:: text

   FAIL  slack        36 of 37     fail pending/*: nothing fails under the pending
                                   row quagga_abw*:slack: remove the row
   FAIL  ir           2 of 3       PASS drop/VDD: 1.5196 % (at most 2.2)
                                   PASS drop/VSS: 1.615 % (at most 2.2)
   FAIL  clocks       16 of 17     PASS port_skew/func/SS/clk: 0.043297 ns (at most 0.05555)
                                   PASS slew/func/TT: 47.367 ps (at most 60)
   PASS  drc          3 of 3       the deck ran on 280 of the die's 1400 windows
   PASS  lvs          7 of 7       PASS  equiv 6 of 6      PASS  frozen 5 of 5
   PASS  gatesim      24 of 24     PASS  mutants 2 of 2    PASS  rtl 7 of 7
   figures: setup_slack_ns=0.013021 hold_slack_ns=0.004451 power_mw=115.92
   SIGNOFF FAIL quagga_abw_eco (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The rows were removed and the whole run repeated on the same layout,
with the same figures, and it signs the top off:

.. code-block:: text

   PASS  slack        36 of 36     PASS  electrical  13 of 13
   PASS  clocks       16 of 16     PASS  ir           2 of 2
   PASS  drc          3 of 3       note: the deck ran on 280 of the die's 1400 windows
   PASS  lvs          7 of 7       PASS  mutants      2 of 2
   SIGNOFF PASS quagga_abw_eco: 29 passed; not applicable: antenna, rebuilt,
         levels, faults, record

.. table:: Open items of the top before and after (R014 to R019)

   ==============  ==================================  ==================================
   Item            R014 (R008 and its ECO)             R019 (R015 and its ECO)
   ==============  ==================================  ==================================
   setup at SS     -19.1 ps, ``scan_en`` to u_tile7    +13.0 ps, u_tile4 to the egress
   hold at FF      +3.7 ps                             +4.5 ps
   slew pins       2                                   0
   port skew       72.3 ps against 55.6                43.3 ps
   clock slew, TT  76.4 ps against 60                  47.4 ps
   IR drop         2.31% VDD against 2.2               1.52% VDD, 1.62% VSS
   flop spread     144.4 ps at SS                      82.0 ps at SS, 65.7 ps at FF
   ==============  ==================================  ==================================

Flat timing of both levels (``make flat-timing``) passes at both
corners: register-to-register setup +6.3 ps and hold +24.6 ps at SS,
hold +5.3 ps at FF, the latest flop at 552.0 ps against 595, and the
flops spread over 470.0 to 552.0 ps at SS. The stall to the tiles'
clock-gate enables has +224.7 ps of setup at SS (``u_tile7``) and
+119.9 ps of hold at FF (``u_tile2``); the broadcast +83.5 ps of setup
at SS (``u_tile4``) and +85.3 ps of hold at FF (``u_tile2``). The scan
shift passes through all 64 chains of the final netlists, its bad cases
fail, and the floorplan check passes on the final DEF.

The table below gives the clock arrival at the flops from the clock
port, for the top and for each tile, from the flat timing at both
corners.

.. table:: Insertion delay at the flops (R019)

   ==========  ==================  ==================
   Flops       SS (ps)             FF (ps)
   ==========  ==================  ==================
   top         470.0 to 552.0      281.8 to 347.5
   u_tile0     487.7 to 514.1      294.2 to 317.7
   u_tile1     472.9 to 499.2      282.5 to 306.0
   u_tile2     495.6 to 521.9      301.5 to 325.0
   u_tile3     477.0 to 503.3      293.4 to 316.9
   u_tile4     493.3 to 519.7      302.3 to 325.8
   u_tile5     506.1 to 532.5      315.7 to 339.2
   u_tile6     498.2 to 524.6      313.6 to 337.1
   u_tile7     479.6 to 506.0      298.1 to 321.6
   all         470.0 to 552.0      281.8 to 347.5
   ==========  ==================  ==================

Not covered in full: sign-off's comparison of the final netlist with the
RTL passes, but 155 of its 16,262 compare points, in the first level of
the cross-tile tree, rest on 20,000 random cycles rather than a proof;
the equivalence of the final netlist with the synthesized one is proved
in full. The deck ran on the 280 of 1,400 windows that the command drew.
Setup reads +13.0 ps at sign-off, which times the tiles by their views,
and +6.3 ps in flat timing, which times the tiles' own netlists; both
are at SS with 5% OCV.
