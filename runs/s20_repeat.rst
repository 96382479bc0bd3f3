===========================================================================
S19 to S20: the top's ECO and sign-off, the cause of unrepeatable figures
===========================================================================

This record continues ``s19_window_hold.rst``. It covers run S19 from the
top's ECO on, two repeats of the top's clock tree stage (T1 and T2) that
found why the top's figures differ between runs, and run S20, which starts
again from an empty build folder without the step that caused it.

1. S19 resumed
==============

S19 ran ``make -j2 signoff THREADS=4 ROUTE_THREADS=8`` from an empty build
folder on 06af461 and stopped when its session ended, during the top's ECO.
The ECO stage had already saved ``eco.odb`` with its threshold voltage
swaps, before routing the rest of its repair, so that file was newer than
the stage's input hash and make took the stage for finished. Since b5257c3
every stage's recipe leaves ``hash/STAGE.pending`` until it ends, and a
stage with that mark runs again (Makefile, stage inputs).

S19 was resumed in its own folder on b5257c3 with the same command. The
stage inputs of b5257c3 equal those of 06af461 by content (the commits
between change the checks, the scripts, the records and the README), so
make ran only the top's ECO and what follows it, and the lane's views and
sign-off again. The lane's hold stage ran again as well: it copies the
ECO's database with its date, so its output is always older than its hash,
and the content it writes is the same.

