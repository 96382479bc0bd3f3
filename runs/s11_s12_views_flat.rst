=====================================================================
Runs S11 and S12: the lanes' input slew, the flat timing's parasitics
=====================================================================

Run S11 is ``make -j2 signoff`` on d548fac, on a new machine with an empty
build folder. Its routed top was then read in sessions of its own, which
found the causes behind the top's last slew misses and an error in the
flat timing script (sections 2 to 4). Run S12 is the same command on the
changes that follow from them (section 5).

1. Run S11
==========

``make -j2 signoff`` rebuilt both levels from synthesis to GDS and views
and ran ``signoff run`` on each and the scripts, in 2 hours 44 minutes
(S9: 3 hours 25 minutes; stage times at four threads, eight for routing
and the ECO: lane route 4,788 s, top tree 1,665 s, top global route 637 s,
top route 1,722 s, top ECO 693 s). Every figure equals S9's for the lane
and S10's for the top, which shows the flow repeats exactly at its pinned
thread counts:

- Lane: SIGNOFF PASS, 29 checks, setup +2.617 ps, hold +1.492 ps, 34,608
  cells.
- Top: SIGNOFF OPEN, 29 checks passed, electrical open with the same 7
  scan enable pins up to 0.3406 ns; setup +31.4 ps, hold +1.4 ps, IR drop
  1.03%, 41,127 cells.
- The scripts on the routed databases pass, the flat timing as written
  then included (+13.2 ps setup at SS, +4.8 ps hold at FF, skew 91.3 and
  67.3 ps); section 4 shows why those flat figures were wrong.

2. Where the top's routed slew misses come from
================================================

A session on S11's routed top with its extracted wires, scan_en and
test_mode free, listed the worst load pin of every net. Three kinds of net
stand out:

- Nets into the lanes: 44 nets over the 0.32 ns limit, up to 1.08 ns at
  ``u_lane7/test_mode`` and 912 ps at ``u_lane3/job_data[43]``. None is
  counted by the flow's repair or by sign-off: the lane's timing view from
  ``write_timing_model`` gives its pins no slew limit (and its arcs no
  input slew axis), and sign-off reads the views as given.
- Three nets that the global route had repaired to 60% of the limit on its
  estimates, and which routed far over it. The placement estimate of the
  routed database reads 155, 158 and 185 ps where the extracted wires give
  339, 421 and 330 ps: ``net16123`` (the scan enable of 20 clock gates and
  three registers, driven by ``wire16123``, a buffer of the global route),
  ``net8781`` (a BUFx3 driving one gate 124 um away, whose route runs
  189 um, 81 um of it on M4) and the input port net of ``input403``.
- 568 nets over 60% of the limit, 60 over 80%, 47 over 90%.

The ECO of S10 had repaired with ``repair_design -slew_margin 10``. Its
log shows ``EST-0027: no estimated parasitics. Using wire load models``:
the nets that it changed were judged with no wire at all, so its repair of
``net16123`` passed on paper and read 0.341 ns after routing. Record
``s9_s10_one_go.rst`` took that net for a split of the ECO's; it already
stood after the global route.

A trial on S11's routed database (not committed) repaired each net over
90% of the limit on its own (``rsz::repair_net_cmd``) with changed nets
estimated on placement: with wires of at most 50 um and a 40% margin, 258
buffers in 47 nets, after which no net read over 90% on the estimates.

3. The fix in the flow
======================

- The lane's views now carry the kit's pin limit (320 ps, the
  ``max_transition`` of every pin of its cell libraries) as their library
  default (``flow/lib/abstract.tcl``, ``flow/lib/slew.tcl``). The top's
  placement and global route repair the nets into the lanes, and sign-off
  judges the lanes' pins.
- The ECO repairs each net whose routed slew at any load exceeds 90% of
  the limit on its own, to 40% below the limit and with wires of at most
  80 um, its changed parts estimated on placement (``flow/lib/eco.tcl``);
  ``repair_design`` with a 10% margin follows for the rest.
- ``swap_for_hold`` in the ECO converted a pin's slack from ps to ps once
  more (a factor of 1e12), so that any cell with positive setup slack
  could be slowed for hold where 25 ps was meant. Found by reading the
  code; corrected.

4. The flat timing script read the parasitics in the wrong order
================================================================

