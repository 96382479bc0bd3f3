=========================================================================
Runs S17 and S18: the lane's timing views gain their derate, the top's
ECO misses hold by 4.6 ps
=========================================================================

Run S17 repeated run S16's commit from an empty build folder on another
machine and signed off both levels. While it ran, the cause of the
untraced hold difference at lane 7's scan inputs (runs S15 and S16) was
found in the lane's timing views: their setup and hold checks carried no
on-chip variation derate, so that the top's sign-off, which reads the
lanes through those views, was optimistic at every lane input. Commit
f273bcc puts the derate into the routed views, and run S18 built the top
again from its ECO on: the top then misses hold at FF by 4.6 ps at one
endpoint, which stands in ``signoff/pending``.

1. Run S17
==========

``make -j2 signoff`` on 98fa8db from an empty build folder, on a machine
other than S16's, in 3 hours 17 minutes, with run S18 beside it from the
top's ECO on (stage times at four threads, eight for routing and the
ECO: lane route 4,897 s, top tree 2,191 s, top global route 1,380 s, top
route 2,348 s).

Lane: SIGNOFF PASS, every figure equal to S11 to S16's.

Top: from the clock tree on, the figures are those of S13 and S15 on the
first machine, not S16's: the tree's target for the lanes is 488.6 ps
(S13 488.6, S16 475.3), the routed design reads setup -27.1 ps before the
ECO (S13 -27.1, S16 -0.8), and the ECO makes the same 83 threshold voltage
swaps as S13. Its routed repair routes clean in its third session (first
two stopped at pins without access, DRT-1231); on the repair's extracted
wires hold reads -1.1 ps at FF on S15's path, and the hold round's 6 swaps
bring it to +4.8 ps, the figure that the same round gave on S15's database
(``s16_one_go.rst``, section 1). Two machines of the same kind thus give
one result and a third another, from the clock tree on; the cause is not
traced.

Sign-off (``make -j2 signoff``'s own run): SIGNOFF PASS, 30 checks passed,
the record among them (wire length 825,120 um against S16's 823,409 um,
excepted endpoints 12,357 as recorded). Setup +3.9 ps at SS, hold +4.8 ps
at FF, cell area 7,420.4 um2, power 258.47 mW.

Flat timing: setup +3.9 ps at SS, hold +2.4 ps at FF, at lane 7's
``scan_in[1]`` (top input ``scan_in[15]`` to
``u_lane7/u_job_queue.entry[98]_reg``), insertion 520.6 ps at most, skew
over the flops 90.0 ps at SS and 70.0 ps at FF (108.5 ps at SS with the
SRAM clock pins), no pin over its slew or capacitance limit: the script
passes. The hold that flat timing reads at lane 7 is 2.4 ps lower than the
top's sign-off reads anywhere, which section 2 explains.

2. The lane's views carried no derate
=====================================

The top's sign-off reads each lane through its timing view, which
``flow/lib/abstract.tcl`` writes with ``write_timing_model``, one corner
per session. Flat timing joins both levels' netlists and parasitics and
applies the SDC's derates (0.95 early, 1.05 late, 0.90 and 1.10 on the
SRAM macros) to every cell and net of both levels.

Two causes were tried, each in a session of its own on S17's routed lane
at FF, with the lane's SDC and no driving cell, as the view is written:

- The slew at the lane's clock pin, which the view's checks have no axis
  for: set from 0 to 60 ps, it moved the hold slack at the scan inputs by
  0.65 ps. Not the cause.
- The derate: each check that ``write_timing_model`` wrote equals the same
  check timed with the derates unset, to 0.001 ps (hold at ``scan_in[0]``
  98.92 ps rising, 105.60 ps falling; ``scan_in[1]`` 107.42 and 115.35
  ps). Timed with the SDC's derates the same checks read 107.56, 114.31,
  116.83 and 124.75 ps: the view's holds lie 8.6 to 9.4 ps under them,
  the difference that flat timing found at lane 7 in S15.

The top derates a view's delay arcs as cell delays, but not its check
values, so the late derate on the lane's capture clock and the early
derate on its data path were lost. Over every check of the lane's views
the derated values lie above the view's by 8.7 to 11.2 ps (hold) and 6.2
to 20.4 ps (setup) at FF, 14.2 to 19.2 and 12.5 to 37.3 ps at SS, and
10.7 to 14.0 and 7.9 to 26.4 ps at TT. In S17's top, timed with the
derated views in a session of its own, hold at lane 7's ``scan_in[1]``
reads +1.4 ps at FF (through the S17 views: +10.8 ps; flat timing:
+2.4 ps), and the worst setup at a lane pin reads +62.4 ps at SS (through
the S17 views: +99.7 ps). S17's layout thus meets hold and setup with the
derated views as well, but its sign-off had credited the lane inputs with
up to 11.2 ps of hold at FF and 37.3 ps of setup at SS that they did not
have.

