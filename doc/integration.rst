==============================
SXI chip integration datasheet
==============================

1. Block
========

The SXI block is a hard macro with two levels. The top level (``sxi_top``)
contains eight instances of the lane partition (``sxi_lane``), each with six
SRAM macros, and a spine between the two rows of lanes that holds the fill
distributor, the dispatcher, the result crossbar and the registers. The chip
places one block per compute cluster. The ports, data formats, registers and
resets are specified in the SXI interface specification, and the design and
floorplan in the SXI sparse-index intersector specification.

Measured figures are taken from the runs recorded in ``runs/`` and name the
run that measured them. Both levels give SIGNOFF PASS in run S22; section 10
lists the limits of the figures and the items still open.

1.1 Outline
-----------

The outlines of both levels are given below. They are fixed by the floorplan
and do not change from run to run.

=========  ======================  ===========  ===================
Level      Outline (um)            Area (um²)   Aspect
=========  ======================  ===========  ===================
sxi_lane   139.32 x 126.63         17,642       1.10:1
sxi_top    590.328 x 303.480       179,153      1.95:1
=========  ======================  ===========  ===================

The top is a rectangle with the lanes flush with its edges. The spine runs
from y = 126.63 um to y = 176.85 um, and the three channels between the lane
columns are 11.016 um wide. Every area outside the lanes and the spine is a
plain routing channel of the block.

1.2 Lane placement
------------------

The lanes stand in two rows of four, and column ``c`` holds lanes ``c`` and
``c + 4``. The south row is mirrored so that every lane faces the spine with
its pin edge. The lane origins are given below, as lower-left corners in the
top with the south edge of the die at y = 0.

=============  ======  ===============  ======
Instance       Orient  Origin (um)      Column
=============  ======  ===============  ======
``u_lane0``    R0      0.000, 176.85    0
``u_lane1``    R0      150.336, 176.85  1
``u_lane2``    R0      300.672, 176.85  2
``u_lane3``    R0      451.008, 176.85  3
``u_lane4``    MX      0.000, 0.00      0
``u_lane5``    MX      150.336, 0.00    1
``u_lane6``    MX      300.672, 0.00    2
``u_lane7``    MX      451.008, 0.00    3
=============  ======  ===============  ======

2. Pins and layers
==================

2.1 Pin map
-----------

The signal pins are placed by edge as below. Pins on the west and east edges
lie within the height of the spine, because the lanes obstruct M1 to M6 above
and below it. South pins lie at the mouths of the three channels, each group at
the channel that leads to its logic.

=============  ==============================================  ====  ========
Edge           Ports                                           Pins  Layers
=============  ==============================================  ====  ========
West           ``fill_*``, ``desc_*``                          370   M4, M6
East           ``res0_*`` to ``res3_*``                        520   M4, M6
South, west    ``core_rst_n``, ``test_mode``, ``scan_en``,     21    M5
               scan bits 0 to 3, 8 to 11 and 16
South, centre  ``core_clk``, ``reg_clk``, ``reg_rst_n``, the   90    M5
               register port, scan bits 17 and 19
South, east    scan bits 4 to 7, 12 to 15 and 18               18    M5
North          none                                            0
=============  ==============================================  ====  ========

Signal pins stand at least two tracks apart. No pin is placed on the west and
east edges where the spine's M6 power straps reach the die edge. The supply
pins are the M9 straps (section 6).

2.2 Layers over the block
-------------------------

The block uses every layer of the ASAP7 stack. Signals route on M1 to M7, and
the power grid takes M7 to M9. The abstract of the top obstructs the whole
outline on every layer that the block occupies, so the chip must route no
signal over the block, and chip wires pass around it. The chip grid joins the
block at its M9 straps only.

3. Clocks
=========

3.1 Clock pins
--------------

Both clocks enter on M5 at the mouth of the centre channel on the south edge.
``core_clk`` runs up the channel to the clock root at the centre of the spine,
and a buffered trunk along the spine feeds one tap per lane column. Each tap
drives the clock pins of its two lanes and the spine registers of its column.
``reg_clk`` runs up the same channel to the register bridge at the spine
centre.

=============  ==========  ===============  ===============================
Clock          Period      Edge, layer      Domain
=============  ==========  ===============  ===============================
``core_clk``   1.111 ns    south, M5        lanes, spine, registers
``reg_clk``    20 ns       south, M5        register port and bridge
=============  ==========  ===============  ===============================

The clocks are asynchronous to each other, and both run at 100 MHz in scan
shift.

3.2 Insertion delay and skew
----------------------------

