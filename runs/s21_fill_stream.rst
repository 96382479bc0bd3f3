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
``u_lane0`` (9). The rotation catches 98 in every lane. Survivors 99 and 9
change only the cycle of some beats, and the bench's stream checks were upper
bounds, so the fillorder run gained a last part on every lane (be1d8ac). A
job of 31 coarse steps that all skip meets a summary stream three times. The
first, behind the stream, must take at least 10 cycles per step after its
first, because each later read is held four turns and goes in the free turn
that clears the count. In the second and third a fine beat opens the stream,
and in the third two fine jobs step as it is written, so their two held fine
reads count toward the fourth and the third job must end exactly 4 cycles
sooner than the second. On a scratch copy of the RTL with each mutation made
by hand:

::

    BENCH FAIL cycle 12039: job 92 (lane 0 tag f0) took 218 cycles, at least 304 expected
    BENCH FAIL cycle 21207: job 121 (lane 5 tag f4) took 260 cycles, expected 256 (job 118 less 4)

With the new part, the top's mutant check (``signoff run --only
design,bench,coverage,mutants`` on be1d8ac) caught 30 of the first draw with
1 equivalent, and 19 of the control draw with 1 equivalent and one survivor,
110, the record FIFO's bank write enable in lane 7, which is an older one
(README, open items). In the lane's own draw, the count's reset inverted
(its survivor 110 before the lane streams) is caught by the top's fillorder
run and by ``lane_stream`` on its own.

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

S21 was stopped in its fourth session. Run by hand on the same input at the
same thread count, that session ended with 5 violations after 20 passes, at
the same stacks (VSS against a signal on M3 at x = 413.05 um, y = 153.36
um, and end-of-line faults on M2 beside it). The patch holds about 50
switch clock gates (``u_icg_clone*``) and their BUFx12 drivers in 5 by 6
um, and the M5 pair at x = 413.1 um drops a via stack to the rails in every
row through it. The ECO now takes out the supply via stacks of the pair at
a fault against a supply for 2.7 um up and down, 82 vias and pads here
(cb7c7a6). The checkout moved to cb7c7a6 and the ECO ran again from its
start: its first two sessions stopped at the same two scan enable pins, and
the third routed clean in 16 passes (1,683, 439, 268 and 146 violations
after the first four, 6 after the fifteenth).

The ECO's routed repair then read setup -65.0 ps at SS (TNS -579.6 ps) on
its extraction, against +3.3 ps before it, on every failing path through one
buffer of its slew repair:

::

    max_length34502/Y (BUFx16f_ASAP7_75t_R)   13 loads    19.1 ps slew
    place27128/A (BUFx2_ASAP7_75t_SL)          96.8 ps wire, 293.7 ps slew
    res3_data[102]_reg/D                       slack -65.0 (VIOLATED)

The route had left 322 ps of slew (limit 320) at the far loads of a BUFx10
net with 25 loads, and the resizer's repair placed its BUFx16f 7 um from the
BUFx10, driving the 13 loads that lay 34 um off on average over 230 um of
routed wire (343 ps at the farthest). The hold stage now moves such a
buffer to the centre of its loads before its rounds and routes its two nets
again (62db54d, a31b76d). The first form extracted in the same session, and
the database it left for routing carried the extraction (150 MB against
112 MB); its routing session started from no wires and stopped, so the
move reads the SPEF of a session of its own. On a31b76d the move took
``max_length34502`` to (423.95, 150.39) um and routed clean in the second
session (the first stopped at the scan enable pin of
``u_switch.g_column[2].g_port[0].u_buffer.entry[385]_reg``). Setup read
-32.8 ps (TNS -68.4 ps): the slew at the far loads fell to 94 to 129 ps,
but the buffer stands in series on the path, and its input now crosses the
40 um that its output crossed before.

The rest of the make ran on a31b76d. The hold stage added 2 and then 1
delay cells in its rounds (each round routed clean, the first in its second
session after another scan enable pin without access), and a third round
found none. The final stage and sign-off read:

=========================  =================================================
Figure                     Top, S21 on a31b76d
=========================  =================================================
Setup, SS, ``func``        -32.8 ps, 7 endpoints, TNS -68.3 ps (sign-off and
                           flat timing); ``shift`` +267.2 ps
Hold                       +2.1 ps at FF, +7.3 ps at SS, both modes
                           (sign-off and flat timing)
Clock slew, TT             70.6 ps (limit 60) at 5 register clock pins, all
                           on ``eco_clock_twin_4``
Insertion and skew         540.5 ps at SS, 370.4 ps at FF; skew over the
                           flops 113.1 ps at SS, 87.5 ps at FF (flat)
Cells                      40,705 standard, 2,480 tap, 745,360 fill
Static IR drop             1.03% on VDD, 0.95% on VSS
SLVT share                 8.4% (``scripts/check_slvt.py``)
Gate-level workload        BENCH PASS, first match 10 cycles, 8.000
                           coordinates per cycle, on both levels' final
                           netlists (315,409 cells)
Routed checks              floorplan, SLVT and scan shift pass at both levels
=========================  =================================================

The top's sign-off read SIGNOFF FAIL with 27 checks passed and slack, clocks and
record failed (`runs/s21_signoff_top.txt`). Its slack check also asked to
remove the six hold rows of S19 from the pending list, under which nothing
fails now. Block power at the workload activity read 258.11 mW and the
routed wire 837,280 um.

The clock slew comes from the ECO's split of
``clknet_2_0__leaf_clock_spine_3_out_regs`` (82.7 ps at its sinks). The
split halves a leaf at the median of its wider spread, here x, and the twin
took 5 sinks from y = 128 to 175 um. The skew comes from two other splits,
of the leaves of ``g_column[0].g_port[2]`` entries 2 and 3, whose 12 latest
flops read 537 to 540.5 ps against 506.4 ps for the latest register before
the ECO. Those leaves start at clock gates in the cluster at the centre of
the spine, far from their flops, the same cluster that the router could not
clear. The next layout should keep the switch's clock gates near their
flops, and the slew repair should size the driver up or drive the far loads
in parallel, judged on the routed wires.

With the pending list of df787dc, ``signoff run signoff/sxi_top.toml --only
slack,clocks,record`` on the same build read OPEN for slack and clocks, with
each failing item under its row. Its record check read only the figures of
those two checks, so it judged the setup row alone and reported the fill
rate and exception rows as having nothing under them. The whole sign-off
fails on those two items (``runs/s21_signoff_top.txt``), so the rows stand
until the top is recorded again.
