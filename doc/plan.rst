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
This document and the SXI interface specification form the specification. Ports, data
formats, registers and reset behaviour are given in the interface
specification.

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

``CMP_WIDTH`` sets most of the lane size. It was planned at 8 with an
estimate of 26,000 cells per lane, and the first synthesis of the lane gave
31,486 cells (R1), 21% over the estimate. The width stays at 8, because the
sustained rate equals ``CMP_WIDTH`` coordinates per operand per cycle and the
throughput target of section 2 cannot be met at 6 or 7. The planned lane size
is corrected to about 32,000 cells.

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
Port budgets            interface specification, 2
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

``core_clk`` may run at any frequency from that of ``reg_clk`` up to 900 MHz.

The resets ``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to
their own clock. Flip-flops use a synchronous reset, except datapath registers
whose content is qualified by a valid bit that is reset. No register has an
asynchronous reset, because no ASAP7 scan flop has one. Each reset is
registered at its pin in the top. Core reset is carried to the lanes through a
short register pipeline, and each lane registers its ``core_rst_n`` once more
before use. The minimum reset pulse (interface specification, section 8.1) lets the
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
Job queue              4 jobs             jobs from the dispatcher, one per entry
Coarse stage           2 slots            merges the summaries, pushes matched pairs
Pair queue             4 pairs per slot   matched block pairs, bypassed when empty
Fine loop              2 slots            window compare and pointer advance
Record FIFO            32 per slot        match records of the slot
Compactor              1 output register  packs records into result beats
Write buffer           2 beats            fill beats, at most one row per cycle
=====================  =================  =========================================

5.2 Job slots
-------------

A lane runs its jobs in two slots. The coarse stage and the fine loop are
two-cycle loops for a slot, and the two slots use alternate cycles, so each
stage completes one step per cycle. A slot takes its next job from the job
queue without a bubble. Its first summary read issues in the step after the
last coarse step of its previous job.

The head of the job queue is offered to the slot whose turn it is. A job is in
progress from the cycle it is taken until its last beat is loaded into the lane
output register, so a slot can hold several jobs in progress, one in the coarse
stage and the rest in the pair queue, the fine loop and the record FIFO. The
slot in turn takes the next job only if it has fewer jobs in progress than the
other slot, or as many and it is not the only slot held by the record-room rule
of section 5.6. On an idle lane the slot in turn takes the job at once, so the
latency of section 7 holds at either cycle parity.

The rule keeps a new job out of a slot whose records wait for a stalled port
while the other slot is free to take it. A stalled port therefore holds only
the jobs in the slot behind its own job. The rule was added after the testbench
found jobs queued behind a stalled port (run B1).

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
waits for the next turn of its slot, two cycles later (section 5.7).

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
four fine macros in the same cycle. This loop runs from two registered 128-bit
windows through an 8 by 8 array of 16-bit compares to four macro address pins.

Each retire count is formed as the one-hot position of the last retiring
coordinate of its window. The pointers and remaining counts for every possible
count are formed from registered state while the compare runs, so the count
only selects among them. The loop set the critical path of the first placed
lane (R1), and with this form the lane placed with positive slack before any
repair (R2, R3).

A fill write to either fine store cancels the fine read of that cycle, because
a step reads both operands together. The step whose read is displaced waits for
the next turn of its slot, two cycles later (section 5.7). The decision to write is made from
registered state, so that the loop knows early in the cycle.

5.6 Records and result beats
----------------------------

A compare starts only while the record FIFO of its slot has room for
``2 x CMP_WIDTH`` records, counted from registered state, because two steps are
in flight when the test acts. The test is made as the window register is
loaded, a cycle ahead of the compare, and a slot without room keeps its rows
and aligns again two cycles later. Such a slot is held by the record-room rule
of section 5.2. The compactor moves up to two records of one job
per cycle into the output register, pairing records of the same job across
steps. After the last record of a job it emits the last beat of that job, which
may also carry records. The lane offers a beat from either slot whose port has
a credit, alternating between the slots when both can go. The output register
is loaded only with a beat whose port has a credit, and loading takes one
credit of that port.

5.7 Fill writes
---------------

A fill beat arrives as one ``wr_valid`` pulse and waits in the write buffer,
which holds two beats. The buffer writes at most one row per cycle, in
ascending row order. A summary write goes ahead of the coarse read of its
cycle, and a fine write ahead of the fine read. A held read is made again in
the next turn of its slot, two cycles later. The buffer counts the reads held
since it last left a turn free, and from the fourth on it writes nothing in the
turn in which the held read comes back. A gap in the stream does not clear the
count, because such a gap can fall in the other slot's turns every time. A read
therefore waits at most four turns (eight cycles) behind writes, however long
the stream of beats, while a short burst of writes keeps its priority. When the
last row of a beat is written, its entry frees and the lane pulses
``wr_credit``.

6. Top units
============

The top holds the four units below along the spine. Every port is registered
before any logic, so each unit starts from the raw pin bits held in its skid
buffer.

