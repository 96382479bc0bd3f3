==========================================
SXI sparse-index intersector specification
==========================================

1. Design
=========

The sparse-index intersector (SXI) finds the coordinates that two sparse
operands have in common, so that the PE array of a compute cluster fetches only
blocks that can produce a product. The chip carries sixteen SXI blocks, one per
cluster. The block is built on ASAP7 at 900 MHz in two physical levels. Eight
identical lane partitions (``sxi_lane``, instances ``u_lane0`` to ``u_lane7``)
each run a two-level intersection on operands held in lane SRAM stores.
The top level (``sxi_top``) holds the fill distributor, the job dispatcher, the
result crossbar from the eight lanes to four result ports, and the registers.
This document and doc/interface.rst form the specification. Ports, data
formats, registers and reset behaviour are given in doc/interface.rst.

1.1 Function
------------

An operand of a job is a fiber, a sorted list of unique 16-bit coordinates.
Coordinates are grouped in blocks of 64, and the block coordinate is bits 15:6
of a coordinate. For each of its operands A and B a lane holds a summary, with
one entry per nonempty block, and a fine store with eight coordinates per row.
A summary entry gives the block coordinate, the fine row where the block starts
and the population count. A job names a range of summary entries for each
operand and returns one record for each coordinate present in both, in
ascending order, with the value index of the coordinate in each operand.

The intersection follows the hierarchical, skip-based scheme of "ExTensor: An
Accelerator for Sparse Tensor Algebra" (Hegde et al.), sections "Hierarchical
Intersection" and "Skip-Based Intersection". The coarse stage merges the two
summaries by block coordinate and passes on only the blocks present in both
operands. The fine rows of a block that is absent from the other operand are
not read. The fine stage compares a window of ``CMP_WIDTH`` coordinates of each
block per step. Each operand then skips the coordinates that are not greater
than the last coordinate of the other window, because no later coordinate of
the other operand can match it. This is the skip of the reference applied to a
window of coordinates. Two jobs are interleaved in each lane so that the
two-cycle fine loop completes one step per cycle.

1.2 Parameters
--------------

The sizes below are fixed in ``sxi_pkg``.

================  =====  =================================================
Parameter         Value  Meaning
================  =====  =================================================
``CMP_WIDTH``     8      coordinates per operand compared in one fine step
``ROW_COORDS``    8      coordinates per fine row
``LANES``         8      lane partitions
``PORTS``         4      result ports
``JOB_DEPTH``     4      job queue entries per lane
``WR_DEPTH``      2      write buffer entries (fill beats) per lane
``PAIR_DEPTH``    4      pair queue entries per job slot
``RECORD_DEPTH``  32     record FIFO entries per job slot
``RES_CREDITS``   2      result credits per lane and port
================  =====  =================================================

``CMP_WIDTH`` sets most of the lane size. It is planned at 8, with an estimate
of 26,000 cells per lane. The first synthesis count will be recorded in runs/
and ``CMP_WIDTH`` set then, within the range 6 to 8. The sustained rate equals
``CMP_WIDTH`` coordinates per operand per cycle, so a width below 8 misses the
throughput target of section 2.

2. Targets
==========

The block must meet the targets below at both levels, on the current memory
release.

======================  ========================================================
Target                  Value
======================  ========================================================
Function                eight lanes, two-level intersection, four result ports
``core_clk``            900 MHz (1.111 ns)
``reg_clk``             50 MHz (20 ns), asynchronous to ``core_clk``
Timing corners          setup at SS 0.63 V 100 C with 5% OCV, hold at SS and FF
Clock uncertainty       30 ps setup, 8 ps hold
Modes                   ``func``, and ``shift`` (scan shift at 100 MHz)
Port budgets            doc/interface.rst, section 2
First match             at most 10 cycles from descriptor to first record
Throughput              8 coordinates per operand per cycle per lane, sustained
Insertion delay         at most 600 ps from the block pin to any register
Clock skew              at most 100 ps
SLVT cells              at most 25% of cells at each level
Lane outline            about 1.1:1 at 52% utilization
Top outline             about 2:1, lanes in two rows of four along a spine
Channels                plain, at most 12 um wide
Routing layers          lane M1 to M6, top M1 to M7, M8 and M9 for power
Static IR drop          2.5% per rail, shared as 1.25% per level
Withdrawn macro         ``fakeram_256x128`` in no netlist at either level
======================  ========================================================

3. Clocks, resets and modes
===========================

The block has two clocks. Both enter at the south edge and are used on their
rising edge only.

============  =======  =======  ==========================================
Clock         func     shift    Drives
============  =======  =======  ==========================================
``core_clk``  900 MHz  100 MHz  lanes, fill, dispatch, crossbar, registers
``reg_clk``   50 MHz   100 MHz  register port and its half of the bridge
============  =======  =======  ==========================================

