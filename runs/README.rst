====
Runs
====

Each row is one run of the flow or of sign-off that decided something. The
records beside this file give the tool's own lines, the cause and the fix.
Commits name the repository state that the run read. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, ideal clocks before
the clock tree, and placement estimates of the wires.

1. Run table
============

The table lists the stage reached and the main figures of every recorded run.

====  ========  ========  ===============  =========  ========  =======  ==========  ======  =========================
Run   Commit    Level     Stage reached    WNS (ps)   TNS (ps)  Hold     Overflow    DRC     Cells, area, utilization
====  ========  ========  ===============  =========  ========  =======  ==========  ======  =========================
R1    af6fb11   sxi_lane  detailed place   +0.9       0         not run  0           n/a     31,766 cells, 51%
R1    b84d8a7   sxi_top   detailed place   +3.5       0         not run  0           n/a     37,023 cells
R2    5d1becd   sxi_lane  detailed place   +17.3      0         not run  0           n/a     31,675 cells, 4,640 um2, 51.1%
R2    5d1becd   sxi_top   global place     -280.7     n/a       not run  39% tiles   n/a     32,925 cells (synthesis)
R3    26973d3   sxi_lane  detailed place   +16.3      0         not run  0           n/a     31,675 cells, 51.1%
R3    26973d3   sxi_top   detailed place   +0.1       0         not run  0           n/a     29,568 cells (synthesis)
C1    9f39c2c   sxi_lane  global route     -13.0      -32.8     -23.7    0           n/a     4,819 hold buffers, 55%
C1    9f39c2c   sxi_lane  detailed route   n/a        n/a       n/a      0           11,030  first pass 90%, stopped by session end
C1    b84d8a7   sxi_top   clock tree       -46.4      -291      -0.7     n/a         n/a     9,644 hold, 757 delay buffers
C2    58aff7e   sxi_lane  global route     +2.7       0         0.0      0           n/a     5,170 hold buffers
C3    9501e97   sxi_lane  global route     +5.0       0         0.0      0           n/a     1,011 hold buffers
C4    5d599f5   sxi_top   clock tree       -54.4      -606      +0.5     n/a         n/a     trial, skew 32 ps at SS
C5    9501e97   sxi_lane  detailed route   n/a        n/a       n/a      0           20,080  after first pass, stopped
C6    72390f8   sxi_lane  global route     +1.0       0         0.0      0           n/a     1,432 hold buffers, density 0.50
C6    72390f8   sxi_lane  detailed route   n/a        n/a       n/a      0           15,868  after first pass, stopped
C6    5d599f5   sxi_top   clock tree       -9.8       -16.7     +3.1     n/a         n/a     134 hold buffers, skew 31 ps
C6    5d599f5   sxi_top   global route     n/a        n/a       n/a      78          n/a     stopped by GRT-0116
S1    11114fa   sxi_lane  final, GDS       -28.8      -122.6    -41.3    0           2,174   34,996 cells, 53.8%; signoff FAIL
S2    946cfc4   sxi_lane  final, GDS       +2.4       0         +1.6     0           2       34,417 cells, 53.2%; signoff FAIL
S2    946cfc4   sxi_top   global route     -154.5     -355.0    +5.0     102         n/a     registers 526 to 633 ps, skew 107 ps
S2    946cfc4   sxi_top   final, GDS       -148.0     -521.4    -9.5     102         38      39,782 cells; signoff FAIL
S3    02928e1   sxi_lane  final, GDS       -1.4       -1.4      -0.4     0           0       34,606 cells, 53.3%; signoff OPEN (slack)
S3    a70cf4a   sxi_top   detailed route   0.0        0         +5.0     0           31      at global route; 30 violations at pins
S4    02928e1   sxi_top   final, GDS       -89.6      -2191.2   -6.9     0           0       40,169 cells; signoff FAIL (ir)
S5    b22323d   sxi_lane  final, GDS       +2.6       0         +5.1     0           0       35 swaps; signoff OPEN (slack)
S5    6bfe5c9   sxi_top   global route     +43.1      0         +5.0     0           n/a     repair to a 60 ps margin
S5    b971ea3   sxi_top   final, GDS       +13.4      0         -4.8     0           0       40,185 cells; signoff FAIL (ir row, clocks)
S6    e1cfb0e   sxi_lane  final, GDS       +2.6       0         +5.1     0           0       34,608 cells; signoff PASS
S7    b462a10   sxi_top   final, GDS       +13.4      0         +5.3     0           0       lane buffers at pins; signoff FAIL (ir)
S8    b462a10   sxi_top   final, GDS       +13.4      0         +5.0     0           0       40,200 cells; signoff OPEN (electrical)
S9    a4c32d5   sxi_lane  final, GDS       +2.6       0         +1.5     0           0       34,608 cells; signoff PASS; make signoff in one go
S9    a4c32d5   sxi_top   global route     -15.6      -15.6     -1.0     0           n/a     slew repaired to 60% of the limit
S9    a4c32d5   sxi_top   final, GDS       +24.3      0         +2.9     0           0       41,122 cells; signoff OPEN (electrical, 9 pins)
S10   51e3e5c   sxi_top   final, GDS       +31.4      0         +1.4     0           0       41,127 cells; signoff OPEN (electrical, 7 pins)
S11   d548fac   sxi_lane  final, GDS       +2.6       0         +1.5     0           0       34,608 cells; signoff PASS; make signoff, new machine
S11   d548fac   sxi_top   final, GDS       +31.4      0         +1.4     0           0       41,127 cells; signoff OPEN (electrical, 7 pins)
S11   d548fac   flat      flat timing      +13.1      0         +4.1     n/a         n/a     parasitics joined: skew 118.4 ps SS, FAIL
S12   13acab7   sxi_lane  final, GDS       +2.6       0         +1.5     0           0       34,608 cells; signoff PASS; views with slew limit
S12   13acab7   sxi_top   global route     -30.6      -185.5    +5.0     0           n/a     2,319 slew buffers; 1,127,165 um
S12   ab338a5   sxi_top   ECO              -42.4      -180.6    +1.2     0           0       stopped in repair_timing, GRT-0703
S12   6dc6d8b   sxi_top   final, GDS       -63.3      -919.1    -3.1     0           0       43,231 cells; signoff FAIL (slack); electrical met
S12   6dc6d8b   flat      flat timing      -63.3      -1127.2   -3.1     n/a         n/a     insertion 613.6 ps, skew 98.6 ps, FAIL
P1    5d9185f   sxi_top   global route     -49.1      -137.6    +5.0     0           n/a     placer rounds virtual; 910,939 um; reset chain
P2    d050313   sxi_top   detailed place   +29.7      0         +12.9    n/a         n/a     buffers rebuilt as trees, no tree deeper than 6
S13   d050313   sxi_top   global route     +15.8      0         +5.0     0           n/a     928,347 um; registers 447 to 525 ps
S13   d050313   sxi_top   final, GDS       +4.4       0         +5.0     0           0       40,996 cells; signoff FAIL (electrical, clocks)
S13   d050313   flat      flat timing      +4.4       0         +5.0     n/a         n/a     insertion 502.5 ps, skew 86.2 ps; 13 slew pins
S14   35d3cb5   sxi_top   ECO              n/a        n/a       n/a      0           7       routed repair discarded after five sessions; stopped
S15   9e2c3a3   sxi_top   final, GDS       +3.9       0         -1.1     0           0       ECO route by hand, 7 passes; signoff FAIL (slack, hold)
S15   9e2c3a3   flat      flat timing      -1.4       -1.4      -1.1     n/a         n/a     insertion 520.6 ps, skew 90.0 ps; no slew pin
S16   759a981*  sxi_lane  final, GDS       +2.6       0         +1.5     0           0       34,608 cells; signoff PASS; make signoff, new machine
S16   759a981*  sxi_top   final, GDS       +10.6      0         +4.2     0           0       40,916 cells; signoff OPEN (record), PASS with --record
S16   759a981*  flat      flat timing      +10.6      0         +4.2     n/a         n/a     insertion 520.9 ps, skew 87.5 ps; script passes
S17   98fa8db   sxi_lane  final, GDS       +2.6       0         +1.5     0           0       34,608 cells; signoff PASS; make signoff, new machine
S17   98fa8db   sxi_top   final, GDS       +3.9       0         +4.8     0           0       41,015 cells; signoff PASS; views without derate
S17   98fa8db   flat      flat timing      +3.9       0         +2.4     n/a         n/a     insertion 520.6 ps, skew 90.0 ps; script passes
S18   f273bcc   sxi_lane  views, signoff   +2.6       0         +1.5     0           0       views' checks derated; signoff PASS
S18   f273bcc   sxi_top   final, GDS       +4.4       0         -4.6     0           0       41,024 cells; signoff FAIL (slack), OPEN listed
S18   f273bcc   flat      flat timing      +4.4       0         -4.6     n/a         n/a     insertion 520.6 ps, skew 89.9 ps; FAIL (hold)
S19   06af461   sxi_top   global route     +17.8      0         +5.1     0           n/a     derated early views, 560 hold buffers
S19   06af461   sxi_lane  final, GDS       +2.6       0         +1.5     0           0       signoff PASS with goals; DRC --seed 2 passes
S19   06af461   sxi_top   detailed route   n/a        n/a       n/a      0           0       clean in pass 20 of 20; ECO not reached
S19   b5257c3   sxi_lane  views, signoff   +2.6       0         +1.5     0           0       resumed: signoff PASS again, hand-off SDC read back
S19   b5257c3   sxi_top   ECO, hold        +1.5       0         +2.1     0           0       213 swaps; clean in route session 5; no delay cell
T1    b5257c3   sxi_top   clock tree       -24.4      -51.9     -5.3     n/a         n/a     S19's tree again: 9,532 mirrored against 9,531
T2    b5257c3   sxi_top   clock tree       n/a        n/a       n/a      n/a         n/a     FMA and AVX2 masked: equal to T1 through mirroring
S20   896f528   sxi_lane  global route     +0.5       0         +5.0     0           n/a     no mirroring; 391,363 um; stopped in route
S20   896f528   sxi_top   clock tree       -111.8     -309.6    -5.1     n/a         n/a     no mirroring; lanes at 464.8 ps; stopped
S21   38df207   sxi_lane  final, GDS       +2.7       0         +4.2     0           0       34,332 cells; fill-stream fix; signoff PASS with --record
S21   38df207   sxi_top   global route     -16.5      -16.5     +5.3     0           n/a     one endpoint, res1_data[60]_reg
S21   38df207   sxi_top   detailed route   n/a        n/a       n/a      0           7       7 left after pass 30 of 30, in the spine
S21   38df207   sxi_top   ECO              +3.3       0         +1.7     0           2       38 swaps; 2 left after session 3; stopped in 4
S21   cb7c7a6   sxi_top   ECO, routed      -65.0      -579.6    -16.7    0           0       stacks out at the fault; clean in session 3
S21   a31b76d   sxi_top   final, sign-off  -32.8      -68.3     +2.1     0           0       buffer moved; clock slew 70.6 ps; skew 113.1 ps
S22   d8b3bd6   sxi_lane  final, sign-off  +2.7       0         +4.2     0           0       ECO again, same result; signoff PASS
S22   d8b3bd6   sxi_top   ECO, routed      +8.0       0         -3.1     0           0       3 splits in 2-D; 31 routed setup swaps
S22   d8b3bd6   sxi_top   final, sign-off  +8.0       0         +2.4     0           0       slew 56.3 ps; skew 94.1 ps; SIGNOFF PASS
====  ========  ========  ===============  =========  ========  =======  ==========  ======  =========================

