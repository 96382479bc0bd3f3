=====================================================
S1: the lane routed, its final database and sign-off
=====================================================

The lane of C6 (placed at density 0.50) was routed at twelve threads with
the pass count of 7b96e2c, and taken to its final database, GDS and views on
11114fa. Figures are at SS unless stated.

Detailed routing. The router counts passes from 0, so three passes ran, in
about 115 minutes::

    [INFO DRT-0199]   Number of violations = 15868.
    [INFO DRT-0199]   Number of violations = 2804.
    [INFO DRT-0199]   Number of violations = 2174.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     49      0     22      0      8      0
    EOL                  0    164      0     29      0     26      0      2      0      0
    Metal Spacing        3     62      0    221      0     67      0     14      0      6
    Recheck              1    156      0     97      0     10      0      0      0      0
    Short                0    107      4     90      0     35      0      1      0      0
    eolKeepOut           0    774      0    113      0    104      0      9      0      0
    Total wire length = 315204 um.
    Design area 9342 um^2 54% utilization.

ECO and final database. With the extracted parasitics the routed lane read
-28.8 ps setup (TNS -122.6 ps) and -0.05 ps hold. The worst paths end at the
fine macros' address and write data pins, from the match array::

    u_fine_b.u_low/addr_in[4] (fakeram_256x64)   -28.80
    u_fine_a.u_low/wd_in[40] (fakeram_256x64)    -11.32
    u_sum_a.u_mem/addr_in[7] (fakeram7_256x32)    -7.31
    out_data[107] (output), hold                  -0.05

A first ECO repaired them (22 cells new or resized, 51 nets) but its routing
pass reworked every region with a violation, as long as a whole pass, and was
stopped. The ECO stage now waits for a clean route (11114fa). The final
database holds 273,029 fillers in the three threshold flavours (the placer
stopped with DPL-0050 for want of RVT fillers before). Insertion delay from
the lane pin at SS is 219.4 to 266.6 ps (skew 47.2 ps), at FF 136.0 to
167.2 ps.

Sign-off. ``signoff run signoff/sxi_lane.toml -j 12 --record`` on this
database; the verdict and every failing item are in ``s1_signoff_lane.txt``.
Its main finding is a fault of the flow: the lane's clock script named each
macro's clock buffer and its output net alike (``u_fine_a.u_high_clock``).
OpenROAD accepts that, but the written netlist is not legal Verilog, so
Yosys stopped on it and equiv, rtl, structure, crossings, gatesim, power and
ir could not run, and the six nets lost their parasitics. Both clock scripts
now give such nets names of their own (``_clock_net``, and ``_net`` for the
top's delay buffers); the lane must be rebuilt from its tree for the checks
to run.

The run ended::

    SIGNOFF FAIL sxi_lane (not signed off): 7 passed; failed: placement, macros,
    grid, antenna, corners, clocks, sdc, constrained, exceptions, record; open:
    gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs,
    parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every check listed as failed passed in itself and failed only because
``signoff/pending`` still held its row from before the lane was routed; those
rows are removed, and the open checks' rows now give this run's figures.
Besides the netlist fault: 2,174 router violations and, in the GDS trace,
109 shorts where they stand; M4, M5 and V4 rule misses in the DRC windows
drawn; setup -28.8 ps (15 endpoints); hold -41 ps from ``scan_en`` in shift
mode; eight ports without a port buffer (``cfg_lane`` and lane-number bits of
``out_data``). Bench, coverage and mutants passed, and the figures were
written to ``runs/signoff.csv``.

The project's scripts on the routed lane, run by hand on the same database
(``make checks-routed-lane`` would have rebuilt the lane from its tree after
the clock script's fix)::

    check_withdrawn.py   PASS: fakeram_256x128 named nowhere
    check_floorplan.py   PASS (0 failed); utilization 53.8% of 17356 um2, target 52 +- 5
    check_slvt.py        final.v: 34996 cells, LVT 10239, RVT 22418, SLVT 2339 (6.7%, limit 25%)
    scan_sim.py          FAIL: cannot run: Verilator stops on the same name clash
                         (Instance has the same name as variable: 'u_fine_a.u_high_clock')

The lane's timing views were written by hand as well, one corner a session,
after the abstract stage had stopped on a missing typical SPEF; the stage
now reads the slow corner's SPEF for the typical view, since the kit has one
set of extraction rules.