6.1 Fill distributor
--------------------

The fill port feeds a skid buffer that holds the raw pin bits. In the stage
after its head register, the keep bytes of the beat are checked for both
layouts and its rows are counted, and the result is registered. The packet
state (lane, store and next row) is then applied, and the beat enters the issue
register. The distributor sends one beat per cycle from the issue register
when the target lane has a write credit. Each lane has ``WR_DEPTH`` credits. A
beat at the head without a credit blocks the beats behind it. The check stage
delays a fill beat to its lane by one cycle and leaves the fill ordering below
unchanged.

Beats travel east on a 256-bit spine bus that is registered once per lane
column, so column ``c`` receives a beat after ``c + 1`` registers. The bus
carries a valid bit, the lane, the store, the first row, one keep bit per row
and the data to the two lanes of the column. A malformed beat, or a beat with
no row to write, is dropped at the distributor and counts as completed at once.
A malformed beat also sets ``ERROR`` bit 2. ``FILL_ROWS`` counts the rows of the
beats that the distributor sends.

For the dispatcher, the distributor reports per lane the beats accepted at the
fill port (using the lane of their packet), the beats that leave the issue
register, and the beats sent to a lane. The dispatcher keeps two counts per
lane from them: the beats accepted but not yet past the issue register, and the
beats sent whose ``wr_credit`` has not yet returned.

6.2 Dispatcher
--------------

The descriptor port feeds a skid buffer whose main register is the dispatcher
register (cycle 0 of section 7). Both entries hold the descriptor as it came
from the pins. In its first cycle in an entry, a descriptor copies the two fill
counts of its lane, including a beat accepted at the same edge as the
descriptor. It then counts them down on the events of that lane. Beats leave
the distributor in order and credits return in order, so the first events of a
lane always belong to the beats counted. Each lane has ``JOB_DEPTH`` job
credits. In each cycle the descriptor in the dispatcher register is handled as
follows.

#. It is dropped if it is malformed or if its lane is disabled, as
   the interface specification, section 5.2, describes.
#. Otherwise it is sent when its lane has a job credit and both of its fill
   counts have reached zero.

The checks are made from the dispatcher register in the cycle in which the
descriptor is sent or dropped. The lane enables are taken from a registered
copy of ``CTRL``. Sending drives a one-cycle ``job_valid`` and ``job_data`` to
the lane directly from the dispatcher register (cycle 1). The lane pulses
``job_credit`` when a job leaves its job queue. With no fill pending the hold
costs no cycle.

6.3 Result crossbar
-------------------

The column merge of column ``c`` takes beats from lane ``c`` (north) and lane
``c + 4`` (south) in round-robin order, one beat per cycle. Its grant and 2:1
select stand next to the lanes, and the ready to a lane is computed from one
register and the ``out_valid`` of the two lanes only. The selected beat goes
east on a link of 107 beat bits with the valid bit, the south bit and the port.
The merge registers stand in the switch at the east end, so the link wire is in
the merge cycle (cycle 8). The switch rebuilds the lane field of the beat from
the column and the south bit.

The switch decodes the port of each link before its merge register, and it has
a buffer for each column and port, of depth ``2 x RES_CREDITS`` (4). Each lane
starts with ``RES_CREDITS`` credits per port. It takes one when it loads its
output register with a beat for that port, and gets it back (a one-cycle
``out_credit`` pulse) when that beat leaves the switch buffer. The two lanes of
a column can hold at most four beats for one port, so a loaded beat always
leaves and a stalled port holds only beats for itself. Each port takes beats
from the columns in round-robin order into its output skid buffer, whose main
register is the port register. The round-robin works on registered requests
(the buffer heads and the merge registers). Each buffer is bypassed by its
merge register when empty, so that the latency of section 7 holds. All beats of
one job take one path and leave in order.

6.4 Registers and register bridge
---------------------------------

The registers sit at the centre of the spine in the ``core_clk`` domain. The
register port runs on ``reg_clk``. The reg side captures a request into
holding registers and flips a request toggle. The core side sees the toggle
through a 3-stage ``sxi_sync``, copies the request into the core domain and
registers the address decode, and performs the access in the next cycle. It
then registers the read data and flips an acknowledge toggle. The reg side sees
that toggle through a 3-stage ``sxi_sync`` and pulses ``reg_ack`` with the held
read data.

Each domain sends its registered reset to the other through a 2-stage
``sxi_sync``. While the synchronized core reset is asserted, the reg side
clears its request toggle and busy state and gives no acknowledge. While the
synchronized reg reset is asserted, the core side clears its acknowledge toggle
and takes no request. After either reset the core side takes a request only
once the toggles agree. Together with the stage counts of section 3.2 this
keeps a reset of one domain from producing a false acknowledge or a false
access.

