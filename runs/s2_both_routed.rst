==============================================
S2: both levels routed, final databases, GDS
==============================================

Both levels were rebuilt on c41bddb and 946cfc4: the lane from its global
placement, since the clock scripts' net names and the port buffers changed,
and the top from its floorplan on the lane's new early views. Routing ran at
eight threads a level, side by side. Figures are at SS unless stated.

Changes. Inputs under case analysis or joined straight to an output
(``cfg_lane`` into the lane number of ``out_data``), and outputs held by a
tie cell, now get a port buffer of their own (23 in the lane, 74 at the top).
``scan_en`` takes the shift mode's earliest arrival while it is free in the
repairs of global routing and the ECO. The router runs up to 21 passes. The
top's trees are built without double spacing on their roots
(``-apply_ndr none``). The final stage names every input's net after its
port, since ``write_verilog`` connects an input only to a net of the port's
own name (the first netlist of the scan shift left ``scan_en`` floating).

Lane. Timing after each stage::

    place: setup WNS 2.6 TNS 0.0, hold WNS -1.5 TNS -1.5
    [INFO RSZ-0032] Inserted 976 hold buffers.
    cts: core_clk   ss   7548   222.8   251.5   275.2   52.4
    cts: setup WNS 2.6 TNS 0.0, hold WNS 3.9 TNS 0.0
    grt_before_repair: setup WNS -35.0 TNS -366.8, hold WNS -2.3 TNS -2.7
    [INFO RSZ-0032] Inserted 34 hold buffers.
    grt: core_clk   ss   7548   232.0   262.9   286.0   54.0
    grt: core_clk   ff   7548   141.5   162.1   180.2   38.7
    grt: setup WNS 1.3 TNS 0.0, hold WNS 5.0 TNS 0.0

Detailed routing took 240 minutes in 18 passes, while the top routed beside
it. The three full rip-up passes took 151 minutes and ended where S1 did;
the passes that work only around their markers then took the lane from
2,228 violations to 2 in 75 minutes::

    [INFO DRT-0199]   Number of violations = 16116.
    [INFO DRT-0199]   Number of violations = 2857.
    [INFO DRT-0199]   Number of violations = 2228.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 2.      (passes 7 to 17)
    Total wire length = 322214 um.
    Design area 9241 um^2 53% utilization.

