===============================================================
S3 and S4: both levels routed again, the top's pins, sign-off
===============================================================

The build folder began this run empty: every stage of both levels was
rebuilt by make from the committed files, so no result of an earlier run
was carried over. Run S3 is the lane on 02928e1 (its stages up to the route
read the same files on a70cf4a) and the top's first route on a70cf4a. Run
S4 is the top again on 02928e1, from its floorplan, with its pins moved
clear of the lanes and of the spine's last M5 pair, on the lane of S3. The
lane routed at eight threads beside the top, each other stage at four.
Figures are at SS unless stated. The commit after 02928e1 changes only a
comment of the ECO script, so that on it make redoes the ECO stage and
those after it.

Changes since S2
================

- Lane: the upper fine stores stand 0.096 um below the lower ones (S2's two
  M4 violations lay between them).
- Scan: every stitched ``scan_in`` and ``scan_out`` has a port buffer.
- Global route holds back capacity per layer, more on M2 and M3; the top's
  own global-route stage keeps 0.25 on M2 and M3 and 0.15 above, since
  0.45 on M2 moved the excess to M4 and ended with 409 overflows.
- The repair after global routing frees ``scan_en``, so that the scan
  enables of the cloned clock gates are repaired.
- The lane's abstract obstructs the whole outline on every occupied layer,
  so that the early and final lane LEF agree.
- Top pins: the edge intervals under the M6 straps take no pin.
- Top tree: repeaters on the pin-to-root and root-to-branch legs, the tree
  builder's repair buffers taken off the trunk, and the delay buffers
  balanced on global-route parasitics.
- ECO: repair may run with up to 100 router violations, and the nets at the
  router's markers are routed again with it; repair is then switched off
  (``eco_repair 0``), see below.
- S4 only: the top's pins keep 1 um from every lane outline, and the
  spine's M5 pairs start half a pitch in.

Lane (S3)
=========

Timing after each stage::

    place: setup WNS 2.6 TNS 0.0, hold WNS 13.5 TNS 0.0
    [INFO RSZ-0032] Inserted 1204 hold buffers.
    cts: core_clk   ss           7548      210.9      251.0      269.0       58.1
    cts: setup WNS 0.2 TNS 0.0, hold WNS 0.2 TNS 0.0
    grt_before_repair: setup WNS -40.8 TNS -294.9, hold WNS -0.0 TNS -0.0
    [INFO RSZ-0032] Inserted 31 hold buffers.
    grt: core_clk   ss           7548      220.2      262.5      279.9       59.6
    grt: setup WNS 0.9 TNS 0.0, hold WNS 5.0 TNS 0.0

The global route put 104,600 units of demand on M2 (139,000 in S2) with
no overflow. Detailed routing took 157 minutes and ended clean: the three
full passes in 100 minutes (S2: 151), and the passes that work around
their markers from 1,511 to 0 in 55 (S2: 2,228 to 2 in 75)::

    [INFO DRT-0199]   Number of violations = 13014.
    [INFO DRT-0199]   Number of violations = 1876.
    [INFO DRT-0199]   Number of violations = 1511.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations left
    Total wire length = 319366 um.
    Design area 9256 um^2 53% utilization.

The three that stood for two passes were M3 and M4 spacing between two
leaf clock nets of the fine record FIFOs and supply vias.

ECO. With the route's extracted parasitics the lane read::

    eco_before: setup WNS -1.4 TNS -1.4, hold WNS -0.4 TNS -0.4

Repair changed 21 cells, and their 42 nets, routed again with every other
wire in place, sent the router over the whole layout: 739 violations after
its first pass (26 minutes) and the second pass half done after 20 more,
with the top's route beside it. At that cost neither level would have
reached sign-off in this run, so that ECO was stopped, its repair was
switched off in the flow (02928e1), and the final database is the routed
one::

    final: core_clk   ss           7548      204.5      246.6      263.8       59.3
    final: core_clk   ff           7548      125.6      152.7      166.5       40.9
    final: setup WNS -1.4 TNS -1.4, hold WNS -0.4 TNS -0.4

