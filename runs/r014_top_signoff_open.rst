.. ======================================================================
.. r014_top_signoff_open.rst  Whole sign-off of the top, recorded
.. ======================================================================

==============================
R014 Top Sign-off, Recorded
==============================

The sign-off command ran in full again, with ``--record``, on the same
layout as R013 (the ECO's top of R012 with the routed tile's views) and
the configuration and assertions mended since (commits fed8fc3 to
17601ab). Twelve cores, about 35 minutes. Its figures stand in
``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7       PASS  crossings    5 of 5
   PASS  gatesim      24 of 24     PASS  mutants      2 of 2
   PASS  drc          3 of 3       PASS  lvs          7 of 7
   OPEN  electrical   7 of 13      OPEN  slack        35 of 36
   OPEN  ir           1 of 2       OPEN  clocks       11 of 16
   SIGNOFF FAIL quagga_abw_eco (not signed off): 25 passed; failed: record;
         open: ir, slack, clocks, electrical

Every check but four passed, and those four are the pending rows of the
top, with the figures of R013: setup -19.1 ps on ``scan_en`` to
``u_tile7``, 2 slew pins, port-register skew of 72 ps and clock slew of
76 ps, and an IR drop of 2.31% on VDD. The one failure was the pending
row for the record itself, which this run wrote and which was then
removed, so the list now leaves the top SIGNOFF OPEN. The top is not
signed off.