The two left are M4 spacing between the first read data pin of each upper
fine store (``u_fine_a.u_high``, ``u_fine_b.u_high``, mirrored) and its wire
``fine_read_data_a[0]`` / ``fine_read_data_b[0]``, at the macro's edge.
With the extracted parasitics the routed lane met timing (setup +2.4 ps,
hold +1.6 ps at SS and FF in the flow's own view), so the ECO changed
nothing, and the final database reads::

    final: core_clk   ss   7548   215.5   243.7   265.5   50.0
    final: core_clk   ff   7548   132.6   151.8   167.5   34.9
    final: setup WNS 2.4 TNS 0.0, hold WNS 1.6 TNS 0.0

Top. Placed with setup at +6.6 ps (ideal clocks), the tree with cloned gates
and global routing gave::

    clock: 250 clock gates cloned for registers more than 40.0 um apart
    [INFO RSZ-0032] Inserted 1778 hold buffers.
    cts: core_clk   ss   11502   503.6   519.4   533.8   30.2
    cts: setup WNS -9.1 TNS -9.1, hold WNS 0.4 TNS 0.0
    Total  5734063  1314071  22.92%  4 / 2 / 45
    grt_before_repair: setup WNS -115.8 TNS -1333.3, hold WNS -57.1 TNS -2830.9
    grt: core_clk   ss   11502   526.3   582.4   633.2   106.9
    grt: core_clk   ff   11502   334.2   387.7   438.9   104.7
    grt: setup WNS -154.5 TNS -355.0, hold WNS 5.0 TNS 0.0

Without the double spacing the global route ended in ten rounds with 45
overflows (78 and a rip-up that did not end in C6), and 102 after the
repairs' incremental routes. Two findings came from this stage.

- The tree is balanced on placement estimates of its wires (M5
  resistance). With the global route's wires the spine taps came 22 to 53 ps
  earlier and the gated leaf trees later, so the registers spread from 526 to
  633 ps, with 107 ps of skew, against 504 to 534 ps after the tree. The
  limits are 600 ps and 100 ps. The delay buffers below the taps should be
  balanced on the global route's parasitics of the clock nets.
- The worst setup paths (-154.5 ps into ``res2_data[68]``) run from column 3
  along the spine to result port 2, through a 464 ps slew on a wire that the
  congested spine made long, and launch from the latest registers (628 ps).

Hold repair after global routing spent about 500 rounds on one endpoint,
``u_regs.g_count[0].high_inc[27]_reg/SI``, at -30.4 ps, while TNS stood
still; the stage took 33 minutes.

Detailed routing took 109 minutes in 21 passes, from 29,162 violations to
38. The router's last pass, whose costs differ, took 237 to 38::

    [INFO DRT-0199]   Number of violations = 29162.
    [INFO DRT-0199]   Number of violations = 352.
    [INFO DRT-0199]   Number of violations = 124.     (passes 12 to 16)
    [INFO DRT-0199]   Number of violations = 38.
    Total wire length = 768602 um.

37 of the 38 are the top's own pins on M6 at the west and east die edges
(``fill_tdata``, ``desc_data``, ``res*_data``), which lie beside or across the
M6 power straps that run out to the die edge: 30 spacing and 6 shorts on M6.
The pin placement must keep the strap tracks free, or the straps end short
of the edge. The one other is an M3 spacing at a supply via in the spine.

The routed top met none of its repair conditions for the ECO (38 router
violations), so the final database carries the route's timing::

    eco_before: setup WNS -148.0 TNS -521.4, hold WNS -9.5 TNS -19.5
    final: core_clk   ss   11502   483.6   542.7   591.6   108.0
    final: core_clk   ff   11502   310.1   362.6   410.9   100.8
    final: setup WNS -148.0 TNS -521.4, hold WNS -9.5 TNS -19.5

The pictures ``images/top_final.png`` and ``images/top_final_signals.png``
show the routed top: the spine carries nearly all of the top's wiring, and
the channels between the lanes carry little.

Sign-off, lane. ``signoff run signoff/sxi_lane.toml -j 6 --record``
(``s2_signoff_lane.txt``) took 32 minutes. Every check that S1 could not run
now passes in itself: equivalence, the RTL and gate-level benches, crossings,
parasitics, power (31.3 mW on the workload run at TT), IR drop (0.51% on
VDD, 0.70% on VSS, limit 1.25%), DRC in the windows drawn and the LVS trace
(0 shorts). Setup is met at every corner (+6.8 ps at SS, +2.4 ps at a port).
The verdict read FAIL only for the pending rows of those checks, which are
now removed. Open:

- structure: 18 constant outputs, ``out_data[127:110]``, which the interface
  specification fixes at zero; they are now listed under ``[[allow]]``, and
  ``--only structure`` then passed;
- routing: the router's 2 M4 spacing violations;
- slack: hold -1.8 ps at FF in shift mode, ``scan_en`` to
  ``u_job_queue.read_select[0]_reg/SE`` (3 endpoints), where S1 had -41 ps;
- electrical: ``scan_out[0]`` has no port buffer (the eight ports of S1 now
  have theirs).

Sign-off, top. ``signoff run signoff/sxi_top.toml -j 6 --record``
(``s2_signoff_top.txt``), the top's first whole run. Passed in themselves:
lock, size, design, structure (with the 72 constant result bits listed),
equivalence, the RTL and gate-level benches, coverage, mutants, grid,
placement, parasitics, corners, power, IR drop (0.49% on VDD, 0.42% on VSS,
with each lane's power as its views give it), constraints and exceptions;
their rows from before the route are removed. Open, each with its row:

- crossings: 85 crossings of the register bridge in func mode and 126 in
  shift mode had no ``[[crossing]]`` entry, as the top's configuration
  listed none. They are now listed as the specification's section 3.2
  describes them: the request and acknowledge toggles as synchronisers, the
  registered resets as resets in func mode, the holding and read data
  registers as qualified by the toggles, and in shift mode the test-mode
  reset bypass as other. ``signoff run signoff/sxi_top.toml --only
  crossings`` then passed; its only failure was this check's pending row,
  now removed;
- routing and lvs: the 38 router violations, with 6 shorts of M6 pins to the
  straps at the die edges, which the GDS trace finds as 2 shorted groups;
- macros: the lane LEF read at sign-off (from the final lane) differs from
  the one the top was laid out with (from the lane's global route) on all
  12 obstruction layers, M1 to M6 and the six implant layers: the final
  lane's fill takes each obstruction to 126.329 um, against 126.234 um.
  Writing the early view with fill in place (in its own session only) would
  make the two alike;
- slack: setup -148.0 ps at SS (25 endpoints), hold -3.5 ps at FF (1);
- clocks: clock slew 70 ps at TT at 9 switch registers, limit 60 ps;
- electrical: 425 pins over the slew limit at SS, the worst 2.06 ns, among
  them the scan-enable pins of the cloned clock gates, which the clones
  joined after placement's repair.

The DRC check drew 372 of the die's 1,860 windows and took 92 minutes. It
found 32 misses of rules that stock blocks keep, all at the top's own pins
at the die edges: M6 spacing (24) and M6 bends (6) at the west and east
edges, and M4 spacing (2) at ``res0_data[31]``; 215,405 markers of 17 rules
that stock blocks break too were not judged. The levels check stays open
while the lane's own run is not a pass. The run ended::

    SIGNOFF FAIL sxi_top (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, structure, placement, grid, antenna, power, ir, corners, parasitics,
    sdc, constrained, exceptions, record; open: crossings, macros, routing,
    drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
    rebuilt, faults

Every check listed as failed failed only on its pending row from before the
route, and those rows are removed. The top's figures (power 6.9 mW on the
workload run at TT, without the lanes) were written to ``runs/signoff.csv``.

Flat timing (``scripts/flat_timing.py``, both final netlists with each
level's SPEF, one corner a session, 528 s at SS and 465 s at FF)::

    flat_timing: setup WNS               -148.0 ps
    flat_timing: core_clk insertion       591.6 ps  (u_switch.g_column[2].g_port[2].u_buffer.entry[264]_reg/CLK)
    flat_timing: earliest register        380.3 ps  (u_lane0/u_fine_a.u_low/clk)
    flat_timing: core_clk skew            211.3 ps  over 71934 clock pins
    flat_timing: hold WNS                 -25.1 ps  (FF)
    flat_timing: core_clk skew            142.3 ps  over 71934 clock pins  (FF)

The earliest pins are the lanes' SRAM clocks, which the lane's tree drives
early on purpose; the earliest register is at 404.0 ps, so registers alone
spread by 188 ps at SS. The hold misses run from the lanes' output registers
(``u_lane2/out_data[89]_reg``) into the switch's push registers of the same
column, which the routed top clocks later than its tree was balanced for.
Both follow from the top tree's balance on placement estimates.

The project's scripts on the final databases::

    check_withdrawn.py   PASS at both levels: fakeram_256x128 named nowhere
    check_floorplan.py   PASS at both levels; lane utilization 53.2% of 17356 um2, target 52 +- 5
    check_slvt.py        lane 34417 cells, SLVT 2383 (6.9%); top 39782 cells, SLVT 3040 (7.6%); limit 25%
    scan_sim.py          PASS lane: 2 chains of 3774 flops; PASS top: 20 chains, 71976 flops with
                         the lane netlist in every lane, each pattern out after exactly its length

Next. The top's tree needs balancing on the global route's parasitics of
the clock nets; its M6 pins need tracks clear of the straps at the die edge;
the cloned clock gates' scan-enable pins need the repair that their new
loads call for; and the lane needs a buffer on ``scan_out[0]`` and a few ps
of hold on ``scan_en``. The lane's routing took four hours at eight threads,
151 minutes of it in the three full rip-up passes.