Sign-off, lane. ``signoff run signoff/sxi_lane.toml -j 6 --record``
(``s3_signoff_lane.txt``) took 25 minutes. Every check but one passes:
routing (the router's markers and the GDS), DRC in the windows drawn, the
LVS trace, electrical (``scan_out[0]`` now has its port buffer), crossings,
equivalence, the benches, gate simulation, power (31.4 mW on the workload
run at TT) and IR drop. The run ended::

    SIGNOFF OPEN sxi_lane (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, the one open check, misses by a few picoseconds where the ECO would
have repaired::

    fail setup/func/SS: -0.001447 ns, u_fine.u_match.window_a[101]_reg/QN to
         u_fine.match_count_q[1]_reg/D; 1 of 15564 endpoints
    fail hold/func/FF: -0.001686 ns, scan_in[1] to u_job_queue.entry[98]_reg/SI;
         2 of 15564 endpoints
    fail hold/shift/FF: -0.003501 ns, scan_en to u_job_queue.entry[67]_reg/SE;
         7 of 23193 endpoints

The three mutant survivors of the lane's draw (a record FIFO's reset gate,
an aligner's window bit and one pointer bit) are those of S1 and S2; the
check passes at 86.7%, and they still want better tests.

The project's scripts on the final lane::

    check_withdrawn.py   PASS: fakeram_256x128 named nowhere
    check_floorplan.py   PASS (0 failed); utilization 53.3% of 17356 um2, target 52 +- 5
    check_slvt.py        34606 cells, LVT 10231, RVT 21947, SLVT 2428 (7.0%, limit 25%)
    scan_sim.py          PASS: 2 chains of 3774 flops, each pattern out after
                         exactly its chain length (179 s)

Top, first route (S3)
=====================

The first top, on a70cf4a, was placed with setup at +1.8 ps (ideal
clocks) and took its tree, its global route and its detailed route::

    clock: 345 clock gates cloned for registers more than 40.0 um apart
    clock: 0 repair buffers taken off the trunk
    clock: 1383 delay buffers ahead of each branch, lanes at 528.3 ps
    cts_tree: core_clk   ss          11502      526.6      553.8      582.6       56.0
    [INFO RSZ-0032] Inserted 22 hold buffers.
    cts: core_clk   ss          11502      515.2      547.3      578.8       63.6
    cts: setup WNS -140.6 TNS -10273.6, hold WNS -21.7 TNS -123.5
    grt_before_repair: setup WNS -21.4 TNS -110.7, hold WNS -14.8 TNS -818.6
    grt: core_clk   ss          11502      503.3      542.3      573.7       70.5
    grt: setup WNS 0.0 TNS 0.0, hold WNS 5.0 TNS 0.0

The trunk now carries no repair buffer, and balanced on the global route's
parasitics the registers spread by 70.5 ps at global route, against 106.9
ps in S2. The global route ended with no overflow (M2 33.9%, M4 35.3%, M7
0.9% of capacity). Detailed routing took 56 minutes in 21 passes, from
27,202 violations to 31; from the seventh pass to the sixteenth it stood
at 101 or 102::

    [INFO DRT-0199]   Number of violations = 27202.
    [INFO DRT-0199]   Number of violations = 5991.
    [INFO DRT-0199]   Number of violations = 4718.
    [INFO DRT-0199]   Number of violations = 321.
    [INFO DRT-0199]   Number of violations = 102.     (passes 7 to 14)
    [INFO DRT-0199]   Number of violations = 31.
    Total wire length = 816290 um.

30 of the 31 lay at the top's own pins, and none at the M6 straps, where
S2 had 36:

- 18 at eight pins that ended at a lane's corner: five south pins at the
  ends of the channel mouths (``scan_en``, ``scan_in[1]``, ``scan_in[13]``,
  ``scan_in[15]``, ``reg_wdata[20]``) and three at the ends of the spine
  band on the west and east edges. The lane's obstruction now covers its
  whole outline, so the wire from such a pin has no room beside the lane:
  M4 and M5 spacing and end-of-line misses, and one M6 short.
- 12 at four result pins on M4 at the east edge (``res2_data[0]``,
  ``res0_data[46]``, ``res2_data[52]``, ``res1_data[5]``), 4 of them
  shorts to VDD: the spine's last M5 pair ended 0.126 um from the east
  die edge, and the via pads that join it to the rails at every row lay
  in the pins' way.
- one M3 spacing between a signal and VSS in the spine.

The top was therefore laid out again from its floorplan (S4), and this one
went no further.

Top (S4)
========

On 02928e1 the pins keep 1 um from every lane outline, and the spine's M5
pairs start half a pitch in, so that the last ends 4.2 um short of the east
edge. The rest of the flow is that of S3::

    place: setup WNS 1.0 TNS 0.0, hold WNS 13.9 TNS 0.0
    clock: 315 clock gates cloned for registers more than 40.0 um apart
    clock: 1125 delay buffers ahead of each branch, lanes at 514.0 ps
    cts: core_clk   ss          11502      512.6      537.2      562.3       49.7
    cts: setup WNS -146.8 TNS -2828.6, hold WNS -16.9 TNS -77.0
    grt_before_repair: setup WNS -27.8 TNS -164.1, hold WNS -8.9 TNS -1247.9
    [INFO RSZ-0032] Inserted 492 hold buffers.
    grt: core_clk   ss          11502      464.4      515.3      547.9       83.4
    grt: setup WNS 0.3 TNS 0.0, hold WNS 5.0 TNS 0.0

The global route had no overflow. Detailed routing took 63 minutes in 8
passes and ended clean::

    [INFO DRT-0199]   Number of violations = 26965.
    [INFO DRT-0199]   Number of violations = 5547.
    [INFO DRT-0199]   Number of violations = 4548.
    [INFO DRT-0199]   Number of violations = 359.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 808772 um.

With the extracted parasitics, and with the ECO's repair off, the final
database reads::

    eco: repair off (eco_repair 0), 0 routing violations and the timing above stand
    final: core_clk   ss          11502      452.8      492.9      525.0       72.2
    final: core_clk   ff          11502      303.3      324.9      347.1       43.9
    final: setup WNS -89.6 TNS -2191.2, hold WNS -6.9 TNS -16.0

Setup lost 90 ps between the global route and the extracted route. The
worst path runs from the switch's link registers
(``u_switch.link_hit[14]_reg``, clocked at 537.4 ps) to the result
registers (``res2_data[11]_reg``, clocked at 456.9 ps): 80 ps of the miss
is the tree's skew between the two, and the rest a 25-load buffer whose
wire along the spine takes 121.7 ps and arrives with a 366 ps slew. The
delay passes balance each branch to the lanes' insertion on the global
route's wires; after routing the result registers come early. The
flow's -6.9 ps of hold at FF is not in sign-off's view, where hold is met
with +0.1 ps.

Sign-off, top. ``signoff run signoff/sxi_top.toml -j 8 --record``
(``s4_signoff_top.txt``) on the S4 top with the S3 lane's views and GDS.
Passed in themselves: lock, size, design, structure, equivalence, the RTL
and gate-level benches, coverage, mutants, crossings, placement, grid,
power (258.9 mW at TT, each lane counted with the 31.37 mW of its own
run), macros (the lane LEF read at
sign-off now equals the one the top was laid out with), parasitics,
corners, routing, the LVS trace, clocks (S2's 70 ps clock slew at TT is
gone), constraints, exceptions and the SDC. DRC drew 372 of the die's
1,860 windows in 66 minutes and found no miss of the rules that stock
blocks keep, where S2 found 32 at the edge pins; 212,362 markers of 17
rules that stock blocks break too were not judged. Open, each with its
row in ``signoff/pending``:

- slack: setup -89.6 ps at SS, 77 endpoints, TNS -2.19 ns, on the paths
  above; hold is met in both modes at every corner;
- ir: 1.54% on VDD and 1.45% on VSS, limit 1.25%, worst at the lanes'
  centres. This is the first run in which each lane counts with the 31.37
  mW of its own run (the power check's note; total 258.9 mW), where S2's
  0.49% counted only what the lane's Liberty states. The top's straps
  over the lanes (M7 at a 10.8 um pitch, M8 and M9 at 21.6 um) now carry
  251 mW more. Before that note was read, two causes on the layout were
  ruled out: the M6 to M7 vias over each lane are all there (299 on VDD
  over lane 0, its 23 supply straps by 13 top straps), and the sign-off
  layout with the lane view's obstructions taken out read the same 1.54%
  in a trial of the check's own script. Further trials of that script on
  the unchanged layout, each with one layer's resistance cut to a
  thousandth, place the drop in M7 and M8: 1.05% with M7 so, 1.14% with
  M8, 0.57% with both, and 1.54% with M9;
- electrical: 121 pins over the slew limit at SS. The worst four, 2.92
  ns, hang on the net of ``test_mode``'s port buffer, which repair passes
  over while ``test_mode`` is held by case analysis; the others, up to
  0.40 ns, are clock-gate enables, scan enables and input buffers after
  routing, which the ECO would have repaired;
- levels: the lane's run is not a pass.

The run ended::

    SIGNOFF FAIL sxi_top (not signed off): 24 passed; failed: ir, clocks;
    open: slack, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Clocks failed only on its pending row from S2, now removed, and ir on
having no row, now added with the figures above.

Flat timing (``scripts/flat_timing.py``, both final netlists with each
level's SPEF, one corner a session, 318 s at SS and 383 s at FF)::

    flat_timing: setup WNS                -89.6 ps
    flat_timing: core_clk insertion       525.0 ps  (u_switch.g_column[0].g_port[3].u_buffer.entry[169]_reg/CLK)
    flat_timing: earliest register        387.3 ps  (u_lane0/u_fine_b.u_low/clk)
    flat_timing: core_clk skew            137.6 ps  over 71934 clock pins
    flat_timing: hold WNS                 -11.4 ps  (FF)
    flat_timing: core_clk skew             66.7 ps  over 71934 clock pins  (FF)

The earliest pin at SS is a lane's SRAM clock, which the lane's tree
drives early on purpose. The hold misses at FF run from input ports
(``scan_in[18]``, ``res2_ready``, ``res0_ready``) into the switch's
registers; the top's own sign-off, whose port budgets follow the tree,
meets hold on them. S2's misses from the lanes' outputs into the switch
are gone.

The project's scripts on the final top::

    check_withdrawn.py   PASS: fakeram_256x128 named nowhere
    check_floorplan.py   PASS (0 failed); channels 11.016 um at most, clock pin at the centre channel
    check_slvt.py        40169 cells, LVT 19059, RVT 18107, SLVT 3003 (7.5%, limit 25%)
    scan_sim.py          PASS: 20 chains, 71976 flops with the lane netlist in
                         every lane, each pattern out after exactly its length (621 s)

Next
====

- An ECO whose routing is bounded: find why 42 rerouted nets sent the
  router over the whole lane (739 violations after its first pass), and
  repair there the lane's few picoseconds and the top's slews.
- The top's setup: the result registers at the east end of the spine come
  80 ps before the switch registers that feed them. The delay passes
  balance each branch on the global route's wires; after routing they need
  a check against the routed tree, or the result registers a later branch.
- ``test_mode`` free in repair, as ``scan_en`` is, so that its port buffer
  is sized for its net.
- The top's IR drop with the lanes' full power: denser or wider M7 and M8
  straps over the lanes, where the trials place the drop, judged by the
  ir check alone.
- Better tests for the lane's three mutant survivors.

