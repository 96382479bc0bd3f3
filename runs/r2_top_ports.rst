=====================================================
R2: lane with the reworked fine loop, top input ports
=====================================================

With the fine loop's retire count taken as one-hot and the pointers
precomputed (5d1becd), the lane placed with positive slack before any timing
repair::

    [INFO RSZ-0098] No setup violations found
    worst  u_write_buffer.head_select[1]_reg -> u_sum_a.u_mem   slack 17.3 ps
    GRT-0096 total usage 22.74%, overflow 0

The top's global placement of the same commit, with the lane abstract from
this run, missed by far::

    desc_data[14] (in) -> u_dispatch.entry_bad[1]_reg          -280.7 ps
    fill_tdest[1] (in) -> u_fill.head_bus[266]_reg             -275.3 ps
    access_reg -> u_regs.count[57]_reg                          -231.1 ps
    g_column[0].u_column.link_port[0]_reg -> res3_data[85]_reg  -208.8 ps
    GPL-0042 Number of overflowed tiles: 215716 (39.18%)

Timing repair stalled at -37.3 ps with 842 failing endpoints after 1,340
iterations and was stopped. The causes lie in the RTL: the descriptor checks
and the fill keep decode sit between the ports and their first registers,
which leaves 560 to 610 ps for logic after the 450 and 500 ps input budgets;
the counters add the cycle's events in the same cycle as the write; and the
switch's grant and buffer muxes follow the 450 um link from column 0 in the
same cycle. The ports are to be registered before any logic, the counter
increments pipelined, and the switch's grant computed from registers.

===============  ==============  ============
Figure           Lane            Top
===============  ==============  ============
WNS before repair +17.3 ps       -280.7 ps
WNS after repair  not needed     -37.3 ps (stopped)
Utilization       51.1%          n/a
===============  ==============  ============

The routability estimate of the top (39% of tiles over) is the placer's own
and is to be judged again at global route after the RTL change.