``scripts/flat_timing.tcl`` read each lane's SPEF (``read_spef -path``)
and then the top's. The top's nets end at the lanes' pins; read in that
order, OpenSTA kept no wire between a top driver and the loads inside a
lane. A session on S11 timed ``place10746`` to ``u_lane3/hold7383/A``
with 0.0 ps of wire delay and the driver's 163 ps of slew; with the top's
SPEF read first and the lanes' after it, the same pin reads 304.6 ps of
wire delay and 911 ps of slew. The same holds for the clock: each lane's
clock pin sits behind the top's wire and delay buffer, which the flat
figures of S8 to S11 left out.

The script now reads the top's SPEF first, and again after the SDC with
the lanes' once more. It also counts every pin over its slew or
capacitance limit across the lanes' edges (``reports/flat/CORNER_electrical.rpt``),
which it did not before. On S11's databases (d548fac's netlists and SPEF):

=========================  ================  ================
Figure                     SS                FF
=========================  ================  ================
Setup WNS                  +13.1 ps          n/a
Hold WNS                   n/a               +4.1 ps
Insertion, latest flop     565.4 ps          380.0 ps
Skew over the flops        118.4 ps          81.7 ps
Pins over the slew limit   97 (90 in lanes)  78 (71 in lanes)
Verdict                    FAIL              FAIL
=========================  ================  ================

The earlier script, on the same databases, gave 529.7 ps and 91.3 ps at SS
and passed. The new check was thereby seen to fail. Per lane, the flops at
SS stand at (first, last, mean, in ps): top 447.0, 529.7, 495.1; lane 0
473.7, 532.9, 515.8; lane 2 506.1, 565.4, 548.2; lane 6 504.8, 564.0,
546.8; the others between. The ECO had placed each lane's window at the
middle of the top's (target 290.2 ps at the lane's pin) with the lane's
view, which counts the lane's tree from an ideal edge: the ``BUFx2``
delay buffer ahead of lane 2 drives its pin with 100 ps of slew, which the
view cannot see, and the chains' steps overshoot the target by up to 18 ps.
The lanes' flops therefore stand 20 to 53 ps later than planned, and the
skew across the hierarchy misses its 100 ps limit at SS.

5. Run S12
==========

