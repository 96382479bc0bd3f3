===========================================================
Run S13: the top's placement and its clock tree's target
===========================================================

Run S12 had met the slew limit at every pin of the top and missed setup by
63.3 ps. Its record (``s11_s12_views_flat.rst``) put the loss down to the
slew repair that the lanes' new pin limit called for. A closer reading of
its logs found the cause earlier, in global placement, and a second one in
the clock tree's target (sections 1 and 3). Probes P1 and P2 tried the
placement fixes in sessions of their own on S12's floorplan and lane views
(section 2); run S13 is ``make -j2 signoff`` on d050313 with both fixes,
from the top's global placement on (section 4). The lane's stages ran again
where their scripts changed and gave byte-identical databases, so nothing
after them ran again.

Timing is at SS with 5% OCV and 30 ps setup uncertainty.

1. Where S12's wire came from
=============================

S12's global placement ended with a jump: its last 40 iterations took the
half-perimeter wire length from 570,206 um to 767,758 um (+35%), where
S11's ended at 586,032 um. The placer's second timing-driven round, at an
overflow of 0.19 and iteration 983, had kept the 1,166 buffers of its
virtual repair (``-keep_resize_below_overflow`` defaults to 1.0, so every
round keeps them), and the placer went on to its target overflow from
there. S11's round had come at iteration 862, and its wire length rose 5%
after it. A session summed the half-perimeter of every signal net:

=====================  ==============  ===============  ============
Database               Nets into a     Other nets (um)  Total (um)
                       lane (um)
=====================  ==============  ===============  ============
S11 global placement   114,202         499,574          613,776
S12 global placement   158,878         623,852          782,730
S11 placed             110,926         506,694          617,620
S12 placed             152,371         632,043          784,414
=====================  ==============  ===============  ============

The nets away from the lanes grew as much as those into them, so the lanes'
slew limit was not the cause. The placed top then needed 1,017 slew
buffers in the place stage (S11: 566), its registers spread over more of
the spine, and the tree, the global route (1,127,165 um against about
907,000) and setup all followed.

2. Placement probes
===================

P1 (the content of 5d9185f, read by hand from S12's floorplan to the global
route): every timing-driven round virtual
(``-keep_resize_below_overflow 0`` in ``flow/sxi_top/placement.tcl``). The
placement ended at 509,288 um, and the placed top's signal nets at
595,355 um. But with no kept round, the place stage's ``repair_design``
buffered the placed nets alone: 8,599 buffers in 1,961 nets, setup -640.4
ps before timing repair and -3.0 ps after it. A session that followed each
driver's buffers found chains along the nets' Steiner trees: 25 buffers
deep from column 0's reset register to its 345 loads, 14 to 18 deep on the
switch's 112-load select nets, where S11 had at most 7. Through the tree
and global route P1 reached 910,939 um, but missed setup by 49.1 ps at the
global route on that reset chain, at the enable of a cloned clock gate
(``u_switch.g_link[0].u_gate.u_icg_clone80_clone237_clone298/ENA``, 560 ps
of buffers from the register).

P2 (the content of d050313, place stage only): the resizer's full
rebuffering (``rsz::fully_rebuffer``), which the placer's kept rounds run
after their repair, now runs after the place stage's ``repair_design``.
It took out 8,372 buffers and put 4,609 in, left no tree deeper than 6,
and gave setup +31.9 ps before timing repair and +29.7 ps after it
(S11: +1.0 ps, S12: -2.1 ps), at 597,712 um of signal half-perimeter.

3. The clock tree's target
==========================

The top's tree stage balanced its registers against the lanes' latest
flops: each lane pin's arrival plus the view's maximum clock tree path. The
top's registers then stood at the late end of the lanes' window, and the
ECO, which centres the lanes' window on the top's, delayed every lane pin
by about 50 ps (S12: 49 to 68 ps); the lanes' latest flops read 613.6 ps in
flat timing, over the 600 ps limit. The target is now the middle of the
view's window, the mean of its minimum and maximum clock tree paths (210.1
ps after the pin in the early view, against 255.4).

4. Run S13
==========

