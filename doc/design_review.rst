.. ======================================================================
.. design_review.rst  Review findings on the block plan
.. ======================================================================

==============================
Quagga-ABW Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases S-1 to S-5, a review of the move to sixteen lanes and a 2-cycle
slot added RA-1 to RA-3, a review of the sliding-window mask of
release 1.1 added RB-1 to RB-5, and a review of the power recovery of
release 1.2 added RC-1 to RC-5. Each finding below was shown by a failing case, and each
row names the fix and the test or run that covers it. Bench runs are named by
their plusargs and are listed in section 2.

.. table:: Findings, fixes and coverage

   =====  ========  ========================================  ==========================================  ==========================================
   Id     Severity  Failing case                              Fix                                         Covered by
   =====  ========  ========================================  ==========================================  ==========================================
   DR-1   serious   a source running ahead writes row j+2's   an accumulator bank is free only after its  ``test=block_change``, ``test=gr_hold``; ``a_acc_bank_free``
                    partials into bank A while row j still    last dK update and last drain word, and
                    updates and drains it                     partial words wait for it
   DR-2   serious   a waiting load is starved, or a load and  ``kv_block_end`` ends a block, loads wait   ``test=block_change``; ``a_row_start``
                    a row start meet, or a row starts before  for the block-end row's last read, a row    fault case
                    the last load word lands                  starts after the last load write lands      ``bench_load_landing_early``
   DR-3   serious   at two cycles per FP32 step the latency   every FP32 step is given two cycles, N =    ``a_dk_latency``, ``a_broadcast_edge``; R002
                    exceeds 32 cycles                         13 and the latency is fixed at 32 cycles
                                                              (specification, section 3.2)
   DR-4   serious   an APB write of the next block's base     the compute side takes the set only at a    ``test=apb_regs``, ``test=compute_reset``
                    unmasks triples of the running block      block-start or ``kv_first`` row, writes
                                                              complete after it is taken, and the set is
                                                              resent after a compute reset
   DR-5   serious   a read issued just before a stall is      during a stall the SRAM re-reads the row    ``test=stalls``; ``operand_loads_known_data``
                    lost while its capture flop is frozen     of its read stage (see RA-1)
   DR-6   serious   a stage behind a bubble repeats its       valid bits are enabled by reset or not      ``test=compute_reset``, ``test=random,seed=2``; reset check
                    triple, and a closed gate stops the       stall, data by reset or (valid and not
                    synchronous reset                         stall)
   DR-7   serious   the gradient output register overwrites   egress units are never stalled, the output  ``test=stalls``; ``a_gr_stable``, ``a_credit_lost``
                    an unaccepted beat, frozen credits are    register loads on ``gr_ready``, and drain
                    dropped, both streams blocked hang        words are requested only with buffer room
   DR-8   serious   the top's registers are balanced to the   the top's tree is balanced to the tiles'    flat timing; top clock tree
                    tile clock pins, 220 ps from the tiles'   flops
                    flops, and FF hold fails
   DR-9   serious   two FP32 trees push the top over its      one tree takes s and then dp                R002
                    cell budget
   DR-10  serious   a 45 um band leaves no room to route      a band of 75.6 um (60.48 um overflowed in   R004, top global route
                    past the 256x64 SRAM                      routing) with the 256x64 SRAM flush with
                                                              the south edge
   DR-11  minor     a 512-bit beat cannot be written in one   a beat holds two whole tile words, one      ``test=workload``
                    cycle over a 256-bit bus without a mask   beat every 2 cycles
   DR-12  minor     the order of operations in dS was open    dS = bf16(P fmul(g, fsub(dp, D)))           ``test=corners``
   DR-13  minor     the credit counter has no safe reset      it resets to zero and the receiver          ``test=compute_reset``; ``a_buffer_overflow``
                    value after a compute reset alone         returns its depth
   DR-14  minor     the kit's SRAM models OR writes into the  the project's own overwrite models          ``test=block_change`` with the SRAM models
                    old word and start as X
   DR-15  minor     0.10 um2 a cell cannot hold scan flops    the outline comes from the synthesized      R001, R003
                                                              area with scan
   DR-16  minor     about 785 west ports do not fit beside    stream ports extend up the west and east    R004; floorplan check (pins)
                    the band                                  edges beside tile row 0
   DR-17  minor     the SRAM's typical-only view keeps a      hold buffers are budgeted and SRAM-bound    tile timing report, hold at FF into the SRAM
                    50 ps hold at FF                          figures are marked as estimates
   S-1    serious   a late last key row of block A runs       ``kv_block_end`` marks the last row, and    ``test=block_change``
                    against block B's queries once B's load   loads wait in LOADED until that row has
                    is accepted                               taken its last read
   S-2    serious   a long gradient back-pressure stalls the  the stall comes only from score-gradient    ``test=gr_hold``
                    tiles' drain that must clear it, and the  credits; gradient back-pressure holds the
                    block hangs                               drain and the next row's start
   S-3    serious   a write-bus beat is lost when the stall   the write path is never stalled, since it   ``test=credit_write``; ``a_partial_in_row``
                    freezes the tile write registers          writes only free banks and an idle SRAM
   S-4    serious   credits returned right after reset are    ``sg_credit`` passes as many unreset        ``test=compute_reset``
                    lost while the counter is still in reset  stages as the counter's reset
   S-5    serious   after an APB reset alone the compute      the APB side resends its set after its own  ``test=apb_reset``
                    side keeps a set that software cannot     reset, and the next block waits for it
                    read back
   RA-1   serious   with a read every cycle, the stall        while stalled the SRAM's address and chip   ``test=stalls`` (dense rows);
                    freezes the address register one read     enable come from the read stage, which      ``operand_of_commanded_row``;
                    ahead, and the frozen edges re-read the   holds the row the SRAM last took            fault case ``bench_stall_read_lost``
                    next row, so the row read before the                                                  sign-off fault ``stall_read_lost`` (top)
                    stall is lost
   RA-2   serious   at one update of an accumulator every 2   eight adders take dV then dK every cycle,   ``test=workload`` (dense rows);
                    cycles, the next update reads the         and the adder's sum is bypassed into the    ``accumulator_read_after_write``;
                    accumulator one edge before the sum is    accumulator operand register                fault case
                    written, and half the triples are lost                                                ``bench_accumulate_no_bypass``;
                                                                                                          sign-off fault
                                                                                                          ``accumulate_bypass_removed`` (tile)
   RA-3   minor     a supply grid sized for the tiles'        bumps and straps sized for the whole        top sign-off, ir (R027)
                    doubled power alone misses the top's      block's current, about 200 mW
                    IR limit
   RB-1   serious   a window enable bit in CONTROL turns a    no enable bit: W = 0 at the new offset      1.1 ``test=apb_regs`` (CONTROL written
                    1.0 write with random reserved bits       0x018 means no window, and CONTROL's        with random reserved bits, CONTROL and
                    into a window of 0 that masks every pair  reserved bits stay ignored                  WINDOW read back); W = 0 in
                                                                                                          ``test=workload``, ``test=gr_hold``,
                                                                                                          ``test=credit_write``
   RB-2   serious   a 1.1 configuration that includes the     ``signoff/quagga_abw_window.toml``          1.1 sign-off: rtl, equiv, bench, mutants,
                    top's fixes the 1.0 RTL and bench         includes the locked limits, names           coverage of the patched copy
                                                              ``designs/quagga_abw_window.json`` and
                                                              restates the rest
   RB-3   serious   new flops on one chain invert and         the ECO stitches the chains again: new      ``make scan-shift-window`` (every chain),
                    unbalance it                              flops where they add the least wire,        ``make check-floorplan-window``
                                                              equal counts, end cells by parity
   RB-4   minor     the crossing list omits WINDOW            ``u_apb_regs.window`` joins the qualified   1.1 sign-off, crossings
                                                              set registers
   RB-5   minor     a row constant loaded a cycle after the   no row constant: the compare is formed      1.1 ``test=stalls`` (W = 12 and a stalled
                    take loses its pulse under a stall        from the active set in the take cycle, and  row start with W = 6);
                                                              has two ``clk`` periods                     ``a_record_two_cycles``
   RC-1   serious   the top's worst setup path (+10.8 ps)     the 1.2 tile is an ECO on the routed 1.0    ``make arcs-tile-lp`` and
                    starts at a tile drain flop, and a tile   tile: boundary cells, clock tree and the    ``make insertion-tile-lp`` (R039); 1.2
                    whose insertion is 5 ps later or whose    registers on boundary leaves keep their     top sign-off, slack; 1.2 flat timing
                    drain buffers shrank leaves it under the  cells, the SRAM's gate follows its clock
                    top's +10 ps goal                         buffer; arcs compared at SS and FF; the
                                                              top's ECO repairs setup and hold
   RC-2   serious   with the tile's power typed in, the top   the top counts each tile with the 1.2       1.2 top sign-off, power;
                    goal needs a 65% cut of its own logic,    tile's sign-off report, and its own share   ``make power-share``
                    or passes while the tile misses its goal  (at most 14.8 mW) is computed from both
                                                              reports
   RC-3   serious   the landed tile flow places pins by its   the 1.2 tile keeps the routed 1.0 tile's    1.2 tile sign-off, frozen; LEF pins
                    placer, so any new placement moves them   pins and chains as an ECO; a new layout     against 1.0 (``make handoff-tile-lp``);
                    and opens the top's routed wires          with pins fixed by name was built and       1.2 top sign-off, lvs
                                                              dropped (R038)
   RC-4   serious   a tile that just meets +5 ps of hold      the 1.2 tile's hold goal is +10 ps at SS    1.2 tile sign-off, goals (R039); 1.2
                    reads about -1 ps in the flat timing      and FF, and its threshold swaps keep 10 ps  flat timing
   RC-5   minor     a 1.2 tile under the 1.0 tile's name      ``signoff/quagga_tile_lp.toml`` with its    1.2 tile sign-off, faults; ``make
                    empties the run that 1.1 reads, and its   own folder, and each fault edits the        signoff`` with the 1.0, 1.1 and 1.2
                    faults edit sources it never reads        patched copy under ``build/tile_lp/src``    configurations on one build
   =====  ========  ========================================  ==========================================  ==========================================

