===========================
SXI interface specification
===========================

1. Interfaces
=============

The SXI block connects to its compute cluster through four interfaces. Fill
beats from the cluster buffer load the stores of the lanes over a 256-bit
AXI4-Stream port, and job descriptors from the cluster sequencer arrive on a
64-bit valid/ready port, both at the west edge. Each job returns its match
records on one of four 128-bit valid/ready result ports at the east edge. A
request/acknowledge register port on ``reg_clk`` sits at the south edge with
the clocks, resets and test pins. All other ports run on ``core_clk``. The
design, latency and throughput are given in the SXI sparse-index intersector
specification.

All ports are registered at the boundary, and each valid/ready interface has a
two-entry skid buffer that passes one transfer per cycle. A transfer happens at
a rising edge of ``core_clk`` at which valid and ready are both high. The usual
AXI4-Stream rules apply to all three kinds of valid/ready port. The block holds
``resN_valid`` and ``resN_data`` unchanged while ``resN_ready`` is low, and no
ready output depends on a valid input in the same cycle.

2. Top ports
============

The budget below is the external delay allowed before an input or after an
output, from the rising edge of the clock named, in ``func`` unless marked.
Each port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
The ports of result port N are listed once with N = 0 to 3.

===============  =====  ===  ============  =====  =======================
Port             Width  Dir  Clock         Edge   Budget
===============  =====  ===  ============  =====  =======================
``core_clk``     1      in                 south  clock, 1.111 ns
``reg_clk``      1      in                 south  clock, 20 ns
``core_rst_n``   1      in   ``core_clk``  south  444 ps (40%)
``reg_rst_n``    1      in   ``reg_clk``   south  8 ns (40%)
``test_mode``    1      in                 south  static
``scan_en``      1      in   both          south  4 ns in ``shift`` (40%)
``scan_in``      20     in   see 2.1       south  4 ns in ``shift`` (40%)
``scan_out``     20     out  see 2.1       south  4 ns in ``shift`` (40%)
``fill_tdata``   256    in   ``core_clk``  west   450 ps
``fill_tkeep``   32     in   ``core_clk``  west   450 ps
``fill_tdest``   5      in   ``core_clk``  west   450 ps
``fill_tuser``   8      in   ``core_clk``  west   450 ps
``fill_tlast``   1      in   ``core_clk``  west   450 ps
``fill_tvalid``  1      in   ``core_clk``  west   450 ps
``fill_tready``  1      out  ``core_clk``  west   450 ps
``desc_data``    64     in   ``core_clk``  west   500 ps
``desc_valid``   1      in   ``core_clk``  west   500 ps
``desc_ready``   1      out  ``core_clk``  west   500 ps
``resN_data``    128    out  ``core_clk``  east   560 ps
``resN_valid``   1      out  ``core_clk``  east   560 ps
``resN_ready``   1      in   ``core_clk``  east   560 ps
``reg_req``      1      in   ``reg_clk``   south  8 ns
``reg_we``       1      in   ``reg_clk``   south  8 ns
``reg_addr``     16     in   ``reg_clk``   south  8 ns
``reg_wdata``    32     in   ``reg_clk``   south  8 ns
``reg_ack``      1      out  ``reg_clk``   south  8 ns
``reg_rdata``    32     out  ``reg_clk``   south  8 ns
===============  =====  ===  ============  =====  =======================

The modes and the values of ``test_mode`` and ``scan_en`` in each are given in
the SXI sparse-index intersector specification, section 3.

2.1 Scan ports
--------------

The 20 scan chains map to the scan ports as follows.

==================  ============  =====================================
Bits                Clock         Chain
==================  ============  =====================================
``2L``, ``2L + 1``  ``core_clk``  the two chains of lane L (L = 0 to 7)
16 to 18            ``core_clk``  top chains
19                  ``reg_clk``   top chain of the register port
==================  ============  =====================================

3. Data formats
===============

Coordinates are 16 bits. The fiber of an operand is a sorted list of unique
coordinates, grouped in blocks of 64, and the block coordinate of a coordinate
``c`` is ``c[15:6]``. Each lane has four stores, selected by a 2-bit store
number.

=========  ======  ================================
Store      Number  Content
=========  ======  ================================
summary A  0       256 summary entries of operand A
summary B  1       256 summary entries of operand B
fine A     2       256 fine rows of operand A
fine B     3       256 fine rows of operand B
=========  ======  ================================

3.1 Summary entry
-----------------