The requirement limits ``core_clk`` insertion to 600 ps from the block pin to
any flop, partitions included, and the skew to 100 ps. The table gives the
latest measured value of each figure. The flat timing script, which joins the
parasitics of both levels, measures all but the top registers, which the
top's ECO reports, and the lane tree, which is timed from the lane's own pin.

====================================================  ======  ==================  ==========
Figure                                                Corner  Measured            Run
====================================================  ======  ==================  ==========
Insertion, block pin to the latest flop               SS      521.5 ps            S22
Insertion, block pin to the latest flop               FF      359.4 ps            S22
Top registers, from the block pin, before the ECO     SS      427.4 to 506.4 ps   S22
Lane tree, from the lane pin to a register or macro   SS      215.7 to 273.6 ps   S21
Skew over the flops                                   SS      94.1 ps             S22
Skew over the flops                                   FF      76.4 ps             S22
Skew over the flops and the SRAM clock pins           SS      97.5 ps             S22
Earliest SRAM clock pin, from the block pin           SS      424.0 ps            S22
Mean over the top registers (port budget reference)   SS      454.1 ps            S15
``reg_clk`` insertion and skew                        any     not measured
====================================================  ======  ==================  ==========

``reg_clk`` has no insertion target.

3.3 Balance with the PE clusters
--------------------------------

The insertion limit exists so that the block can be balanced with the
neighbouring PE clusters. Every port budget (section 7.2) is counted from the
mean clock arrival over the top's own registers, not from the clock pin. The
chip must clock the registers that drive and capture the fill, descriptor and
result ports at the block pin arrival plus that mean (454.1 ps at SS in run
S15). A chip register clocked earlier or later moves the same time from one
side of the budget to the other.

The lanes' registers are balanced against the top's own register window. The
routed top places a chain of zero to three strong buffers ahead of each lane's
clock pin so that the lane's flops stand in the middle of the top's window at
SS.

3.4 SRAM clock pins
-------------------

Each SRAM macro is clocked from a buffer of its own, taken from the lane's
register tree at a latency close to the lane registers' mean. The fine loop
runs from the compare logic into the macros' address pins in one cycle and
from their read data into the window registers in the next (specification,
section 5.5), so both paths through a macro are critical and a macro clocked
at the latest flops would take margin from the read data. The SRAM clock pins
therefore arrive up to 24 ps ahead of the lane's flops at SS. The skew target
applies to the flops, and the spread over every clock pin is reported beside
it (section 3.2).

4. Reset
========

Both resets are active low and synchronous to their own clock, so each clock
must run while its reset is asserted. Either clock may be held low and
restarted outside its own reset. Nothing is lost, and a register access
completes once both clocks run again. A pulse must last at least 3 ``reg_clk``
cycles (60 ns at 50 MHz). SRAM contents are kept through either reset, and the
resets may be asserted and released in any order. The timing of a core reset
is given below, with edge 1 the first ``core_clk`` edge at which
``core_rst_n`` is sampled low (interface specification, section 8.1).

=============================================  ===================================
Event                                          Edge
=============================================  ===================================
Ready outputs and ``resN_valid`` low           1, and a transfer at it is lost
Rest of the top in reset                       4
Lanes in reset                                 5
No ``reg_ack`` pulse from                      the 4th ``reg_clk`` edge after
                                               edge 1, until the reset ends
``fill_tready`` and ``desc_ready`` high again  the 4th edge after the first edge
                                               at which ``core_rst_n`` is high
=============================================  ===================================

A source must hold its valid low while ``core_rst_n`` is low. A register
access issued in the first ``reg_clk`` cycle after either reset ends completes
normally, and after a core reset it waits until the synchronized reset
releases. For a reg reset that cycle starts at the first ``reg_clk`` edge that
samples ``reg_rst_n`` high, and for a core reset it is the first ``reg_clk``
cycle that starts after the ``core_clk`` edge that first samples
``core_rst_n`` high. What a reset of one domain alone does to the state is
given in the interface specification, section 8.2.

5. Scan
=======

Full scan is inserted at both levels, with 20 chains. A chain holds flops of
one clock only. The two chains of lane ``L`` pass through the top to scan
bits ``2L`` and ``2L + 1``, and the scan ports lie on the south edge on M5
(section 2.1). The chains are given below.

=====================  ============  ======  =============
Scan bits              Clock         Chains  Flops a chain
=====================  ============  ======  =============
``2L`` and ``2L + 1``  ``core_clk``  16      3,774
16 to 18               ``core_clk``  3       3,834
19                     ``reg_clk``   1       90
=====================  ============  ======  =============

The block holds 71,976 scan flops. The scan shift simulation passed through
all 20 chains of the routed top in run S16.

The scan controls are used as follows.