\* Run S16 was made on a commit that did not land; its scripts are those
of 759a981, with the record row alone in ``signoff/pending``.

Sign-off runs of the function group are listed in the same way.

====  ========  ========  ============================  ==========================================
Run   Commit    Level     Checks                        Result
====  ========  ========  ============================  ==========================================
B1    b84d8a7   sxi_top   lock, design, bench           bench fails portstall and rowskew
M1    9f39c2c   sxi_top   lock, design, bench, mutants  mutants 25 of 30 (83.3%), control passed
M1    9f39c2c   sxi_lane  lock, design, bench, mutants  mutants pass in both draws
M2    2af373c   sxi_top   lock, design, bench, mutants  mutants 96.7% and 90% caught, pass
V1    18348bf   sxi_lane  coverage                      lines 100%, branches 100%, pass
V1    18348bf   sxi_top   coverage                      lines 100%, branches 99.4%, pass
M3    3c54292   sxi_lane  lock, design, bench, mutants  mutants 90.0% on the lane bench, 93.3% with
                                                        the top bench, pass
M3    3c54292   sxi_top   lock, design, bench, mutants  mutants 100% and 90.0% (control), pass
B2    a256ed7   both      lock, design, bench           new rate window: 8.000 in every lane, pass
M4    5cbd562   both      lock, design, bench,          lane 28 of 30, top 30 of 30 and control 18
                          coverage, mutants             of 20; four survivors argued equivalent