Each counter adds its events one cycle after they arrive, from a pending
register, so that the wires from both ends of the spine have a cycle of their
own. The counter is split at bit 12, and the carry into the upper part is
registered. The rule that a read or write sees is given in the interface specification,
section 7.3.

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
1      checks, dispatcher register to the lane job queue entry
2      summary address to the two coarse macros
3      summary entries registered
4      coarse compare, fine address to the four fine macros
5      fine rows arrive, windows aligned and registered
6      compare, match vector registered
7      compactor, lane output register loaded
8      ``out_valid`` high, column grant, link east, merge register loaded
9      switch arbitration on registered requests, port register loaded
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

The rate is measured at the result ports, from the cycles in which the last
beats of the sustained jobs are seen. The two slots take alternate jobs, so
completions come in pairs. In the workload run a lane completes two
jobs of 128 coordinates per operand every 32 cycles, and the two completions of
a pair are 7 cycles apart. A job completes only after most of its coordinates
have been retired, so a window that opens at a completion and counts every
later job also counts the work that the job in the other slot did before the
window opened. Such a window reads 8.064 on the workload, above the rate of the
loop.

The window therefore opens at the first completion of the lane and closes at a
completion an even number later, and only the jobs that complete inside it are
counted. It starts and ends at the same phase of the two slots, so in steady
state the work that the counted jobs did before the window equals the work that
the uncounted jobs do inside it. The last job of each slot is left out,
because the lane drains behind it. Its last beat leaves the lane output one
cycle off the 32-cycle spacing (33 cycles in lanes 0 to 3, 31 in lanes 4 to 7).
In the workload run the window holds completions 0 to 60 of 64 and gives 7680
coordinates in 960 cycles (8.000) in every lane. Without contention at the
port, the result crossbar passes a last beat from the lane output to its port
in 2 or 3 cycles, so either end of the window can be one cycle off the work
inside it. That is the measurement error, 0.008 over 960 cycles. The rate is
therefore taken on jobs whose last beats meet no beat of another column at
their port, as in the workload run, which sends job ``n`` of lane ``L`` to
port ``(L + n) mod 4``. There both ends of every window see the same delay.
With contention at the port either end of a window can move by up to 5
cycles, so the method applies to the arrangement of the workload run. A lane
that loses cycles reads below 8.0, because the same jobs then span more
cycles.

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

In each of four rounds the fillrate run loads 16 one-row blocks of eight
coordinates per operand and lane, over two alternating regions, with the fine
rows and summary entries sent as one-beat packets taken from the lanes in turn,
and then runs two jobs of eight blocks per lane. It measures
``fill_limited_coords_per_cycle`` at 0.731, against the bound of 0.8 with
summary entries. The run falls short of the bound partly because its summary
writes give way to held coarse steps (section 5.7).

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

The lane outline was set again from the first placed lane (R1). At the planned
115 x 104 um the synthesized cells and the six macros filled 69% of the core
before scan and repair, against the target of 52%. The outline is derived
below from the measured cell area after synthesis (31,675 cells, R2) and the
footprints of the macros. Utilization counts standard cells, taps and macros
over the core area.

=====================================================  ======================
Item                                                   Area (um²)
=====================================================  ======================
4 ``fakeram_256x64`` at 16.72 x 42.0 um                2,809
2 ``fakeram7_256x32`` at 8.36 x 42.0 um                702
Cells after synthesis (R2)                             4,640
Growth from scan, taps, hold buffers, tree and repair  371 to 1,114 (8 to 24%)
Total                                                  8,522 to 9,265
=====================================================  ======================

The synthesis report gives 3,440 um² for the macros, which is their library
area. The table uses their footprints, which is what placement sees.

At 52% the total needs a core of 16,389 to 17,817 um², and 17,103 um² at the
middle of the growth range. At 1.1:1 that is about 137 x 125 um. On the site
grid (0.054 x 0.27 um) the core is 2,560 sites by 465 rows, 138.24 x 125.55 um
(17,356 um²), which gives 49.1% to 53.4% over the growth range. A margin of two
rows (0.54 um) on every side makes the outline 139.32 x 126.63 um (1.10:1).
The placed lane measures 51.1% (R2, R3). The growth at placement, with the scan
flops and taps in, is therefore about 15%, and about 9 points of the range are
left for the clock tree and hold repair.

All lane pins lie on the south edge, which faces the spine. The four fine
macros stand in two columns against the west and east edges of the core, A on
the west and B on the east, low half above high half, flush with the north
edge. Their pins face the compare array and pointer logic between them. The two
summary macros stand side by side at the centre of the north edge, pins facing
each other across a 14.04 um channel that holds the coarse stage. The channel
is wide enough for its rows to carry tap cells. The job queue, write buffer,
compactor and output register lie along the south edge, below the fine macros.
The macro origins are given below, as lower-left corners in the lane with the
south edge at y = 0.

