===========================================================================
S21: fill writes that starved the coarse stage, and both levels laid again
===========================================================================

1. Cause
========

The lane's write buffer wrote one row of its head beat in every cycle, ahead
of every store read, and the coarse stage stalled whenever either summary
store was written (``stall = sum_write_busy | ~room``). A summary beat takes
eight write cycles and the next beat of a stream reaches the two-entry
buffer before the current one ends, so a stream of summary beats kept a
summary store written in every cycle. The coarse stage then made no step
until the stream ended, and through the dispatcher's order the jobs of the
other lanes waited behind the lane's full job queue. A job whose operands
were all written before its descriptor was held by beats accepted after it,
which the interface specification (section 4) does not allow.

On the RTL before the fix (6e060ef) the new top case fails as follows::

    BENCH FAIL cycle 5538: job 16 (lane 3 tag 80) ended after fill beat 580, accepted in cycle 5471
    BENCH FAIL cycle 5538: job 16 (lane 3 tag 80) took 2346 cycles, bound 114

and the new lane case (``lane_stream``) with 18 errors, its first summary
job taking 304 cycles and its first fine job 395.

2. Fix
======

The coarse stage flags a step or take that only a summary write holds
(``sum_read_wait``), and the lane flags a fine read that a fine write holds
(``fine_read_wait``). A held read comes back at its slot's next turn, two
cycles later. The write buffer counts the reads held since its last free
turn, and from the fourth on it writes nothing in the turn in which the held
read comes back. A read therefore waits at most four turns (eight cycles)
behind writes, however long the stream (specification, section 5.7).

Four forms were tried on the bench before the last one was laid out:

========  ==============================================  ==========================
Commit    Rule                                            Result
========  ==============================================  ==========================
4cf6424   skip the write in the cycle after a held read   a lone job in one slot is
                                                          held at every turn, since
                                                          the free cycle falls in
                                                          the other slot's turn
79e4973   skip the write two cycles after a held read     lane_workload 7.890 over
                                                          584 cycles: the second
                                                          region's fill runs on into
                                                          the measured window
dda90d0   from the fourth held read, counted since the    a one-cycle gap after every
          last cycle without a write                      beat of five rows clears the
                                                          count in the other slot's
                                                          turn, so one slot can still
                                                          be held for the whole stream
38df207   from the fourth held read, counted since the    every run passes
          last free turn that the buffer gave
========  ==============================================  ==========================

The bench figures at 38df207:

===============================  =======  =======
Figure                           Before   After
===============================  =======  =======
First match (cycles)             10       10
Sustained rate, workload         8.000    8.000
Lane testbench, lane_workload    8.000    8.000 (576 cycles)
Fill-limited rate, fillrate      0.747    0.731
===============================  =======  =======

The fill-limited rate falls because summary writes now give way to coarse
steps that wait behind them in that workload.

3. Tests
========

The top bench's fillorder run gained long streams of summary beats and of
fine beats to lane 3, at rows that its jobs do not read, with 12 jobs for
lane 3 and 14 for the other lanes behind them, and then a rotation of
one-beat summary packets over all eight lanes at the port rate (1,824 beats
over 1,863 cycles), with a lone job to each idle lane and then two jobs per
lane. Every job must end before its stream's last beat is accepted, and the
bounded ones within a bound derived in the generator (114 cycles for lane
3's first job under the summary stream, 101 under the fine stream, 112 to
120 in the rotation). On 38df207 lane 3's first jobs took 84 and 51 cycles,
and the rotation's jobs 43 to 68. The lane bench gained ``lane_stream``
(bounds 60 and 76 cycles, measured 42 and 65). On 6e060ef the rotation alone
fails with::

    BENCH FAIL cycle 6360: job 16 (lane 0 tag 10) ended after fill beat 2100, accepted in cycle 6331

A fine stream never held a job for long, even before the fix, because a lane
takes at most two fine beats (four rows) per credit round trip of ``c + 6``
cycles, and the free cycles of each round trip fall in both slots' turns. The
fine parts of both cases cover the fine path but do not fail on the old RTL.