Run S12 is ``make -j2 signoff`` on 13acab7 in a build folder that held
S11's results, so that the lane reran from its ECO and the top from its
floorplan (the lane's early views changed). The top's ECO ran on ab338a5,
whose one change to the flow is the top's delay chains into the lanes
(``flow/sxi_top/eco.tcl``, section 6).

The lane came out as in S11, figure for figure, and signs off (excerpt
``s12_signoff_lane.txt``: SIGNOFF PASS, 29 checks). Its ECO found no net
over 90% of the slew limit, and the corrected hold swap chose the same
cells.

The top changed much more than the lanes' views did:

==========================  ========================  ========================
Stage                       S11                       S12
==========================  ========================  ========================
Placement repair            123 slew misses,          416 slew misses,
                            566 buffers               1,017 buffers
Clock tree, SS registers    491.3 to 551.9 ps         506.2 to 589.4 ps
Clock tree, timing          setup -40.9 ps,           setup -182.5 ps,
                            hold -4.5 ps              hold -20.4 ps
Global route repair         681 slew misses, 1,128    1,437 slew misses, 2,319
                            buffers; 445 hold         buffers; 979 hold
                            buffers                   buffers
Global route                907,014 um, 23.3% used,   1,127,165 um, 29.4%
                            setup -15.6 ps            used, setup -30.6 ps
Global route, SS registers  482.4 to 546.7 ps         482.7 to 583.8 ps
Detailed route              0 violations, 1,722 s     0 violations, 1,806 s
ECO start                   setup -82.8 ps            setup -54.5 ps
ECO, top registers          447.0 to 529.7 ps         514.8 to 600.6 ps
==========================  ========================  ========================

With a limit at their pins, the lanes' inputs drew slew repair at
placement and global route (the nets that fan out to several lanes, and
``test_mode`` with 17 fF at each lane), and the wire grew by a quarter.
The routed top left 23 nets over 90% of the limit, which the ECO repaired
one by one with 43 buffers (its own count line reads 2: it reads a counter
that each ``rsz::repair_net_cmd`` call resets). Then ``repair_timing``
stopped in its first setup move, the removal of a buffer, with GRT-0703
(no segment of the incremental global route connects to the pin
position). S10 had met setup before that step and never removed a buffer
there. The ECO now keeps the buffers that stand
(``-skip_buffer_removal``, 6dc6d8b), and ran again from S12's route
(section 7).

6. The top's delay chains into the lanes
========================================

Section 4 traced the lanes' late flops to the ECO's delay chains. A
session on S11's routed top timed each candidate ahead of the lanes' clock
pins, with and without the wire it takes over (about 26 um, 3.8 fF on the
platform's clock layer):

====================  =================  ================  ===============
Chain                 Delay, no wire     With wire         Slew at pin
====================  =================  ================  ===============
BUFx2 (LVT), 1        33.8 ps            43.4 ps           79 ps
BUFx2 (RVT), 1        45.9 ps            58.1 ps           96 ps
BUFx4 (RVT), 1        41.1 ps            47.6 ps           55 ps
BUFx6f (RVT), 1       23.8 ps            28.1 ps           37 ps
BUFx12f (RVT), 1      18.8 ps            21.3 ps           23 ps
====================  =================  ================  ===============

The BUFx2 chains miss 10 to 12 ps of their own delay and drive the pin
with up to 96 ps of slew, which the lane's view, counted from an ideal
edge, cannot see. The top's chains are now of BUFx12f, BUFx6f and BUFx4
only. In S12's ECO they came out at 49 to 68 ps, towards a target of
359.6 ps at the lanes' pins (S11: 290.2 ps), since the top's own
registers now stand 70 ps later.

7. The top's ECO and sign-off of S12, on 6dc6d8b
================================================

``make -j2 signoff`` on 6dc6d8b in S12's build folder reran the lane's ECO
(its database came out byte for byte as before, so nothing after it
reran) and the top from its ECO. The ECO::

    eco_before: setup WNS -54.5 TNS -1016.2, hold WNS -2.5 TNS -10.8
    eco: 152 threshold voltage swaps
    eco: 23 nets over 90% of the slew limit to repair
    eco: top registers at 514.8 to 600.6 ps
    eco: u_lane0/core_clk at 311.5 ps, target 359.6 ps: 2 BUFx12f_ASAP7_75t_R, 49.4 ps
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 81 cells new or resized, 127 nets to route again
    eco: route attempt 1 stopped at u_switch.g_column\[1\].g_port\[1\].u_buffer.entry\[256\]_reg/SE, its net net14165 to route again
    eco_route: 0 violations left
    eco_estimate: setup WNS -28.3 TNS -214.4, hold WNS 0.9 TNS 0.0
    eco_route: clean

The top's sign-off run (excerpt ``s12_signoff_top.txt``) passes
electrical for the first time: no pin over its slew or capacitance limit
at any corner in either mode, the lanes' pins included; the pending row
of electrical is therefore taken out (the run, which still had it, fails
the check for that reason alone). Slack now fails: setup -63.3 ps at SS
(44 endpoints, ``u_switch.link_hit[6]_reg`` to ``res2_data[81]_reg``) and
hold -3.1 ps at FF (one endpoint, ``u_bridge.hold_addr[7]_reg`` to
``reg_rdata[20]_reg/SI``, in both modes), against +31.4 and +1.4 ps in
S10. It stands in ``signoff/pending``. The record check fails as well,
since the figures moved by more than 2% from those recorded in
``runs/signoff.csv`` (S8): wire length 1.024e6 against 8.08e5 um, cell
area 7,838.9 against 7,315.1 um2, setup slack; it stands in
``signoff/pending`` until the top meets its slack and the record is
written again. Every other check passes: IR drop (1.03%), DRC in the 372 windows
drawn, routing, the LVS trace, clocks, levels and the function checks.

The flat timing of S12, with the parasitics joined:

=========================  ================  ================
Figure                     SS                FF
=========================  ================  ================
Setup WNS                  -63.3 ps          n/a
Hold WNS                   n/a               -3.1 ps
Insertion, latest flop     613.6 ps          415.7 ps
Earliest flop              514.9 ps          n/a
Skew over the flops        98.6 ps           63.6 ps
Pins over the slew limit   0                 0
Verdict                    FAIL              FAIL
=========================  ================  ================

Skew now meets its limit (S11: 118.4 ps), since the strong delay chains
put the lanes where the ECO planned them, and no pin across the lanes'
edges is over its slew limit (S11: 97). Insertion misses 600 ps by
13.6 ps, since the top's tree now reaches its registers 70 ps later
(section 5).

8. What is left
===============

The top's closure has to be found again with the lanes' pins limited:
setup by 63 ps and hold by 3 ps at sign-off, insertion by 14 ps in flat
timing. The causes lie before routing: twice the slew repair at placement
and global route, a quarter more wire and a slower tree. The next steps
are to look at where the new buffers stand and how the spine's wiring
changed (the layout picture ``images/top_s12_final_signals.png`` against
``images/top_final_signals.png`` of S10), to give the nets that fan out to several lanes a planned
buffer tree, and to rebuild the top's tree on the new placement.