================  ===================  ======  ===============  ========
Macro             Cell                 Orient  Origin (um)      Pin edge
================  ===================  ======  ===============  ========
Fine A low        ``fakeram_256x64``   MY      0.54, 84.048     east
Fine A high       ``fakeram_256x64``   MY      0.54, 42.048     east
Fine B low        ``fakeram_256x64``   R0      122.06, 84.048   west
Fine B high       ``fakeram_256x64``   R0      122.06, 42.048   west
Summary A         ``fakeram7_256x32``  MY      54.28, 84.048    east
Summary B         ``fakeram7_256x32``  R0      76.68, 84.048    west
================  ===================  ======  ===============  ========

Each macro is moved down onto the 0.048 um pitch of M4, so that its pins sit on
the routing tracks. Every macro has a keep-out of 0.54 um. Along each macro pin
edge a soft blockage 1.62 um wide keeps global placement away, to leave room
for hold buffers after the clock tree. A fine macro has 74 signal inputs, and
five ``BUFx2_ASAP7_75t_R`` (0.073 um²) per input fill 40% of the strip along
its 42 um pin edge.

The lane has 470 signal pins on M5 along the south edge, with the ``core_clk``
pin at the centre of the edge. They are placed at least two M5 tracks apart
(0.096 um), so they need at least 45 um of the 139 um edge. The supply pins are
on M6.

9.2 Top outline
---------------

The top outline follows from the lane outline, the channels and the spine.
The column pitch is the lane width plus a channel of 10.8 um, rounded up to a
multiple of 0.432 um. That grid is a multiple of both the site width and the M5
pitch, so every lane keeps its pins on the tracks of the top. The lanes are
flush with the die edges.

=======  ==============================================  ==========
Axis     Parts                                           Size (um)
=======  ==============================================  ==========
Width    3 column pitches of 150.336 (lane 139.32 and    590.328
         channel 11.016), 1 lane of 139.32
Height   2 lanes of 126.63, spine of 50.22               303.480
=======  ==============================================  ==========

The die is 1.95:1 and 1,124 rows high, with the lanes and the spine on whole
rows. Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, west to
east, so column ``c`` holds lanes ``c`` and ``c + 4``. North lanes are placed
R0 and south lanes MX, so that all lane pin edges face the spine. The lane
origins are listed below.

=============  ======  =================  ======
Instance       Orient  Origin (um)        Column
=============  ======  =================  ======
``u_lane0``    R0      0.000, 176.85      0
``u_lane1``    R0      150.336, 176.85    1
``u_lane2``    R0      300.672, 176.85    2
``u_lane3``    R0      451.008, 176.85    3
``u_lane4``    MX      0.000, 0.00        0
``u_lane5``    MX      150.336, 0.00      1
``u_lane6``    MX      300.672, 0.00      2
``u_lane7``    MX      451.008, 0.00      3
=============  ======  =================  ======

The spine runs from y = 126.63 to 176.85 um, and its rows keep 0.54 um clear of
the lane edges. It holds, from west to east, the fill and descriptor inputs
with the distributor and dispatcher, the column stages (spine bus register,
credit registers and the column merge grant) at each column, the registers and
clock root at the centre, and the result switch with the merge registers and
the port registers. The rest of the die outside the lanes is blocked for
placement, so the channels are plain routing channels.

The top measures 29,568 cells after synthesis (R3), against the estimate of
16,000. The switch buffers, one per column and port (16 buffers of 4 beats of
108 bits), hold 6,912 of its 11,592 flip-flops, and the credit scheme of
section 6.3 needs them. The 5,109 um² of top cells fill about 18% of the spine,
whose height is set by its tracks (section 9.3).

The three channels are 11.016 um wide, under the limit of 12 um. The south pins
enter at the mouths of the channels, each group at the channel that leads to
its logic. The centre channel (x = 289.656 to 300.672 um) carries 90 signals up
126.63 um to the spine, the largest group. At half use of the M3 and M5 tracks
(48.6 per um) they need about 3.7 um, and the rest leaves room for repeaters.
The top pins are placed as below.

=================  =============================================  ====  =====================
Edge               Ports                                          Pins  Placement
=================  =============================================  ====  =====================
West               ``fill_*``, ``desc_*``                         370   spine height, M4, M6
East               ``res0_*`` to ``res3_*``                       520   spine height, M4, M6
South, west        ``core_rst_n``, ``test_mode``, ``scan_en``,    21    west channel, M5
                   scan bits 0 to 3, 8 to 11 and 16
South, centre      ``core_clk``, ``reg_clk``, ``reg_rst_n``, the  90    centre channel, M5
                   register port, scan bits 17 and 19
South, east        scan bits 4 to 7, 12 to 15 and 18              18    east channel, M5
=================  =============================================  ====  =====================

9.3 Spine height
----------------

The spine height is set by the horizontal tracks at its east end, where the
four result links reach the switch beside the last stage of the fill bus. The
signals that cross a vertical cut just west of the switch are counted below.
A link carries 107 beat bits, because the switch rebuilds the lane field. The
fill bus control is the valid bit, the lane (3), the store (2), the first row
(8) and the keep bits (8).

