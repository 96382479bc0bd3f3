==============================
SXI design review of the plan
==============================

Before design work, concrete cases were worked through the plan step by
step and its budgets were recomputed. Each row of the table gives a case
that failed, its severity, the fix made in the specification and the test
or run that covers it. A fix names its section of the SXI sparse-index
intersector specification (spec.) or of the SXI interface specification
(interface). The last row is a fault that the testbench found in the RTL,
not the review. The runs are listed in the run table of runs/.

+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| ID    | Failing case                             | Severity | Fix                                  | Covered by               |
+=======+==========================================+==========+======================================+==========================+
| DR-1  | The step compared only the rest of the   | high     | Each slot holds the current and the  | ``test=rowskew`` (job    |
|       | current row. With A even and B odd       |          | next row of each operand, and the    | cycle bound),            |
|       | coordinates in four-row blocks, steps    |          | window of ``CMP_WIDTH`` coordinates  | ``test=workload``        |
|       | alternated between 8 and 7 and between 0 |          | runs on into the next row. It is     | (``coords_per_cycle``),  |
|       | and 1 coordinates, so A retired 32       |          | aligned in the read cycle, and one   | run B1                   |
|       | coordinates in 7 steps (4.6 per cycle).  |          | new row per operand is read per step |                          |
|       |                                          |          | (spec. 5.5).                         |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-2  | A fill beat of summary entries 0 to 7 is | high     | A job sees the fill beats for its    | ``test=fillorder``       |
|       | accepted in cycle 0 and a descriptor     |          | lane accepted up to the cycle of its |                          |
|       | that uses entry 7 in cycle 1. The job    |          | descriptor, and the dispatcher holds |                          |
|       | reads the summary in cycle 3, but entry  |          | the descriptor until they are        |                          |
|       | 7 is written no earlier than cycle 8.    |          | written (spec. 6.2).                 |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-3  | A record FIFO has one free entry and the | high     | A compare starts only while the FIFO | ``test=backpressure``    |
|       | result port is stalled. Two steps with 8 |          | has room for ``2 x CMP_WIDTH``       |                          |
|       | matches each are already past the full   |          | records, counted from registered     |                          |
|       | test, so up to 15 records are lost.      |          | state (spec. 5.6).                   |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-4  | After an access both bridge toggles      | high     | Each reset is synchronized into the  | ``test=core_reset``,     |
|       | are 1. A core reset alone clears the     |          | other domain and clears that half of | ``test=reg_reset``       |
|       | core toggle, so the reg side sees an     |          | the bridge. No acknowledge is given  |                          |
|       | acknowledge without a request, and the   |          | during a core reset, and the minimum |                          |
|       | core side replays the old request after  |          | reset pulse is stated                |                          |
|       | reset and rewrites the lane enables.     |          | (interface 8.1).                     |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-5  | An output register behind a clock gate   | medium   | The gate enable is forced on while   | ``signoff`` gatesim from |
|       | enabled by ready or not valid keeps its  |          | its domain reset is asserted         | all ones (synthesized    |
|       | power-up content through reset, because  |          | (spec. 3.1).                         | lane and top, routed     |
|       | ready is low, and a beat with a random   |          |                                      | netlists in S6 and S8),  |
|       | tag leaves after reset.                  |          |                                      | four-state Icarus run    |
|       |                                          |          |                                      | (CI)                     |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-6  | ``scan_en`` was held by case analysis in | medium   | ``scan_en`` is a timed input in      | ``signoff`` timing in    |
|       | both modes, so its nets to scan flops    |          | ``shift``, and only ``test_mode`` is | shift mode (both levels; |
|       | and clock gates were timed in no mode,   |          | held there (spec. 3).                | lane met in S6, top      |
|       | which sign-off rejects.                  |          |                                      | met in S8), scan shift   |
|       |                                          |          |                                      | simulation (placed lane  |
|       |                                          |          |                                      | in CI, final netlists)   |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-7  | Lane 0 sends to port 0 and lane 4 to     | medium   | The switch has a buffer per column   | ``test=portstall``, run  |
|       | port 1, both in column 0. With           |          | and port with credits, and a lane    | B1                       |
|       | ``res0_ready`` low, lane 4 beats wait    |          | offers a beat from either slot whose |                          |
|       | behind port 0 beats at the column merge, |          | port has a credit (spec. 6.3,        |                          |
|       | and soon the head beat of each column is |          | with SR-2).                          |                          |
|       | for port 0, so all four ports stop.      |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-8  | An outline of 111 x 101 um at 52% leaves | medium   | The outline is sized for the growth  | lane placement in runs   |
|       | 0.089 um² per cell for 26,000 cells,     |          | after synthesis and was set again    | R1 to R3 (51.1%),        |
|       | with no room for hold buffers at about   |          | from the first placed lane. The top  | utilization script on    |
|       | 380 macro inputs or for the growth of 8  |          | follows from it (spec. 9).           | the routed lane (53.3%,  |
|       | to 24% after synthesis. The lane lands   |          |                                      | run S3)                  |
|       | at 54 to 57%.                            |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| DR-9  | At 8 coordinates per cycle the eight     | medium   | The sustained run uses operands      | ``test=workload``,       |
|       | lanes read 16 new rows per cycle, while  |          | loaded before its window, and the    | ``test=fillrate``        |
|       | the fill port writes at most two and     |          | fill-limited rate is derived         |                          |
|       | each write stalls a loop. On operands    |          | (spec. 8.2).                         |                          |
|       | that must be loaded first the rate falls |          |                                      |                          |
|       | to about one coordinate per cycle.       |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SR-1  | A beat for lane 0 waits in the           | high     | Beats are counted per lane when the  | ``test=fillorder`` with  |
|       | distributor without a write credit, and  |          | fill port accepts them, and a        | lane 0 out of write      |
|       | a beat for lane 3 is accepted behind it  |          | descriptor waits until the beats     | credits                  |
|       | in cycle t. A descriptor for lane 3      |          | counted up to its acceptance cycle   |                          |
|       | accepted in t+1 is released because rows |          | are written (spec. 6.1 and 6.2).     |                          |
|       | sent equal rows written, and its job     |          |                                      |                          |
|       | reads old summary entries.               |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SR-2  | Port 0 is stalled and column 0 has one   | medium   | Credits are kept per lane and port   | ``test=portstall``, run  |
|       | credit left for it. Lanes 0 and 4 both   |          | and taken when the lane loads its    | B1                       |
|       | load a port 0 beat, the merge sends the  |          | output register, so a loaded beat    |                          |
|       | lane 0 beat, and the lane 4 beat stays   |          | always leaves (spec. 6.3).           |                          |
|       | in its output register, so the port 1    |          |                                      |                          |
|       | beats of its other slot cannot pass.     |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SR-3  | The top IR analysis had no power for the | high     | The top power setting adds the full  | ``signoff`` ir at the    |
|       | lanes, although their current (104 mW of |          | power of each lane (macros, and      | top with the lane power  |
|       | macros alone, plus about 208,000 cells)  |          | cells from the lane workload run),   | setting (run S5: each    |
|       | flows through the top grid. Loaded with  |          | and the analysed total is checked    | lane at 31.4 mW, drop    |
|       | only the 16,000 top cells, a weak grid   |          | against the power of the whole block | 1.03% against 1.25%)     |
|       | passes at both levels while the total    |          | (spec. 11).                          |                          |
|       | drop exceeds 2.5%.                       |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SR-4  | A write flips the request toggle from 1  | high     | Toggles cross through 3 stages and   | ``test=core_reset`` and  |
|       | to 0, and a core reset then clears the   |          | resets through 2, each reset is      | ``test=reg_reset`` with  |
|       | acknowledge toggle from 1 to 0 before    |          | launched no later than its toggle is | the reset swept over the |
|       | the core takes the request. If the       |          | cleared, and requests and            | phases of a request,     |
|       | toggle crosses a ``reg_clk`` cycle ahead |          | acknowledges are blocked while the   | ``signoff`` crossings    |
|       | of the reset, the port acknowledges a    |          | synchronized reset is asserted       |                          |
|       | write that was never made. A reg reset   |          | (spec. 3.2 and 6.4).                 |                          |
|       | alone can likewise look like a new       |          |                                      |                          |
|       | request.                                 |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SR-5  | The throughput figure counted all        | medium   | At most ``CMP_WIDTH`` retired        | ``test=workload``,       |
|       | coordinates dropped at the end of a      |          | coordinates per operand are counted  | capped count in          |
|       | block pair. With A = 0, 2, ..., 14       |          | in each fine step, dropped ones      | ``coords_per_cycle``,    |
|       | against B = 17, 19, ..., 63, and the     |          | included (spec. 5.4).                | run B1                   |
|       | operands swapped in the next pair, each  |          |                                      |                          |
|       | operand retires 16 coordinates per step, |          |                                      |                          |
|       | so a lane that steps only every second   |          |                                      |                          |
|       | cycle still measures 8.0.                |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+
| SIM-1 | Found by simulation (run B1), not by the | high     | A job is in progress from its take   | ``test=portstall``,      |
|       | review. Port 0 is stalled and lane 0     |          | until its last beat is loaded into   | ``test=rowskew``, run B1 |
|       | runs a job for it. The coarse part of    |          | the lane output register. The slot   |                          |
|       | that job ends after about 8 cycles, and  |          | in turn takes a job only with fewer  |                          |
|       | the same slot then takes a second job,   |          | jobs in progress than the other      |                          |
|       | for port 1, while the other slot is      |          | slot, or as many and not the only    |                          |
|       | idle. The second job waits behind        |          | slot held by the record-room rule    |                          |
|       | records that cannot drain until port 0   |          | (spec. 5.2).                         |                          |
|       | is released.                             |          |                                      |                          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------------+

The review also checked, without finding a fault, the widths of the
descriptor, summary entry and result beat, the value indices, the record order
through the crossbar, the latency table with the queues bypassed when empty,
the held data of the toggle synchronizer, the pin counts against the edge
tracks, the spine tracks at the east end, the fine loop at about 900 ps of logic
and wire, the dispatcher and crossbar wires in one cycle, and an insertion delay
of about 500 ps.
