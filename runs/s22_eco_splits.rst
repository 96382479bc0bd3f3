=====================================================================
S22: the top's ECO again, with clock splits in both directions and
routed setup swaps
=====================================================================

S22 ran ``make -j2 signoff THREADS=4 ROUTE_THREADS=8 RUN=S22`` on d8b3bd6
(602aa51 for the pending list) in a build folder that held a copy of
S21's. By content, every stage up to the top's route had the same inputs
as in S21, so the lane's ECO ran again with the same result and the top
started again from its ECO. The RTL is that of 38df207.

1. What S21's top missed, and why
=================================

Read on S21's databases (route and final) in sessions of their own, with
the parasitics of each stage:

- Clock slew at TT, 70.6 ps at ``g_column[3].column_out_credit[0]_reg``.
  The ECO split ``clknet_2_0__leaf_clock_spine_3_out_regs`` (82.7 ps at SS
  before it) at the median of x. The twin, at (458.7, 142.0) um, took the
  flop at (449.2, 175.1) um and four others down to y = 128 um, and the
  leaf's BUFx12 kept the clock load cell beside itself.
- Skew in flat timing, 113.1 ps over the flops at SS. The 14 latest flops
  (537.0 to 540.5 ps) are the sinks of ``clkbuf_1_0__f`` of the clock gate
  ``g_column[0].g_port[2].u_buffer.g_entry[3].u_gate.u_icg_clone136``, a
  leaf that the ECO did not split. The ECO split that gate's other leaf
  (58.7 ps at SS, about 55 ps at TT, under the limit) and placed its twin
  at its group's centre, 21 um from the gate's first buffer. The routed net
  of that buffer then carried 27.4 fF of wire against 4.2 fF before, and
  every leaf behind it came about 20 ps later.
- Setup -32.8 ps at SS, after the hold stage's buffer move. No step after
  the ECO's routed repair made a gate faster: the ECO's setup swaps are
  timed on the route stage's parasitics, and the routed round swapped for
  hold only.

2. Changes
==========

- bd130c8: split_clock_nets parts a leaf's sinks by a median split refined
  with nearest-centre rounds in both directions, and places the twin
  between the buffer and the far group's centre, where its input wire is
  as long as its longest wire to a sink. The routed round of swaps
  (eco_hold.tcl, phase swap) makes every data cell of a path under
  eco_routed_setup_margin one flavour faster before its hold swaps, and
  the hold stage ends with one more such round on its own wires.
- d8b3bd6: the top splits leaves above 62 ps at SS, about 58 ps at TT,
  in place of 58 ps at SS.

Run by hand on S21's route database and parasitics, the new split gave
the spine leaf's twin the two far flops alone, at (456.4, 151.1) um.

3. The run
==========

The top's ECO took the same swaps as in S21 (38 before its repair), split
three leaves (69.7, 65.9 and 82.7 ps at SS) where S21 split five, and
repaired the same five slew nets. Its first two routing sessions stopped
with DRT-1231 at the scan enable pins of
``u_switch.g_column[2].g_port[0].u_buffer`` flops, as in S21, and the third
routed clean. On its extraction:

=================================  ====================  ====================
ECO, SS                            S21                   S22
=================================  ====================  ====================
Before the repair (route stage)    +3.3 ps               +3.3 ps
Routed repair, setup               -65.0 ps (-579.6)     -18.8 ps (-33.1)
After the routed swaps, setup      -65.0 ps (hold only)  +8.0 ps (31 cells
                                                         faster)
After the routed swaps, hold       -16.7 ps              -3.1 ps
=================================  ====================  ====================

The spine leaf that S21's twin left at 70.6 ps now has a twin at
(456.4, 151.1) um with its two far flops alone. The hold stage's slew
move found no buffer over the slew limit beside its driver. The hold stage put two delay
cells (``access_addr[3]_reg/SI`` and
``u_switch.g_column[0].g_port[3].u_buffer.entry[34]_reg/SI``, -3.1 ps),
routed them clean in its third session (the first two stopped at two more
switch scan enable pins), found none in its second round, and its last
round of swaps had nothing left to change: setup +8.0 ps, hold +2.4 ps.
The ECO took 39 minutes and the hold stage 39.