A summary holds one 32-bit entry per nonempty block, in ascending block
coordinate. The fields are given below.

=====  ===========  =====================================================
Bits   Field        Meaning
=====  ===========  =====================================================
9:0    ``block``    block coordinate
17:10  ``row_ptr``  fine row that holds the first coordinate of the block
24:18  ``pop``      population count, 1 to 64
31:25               reserved, written as 0 and ignored
=====  ===========  =====================================================

A population count of 0 marks an empty block. Such an entry adds nothing to
the value indices, and a matched pair with an empty block ends with no record.

3.2 Fine row
------------

A fine row holds eight coordinates in 128 bits, as below.

================  ===========================================
Bits              Field
================  ===========================================
``16j+15 : 16j``  coordinate ``j`` of the row, ``j`` = 0 to 7
================  ===========================================

The coordinates of a block fill rows ``row_ptr``, ``row_ptr + 1`` and onward,
eight per row in ascending order, with row addresses taken modulo 256. Each
block starts on a new row. The last row of a block may be partly filled, and
the coordinates past the population count are ignored.

3.3 Descriptor
--------------

A descriptor (``desc_data``) names the lane whose stores hold the operands, the
result port, a tag and a range of summary entries for each operand.

=====  ===========  ========================================
Bits   Field        Meaning
=====  ===========  ========================================
2:0    ``lane``     lane that runs the job
4:3    ``port``     result port of the job
12:5   ``tag``      job tag, returned in every result beat
20:13  ``a_first``  first summary entry of A
29:21  ``a_count``  number of summary entries of A, 0 to 256
37:30  ``b_first``  first summary entry of B
46:38  ``b_count``  number of summary entries of B, 0 to 256
63:47               reserved, must be 0
=====  ===========  ========================================

A descriptor is malformed when a reserved bit is set, when a count is above
256, or when ``first + count`` is above 256 for either operand.

3.4 Fill beat
-------------

A fill packet writes consecutive rows of one store of one lane. The first beat
of a packet gives the destination in ``fill_tdest`` (bits 4:2 the lane, bits
1:0 the store) and the start row in ``fill_tuser``. Both are ignored on the
other beats, and ``fill_tlast`` marks the last beat. A beat carries two fine
rows or eight summary entries, with separate keep bytes for each row (or entry).

============  ==============  ===============================  ============================
Store         Rows per beat   Row k in                         Keep bytes of row k
============  ==============  ===============================  ============================
summary A, B  8 (k = 0 to 7)  ``fill_tdata[32k+31 : 32k]``     ``fill_tkeep[4k+3 : 4k]``
fine A, B     2 (k = 0, 1)    ``fill_tdata[128k+127 : 128k]``  ``fill_tkeep[16k+15 : 16k]``
============  ==============  ===============================  ============================

A row is written when all its keep bytes are set, and skipped when none is. A
skipped row takes no row address. The written rows of a beat go to consecutive
addresses from the next row of the packet, in ascending ``k``, and the next row
advances past them. A beat is malformed when a row has some but not all of its
keep bytes set, or when its rows would run past row 255.

3.5 Result beat
---------------

A result beat carries up to two match records of one job, in the layout below.

=======  ==========  ========================================
Bits     Field       Meaning
=======  ==========  ========================================
47:0     record 0    first record
95:48    record 1    second record
103:96   ``tag``     tag of the job
104      ``valid0``  record 0 is valid
105      ``valid1``  record 1 is valid, only when record 0 is
106      ``last``    last beat of the job
109:107  ``lane``    lane that ran the job
127:110              zero
=======  ==========  ========================================

A record is 48 bits, with the coordinate in the low bits.

=====  ===========  ==================================
Bits   Field        Meaning
=====  ===========  ==================================
15:0   ``coord``    coordinate present in both fibers
31:16  ``a_index``  value index of the coordinate in A
47:32  ``b_index``  value index of the coordinate in B
=====  ===========  ==================================

4. Filling the stores
=====================

The fill port accepts one beat per cycle while ``fill_tready`` is high. Beats
are written in the order they are accepted. A beat for a disabled lane is
written like any other. ``FILL_ROWS`` counts the rows written by well-formed
beats. A beat with no keep byte set is well formed and writes nothing.

A malformed beat writes nothing and sets ``ERROR`` bit 2, and the next row of
its packet does not advance. The packet continues with its next beat. To keep
the port busy the source should interleave packets for several lanes, because a
beat for a lane without a free write buffer entry holds the port (SXI sparse-index intersector specification,
section 8.2).

