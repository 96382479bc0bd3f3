===========================================================
S5 and S6: threshold voltage ECO, the top's grid and margin
===========================================================

Run S5 takes the lane's routed database of run S3 through a new ECO, and
lays the top out again from synthesis with a denser M8 grid, a setup margin
at global route and ``test_mode`` free in its repair. The lane's ECO ran on
b22323d (its later commits up to b971ea3 write the same database), the top
on 6bfe5c9 up to detailed routing and on b971ea3 from its ECO on, with the
lane of S5. Run S6 is the lane's ECO again on e1cfb0e, with a routed repair
(section 6). Figures are at SS unless stated.

1. ECO by threshold voltage swaps
=================================

The kit's three flavours of a cell (R, L, SL) share one layout apart from
their implant layers, so a swap changes no wire. The ECO now swaps first:
every data cell of a failing setup path one flavour faster, and on each
failing hold path the data cell with the most setup slack (at least 25 ps)
one flavour slower, the launching flop included. The scan flops, which the
flow keeps out of repair, may swap too. A routed repair (buffers, sizing)
follows only where a level sets ``eco_route_repair``, and it replaces the
swaps only if it routes clean.

On the lane of S3 the swaps closed setup and the functional hold::

    eco_before: setup WNS -1.4 TNS -1.4, hold WNS -0.4 TNS -0.4
    eco: setup round 0, 1 endpoints, 16 cells faster
    eco: hold round 0, 38 endpoints, 19 cells slower
    eco: hold round 1, 19 endpoints, 0 cells slower
    eco: 35 threshold voltage swaps
    eco: setup WNS 2.6 TNS 0.0, hold WNS 5.1 TNS 0.0

The hold rounds count ``scan_en`` free, as it is in shift mode. What they
leave are ``scan_en``'s paths into the scan enables of ``u_job_queue``,
whose port and hold buffers are already RVT.

2. The routed repair
====================

Two faults of the routed repair were found and fixed on the top's routed
database of S4, in a scratch run:

- A swapped flop stopped the router ten minutes into its first pass
  (``DRT-1231``, a pin with no access point), since the router derives pin
  access for a master new to the layout with every wire already in place.
  The router now sees each swapped cell with its original master, and the
  swap is made again after routing.
- Routing the swapped cells' nets again instead (827 nets) left 1,589
  violations at 40% of the first pass.

On the lane, the repair of the ``scan_en`` paths added two buffers and
routed four nets. The router's first pass took 27 minutes, as long as the
first pass of the whole route, and left 678 violations, where the route had
ended with none (run S3 saw 739 after 21 changed cells). Its first three
passes keep every routed net and only route the open ones, so the
violations lay in the routed layout as the router read it back. Every one
was a spacing fault at one of the 195 clock nets that carry the clock tree
builder's non-default rule of double spacing (257 on M1, 420 on M2, one on
M3), 559 of them against a supply rail. Sign-off's DRC passes the same layout.
The top builds its trees with no such rule and saw one violation in
the same pass. With the rules taken off the nets for the ECO's route (the
wires already keep the wider spacing), the lane's first pass took 8
minutes and left none (run S6, section 6). The routed repair is bounded to
five passes and is kept only if it routes clean.

3. Lane sign-off
================

