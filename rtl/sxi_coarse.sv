// =============================================================================
// sxi_coarse.sv : coarse stage, summary compare for two slots
// =============================================================================

module sxi_coarse
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Job queue head
  input  logic                  job_valid,
  input  logic [JOB_W-1:0]      job_data,
  output logic                  job_take,

  // Summary store reads
  input  logic                  sum_write_busy,
  output logic                  sum_read,
  output logic                  sum_read_wait,
  output logic [ROW_ADDR_W-1:0] sum_addr_a,
  output logic [ROW_ADDR_W-1:0] sum_addr_b,
  input  logic [ENTRY_W-1:0]    sum_data_a,
  input  logic [ENTRY_W-1:0]    sum_data_b,

  // Pair queues, one per slot
  input  logic [PAIR_DEPTH-1:0] pair_fill [2],
  output logic [1:0]            pair_load,
  output logic [1:0]            pair_push,
  output pair_t                 pair_data,

  // Fine stage state for the slot choice
  input  logic [1:0]            job_done,
  input  logic [1:0]            slot_held,

  output logic                  busy
);

  typedef struct packed {
    logic [COUNT_W-1:0]    b_count;
    logic [ROW_ADDR_W-1:0] b_first;
    logic [COUNT_W-1:0]    a_count;
    logic [ROW_ADDR_W-1:0] a_first;
    logic [7:0]            tag;
    logic [1:0]            port;
  } job_t;

  typedef struct packed {
    logic [ENTRY_W-E_RSVD-1:0] reserved;
    logic [POP_W-1:0]          pop;
    logic [ROW_ADDR_W-1:0]     row;
    logic [BLOCK_W-1:0]        block;
  } entry_t;

  job_t job;

  assign job = job_t'(job_data);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // The two slots take alternate cycles. Their state circulates through two
  // register stages, so the slot in turn is always held in current_* and the
  // compare path sees plain flops instead of a slot multiplexer.
  typedef struct packed {
    logic busy;
    logic step;     // entries read in the last turn are compared now
    logic empty;    // end-only step of a zero-count job
  } control_t;

  typedef struct packed {
    logic                  last_a;     // one A entry left
    logic                  last_b;
    logic [ROW_ADDR_W-1:0] a_index;
    logic [ROW_ADDR_W-1:0] b_index;
    logic [COUNT_W-1:0]    a_left;
    logic [COUNT_W-1:0]    b_left;
    logic [INDEX_W-1:0]    a_base;
    logic [INDEX_W-1:0]    b_base;
    logic [7:0]            tag;
    logic [1:0]            port;
  } context_t;

  logic     phase;
  control_t current_control;
  control_t other_control;
  control_t updated_control;
  context_t current;
  context_t other;
  context_t updated;

  // Slot 0 is in turn in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      current_control <= '0;
      other_control   <= '0;
    end else begin
      phase           <= ~phase;
      current_control <= other_control;
      other_control   <= updated_control;
    end
  end

  // Contexts only matter for busy slots, so both stages hold while the
  // lane is idle. A waiting job opens the gate before it is taken.
  logic context_clk;

  sxi_clkgate u_context_gate (
    .clk_in  (clk),
    .enable  (current_control.busy | other_control.busy | job_valid | ~rst_n),
    .scan_en (scan_en),
    .clk_out (context_clk)
  );

  always_ff @(posedge context_clk) begin
    current <= other;
    other   <= updated;
  end

  // ---------------------------------------------------------------------------
  // Summary entries
  // ---------------------------------------------------------------------------

  // Entries read in a slot's turn are registered in the following cycle and
  // compared in the slot's next turn.
  logic   read_q;
  logic   entry_clk;
  entry_t entry_a;
  entry_t entry_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= sum_read;
    end
  end

  sxi_clkgate u_entry_gate (
    .clk_in  (clk),
    .enable  (read_q | ~rst_n),
    .scan_en (scan_en),
    .clk_out (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_a <= entry_t'(sum_data_a);
    entry_b <= entry_t'(sum_data_b);
  end

  // ---------------------------------------------------------------------------
  // Compare step
  // ---------------------------------------------------------------------------

  logic match;
  logic a_lower;
  logic b_lower;
  logic advance_a;
  logic advance_b;
  logic matched;
  logic job_end;
  logic push;

  assign match     = entry_a.block == entry_b.block;
  assign a_lower   = entry_a.block < entry_b.block;
  assign b_lower   = entry_b.block < entry_a.block;
  assign advance_a = current_control.step & ~b_lower;
  assign advance_b = current_control.step & ~a_lower;
  assign matched   = current_control.step & match;

  // A zero-count job takes one empty step, which pushes its end-only entry
  assign job_end = current_control.empty |
                   (advance_a & current.last_a) |
                   (advance_b & current.last_b);
  assign push    = matched | job_end;

  // ---------------------------------------------------------------------------
  // Pair push
  // ---------------------------------------------------------------------------

  // Row and population fields come straight from the entry registers so that
  // the fine stage gets its first row address early. They are cleared on the
  // end-only entry of a zero-count job, which follows no read.
  always_comb begin
    pair_data          = '0;
    pair_data.has_pair = matched;
    pair_data.job_end  = job_end;
    pair_data.tag      = current.tag;
    pair_data.port     = current.port;
    pair_data.a_base   = current.a_base;
    pair_data.b_base   = current.b_base;
    if (!current_control.empty) begin
      pair_data.a_row = entry_a.row;
      pair_data.a_pop = entry_a.pop;
      pair_data.b_row = entry_b.row;
      pair_data.b_pop = entry_b.pop;
    end
  end

  logic pending;

  assign pending      = current_control.step | current_control.empty;
  assign pair_load[0] = ~phase & pending;
  assign pair_load[1] = phase & pending;
  assign pair_push[0] = ~phase & push;
  assign pair_push[1] = phase & push;

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  // A job counts as in progress from its take until its last beat is loaded
  // into the output register. The slot in turn takes a job only with fewer
  // jobs in progress than the other slot, or as many and not alone in being
  // held for record room, so that no job queues behind one stalled at its port.
  // The count is bounded by the places that can hold a job end: coarse step,
  // pair queue, fine slot, match register and record FIFO.
  localparam int JOBS_W = $clog2(RECORD_DEPTH + PAIR_DEPTH + 4);

  logic [JOBS_W-1:0] jobs [2];
  logic [1:0]        allowed;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      allowed[s] = (jobs[s] < jobs[1-s])
                 | ((jobs[s] == jobs[1-s]) & ~(slot_held[s] & ~slot_held[1-s]));
    end
  end

  // ---------------------------------------------------------------------------
  // Next read
  // ---------------------------------------------------------------------------

  // The pair queue must have room for this turn's push and for the push of
  // the read started now, without counting on pops.
  logic [PAIR_DEPTH-1:0] current_fill;
  logic                  room;
  logic                  stall;
  logic                  zero_job;
  logic                  proceed;
  logic                  take;

  assign current_fill = phase ? pair_fill[1] : pair_fill[0];
  assign room         = pending ? ~current_fill[PAIR_DEPTH-2] : ~current_fill[PAIR_DEPTH-1];
  assign stall        = sum_write_busy | ~room;
  assign zero_job     = (job.a_count == '0) | (job.b_count == '0);
  assign proceed      = current_control.busy & ~job_end & ~stall;
  assign take         = (~current_control.busy | job_end) & job_valid & ~stall & allowed[phase];

  // A step or take that only a summary write holds
  assign sum_read_wait = sum_write_busy & room
                       & ((current_control.busy & ~job_end)
                          | ((~current_control.busy | job_end) & job_valid & allowed[phase]));

  assign job_take = take;
  assign sum_read = proceed | (take & ~zero_job);

  // Jobs in progress
  logic [1:0] slot_take;

  assign slot_take[0] = take & ~phase;
  assign slot_take[1] = take & phase;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        jobs[s] <= '0;
      end else begin
        jobs[s] <= jobs[s] + JOBS_W'(slot_take[s]) - JOBS_W'(job_done[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------------

  assign updated_control.busy  = (current_control.busy & ~job_end) | take;
  assign updated_control.step  = sum_read;
  assign updated_control.empty = take & zero_job;

  logic [COUNT_W-1:0] next_a_left;
  logic [COUNT_W-1:0] next_b_left;

  assign next_a_left = take ? job.a_count : current.a_left - COUNT_W'(advance_a);
  assign next_b_left = take ? job.b_count : current.b_left - COUNT_W'(advance_b);

  always_comb begin
    updated        = current;
    updated.a_left = next_a_left;
    updated.b_left = next_b_left;
    updated.last_a = next_a_left == COUNT_W'(1);
    updated.last_b = next_b_left == COUNT_W'(1);
    if (take) begin
      updated.a_index = job.a_first;
      updated.b_index = job.b_first;
      updated.a_base  = '0;
      updated.b_base  = '0;
      updated.tag     = job.tag;
      updated.port    = job.port;
    end else begin
      updated.a_index = current.a_index + ROW_ADDR_W'(advance_a);
      updated.b_index = current.b_index + ROW_ADDR_W'(advance_b);
      if (advance_a) begin
        updated.a_base = current.a_base + INDEX_W'(entry_a.pop);
      end
      if (advance_b) begin
        updated.b_base = current.b_base + INDEX_W'(entry_b.pop);
      end
    end
  end

  // The next entry indices are also this turn's read addresses
  assign sum_addr_a = updated.a_index;
  assign sum_addr_b = updated.b_index;

  assign busy = current_control.busy | other_control.busy;

endmodule
