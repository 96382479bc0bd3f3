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
  input  logic [1:0]        head_port [2],
  input  record_t           head_record [2][2],
  output logic [1:0]        head_pop [2],

  // Result beats
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_port,
  output logic [BEAT_W-1:0] out_data,
  input  logic [PORTS-1:0]  out_credit
);

  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);

  logic [CREDIT_W-1:0] credit [PORTS];
  logic [1:0]          eligible;
  logic [1:0]          two_records;
  logic                free;
  logic                load;
  logic                grant;
  logic                turn;

  logic [1:0]          beat_port;
  logic [7:0]          beat_tag;
  logic                beat_last;
  logic [1:0]          beat_valid;
  record_t             beat_record [2];

  logic                beat_clock;
  logic [1:0]          port_q;
  logic [7:0]          tag_q;
  logic                last_q;
  logic [1:0]          valid_q;
  record_t             record_q [2];

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  // A record that does not end its job takes the next entry along with it
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      two_records[s] = head_valid[s][0] & ~head_last[s][0] & head_valid[s][1];
      eligible[s]    = head_valid[s][0] & (credit[head_port[s]] != '0);
    end
  end

  // Round robin between slots whose port has a credit
  assign free  = ~out_valid | out_ready;
  assign load  = free & (|eligible);
  assign grant = eligible[turn] ? turn : ~turn;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_pop[s] = '0;
      if (load && grant == s[0]) begin
        head_pop[s] = two_records[s] ? 2'd2 : 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat
  // ---------------------------------------------------------------------------

  always_comb begin
    beat_port     = head_port[grant];
    beat_tag      = head_tag[grant];
    beat_valid[0] = head_record_valid[grant][0];
    beat_valid[1] = two_records[grant] & head_record_valid[grant][1];
    beat_last     = two_records[grant] ? head_last[grant][1] : head_last[grant][0];
    for (int k = 0; k < 2; k++) begin
      beat_record[k] = beat_valid[k] ? head_record[grant][k] : '0;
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
    port_q   <= beat_port;
    tag_q    <= beat_tag;
    last_q   <= beat_last;
    valid_q  <= beat_valid;
    record_q <= beat_record;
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

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_W'(RES_CREDITS);
      end else begin
        credit[p] <= credit[p]
                   + CREDIT_W'(out_credit[p])
                   - CREDIT_W'(load && beat_port == p[1:0]);
      end
    end
  end

endmodule