A job sees the fill beats for its lane that were accepted in the same cycle as
its descriptor or earlier. The dispatcher holds the descriptor until those
beats are written, which costs no cycle when no fill for that lane is pending.
A beat accepted after the descriptor that writes rows the job reads may or may
not be seen, row by row.

5. Jobs and results
===================

5.1 Job result
--------------

The A fiber of a job is the sequence of coordinates of the blocks named by
summary entries ``a_first`` to ``a_first + a_count - 1`` of its lane, in entry
order, and the B fiber is formed likewise. The value index of a coordinate is
its 0-based position in that sequence, so the blocks that the job skips are
counted. For each coordinate present in both fibers the job returns one record
{``coord``, ``a_index``, ``b_index``}, in ascending coordinate order. The job
then ends with its last beat.

A job with a zero count returns no record. If the summary entries of an operand
are not in ascending block order, or a coordinate lies outside its block, or a
population count is above 64, the records are unspecified. The job still ends
with one last beat.

5.2 Descriptors
---------------

The descriptor port accepts one descriptor per cycle while ``desc_ready`` is
high. The dispatcher handles descriptors in order of acceptance. A malformed
descriptor is dropped, counted in ``DROPPED`` and flagged in ``ERROR`` bit 0. A
descriptor for a lane that is disabled in ``CTRL`` when the dispatcher handles
it is dropped, counted and flagged in ``ERROR`` bit 1. This also applies to a
descriptor that waits in the dispatcher when its lane is disabled. A
descriptor that is both malformed and for a disabled lane sets bit 0 only. A
dropped descriptor gives no result beat. Jobs already sent to a lane complete
normally when the lane is disabled.

Each lane queues up to four jobs beyond those its two slots have taken. A
descriptor waits in the dispatcher only while its lane has no job credit or the
fill beats that it must see are not yet written. Descriptors are handled in
order, so a waiting descriptor also holds those behind it.

5.3 Result beats
----------------

All beats of a job appear in order on the port named in its descriptor, and the
``last`` bit is set on the final beat. Each beat before the last holds at
least one record. The last beat holds 0, 1 or 2 records, so a job with no match
ends with one beat that holds no record. How records are packed into beats is
otherwise free.

Beats of different jobs may interleave on a port, and jobs may complete in any
order, on one port or across ports. A job is identified by its ``lane`` and
``tag`` fields. The block does not check tags, so two jobs in flight with equal
lane, tag and port cannot be told apart.

A port whose ``resN_ready`` stays low holds its own jobs and the jobs that
their lane slot took after them. A slot takes a new job only if it has fewer
jobs in progress than the other slot of its lane, or as many and it is not the
only slot held for record room (SXI sparse-index intersector specification, section 5.2). Jobs for other
ports therefore go on through the other slot, and jobs in other lanes go on.

6. Register port
================

The register port runs on ``reg_clk``, with a 16-bit byte address and 32-bit
data. A transfer begins in a cycle in which ``reg_req`` is high and no transfer
is in progress. The requester keeps ``reg_req`` high and ``reg_we``,
``reg_addr`` and ``reg_wdata`` unchanged until the cycle in which ``reg_ack``
is high. ``reg_ack`` is high for one cycle, and in that cycle ``reg_rdata``
holds the read data (0 for a write). In other cycles ``reg_rdata`` has no
meaning. If ``reg_req`` is high in the cycle after ``reg_ack``, that cycle
starts a new transfer.

The request crosses to ``core_clk``, where it is copied into the core domain
and performed in the next cycle, and the acknowledge crosses back. With
``core_clk`` at 900 MHz and neither domain in reset, ``reg_ack`` is normally
high in the fifth ``reg_clk`` cycle after the first cycle of ``reg_req``. A
synchronizer can resolve a cycle late, so the testbench must not depend on the
count. A watchdog of 32 ``reg_clk`` cycles outside reset is safe.

All accesses are acknowledged, including those to unmapped addresses. The
address is decoded in full, so an address with bits 1:0 not zero is unmapped.

7. Registers
============

7.1 Register map
----------------

The registers are in the ``core_clk`` domain, at the addresses below. Unused
bits read 0, and writes to read-only registers and unmapped addresses are
ignored. Unmapped addresses read 0.

