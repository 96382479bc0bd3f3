==========================================================
Runs S9 and S10: both levels in one go, the top's slew
==========================================================

Run S9 is ``make -j2 signoff`` on a4c32d5, in a checkout with an empty
build folder: both levels from synthesis to GDS and views, then ``signoff
run`` on each level and the project's scripts on the routed databases, in
one command. It took 3 hours 25 minutes. Run S10 is the top's ECO of S9
again on 51e3e5c, with its slew repair on (section 4), and the top's sign-off
run on it.

1. The change of S9
===================

Run S8 left 85 pins over the 0.32 ns slew limit at SS after routing, at
input buffers and at the scan enables of the switch's cloned clock gates.
The global route's repair had worked to 90% of the limit on its estimated
wires, and the worst pin (``input413/A``, 0.436 ns) came out at 1.51 times
that target. The top's global route (``flow/sxi_top/grt.tcl``) now repairs
to 60% of the limit (``grt_slew_margin 40``, which allows 1.67 times), and
repairs slew again at the start of its second timing round
(``grt_round_slew_repair``), since the first round's hold buffers on
``scan_en`` load those same enables. The lane keeps its settings.

The global route's log::

    [INFO RSZ-0034] Found 681 slew violations.
    [INFO RSZ-0038] Inserted 1128 buffers in 557 nets.
    [INFO RSZ-0032] Inserted 445 hold buffers.           (round 1)
    [INFO RSZ-0034] Found 137 slew violations.            (round 2)
    [INFO RSZ-0038] Inserted 71 buffers in 133 nets.
    grt: 1 pins over their slew limit
    grt: core_clk   ss          11502      482.4      521.9      546.7       64.3
    grt: setup WNS -15.6 TNS -15.6, hold WNS -1.0 TNS -1.0

The round-2 repair found 137 pins over 60% of the limit after the first
round's 445 hold buffers, which confirms where S8's misses came from. One
setup endpoint was left at -15.6 ps (S5: +43.1 ps), which the ECO
repairs on extracted wires. The global route had no overflow (23.3% of
capacity used, 907,014 um).

2. Run S9
=========

Stage times at four threads, eight for routing and the ECO:

=================  ==========  ==========
Stage              Lane        Top
=================  ==========  ==========
Clock tree         96 s        1,618 s
Global route       133 s       636 s
Detailed route     4,675 s     1,626 s
ECO                370 s       628 s
Sign-off run       about 30    38 min
                   min
=================  ==========  ==========

Detailed routing ended with no violation at both levels (lane: 13,014,
1,876, 1,511, 62, 3, 3, 0; top: 26,697, 5,472, 4,490, 252, 98, 8, 2, 0).
The top's ECO::

    eco_before: setup WNS -82.8 TNS -186.6, hold WNS -12.4 TNS -35.5
    eco: 68 threshold voltage swaps
    eco: 9 pins over their slew or capacitance limit
    eco: setup WNS 24.3 TNS 0.0, hold WNS -3.4 TNS -5.6
    eco: top registers at 447.0 to 529.7 ps
    eco: u_lane0/core_clk at 237.5 ps, target 290.2 ps: 1 BUFx4_ASAP7_75t_R, 50.8 ps
    eco_route: wires of 1 more nets destroyed
    eco_route: 0 violations left
    eco_route: clean

The lane came out as in run S6, figure for figure (34,608 cells, setup
+2.617 ps, hold +1.492 ps), and its sign-off run (excerpt
``s9_signoff_lane.txt``) gives SIGNOFF PASS with 29 checks (the record
check now runs too). The top's run (excerpt ``s9_signoff_top.txt``) passes
29 checks and leaves electrical open: 9 pins over the slew limit at SS (8
at TT and FF), against 85 in S8, worst ``_27174_/B`` at 0.421 ns. Setup
+24.3 ps, hold +2.9 ps (FF), IR drop 1.03% on VDD, DRC passes in the 372
windows drawn, 41,122 cells (8.8% SLVT). The command ended with status 0,
since ``signoff run`` returns 0 for a run whose only open check has its
pending row.

The flat timing of S9 reads +13.2 ps of setup at SS and +4.8 ps of hold at
FF, insertion up to 529.7 ps, and skew over 71,886 flops of 90.1 ps at SS
and 66.9 ps at FF (113.8 ps at SS with the SRAM clock pins). The scripts
on the routed databases pass: withdrawn shape, floorplan and utilization,
SLVT share (lane 7.0%, top 8.8%) and the scan shift of 2 lane and 20 top
chains.

3. The nine pins of S9
======================

A session on the routed top with its extracted wires (scan_en and
test_mode free) found nine pins over the limit on three nets:

- ``net8781``: the placement buffer ``place8781`` (BUFx3) drives one
  OAI21 124 um away, 39 fF of wire; 0.421 ns at ``_27174_/B``.
- ``reg_wdata[23]``: the port on the south edge and its buffer
  ``input403`` stand 128 um apart; 0.330 ns at ``input403/A``.
- ``net16123``: ``wire16123`` (BUFx16f) drives the scan enables of 20
  clock gates of ``u_switch.g_column[0].g_port[3]`` and three registers,
  over 86 x 24 um; seven gates at 0.336 to 0.339 ns.

4. Run S10
==========

With so few nets, the top's ECO now repairs slew as well
(``eco_slew_repair 1`` in ``flow/sxi_top/eco.tcl``; S7's trial with 43
buffers had made the router diverge). On the routed top of S9::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: route attempt 1 stopped at u_dispatch.writing\[0\]_reg/SE, its net net13118 to route again
    eco_route: wires of 1 more nets destroyed
    eco_route: 0 violations left
    eco_estimate: setup WNS 37.1 TNS 0.0, hold WNS 3.8 TNS 0.0
    eco: route attempt 2 routed clean

The sign-off run of S10 (excerpt ``s10_signoff_top.txt``, run with the
electrical pending row taken out, so that the check fails rather than
stays open) leaves 7 pins over the limit at every corner in both modes, all
on ``net16123``, worst 0.341 ns at
``u_switch.g_column[0].g_port[3].u_buffer.g_entry[2].u_gate.u_icg_clone31_clone149/SE``.
The other two nets are repaired. The repair had judged the new nets on
estimates with a 10% margin (``EST-0027``: no estimated parasitics for
them), and the split scan enable came out over the limit again after
routing.

Every other check passes: setup +31.4 ps (SS), hold +1.4 ps (FF), IR drop
1.03% on VDD, DRC in the 372 windows drawn, routing, the LVS trace, levels
and the function checks; 41,127 cells, 8.8% SLVT. With the pending row in
place the run is SIGNOFF OPEN with electrical alone. The flat timing of
S10 reads +13.2 ps of setup at SS and +4.8 ps of hold at FF, insertion up
to 529.7 ps, and skew over the flops of 91.3 ps at SS and 67.3 ps at FF
(114.9 ps at SS with the SRAM clock pins); the scripts on the top's routed
database pass (withdrawn shape, floorplan, SLVT share, scan shift of 20
chains).

5. What is left
===============

The electrical check stays open with the seven scan enable pins of S10.
The next step is a slew repair in the top's ECO that works to the same 60%
of the limit as the global route, or the scan enable's load split by hand
there; either reruns only the ECO and the stages after it.