====  ========  ========  ============================  ==========================================

``make -j2 signoff`` has built both levels from an empty build folder and
signed them off in one go four times: runs S9 (3 hours 25 minutes), S11
(2 hours 44 minutes), S16 (2 hours 23 minutes) and S17 (3 hours 17
minutes), each on a machine of its own after S9. Runs S16 (once its
record was written again) and S17 gave SIGNOFF PASS at both levels, on
lane views whose checks carried no derate;
run S18, on the derated views of f273bcc, is the latest and leaves the top
with its hold miss (s17_s18_views.rst).

2. Records
==========

- r1_outline.rst: the first placed lane, and the lane and top outlines.
- r2_top_ports.rst: the top's input ports, counters and result switch.
- b1_slots.rst: jobs queued behind each other in one lane slot.
- m1_mutants.rst: the first mutant runs and their survivors.
- r3_placed.rst: both levels placed with timing met at SS, ideal clocks.
- c1_clock_route.rst: the first clock trees and routing attempt.
- c2_lane_tree.rst: the lane's tree and global route on the current RTL.
- c3_chain_order.rst: scan chains regrouped by clock leaf, SLVT clock buffers.
- c4_top_gates.rst: the top's clock gates cloned, the skid gates' reset.
- c5_lane_route.rst: detailed routing of the densely placed lane.
- c6_spread_lane_top_tree.rst: the lane placed at density 0.50, the top's
  tree and global route.