=======  =============  ======  ==========  ==========================================
Address  Name           Access  Reset       Content
=======  =============  ======  ==========  ==========================================
0x0000   ``ID``         RO      0x53580001  block identifier
0x0004   ``PARAM``      RO      0x00040808  sizes, at ``CMP_WIDTH`` 8
0x0008   ``CTRL``       RW      0x000000FF  lane enables
0x000C   ``STATUS``     RO      0x00000000  lane, dispatcher and fill activity
0x0010   ``ERROR``      W1C     0x00000000  error flags
0x0020   ``JOBS``       RW      0x00000000  last beats transferred at the result ports
0x0024   ``RECORDS``    RW      0x00000000  records transferred at the result ports
0x0028   ``FILL_ROWS``  RW      0x00000000  rows written by well-formed fill beats
0x002C   ``DROPPED``    RW      0x00000000  descriptors dropped
=======  =============  ======  ==========  ==========================================

7.2 Fields
----------

The fields of ``PARAM``, ``CTRL``, ``STATUS`` and ``ERROR`` are given below.

==========  =====  =========================================================================
Register    Bits   Field
==========  =====  =========================================================================
``PARAM``   7:0    ``CMP_WIDTH``
``PARAM``   15:8   number of lanes (8)
``PARAM``   23:16  number of result ports (4)
``CTRL``    7:0    lane enable, bit L for lane L
``STATUS``  7:0    lane busy, bit L while lane L holds a job that has not sent its last beat
``STATUS``  8      the dispatcher holds a descriptor that is neither sent nor dropped
``STATUS``  9      a fill packet is open (its first beat accepted, its last not yet)
``ERROR``   0      a malformed descriptor was dropped
``ERROR``   1      a descriptor for a disabled lane was dropped
``ERROR``   2      a malformed fill beat was dropped
==========  =====  =========================================================================

Writing 1 to an ``ERROR`` bit clears it. A set in the same cycle as a clear
wins, so the bit stays 1. ``STATUS`` is copied into a register every cycle, so
a read shows the state of the cycle before the access. A descriptor handled in
cycle ``w + 2`` or later sees a ``CTRL`` write made in cycle ``w``. Other
registers read their value in the cycle of the access.

7.3 Counters
------------

The counters ``JOBS``, ``RECORDS``, ``FILL_ROWS`` and ``DROPPED`` are 32 bits
and wrap. Every counter event waits one core cycle in a pending register before
it is added. An event of cycle ``c`` is one held in the pending register in
cycle ``c``. The table below gives the events, where edge ``k`` is the rising
edge at which cycle ``k`` starts.

=============  ========================================================
Counter        Event of cycle ``c``
=============  ========================================================
``JOBS``       last beat transferred at a result port at edge ``c - 2``
``RECORDS``    valid record transferred at a result port at edge
               ``c - 2``, two for a beat with both records valid
``FILL_ROWS``  row of a beat that the distributor sends in cycle ``c - 2``
``DROPPED``    descriptor dropped by the dispatcher in cycle ``c - 2``
=============  ========================================================

A write in cycle ``w`` leaves the counter at the written value plus the events
of cycle ``w``. A read in cycle ``r`` returns all events of cycle ``r - 1`` and
earlier. No event is lost or counted twice.

8. Reset
========

8.1 Reset timing
----------------

Both resets are active low and synchronous to their own clock, and a pulse must
last at least 3 ``reg_clk`` cycles. SRAM contents are kept through either
reset.

The port registers of the fill, descriptor and result ports take
``core_rst_n`` at the pin. ``fill_tready``, ``desc_ready`` and ``resN_valid``
are therefore low from the first rising edge at which ``core_rst_n`` is sampled
low until the reset ends. A transfer at that edge is lost, so a source must
hold valid low while ``core_rst_n`` is low, as AXI4-Stream requires. The rest
of the top enters reset at the fourth such edge, through the pin register and
a two-stage pipeline, and the lanes at the fifth. ``fill_tready`` and
``desc_ready`` rise at the fourth ``core_clk`` edge after the edge at which
``core_rst_n`` is first sampled high, when the lanes have also left reset.

``reg_ack`` is reset at the pin and gives no pulse from the first ``reg_clk``
edge of a reg reset, and the rest of the reg side enters reset at the second
edge. A reset reaches the other domain through a 2-stage synchronizer, up to 3
``reg_clk`` cycles later. ``reg_ack`` gives no pulse from the fourth
``reg_clk`` edge after ``core_rst_n`` is first sampled low until the core reset
ends. An acknowledge before then belongs to an access that the core performed
before the reset, and a core reset returns the register it wrote to its reset
value.