The resets ``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to
their own clock. Flip-flops use a synchronous reset, except datapath registers
whose content is qualified by a valid bit that is reset. No register has an
asynchronous reset, because no ASAP7 scan flop has one. Each reset is
registered at its pin in the top. Core reset is carried to the lanes through a
short register pipeline, and each lane registers its ``core_rst_n`` once more
before use. The minimum reset pulse (doc/interface.rst, section 8.1) lets the
2-stage synchronizer in the other domain see the reset.

The two modes are set as follows.

=========  =============  ===========  ===================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===================================
``func``   0              0            900 MHz and 50 MHz
``shift``  1              timed input  both at 100 MHz
=========  =============  ===========  ===================================

Both pins are held by case analysis in ``func``. In ``shift`` only
``test_mode`` is held, and ``scan_en`` is timed like any other input, because
sign-off rejects an enable that is held constant in all modes. ``test_mode``
has two functions. The store wrappers block the macro chip enable and write
enable, so that shifting leaves SRAM contents unchanged. In the top, the
cross-domain reset synchronizers are bypassed, and the registered reset of the
other domain is used directly, so that scan controls it.

3.1 Clock gating
----------------

Clock gates are instantiated only through ``sxi_clkgate``, which maps to
``ICGx1_ASAP7_75t_R`` with its SE pin on ``scan_en``. Register banks of 32 bits
or more that load under an enable are gated (FIFO entries, buffers, row
registers). The gate enable is forced on while the domain reset is asserted
(``enable = load | ~rst_n_q``), so that gated registers see the reset.

3.2 Clock domain crossings
--------------------------

The only crossings are in the register bridge. Synchronizers are instantiated
only through ``sxi_sync``, with the stage counts below.

======================  ============  ============  ======
Signal                  From          To            Stages
======================  ============  ============  ======
request toggle          ``reg_clk``   ``core_clk``  3
acknowledge toggle      ``core_clk``  ``reg_clk``   3
registered core reset   ``core_clk``  ``reg_clk``   2
registered reg reset    ``reg_clk``   ``core_clk``  2
======================  ============  ============  ======

The request holding registers (write enable, address, write data) and the
read data register cross without a synchronizer. Each is loaded before its
toggle flips and held until the other side has used it. A toggle has one stage
more than the reset that travels with it, and each reset is launched from the
register that clears its domain toggle, or from an earlier one. The reset
therefore arrives no later than the cleared toggle.

4. Memories
===========

Each lane holds six single-port SRAM macros, and the block holds 48. The top
holds none. The stores are built from the macros below.

================  ===================  =====  ==============  ==================
Store             Macro                Count  Size (um)       Wrapper
================  ===================  =====  ==============  ==================
Summary A and B   ``fakeram7_256x32``  2      8.36 x 42.0     ``sxi_sum_store``
Fine A and B      ``fakeram_256x64``   4      16.72 x 42.0    ``sxi_fine_store``
================  ===================  =====  ==============  ==================

A summary store holds 256 entries of 32 bits. A fine store holds 256 rows of
eight coordinates (128 bits) in two ``fakeram_256x64`` macros, the low half
with coordinates 0 to 3 and the high half with coordinates 4 to 7. Both halves
are read and written at one address in the same cycle.

The architecture first assumed one 256x128 macro per fine store. The supplier
has withdrawn that shape (``fakeram_256x128``), and the setup script removes it
from the macro list of the installed kit. It must appear in no list, netlist or
database, and a project script checks the netlists of both levels.

A write replaces the addressed word. Read data is valid only in the cycle after
a read with chip enable high, and the macro model returns X in any other cycle,
so logic must use read data only in that cycle. All macro pins lie on one long
edge on M4 (the west edge in R0).

5. Lane
=======

5.1 Units
---------

A lane is built from the units below, in data flow order.

=====================  =================  =========================================
Unit                   Size               Function
=====================  =================  =========================================
Job queue              4 jobs             jobs from the dispatcher, bypassed when empty
Coarse stage           2 slots            merges the summaries, pushes matched pairs
Pair queue             4 pairs per slot   matched block pairs, bypassed when empty
Fine loop              2 slots            window compare and pointer advance
Record FIFO            32 per slot        match records of the slot
Compactor              1 output register  packs records into result beats
Write buffer           2 beats            fill beats, one row written per cycle
=====================  =================  =========================================

5.2 Job slots
-------------

A lane runs two jobs at a time, one in each slot. The coarse stage and the fine
loop are two-cycle loops for a slot, and the two slots use alternate cycles, so
each stage completes one step per cycle. A new job takes whichever free slot
gives it the earlier start, so that the latency of section 7 holds on an idle
lane at either cycle parity. A slot takes its next job from
the job queue without a bubble. Its first summary read issues in the step after
the last coarse step of its previous job.