=========  =============  ========================  ========================
Mode       ``test_mode``  ``scan_en``               Clocks
=========  =============  ========================  ========================
``func``   0              0                         900 MHz and 50 MHz
``shift``  1              1 to shift, 0 to capture  both at 100 MHz
=========  =============  ========================  ========================

``test_mode`` must stay at 1 for the whole of a test. It blocks the chip
enable and write enable of every SRAM macro, so that shifting leaves the
stores unchanged, and it bypasses the reset synchronizers of the register
bridge, so that scan controls each domain's reset directly. ``scan_en`` is a
timed input on both clocks. Shift and capture are timed at 100 MHz, with 4 ns
budgets at the scan and reset ports. At-speed capture is not timed.

6. Power
========

The block is fed at its M9 straps, which are its supply pins. M9 and M7 run
vertically and M8 horizontally over the whole die, lanes included, and the M7
straps land on each lane's M6 supply pins. Each pitch holds one VDD and one
VSS strap, as below.

=====  ==========  ==========  ===========
Layer  Width (um)  Pitch (um)  Direction
=====  ==========  ==========  ===========
M7     0.544       10.8        vertical
M8     1.8         10.8        horizontal
M9     1.6         21.6        vertical
=====  ==========  ==========  ===========

The static drop limit of 2.5% per rail is shared as 1.25% inside a lane, from
its M6 pins, and 1.25% at the top, from the M9 pins to the lane pins and the
top cells. The analysis takes ideal supplies at the M9 pins, so the chip grid
must connect every M9 strap and hold it at the supply voltage. The drop of the
chip grid up to these pins is outside the block's 2.5%. The measured figures
are given below. They are estimates, because the macros are loaded at the
analysis values of 2.5 mW per 256x64 macro and 1.5 mW per 256x32 macro.

=========================================  ==========================  ======
Figure                                     Measured                    Run
=========================================  ==========================  ======
M9 supply pin shapes                       VDD 27, VSS 28              S18
Block power at the workload activity       258.12 mW                   S22
Power of one lane                          31.31 mW                    S21
Static drop, top                           1.03% VDD, 0.95% VSS        S22
Static drop, lane                          0.30% VDD, 0.32% VSS        S3
=========================================  ==========================  ======

7. Timing views
===============

7.1 Hand-off views
------------------

``make views`` gathers the hand-off set of each level under
``build/handoff/``: GDS, netlist, SPEF at SS and FF, LEF abstract, Liberty
views at SS, FF and TT, and the SDC of both modes. The corners are SS at
0.63 V and 100 C for setup and SS and FF for hold, with 5% OCV, 30 ps setup
and 8 ps hold uncertainty. One set of RC rules serves both extraction corners.

The user's derate applies to the delay arcs of a Liberty view as to any
cell, but not to its check values. The setup and hold checks carry the derates
of the block's SDC (0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on the SRAM
macros), with no clock uncertainty, so the chip adds only its own uncertainty.
The checks are timed again with these derates in the session that writes the
view, which fails unless the check timed without derate matches the value
that the tool wrote within 0.05 ps (runs S17 and S18). Before that change a
view credited its inputs with up to 11.2 ps of hold at FF and 37.3 ps of setup
at SS. The view pins also carry the kit's slew limit.

The SRAM macros have a typical view only, which the SDC derates by 10% in both
directions. Every figure on a path through a macro is therefore an estimate.

7.2 Port budgets
----------------

The views and the SDC assume the external delays below, counted from the mean
clock arrival over the top's own registers (section 3.3). Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. The minimum
external delay is 0 on every port.

=============================================  ============  =========  ========
Ports                                          Clock         Function   Shift
=============================================  ============  =========  ========
``fill_*`` in, ``fill_tready`` out             ``core_clk``  450 ps     4 ns
``desc_*`` in, ``desc_ready`` out              ``core_clk``  500 ps     4 ns
``resN_*`` out, ``resN_ready`` in              ``core_clk``  560 ps     4 ns
``core_rst_n``, scan bits 0 to 18              ``core_clk``  444 ps     4 ns
``scan_en``                                    both          held at 0  4 ns
``reg_*``, ``reg_rst_n``, scan bit 19          ``reg_clk``   8 ns       4 ns
``test_mode``                                  none          static     static
=============================================  ============  =========  ========

The register bridge crossings are bounded to one ``core_clk`` period, and
hold is not timed between the two clocks.

8. Traffic
==========

8.1 Fill source
---------------