8.2 Reset of one domain
-----------------------

The outcome of each reset alone is given below.

+--------------------+--------------------------------------------------------------+
| Reset              | Outcome                                                      |
+====================+==============================================================+
| Core reset alone   | All core state returns to its reset value, including         |
|                    | ``CTRL``, ``ERROR``, the counters, the queues and the open   |
|                    | fill packet. Jobs in flight are lost, and no beat of a job   |
|                    | accepted before the reset appears after it. A fill beat in   |
|                    | the write buffer may leave some of its rows written. The     |
|                    | first fill beat accepted after the reset starts a new        |
|                    | packet. A pending register request waits. It is performed    |
|                    | after the reset ends, on the reset values, and acknowledged  |
|                    | once.                                                        |
+--------------------+--------------------------------------------------------------+
| Reg reset alone    | The core registers keep their values, and core traffic       |
|                    | continues. A register request in flight is not acknowledged, |
|                    | and it may or may not have been performed.                   |
+--------------------+--------------------------------------------------------------+
| Both resets        | All state returns to its reset value. Either reset may end   |
|                    | first. A register request in flight is not performed after   |
|                    | the resets and is not acknowledged.                          |
+--------------------+--------------------------------------------------------------+

A register access issued in the first ``reg_clk`` cycle after either reset ends
completes normally. After a reg reset that is the cycle that starts at the
first ``reg_clk`` edge that samples ``reg_rst_n`` high. After a core reset it
is the first ``reg_clk`` cycle that starts after the ``core_clk`` edge that
first samples ``core_rst_n`` high, and the access waits for the synchronized
reset to release.

9. Ordering and conflicts
=========================

The table gives the outcome wherever two requests can meet on one address or
resource.

+------------------------------------+----------------------------------------------+
| Case                               | Outcome                                      |
+====================================+==============================================+
| Fill beat for the lane of a job,   | The job sees the rows of the beat.           |
| accepted in the same cycle as its  |                                              |
| descriptor or earlier              |                                              |
+------------------------------------+----------------------------------------------+
| Fill beat accepted after the       | Each row read has its old or its new         |
| descriptor, writing rows that the  | content. The order is free, row by row.      |
| job reads                          |                                              |
+------------------------------------+----------------------------------------------+
| Two fill beats writing one row     | The beat accepted later leaves its data.     |
+------------------------------------+----------------------------------------------+
| Counter write and a counter event  | The counter takes the written value plus the |
| of the same core cycle             | events of that cycle (section 7.3).          |
+------------------------------------+----------------------------------------------+
| Counter read and a counter event   | The read returns the value before the        |
| of the same core cycle             | events of that cycle (section 7.3).          |
+------------------------------------+----------------------------------------------+
| W1C clear and a set of the same    | The set wins and the bit reads 1.            |
| ``ERROR`` bit in one cycle         |                                              |
+------------------------------------+----------------------------------------------+
| ``CTRL`` write and the dispatcher  | The descriptor is handled with the old or    |
| handling a descriptor for that     | the new value (order free). It is either run |
| lane at about the same time        | or dropped, with the counters and flags to   |
|                                    | match.                                       |
+------------------------------------+----------------------------------------------+
| Lane disabled while its descriptor | The descriptor is dropped (``ERROR`` bit 1). |
| waits in the dispatcher            |                                              |
+------------------------------------+----------------------------------------------+
| Lane disabled while it runs jobs   | The jobs already sent complete.              |
+------------------------------------+----------------------------------------------+
| Malformed descriptor               | Dropped, ``ERROR`` bit 0 set, ``DROPPED``    |
|                                    | counts it, no result beat.                   |
+------------------------------------+----------------------------------------------+
| Malformed descriptor for a         | As a malformed descriptor. Bit 1 is not set. |
| disabled lane                      |                                              |
+------------------------------------+----------------------------------------------+
| Malformed fill beat                | Writes nothing, sets ``ERROR`` bit 2, and    |
|                                    | leaves the next row of its packet unchanged. |
|                                    | ``FILL_ROWS`` does not count it.             |
+------------------------------------+----------------------------------------------+
| Fill beat for a disabled lane      | Written normally.                            |
+------------------------------------+----------------------------------------------+
| Beats of different jobs on one     | They may interleave. The beats of one job    |
| port                               | stay in order.                               |
+------------------------------------+----------------------------------------------+
| Result port held not ready         | Beats wait and none is lost. Other ports     |
|                                    | continue as in section 5.3.                  |
+------------------------------------+----------------------------------------------+
| Core reset with a register request | The request waits, and is performed and      |
| in flight                          | acknowledged once after the reset.           |
+------------------------------------+----------------------------------------------+
| Reg reset with a register request  | No acknowledge. The access may or may not    |
| in flight                          | have been performed.                         |
+------------------------------------+----------------------------------------------+
| Core reset with jobs, fill beats   | As in section 8.                             |
| or a fill packet in flight         |                                              |
+------------------------------------+----------------------------------------------+