5.3 Coarse stage
----------------

A job covers entries ``a_first`` to ``a_first + a_count - 1`` of summary A, and
likewise for B. For each slot the coarse stage keeps an entry index per operand
(``ia``, ``ib``) and a value-index base per operand (``base_a``, ``base_b``,
starting at 0). Each coarse step reads entry ``ia`` of summary A and entry
``ib`` of summary B, registers them and compares their block coordinates.

#. If the block coordinates are equal, the stage pushes the pair {A row, A
   population, ``base_a``, B row, B population, ``base_b``, tag, port,
   ``job_end``} to the pair queue of the slot and advances both operands.
#. If the A block coordinate is lower, A advances. If the B block coordinate
   is lower, B advances.
#. Advancing an operand adds the population of its entry to its base and
   increments its index.
#. The coarse part of the job ends when ``ia`` or ``ib`` reaches the end of
   its range. A job with a zero count ends at once.

``job_end`` marks the last pair queue entry of a job. It is set on the pair
pushed in the ending step, or on an end-only entry without a pair when the
ending step pushed none. A coarse step waits while its pair queue might
overflow, tested on registered state with the pushes in flight counted. A
summary write takes the macro for one cycle, and the coarse read of that cycle
waits.

5.4 Fine step
-------------

The fine loop works on one block pair of a slot at a time. The pair has
populations ``na`` and ``nb`` and pointers ``pa`` and ``pb`` that start at 0.
With ``W = CMP_WIDTH``, a fine step does the following.

#. Window A holds coordinates ``pa`` to ``pa + W - 1`` of block A. An entry is
   valid where its index is below ``na``. Window B is formed likewise.
#. ``lastA`` and ``lastB`` are the last valid coordinates of the two windows.
#. Each valid A coordinate that equals a valid B coordinate gives a record
   with ``a_index = base_a + pa + i`` and ``b_index = base_b + pb + j``, where
   ``i`` and ``j`` are the window positions. Records leave in ascending order.
#. ``ra`` is the number of valid A coordinates not greater than ``lastB``, and
   ``rb`` the number of valid B coordinates not greater than ``lastA``. Then
   ``pa`` advances by ``ra`` and ``pb`` by ``rb``.
#. The pair ends when ``pa = na`` or ``pb = nb``. The rest of the other block
   retires with it, since it cannot match. A pair with ``na = 0`` or
   ``nb = 0`` ends in one step with no record.

For the throughput figure, the coordinates an operand retires in a step are
``ra``, or ``min(W, n - p)`` in the step that ends the pair, where ``n`` is the
population and ``p`` the pointer before the step. The count is capped at ``W``
so that coordinates dropped at the end of a pair cannot lift the figure above
the rate of the loop.

5.5 Row handling
----------------