An extraction of the ECO's database by hand, with the TT views alone,
read 56.3 ps of clock slew at the worst register clock pin (the unsplit
leaf of ``g_column[2].g_port[2]``, 60.3 ps at SS), and the latest top
register at SS at 542.1 ps with the SDC's derates, against 577.3 ps on
S21's final database read the same way.

4. Sign-off
===========

=========================  =================================================
Figure                     Top, S22
=========================  =================================================
Setup, SS                  +8.0 ps in ``func``
                           (``g_column[0].u_column.rst_n_reg`` to the enable
                           of ``u_fill.u_issue_gate.u_icg``), +267.3 ps in
                           ``shift`` (sign-off and flat timing)
Hold                       +3.9 ps at SS, +2.4 ps at TT and FF, both modes
                           (sign-off); flat timing +3.9 ps at SS, +2.4 ps at
                           FF
Clock slew, TT             56.3 ps (limit 60), 0 of 11,592 pins over
Insertion and skew         521.5 ps at SS, 359.4 ps at FF; skew over the
                           flops 94.1 ps at SS, 76.4 ps at FF; 97.5 ps at
                           SS with the SRAM clock pins (flat timing)
Cells                      40,702 standard, 2,480 tap, 745,377 fill
Static IR drop             1.03% on VDD, 0.95% on VSS
Power                      258.12 mW at the workload activity
Routed wire                836,916 um, 648,703 vias
SLVT share                 8.5% (``scripts/check_slvt.py``)
Gate-level workload        BENCH PASS, first match 10 cycles, 8.000
                           coordinates per cycle, on both levels' final
                           netlists (315,406 cells with the macros)
Routed checks              floorplan, SLVT and scan shift pass at both levels
=========================  =================================================

The lane gave SIGNOFF PASS again, 29 checks (``runs/s22_signoff_lane.txt``).
With the pending list of 602aa51, which held only the two record items
below, the top gave SIGNOFF OPEN: 29 checks passed and record was open on
those two items alone (``runs/s22_signoff_top_open.txt``).

The two items:

- The fill-limited rate, 0.731 against 0.747 recorded in S16, moved with
  the fill-stream fix (``runs/s21_fill_stream.rst``, section 2), as the
  lane's did.
- The endpoints under the listed exceptions, 12,364 against 12,357. They
  were counted on S21's final database, which S22 shares up to its ECO, in
  a session of its own with the shift constraints, the hold false path
  from ``reg_clk`` to ``core_clk`` lifted and every path between the two
  clocks listed::

      endpoints: 11960
        SDFHx1/D 55
        SDFHx1/SE 11502
        ICGx1/SE 403

  With the two set_max_delay exceptions and the other false path of each
  mode (34, 51, 34 and 51 in ``func``, 42, 55 and 137 in ``shift``) that
  makes 12,364. The flops' count is fixed by the RTL; the clock gates'
  follows the clones that the tree stage makes from the placement (315 in
  S21, beside 93 gates of the RTL, 5 of them on ``reg_clk``). S16's
  database is gone, so its 7 fewer were not counted; they are taken to be
  clones.

5. Record and further draws
===========================

With the pending list emptied, ``signoff run signoff/sxi_top.toml -j 8
--record`` on the same build gave SIGNOFF PASS, 29 checks, and wrote the
top's figures to ``runs/signoff.csv``
(``runs/s22_signoff_top_record.txt``). A further whole run on eb650b5,
with that record and the empty pending list, gave SIGNOFF PASS with 30
checks, the record's 18 items among them (``runs/s22_signoff_top.txt``).

``signoff run --only drc --seed 2`` drew other windows on the same final
layouts: the lane's passed on 37 of its 182 windows (258 rules, 804 s),
and the top's on 372 of its 1,860 (3,289 s). Both runs are PARTIAL by
design, since they judge DRC alone; windows of the two draws may overlap.

6. Trial not taken into the flow
================================

The cause of the crowding, the switch's clock gates standing where the
sinks of many gates overlap, was tried at the tree stage on a copy of
S21's placement, with gates cloned above 20 um in place of 40 (scratch
checkout, not committed). It made 1,180 clones against 315, 913 delay
buffers ahead of the branches against 779, and put the lanes at 495.5 ps
against 480.0; the stage then stopped in the scan restitch with no clock
arrival at ``u_switch.g_column[3].g_port[3].u_buffer.entry[278]_reg``. It
was not taken further in this run.