The fill port takes one beat per cycle, but a beat for a lane that has no
free write buffer entry holds the port, and the beats behind it wait. A lane
has two entries, and a fine beat frees its entry ``c + 6`` cycles after it is
sent to a lane in column ``c``, or up to two cycles later when its writes give
way to reads. A long packet to one lane therefore runs at
0.22 to 0.33 beats per cycle. The destination of a packet is given by its
first beat only, so the source should send short packets to several lanes in
turn. With packets of at most two fine beats sent to all eight lanes in
rotation, every beat finds a free entry, because a lane's planned round trip
is at most 9 cycles and its next packet comes 16 cycles later. This follows
from the planned round trip and is not measured on its own. A summary beat
takes at least eight cycles to write its rows and holds its entry longer.
A descriptor may follow the fill beats of its lane directly, because the
dispatcher holds it until they are written.

The rates below are retired coordinates per operand per cycle and lane, from
the specification, section 8.2. All but the last are upper bounds, and the
last is measured by the testbench.

=======================================  ===========  ==============
Case                                     Rate         Source
=======================================  ===========  ==============
Operands already in the stores           8.0          sustained rate
One lane loaded alone, column 0          2.7          bound
One lane loaded alone, column 3          1.8          bound
All eight lanes, with summary entries    0.8          bound
All eight lanes in turn                  0.731        fillrate run
=======================================  ===========  ==============

8.2 Result ports
----------------

Each result port is a plain valid/ready interface with a two-entry skid
buffer. The block holds ``resN_valid`` and ``resN_data`` while
``resN_ready`` is low, and ``resN_ready`` may be held low for any time without
loss. The credits are internal to the block. A lane starts with two credits
for each port, uses one for each beat it loads for that port and regains it
when the beat leaves the switch buffer of its column. A port that is held not
ready therefore stalls only its own jobs and the jobs that their lane slot took
after them, and jobs for other ports go on (interface specification, section
5.3).

The credit round trip is five cycles, so one lane sending to one port alone
reaches two beats in five cycles. A port reaches its full rate of one beat per
cycle only when its jobs come from three lanes or more. The beats of one job
stay in order, and beats of different jobs may interleave on a port.

9. Size
=======

The requirement estimates about 225,000 instances as placed, from about
26,000 cells per lane and 16,000 at the top, with the 48 SRAM macros. The
counts below leave out the tap and fill cells, as the SLVT script counts them.

==================================  =============  =========  ============  ======
Count                               Estimate       Synthesis  Routed        Run
==================================  =============  =========  ============  ======
Cells per lane                      26,000         31,724     34,332        S21
Cells of the top's own              16,000         29,587     40,702        S22
Cells of both levels                224,000        283,379    315,358       S22
Instances, with the 48 SRAM macros  about 225,000  283,427    315,406       S22
Instances, with tap and fill cells                            3,294,423     S22
==================================  =============  =========  ============  ======

In S22's final databases the lane holds 2,416 tap cells and 276,479 fill and
decap cells, and the top 2,480 and 745,377 beside its lanes. The lane of S22
is that of S21: its ECO ran again with the same result.

The block is 41% over the estimate. The lane synthesizes 22% above its
estimate because of the compare array at a width of eight coordinates, which
the throughput target needs, and the planned lane size was corrected to about
32,000 cells (specification, section 1.2). The top synthesizes at nearly twice
its estimate because the switch buffers, one per column and port, hold 6,912
of its 11,592 flops, and the credit scheme of the crossbar needs them
(specification, section 9.2). Scan, the clock trees, hold buffers and the
repair of long spine wires add 9% to the lane and 39% to the top after
synthesis.

10. Known limits and open items
===============================

Both levels give SIGNOFF PASS on the current RTL (run S22, the top recorded
again in the same build). Hold is met in both modes at every corner (+2.4 ps
at FF and TT, +3.9 ps at SS). The items below are open or are limits of the
figures.

- The switch's cloned clock gates and their first buffers stand in a few um
  at the centre of the spine, where the sinks of many gates overlap. The
  routing there is crowded: the top's detailed route takes about two hours,
  and each routing of the ECO and the hold stage stopped in its first one or
  two sessions at a switch flop's scan enable pin without access (DRT-1231)
  before a later session routed clean. The ECO's clock leaf splits are
  therefore kept to leaves over the slew limit.
- The top's figures from the clock tree on differed between machines of the
  same kind (runs S13, S15 and S17 against S16), which was traced to the
  order in which ``optimize_mirroring`` visits cells. The flow no longer
  runs it, and equal figures on two machines have not been shown since.
- DRC is judged in the windows that ``signoff`` draws (372 of the top's
  1,860, 37 of the lane's 182), not over the whole die. A second
  draw passed at both levels on S22's layouts.
- Three mutants of the sign-off draws survive at the two levels, all
  equivalent at the ports for well-formed inputs.
- Every timing figure on a path through an SRAM macro rests on its
  typical-only view, and the IR drop on its analysis power. Both are
  estimates.