- s1_lane_routed.rst: the lane routed, its final database and its first
  whole sign-off run; s1_signoff_lane.txt is the run's excerpt.
- s2_both_routed.rst: both levels routed to GDS, the whole sign-off run of
  each level and the flat timing; s2_signoff_lane.txt and
  s2_signoff_top.txt are the runs' excerpts.
- s3_s4_closure.rst: both levels rebuilt from an empty build folder, the
  lane routed clean with only its slack open at sign-off, the top's first
  route (S3) and the top laid out again with its pins clear of the lanes
  (S4); s3_signoff_lane.txt and s4_signoff_top.txt are the runs' excerpts.
- s5_eco_grid.rst: the ECO by threshold voltage swaps and its routed
  repair, the lane's sign-off runs S5 and S6, and the top laid out again
  with a denser M8 grid and a setup margin; s5_signoff_lane.txt,
  s6_signoff_lane.txt and s5_signoff_top.txt are the runs' excerpts.
- s7_s8_top_eco.rst: the top's routed ECO with a clock delay into each
  lane, split leaf clock nets and hold buffers, routed in sessions of their
  own, and its sign-off runs S7 and S8; s7_signoff_top.txt and
  s8_signoff_top.txt are the runs' excerpts.
- s9_s10_one_go.rst: both levels from an empty build folder to sign-off
  in one command, with the top's global route repairing slew to 60% of the
  limit (S9), and the top's ECO with its slew repair on (S10);
  s9_signoff_lane.txt, s9_signoff_top.txt and s10_signoff_top.txt are the
  runs' excerpts.
