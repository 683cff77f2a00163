.. ======================================================================
.. r043_window_patch_names.rst  Release run of f291d8e, stopped
.. ======================================================================

==============================================
R043 Window Patch Stopped on Renamed Registers
==============================================

Commit f291d8e lays out the top of release 1.0 as released, from a
copy of the sources with the receiver restored, and lets the window
ECO of 1.1 bring the mended receiver into the layout. One ``make
signoff RUN=R043 SIGNOFF_FLAGS=--release`` ran from a fresh clone of
that commit, from 08:45.

The 1.0 top came out as in R041: its detailed route took 3 minutes and
ended with no violation, and ``handoff-top`` passed in 1,312 s. The
window patch then stopped at once:

.. code-block:: text

   netlist_patch: cells gone from the changed netlist: ['u_cfg_receiver.status_held[0]$_SDFF_PP0_', ...]
   signoff: handoff-window failed in 12 s

Synthesis names a register after its RTL name and the kind of its
flop. The mend takes the reset off ``status_held`` and the request
synchronizer, so 22 registers changed their suffix (``$_SDFF_PP0_`` to
``$_DFFE_PP_`` and ``$_DFF_P_``), and the patch script took them for
registers that had gone.

Commit e6a956f pairs a gone register with a new one of the same RTL
name and renames the layout's cell. On the netlists of this run the
patch then paired the 22 registers, changed 92 sinks and inserted 49
named cells and 249 gates. ``make handoff-window`` in the same build
folder, on that commit, passed: the ECO renamed the 22 registers, kept
4,391 scan links and wired 93 again, its repair ended at +20.1 ps of
setup at SS and +5.4 ps and +6.4 ps of hold at SS and FF by its own
timer, and the LEF's 1,328 pins equal the released abstract.
Sign-off's slack check alone on that top read +10.7 ps of setup and
+5.4 ps of hold (``--only slack``).

The run was stopped at 09:26. Its sign-off of the 1.2 tile had passed
(SIGNOFF PASS quagga_tile_lp) and that of the 1.0 tile too, and the
1.1 and 1.2 tops were not built in it. The release run of commit
e6a956f is R044 (``r044_release.rst``).
