=============================================================
S7 and S8: the top's routed ECO, lane clock delay and skew
=============================================================

Runs S7 and S8 take the top's routed database of run S5 (laid out on
6bfe5c9) through a new ECO, on the lane of run S6. The lane's own ECO on the
same commits writes the same database as S6, byte for byte, so its final
database, views and sign-off run S6 stand. The ECO scratch trials below ran
on copies of that routed database at eight threads. Figures are at SS
unless stated.

1. What the ECO does now
========================

After the threshold voltage swaps of S5 (107 at the top, which leave setup
at +13.4 ps and hold at -4.8 ps), the routed repair makes these changes in
one session, then routes them:

- Clock delay into each lane (``eco_block_clock_delay``). The top's tree
  was balanced against the lanes' latest flops, which left the lanes'
  earliest flops 124.7 ps ahead of the top's latest in flat timing (S6 lane,
  S5 top). Each lane's clock pin gets the chain, from a list of candidates,
  whose delay brings the window of the lane's flops (the pin's arrival plus
  the abstract's minimum and maximum clock tree paths, 150.9 and 245.4 ps)
  closest to the middle of the top's own register window (454.2 to
  534.8 ps). Each candidate is put in, timed and taken out again in the
  session.
- Leaf clock nets whose register clock pins see more than 58 ps at SS
  (``eco_clock_slew``) are split: a twin of the leaf buffer takes the half
  of the sinks further from it. S5 read 63.6 ps at TT (limit 60) at four
  pins of one leaf.
- Hold repair by buffers, with ``scan_en`` free.
- Slew repair (``repair_design``) where a level allows it; the top does not
  (section 2).

The route then runs in sessions of its own (``flow/lib/eco_route.tcl``)
from a copy of the database, each with the wires of every net that stopped
an earlier session destroyed as well; a session that ends clean saves the
stage.

2. Trials
=========

=====================================  =========  ==================================================
Trial                                  Changes    Router
=====================================  =========  ==================================================
Slew and hold repair, twins, one       52 cells,  ``DRT-1231`` at 60% of the first pass, at the
session                                96 nets    scan enable of ``u_switch.g_column[2].g_port[0]``
                                                  ``.u_buffer.entry[10]_reg``, untouched, with 1,151
                                                  violations; run again in the same session with
                                                  that net's wires gone: ``DRT-1231`` at another
                                                  scan enable (``g_column[0].g_port[1]``
                                                  ``.u_buffer.entry[329]_reg``), 2,542 violations
The same with the lane delay, all      62 cells,  first session ``DRT-1231`` at the same pin; the
252 nets on SDFHx1 scan enables        113 nets   second, with 244 of those nets' wires destroyed,
destroyed after the first stop                    left 7,705 violations after its first pass
Lane delay, twins, hold repair, no     15 cells,  sessions 1 and 2 stop at the same two scan
slew repair (run S7)                   28 nets    enables; session 3, with both nets' wires
                                                  destroyed, routes clean in six passes (253, 52,
                                                  31, 8, 8, 0 violations), 25 minutes in all
=====================================  =========  ==================================================

Both stops fall at scan enables of the switch's buffer entries, far from any
change, in every trial and in S5 (three hold buffers). The 43 slew buffers
and their nets are what the router could not absorb: S5's three buffers had
left one violation at the same point of the first pass. The top's slew
misses therefore stay with the layout before routing.

3. Run S7
=========

The ECO of S7 chose one buffer for each lane, placed at the lane's clock
pin::

    eco: top registers at 454.2 to 534.8 ps
    eco: u_lane0/core_clk at 244.7 ps, target 296.4 ps: 1 BUFx4_ASAP7_75t_R, 50.8 ps
    eco: u_lane2/core_clk at 270.8 ps, target 296.4 ps: 1 BUFx2_ASAP7_75t_L, 44.6 ps
    eco: clock net clknet_1_0__leaf_u_switch.g_column\[1\].g_port\[3\].u_buffer.g_entry\[2\].u_gate.u_icg_clone180_gclk, 68.2 ps at its sinks, split: 6 of 12 sinks to eco_clock_twin_1
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 15 cells new or resized, 28 nets to route again
    eco: route attempt 3 routed clean
    final: setup WNS 13.4 TNS 0.0, hold WNS 5.3 TNS 0.0