10. Lane partition
==================

10.1 Lane ports
---------------

Each lane (``sxi_lane``) has the ports below, all on its south edge. The budget
is the external delay at the lane pin in ``func``, planned so that the long
wires to the west and east ends of the spine fit in one cycle. The job inputs
go straight into the job queue registers and the beat outputs leave the output
register directly, so they leave most of the cycle to the spine. The flat
timing script checks the sum across the boundary.

==============  =====  ===  ================  =============================================
Port            Width  Dir  Budget            Function
==============  =====  ===  ================  =============================================
``core_clk``    1      in   clock             core clock from the column tap
``core_rst_n``  1      in   444 ps (40%)      core reset from the top pipeline
``test_mode``   1      in   static            blocks store enables
``scan_en``     1      in   40% in ``shift``  scan enable
``scan_in``     2      in   444 ps (40%)      chain inputs
``scan_out``    2      out  444 ps (40%)      chain outputs
``cfg_lane``    3      in   444 ps (40%)      lane index, tied
``job_valid``   1      in   750 ps            one-cycle pulse with a job
``job_data``    44     in   750 ps            job fields
``job_credit``  1      out  500 ps            a job queue entry freed
``wr_valid``    1      in   250 ps            one-cycle pulse with a fill beat
``wr_store``    2      in   250 ps            store number
``wr_row``      8      in   250 ps            address of the first written row
``wr_keep``     8      in   250 ps            one bit per row, set for a written row
``wr_data``     256    in   250 ps            beat data in the fill layout
``wr_credit``   1      out  500 ps            a write buffer entry freed
``out_valid``   1      out  830 ps            result beat valid
``out_ready``   1      in   400 ps            column merge takes the beat
``out_port``    2      out  600 ps            result port of the beat
``out_data``    128    out  600 ps            result beat
``out_credit``  4      in   450 ps            one-cycle pulse per port, returns a credit
``evt_busy``    1      out  400 ps            a job is held that has not sent its last beat
==============  =====  ===  ================  =============================================

The 830 ps budget of ``out_valid`` leaves room for the column merge to return
``out_ready`` within the same cycle, so ``out_valid`` must leave the lane within
about 250 ps of the clock edge. In ``shift`` all lane ports have 40% of the
10 ns period.

10.2 Lane transfers
-------------------

The dispatcher starts with ``JOB_DEPTH`` (4) job credits per lane after reset
and pulses ``job_valid`` only with a credit. The lane pulses ``job_credit``
when a job queue entry frees. ``job_data`` holds bits 46:3 of the descriptor,
as below.

=====  ===========
Bits   Field
=====  ===========
1:0    ``port``
9:2    ``tag``
17:10  ``a_first``
26:18  ``a_count``
34:27  ``b_first``
43:35  ``b_count``
=====  ===========

The distributor starts with ``WR_DEPTH`` (2) write credits per lane and pulses
``wr_valid`` only with a credit. ``wr_keep`` bits 0 and 1 are used for fine
stores, and bits 0 to 7 for summary stores. The lane writes at most one row
per cycle (SXI sparse-index intersector specification, section 5.7).
Row ``k`` goes to address ``wr_row`` plus the number of set ``wr_keep`` bits
below ``k``. The lane pulses ``wr_credit`` after the last row of the beat is
written, and with ``wr_keep`` all zero it frees the entry without a write.

The lane holds ``out_port`` and ``out_data`` unchanged while ``out_valid`` is
high and ``out_ready`` is low. It starts with ``RES_CREDITS`` (2) credits per
port after reset, takes one when it loads its output register with a beat for
that port, and gets one back with each pulse of ``out_credit[port]``. The lane
field of each beat is ``cfg_lane``. The lane registers ``core_rst_n`` once
before use, and ``evt_busy`` drives the lane bit of ``STATUS``.
