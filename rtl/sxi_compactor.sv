// =============================================================================
// sxi_compactor.sv : result beat packing, port credits, output register
// =============================================================================

module sxi_compactor
  import sxi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        lane,

  // Two head entries of each slot record stream
  input  logic [1:0]        head_valid [2],
  input  logic [1:0]        head_record_valid [2],
  input  logic [1:0]        head_last [2],
  input  logic [7:0]        head_tag [2],
  input  record_t           head_record [2][2],
  output logic [1:0]        head_pop [2],

  // Registered head port of each slot and its next value
  input  logic [1:0]        head_port [2],
  input  logic [1:0]        head_port_next [2],

  // Result beats
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_port,
  output logic [BEAT_W-1:0] out_data,
  input  logic [PORTS-1:0]  out_credit,

  // Last beat of a job loaded, per slot
  output logic [1:0]        job_done
);

  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);

  logic [CREDIT_W-1:0] credit [PORTS];
  logic [CREDIT_W-1:0] credit_next [PORTS];
  logic [PORTS-1:0]    taken;
  logic [1:0]          credit_ready;
  logic [1:0]          eligible;
  logic [1:0]          two_records;
  logic                free;
  logic                load;
  logic                grant;
  logic                turn;

  logic [1:0]          slot_valid [2];
  logic [1:0]          slot_last;
  record_t             slot_record [2][2];

  logic                beat_clock;
  logic [1:0]          port_q;
  logic [7:0]          tag_q;
  logic                last_q;
  logic [1:0]          valid_q;
  record_t             record_q [2];

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  // The grant sees flops only: the head port and its credit test are kept in
  // registers, and head_valid comes from registered FIFO and match state.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      eligible[s] = head_valid[s][0] & credit_ready[s];
    end
  end

  // Round robin between slots whose port has a credit
  assign free  = ~out_valid | out_ready;
  assign load  = free & (|eligible);
  assign grant = eligible[turn] ? turn : ~turn;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_pop[s] = '0;
      job_done[s] = 1'b0;
      if (load && grant == s[0]) begin
        head_pop[s] = two_records[s] ? 2'd2 : 2'd1;
        job_done[s] = slot_last[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat of each slot
  // ---------------------------------------------------------------------------

  // Both candidates are complete before the grant, which then drives a single
  // 2:1 select into the output register.
  // A record that does not end its job takes the next entry along with it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      two_records[s]   = head_valid[s][0] & ~head_last[s][0] & head_valid[s][1];
      slot_valid[s][0] = head_record_valid[s][0];
      slot_valid[s][1] = two_records[s] & head_record_valid[s][1];
      slot_last[s]     = two_records[s] ? head_last[s][1] : head_last[s][0];
      for (int k = 0; k < 2; k++) begin
        slot_record[s][k] = slot_valid[s][k] ? head_record[s][k] : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      turn      <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_ready);
      if (load) begin
        turn <= ~grant;
      end
    end
  end

  sxi_clkgate u_beat_gate (
    .clk_in  (clk),
    .enable  (load | ~rst_n),
    .scan_en (scan_en),
    .clk_out (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    port_q   <= head_port[grant];
    tag_q    <= head_tag[grant];
    last_q   <= slot_last[grant];
    valid_q  <= slot_valid[grant];
    record_q <= slot_record[grant];
  end

  assign out_port = port_q;

  always_comb begin
    out_data                     = '0;
    out_data[R_REC0 +: RECORD_W] = record_q[0];
    out_data[R_REC1 +: RECORD_W] = record_q[1];
    out_data[R_TAG +: 8]         = tag_q;
    out_data[R_VALID0]           = valid_q[0];
    out_data[R_VALID1]           = valid_q[1];
    out_data[R_LAST]             = last_q;
    out_data[R_LANE +: 3]        = lane;
  end

  // ---------------------------------------------------------------------------
  // Port credits
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      taken[p]       = load & (head_port[grant] == p[1:0]);
      credit_next[p] = credit[p] + CREDIT_W'(out_credit[p]) - CREDIT_W'(taken[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit       <= '{default: CREDIT_W'(RES_CREDITS)};
      credit_ready <= '1;
    end else begin
      credit <= credit_next;
      for (int s = 0; s < 2; s++) begin
        credit_ready[s] <= credit_next[head_port_next[s]] != '0;
      end
    end
  end

endmodule