The lane's sign-off repeated (SIGNOFF PASS, 29 checks, setup +2.617 ps,
hold +1.492 ps), and its hand-off SDC read back in plain ``sta`` with the
same slack as the sign-off session (setup +2.617 ps, hold +1.634 ps in
``sta`` against sign-off's +1.492 ps, which adds its own extraction).

The top's ECO on S19's routed top (this record's figures are from its
log, ``eco.log``):

=============================  ================================================
Step                           Figures
=============================  ================================================
Before any change              setup -91.5 ps, hold -0.5 ps on the route's
                               extracted wires (two corners in one session);
                               the worst paths leave the switch's column
                               buffers on weak placement buffers with 150 to
                               220 ps of slew
Threshold voltage swaps        191 cells faster for 26 setup endpoints, 16
                               slower for hold: setup +1.8 ps, hold +5.1 ps
Lane clock pins                buffers ahead of lanes 4 and 5 (28.1 and 28.4
                               ps); the other six within reach of the target
                               (270.8 ps at SS)
Clock slew                     15 leaf nets of the switch's cloned gates with
                               58 to 89 ps at their sinks split in two
Electrical                     3 buffers on 3 nets over 90% of the slew limit
Routed change                  28 cells new or resized, 67 nets to route again
=============================  ================================================

The route of that change ran in sessions of its own (``route_in_sessions``):

=======  ====================================================================
Session  Result
=======  ====================================================================
1        stopped with no access point at a scan enable pin (DRT-1231)
2        stopped at a data pin (DRT-1231)
3        1 spacing fault left after every pass from the ninth on: VSS
         against ``net28812`` on M4, where the grid's via stack stands at
         the corner of lane 2 (440.1, 176.1 um)
4        that net routed from nothing: the same fault through every pass,
         then a short on M2 between two other nets at the same corner
5        the two nets of the short routed again: clean after 18 passes,
         the 207 swaps made again; setup +48.0 ps and hold -5.2 ps on the
         global route's estimate of the new wires
=======  ====================================================================

The ECO's hold round on its routed and extracted wires then swapped 6
cells, for setup +1.5 ps and hold +2.1 ps in its two-corner session, and
the ECO stage ended after 3,821 s. The hold stage, the first on a routed
top, found no endpoint under its 2 ps and put in no delay cell.

The final stage read the top at setup +1.5 ps and hold +2.1 ps. Its
hand-off SDC, read back on the final netlist and SPEF, read hold at -1.17
ps at FF: from ``desc_data[1]`` through its input buffer to
``u_dispatch.entry_desc[1]_reg/D``, whose clock arrives at 338.4 ps
against the 301.3 ps that the input's budget counts from. The hand-off
session reads the parasitics before the constraints, and the final, ECO
and hold sessions read the constraints first, when the registers' mean
clock arrival that sets the port budgets had no wires. So the ECO and the
hold stage judged this input path against a budget 3 ps easier than
sign-off's. Since fd2fade those sessions read the constraints again after
the parasitics.

The five sessions took about an hour beside S20. The faults of sessions 3
and 4 and the last faults of the top's own route (passes 14 to 19: VDD
against a signal on M3, lane 2's obstruction against a signal on M4) all
lay within 3 um of lane 2's south-east corner. There the spine's M5 VSS
strap stands 0.048 um east of lane 2's side edge and ends at the lane's
halo, with a via stack down to the rails at every row; across the channel a
VDD strap stands 0.024 um west of lane 3. Since 4d05b06 the top's grid
takes out every M5 strap segment within 1 um of a lane's side edge, with
its vias and pads (``flow/sxi_top/pdn_after.tcl``): in S19's grid, two
pairs in the spine at the two middle channels (x 289 and 300 um, 440 and
451 um) and two full-height straps in those channels, 8 segments with
3,125 vias and pads. The grid stage on S19's floorplan then ended with
every shape of VDD and VSS connected (209 s); no placement or route has
run on it yet.

Since 5cbe1d5, a session that leaves markers only at nets already routed
again passes the next one the marker's box, and every signal net whose
pins span that box grown by 1 um is routed again (121 nets at S19's fault).
It was not needed in S19, whose fifth session routed clean. It was tried
once on a copy of S19's fourth session's input: the nets
were destroyed and the route went down to 53 violations in its sixth pass,
where the trial was stopped to free the cores; whether it ends clean is not
known.

S19's top sign-off and the project's scripts
---------------------------------------------

``signoff run signoff/sxi_top.toml -j 8`` then ran on S19's top (the verdict
lines below, as printed before the session's time ran out; drc, levels,
goals and record had not printed)::

    PASS  lock, size, structure, bench, equiv, design, crossings, coverage,
          gatesim, parasitics, electrical, placement, corners, power, rtl,
          grid, lvs, macros, ir, exceptions, clocks, constrained, sdc,
          routing, mutants
    OPEN  slack        24 of 30 items passed, 818 s
        fail hold/func/FF: -0.002821 ns (at least 0), desc_data[1] to
        u_dispatch.entry_desc[1]_reg/D; 1 of 26158 endpoints miss
        (the same endpoint at SS, -1.2 ps, and TT, -0.1 ps, in both modes)

Every other item of the slack check passed, setup included. The flat timing
passed at SS (setup +1.5 ps, insertion 529.8 ps, skew over the flops 95.4
ps, 120.3 ps with the SRAM clock pins, no slew or capacitance miss) and
failed at FF on the same input path (hold -2.8 ps; skew 70.7 ps). The
withdrawn-shape script (failing once on its bad input, then passing on the
netlists), the floorplan and scan checks of both levels passed, and the
SLVT share of the top's final netlist is 8.2%. The gate-level workload (``make
gate-workload``) passed on S19's final netlists, the top's with the eight
lanes' linked in (317,054 cells, built in 10 min 40 s, 3.1 GB)::

    FIGURE first_match_cycles 10
    FIGURE coords_per_cycle 8.000
    PASS gate_workload: BENCH PASS on the gate-level top, first_match_cycles 10, coords_per_cycle 8 (643 s) ``signoff/pending`` now lists
the top's miss as S19 reads it, and the flat timing's.

2. Repeatability: the cause
===========================

The top's figures from the clock tree on differed between machines (S13,
S15 and S17 against S16, ``s19_window_hold.rst``, section 4). Two repeats
of the top's clock tree stage ran on this machine from S19's placement,
with the stage's inputs equal to S19's by content and four threads, each
in a scratch folder of its own:

====  ================================================  ===================
Run   Change                                            Result
====  ================================================  ===================
T1    none                                              every line of the
                                                        log equal to S19's
                                                        up to
                                                        ``optimize_mirroring``;
                                                        9,532 cells
                                                        mirrored against
                                                        9,531
T2    the C library's FMA and AVX2 code paths masked    equal to T1 up to
      (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``)  and through
                                                        ``optimize_mirroring``
                                                        (9,532)
====  ================================================  ===================

T1's database differs from S19's in one cell: ``clock_delay_323``, a delay
buffer of the tree, stands in orientation MY in T1 and R0 in S19, at the
same location; every other cell has the same master, location and
orientation. The tree, the repair and every report before mirroring are
equal, and so are the timing reports at the end of the stage. The cell's
orientation moves its pins and so the tree's wires, and from there the
global route, the routed tree and every later figure can differ.

``optimize_mirroring`` keeps the nets' bounding boxes in a hash table keyed
by the nets' addresses in memory, builds its list of candidates from that
table's order, and sorts it by wire length, so that nets of equal length
keep the table's order. A cell's mirroring is judged against the boxes that
the cells before it left, so the order decides which cells are mirrored.
The addresses follow the process's memory layout, which changes with
address randomization and with everything allocated before, such as the
length of the build folder's path (T1 and T2 used scratch folders of one
length, S19 its own build folder).

T2 shows that the C library's FMA and AVX2 code paths, which do change the
results of its math functions on this machine (a probe's checksum changed),
do not move the tree stage's figures up to that point. The end of T2 is not
used: the stage script in its checkout changed under it, and its last step
stopped with a Tcl error.

Since 896f528 the flow runs no ``optimize_mirroring`` (``flow/lib/place.tcl``
and ``flow/lib/cts.tcl``). It had gained 0.3% (top) and 1.0% (lane) of
wire length after placement and 0.4% and 1.1% after the tree. In S20's
lane, without it, global route reported 391,363 um against S19's 391,853
um, and the lane's global route closed at setup +0.5 ps and hold +5.0 ps
(S19: +0.9 ps and +5.0 ps). The route stage allows 30 passes since the
same commit (S19's top needed 20).

Two runs of the top on two machines with equal figures have not been shown:
this session had one machine.

3. Run S20
==========

S20 runs ``make -j2 signoff THREADS=4 ROUTE_THREADS=8 RUN=S20`` from a clean
clone of 896f528 with an empty build folder (its own folder outside the
checkout). Its checkout was moved to 5cbe1d5 while the lane was in detailed
route and the top in global route; that commit changes only the ECO's
routing sessions, which no stage had read yet. Its lane's route and the
top's global route were held stopped for about an hour while S19's ECO
routed, so that the machine was not oversubscribed.

=========================  =================================================
Stage                      Figures
=========================  =================================================
Lane global route          setup +0.5 ps, hold +5.0 ps, 391,363 um (S19:
                           +0.9 ps, +5.0 ps, 391,853 um)
Top placement              setup +12.4 ps, hold +13.1 ps (S19: +16.9 ps,
                           +13.0 ps)
Top tree                   lanes' flops 158.7 to 256.5 ps after their pin,
                           balanced to 207.6 ps; lanes at 464.8 ps;
                           registers 464.7 to 524.3 ps at SS, skew 59.6 ps;
                           setup -111.8 ps, hold -5.1 ps after repair (S19:
                           -24.4 ps, -5.3 ps)
=========================  =================================================

S20 was stopped with the lane in its second detailed route pass and the
top in global route, once the grid change above was made: it changes the
grid stage's inputs at both levels (``flow/lib/pdn.tcl`` sources the
level's ``pdn_after.tcl``), so both levels' later stages run again. The
stop left ``hash/route.pending`` (lane) and ``hash/grt.pending`` (top) in
the build folder, which the next make reads as unfinished.

S20 was then started again from an empty build folder on 6531cb3 (moved to
46d970d before any ECO stage, which that commit alone changes), with the
same command under ``nice`` so that S19's sign-off kept the cores it
needed.
