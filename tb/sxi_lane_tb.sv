// =============================================================================
// sxi_lane_tb.sv : self-checking testbench of one lane
// =============================================================================

`timescale 1ns/1ps

module sxi_lane_tb;
  import sxi_pkg::*;

  // ===========================================================================
  // Case files
  // ===========================================================================

  localparam int MAX_WRITES  = 4096;
  localparam int MAX_JOBS    = 1024;
  localparam int MAX_RECORDS = 65536;

  // Words of meta.hex
  localparam int META_WORDS        = 24;
  localparam int META_WRITES       = 0;
  localparam int META_JOBS         = 1;
  localparam int META_RECORDS      = 2;
  localparam int META_LANE         = 3;
  localparam int META_READY        = 4;
  localparam int META_CREDIT_MIN   = 5;
  localparam int META_CREDIT_MAX   = 6;
  localparam int META_SEED         = 7;
  localparam int META_CYCLE_LIMIT  = 8;
  localparam int META_CHECK_RATE   = 9;

  // Write entry
  localparam int WRITE_BITS  = 320;
  localparam int W_DATA      = 0;
  localparam int W_KEEP      = 256;
  localparam int W_STORE     = 264;
  localparam int W_ROW       = 272;
  localparam int W_WAIT_JOBS = 288;
  localparam int W_GAP       = 304;

  // Job entry
  localparam int JOB_BITS     = 216;
  localparam int J_JOB        = 0;
  localparam int J_WAIT_WR    = 48;
  localparam int J_WAIT_JOBS  = 64;
  localparam int J_REC_START  = 80;
  localparam int J_REC_COUNT  = 104;
  localparam int J_RETIRED_A  = 120;
  localparam int J_RETIRED_B  = 136;
  localparam int J_SUSTAINED  = 152;
  localparam int J_GAP        = 160;
  localparam int J_AFTER_JOB  = 168;
  localparam int J_BOUND      = 184;
  localparam int J_END_BEFORE = 200;

  // Job data fields (desc_data[46:3])
  localparam int JD_PORT     = 0;
  localparam int JD_TAG      = 2;

  localparam int RESET_CYCLES = 12;
  localparam int START_CYCLE  = RESET_CYCLES + 4;
  localparam int BUSY_SLACK   = 3;
  localparam int MAX_ERRORS   = 20;

  // ===========================================================================
  // Clock and DUT
  // ===========================================================================

  real core_period = 1.111;
  bit  started     = 1'b0;

  logic                   core_clk   = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   test_mode  = 1'b0;
  logic                   scan_en    = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in    = '0;
  logic [LANE_CHAINS-1:0] scan_out;
  logic [2:0]             cfg_lane   = '0;

  logic                   job_valid  = 1'b0;
  logic [JOB_W-1:0]       job_data   = '0;
  logic                   job_credit;

  logic                   wr_valid   = 1'b0;
  logic [1:0]             wr_store   = '0;
  logic [ROW_ADDR_W-1:0]  wr_row     = '0;
  logic [7:0]             wr_keep    = '0;
  logic [FILL_W-1:0]      wr_data    = '0;
  logic                   wr_credit;

  logic                   out_valid;
  logic                   out_ready  = 1'b0;
  logic [1:0]             out_port;
  logic [BEAT_W-1:0]      out_data;
  logic [PORTS-1:0]       out_credit = '0;
  logic                   evt_busy;

  sxi_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_lane   (cfg_lane),
    .job_valid  (job_valid),
    .job_data   (job_data),
    .job_credit (job_credit),
    .wr_valid   (wr_valid),
    .wr_store   (wr_store),
    .wr_row     (wr_row),
    .wr_keep    (wr_keep),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_port   (out_port),
    .out_data   (out_data),
    .out_credit (out_credit),
    .evt_busy   (evt_busy)
  );

  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ===========================================================================
  // Case data and state
  // ===========================================================================

  logic [WRITE_BITS-1:0] write_mem  [MAX_WRITES];
  logic [JOB_BITS-1:0]   job_mem    [MAX_JOBS];
  logic [47:0]           record_mem [MAX_RECORDS];
  logic [31:0]           meta       [META_WORDS];

  int write_count  = 0;
  int job_count    = 0;
  int record_count = 0;
  string test_name = "lane_workload";

  bit     job_done    [MAX_JOBS];
  longint job_sent    [MAX_JOBS];
  int     job_next    [MAX_JOBS];
  int     owner       [256];
  longint write_sent  [MAX_WRITES];

  longint cycle        = 0;
  int     errors       = 0;
  int     write_ptr    = 0;
  int     writes_done  = 0;
  int     write_credit = WR_DEPTH;
  longint write_since  = -1;
  int     job_ptr      = 0;
  int     jobs_settled = 0;
  int     job_credits  = JOB_DEPTH;
  int     jobs_open    = 0;
  longint job_since    = -1;
  int     busy_run     = 0;
  int     idle_run     = 0;

  int          in_flight    [PORTS];
  int          credit_delay [PORTS][$];
  logic [31:0] lfsr         = 32'h1;
  bit          prev_valid   = 1'b0;
  bit          prev_ready   = 1'b0;
  logic [1:0]  prev_port    = '0;
  logic [BEAT_W-1:0] prev_data = '0;

  longint first_record   = -1;
  longint done_cycle     [$];
  longint done_retired_a [$];
  longint done_retired_b [$];
  longint records_seen   = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    real    rate_a;
    real    rate_b;
    int     last;
    longint cycles;
    longint retired_a;
    longint retired_b;
    if (first_record >= 0) $display("first record at out_valid %0d cycles after job_valid", first_record);

    // The window starts at the first sustained completion and ends an even
    // number of completions later, at the same phase of the two slots. The
    // last job of each slot is left out, since the lane drains behind it.
    if (meta[META_CHECK_RATE][0]) begin
      last = 2 * ((done_cycle.size() - 3) / 2);
      if (last >= 2) begin
        retired_a = 0;
        retired_b = 0;
        for (int number = 1; number <= last; number++) begin
          retired_a += done_retired_a[number];
          retired_b += done_retired_b[number];
        end
        cycles = done_cycle[last] - done_cycle[0];
        rate_a = real'(retired_a) / real'(cycles);
        rate_b = real'(retired_b) / real'(cycles);
        $display("lane throughput %0.3f and %0.3f coordinates per cycle over %0d cycles", rate_a, rate_b, cycles);
        if (rate_a < real'(CMP_WIDTH) || rate_b < real'(CMP_WIDTH)) begin
          errors++;
          $display("BENCH FAIL lane retires fewer than %0d coordinates per operand and cycle", CMP_WIDTH);
        end
      end else begin
        errors++;
        $display("BENCH FAIL no lane throughput measured");
      end
    end
    $display("%0d cycles, %0d jobs, %0d records", cycle, jobs_settled, records_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // Setup
  // ===========================================================================

  initial begin
    string case_dir;
    for (int i = 0; i < META_WORDS; i++) meta[i] = '0;
    for (int i = 0; i < MAX_JOBS; i++) begin
      job_done[i] = 1'b0;
      job_sent[i] = -1;
      job_next[i] = 0;
    end
    for (int tag = 0; tag < 256; tag++) owner[tag] = 0;
    for (int port = 0; port < PORTS; port++) in_flight[port] = 0;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/meta.hex"}, meta);
    write_count  = int'(meta[META_WRITES]);
    job_count    = int'(meta[META_JOBS]);
    record_count = int'(meta[META_RECORDS]);
    if (job_count == 0 || write_count > MAX_WRITES || job_count > MAX_JOBS || record_count > MAX_RECORDS) begin
      $display("BENCH FAIL no usable case in %s", case_dir);
      $finish;
    end
    if (write_count > 0) $readmemh({case_dir, "/write.hex"}, write_mem, 0, write_count - 1);
    $readmemh({case_dir, "/job.hex"}, job_mem, 0, job_count - 1);
    if (record_count > 0) $readmemh({case_dir, "/records.hex"}, record_mem, 0, record_count - 1);
    cfg_lane = meta[META_LANE][2:0];
    lfsr     = meta[META_SEED] | 32'h1;
    $display("case %s: lane %0d, %0d writes, %0d jobs, %0d records", case_dir, cfg_lane, write_count, job_count,
             record_count);
    started = 1'b1;
  end

  function automatic logic [31:0] next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================

  task automatic check_beat(input logic [1:0] port, input logic [BEAT_W-1:0] beat);
    int job;
    int last_record;
    logic [47:0] record;

    if (beat[127:110] != '0) fail($sformatf("beat has bits 127:110 set: %h", beat));
    if (beat[R_LANE +: 3] != cfg_lane) fail($sformatf("beat carries lane %0d", beat[R_LANE +: 3]));
    job = owner[int'(beat[R_TAG +: 8])] - 1;
    if (job < 0) begin
      fail($sformatf("beat for no open job: tag %02h", beat[R_TAG +: 8]));
      return;
    end
    if (port != job_mem[job][J_JOB + JD_PORT +: 2]) fail($sformatf("job %0d beat on port %0d", job, port));
    if (beat[R_VALID1] && !beat[R_VALID0]) fail($sformatf("job %0d beat with record 1 but no record 0", job));
    if (!beat[R_LAST] && !beat[R_VALID0]) fail($sformatf("job %0d non-last beat without a record", job));

    last_record = int'(job_mem[job][J_REC_START +: 24]) + int'(job_mem[job][J_REC_COUNT +: 16]);
    for (int slot = 0; slot < 2; slot++) begin
      if (beat[R_VALID0 + slot] && beat[R_VALID0]) begin
        record = beat[slot * RECORD_W +: RECORD_W];
        records_seen++;
        if (job_next[job] >= last_record) begin
          fail($sformatf("job %0d extra record %h", job, record));
        end else begin
          if (record != record_mem[job_next[job]]) begin
            fail($sformatf("job %0d record %0d is %h, expected %h", job,
                           job_next[job] - int'(job_mem[job][J_REC_START +: 24]), record, record_mem[job_next[job]]));
          end
          job_next[job]++;
        end
      end
    end

    if (beat[R_LAST]) begin
      if (job_next[job] != last_record) begin
        fail($sformatf("job %0d ended after %0d of %0d records", job,
                       job_next[job] - int'(job_mem[job][J_REC_START +: 24]), job_mem[job][J_REC_COUNT +: 16]));
      end
      job_done[job] = 1'b1;
      owner[int'(beat[R_TAG +: 8])] = 0;
      jobs_open--;
      if (job_mem[job][J_END_BEFORE +: 16] != 0 && write_ptr >= int'(job_mem[job][J_END_BEFORE +: 16])) begin
        fail($sformatf("job %0d (tag %02h) ended after write %0d, sent in cycle %0d", job, beat[R_TAG +: 8],
                       job_mem[job][J_END_BEFORE +: 16] - 1, write_sent[int'(job_mem[job][J_END_BEFORE +: 16]) - 1]));
      end
      if (job_mem[job][J_BOUND +: 16] != 0 && cycle - job_sent[job] > longint'(job_mem[job][J_BOUND +: 16])) begin
        fail($sformatf("job %0d (tag %02h) took %0d cycles, bound %0d", job, beat[R_TAG +: 8], cycle - job_sent[job],
                       job_mem[job][J_BOUND +: 16]));
      end
      if (job_mem[job][J_SUSTAINED]) begin
        done_cycle.push_back(cycle);
        done_retired_a.push_back(longint'(job_mem[job][J_RETIRED_A +: 16]));
        done_retired_b.push_back(longint'(job_mem[job][J_RETIRED_B +: 16]));
      end
    end
  endtask

  // ===========================================================================
  // Cycle
  // ===========================================================================

  initial begin
    logic [WRITE_BITS-1:0] write_entry;
    logic [JOB_BITS-1:0]   job_entry;
    int                    tag;
    int                    port;
    int                    delay;

    wait (started);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      cycle++;
      if (cycle == RESET_CYCLES) core_rst_n = 1'b1;

      // Credits returned by the lane
      if (core_rst_n && cycle > RESET_CYCLES + 1) begin
        if (job_credit) job_credits++;
        if (wr_credit) begin
          write_credit++;
          writes_done++;
        end
        if (job_credits > JOB_DEPTH) fail("more job credits than queue entries");
        if (write_credit > WR_DEPTH) fail("more write credits than buffer entries");
      end

      // Writes
      wr_valid = 1'b0;
      if (cycle >= START_CYCLE && write_ptr < write_count && write_credit > 0) begin
        write_entry = write_mem[write_ptr];
        if (write_since < 0 && jobs_settled >= int'(write_entry[W_WAIT_JOBS +: 16])) write_since = cycle;
        if (write_since >= 0 && cycle - write_since >= longint'(write_entry[W_GAP +: 8])) begin
          wr_valid  = 1'b1;
          wr_store  = write_entry[W_STORE +: 2];
          wr_row    = write_entry[W_ROW +: 8];
          wr_keep   = write_entry[W_KEEP +: 8];
          wr_data   = write_entry[W_DATA +: FILL_W];
          write_sent[write_ptr] = cycle;
          write_credit--;
          write_ptr++;
          write_since = -1;
        end
      end

      // Jobs
      job_valid = 1'b0;
      if (cycle >= START_CYCLE && job_ptr < job_count && job_credits > 0) begin
        job_entry = job_mem[job_ptr];
        tag = int'(job_entry[J_JOB + JD_TAG +: 8]);
        if (job_since < 0 && writes_done >= int'(job_entry[J_WAIT_WR +: 16]) &&
            jobs_settled >= int'(job_entry[J_WAIT_JOBS +: 16]) &&
            (job_entry[J_AFTER_JOB +: 16] == 0 || job_done[int'(job_entry[J_AFTER_JOB +: 16]) - 1])) begin
          job_since = cycle;
        end
        if (job_since >= 0 && cycle - job_since >= longint'(job_entry[J_GAP +: 8]) && owner[tag] == 0) begin
          job_valid = 1'b1;
          job_data  = job_entry[J_JOB +: JOB_W];
          owner[tag] = job_ptr + 1;
          job_sent[job_ptr] = cycle;
          job_next[job_ptr] = int'(job_entry[J_REC_START +: 24]);
          job_credits--;
          jobs_open++;
          job_ptr++;
          job_since = -1;
        end
      end

      // Credits back to the lane after a delay
      out_credit = '0;
      for (port = 0; port < PORTS; port++) begin
        foreach (credit_delay[port][i]) credit_delay[port][i]--;
        if (credit_delay[port].size() > 0 && credit_delay[port][0] <= 0) begin
          void'(credit_delay[port].pop_front());
          out_credit[port] = 1'b1;
          in_flight[port]--;
        end
      end

      // Output
      out_ready = (meta[META_READY] >= 256) || ((next_random() & 32'hFF) < meta[META_READY]);
      if (cycle > RESET_CYCLES + 1) begin
        if (prev_valid && !prev_ready) begin
          if (!out_valid) fail("out_valid dropped before out_ready");
          else if (out_data != prev_data || out_port != prev_port) fail("out_data or out_port changed before out_ready");
        end
        for (port = 0; port < PORTS; port++) begin
          if (in_flight[port] + int'(out_valid && out_port == port) > RES_CREDITS) begin
            fail($sformatf("port %0d beat without a credit", port));
          end
        end
        if (out_valid && out_data[R_VALID0] && first_record < 0) begin
          tag = int'(out_data[R_TAG +: 8]);
          if (owner[tag] != 0) first_record = cycle - job_sent[owner[tag] - 1];
        end
        if (out_valid && out_ready) begin
          check_beat(out_port, out_data);
          in_flight[out_port]++;
          delay = int'(meta[META_CREDIT_MIN] + next_random() % (meta[META_CREDIT_MAX] - meta[META_CREDIT_MIN] + 1));
          credit_delay[out_port].push_back(delay);
        end
      end
      prev_valid = out_valid;
      prev_ready = out_ready;
      prev_port  = out_port;
      prev_data  = out_data;

      // Busy flag with a few cycles of slack at each change
      if (jobs_open > 0) begin
        busy_run++;
        idle_run = 0;
      end else begin
        idle_run++;
        busy_run = 0;
      end
      if (busy_run > BUSY_SLACK && !evt_busy) fail("evt_busy low with a job open");
      if (idle_run > BUSY_SLACK && cycle > RESET_CYCLES + 4 && evt_busy) fail("evt_busy high with no job open");

      while (jobs_settled < job_count && job_done[jobs_settled]) jobs_settled++;
      if (jobs_settled >= job_count && write_ptr >= write_count) begin
        repeat (32) @(posedge core_clk);
        if (evt_busy) fail("evt_busy high at the end");
        finish_run();
      end
      if (cycle > longint'(meta[META_CYCLE_LIMIT])) begin
        fail($sformatf("watchdog: %0d of %0d jobs done, %0d of %0d writes", jobs_settled, job_count, writes_done,
                       write_count));
        finish_run();
      end
    end
  end

endmodule