``make -j2 signoff`` on d050313 (build folder from S12, so the lane's
stages ran only where their scripts changed: gplace, place and ECO each gave
a database byte-identical to S12's).

Top, stage by stage against S12:

==========================  ==================  ==================
Stage                       S12                 S13
==========================  ==================  ==================
Placed: repair buffers      1,017               8,599, then 4,836
Placed: setup               -2.1 ps             +29.7 ps
Tree target (lanes at)      540.6 ps            488.6 ps
Tree: registers at SS       506.2 to 589.4 ps   473.0 to 520.3 ps
Tree: setup, hold           -182.5, -20.4 ps    -51.4, -4.5 ps
Global route: wire          1,127,165 um        928,347 um
Global route: setup, hold   -30.6, +5.0 ps      +15.8, +5.0 ps
Routed: setup, hold         -54.5, -2.5 ps      -27.1, +0.9 ps
ECO swaps: setup, hold      -42.4, +1.2 ps      +4.4, +5.0 ps
Signed off: setup, hold     -63.3, -3.1 ps      +4.4, +5.0 ps
==========================  ==================  ==================

S13's route took 2,753 s and left no violation; the ECO made 83
threshold voltage swaps (S12: 152). It then planned its routed
repair: top registers at 430.6 to 482.1 ps, the lanes' pins at 228.8 to
256.1 ps against a target of 258.2 ps (one strong buffer ahead of five
lanes, none ahead of three), ten leaf clock nets over 58 ps at SS split,
and four nets over 90% of the slew limit buffered. Its first two routing
sessions stopped at pins without access (DRT-1231), and the third ended
its six passes with 12 violations, shorts and end-of-line spacing beside
two clock leaf nets. The ECO took any session that ended with violations
for a failure and discarded the routed repair, so the swaps alone stand in
the final database. The ECO now runs another session with the nets at
the markers destroyed as well (35d3cb5).

Sign-off (excerpt ``s13_signoff_top.txt``): SIGNOFF FAIL, 26 checks passed.

- slack: setup +4.4 ps at SS and hold +5.0 ps at FF, in both modes at
  every corner. It fails only on S12's pending row, under which nothing
  now fails; the row is taken out.
- electrical: 13 pins over the 0.32 ns limit at SS (8 at TT, 6 at FF),
  worst ``_32354_/A1`` at 0.36 ns: the nets whose repair was discarded.
- clocks: 2 register clock pins at 66.4 ps of slew at TT (limit 60 ps),
  on a leaf net that the discarded repair would have split.
- record: open; wire length 824,570 um against 808,310 um recorded in S8
  (2.0%), excepted endpoints 12,357 against 12,362.
- IR drop 1.03%, DRC passes in the 372 windows drawn, LVS trace passes,
  40,996 cells, SLVT 8.3%.

Flat timing (``make -j2 signoff``'s own run of the script): setup +4.4 ps
at SS, hold +5.0 ps at FF, insertion 502.5 ps at most (S12: 613.6 ps),
skew over the flops 86.2 ps at SS and 63.8 ps at FF (114.2 ps at SS with
the SRAM clock pins, earliest 388.3 ps at ``u_lane4/u_fine_b.u_low``), and
13 pins over the slew limit at SS, 6 at FF: the script fails on those
alone. The scan shift simulation passes at both levels.

5. Runs S14 and S15: the ECO's routed repair
============================================

S14 was ``make -j2 signoff`` on 35d3cb5 (a build folder copied from S13):
its ECO ran the same three routing sessions as S13, then two more with the
nets at the markers destroyed, which ended with 26 and 7 violations, and
discarded the routed repair again. The run was stopped after the ECO. The
lane's ECO database of S14 differed from S12's in 118 bytes of an index
table, with the same log; its views and netlist came out identical, so the
top's inputs did not change.

The third session alone, run by hand on S14's ECO input with 20 passes
allowed, reached no violation in its seventh pass (12 after the sixth) and
saved the ECO stage: 83 swaps made again, estimate setup +16.2 ps and hold
+1.9 ps. The session script with that limit is 9e2c3a3. S15 is that ECO
database with ``make -j2 signoff`` on 9e2c3a3 for the rest (the pending
list of 5dafa23 read by the top's sign-off): make rewrote
the ECO stage's input hash from 9e2c3a3's files and found the database
newer, so it ran final, GDS, views, ``signoff run`` and the scripts. The
ECO stage of S15 was therefore not run by make from its first step; the
session that made it is the third of the ECO's sessions under 9e2c3a3, on
the same input database and nets, at the same thread count.

The final stage's extracted report read setup +3.9 ps and hold -1.1 ps at
FF. Sign-off (excerpt ``s15_signoff_top.txt``):

- electrical and clocks pass: no pin over its slew or capacitance limit,
  no clock pin over 60 ps at TT.
- slack fails on hold alone: -1.1 ps at FF in both modes, 2 endpoints,
  from ``u_switch.g_column[0].g_port[0].u_buffer.push_data[30]_reg`` to
  ``u_switch.g_column[0].g_port[2].u_buffer.entry[354]_reg`` through one
  inverter, where the capture clock arrives 82 ps after the launch clock
  at FF. The ECO's hold rounds ran before its routed repair, and nothing
  times the routed repair's own result on extracted wires before the final
  stage.
- record: open; wire length 825,120 um against 808,310 um recorded in S8
  (2.1%), excepted endpoints 12,357 against 12,362.
- Every other check passes: IR drop 1.03%, DRC in the 372 windows drawn,
  LVS trace, 41,015 cells, SLVT 8.4%. The scan shift simulation passes at
  both levels.

Flat timing on S15: setup -1.4 ps at SS, from the ``core_rst_n`` input
to ``u_switch.g_result[3].u_port.in_ready_reg`` (sign-off, which budgets
the ports by the tree, meets setup at +3.9 ps), hold -1.1 ps at FF on
sign-off's path, insertion 520.6 ps at most, skew over the flops 90.0 ps
at SS and 70.0 ps at FF (108.5 ps at SS with the SRAM clock pins), and no
pin over its slew or capacitance limit.

6. Open after S15
=================

- Hold, 1.1 ps at two endpoints: a round of hold repair on the routed
  ECO's extracted wires, as a stage of its own after the routed repair.
- Flat setup at the ``core_rst_n`` input (-1.4 ps): the flat script's
  port budget against sign-off's.
- The ECO stage as make runs it from its first step, to confirm S15's
  database.
- The record, once every other check passes.
