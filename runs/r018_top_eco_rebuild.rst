.. ======================================================================
.. r018_top_eco_rebuild.rst  ECO of the rebuilt top
.. ======================================================================

=================================
R018 ECO of the Rebuilt Top
=================================

``make eco-top`` ran on the routed top of R015, timed on the routed
tile's views, with six to eight threads, about 35 minutes a run. Its
figures below are the ECO's own timer, with the flow's extraction, at SS
and FF. On the routed tile's views the layout starts at -27.8 ps of
setup (TNS -69.8 ps), +5.1 ps of hold at FF and 33 slew pins. Each run
was judged by sign-off's slack, electrical and clocks checks, or by the
whole sign-off.

.. table:: ECO runs on R015 (R018)

   ====  ==========================================  ========  =======  ====  ===========================
   Run   Script                                      Setup     Hold FF  Slew  Sign-off
   ====  ==========================================  ========  =======  ====  ===========================
   A     clock edits, two rounds                     +14.6 ps  +4.9 ps  6     +23.9 ps, 6 slew pins,
                                                                              clock slew 101 ps
   B     no clock edits, two rounds                  +14.8 ps  +5.1 ps  5     +25.8 ps, 4 slew pins,
                                                                              clock slew 61.2 ps
   A2    A, new cells kept in their region,          +15.1 ps  +5.3 ps  1     5 tile inputs changed,
         three rounds                                                         stopped
   A3    A2, feeds only after the last logic cell,   +5.7 ps   +5.3 ps  0     R019
         last round splits paths with 20 ps
   ====  ==========================================  ========  =======  ====  ===========================

Port-register skew passed in every run: the rebuilt tree keeps every
register of the top within 55.6 ps of the mean, so no register had to
move. Clock slew at the landing registers remained. Their leaf buffers
stood 43 to 47 um from their registers. In run A the copies meant to
replace them at the registers' centre were legalised 48 um away, at the
edge of the band's centre region, which keeps out cells that are not
its members, and the slew rose to 101 ps. The same region explains the
halfway buffers of R012 that landed up to 83 um from their aim. From A2
on, every new cell joins the region it stands in.

Sign-off's equivalence, RTL, [frozen] and gate-level checks on A2 found
five tile inputs on another signal:

.. code-block:: text

   fail macros: 5 of 2811 macro inputs differ from the synthesised netlist:
        u_tile7/cmd_addr[1], u_tile6/cmd_addr[1], u_tile6/wb_data[67], ...
   fail logic: 2 changes: u_tile6 (its cell or an input differs), u_tile7 (...)

The direct feed had taken its source from the pin with the longest
detour on the late path, which could lie ahead of an inverter. A feed now
starts only where nothing but buffers follows up to the tile pin. In A3
the last round also split three nets on paths with 20 to 40 ps of slack,
which took 9 ps of setup and left no slew pin in the ECO's timer. A3
holds 42,777 standard cells, 4.6% of them SLVT, and is the top that R019
signs off.