=================================================  =======
Group                                              Signals
=================================================  =======
Result links, 4 x (107 beat, valid, south, port)   444
Result credits to the lanes, 8 x 4                 32
Fill bus, 256 data and 22 control                  278
Job bus and credits for column 3                   50
Clock, reset and status                            10
Total                                              814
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
pin escapes, the 814 signals need 814 / 18.2 = 45 um. The spine is 50.22 um
(186 rows), which leaves about 10% for the clock trunk and repeaters. Global
routing of the placed top (R3) ended with no overflow, with M4 the fullest
layer at 40%.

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
clock pins. The top's clock tree stage balances its registers against the
middle of the lanes' register window: each lane pin's arrival plus the mean
of the minimum and maximum clock tree paths of the lane abstract. Up to run
S12 it balanced them against the lanes' latest registers (the maximum
path), which left the top's registers about 50 ps later than the lanes'
window; the ECO's centring then moved the lanes' latest flops to 613.6 ps
(S12). The routed top's ECO puts a chain of one to three strong buffers
ahead of each lane's clock pin, or none, chosen so that the window of the
lane's flops (its pin's arrival plus the minimum and maximum clock tree
paths of the routed abstract) stands in the middle of the top's own
register window at SS. The chain stands at the driver of the lane's clock net in the spine; the rows along
the lanes' edges, where the legalizer first put it, failed IR drop (runs S7
and S8).

The specification sets insertion from the block pin to any flop and skew
within 100 ps; the flat timing script judges both at the flops and reports
the SRAM clock pins beside them. Each lane clocks its SRAMs ahead of its
flops (up to 24 ps at SS), so the spread over every clock pin is the larger
figure.

The 600 ps insertion delay and the 100 ps skew are shared as below. The
budgets were set before the trees were built; the measured column gives the
routed trees at SS, from each level's own pin (run S3), and the flat timing
with the parasitics joined across the lanes' edges (run S22; the figures
of S8 and earlier left the wire into each lane out).

================================================  ==========  ================  ==========================
Segment                                           Delay (ps)  Skew (ps)         Measured at SS
================================================  ==========  ================  ==========================
Block pin to a lane clock pin (about 400 um)      300         30 between lanes  not separately extracted
Lane clock pin to a lane register or macro        250         40 within a lane  204.5 to 263.8, routed (S3)
Top registers against the mean lane arrival       (balanced)  30                427.4 to 506.4 from the
                                                                                block pin, at the ECO
                                                                                (S22)
Margin                                            50
Total                                             600         100               flat: 521.5 at most,
                                                                                skew 94.1 over the
                                                                                flops, 97.5 with SRAM
                                                                                clocks (S22)
================================================  ==========  ================  ==========================

