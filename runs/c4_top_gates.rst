=====================================================
C4: top clock gates, trial trees on the placed top
=====================================================

Before the top was rebuilt, its clock stage was tried on the placed top of
R3 (26973d3 RTL) in a scratch build, with lane views written from the
lane's global route of C3 and the SLVT trunk and clock buffers. Figures are
from the tree stage after its repair, at SS unless stated.

First trial. The tree and its three balancing passes built, but register
arrivals spread from 482.9 to 660.8 ps (skew 177.9 ps), and setup missed
by 39.7 ps::

    cts: core_clk   ss   11502   482.9   512.9   660.8   177.9
    core_rst_n (in) ... u_switch.g_result[1].u_port.u_skid_gate.u_icg/ENA  -39.7

The latest registers all hung on the link gate of column 0 in the switch.
Its flops stood in two places, 27 near column 0 at x = 73 um and the rest
near the switch at x = 300 um, and the gate's branch, built from the gate in
the east, reached the western flops through 230 um of repaired clock wire.
Moving a gate to the centre of its registers cannot help where the
registers of one gate are split. (A trial of that move alone overlapped
another run in the same scratch folder and gave no figure that can be
trusted.)

Second trial, with ``flow/sxi_top/clock.tcl`` as of 5d599f5: a gate whose
registers span more than 40 um is cloned and its registers split by
location until each group is compact, and each gate stands at the centre of
its group. 268 clones were made from the 93 gates::

    cts_tree: core_clk   ss   11502   497.5   513.1   529.1   31.6
    cts: core_clk   ss   11502   495.2   510.1   527.3   32.1
    cts: core_clk   ff   11502   311.8   329.8   342.3   30.5
    [INFO RSZ-0032] Inserted 1457 hold buffers.
    cts: setup WNS -54.4 TNS -605.9, hold WNS 0.5 TNS 0.0

Every remaining setup miss ran from ``core_rst_n`` to the clock gates of the
port skid buffers. The ports take the reset at the pin, whose input budget
is 40% of the period after the mean register arrival, and a gate is clocked
about 150 ps ahead of the registers below it. The skid buffer's gates now
take a registered copy of the reset (``rtl/sxi_skid.sv``, 5d599f5), as the
plan's clock gating rule states; the port registers themselves still reset
from the pin. The top bench, coverage and mutants passed on that RTL.

==============================  ==============  ==============  ==============
Figure                          C1 (b84d8a7)    C4 first        C4 second
==============================  ==============  ==============  ==============
Register arrival at SS          550 to 600 ps   483 to 661 ps   495 to 527 ps
Skew at SS                      50 ps           178 ps          32 ps
Setup WNS after repair          -46.4 ps        -39.7 ps        -54.4 ps
Hold buffers                    9,644           1,822           1,457
==============================  ==============  ==============  ==============
