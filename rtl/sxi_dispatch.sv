// =============================================================================
// sxi_dispatch.sv : descriptor port, fill ordering and job credits
// =============================================================================

module sxi_dispatch
  import sxi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               open,
  input  logic               scan_en,

  // Descriptor port
  input  logic [DESC_W-1:0]  desc_data,
  input  logic               desc_valid,
  output logic               desc_ready,

  // Lane enables from CTRL
  input  logic [LANES-1:0]   lane_enable,

  // Fill ordering events from the distributor
  input  logic [LANES-1:0]   beat_accepted,
  input  logic [LANES-1:0]   beat_done,
  input  logic [LANES-1:0]   beat_sent,
  input  logic [LANES-1:0]   wr_credit,

  // Jobs to the lanes
  output logic [LANES-1:0]   job_valid,
  output logic [JOB_W-1:0]   job_data,
  input  logic [LANES-1:0]   job_credit,

  // Counter events and status
  output logic               desc_dropped,
  output logic               desc_malformed,
  output logic               desc_disabled,
  output logic               holding
);

  // ---------------------------------------------------------------------------
  // Fill beats per lane
  // ---------------------------------------------------------------------------

  // Beats accepted at the fill port and still ahead of the issue register
  // (queued), and beats sent whose write credit has not returned (writing).
  logic [2:0]       queued       [LANES];
  logic [1:0]       writing      [LANES];
  logic [2:0]       queued_next  [LANES];
  logic [1:0]       writing_next [LANES];
  logic [LANES-1:0] lane_idle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queued_next[l]  = queued[l] + 3'(beat_accepted[l]) - 3'(beat_done[l]);
      writing_next[l] = writing[l] + 2'(beat_sent[l]) - 2'(wr_credit[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        queued[l]    <= '0;
        writing[l]   <= '0;
        lane_idle[l] <= 1'b1;
      end else begin
        queued[l]    <= queued_next[l];
        writing[l]   <= writing_next[l];
        lane_idle[l] <= (queued_next[l] == 3'd0) && (writing_next[l] == 2'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor entries: 0 is the dispatcher register, 1 the skid entry
  // ---------------------------------------------------------------------------

  // Both entries hold the descriptor as it came from the pin. The checks of
  // the head are made from the dispatcher register in the cycle it is sent.
  logic                          entry_valid   [2];
  logic [DESC_W-1:0]             entry_desc    [2];
  logic                          entry_fresh   [2];
  logic [2:0]                    entry_queued  [2];
  logic [1:0]                    entry_writing [2];
  logic                          entry_clear   [2];

  // A descriptor waits for the beats of its lane that were accepted up to its
  // own acceptance cycle. In its first cycle in an entry the counts are taken
  // from the lane, later they run down on that lane's events. Beats leave the
  // distributor in order and credits return in order, so the first events of
  // the lane always belong to the beats counted.
  logic [2:0] lane_index        [2];
  logic [2:0] wait_queued       [2];
  logic [1:0] wait_writing      [2];
  logic [2:0] wait_queued_next  [2];
  logic [1:0] wait_writing_next [2];
  logic       wait_clear_next   [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      lane_index[e] = entry_desc[e][D_LANE +: 3];

      if (entry_fresh[e]) begin
        wait_queued[e]  = queued[lane_index[e]] + 3'(beat_accepted[lane_index[e]]);
        wait_writing[e] = writing[lane_index[e]];
      end else begin
        wait_queued[e]  = entry_queued[e];
        wait_writing[e] = entry_writing[e];
      end

      wait_queued_next[e]  = wait_queued[e];
      wait_writing_next[e] = wait_writing[e];
      if (wait_queued[e] != 3'd0) begin
        wait_queued_next[e]  = wait_queued[e] - 3'(beat_done[lane_index[e]]);
        wait_writing_next[e] = wait_writing[e] + 2'(beat_sent[lane_index[e]]);
      end
      if (wait_writing[e] != 2'd0) begin
        wait_writing_next[e] = wait_writing_next[e] - 2'(wr_credit[lane_index[e]]);
      end
      wait_clear_next[e] = (wait_queued_next[e] == 3'd0) && (wait_writing_next[e] == 2'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Head decision
  // ---------------------------------------------------------------------------

  logic [7:0]       a_first;
  logic [8:0]       a_count;
  logic [7:0]       b_first;
  logic [8:0]       b_count;
  logic             head_bad;
  logic [LANES-1:0] head_lane;

  assign a_first = entry_desc[0][D_A_FIRST +: 8];
  assign a_count = entry_desc[0][D_A_COUNT +: 9];
  assign b_first = entry_desc[0][D_B_FIRST +: 8];
  assign b_count = entry_desc[0][D_B_COUNT +: 9];

  assign head_bad  = (|entry_desc[0][DESC_W-1:D_RSVD])
                   | ({2'b0, a_first} + {1'b0, a_count} > 10'd256)
                   | ({2'b0, b_first} + {1'b0, b_count} > 10'd256);
  assign head_lane = LANES'(1) << entry_desc[0][D_LANE +: 3];

  logic [LANES-1:0] enable_q;
  logic [2:0]       job_slots [LANES];
  logic [LANES-1:0] slot_free;
  logic [LANES-1:0] fill_clear;
  logic             head_drop;
  logic             head_send;
  logic             head_consume;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fill_clear[l] = entry_fresh[0] ? (lane_idle[l] & ~beat_accepted[l]) : entry_clear[0];
      job_valid[l]  = entry_valid[0] & ~head_bad & head_lane[l]
                    & enable_q[l] & slot_free[l] & fill_clear[l];
    end
  end

  assign head_send    = |job_valid;
  assign head_drop    = entry_valid[0] & (head_bad | ~|(head_lane & enable_q));
  assign head_consume = head_send | head_drop;

  assign job_data = entry_desc[0][D_PORT +: JOB_W];
  assign holding  = entry_valid[0];

  // Job credits, JOB_DEPTH per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        job_slots[l] <= 3'(JOB_DEPTH);
        slot_free[l] <= 1'b1;
      end else begin
        job_slots[l] <= job_slots[l] - 3'(job_valid[l]) + 3'(job_credit[l]);
        slot_free[l] <= (job_slots[l] - 3'(job_valid[l]) + 3'(job_credit[l])) != 3'd0;
      end
    end
  end

  // A malformed descriptor for a disabled lane counts as malformed only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= '1;
      desc_dropped   <= 1'b0;
      desc_malformed <= 1'b0;
      desc_disabled  <= 1'b0;
    end else begin
      enable_q       <= lane_enable;
      desc_dropped   <= head_drop;
      desc_malformed <= head_drop & head_bad;
      desc_disabled  <= head_drop & ~head_bad;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry movement, as in sxi_skid
  // ---------------------------------------------------------------------------

  logic in_fire;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign in_fire   = desc_valid & desc_ready;
  assign main_free = ~entry_valid[0] | head_consume;
  assign main_load = main_free & (entry_valid[1] | in_fire);
  assign skid_load = in_fire & ~main_free;

  assign main_valid_next = main_free ? (entry_valid[1] | in_fire) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (entry_valid[1] | in_fire);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      desc_ready     <= 1'b0;
    end else begin
      entry_valid[0] <= main_valid_next;
      entry_valid[1] <= skid_valid_next;
      desc_ready     <= open & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_fresh[e]   <= 1'b0;
        entry_queued[e]  <= '0;
        entry_writing[e] <= '0;
        entry_clear[e]   <= 1'b0;
      end
    end else begin
      if (main_load && entry_valid[1]) begin
        entry_fresh[0]   <= 1'b0;
        entry_queued[0]  <= wait_queued_next[1];
        entry_writing[0] <= wait_writing_next[1];
        entry_clear[0]   <= wait_clear_next[1];
      end else if (main_load) begin
        entry_fresh[0]   <= 1'b1;
      end else begin
        entry_fresh[0]   <= 1'b0;
        entry_queued[0]  <= wait_queued_next[0];
        entry_writing[0] <= wait_writing_next[0];
        entry_clear[0]   <= wait_clear_next[0];
      end

      if (skid_load) begin
        entry_fresh[1]   <= 1'b1;
      end else begin
        entry_fresh[1]   <= 1'b0;
        entry_queued[1]  <= wait_queued_next[1];
        entry_writing[1] <= wait_writing_next[1];
        entry_clear[1]   <= wait_clear_next[1];
      end
    end
  end

  // Descriptor banks
  logic              main_clk;
  logic              skid_clk;
  logic [DESC_W-1:0] main_desc;
  logic [DESC_W-1:0] skid_desc;

  sxi_clkgate u_main_gate (
    .clk_in  (clk),
    .enable  (main_load | ~rst_n),
    .scan_en (scan_en),
    .clk_out (main_clk)
  );

  sxi_clkgate u_skid_gate (
    .clk_in  (clk),
    .enable  (skid_load | ~rst_n),
    .scan_en (scan_en),
    .clk_out (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_desc <= entry_valid[1] ? skid_desc : desc_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_desc <= desc_data;
  end

  assign entry_desc[0] = main_desc;
  assign entry_desc[1] = skid_desc;

endmodule