Both trees use SLVT buffers (``BUFx12_ASAP7_75t_SL``, and ``BUFx24`` for the
top's trunk), since the lane's LVT tree alone took 248 to 318 ps (run C2). At
the top, a clock gate whose registers lie more than 40 um apart is cloned,
and its registers split by location, until every group is compact; each gate
stands at the centre of its group (run C4). The top's delay buffers then
balance the spine registers against the lanes' registers in three passes, by
column, by gate and by leaf.

The routed top's ECO splits a leaf net whose register clock pins see more
than 62 ps of slew at SS, about 58 ps at TT against the limit of 60. Its
sinks are parted into two groups by location in both directions, and a
twin of the leaf buffer, fed from the same net, takes the group further
from the buffer. The twin stands between the buffer and that group's
centre, where its input wire is as long as its longest wire to a sink. In
S22 this split three leaves and left 56.3 ps at TT at the worst pin. Each
split costs new wires in the switch's crowded routing: in S21, with the
split at 58 ps and the twin at its group's centre, the twin's routed input
made the other leaves of its clock gate 20 ps later and the skew over the
flops 113.1 ps.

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

The table gives the top's straps. Each pitch holds one VDD and one VSS strap.
M8 stands at half the pitch of M9 because it carries each lane's current
along the lane to the M9 straps, and it carries no signal.

In the spine, pairs of M5 straps at a 5.4 um pitch drop via stacks to the M2
rails in every row. Where the router is left with a fault against such a
stack, the ECO takes out the stacks of that pair for 2.7 um above and below
the fault, so that their M3 and M4 pads free the tracks, and the rails there
are fed by the pairs to either side.

=====  ============  ===========  =============
Layer  Width (um)    Pitch (um)   Direction
=====  ============  ===========  =============
M7     0.544         10.8         vertical
M8     1.8           10.8         horizontal
M9     1.6           21.6         vertical
=====  ============  ===========  =============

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
top analysis sees only the 29,568 top cells and can pass on a grid far too weak
for the lanes. The lanes' own runs give 31.4 mW each. With them, the top's
drop was 1.54% on a grid with M8 at 21.6 um (run S4) and is 1.03% on VDD
and 0.95% on VSS with M8 at 10.8 um (runs S5 and S8); the lane's own drop is
0.30% and 0.32% (run S3). The rows along the lanes' spine edges are fed from
far off: a single clock buffer there read 1.92% (run S7), so the ECO places
its lane clock buffers at their nets' drivers in the spine.

12. Cells and scan
==================

12.1 Threshold voltage
----------------------

Synthesis maps to the LVT, RVT and SLVT libraries together, and flip-flops
take the LVT view, the fastest for clock-to-output. SLVT cells are limited to
25% of the cells at each level, for the leakage budget of the cluster, and a
project script counts them on the final netlist.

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
``cfg_lane`` input of each lane is tied to its index. The lane's chains hold
3,774 flops each, the top's core_clk chains 3,834 each and its reg_clk chain
90.

Once the clock tree stands, each chain is regrouped by clock leaf
(``flow/scan/restitch.tcl``): it keeps its flops and both ends, flops on one
leaf net follow each other, and in windows of eight leaf nets the chain runs
from the latest clock arrival to the earliest, so that a link between leaf
nets launches after its capture flop is clocked. This took the lane's hold
buffers from about 5,200 to about 1,000 (run C3). The chain lists are
``scan_chains.txt`` before the tree and ``scan_chains_cts.txt`` after it.

13. Budgets
===========

The budgets below share the targets out between the levels and name the check
that measures each. The status gives the latest recorded figure, with the run
that made it.

================  ============================  ============================  ==================================
Quantity          Budget                        Measured by                   Status
================  ============================  ============================  ==================================
Cells per lane    about 32,000, limit           synthesis, ``signoff`` size   31,675 after synthesis, 34,608
                  ``cells = 52000``                                           routed without fill (S6)
Cells at the top  16,000 (estimate), limit      synthesis, ``signoff`` size   29,587 after synthesis, 41,024
                  ``cells = 32000``                                           routed without fill (S18)
Lane utilization  52% on 138.24 x 125.55 um     utilization script, placed    53.3% routed (S3)
                                                and routed lane
Setup             section 2 corners and         ``signoff`` slack at both     lane +2.6 ps (S6, S18); top
                  uncertainty                   levels, flat timing script    +4.4 ps in sign-off and flat
                                                                              (S18)
Hold              section 2 corners and         ``signoff`` slack at both     lane +1.5 ps (S6, S18); top
                  uncertainty                   levels, flat timing script    -4.6 ps at FF in sign-off and
                                                                              flat, one endpoint (S18,
                                                                              missed)
Routing           no overflow                   global and detailed route of  both levels: no overflow, no
                                                each level                    router violation (S18)
Insertion delay   600 ps (300 + 250 + 50        flat timing script            520.6 ps at most, flat at SS
                  margin)                                                     (S18)
Skew              100 ps (30 + 40 + 30)         flat timing script            over the flops 89.9 ps at SS,
                                                                              70.3 ps at FF; 108.5 ps at
                                                                              SS with SRAM clocks (S18)
SLVT share        25% of cells per level        project script                lane 7.0%, top 8.4% (S18)
                                                                              on the final netlists
Static IR drop    1.25% per level               ``signoff`` ir at each level  lane 0.30% VDD, 0.32% VSS
                                                                              (S3); top 1.03% VDD (S18)
DRC and LVS       clean at both levels          ``signoff``                   lane: pass (S18); top: LVS trace
                                                                              passes, DRC passes in the
                                                                              windows drawn (S18)
First match       10 cycles                     ``bench_first_match_cycles``  10 (B1)
Throughput        8 coordinates per operand     ``bench_coords_per_cycle``    8.000 (B2)
                  per cycle per lane
================  ============================  ============================  ==================================

13.1 Hold margins
-----------------

Hold is repaired against margins that shrink as the wires become known.
The table below gives them for the top. The lane repairs to 5 ps before
routing and in its ECO, and has no routed hold rounds.

==================================  ======  ==============================================
Step                                Margin  Reason
==================================  ======  ==============================================
Clock tree and global route repair  8 ps    the worst hold at FF fell by 4.1 ps (S13) and
                                            5.2 ps (S16) from global route to the
                                            extracted route, on top of the routed 2 ps
ECO on the route's extraction       5 ps    each buffer that the ECO adds is routed among
                                            routed nets and can move a capture clock
ECO hold round, threshold swaps     2 ps    timed on the ECO's own extracted wires
Hold stage, delay cells             2 ps    paths with no data cell to swap, such as a
                                            scan hop from one flop straight to the next
==================================  ======  ==============================================

Setup is also repaired on the extracted wires. The ECO's first swaps and
its buffering are timed on the route stage's parasitics, so its routed
round of swaps, and a last round at the end of the hold stage, first make
every data cell of a path under 2 ps of setup slack one threshold flavour
faster. In S22 that round took the routed repair from -18.8 ps to +8.0 ps
with 31 cells.

The hold stage starts from the ECO's database. It extracts the layout,
puts a ``BUFx2_ASAP7_75t_R`` ahead of every endpoint still under 2 ps at
either corner whose setup slack exceeds 25 ps, places it beside the
endpoint's cell with every other cell locked, routes the two nets in the
ECO's routing sessions and times the result again, for up to three rounds.

14. Verification
================

14.1 Testbench
--------------

The top-level testbench is self-checking and is written from this
specification, independently of the RTL. A reference model gives the expected
records of each job from the store contents, following the job result of
the interface specification and the step rule of section 5.4. The scoreboard checks all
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
                        Two more jobs per lane pair one-row blocks of 1 to 7
                        coordinates with two-row blocks whose first window reaches
                        past them, so every pair ends in its first step.
``test=fillorder``      Descriptors in the same cycle as and the cycle after the last
                        fill beat of their operands, including a beat accepted behind
                        a beat for another lane that has no write credit. The jobs
                        must see those beats. Then long streams of summary beats and
                        of fine beats to lane 3, at rows that its jobs do not read,
                        with 12 jobs for lane 3 and 14 for other lanes behind them,
                        and a rotation of one-beat summary packets over all eight
                        lanes at the port rate, with a lone job to each idle lane
                        and then two jobs per lane. Every job must end before its
                        stream's last beat is accepted, and the jobs that the
                        generator bounds within a bound that it derives from
                        section 5.7. Last, on each lane, a job of 31 skipping coarse
                        steps meets a summary stream three times. The first, behind
                        the stream, must take at least 10 cycles per step after its
                        first. In the others a fine beat opens the stream, and in
                        the third two fine jobs step as it is written, so the third
                        must end exactly 4 cycles sooner than the second, because
                        their two held reads count toward the fourth.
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
                        ``FIGURE fill_limited_coords_per_cycle`` (section 8.2).
======================  ==============================================================

The lane testbench (``tb/sxi_lane_tb.sv``) drives one lane with the same kind
of stimulus. Its runs ``lane_workload``, ``lane_random`` and ``lane_dense``
check records and the lane's own rate, and ``lane_stream`` streams summary
beats and then fine beats to rows that eight jobs of each stream do not read.
Every job must end before its stream's last write, and the first of each
within its no-fill bound plus 8 cycles for each read of the streamed store
(section 5.7).

14.2 Bench figures
------------------

The workload run prints two figures, which sign-off reads as
``bench_first_match_cycles`` and ``bench_coords_per_cycle``.

``FIGURE first_match_cycles N`` counts the cycles from the clock edge at which
the descriptor handshake happens to the clock edge at which the first beat
holding a record of that job is seen valid at its result port. It is taken on
an uncontended job at the start of the run and must be at most 10.

``FIGURE coords_per_cycle X`` is computed per lane and operand over the window
of section 8.1. The sustained completions of a lane are numbered from 0 in the
order seen at the result ports, and ``N`` is their count. The window runs from
completion 0 to completion ``E = 2*floor((N-3)/2)``. The capped retired
coordinates of section 5.4, taken from the model, are summed over completions 1
to ``E`` and divided by the cycles between completions 0 and ``E``. A lane with
fewer than five sustained completions gives no figure, and the run then fails.
The figure is the minimum over lanes and operands and must be at least 8.0.
Blocks skipped by the coarse stage are not counted. The lane testbench measures
its own rate in the same way on ``lane_workload`` (40 sustained jobs) and fails
when either operand reads below ``CMP_WIDTH``.

The ``throughput_gaps`` case shows that the figure falls when a lane loses
cycles. Each lane runs 68 sustained jobs of the workload kind in rounds of
eight. The first descriptor of a round is held back so that the round period is
129 cycles, one more than the 128 cycles of work, so the expected figure is
1024/129 = 7.938. With 68 jobs the window holds exactly eight rounds (1032
cycles). The case is not one of the sign-off runs. ``make throughput-gaps``
runs it and fails unless the figure is below 8.0 and within 0.004 of 7.938,
which is half the change that one cycle makes over the window.

The table below gives the figure of both runs.

===================  ======================  ========  ========
Case                 Lane period             Expected  Measured
===================  ======================  ========  ========
``workload``         32 cycles per 2 jobs    8.000     8.000
``throughput_gaps``  129 cycles per 8 jobs   7.938     7.938
===================  ======================  ========  ========

14.3 Flow checks
----------------

The checks below cover the targets that the testbench does not.

=====================================  ==================================================
Check                                  Covers
=====================================  ==================================================
``signoff run`` at each level          timing in both modes at both corners, gate
                                       simulation from all ones, equivalence, crossings,
                                       power and IR drop, DRC and LVS
Flat timing script                     setup and hold across the hierarchy in both
                                       modes, insertion delay, skew, slew and
                                       capacitance
Scan shift simulation                  all chains of both levels
Four-state Icarus run                  no control output unknown after reset
Utilization and floorplan script (CI)  utilization, keep-outs, pin sides, macro
                                       orientation, chains, routing layers
SLVT script                            SLVT share at each level
Withdrawn-shape script                 no ``fakeram_256x128`` in the macro lists, the
                                       synthesized, final and hand-off netlists or the
                                       final database of either level
Hand-off SDC read-back                 each mode's written SDC reads in plain OpenSTA
                                       and gives the source SDC's slack
Hand-off manifest                      every hand-off view present and not empty
Gate-level workload                    both bench figures on the routed top netlist
=====================================  ==================================================

The top's sign-off reads each lane through the lane's timing view, and
flat timing reads both levels' netlists and parasitics in one session, so
the two judge the same paths in two ways. A level's view is written by
``write_timing_model``, whose setup and hold checks carry no timing
derate; the top derates the view's delay arcs but not its checks. Since
f273bcc the routed view's checks are timed again with the SDC's derates
in the session that writes the view, which fails unless each of the
tool's values equals the check timed without derate within 0.05 ps
(``flow/lib/view_derate.tcl``). Before, the top's sign-off credited the
lane inputs with up to 11.2 ps of hold at FF and 37.3 ps of setup at SS
(run S17, ``runs/s17_s18_views.rst``). The early view, from the lane's
global route, is timed again in the same way, so that the top's placement,
tree and global route judge the lane inputs as its ECO and sign-off do.

Flat timing runs one ``sta`` session for each corner and mode, with the
routed netlists of both levels and the parasitics of the corner, the
lanes' read after the top's. The sessions check the following.

======  =======  ==============  =========================================
Corner  Mode     Slack           Other checks
======  =======  ==============  =========================================
SS      func     setup and hold  slew, capacitance, insertion delay, skew
FF      func     hold            slew, capacitance, insertion delay, skew
SS      shift    setup and hold  slew and capacitance
FF      shift    hold            slew and capacitance
======  =======  ==============  =========================================

The ``scan_en`` paths into the lanes and the paths that ``test_mode``
selects are timed only in ``shift``, because ``func`` holds both pins by
case analysis. Insertion delay and skew are judged in ``func`` only. Their
limits serve the balance with the PE clusters at 900 MHz, and ``shift``
runs the same trees at 100 MHz, where skew shows in the hold slack. The
script fails when a session misses a limit, stops, lacks an input file or
leaves out a figure that its log must give.

The constraints take their port budgets from procedures that the sign-off
tool installs, which a chip team may not have. ``make views`` therefore
writes each mode's SDC again with ``write_sdc`` in a session on the final
database and both corners' parasitics, after the budgets are evaluated, so
that every budget names the chosen register's clock pin
(``-reference_pin``). The written SDC must read in plain ``sta`` with the
final netlist and the same parasitics, without a warning or an
unconstrained endpoint, and give the worst and total slack of the source
SDC at both checks within 0.01 ps plus 1e-5 of the figure. It must not
name the tool's install path. The manifest in each hand-off folder gives
every view's size and SHA-256, the commit (noting a working tree that
differs from it) and the run name (``RUN``).

