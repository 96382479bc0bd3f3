// =============================================================================
// sxi_tb.sv : self-checking testbench of the intersector top
// =============================================================================

`timescale 1ns/1ps

module sxi_tb;
  import sxi_pkg::*;

  // ===========================================================================
  // Case files
  // ===========================================================================

  localparam int MAX_FILLS   = 8192;
  localparam int MAX_DESCS   = 4096;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_REGS    = 1024;
  localparam int MAX_CTLS    = 256;

  // Words of meta.hex
  localparam int META_WORDS        = 24;
  localparam int META_FILLS        = 0;
  localparam int META_DESCS        = 1;
  localparam int META_RECORDS      = 2;
  localparam int META_REGS         = 3;
  localparam int META_CTLS         = 4;
  localparam int META_REG_OFFSET   = 5;
  localparam int META_CYCLE_LIMIT  = 6;
  localparam int META_SEED         = 7;
  localparam int META_READY        = 8;
  localparam int META_BURST_CHANCE = 12;
  localparam int META_BURST_LENGTH = 13;
  localparam int META_FIGURES      = 14;
  localparam int META_SAME_CYCLE   = 15;

  localparam logic [31:0] FIGURE_FIRST_MATCH = 32'h1;
  localparam logic [31:0] FIGURE_THROUGHPUT  = 32'h2;
  localparam logic [31:0] FIGURE_FILL_RATE   = 32'h4;

  // Fill entry
  localparam int FILL_BITS      = 384;
  localparam int F_DATA         = 0;
  localparam int F_KEEP         = 256;
  localparam int F_DEST         = 288;
  localparam int F_USER         = 296;
  localparam int F_LAST         = 304;
  localparam int F_WITH_DESC    = 305;
  localparam int F_GAP          = 312;
  localparam int F_WAIT_JOBS    = 320;
  localparam int F_WAIT_REG     = 336;
  localparam int F_WAIT_CTL     = 352;
  localparam int F_PHASE        = 360;
  localparam int F_WAIT_DESC    = 368;

  // Descriptor entry
  localparam int DESC_BITS      = 296;
  localparam int J_DESC         = 0;
  localparam int J_WAIT_FILL    = 64;
  localparam int J_WAIT_REG     = 80;
  localparam int J_WAIT_JOBS    = 96;
  localparam int J_WAIT_CTL     = 112;
  localparam int J_PHASE        = 120;
  localparam int J_REC_START    = 128;
  localparam int J_REC_COUNT    = 152;
  localparam int J_RETIRED_A    = 168;
  localparam int J_RETIRED_B    = 184;
  localparam int J_BOUND        = 200;
  localparam int J_END_BEFORE   = 216;
  localparam int J_GAP          = 232;
  localparam int J_LANE_LIMIT   = 240;
  localparam int J_DROP         = 244;
  localparam int J_FIRST_MATCH  = 245;
  localparam int J_SUSTAINED    = 246;
  localparam int J_FILL_RATE    = 247;
  localparam int J_TIGHT        = 248;
  localparam int J_LEAST        = 256;
  localparam int J_REFERENCE    = 272;
  localparam int J_SOONER       = 288;

  // Register entry
  localparam int REG_BITS       = 192;
  localparam int G_WDATA        = 0;
  localparam int G_EXPECT       = 32;
  localparam int G_MASK         = 64;
  localparam int G_ADDR         = 96;
  localparam int G_WRITE        = 112;
  localparam int G_SHADOW       = 113;
  localparam int G_WINDOW_WRITE = 114;
  localparam int G_WINDOW_CHECK = 115;
  localparam int G_WAIT_BLOCKED = 116;
  localparam int G_DELAY        = 120;
  localparam int G_WAIT_FILL    = 128;
  localparam int G_WAIT_DESC    = 144;
  localparam int G_WAIT_JOBS    = 160;
  localparam int G_WAIT_CTL     = 176;
  localparam int G_PHASE        = 184;

  // Control entry
  localparam int CTL_BITS       = 192;
  localparam int C_KIND         = 0;
  localparam int C_PORT_MASK    = 4;
  localparam int C_STALL        = 8;
  localparam int C_ALIGN        = 16;
  localparam int C_LENGTH       = 24;
  localparam int C_STRETCH      = 32;
  localparam int C_NEXT_PHASE   = 48;
  localparam int C_DELAY        = 56;
  localparam int C_WAIT_FILL    = 72;
  localparam int C_WAIT_DESC    = 88;
  localparam int C_WAIT_JOBS    = 104;
  localparam int C_WAIT_DONE    = 120;
  localparam int C_WAIT_REG     = 136;
  localparam int C_WAIT_STARTED = 152;

  localparam int KIND_CORE_RESET = 1;
  localparam int KIND_REG_RESET  = 2;
  localparam int KIND_PORTS      = 3;

  // ===========================================================================
  // Checking limits
  // ===========================================================================

  // Ports show reset from the second edge that samples core_rst_n low
  localparam int RESET_SETTLE     = 2;

  // A waiting transfer is taken within 8 cycles of the first edge that
  // samples core_rst_n high
  localparam int READY_BOUND      = 9;

  // reg_ack stays low from the fourth reg_clk edge after the first core_clk
  // edge that samples core_rst_n low, and from the second edge of a reg reset
  localparam int ACK_CORE_EDGES   = 4;
  localparam int ACK_REG_EDGES    = 2;

  // First record of a measured job at its port, from the latency table
  localparam int FIRST_MATCH_LIMIT = 10;

  // reg_clk cycles outside reset within which every access is acknowledged
  localparam int ACCESS_LIMIT     = 32;

  localparam int IDLE_LIMIT       = 20000;
  localparam int MAX_ERRORS       = 20;

  // ===========================================================================
  // Clocks and DUT
  // ===========================================================================

  real core_period = 1.111;
  real reg_offset  = 3.17;
  real reg_stretch = 0.0;
  bit  started     = 1'b0;

  logic                   core_clk   = 1'b0;
  logic                   reg_clk    = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n  = 1'b0;

  logic                   test_mode  = 1'b0;
  logic                   scan_en    = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [FILL_W-1:0]      fill_tdata  = '0;
  logic [FILL_W/8-1:0]    fill_tkeep  = '0;
  logic [4:0]             fill_tdest  = '0;
  logic [7:0]             fill_tuser  = '0;
  logic                   fill_tlast  = 1'b0;
  logic                   fill_tvalid = 1'b0;
  logic                   fill_tready;

  logic [DESC_W-1:0]      desc_data   = '0;
  logic                   desc_valid  = 1'b0;
  logic                   desc_ready;

  logic [BEAT_W-1:0]      res_data  [PORTS];
  logic [PORTS-1:0]       res_valid;
  logic [PORTS-1:0]       res_ready = '0;

  logic                   reg_req    = 1'b0;
  logic                   reg_we     = 1'b0;
  logic [15:0]            reg_addr   = '0;
  logic [31:0]            reg_wdata  = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  sxi_top dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fill_tdata  (fill_tdata),
    .fill_tkeep  (fill_tkeep),
    .fill_tdest  (fill_tdest),
    .fill_tuser  (fill_tuser),
    .fill_tlast  (fill_tlast),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .res0_data   (res_data[0]),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res1_data   (res_data[1]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res2_data   (res_data[2]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (res_ready[2]),
    .res3_data   (res_data[3]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (res_ready[3]),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The low phase is stretched once before a reset to move reg_clk against core_clk
  initial begin
    wait (started);
    #(reg_offset);
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #(10.0 + reg_stretch);
      reg_stretch = 0.0;
    end
  end

  // ===========================================================================
  // Case data and state
  // ===========================================================================

  logic [FILL_BITS-1:0] fill_mem   [MAX_FILLS];
  logic [DESC_BITS-1:0] desc_mem   [MAX_DESCS];
  logic [47:0]          record_mem [MAX_RECORDS];
  logic [REG_BITS-1:0]  reg_mem    [MAX_REGS];
  logic [CTL_BITS-1:0]  ctl_mem    [MAX_CTLS];
  logic [31:0]          meta       [META_WORDS];

  int fill_count   = 0;
  int desc_count   = 0;
  int record_count = 0;
  int reg_count    = 0;
  int ctl_count    = 0;
  string test_name = "workload";
  string case_dir  = "";

  typedef enum logic [2:0] {
    JOB_WAITING,
    JOB_OPEN,
    JOB_DONE,
    JOB_DROPPED,
    JOB_LOST,
    JOB_SKIPPED
  } job_state_t;

  job_state_t job_state   [MAX_DESCS];
  longint     job_accept  [MAX_DESCS];
  longint     job_end     [MAX_DESCS];
  int         job_next    [MAX_DESCS];
  bit         job_matched [MAX_DESCS];
  longint     fill_accept [MAX_FILLS];

  int owner     [LANES][256];
  int lane_open [LANES];

  longint cycle        = 0;
  int     errors       = 0;
  int     fill_ptr     = 0;
  int     desc_ptr     = 0;
  int     jobs_settled = 0;
  int     done_count   = 0;
  int     reg_ptr      = 0;
  int     reg_done     = 0;
  int     reg_started  = 0;
  int     ctl_ptr      = 0;
  int     ctl_done     = 0;
  longint reg_cycle    = 0;

  // Events seen at the result ports
  longint jobs_seen    = 0;
  longint records_seen = 0;

  // Figures
  longint match_cycles      = -1;
  longint lane_done_cycle  [LANES][$];
  longint lane_retired_a   [LANES][$];
  longint lane_retired_b   [LANES][$];
  longint fill_rate_start  = -1;
  longint fill_rate_end    = -1;
  longint fill_rate_a      = 0;
  longint fill_rate_b      = 0;
  int     tight_total      = 0;
  int     tight_hits       = 0;
  int     same_cycle_pairs = 0;
  longint reset_ready_max  = 0;

  // Reset and port control
  int      core_phase      = 0;
  bit      core_in_reset   = 1'b1;
  longint  core_fall       = 0;
  longint  core_release    = -1;
  longint  ctl_since       = -1;
  int      ctl_step        = 0;
  longint  ctl_mark        = 0;
  longint  reg_mark        = 0;
  int      reg_skip_phase  = 0;
  bit      lost_marked     = 1'b1;
  bit      ports_stalled   [PORTS];
  logic [31:0] lfsr        [PORTS];
  int      burst_left      [PORTS];
  bit      fill_waiting_reset = 1'b0;
  bit      desc_waiting_reset = 1'b0;

  // Streams
  bit      fill_hold       = 1'b0;
  longint  fill_since      = -1;
  bit      desc_hold       = 1'b0;
  longint  desc_since      = -1;
  bit      pair_now        = 1'b0;
  int      desc_blocked    = 0;
  int      fill_start_ptr  = 0;

  // Result ports
  bit               prev_valid [PORTS];
  bit               prev_ready [PORTS];
  logic [BEAT_W-1:0] prev_data [PORTS];
  longint           idle_cycles = 0;

  // Register master
  logic [7:0] ctrl_shadow    = 8'hFF;
  logic [7:0] ctrl_previous  = 8'hFF;
  bit         reg_busy       = 1'b0;
  bit         reg_in_reset   = 1'b1;
  longint     reg_fall       = 0;
  longint     reg_since      = -1;
  int         core_fall_edges = 0;
  realtime    core_low_edge   = 0.0;
  bit         core_low_seen   = 1'b0;
  int         access_cycles   = 0;
  bit         prev_ack       = 1'b0;
  int         reg_ctl_step   = 0;
  longint     reg_ctl_mark   = 0;
  longint     window_start   = 0;
  longint     window_end     = 0;
  logic [31:0] window_value  = '0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    real    figure;
    real    lowest;
    bit     measured;
    int     last;
    longint cycles;
    longint retired_a;
    longint retired_b;

    if ((meta[META_FIGURES] & FIGURE_FIRST_MATCH) != 0) begin
      if (match_cycles < 0) begin
        errors++;
        $display("BENCH FAIL no first match measured");
      end else begin
        $display("FIGURE first_match_cycles %0d", match_cycles);
      end
    end

    // Sustained rate per lane. The window runs from the first completion of
    // the lane to one an even number later, so that it starts and ends at the
    // same phase of the two slots. The last job of each slot is left out,
    // since the lane drains behind it and its last beat is off the spacing.
    if ((meta[META_FIGURES] & FIGURE_THROUGHPUT) != 0) begin
      lowest   = 1.0e9;
      measured = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        last = 2 * ((lane_done_cycle[lane].size() - 3) / 2);
        if (last >= 2) begin
          retired_a = 0;
          retired_b = 0;
          for (int number = 1; number <= last; number++) begin
            retired_a += lane_retired_a[lane][number];
            retired_b += lane_retired_b[lane][number];
          end
          cycles = lane_done_cycle[lane][last] - lane_done_cycle[lane][0];
          figure = real'(retired_a) / real'(cycles);
          if (figure < lowest) lowest = figure;
          figure = real'(retired_b) / real'(cycles);
          if (figure < lowest) lowest = figure;
          measured = 1'b1;
          $display("lane %0d: %0d and %0d coordinates retired in %0d cycles", lane, retired_a, retired_b, cycles);
        end else begin
          lowest = 0.0;
        end
      end
      if (!measured) begin
        errors++;
        lowest = 0.0;
        $display("BENCH FAIL no throughput measured");
      end
      $display("FIGURE coords_per_cycle %0.3f", lowest);
    end

    if ((meta[META_FIGURES] & FIGURE_FILL_RATE) != 0) begin
      if (fill_rate_end > fill_rate_start && fill_rate_start >= 0) begin
        lowest = (fill_rate_a < fill_rate_b) ? real'(fill_rate_a) : real'(fill_rate_b);
        figure = lowest / real'(fill_rate_end - fill_rate_start) / real'(LANES);
        $display("fill and run: %0d cycles, %0d and %0d coordinates retired", fill_rate_end - fill_rate_start,
                 fill_rate_a, fill_rate_b);
        $display("FIGURE fill_limited_coords_per_cycle %0.3f", figure);
      end else begin
        errors++;
        $display("BENCH FAIL no fill-limited rate measured");
      end
    end

    if (tight_total > 0) begin
      $display("descriptors taken in the cycle after their last fill beat: %0d of %0d", tight_hits, tight_total);
    end
    if (same_cycle_pairs > 0) begin
      $display("descriptors taken in the cycle of their last fill beat: %0d", same_cycle_pairs);
      if (same_cycle_pairs < int'(meta[META_SAME_CYCLE])) begin
        errors++;
        $display("BENCH FAIL only %0d of %0d same-cycle pairs", same_cycle_pairs, meta[META_SAME_CYCLE]);
      end
    end
    if (reset_ready_max > 0) begin
      $display("longest wait for a transfer after core reset: %0d cycles", reset_ready_max);
    end

    $display("%0d cycles, %0d jobs, %0d records, %0d register accesses", cycle, jobs_seen, records_seen, reg_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Setup
  // ===========================================================================

  initial begin
    int seed;

    for (int i = 0; i < META_WORDS; i++) meta[i] = '0;
    for (int i = 0; i < MAX_DESCS; i++) begin
      job_state[i]   = JOB_WAITING;
      job_accept[i]  = -1;
      job_end[i]     = -1;
      job_next[i]    = 0;
      job_matched[i] = 1'b0;
    end
    for (int i = 0; i < MAX_FILLS; i++) fill_accept[i] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open[lane]       = 0;
      for (int tag = 0; tag < 256; tag++) owner[lane][tag] = 0;
    end

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed)) begin
      case_dir = $sformatf("%s_%0d", case_dir, seed);
    end

    $readmemh({case_dir, "/meta.hex"}, meta);
    fill_count   = int'(meta[META_FILLS]);
    desc_count   = int'(meta[META_DESCS]);
    record_count = int'(meta[META_RECORDS]);
    reg_count    = int'(meta[META_REGS]);
    ctl_count    = int'(meta[META_CTLS]);
    if (fill_count == 0 && desc_count == 0 && reg_count == 0) begin
      $display("BENCH FAIL no case in %s", case_dir);
      $finish;
    end
    if (fill_count > MAX_FILLS || desc_count > MAX_DESCS || record_count > MAX_RECORDS ||
        reg_count > MAX_REGS || ctl_count > MAX_CTLS) begin
      $display("BENCH FAIL case %s is larger than the bench", case_dir);
      $finish;
    end
    if (fill_count > 0) $readmemh({case_dir, "/fill.hex"}, fill_mem, 0, fill_count - 1);
    if (desc_count > 0) $readmemh({case_dir, "/desc.hex"}, desc_mem, 0, desc_count - 1);
    if (record_count > 0) $readmemh({case_dir, "/records.hex"}, record_mem, 0, record_count - 1);
    if (reg_count > 0) $readmemh({case_dir, "/reg.hex"}, reg_mem, 0, reg_count - 1);
    if (ctl_count > 0) $readmemh({case_dir, "/ctl.hex"}, ctl_mem, 0, ctl_count - 1);

    reg_offset = real'(meta[META_REG_OFFSET]) / 1000.0;
    for (int port = 0; port < PORTS; port++) begin
      lfsr[port] = meta[META_SEED] ^ (32'h9E37_79B9 * (port + 1));
      if (lfsr[port] == 0) lfsr[port] = 32'h1;
    end
    $display("case %s: %0d fill beats, %0d jobs, %0d records, %0d register accesses, core_clk %0.3f ns",
             case_dir, fill_count, desc_count, record_count, reg_count, core_period);
    started = 1'b1;
  end

  // ===========================================================================
  // Shared conditions
  // ===========================================================================

  function automatic bit ctl_conditions(input int index);
    logic [CTL_BITS-1:0] entry;
    entry = ctl_mem[index];
    return fill_ptr >= int'(entry[C_WAIT_FILL +: 16]) &&
           desc_ptr >= int'(entry[C_WAIT_DESC +: 16]) &&
           jobs_settled >= int'(entry[C_WAIT_JOBS +: 16]) &&
           done_count >= int'(entry[C_WAIT_DONE +: 16]) &&
           reg_done >= int'(entry[C_WAIT_REG +: 16]) &&
           reg_started >= int'(entry[C_WAIT_STARTED +: 16]);
  endfunction

  // ===========================================================================
  // Core clock domain
  // ===========================================================================

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      ports_stalled[port] = 1'b0;
      burst_left[port]    = 0;
      prev_valid[port]    = 1'b0;
      prev_ready[port]    = 1'b0;
      prev_data[port]     = '0;
    end
  end

  function automatic logic [31:0] next_random(input int port);
    logic [31:0] value;
    value = lfsr[port];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    lfsr[port] = value;
    return value;
  endfunction

  function automatic bit in_reset_window();
    return core_in_reset && cycle >= core_fall + RESET_SETTLE;
  endfunction

  // Jobs still open when a core reset takes hold are lost
  task automatic mark_lost();
    for (int job = 0; job < desc_count; job++) begin
      if (job_state[job] == JOB_OPEN) job_state[job] = JOB_LOST;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open[lane] = 0;
      for (int tag = 0; tag < 256; tag++) owner[lane][tag] = 0;
    end
  endtask

  // Streams move on to the next phase when a core reset starts
  task automatic skip_to_phase(input int phase);
    fill_hold   = 1'b0;
    fill_tvalid = 1'b0;
    desc_hold   = 1'b0;
    desc_valid  = 1'b0;
    while (fill_ptr < fill_count && int'(fill_mem[fill_ptr][F_PHASE +: 8]) < phase) begin
      fill_ptr++;
    end
    while (desc_ptr < desc_count && int'(desc_mem[desc_ptr][J_PHASE +: 8]) < phase) begin
      job_state[desc_ptr] = JOB_SKIPPED;
      desc_ptr++;
    end
    fill_since     = -1;
    desc_since     = -1;
    core_phase     = phase;
    reg_skip_phase = phase;
  endtask

  task automatic control_step();
    logic [CTL_BITS-1:0] entry;
    int kind;

    // Initial reset: released after six reg_clk cycles
    if (ctl_step == 0 && core_in_reset && core_release < 0 && cycle > 0) begin
      if (reg_cycle >= 6) begin
        core_rst_n    = 1'b1;
        core_in_reset = 1'b0;
        core_release  = cycle;
      end
      return;
    end

    if (ctl_ptr >= ctl_count) return;
    entry = ctl_mem[ctl_ptr];
    kind  = int'(entry[C_KIND +: 4]);
    if (kind == KIND_REG_RESET) return;

    case (ctl_step)
      0: begin
        if (ctl_conditions(ctl_ptr)) begin
          ctl_since = cycle;
          ctl_step  = 1;
          if (kind == KIND_CORE_RESET) begin
            reg_stretch = real'(entry[C_STRETCH +: 16]) / 1000.0;
          end
        end
      end
      1: begin
        if (cycle - ctl_since >= longint'(entry[C_DELAY +: 16])) begin
          if (kind == KIND_PORTS) begin
            for (int port = 0; port < PORTS; port++) begin
              if (entry[C_PORT_MASK + port]) ports_stalled[port] = entry[C_STALL];
            end
            ctl_ptr++;
            ctl_done++;
            ctl_step = 0;
          end else begin
            reg_mark = reg_cycle;
            ctl_step = 2;
          end
        end
      end
      2: begin
        // Wait for a reg_clk edge, then a chosen number of core cycles
        if (reg_cycle != reg_mark) begin
          ctl_mark = cycle;
          ctl_step = 3;
        end
      end
      3: begin
        if (cycle - ctl_mark >= longint'(entry[C_ALIGN +: 8])) begin
          core_rst_n    = 1'b0;
          core_in_reset = 1'b1;
          core_fall     = cycle;
          lost_marked   = 1'b0;
          reg_mark      = reg_cycle;
          skip_to_phase(int'(entry[C_NEXT_PHASE +: 8]));
          ctrl_on_core_reset();
          $display("core reset asserted in cycle %0d, register access %0d %s", cycle, reg_ptr,
                   reg_busy ? "in flight" : "idle");
          ctl_step = 4;
        end
      end
      4: begin
        if (reg_cycle - reg_mark >= longint'(entry[C_LENGTH +: 8])) begin
          core_rst_n    = 1'b1;
          core_in_reset = 1'b0;
          core_release  = cycle;
          $display("core reset released in cycle %0d", cycle);
          fill_waiting_reset = 1'b1;
          desc_waiting_reset = 1'b1;
          ctl_ptr++;
          ctl_done++;
          ctl_step = 0;
        end
      end
      default: ctl_step = 0;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Fill port
  // ---------------------------------------------------------------------------

  function automatic bit desc_conditions(input int index, input bit paired);
    logic [DESC_BITS-1:0] entry;
    int lane;
    int tag;
    int limit;
    entry = desc_mem[index];
    lane  = int'(entry[J_DESC + D_LANE +: 3]);
    tag   = int'(entry[J_DESC + D_TAG +: 8]);
    limit = int'(entry[J_LANE_LIMIT +: 4]);
    if (int'(entry[J_PHASE +: 8]) > core_phase) return 1'b0;
    if (!paired && fill_start_ptr < int'(entry[J_WAIT_FILL +: 16])) return 1'b0;
    if (reg_done < int'(entry[J_WAIT_REG +: 16])) return 1'b0;
    if (jobs_settled < int'(entry[J_WAIT_JOBS +: 16])) return 1'b0;
    if (ctl_done < int'(entry[J_WAIT_CTL +: 8])) return 1'b0;
    if (owner[lane][tag] != 0) return 1'b0;
    if (limit != 0 && lane_open[lane] >= limit) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit fill_conditions(input int index);
    logic [FILL_BITS-1:0] entry;
    entry = fill_mem[index];
    return int'(entry[F_PHASE +: 8]) <= core_phase &&
           desc_ptr >= int'(entry[F_WAIT_DESC +: 16]) &&
           jobs_settled >= int'(entry[F_WAIT_JOBS +: 16]) &&
           reg_done >= int'(entry[F_WAIT_REG +: 16]) &&
           ctl_done >= int'(entry[F_WAIT_CTL +: 8]);
  endfunction

  task automatic fill_step();
    logic [FILL_BITS-1:0] entry;
    bit present;
    bit accepted;

    pair_now       = 1'b0;
    fill_start_ptr = fill_ptr;

    if (!fill_hold) begin
      fill_tvalid = 1'b0;
      if (fill_ptr < fill_count && !core_in_reset) begin
        entry = fill_mem[fill_ptr];
        if (fill_since < 0 && fill_conditions(fill_ptr)) fill_since = cycle;
        present = fill_since >= 0 && cycle - fill_since >= longint'(entry[F_GAP +: 8]);

        // A paired beat goes only with its descriptor, both ports ready
        if (present && entry[F_WITH_DESC]) begin
          present = !desc_hold && desc_ptr < desc_count && fill_tready && desc_ready &&
                    int'(desc_mem[desc_ptr][J_WAIT_FILL +: 16]) == fill_ptr + 1 &&
                    desc_conditions(desc_ptr, 1'b1) && !core_in_reset;
          pair_now = present;
        end

        if (present) begin
          fill_tvalid = 1'b1;
          fill_tdata  = entry[F_DATA +: FILL_W];
          fill_tkeep  = entry[F_KEEP +: FILL_W / 8];
          fill_tdest  = entry[F_DEST +: 5];
          fill_tuser  = entry[F_USER +: 8];
          fill_tlast  = entry[F_LAST];
        end
      end
    end

    accepted = fill_tvalid && fill_tready;
    if (accepted) begin
      fill_accept[fill_ptr] = cycle;
      if (fill_rate_start < 0 && (meta[META_FIGURES] & FIGURE_FILL_RATE) != 0) fill_rate_start = cycle;
      fill_ptr++;
      fill_since  = -1;
      fill_hold   = 1'b0;
      idle_cycles = 0;
      if (fill_waiting_reset) begin
        if (cycle - core_release > reset_ready_max) reset_ready_max = cycle - core_release;
        fill_waiting_reset = 1'b0;
      end
    end else begin
      fill_hold = fill_tvalid;
    end

    if (fill_waiting_reset && !core_in_reset && fill_tvalid && cycle - core_release > READY_BOUND) begin
      fail($sformatf("fill beat not taken within %0d cycles of core reset release", READY_BOUND));
      fill_waiting_reset = 1'b0;
    end
    if (fill_waiting_reset && !fill_tvalid && !core_in_reset) fill_waiting_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor port
  // ---------------------------------------------------------------------------

  task automatic desc_step();
    logic [DESC_BITS-1:0] entry;
    int lane;
    int tag;
    int wait_fill;
    bit present;

    if (!desc_hold) begin
      desc_valid = 1'b0;
      if (desc_ptr < desc_count && !core_in_reset) begin
        entry = desc_mem[desc_ptr];
        if (pair_now) begin
          present = 1'b1;
        end else begin
          if (desc_since < 0 && desc_conditions(desc_ptr, 1'b0)) desc_since = cycle;
          present = desc_since >= 0 && cycle - desc_since >= longint'(entry[J_GAP +: 8]) &&
                    desc_conditions(desc_ptr, 1'b0);
        end
        if (present) begin
          desc_valid = 1'b1;
          desc_data  = entry[J_DESC +: DESC_W];
        end
      end
    end

    if (desc_valid && !desc_ready) desc_blocked++;
    else desc_blocked = 0;

    if (desc_valid && desc_ready) begin
      entry = desc_mem[desc_ptr];
      lane  = int'(entry[J_DESC + D_LANE +: 3]);
      tag   = int'(entry[J_DESC + D_TAG +: 8]);
      job_accept[desc_ptr] = cycle;
      if (entry[J_DROP]) begin
        job_state[desc_ptr] = JOB_DROPPED;
      end else begin
        job_state[desc_ptr] = JOB_OPEN;
        job_next[desc_ptr]  = int'(entry[J_REC_START +: 24]);
        owner[lane][tag]    = desc_ptr + 1;
        lane_open[lane]++;
      end

      wait_fill = int'(entry[J_WAIT_FILL +: 16]);
      if (pair_now) begin
        same_cycle_pairs++;
        if (fill_accept[wait_fill - 1] != cycle) fail("paired fill beat and descriptor not taken together");
      end
      if (entry[J_TIGHT]) begin
        tight_total++;
        if (wait_fill > 0 && fill_accept[wait_fill - 1] == cycle - 1) tight_hits++;
      end

      desc_ptr++;
      desc_since  = -1;
      desc_hold   = 1'b0;
      idle_cycles = 0;
      if (desc_waiting_reset) begin
        if (cycle - core_release > reset_ready_max) reset_ready_max = cycle - core_release;
        desc_waiting_reset = 1'b0;
      end
    end else begin
      desc_hold = desc_valid;
    end

    if (desc_waiting_reset && !core_in_reset && desc_valid && cycle - core_release > READY_BOUND) begin
      fail($sformatf("descriptor not taken within %0d cycles of core reset release", READY_BOUND));
      desc_waiting_reset = 1'b0;
    end
    if (desc_waiting_reset && !desc_valid && !core_in_reset) desc_waiting_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Result ports
  // ---------------------------------------------------------------------------

  task automatic finish_job(input int job);
    logic [DESC_BITS-1:0] entry;
    int lane;
    int reference;
    longint took;
    longint expected;
    entry = desc_mem[job];
    lane  = int'(entry[J_DESC + D_LANE +: 3]);
    took  = cycle - job_accept[job];
    job_state[job]  = JOB_DONE;
    job_end[job]    = cycle;
    owner[lane][int'(entry[J_DESC + D_TAG +: 8])] = 0;
    lane_open[lane]--;
    done_count++;
    jobs_seen++;

    // Job that must end before a given fill beat
    if (entry[J_END_BEFORE +: 16] != 0 && fill_ptr >= int'(entry[J_END_BEFORE +: 16])) begin
      fail($sformatf("job %0d (lane %0d tag %02h) ended after fill beat %0d, accepted in cycle %0d", job, lane,
                     entry[J_DESC + D_TAG +: 8], entry[J_END_BEFORE +: 16] - 1,
                     fill_accept[int'(entry[J_END_BEFORE +: 16]) - 1]));
    end

    if (entry[J_BOUND +: 16] != 0 && took > longint'(entry[J_BOUND +: 16])) begin
      fail($sformatf("job %0d (lane %0d tag %02h) took %0d cycles, bound %0d", job, lane,
                     entry[J_DESC + D_TAG +: 8], took, entry[J_BOUND +: 16]));
    end

    // Job that fill writes must hold for a given number of cycles
    if (took < longint'(entry[J_LEAST +: 16])) begin
      fail($sformatf("job %0d (lane %0d tag %02h) took %0d cycles, at least %0d expected", job, lane,
                     entry[J_DESC + D_TAG +: 8], took, entry[J_LEAST +: 16]));
    end

    // Job that must end a given number of cycles sooner than an earlier one
    reference = int'(entry[J_REFERENCE +: 16]) - 1;
    if (reference >= 0) begin
      if (job_end[reference] < 0) begin
        fail($sformatf("job %0d (lane %0d tag %02h) ended before its reference job %0d", job, lane,
                       entry[J_DESC + D_TAG +: 8], reference));
      end else begin
        expected = job_end[reference] - job_accept[reference] - longint'(entry[J_SOONER +: 8]);
        if (took != expected) begin
          fail($sformatf("job %0d (lane %0d tag %02h) took %0d cycles, expected %0d (job %0d less %0d)", job,
                         lane, entry[J_DESC + D_TAG +: 8], took, expected, reference, entry[J_SOONER +: 8]));
        end
      end
    end

    if (entry[J_SUSTAINED]) begin
      lane_done_cycle[lane].push_back(cycle);
      lane_retired_a[lane].push_back(longint'(entry[J_RETIRED_A +: 16]));
      lane_retired_b[lane].push_back(longint'(entry[J_RETIRED_B +: 16]));
    end
    if (entry[J_FILL_RATE]) begin
      fill_rate_end = cycle;
      fill_rate_a  += longint'(entry[J_RETIRED_A +: 16]);
      fill_rate_b  += longint'(entry[J_RETIRED_B +: 16]);
    end
  endtask

  task automatic check_beat(input int port, input logic [BEAT_W-1:0] beat);
    logic [DESC_BITS-1:0] entry;
    int lane;
    int tag;
    int job;
    int last_record;
    logic [47:0] record;

    lane = int'(beat[R_LANE +: 3]);
    tag  = int'(beat[R_TAG +: 8]);
    if (beat[127:110] != '0) fail($sformatf("port %0d beat has bits 127:110 set: %h", port, beat));
    job = owner[lane][tag] - 1;
    if (job < 0) begin
      fail($sformatf("port %0d beat for no open job: lane %0d tag %02h", port, lane, tag));
      return;
    end
    entry = desc_mem[job];
    if (int'(entry[J_DESC + D_PORT +: 2]) != port) begin
      fail($sformatf("job %0d (lane %0d tag %02h) beat on port %0d, expected %0d", job, lane, tag, port,
                     entry[J_DESC + D_PORT +: 2]));
    end
    if (beat[R_VALID1] && !beat[R_VALID0]) fail($sformatf("job %0d beat with record 1 but no record 0", job));
    if (!beat[R_LAST] && !beat[R_VALID0]) fail($sformatf("job %0d non-last beat without a record", job));

    last_record = int'(entry[J_REC_START +: 24]) + int'(entry[J_REC_COUNT +: 16]);
    for (int slot = 0; slot < 2; slot++) begin
      if (beat[R_VALID0 + slot] && (slot == 0 || beat[R_VALID0])) begin
        record = beat[slot * RECORD_W +: RECORD_W];
        records_seen++;
        if (job_next[job] >= last_record) begin
          fail($sformatf("job %0d (lane %0d tag %02h) extra record %h", job, lane, tag, record));
        end else begin
          if (record != record_mem[job_next[job]]) begin
            fail($sformatf("job %0d (lane %0d tag %02h) record %0d is %h, expected %h", job, lane, tag,
                           job_next[job] - int'(entry[J_REC_START +: 24]), record, record_mem[job_next[job]]));
          end
          job_next[job]++;
        end
      end
    end

    if (beat[R_LAST]) begin
      if (job_next[job] != last_record) begin
        fail($sformatf("job %0d (lane %0d tag %02h) ended after %0d of %0d records", job, lane, tag,
                       job_next[job] - int'(entry[J_REC_START +: 24]), entry[J_REC_COUNT +: 16]));
      end
      finish_job(job);
    end
  endtask

  task automatic result_step();
    bit ready;
    int job;
    logic [BEAT_W-1:0] beat;

    for (int port = 0; port < PORTS; port++) begin
      ready = !ports_stalled[port];
      if (burst_left[port] > 0) begin
        burst_left[port]--;
        ready = 1'b0;
      end else if (meta[META_BURST_CHANCE] != 0 && (next_random(port) & 32'hFFF) < meta[META_BURST_CHANCE]) begin
        burst_left[port] = int'(next_random(port) % (meta[META_BURST_LENGTH] + 1));
      end
      if (meta[META_READY + port] < 256 && (next_random(port) & 32'hFF) >= meta[META_READY + port]) ready = 1'b0;
      res_ready[port] = ready;
      beat = res_data[port];

      if (core_in_reset) begin
        if (in_reset_window() && res_valid[port]) fail($sformatf("res%0d_valid high in core reset", port));
      end else begin
        if (prev_valid[port] && !prev_ready[port]) begin
          if (!res_valid[port]) fail($sformatf("res%0d_valid dropped before ready", port));
          else if (beat != prev_data[port]) fail($sformatf("res%0d_data changed while not ready", port));
        end

        // First beat with a record of a measured job, seen valid. The figure
        // is taken from the first such job, and every one is held to the limit.
        if (res_valid[port] && beat[R_VALID0]) begin
          job = owner[int'(beat[R_LANE +: 3])][int'(beat[R_TAG +: 8])] - 1;
          if (job >= 0 && !job_matched[job]) begin
            job_matched[job] = 1'b1;
            if (desc_mem[job][J_FIRST_MATCH]) begin
              if (match_cycles < 0) match_cycles = cycle - job_accept[job];
              if (cycle - job_accept[job] > FIRST_MATCH_LIMIT) begin
                fail($sformatf("job %0d (lane %0d tag %02h) first record after %0d cycles, limit %0d", job,
                               beat[R_LANE +: 3], beat[R_TAG +: 8], cycle - job_accept[job], FIRST_MATCH_LIMIT));
              end
            end
          end
        end

        if (res_valid[port] && ready) begin
          check_beat(port, beat);
          idle_cycles = 0;
        end
      end
      if (ports_stalled[port] || burst_left[port] > 0) idle_cycles = 0;

      prev_valid[port] = res_valid[port];
      prev_ready[port] = ready;
      prev_data[port]  = beat;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core cycle
  // ---------------------------------------------------------------------------

  initial begin
    wait (started);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      cycle++;

      control_step();

      if (core_in_reset && !core_low_seen && cycle == core_fall + 1) begin
        core_low_edge = $realtime - core_period * 0.2;
        core_low_seen = 1'b1;
      end
      if (!core_in_reset) core_low_seen = 1'b0;
      if (core_in_reset && !lost_marked && cycle >= core_fall + RESET_SETTLE) begin
        mark_lost();
        lost_marked = 1'b1;
      end
      if (in_reset_window()) begin
        if (fill_tready) fail("fill_tready high in core reset");
        if (desc_ready) fail("desc_ready high in core reset");
        idle_cycles = 0;
      end

      fill_step();
      desc_step();
      result_step();

      while (jobs_settled < desc_count && job_state[jobs_settled] inside {JOB_DONE, JOB_DROPPED, JOB_LOST,
                                                                       JOB_SKIPPED}) begin
        jobs_settled++;
      end

      // End of run and watchdogs
      idle_cycles++;
      if (fill_ptr >= fill_count && desc_ptr >= desc_count && jobs_settled >= desc_count &&
          reg_ptr >= reg_count && reg_done >= reg_count && ctl_ptr >= ctl_count && !core_in_reset) begin
        repeat (64) begin
          @(posedge core_clk);
          #(core_period * 0.2);
          cycle++;
          result_step();
        end
        finish_run();
      end
      if (cycle > longint'(meta[META_CYCLE_LIMIT])) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
        report_open();
        finish_run();
      end
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles", IDLE_LIMIT));
        report_open();
        finish_run();
      end
    end
  end

  task automatic report_open();
    int shown;
    $display("fill beats %0d of %0d, jobs %0d of %0d accepted and %0d settled, registers %0d of %0d, control %0d of %0d",
             fill_ptr, fill_count, desc_ptr, desc_count, jobs_settled, reg_done, reg_count, ctl_ptr, ctl_count);
    shown = 0;
    for (int job = 0; job < desc_count && shown < 24; job++) begin
      if (job_state[job] == JOB_OPEN) begin
        $display("open job %0d: lane %0d port %0d tag %02h, %0d of %0d records, accepted in cycle %0d", job,
                 desc_mem[job][J_DESC + D_LANE +: 3], desc_mem[job][J_DESC + D_PORT +: 2],
                 desc_mem[job][J_DESC + D_TAG +: 8], job_next[job] - int'(desc_mem[job][J_REC_START +: 24]),
                 desc_mem[job][J_REC_COUNT +: 16], job_accept[job]);
        shown++;
      end
    end
  endtask

  // ===========================================================================
  // Register clock domain
  // ===========================================================================

  task automatic ctrl_on_core_reset();
    ctrl_previous = ctrl_shadow;
    ctrl_shadow   = 8'hFF;
  endtask

  function automatic longint counter_events(input logic [15:0] addr);
    return (addr == REG_JOBS) ? jobs_seen : records_seen;
  endfunction

  task automatic complete_access();
    logic [REG_BITS-1:0] entry;
    logic [15:0] addr;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] events_after;
    logic [31:0] low;
    logic [31:0] high;

    entry        = reg_mem[reg_ptr];
    addr         = entry[G_ADDR +: 16];
    expect_value = entry[G_EXPECT +: 32];
    mask         = entry[G_MASK +: 32];

    if (entry[G_WRITE]) begin
      if (reg_rdata != '0) fail($sformatf("write to %04h acknowledged with read data %h", addr, reg_rdata));
      if (addr == REG_CTRL && core_rst_n) ctrl_shadow = entry[G_WDATA +: 8];
      if (entry[G_WINDOW_WRITE]) begin
        window_end   = counter_events(addr);
        window_value = entry[G_WDATA +: 32];
      end
    end else if (entry[G_SHADOW]) begin
      if (reg_rdata != {24'h0, ctrl_shadow} &&
          !(!core_rst_n && reg_rdata == {24'h0, ctrl_previous})) begin
        fail($sformatf("CTRL read %h, expected %h", reg_rdata, ctrl_shadow));
      end
    end else if (entry[G_WINDOW_CHECK]) begin
      events_after = 32'(counter_events(addr) - window_end);
      low  = window_value + events_after;
      high = window_value + 32'(counter_events(addr) - window_start);
      if (32'(reg_rdata - low) > 32'(high - low)) begin
        fail($sformatf("counter %04h read %h after a write of %h, expected %h to %h", addr, reg_rdata,
                       window_value, low, high));
      end
    end else if ((reg_rdata & mask) != (expect_value & mask)) begin
      fail($sformatf("register %04h read %h, expected %h (mask %h), access %0d", addr, reg_rdata, expect_value,
                     mask, reg_ptr));
    end

    reg_ptr++;
    reg_done++;
    reg_busy  = 1'b0;
    reg_since = -1;
  endtask

  task automatic reg_control_step();
    logic [CTL_BITS-1:0] entry;
    if (ctl_ptr >= ctl_count) return;
    entry = ctl_mem[ctl_ptr];
    if (int'(entry[C_KIND +: 4]) != KIND_REG_RESET) return;

    case (reg_ctl_step)
      0: begin
        if (ctl_conditions(ctl_ptr)) begin
          reg_ctl_mark = reg_cycle;
          reg_ctl_step = 1;
        end
      end
      1: begin
        if (reg_cycle - reg_ctl_mark >= longint'(entry[C_ALIGN +: 8])) begin
          reg_rst_n    = 1'b0;
          reg_in_reset = 1'b1;
          reg_fall     = reg_cycle;
          reg_ctl_mark = reg_cycle;
          reg_stretch  = real'(entry[C_STRETCH +: 16]) / 1000.0;
          if (reg_busy) begin
            // The access in flight is abandoned without acknowledge
            reg_ptr++;
            reg_done++;
            reg_busy  = 1'b0;
            reg_since = -1;
          end
          reg_req      = 1'b0;
          reg_ctl_step = 2;
          $display("reg reset asserted in reg_clk cycle %0d, core cycle %0d", reg_cycle, cycle);
        end
      end
      2: begin
        if (reg_cycle - reg_ctl_mark >= longint'(entry[C_LENGTH +: 8])) begin
          reg_rst_n    = 1'b1;
          reg_in_reset = 1'b0;
          reg_ctl_step = 0;
          ctl_ptr++;
          ctl_done++;
        end
      end
      default: reg_ctl_step = 0;
    endcase
  endtask

  function automatic bit reg_conditions(input int index);
    logic [REG_BITS-1:0] entry;
    entry = reg_mem[index];
    return int'(entry[G_PHASE +: 8]) <= core_phase &&
           fill_ptr >= int'(entry[G_WAIT_FILL +: 16]) &&
           desc_ptr >= int'(entry[G_WAIT_DESC +: 16]) &&
           jobs_settled >= int'(entry[G_WAIT_JOBS +: 16]) &&
           ctl_done >= int'(entry[G_WAIT_CTL +: 8]) &&
           (!entry[G_WAIT_BLOCKED] || desc_blocked >= 64);
  endfunction

  initial begin
    logic [REG_BITS-1:0] entry;
    wait (started);
    forever begin
      @(posedge reg_clk);
      #2.0;
      reg_cycle++;

      // Initial reset: released after five reg_clk cycles
      if (reg_in_reset && reg_cycle == 5 && reg_ctl_step == 0) begin
        reg_rst_n    = 1'b1;
        reg_in_reset = 1'b0;
      end
      reg_control_step();

      // Acknowledge checks
      if (!core_rst_n && core_low_seen && $realtime - 2.0 > core_low_edge) core_fall_edges++;
      else if (core_rst_n) core_fall_edges = 0;
      if (reg_ack) begin
        if (core_fall_edges >= ACK_CORE_EDGES) fail("reg_ack during core reset");
        if (reg_in_reset && reg_cycle >= reg_fall + ACK_REG_EDGES) fail("reg_ack during reg reset");
        if (!reg_busy && reg_cycle >= reg_fall + ACK_REG_EDGES) fail("reg_ack without a request");
        if (prev_ack) fail("reg_ack high for two cycles");
      end
      prev_ack = reg_ack;

      // Access watchdog, counted outside both resets
      if (reg_busy && !reg_ack && core_rst_n && !reg_in_reset) begin
        access_cycles++;
        if (access_cycles == ACCESS_LIMIT) begin
          fail($sformatf("register access %0d to %04h not acknowledged in %0d reg_clk cycles", reg_ptr, reg_addr,
                         ACCESS_LIMIT));
        end
      end else if (!reg_busy || !core_rst_n || reg_in_reset) begin
        access_cycles = 0;
      end

      // Register master
      if (reg_busy) begin
        if (reg_ack) complete_access();
        else reg_req = 1'b1;
      end else if (!reg_in_reset) begin
        reg_req = 1'b0;
        while (reg_ptr < reg_count && int'(reg_mem[reg_ptr][G_PHASE +: 8]) < reg_skip_phase) begin
          reg_ptr++;
          reg_done++;
          reg_since = -1;
        end
        if (reg_ptr < reg_count) begin
          entry = reg_mem[reg_ptr];
          if (reg_since < 0 && reg_conditions(reg_ptr)) reg_since = reg_cycle;
          if (reg_since >= 0 && reg_cycle - reg_since >= longint'(entry[G_DELAY +: 8])) begin
            reg_req   = 1'b1;
            reg_we    = entry[G_WRITE];
            reg_addr  = entry[G_ADDR +: 16];
            reg_wdata = entry[G_WDATA +: 32];
            reg_busy  = 1'b1;
            reg_started++;
            idle_cycles = 0;
            if (entry[G_WINDOW_WRITE]) window_start = counter_events(entry[G_ADDR +: 16]);
          end
        end
      end
    end
  end

endmodule