For each operand a slot holds the row that contains the pointer (the low row)
and, when the window runs into it, the following row (the high row). The read
issued for a step fetches row ``row_ptr + ((p' + W - 1) >> 3)`` modulo 256,
where ``p'`` is the pointer after the current step, or 0 for a new pair. This
is the row that holds the last coordinate of the new window. If it is the low
row, it replaces the low row. Otherwise it becomes the high row, and the low
row is taken from the held low or high row. Because a pointer moves at most
eight coordinates per step, one new row per operand per step is enough.

The window and its last coordinate are aligned to the pointer and registered
in the read cycle, as the rows arrive, so the compare cycle is no deeper. The
compare cycle then evaluates the compare array, ``ra`` and ``rb``, the pointer
update, the pair end and the next row address. The address, or the first row
of the next pair taken from the pair queue, reaches the address pins of the
four fine macros in the same cycle. This loop is the critical path of the lane,
from two registered 128-bit windows through an 8 by 8 array of 16-bit compares
to four macro address pins.

A fill write to a fine store takes both macros of that operand for one cycle.
The step whose read it displaces waits for the next turn of its slot, two
cycles later. The decision to write is made from registered state, so that the
loop knows early in the cycle.

5.6 Records and result beats
----------------------------

A compare starts only while the record FIFO of its slot has room for
``2 x CMP_WIDTH`` records, counted from registered state, because two steps are
in flight when the test acts. The compactor moves up to two records of one job
per cycle into the output register, pairing records of the same job across
steps. After the last record of a job it emits the last beat of that job, which
may also carry records. The lane offers a beat from either slot whose port has
a credit, alternating between the slots when both can go. The output register
is loaded only with a beat whose port has a credit, and loading takes one
credit of that port.

5.7 Fill writes
---------------

A fill beat arrives as one ``wr_valid`` pulse and waits in the write buffer,
which holds two beats. The buffer writes one row per cycle in ascending row
order, and a write has priority over a read at the store. When the last row of
a beat is written, its entry frees and the lane pulses ``wr_credit``.

6. Top units
============

The top holds the four units below along the spine.

6.1 Fill distributor
--------------------

The fill port feeds a skid buffer. The head beat is decoded against the state
of its packet (lane, store and next row) and its keep bytes are checked. The
distributor sends one beat per cycle when the target lane has a write credit.
Each lane has ``WR_DEPTH`` credits. A beat at the head without a credit blocks
the beats behind it. Beats travel east on a 256-bit spine bus that is
registered once per lane column, so column ``c`` receives a beat after
``c + 1`` registers. The bus carries a lane select, the store, the first row,
one keep bit per row and the data to the two lanes of the column. A malformed
beat is dropped at the distributor, sets ``ERROR`` bit 2 and counts as
completed at once. ``FILL_ROWS`` counts the rows of well-formed beats at the
distributor.

For the dispatcher, the distributor keeps two beat counts per lane. The
accepted count rises when the fill port accepts a beat, using the lane of its
packet. The completed count rises with each ``wr_credit`` pulse and with each
dropped beat.

6.2 Dispatcher
--------------

The descriptor port feeds a skid buffer whose main register is the dispatcher
register (cycle 0 of section 7). When a descriptor is accepted, the dispatcher
takes a snapshot of the accepted count of its lane, including a beat accepted
in the same cycle. Each lane has ``JOB_DEPTH`` job credits. In each cycle the
descriptor in the dispatcher register is handled as follows.

#. It is dropped if it is malformed or if its lane is disabled in ``CTRL`` in
   that cycle, as doc/interface.rst section 5.2 describes.
#. Otherwise it is sent when its lane has a job credit and the completed count
   of the lane has reached the snapshot.

Sending drives a one-cycle ``job_valid`` and ``job_data`` to the lane directly
from the dispatcher register (cycle 1). The lane pulses ``job_credit`` when a
job queue entry frees. With no fill pending the hold costs no cycle.

6.3 Result crossbar
-------------------

The column merge of column ``c`` takes beats from lane ``c`` (north) and lane
``c + 4`` (south) in round-robin order, one beat per cycle, into a merge
register. It sends the beat east on a 128-bit link with the lane bit and the
port. The ready to a lane is computed from registered state and the
``out_valid`` of the two lanes only.

The switch at the east end has a buffer for each column and port, of depth
``2 x RES_CREDITS`` (4). Each lane starts with ``RES_CREDITS`` credits per
port. It takes one when it loads its output register with a beat for that
port, and gets it back (a one-cycle ``out_credit`` pulse) when that beat leaves
the switch buffer. The two lanes of a column can hold at most four beats for
one port, so a loaded beat always leaves and a stalled port holds only beats
for itself. Each port takes beats from the columns in round-robin order into
its output skid buffer, whose main register is the port register. All queues
and buffers on the path are bypassed when empty, so that the latency of section
7 holds. All beats of one job take one path and leave in order.

6.4 Registers and register bridge
---------------------------------

The registers sit at the centre of the spine in the ``core_clk`` domain. The
register port runs on ``reg_clk``. The reg side captures a request into
holding registers and flips a request toggle. The core side sees the toggle
through a 3-stage ``sxi_sync``, performs the access in one core cycle,
registers the read data and flips an acknowledge toggle. The reg side sees that
toggle through a 3-stage ``sxi_sync`` and pulses ``reg_ack`` with the held read
data.

Each domain sends its registered reset to the other through a 2-stage
``sxi_sync``. While the synchronized core reset is asserted, the reg side
clears its request toggle and busy state and gives no acknowledge. While the
synchronized reg reset is asserted, the core side clears its acknowledge toggle
and takes no request. Together with the stage counts of section 3.2 this keeps
a reset of one domain from producing a false acknowledge or a false access.

7. Latency
==========

A descriptor reaches its first result record in at most 10 cycles when the
first blocks and the first coordinates match and nothing contends. Cycle 0 is
the cycle in which ``desc_valid`` and ``desc_ready`` are both high, and each
cycle ends with the clock edge that loads the register named. There is no spare
cycle.

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      descriptor handshake, dispatcher register loaded
1      dispatcher register to the lane job register
2      summary address to the two coarse macros
3      summary entries registered
4      coarse compare, fine address to the four fine macros
5      fine rows arrive, windows aligned and registered
6      compare, match vector registered
7      compactor, lane output register loaded
8      ``out_valid`` high, column merge register loaded
9      switch, port register loaded
10     ``resN_valid`` high with the first record
=====  ===================================================================

8. Throughput
=============

8.1 Sustained rate
------------------

Each slot makes one fine step in two cycles, and the two slots alternate,
so a lane makes one fine step per cycle. Take one-row blocks of eight
coordinates present in both operands, jobs back to back and sparse matches.
Each step then ends its block pair and retires eight coordinates of each
operand, and the first row of the next pair is addressed in the same compare
cycle. The coarse stage delivers one matched pair per cycle because its loop is
interleaved in the same way and all blocks match. At ``CMP_WIDTH`` 8 a lane
therefore retires 8 coordinates per operand per cycle, with no bubble at pair
or job boundaries, on operands already in the stores. With multi-row blocks a
step retires fewer than eight of an operand unless both windows end on the same
coordinate, which is why the figure is measured on one-row blocks.

8.2 Fill-limited rate
---------------------

At the sustained rate a lane reads two new rows per cycle, one per operand,
and the eight lanes read 16. The fill port accepts at most one beat per cycle,
which carries two fine rows or eight summary entries. A single lane is further
limited by its write buffer of two beats and the credit round trip. For a lane
in column ``c`` the planned round trip of a fine beat is ``c + 6`` cycles. The
beat needs ``c + 1`` cycles on the spine bus, one cycle into the write buffer
and two cycles to write its rows. The ``wr_credit`` pulse takes one more cycle
and the credit register of the column another, after which the distributor can
send again. A lane therefore takes two fine beats (four rows) per ``c + 6``
cycles.

The table below gives the rates for jobs whose fine rows must be loaded
through the fill port before they are read once. Summary beats and the read
that each fine write displaces are left out except where stated, so the figures
are upper bounds. The fillrate run of section 14 loads all lanes in turn and
measures the rate.

=======================================  ==========  ===========
Case                                     Rows        Coordinates
=======================================  ==========  ===========
Operands already in the stores           2.0 read    8.0
One lane loaded alone, column 0          0.67        2.7
One lane loaded alone, column 3          0.44        1.8
All eight lanes loaded together          0.25        1.0
All eight lanes, with summary entries    0.20        0.8
=======================================  ==========  ===========

Rows are fine rows written (or read) per cycle per lane, and coordinates are
retired per operand per cycle per lane. With eight lanes the fill port is the
limit (two rows per cycle for 16 rows of demand). One-row blocks also need two
summary entries per block pair, a quarter of a beat, which gives 1.25 beats per
eight coordinates of each operand. Note that a long packet to one lane runs at
the rate of that lane, between 0.22 and 0.33 beats per cycle, because a beat
without credit blocks the port. The fill source should interleave packets over
several lanes to use the whole port.

8.3 Result bandwidth
--------------------

A lane emits at most one beat (two records) per cycle, a column link carries
one beat per cycle for its two lanes, and a port takes one beat per cycle, so
the block peak is eight records per cycle. The planned credit round trip is
five cycles (lane output register, merge register, port register, credit pulse
and the column credit register), so a lane sending to one port alone is limited
to two beats in five cycles. In the sustained run at most one record per two
steps per lane keeps each lane at 0.5 records per cycle, and the jobs of each
lane are spread over the four ports. That is half of what the share of a lane
in its column link carries at two records per beat, so neither the compactor
nor the crossbar sets the rate.

9. Floorplan
============

9.1 Lane outline
----------------

The lane outline is sized from the cell estimate and the macro areas, and will
be set from the first placed lane, see runs/. Utilization counts standard
cells, taps and macros over the core area. The estimate is as follows.

=============================================  ================
Item                                           Area (um²)
=============================================  ================
4 ``fakeram_256x64`` at 16.72 x 42.0 um        2,809
2 ``fakeram7_256x32`` at 8.36 x 42.0 um        702
Cells after synthesis, 26,000 at 0.09 um²      2,340 (estimate)
Growth from scan, hold buffers, tree, repair   187 to 562 (8 to 24%)
Total                                          6,038 to 6,413
=============================================  ================

At 52% this needs a core of 11,612 to 12,332 um², and 11,970 um² at the middle
of the growth range. At 1.1:1 that is about 115 x 104 um. With rows of 0.27 um
the core is 115.0 x 103.95 um (385 rows, 11,954 um²), which gives 50.5% to
53.6% over the growth range. Tap and end-cap cells add about 100 um², under one
point. The die equals the core.

All lane pins lie on the south edge, which faces the spine. The four fine
macros stand in two columns against the west and east edges, A on the west and
B on the east, low half above high half, with their pins facing the compare
array and pointer logic between them. The two summary macros stand side by side
at the centre of the north edge, pins facing each other across a 12 um channel
that holds the coarse stage. The job queue, write buffer, compactor and output
register lie along the south edge, below the fine macros. The origins below
are the lower-left corners in the lane, with the south edge at y = 0.

================  ===================  ======  ==============  ========
Macro             Cell                 Orient  Origin (um)     Pin edge
================  ===================  ======  ==============  ========
Fine A low        ``fakeram_256x64``   MY      0.00, 61.95     east
Fine A high       ``fakeram_256x64``   MY      0.00, 19.95     east
Fine B low        ``fakeram_256x64``   R0      98.28, 61.95    west
Fine B high       ``fakeram_256x64``   R0      98.28, 19.95    west
Summary A         ``fakeram7_256x32``  MY      43.14, 61.95    east
Summary B         ``fakeram7_256x32``  R0      63.50, 61.95    west
================  ===================  ======  ==============  ========

Each macro has a 2 um keep-out on the sides that face the core. A fine macro
has 74 signal inputs, and five hold buffers per input (``HB1xp67_ASAP7_75t_R``,
0.058 um²) come to about 22 um². At 50% density they fit in a strip of about
1 um along the 42 um pin edge, outside the keep-out.

The lane has 470 signal pins. They lie on M5 along the south edge, grouped by
interface, with the ``core_clk`` pin at the centre of the edge. At one pin per
four M5 tracks (0.192 um) they need about 90 um of the 115 um edge. The supply
pins are on M6.

9.2 Top outline
---------------

The top outline follows from the lane outline, the channels and the spine.

=======  ============================================  ==========
Axis     Parts                                         Size (um)
=======  ============================================  ==========
Width    4 lanes of 115.0, 3 channels of 12.0,         505.0
         2 edge margins of 4.5
Height   2 lanes of 103.95, spine of 50.22,            261.9
         2 edge margins of 1.89
=======  ============================================  ==========

The outline is 1.93:1 and 970 rows high, with the lanes and the spine on whole
rows. Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, west to
east, so column ``c`` holds lanes ``c`` and ``c + 4``. North lanes are placed
R0 and south lanes MX, so that all lane pin edges face the spine.

=============  ======  ===============  ======
Instance       Orient  Origin (um)      Column
=============  ======  ===============  ======
``u_lane0``    R0      4.50, 156.06     0
``u_lane1``    R0      131.50, 156.06   1
``u_lane2``    R0      258.50, 156.06   2
``u_lane3``    R0      385.50, 156.06   3
``u_lane4``    MX      4.50, 1.89       0
``u_lane5``    MX      131.50, 1.89     1
``u_lane6``    MX      258.50, 1.89     2
``u_lane7``    MX      385.50, 1.89     3
=============  ======  ===============  ======

The spine runs from y = 105.84 to 156.06 um. It holds, from west to east, the
fill and descriptor inputs with the distributor and dispatcher, the column
stages (spine bus register and column merge) at each column, the registers
and clock root at the centre, and the result switch with the port registers.

The three channels are 12 um wide. The south half of the centre channel
(x = 246.5 to 258.5 um) carries the 129 south-edge signals and the clock up
to the spine. At half use of the M3 and M5 tracks (48.6 per um) the signals
need about 5.3 um, and the rest leaves room for repeaters along the 104 um run.
The other channels carry only the power grid and are kept at the same width,
so the columns stand on one pitch of 127 um.

The top pins are placed as below.

=====  =========================================  ====  ===========================
Edge   Ports                                      Pins  Placement
=====  =========================================  ====  ===========================
West   ``fill_*``, ``desc_*``                     370   spine height, M4 and M6
East   ``res0_*`` to ``res3_*``                   520   spine height, M4 and M6
South  register port, clocks, resets, test, scan  129   centre channel, M3 and M5
=====  =========================================  ====  ===========================

9.3 Spine height
----------------

The spine height is set by the horizontal tracks at its east end, where the
four result links reach the switch beside the last stage of the fill bus. The
signals that cross a vertical cut just west of the switch are counted below.
The fill bus control is the keep bits (8), the first row (8), the store (2) and
the lane select (2).

=================================================  =======
Group                                              Signals
=================================================  =======
Result links, 4 x (128 data, valid, lane, port)    528
Result credits to the lanes, 8 x 4                 32
Fill bus, 256 data and 20 control                  276
Job bus and credits for column 3                   50
Clock, reset and status                            10
Total                                              896
=================================================  =======

The ASAP7 routing pitches are taken from the technology LEF.

=====  =========  ==========  ================================
Layer  Direction  Pitch (um)  Horizontal tracks per um
=====  =========  ==========  ================================
M2     H          0.036       about 26 (7 tracks per row)
M3     V          0.036
M4     H          0.048       20.8
M5     V          0.048
M6     H          0.064       15.6
M7     V          0.064
=====  =========  ==========  ================================

M2 serves the cell pins and rails of the spine logic and is not counted, and
M8 carries power. M4 and M6 give 36.5 horizontal tracks per um. With half of
them left for the local wiring of the switch, the column stages and the lane
pin escapes, the 896 signals need 896 / 18.2 = 49 um. The spine is therefore
50.22 um (186 rows), and the estimate is checked at global route of the top.

9.4 Routing layers
------------------

Lanes route on M1 to M6, with power straps on M5 and M6 and supply pins on
M6. The top routes signals on M1 to M7 and carries power on M7 to M9.

10. Clock distribution
======================

``core_clk`` enters at the south edge at the mouth of the centre channel, runs
up the channel to the centre of the spine, and feeds a buffered trunk along the
spine with one tap per lane column. Each tap drives the clock pins of its two
lanes, at the centre of their spine edges, and the spine registers of its
column. Each lane builds a tree from its pin to its registers and macro
clock pins. The top balances its registers against the mean arrival at the
lane registers, using the lane insertion delay from the lane abstract.

The 600 ps insertion delay and the 100 ps skew are shared as below. The
budgets are estimates, and the measured split will be recorded in runs/.

================================================  ==========  ================
Segment                                           Delay (ps)  Skew (ps)
================================================  ==========  ================
Block pin to a lane clock pin (about 350 um)      300         30 between lanes
Lane clock pin to a lane register or macro        250         40 within a lane
Top registers against the mean lane arrival       (balanced)  30
Margin                                            50
Total                                             600         100
================================================  ==========  ================

``reg_clk`` also enters at the south edge and runs up the centre channel to the
reg side of the bridge at the spine centre. It has no insertion-delay target.
In ``shift`` both clocks use the same trees at 100 MHz.

11. Power grid and IR drop
==========================

In a lane, the standard-cell rails follow the rows on M1 and M2, vertical
straps run on M5 and horizontal straps on M6, and the supply pins are the M6
straps. The macros have their supply on M4 and are reached from the M5 straps
above them. At the top, vertical straps on M7 cross the lanes and land on the
lane M6 pins, with horizontal straps on M8 and vertical straps on M9. The block
is fed at its M9 supply pins.

The static drop of 2.5% per rail is shared as 1.25% inside a lane, from its M6
pins to cells and macro pins, and 1.25% at the top, from the M9 pins to the
lane pins and the top cells. Macro power is taken as 2.5 mW per
``fakeram_256x64`` and 1.5 mW per ``fakeram7_256x32``, 13 mW per lane and
104 mW for the block.

The lane analysis loads its macros and its cells at the workload activity. The
top analysis must load the supply pins of each lane instance with the full
power of the lane, which is its 13 mW of macros plus its cell power from the
lane workload run. This is set in the power settings of the top, and the
analysed total must equal the top power plus eight lanes. Without this load the
top analysis sees only the 16,000 top cells and can pass on a grid far too weak
for the lanes.

12. Cells and scan
==================

12.1 Threshold voltage
----------------------

Synthesis maps to the RVT library (``_R`` cells). LVT cells may be used freely.
SLVT cells are limited to 25% of the cells at each level, for the leakage
budget of the cluster, and a project script counts them on the final netlist.

12.2 Scan
---------

Full scan is inserted by the flow at each level. Flip-flops are swapped for
``SDFH*`` cells and stitched by location with the project odb script. A chain
does not mix clocks. The chains are as follows.

===========  =====  ============  ===============================
Chains       Level  Clock         Top port bits
===========  =====  ============  ===============================
2 per lane   lane   ``core_clk``  ``2L`` and ``2L + 1`` for lane L
3            top    ``core_clk``  16 to 18
1            top    ``reg_clk``   19
===========  =====  ============  ===============================

In RTL the lane ties its ``scan_out`` to 0 and the top ties ``scan_out`` bits
16 to 19 to 0, and the flow connects them when it stitches. The
``cfg_lane`` input of each lane is tied to its index. Chain lengths will be
recorded in runs/.

13. Budgets
===========

The budgets below share the targets out between the levels and name the check
that measures each.

=======================  ==============================  ==============================
Quantity                 Budget                          Measured by
=======================  ==============================  ==============================
Cells per lane           26,000 (estimate), limit        synthesis, ``signoff`` size
                         ``cells = 52000``
Cells at the top         16,000 (estimate), limit        synthesis, ``signoff`` size
                         ``cells = 32000``
Lane utilization         52% on 115.0 x 103.95 um        utilization script, placed and
                                                         routed lane
Setup and hold           section 2 corners and           ``signoff`` slack at both
                         uncertainty                     levels, flat timing script
Insertion delay          600 ps (300 + 250 + 50 margin)  flat timing script
Skew                     100 ps (30 + 40 + 30)           flat timing script
SLVT share               25% of cells per level          project script
Static IR drop           1.25% per level                 ``signoff`` ir at each level
First match              10 cycles                       ``bench_first_match_cycles``
Throughput               8 coordinates per operand per   ``bench_coords_per_cycle``
                         cycle per lane
Withdrawn macro          absent at both levels           netlist script
=======================  ==============================  ==============================

14. Verification
================

14.1 Testbench
--------------

The top-level testbench is self-checking and is written from this
specification, independently of the RTL. A reference model gives the expected
records of each job from the store contents, following the job result of
doc/interface.rst and the step rule of section 5.4. The scoreboard checks all
result beats, register reads and acknowledges, and a watchdog ends any run that
stops making progress. A run passes when it prints ``BENCH PASS``. All runs
together take under 40 seconds. The runs are listed below.

======================  ==============================================================
Run                     What it shows
======================  ==============================================================
``test=workload``       Sustained workload on operands loaded before the measured
                        window, with all blocks present in both operands, one-row
                        blocks, jobs back to back on all lanes and ports, and at most
                        one record per two steps per lane. Prints both bench figures
                        and gives the activity for power analysis.
``test=random seed=1``  Random fills, descriptors, summary layouts and port readiness,
                        checked against the model.
``test=random seed=2``  The same with a second seed.
``test=rowskew``        A even and B odd coordinates in multi-row blocks, so rows do
                        not end together, with at most two jobs per lane. Each job
                        must end within ``2*(S+K)+16`` cycles of its start, where
                        ``S`` is its fine step count under the rule of section 5.4 and
                        ``K`` the number of its coarse steps that matched no block.
``test=fillorder``      Descriptors in the same cycle as and the cycle after the last
                        fill beat of their operands, including a beat accepted behind
                        a beat for another lane that has no write credit. The jobs
                        must see those beats.
``test=backpressure``   Identical rows (eight matches per step) with the result port
                        held not ready and then released. All records must arrive.
``test=portstall``      Port 0 held not ready while each lane runs one job for port 0
                        (lanes 0 and 4 first) and then jobs for ports 1 to 3, at most
                        two per lane. Each job for ports 1 to 3 must end within
                        ``2*(S+K)+40`` cycles, and all of them before port 0 is
                        released.
``test=core_reset``     ``core_rst_n`` alone in mid-traffic, asserted at a sweep of
                        phases against a register request in flight. Shows no
                        acknowledge and no accepted transfer during reset, the ready
                        bound after release, and a correct access in the first cycle
                        after the reset ends.
``test=reg_reset``      ``reg_rst_n`` alone in the same way, with core traffic running
                        through it unaffected.
``test=regs``           Reset values, read and write of each register, unmapped
                        addresses, writes to read-only registers, counter writes
                        during counted events and the W1C rules.
``test=errors``         Each kind of malformed descriptor and fill beat, descriptors
                        for a disabled lane (also one disabled while waiting), zero
                        counts and empty blocks. Checks ``ERROR``, ``DROPPED``,
                        ``FILL_ROWS`` and that dropped descriptors give no beat.
``test=fillrate``       Operands loaded through the fill port on all lanes in turn just
                        before use. Checks all records and prints the measured rate as
                        ``FIGURE fill_limited_coords_per_cycle``, which is recorded in
                        runs/ against section 8.2.
======================  ==============================================================

14.2 Bench figures
------------------

The workload run prints two figures, which sign-off reads as
``bench_first_match_cycles`` and ``bench_coords_per_cycle``.

``FIGURE first_match_cycles N`` counts the cycles from the clock edge at which
the descriptor handshake happens to the clock edge at which the first beat
holding a record of that job is seen valid at its result port. It is taken on
an uncontended job at the start of the run and must be at most 10.

``FIGURE coords_per_cycle X`` is computed per lane and operand. The capped
retired coordinates of section 5.4, taken from the model, are summed over the
jobs that complete after the first completion of the lane, up to its last. The
sum is divided by the cycles between those two completions. The figure is the
minimum over lanes and operands and must be at least 8.0. Blocks skipped by the
coarse stage are not counted.

14.3 Flow checks
----------------

The checks below cover the targets that the testbench does not.

=====================================  ==================================================
Check                                  Covers
=====================================  ==================================================
``signoff run`` at each level          timing in both modes at both corners, gate
                                       simulation from all ones, equivalence, crossings,
                                       power and IR drop, DRC and LVS
Flat timing script                     setup and hold across the hierarchy, insertion
                                       delay and skew
Scan shift simulation                  all chains of both levels
Four-state Icarus run                  no control output unknown after reset
Utilization and floorplan script (CI)  utilization, keep-outs, pin sides, macro
                                       orientation, chains, routing layers
SLVT script                            SLVT share at each level
Netlist script                         no ``fakeram_256x128`` at either level
=====================================  ==================================================