Its sign-off run met setup and hold in both modes at every corner, and
clock slew, and passed routing, DRC in the 372 windows drawn and the
function checks (excerpt ``s7_signoff_top.txt``). It failed ir: VDD dropped
1.92% (limit 1.25%) at ``eco_block_clock_0``. The legalizer had put the lane
buffers in the rows along the lanes' spine edges, where only fillers had
stood. Their rails are fed from far off: with a buffer's current, the check
read those rows 6 to 13.4 mV below the supply over their whole length, and
every other ECO cell within 0.3 mV of it. The buffers now stand at the
driver of the lane's clock net, in the spine (run S8). The slack, clocks
and levels checks failed only because their pending rows had nothing left
to cover; the rows are gone. The flat timing of S7 reads:

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
Setup WNS                   +12.9 ps        n/a
Hold WNS                    n/a             +4.7 ps
Insertion, latest flop      534.7 ps        362.0 ps
Skew over the flops         90.9 ps         64.5 ps
Spread with SRAM clocks     114.5 ps        64.5 ps
==========================  ==============  ==============

The flat timing script now judges insertion and skew at the flops, as the
specification states them; S6's 148.5 ps (SS) was the spread over every
clock pin, SRAM clocks included, and 124.7 ps over the flops.

4. Run S8
=========

Run S8 is the ECO of b462a10: that of S7 with each lane buffer placed at the
driver of its lane's clock net. It chose the same buffers, and its route
ran as S7's did::

    eco: route attempt 1 stopped at u_switch.g_column\[2\].g_port\[0\].u_buffer.entry\[10\]_reg/SE, its net net12935 to route again
    eco: route attempt 2 stopped at u_switch.g_column\[0\].g_port\[1\].u_buffer.entry\[329\]_reg/SE, its net net12941 to route again
    [INFO DRT-0199]   Number of violations = 283.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: route attempt 3 routed clean
    final: setup WNS 13.4 TNS 0.0, hold WNS 5.0 TNS 0.0

The ECO took 46 minutes, 22 of them in the third route session. The
routed top has 40,200 cells, 8.5% of them SLVT. The scripts on the routed
databases pass (withdrawn shape, floorplan and utilization, SLVT share, and
the scan shift through all 20 chains of both levels).

The whole sign-off run (excerpt ``s8_signoff_top.txt``) passes 28 checks,
IR drop among them, and leaves only electrical open::

    PASS  slack        30 of 30 items passed, 623 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  clocks       16 of 16 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 3700 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN sxi_top (not signed off): 28 passed; open: electrical

The table compares the top's sign-off runs.

==================  ==========================  ==========================
Check               S5                          S8
==================  ==========================  ==========================
Setup, SS           +13.4 ps                    +13.4 ps
Hold, FF            -4.8 ps, 3 endpoints        +5.3 ps
Clock slew, TT      63.6 ps, 4 pins             within 60 ps
Slew, SS            88 pins, worst 0.435 ns     85 pins, worst 0.436 ns
IR drop             1.03% VDD, 0.95% VSS        1.03% VDD, 0.95% VSS
Levels              lane of S5 (OPEN)           lane of S6 (PASS)
Checks passed       24                          28
==================  ==========================  ==========================

The flat timing of S8 reads:

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
Setup WNS                   +13.4 ps        n/a
Hold WNS                    n/a             +4.9 ps
Insertion, latest flop      534.8 ps        360.5 ps
Earliest flop               445.4 ps        295.7 ps
Skew over the flops         89.3 ps         64.8 ps
Spread with SRAM clocks     113.0 ps        64.8 ps
==========================  ==============  ==============

The slews left open lie where S5 found them: at input buffers (``input413``
0.436 ns) and at the scan enables and enables of the switch's cloned clock
gates in column 1, all on nets whose routed wires came out longer than the
global route's estimate. They need buffers before detailed routing, with a
larger slew margin in the global route's repair for those nets, and so a
new layout of the top from its global route.