The gate-level workload (``make gate-workload``) runs the top testbench with
``+test=workload`` on the routed top netlist, with the routed lane netlist in
all eight lane instances. The SRAMs use the testbench's behavioural models
and the combinational cells use the kit's Verilog models. The flops and clock
gates use the project's own models (``scripts/cell_models.sv``), because
Verilator cannot read the kit's sequential primitives. Flops, memories and
the bench's uninitialised variables start at random values. Sign-off's gate
simulation of the top keeps the lanes as RTL and prints no figure, so this
run is the one that measures the figures at gate level.

The run fails unless the bench ends with ``BENCH PASS`` and prints each
figure of section 14.2 exactly once within its goal. A failed build, a crash
and a time-out (one hour for the build, 30 minutes for the run) also fail
it. Before the run, the log parser is checked against made-up logs that each
break one of these rules. With the ``out_valid`` of lane 3 tied low in a copy
of the synthesized top netlist, the bench stops at its watchdog and the check
fails.

``GATE_TOP_NETLIST`` and ``GATE_LANE_NETLIST`` select the netlists. They
default to the final netlists and can be set to the synthesized ones before
routing. On the synthesized netlists the run gives 10 cycles to the first
match and 8.000 coordinates per cycle, as on RTL (run B2, 519 s). With the
earlier window it gave 8.064 there and on the placed lane netlist, whose
flops are all scan flops, under the synthesized top. It has not yet been
run on routed netlists. The following table gives the cost of one run on
the synthesized netlists with three build jobs.

===========================  =======  ===========  ===========
Step                         Cells    Wall time    Peak memory
===========================  =======  ===========  ===========
Verilator build              283,035  7 to 8 min   2.7 GB
Workload run (9,435 cycles)           4 s          15 MB
===========================  =======  ===========  ===========

15. RTL freeze
==============

The RTL is frozen at commit 38df207, at which a read held by fill writes gets
its store within four turns (section 5.7). At that commit the top bench passes
its 12 runs and the lane bench its 4, coverage is 100% of lines at both levels
and at least 99% of branches, and the mutants pass (coverage and mutants run
in CI).

After the freeze, an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and is recorded in runs/ with that reason
and the run that shows it fixed.