- s11_s12_views_flat.rst: both levels again in one command on a new
  machine (S11), the causes of the top's last slew misses, the flat timing
  with the parasitics joined across the lanes' edges, and the lanes' views
  with a slew limit and the ECO's repair of each net near it (S12);
  s12_signoff_lane.txt and s12_signoff_top.txt are the runs' excerpts, and
  images/top_s12_final*.png the top's layout pictures of S12.
- s13_placement_tree.rst: the cause of S12's wire in global placement, the
  placement probes P1 and P2, the clock tree balanced to the middle of the
  lanes' window, and run S13 from the top's placement to sign-off;
  s13_signoff_top.txt is the run's excerpt; runs S14 and S15 with the
  ECO's routed repair, s15_signoff_top.txt the excerpt of S15.
- s16_one_go.rst: the ECO's hold round on its routed wires, the flat
  script's port budgets from the top's registers, and run S16, both levels
  from an empty build folder on a new machine, with the record written
  again; s16_signoff_lane.txt, s16_signoff_top.txt and
  s16_signoff_top_record.txt are the runs' excerpts, and
  images/top_final*.png and images/top_place.png held the top's layout
  pictures of S16 until S18.
- s17_s18_views.rst: run S17, both levels from an empty build folder on
  another machine, the lanes' timing views found without derate in their
  checks, and run S18 with the derated views, in which the top misses
  hold by 4.6 ps; s17_signoff_lane.txt, s17_signoff_top.txt,
  s18_signoff_lane.txt, s18_signoff_top.txt and s18_signoff_top_open.txt
  are the runs' excerpts, and images/top_final*.png and
  images/top_place*.png the top's layout pictures of S18.
- s19_window_hold.rst: the bench's sustained-rate window, the early lane
  view with derate, the hold margins and the hold stage, the search for
  the cause of the machines' different figures, and run S19 as far as it
  went; s19_signoff_lane.txt is the lane's excerpt.
- s20_repeat.rst: run S19 resumed at the top's ECO, whose routing
  sessions stopped at one corner of lane 2, the repeats T1 and T2 of the
  top's tree stage that traced the runs' different figures to
  ``optimize_mirroring``, the top grid's M5 straps kept clear of the
  lanes' side edges, and run S20 without mirroring, as far as it went.
- s21_fill_stream.rst: the write buffer's writes that starved the coarse
  stage, the forms of the fix tried on the bench, the new fill-stream tests
  and their mutants, and run S21 on the fix, with the supply via stacks
  taken out at the ECO's routing faults and the slew repair buffer moved,
  to the top's sign-off; s21_signoff_lane.txt and s21_signoff_top.txt are
  the excerpts, and images/top_final_s21.png the top's layout picture.
- s22_eco_splits.rst: the causes of S21's three misses at the top, the
  ECO's clock splits in both directions and its routed setup swaps, and
  run S22 from the top's ECO to SIGNOFF PASS at both levels, with the top
  recorded again; s22_signoff_lane.txt, s22_signoff_top_open.txt,
  s22_signoff_top_record.txt and s22_signoff_top.txt are the excerpts, and
  images/top_final_s22.png, top_final_cells_s22.png and
  top_final_signals_s22.png the top's layout pictures.

The excerpts from S12 on are written by ``scripts/excerpt.py`` from the
run's console output; the earlier ones kept the same lines. In all of them
the run's build folder is written as ``build/``.