The mutant check passes at both levels. On 38df207 with the first lane 3
streams, the top's draw left three survivors in the new logic, each in a lane
that those streams do not reach: the idle slot's take flag in ``u_lane6``
(98), the fine read flag in ``u_lane5`` (99) and bit 1 of the count in
``u_lane0`` (9). The rotation catches 98 in every lane. Survivor 99 leaves
fine reads bounded by the credit round trip above (no fine read waited more
than two turns with it, in a scratch run with monitors), and survivor 9 makes
the buffer yield from the second held read, so reads wait less. Neither can
change what a port carries, only the cycle of some beats, and the bench's
checks are upper bounds, so both stay as survivors. Survivor 110 of the
lane's draw (the count's reset inverted) is now caught, by the top's
fillorder run and by ``lane_stream`` on its own. The earlier survivors are
unchanged (README, open items).

4. Run S21
==========

S21 ran ``make -j2 signoff THREADS=4 ROUTE_THREADS=8 RUN=S21`` from an empty
build folder on 38df207, in a clean clone of its own. Two earlier starts on
4cf6424 and 79e4973 were stopped in the lane's first stages when those forms
were found wanting (section 2). The checkout was moved to 4955f7e during the
lane's ECO; the commits between change the benches, the flat timing script,
the documents and the pending list, and no stage's inputs.

=========================  =================================================
Stage                      Figures
=========================  =================================================
Lane placement             setup +2.8 ps, hold +13.4 ps
Lane tree                  setup +1.9 ps, hold +5.1 ps
Lane global route          setup +0.3 ps, hold +5.0 ps, 391,922 um
Lane detailed route        13,096, 2,007, 1,390, 52, 8, 8 and 0 violations
                           after passes 1 to 7
Lane ECO                   53 threshold swaps, 12 cells new or resized, 22
                           nets routed clean in the first session
Lane final                 setup +2.7 ps, hold +4.9 ps; registers 215.7 to
                           273.6 ps at SS, skew 57.9 ps
Lane sign-off              record alone failed (fill-limited rate 0.731
                           against the recorded 0.747); with ``--record``
                           SIGNOFF PASS, 28 checks, setup +2.707 ps, hold
                           +4.206 ps, wire 319,982 um
Top placement              setup +14.8 ps, hold +13.3 ps
Top tree                   registers 473.9 to 529.4 ps at SS, skew 55.6 ps;
                           setup +13.3 ps, hold +4.7 ps after repair
Top global route           setup -16.5 ps at one endpoint
                           (``res1_data[60]_reg``), hold +5.3 ps, no overflow
Top detailed route         37,559, 10,934, 9,682 and 2,061 violations after
                           passes 1 to 4, 106 after pass 15, 7 left after the
                           30th and last pass allowed
Top ECO                    before: setup +3.3 ps, hold -7.6 ps on the
                           route's extraction; 38 threshold swaps gave
                           setup +3.3 ps, hold +1.7 ps
=========================  =================================================

The lane's sign-off first ran in a clone that had no copy of the locked
limits beside it to compare with, so its lock check read N/A; the
``--record`` run had it and passed the lock check.

The top's route left its last violations in one patch of the spine, between
x = 412 and 419 um and y = 140 and 158 um, on M2 to M5 (shorts, end-of-line
keep-outs and metal spacing), away from the lanes' edges. The ECO routes the
signal nets at those markers again (``flow/lib/eco.tcl``).

The top's ECO then routed its 37 nets in sessions. The first two stopped on
pins without an access point (DRT-1231, on the scan enable pins of
``u_switch.g_column[2].g_port[0].u_buffer.push_data[61]_reg`` and
``entry[169]_reg``), whose nets' wires the next session destroyed. The third
got past pin access, held 27 violations through several of its passes in the
same patch of the spine as the route's last seven, between x = 411 and 419
um and y = 140 and 162 um, where that switch buffer's cells stand, and ended
with 2. The markers of its eleventh pass:

::

      12 violation type: Lef58EolKeepOut
       7 violation type: Short
       4 violation type: Metal Spacing
       2 violation type: Lef58CutSpacingTable
       2 violation type: Lef58SpacingEndOfLine

The fourth session, rerouting the 4 nets at those 2 markers, read 1,828
violations after its first pass when S21 was stopped. The top's hold
stage, final database, views and sign-off, the flat timing on routed
databases, the gate-level workload and the routed checks did not run on the
current RTL. The patch's pin density is the lead for the next layout (the
route's own passes never cleared it either).