2 Tests and runs named above
============================

The bench runs below are those of ``tb/quagga_abw_tb.sv``, which the
sign-off bench check runs at both levels and which CI runs on every
change. A run is named by its plusargs.

.. table:: Bench runs

   ============================  ==============================================
   Run                           What it drives
   ============================  ==============================================
   ``test=workload``             one full load, then key rows back to back with
                                 every output ready; prints the throughput,
                                 then runs dense rows
   ``test=stalls``               credits withheld and ``gr_ready`` low for one
                                 cycle and for long, at every point of a row,
                                 both streams blocked together, and dense rows
   ``test=block_change``         loads in any order, a late block-end row with
                                 the next load waiting, loads offered -3 to +3
                                 cycles from ``kv_last``, a source running ahead,
                                 and key rows of odd rows held back 0 to 48
                                 cycles into the drain of the row two before
   ``test=gr_hold``              ``gr_ready`` low for more than a key row
   ``test=credit_write``         credit stalls that begin while partial beats
                                 arrive back to back
   ``test=compute_reset``        ``rst_n`` alone in a row, in a load and while
                                 stalled, with traffic and one credit a cycle
                                 from the first cycle after it
   ``test=apb_reset``            ``presetn`` alone while a block runs, an access
                                 in the first ``pclk`` cycle after it
   ``test=apb_regs``             register map, errors, and sets written in the
                                 middle and in the last row of a block
   ``test=corners``              mask edges, exp2 limits, special values,
                                 sums near underflow and rounding ties
   ``test=random,seed=N``        random data, gaps, back-pressure and credits
                                 over several blocks (N = 1, 2, 3), with a
                                 compute reset on even seeds
   ============================  ==============================================

