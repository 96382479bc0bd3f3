==========================================================================
Run S19: the sustained-rate window, derated early views and the hold stage
==========================================================================

Three causes of the earlier records were fixed at their source before the
next layout run: the bench's throughput figure counted work done outside
its window, the lane's early timing view carried no derate, and the top's
routed hold repair could only swap threshold flavours. Run S19, ``make -j2
signoff`` from an empty build folder on 06af461, then started the layout
from synthesis. It did not reach sign-off in the session that started it:
the lane's detailed route kept three spacing violations between a clock
net and the VDD grid through its later passes (section 5).

1. Sustained-rate window (bench)
================================

Every lane printed "8064 and 8064 coordinates retired in 1000 cycles", so
``bench_coords_per_cycle`` read 8.064, above the lane's peak of 8
coordinates per operand per cycle. Completion times printed from the
bench showed the cause. A lane holds two jobs in flight, and its
completions come in pairs 7 cycles apart, a pair every 32 cycles (two
jobs of 128 coordinates). The window opened at the lane's first
completion, by which time the second job had retired nearly all of its
coordinates, and those 64 coordinates (8 cycles of work) were counted.
The last two completions of each lane also fall off the 32-cycle spacing
(33 cycles in lanes 0 to 3, 30 or 31 in lanes 4 to 7, the same at the
lane's own output port) because the lane's queue drains behind them.

Both benches now count from the lane's first completion to the completion
an even number of completions later, leaving out the last two, so that
the window starts and ends at the same phase of the slot alternation
(specification, sections 8.1 and 14.2). The table below gives the figures
before and after, on the frozen RTL.

=====================================  ===================  ==================
Run                                    Old window           New window
=====================================  ===================  ==================
``+test=workload``, every lane         8064 in 1000 cycles  7680 in 960 cycles
``bench_coords_per_cycle``             8.064                8.000
Lane bench, ``lane_workload``          8.170 over 611       8.000 over 576
``throughput_gaps``, 1 idle in 129     7.993                7.938 (expected
                                                            7.938)
=====================================  ===================  ==================

``make throughput-gaps`` runs the top bench on the ``throughput_gaps``
case and fails unless the figure is below 8.0 and within 0.004 of the
value that the gaps allow. With the old accounting it failed (7.993
measured, 7.938 expected), and with the new one it passes. CI runs it.
The lane's rate is therefore exactly 8.000 in every lane, with no bubble
to find in the RTL.

2. Early view with derate
=========================

The lane's early view, written from its global route for the top's
placement, tree and global route, is now timed again with the SDC's
derates like the routed one (``flow/lib/view_derate.tcl``). In S19 every
value that ``write_timing_model`` wrote matched the check timed without
derate within 0.000 ps. The derate moved the 656 checks of each kind as
follows.

======  ==================  ==================
View    Hold                Setup
======  ==================  ==================
SS      +15.13 to 19.72 ps  +13.24 to 38.25 ps
TT      +11.29 to 14.37 ps  +8.55 to 27.11 ps
FF      +9.14 to 11.60 ps   +6.74 to 20.77 ps
======  ==================  ==================

The top's placement, which reads these views, ended at setup +16.9 ps and
hold +13.0 ps after repair (S13 to S17: setup +29.7 ps), since the paths
into the lanes now carry the derate.

3. Hold margins and the hold stage
==================================

The top now repairs hold to 8 ps at the clock tree and global route (was
5 ps) and to 5 ps in the ECO (specification, section 13.1). From global
route to the extracted route, the top's worst hold at FF fell by 4.1 ps in
S13 (+5.0 to +0.9 ps) and 5.2 ps in S16 (+5.0 to -0.2 ps), which the
8 ps margin covers above the routed rounds' 2 ps. S19's global route
repaired to +5.1 ps (3 endpoints left after the second round), so the
change on this run's wires is not yet measured.

A new stage, ``hold`` (``flow/lib/hold.tcl``), follows the ECO and feeds
the final stage. It extracts the ECO's database, puts a
``BUFx2_ASAP7_75t_R`` ahead of every endpoint still under the routed hold
margin (2 ps at the top, ports left out) whose setup slack exceeds 25 ps,
places it at the endpoint's cell with all other cells locked, legalizes,
and routes the two nets of each cell in the ECO's own routing sessions
(``flow/lib/route_sessions.tcl``, shared with the ECO). It repeats for up
to three rounds. A level without a routed hold margin (the lane) passes
the ECO's database on.

``insert_buffer -load_pins`` stopped the first trial with a floating point
exception inside its own legalization (``dpl::Opendp::pointOffMacro``,
called from ``rsz::Resizer::insertBufferPostProcess``), so the cells are
made in the database and legalized together. On a copy of S19's lane
global route, with the margin forced to 12 ps, the round put in 356
cells, every one placed by ``detailed_placement`` (at most 3.2 um from
its endpoint's cell), rerouted 694 nets globally, and the endpoints read
hold +23.5 to +24.9 ps afterwards with setup above 600 ps. The stage has
not yet run on a routed top, so S18's path has not been shown mended.

4. Repeatability
================

The flow was read for causes of the top's different figures between
machines (S13, S15 and S17 against S16). Every Tcl iteration that feeds
the tree's target is ordered, no stage reads the wall clock, a seed or
the environment, OpenROAD's binary holds no AVX or FMA instructions, and
OR-Tools is not on the tree's path. The C library's math functions do
switch code paths on CPU features (a probe's checksum changed with FMA or
AVX2 masked), but placement, which leans on them, repeated on S16. The
cause is not found. S19 keeps the inputs of the top's clock tree stage by
content (``build/sxi_top/hash/cts``) for a comparison on the next
machine; this machine has FMA, AVX2 and BMI2 and no AVX-512.

In S19 the tree balanced the lanes' flops to 210.1 ps after their pin, as
in S13, so the early view's clock paths are the same; the target, 470.6
ps, differs from S13's because the top's placement changed with the
derated views.

5. Run S19 so far
=================

The table below gives the stages that S19 reached in this session (four
threads, eight for routing).

=========================  =================================================
Stage                      Figures
=========================  =================================================
Top placement              setup +16.9 ps, hold +13.0 ps
Top tree                   lanes at 470.6 ps; registers 473.1 to 533.4 ps
                           at SS, skew 60.3 ps; setup -24.4 ps, hold -5.3 ps
                           after 88 hold buffers
Top global route           setup +17.8 ps, hold +5.1 ps after 560 hold
                           buffers, wire 928,080 um, no overflow
Top detailed route         35,992, 9,699, 8,464, 994, 431, 187, 96 and 93
                           violations after passes 1 to 8, 18 after passes
                           11 and 12, clean only in the twentieth and last
                           pass allowed
Lane detailed route        13,014, 1,876, 1,511, 62, 3, 3 and 0 violations
                           after passes 1 to 7, in 3 hours beside the top
Lane ECO                   35 threshold swaps, 2 cells new or resized, 4
                           nets routed clean in the first session; setup
                           +2.6 ps, hold +5.1 ps on the route's wires
Lane hold stage            no routed hold margin at the lane, the ECO's
                           database passed on
Lane views                 derated as S18's: hold at FF +8.65 to 11.21 ps,
                           setup at SS +12.50 to 37.31 ps
Lane sign-off              SIGNOFF PASS, 29 checks, goals included (die
                           17,642 um2, first match 10, 8.000 coordinates);
                           setup +2.617 ps, hold +1.492 ps, wire 319,370 um
=========================  =================================================

The lane's route kept three spacing faults on M3 and M4 between VDD and
the clock nets of two record FIFO entries
(``clknet_0_u_fine.g_fifo[0].u_fifo.g_entry[7].entry_clock`` and
``g_fifo[1]...g_entry[16]``) through passes 5 and 6, and cleared them in
the seventh. Each later pass covers the whole layout and took about 28
minutes beside the top's stages. S17 routed the lane in 4,897 s on the same
scripts (since 98fa8db only ``markers.tcl``, which the route stage sources,
gained procedures that it does not call); its passes were not recorded.
The lane's sign-off figures equal S11 to S18's (setup +2.617 ps, hold
+1.492 ps), so the lane repeats on this machine (excerpt
``s19_signoff_lane.txt``).

The ECO's routing sessions now run through ``route_in_sessions``; the
lane's ECO was their first use, and it routed clean in one session.

DRC with another draw of windows ran once on the lane's final layout, as
``signoff run signoff/sxi_lane.toml --only drc --seed 2 -j 3`` with an
``--out`` folder of its own outside the build folder (verdict lines below,
the first line's folder left out):

::

    signoff 1.6d: sxi_lane (block, asap7)
    PASS  drc          3 of 3 items passed, 904 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
            note: 15738 markers lie in 13 rules that stock blocks break too, and are not judged

The top's detailed route ended clean 2 hours 3 minutes after it started,
in the last of its 20 passes (S17: 2,348 s), so a route that needs one pass
more fails the stage. The session ended as the top's ECO began, so the
top's ECO, its hold stage, its sign-off, the flat timing, the gate-level
workload and the hand-off views did not run in S19, and the top's DRC was
not drawn again.