The top's own view, written the same way, had the same fault. Derated
in run S18 (section 4), its 888 hold checks rose by 11.3 to 33.8 ps and
its 888 setup checks by 11.0 to 43.2 ps at SS (7.5 to 22.8 and 7.3 to
31.9 ps at FF), each value timed without derate matching the view within
0.002 ps.

3. Commit f273bcc
=================

- ``flow/lib/view_derate.tcl``: after ``write_timing_model``, the abstract
  session times every setup and hold check of the routed view again with
  input delay 0 on the pin against its clock and no clock uncertainty
  (the top adds its own), first with the SDC's derates and then with the
  derates unset. Each of the view's values must equal the second within
  0.05 ps, or the session fails; the first then replaces it. The early
  view, from the lane's global route, keeps ``write_timing_model``'s
  values: it serves the top's placement, tree and routing, and its
  content, unchanged, left those stages of the top as they were.
- The ECO's routed hold round holds paths into a lane to the level's 2 ps
  (``flow/sxi_top/eco.tcl``), where S16 and S17 held them to 12 ps to
  cover the then untraced difference.
- The cells picture of a die over 200 um wide shows a 120 x 60 um window
  at its centre: the viewer draws no cell smaller than a few pixels, so
  that at 0.5 um to a pixel S16's picture of the top showed no standard
  cell in the spine (``images/top_final_cells.png``, now of S18).

The check in ``derate_view_checks`` was seen to fail once on a bad input:
in a session on S17's routed lane at FF, a copy of S17's view with the
rising hold check of ``scan_in[0]`` moved by 1 ps (98.91755 to 99.91755)
stopped it with ``view_derate: ...: scan_in[0] rise hold is 99.918 ps in
the view, 98.918 ps timed without derate``.

4. Run S18
==========

``make -j2 signoff`` on f273bcc, in a build folder that held a copy of
S17's stages up to the top's route. By the content of their inputs the
stages up to the top's route were S17's, so make ran again only the lane's
views (the early ones came out byte for byte as before), the lane's
sign-off, and the top from its ECO on.

Lane: SIGNOFF PASS (29 checks), its figures unchanged.

Top: the ECO's swaps before the repair equal S17's (83, setup +4.4 ps,
hold +5.0 ps on the route stage's wires). With the derated views the
repair's resizer found 9 endpoints under its hold margin, first among
them ``u_lane7/scan_in[1]`` at -0.6 ps, and put in 9 hold buffers, which
S17 had not needed (28 cells new or resized, 64 nets to route again,
against 19 and 46). The repair routed clean in its third session. On its
extracted wires hold read -16.2 ps; the hold round's 3 swaps left
-4.6 ps at one endpoint, for which no cell qualified:

- hold -4.6 ps at FF in both modes, from
  ``u_switch.g_column[0].g_port[2].u_buffer.entry[243]_reg/QN`` to
  ``...entry[399]_reg/SI``, a scan hop with no cell between the two
  flops, launched by an RVT flop, the slowest flavour in use, so that no
  threshold voltage swap slows it. The capture clock's leaf buffer,
  ``clkbuf_1_1__f_u_switch.g_column[0].g_port[2].u_buffer.g_entry[0].u_gate.u_icg_clone24_gclk``,
  one of the ten leaves that the ECO splits, takes 58.0 ps at FF in S18
  against 43.2 ps in S17, on a leaf routed again after the repair; the
  path had +11.2 ps in S17.

Sign-off (``make -j2 signoff``'s own run, pending list empty): SIGNOFF
FAIL, slack alone failing: setup +4.4 ps at SS, hold -4.6 ps at FF on
that path. Flat timing reads the same hold, -4.6 ps at FF on the same
path, and fails; its setup at SS passes (+4.4 ps). It reads insertion up
to 520.6 ps at SS, skew over the flops of 89.9 ps at SS and 70.3 ps at FF
(108.5 ps at SS with the SRAM clock pins), and no pin over its slew or
capacitance limit.

The miss stands in ``signoff/pending`` with these figures (e25f0c1). A
whole run of ``signoff run signoff/sxi_top.toml -j 8`` on S18's build with
that list (``--out build/signoff/sxi_top_pending``) gave SIGNOFF OPEN, 29
checks passed and slack open, its figures those of the make run (excerpt
``s18_signoff_top_open.txt``).

5. Open after S18
=================

- The top misses hold by 4.6 ps at FF at one endpoint (section 4). The
  ECO's routed hold round only swaps threshold flavours; a path with no
  data cell to slow needs a delay cell on its data net, routed in the
  ECO's routing sessions, or a routed leaf that does not move its capture
  clock. Neither is in the flow yet.
- S18 began from a copy of S17's stages, not from an empty build folder.
- The top's figures from the clock tree on differ between machines of the
  same kind (S13, S15 and S17 against S16); the cause is not traced.
- DRC is judged in the windows that ``signoff`` draws, not over the whole
  die; other draws (``--seed``) were not run.
- The early lane view keeps checks without derate; the top's placement,
  tree and global routing therefore see the lane inputs up to 9.4 ps
  (hold, FF) and 37 ps (setup, SS) more favourably than the ECO and
  sign-off do.