The whole sign-off run of the lane (excerpt ``s5_signoff_lane.txt``) passes
28 checks and leaves slack open, with setup met at SS::

    OPEN  slack        35 of 36 items passed, 634 s
            fail hold/shift/FF: -0.003812 ns (at least 0), scan_en to u_job_queue.entry[67]_reg/SE; 6 of 23193 endpoints miss, by 0.01374 ns in all
    SIGNOFF OPEN sxi_lane (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off takes the earliest ``scan_en`` arrival at the clock of a register
near the mean arrival, found at FF alone. The two-corner ECO session found
that mean elsewhere and read the same paths at +1.7 ps. The ECO now takes
``scan_en`` 10 ps early, which is what the routed repair needs to reach
these paths.

The table compares the lane's sign-off runs.

============================  ===================  ===================
Check                         S3                   S5
============================  ===================  ===================
Setup, SS                     -1.4 ps, 1 endpoint  +2.6 ps
Hold, func, FF                -1.7 ps              met
Hold, shift, FF               -3.5 ps, 7           -3.8 ps, 6
Checks passed                 27                   28
Power                         31.37 mW             31.375 mW
============================  ===================  ===================

4. Mutants
==========

The row skew run gained two jobs per lane that pair one-row blocks of 1 to 7
coordinates with two-row blocks whose first window reaches past them, so
every pair must end in its first step. It kills the aligner's
``window_last`` bit (a pair that takes one step too many), and the lane's
draw rose from 86.7% to 90.0% on the lane's own bench (93.3% with the
top's bench). Four survivors remain, each argued equivalent at the ports,
which is an argument and no proof (the check's own proofs ran out of time):

=========================================  ===================================================
Mutant                                     Why the ports cannot see it
=========================================  ===================================================
record FIFO entry 13 clocked in reset      entries are read only after a write since reset
pointer bit 6 of the 4-coordinate retire   set only when B retires its last window, and the
                                           pair then ends, so the pointer is reloaded
top: lane 7 FIFO entry 4 loaded on write   the record-room rule holds the FIFO at 24 entries
                                           at most before a write
top: lane 3 coarse contexts in reset       reset clears every slot, and a job loads every
                                           context field before use
=========================================  ===================================================

A scratch copy of the RTL with the first, third and fourth applied in
every lane passed all twelve top runs, and logged at most 24 FIFO entries
at any write.

5. Top: grid, margin and test_mode
==================================

The top was laid out again from synthesis with three changes.

- M8 straps at 10.8 um and 1.8 um wide (S4: 21.6 um and 1.6 um). The
  check's own script, run on the power grid stage with each lane's power,
  read 1.54% for S4's grid (as the whole run did), 1.07% with M8 at 10.8 um,
  1.00% with those straps 2.0 um wide and 0.89% with M7 at 5.4 um as well.
  M8 carries no signal, so it takes the density; M7 keeps its tracks.
- Repair at the clock tree and global route stages works to 60 ps of setup.
  On S4 the 76 endpoints that failed after routing had lost 88 ps (median)
  from the global route's estimate, against 14 ps on the others: the
  switch's select nets fan out to 25 gates over 90 um and were routed
  longer than estimated. The unit resistance and capacitance of each layer,
  fitted over 16,698 routed nets of S4, agree with the estimator's within
  15% on M3 to M7, except for M6's capacitance (27% higher).
- ``test_mode`` is free in the global route's repair, which had passed over
  its port buffer's net (2.92 ns of slew in S4).

Timing after each stage::

    place: setup WNS 1.0 TNS 0.0, hold WNS 13.9 TNS 0.0
    cts: setup WNS -59.3 TNS -135.3, hold WNS -14.4 TNS -42.4
    grt_before_repair: setup WNS -14.2 TNS -25.3, hold WNS -8.9 TNS -1238.2
    grt: setup WNS 43.1 TNS 0.0, hold WNS 5.0 TNS 0.0
    eco_before: setup WNS -36.5 TNS -226.8, hold WNS -16.4 TNS -40.0
    eco: setup round 0, 14 endpoints, 85 cells faster
    eco: 107 threshold voltage swaps
    eco: setup WNS 13.4 TNS 0.0, hold WNS -4.8 TNS -9.4

Global routing ended with no overflow, and detailed routing took 68
minutes to no violation (25,761, 5,596, 4,194, 328, 63, 35, 23, 23, 0).
The routed repair of the three hold endpoints added three buffers and
stopped five minutes into its first pass, with no access point for a scan
enable whose net it had buffered (``DRT-1231``). It was discarded, and
the swaps stand. The routed top has 40,185 cells, 8.5% of them SLVT.

The top's sign-off run (excerpt ``s5_signoff_top.txt``) compares with S4 as
follows.

==================  ==========================  ==========================
Check               S4                          S5
==================  ==========================  ==========================
Setup, SS           -89.6 ps, 77 endpoints      met
Hold, FF            met                         -4.8 ps, 3 endpoints
Slew, SS            121 pins, worst 2.92 ns     88 pins, worst 0.435 ns
IR drop             1.54% VDD, 1.45% VSS        1.03% VDD, 0.95% VSS
==================  ==========================  ==========================

The run passes DRC in the 372 windows drawn, the LVS trace, routing and the
function checks::

    PASS  drc          3 of 3 items passed, 3913 s
    FAIL  clocks       14 of 16 items passed, 1506 s
            fail slew/func/TT: 63.565 ps (at most 60), u_switch.g_column[1].g_port[3].u_buffer.entry[120]_reg/CLK; 4 of 11592 pins over
    SIGNOFF FAIL sxi_top (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical, levels

It failed ir only because the pending row had nothing left to cover, and
clocks for four register clock pins of one switch buffer at TT, a check
that S4 passed; both now have the right rows. The flat timing across both
levels (lane of S5) reads +13.4 ps of setup and 534.8 ps of insertion at
SS, 148.5 ps of spread over every clock pin at SS (S4: 137.6 ps) and
77.3 ps at FF, and -4.8 ps of hold at FF, the same three scan links. On
the lane of S6 it reads the same, but for 77.2 ps of spread at FF and
-18.8 ps of hold in all (-18.4 ps).

The three hold misses are scan links between registers whose clocks differ
by up to 69 ps. The slews lie at input buffers and at the scan enables of
the switch's cloned clock gates, after routing. Both need buffers, that is
a routed repair that the router accepts at the top.

6. Lane: routed repair (S6)
===========================

Run S6 is the lane's ECO on e1cfb0e: the swaps of S5, then the routed
repair of ``scan_en``'s shift paths with the clock trees' non-default rules
dropped for the route::

    eco: 2 cells new or resized, 4 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations left
    eco: 35 swaps made again after routing
    final: setup WNS 2.6 TNS 0.0, hold WNS 5.1 TNS 0.0

The ECO stage took 14 minutes. The whole sign-off run (excerpt
``s6_signoff_lane.txt``) passes every check, slack among them, and gives
SIGNOFF PASS for the lane. The lane has 34,608 cells, 7.0% of them SLVT.

The top's run S5 read the lane views of S5. On e1cfb0e, make redoes the
top's ECO and the stages after it on the lane of S6, and the top's next
sign-off run reads them.
