==========================================
R3: both levels placed, setup met at SS
==========================================

After the top's ports were registered raw, its counters pipelined and the
column merge register moved into the switch (26973d3), both levels placed
with setup met at SS, ideal clocks and placement-estimated wires. The lane's
job inputs now have 750 ps and its beat outputs 600 ps, because they enter and
leave lane registers directly.

The lane needed no timing repair. Its worst path is a feedthrough of the lane
number strap into the beat (static at the top), and its worst register path
runs from the write buffer to a summary macro::

    cfg_lane[0] (in) -> out_data[107] (out)                      16.3 ps
    u_write_buffer.head_select[1]_reg -> u_sum_a.u_mem            19.3 ps
    GRT-0096 total usage 22.77%, overflow 0

The top's global placement still read -313 ps from the switch's request
registers to the port registers, which repair brought to +0.95 ps (1,217
buffers, 674 nets), and +0.1 ps after detailed placement. Global routing
needed extra iterations and ended with no overflow (M4 at 40%, the fullest
layer)::

    u_switch.link_hit[0]_reg -> res0_data[48]_reg                 0.1 ps
    GRT-0096 total usage 26.62%, overflow 0

========================  ==========  ==========
Figure                    R2          R3
========================  ==========  ==========
Lane WNS, placed          +17.3 ps    +16.3 ps
Top WNS, global place     -280.7 ps   -313.4 ps
Top WNS, placed           not reached +0.1 ps
Top cells, synthesis      32,925      29,568
Top routing overflow      not run     0
========================  ==========  ==========

The floorplan scripts passed on both placed databases (lane utilization
51.1%, channels 11.016 um, every flop on a chain of its own clock). The top
has no margin left for the clock tree: its result-port paths are the first to
watch. Not run: the clock tree, hold, routing, IR and DRC.