Release 1.1 runs the same twelve runs from the patched bench
(``eco/window_bench.patch``), which adds the window cases below to them.
Runs named "1.1" in the findings table are these.

.. table:: Window cases of release 1.1

   ============================  ==============================================
   Run                           Window cases
   ============================  ==============================================
   ``test=apb_regs``             WINDOW reset value, read-back with random upper
                                 bits, error offsets from 0x01C, CONTROL
                                 written with random reserved bits, WINDOW
                                 written alone inside a block
   ``test=corners``              W = 1, 31, 32, 2^15 and 2^16 - 1, three of them
                                 with MASK_EN = 0, and qpos and kpos wrapping
   ``test=block_change``         a window change between blocks and at a
                                 ``kv_first`` row inside a block, and sixteen
                                 WINDOW writes racing a block-start row, which
                                 must show both outcomes
   ``test=stalls``               every stall pattern with W = 12, and rows whose
                                 start a stall holds with W = 6, MASK_EN = 0
   ``test=compute_reset``        W = 6 through every reset, a reset in mid-row,
                                 and a WINDOW write in the first cycle after it
   ``test=apb_reset``            a running block keeps its W through
                                 ``presetn``, the next one runs with W = 0, and a
                                 WINDOW write in the first ``pclk`` cycle after it
   ``test=random,seed=N``        random W, 0 in a quarter of the sets, redrawn
                                 at the change of set within a block
   ============================  ==============================================

Two changes of the window logic pass every run, because the pins cannot
show them: a pending W that a compute reset does not clear, since every
block after that reset waits for a new set, and a compute side that
reads W from the APB side without the handshake, which moves only the
timing of a race that is free anyway. The second concerns the structure
of the crossing, which no bench run can see.

Dense rows have no zero operand, and neighbouring rows differ in every
lane, so an operand of the wrong row or a lost or doubled accumulator
update moves dS, dK or dV far beyond rounding. The stall register can
rise only at slot cycle 0, on the edge after a dS completes a
score-gradient beat, so no bench run starts a stall at slot cycle 1.

The assertions named above stand in the RTL beside the logic that they
check (``a_*`` in the top's units, the named properties in the tile).
The reset check is ``scripts/reset_xcheck.sh``, a four-state simulation in
which no control output may be unknown after reset. Flat timing is
``scripts/flat_timing.tcl``, and the floorplan check is
``scripts/check_floorplan.tcl``. R001 to R004 are the runs of
``runs/index.rst``.
