// =============================================================================
// sxi_fill_dist.sv : fill port, beat decode and write credits
// =============================================================================

module sxi_fill_dist
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  open,
  input  logic                  scan_en,

  // Fill port
  input  logic [FILL_W-1:0]     fill_tdata,
  input  logic [FILL_W/8-1:0]   fill_tkeep,
  input  logic [4:0]            fill_tdest,
  input  logic [7:0]            fill_tuser,
  input  logic                  fill_tlast,
  input  logic                  fill_tvalid,
  output logic                  fill_tready,

  // Spine bus into the column 0 stage
  output logic                  spine_valid,
  output logic [2:0]            spine_lane,
  output logic [1:0]            spine_store,
  output logic [ROW_ADDR_W-1:0] spine_row,
  output logic [7:0]            spine_keep,
  output logic [FILL_W-1:0]     spine_data,

  // Write credits back from the lanes
  input  logic [LANES-1:0]      wr_credit,

  // Fill ordering events per lane
  output logic [LANES-1:0]      beat_accepted,
  output logic [LANES-1:0]      beat_done,
  output logic [LANES-1:0]      beat_sent,

  // Counter events and status
  output logic [3:0]            rows_written,
  output logic                  beat_malformed,
  output logic                  packet_open
);

  localparam int HEAD_W = 1 + 8 + 5 + FILL_W/8 + FILL_W;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  logic              head_valid;
  logic              head_ready;
  logic [HEAD_W-1:0] head_bus;

  sxi_skid #(
    .WIDTH (HEAD_W)
  ) u_port (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (fill_tvalid),
    .in_ready  (fill_tready),
    .in_data   ({fill_tlast, fill_tuser, fill_tdest, fill_tkeep, fill_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_bus)
  );

  // ---------------------------------------------------------------------------
  // Packet state at acceptance
  // ---------------------------------------------------------------------------

  // The accepted beat's lane and tlast are registered at the pin and the
  // packet's lane is resolved one cycle later. beat_accepted therefore still
  // reaches the dispatcher in the cycle after the handshake, together with a
  // descriptor accepted at the same edge.
  logic       accept_q;
  logic [2:0] accept_lane_q;
  logic       accept_last_q;
  logic       port_open;
  logic [2:0] port_lane;
  logic [2:0] accept_lane;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= fill_tvalid & fill_tready;
    end
  end

  always_ff @(posedge clk) begin
    accept_lane_q <= fill_tdest[4:2];
    accept_last_q <= fill_tlast;
  end

  assign accept_lane   = port_open ? port_lane : accept_lane_q;
  assign beat_accepted = accept_q ? (LANES'(1) << accept_lane) : '0;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_open <= 1'b0;
      port_lane <= '0;
    end else if (accept_q) begin
      port_open <= ~accept_last_q;
      port_lane <= accept_lane;
    end
  end

  assign packet_open = port_open;

  // ---------------------------------------------------------------------------
  // Keep decode
  // ---------------------------------------------------------------------------

  logic [FILL_W-1:0]   head_data;
  logic [FILL_W/8-1:0] head_keep;
  logic [4:0]          head_dest;
  logic [7:0]          head_user;
  logic                head_last;

  assign {head_last, head_user, head_dest, head_keep, head_data} = head_bus;

  // The store is not known before the packet state is applied, so both
  // layouts are decoded and the choice is made in the next stage.
  logic [7:0] entry_full;
  logic [7:0] entry_none;
  logic [1:0] half_full;
  logic [1:0] half_none;
  logic [3:0] entry_rows;
  logic [3:0] half_rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_full[k] = &head_keep[4*k +: 4];
      entry_none[k] = ~|head_keep[4*k +: 4];
    end
    for (int k = 0; k < 2; k++) begin
      half_full[k] = &head_keep[16*k +: 16];
      half_none[k] = ~|head_keep[16*k +: 16];
    end

    entry_rows = '0;
    for (int k = 0; k < 8; k++) begin
      entry_rows = entry_rows + {3'b0, entry_full[k]};
    end
    half_rows = {2'b0, half_full[0] & half_full[1], half_full[0] ^ half_full[1]};
  end

  logic       decode_valid;
  logic       decode_ready;
  logic       decode_last;
  logic [7:0] decode_user;
  logic [4:0] decode_dest;
  logic [7:0] decode_entry_full;
  logic [1:0] decode_half_full;
  logic       decode_entry_partial;
  logic       decode_half_partial;
  logic [3:0] decode_entry_rows;
  logic [3:0] decode_half_rows;
  logic       head_move;

  assign head_ready = ~decode_valid | decode_ready;
  assign head_move  = head_valid & head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (head_ready) begin
      decode_valid <= head_valid;
    end
  end

  logic              decode_clk;
  logic [FILL_W-1:0] decode_data;

  sxi_clkgate u_decode_gate (
    .clk_in  (clk),
    .enable  (head_move | ~rst_n),
    .scan_en (scan_en),
    .clk_out (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_last          <= head_last;
    decode_user          <= head_user;
    decode_dest          <= head_dest;
    decode_entry_full    <= entry_full;
    decode_half_full     <= half_full;
    decode_entry_partial <= |(~entry_full & ~entry_none);
    decode_half_partial  <= |(~half_full & ~half_none);
    decode_entry_rows    <= entry_rows;
    decode_half_rows     <= half_rows;
    decode_data          <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  // Row addresses run to 256 so that a packet that has filled row 255 is
  // still caught by the next beat that carries a row.
  logic       packet_started;
  logic [4:0] packet_dest;
  logic [8:0] packet_row;

  logic [4:0] beat_dest;
  logic [8:0] beat_row;
  logic [7:0] beat_mask;
  logic [3:0] beat_rows;
  logic       beat_partial;
  logic [8:0] beat_end;
  logic       beat_bad;

  assign beat_dest    = packet_started ? packet_dest : decode_dest;
  assign beat_row     = packet_started ? packet_row  : {1'b0, decode_user};
  assign beat_mask    = beat_dest[1] ? {6'b0, decode_half_full} : decode_entry_full;
  assign beat_rows    = beat_dest[1] ? decode_half_rows : decode_entry_rows;
  assign beat_partial = beat_dest[1] ? decode_half_partial : decode_entry_partial;
  assign beat_end     = beat_row + {5'b0, beat_rows};
  assign beat_bad     = beat_partial | (beat_end > 9'd256);

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic                  issue_valid;
  logic                  issue_bad;
  logic                  issue_empty;
  logic [2:0]            issue_lane;
  logic [1:0]            issue_store;
  logic [ROW_ADDR_W-1:0] issue_row;
  logic [7:0]            issue_mask;
  logic [3:0]            issue_rows;
  logic [FILL_W-1:0]     issue_data;

  logic [1:0]            credit [LANES];
  logic [LANES-1:0]      credit_ok;
  logic                  issue_drop;
  logic                  issue_go;
  logic                  issue_send;
  logic                  move;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = |credit[l];
    end
  end

  // Malformed and empty beats leave without a credit
  assign issue_drop = issue_bad | issue_empty;
  assign issue_go   = issue_valid & (issue_drop | credit_ok[issue_lane]);
  assign issue_send = issue_go & ~issue_drop;
  assign decode_ready = ~issue_valid | issue_go;
  assign move         = decode_valid & decode_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_started <= 1'b0;
      packet_dest    <= '0;
      packet_row     <= '0;
      issue_valid    <= 1'b0;
      issue_bad      <= 1'b0;
      issue_empty    <= 1'b0;
      issue_lane     <= '0;
      issue_store    <= '0;
      issue_row      <= '0;
      issue_mask     <= '0;
      issue_rows     <= '0;
    end else begin
      if (move) begin
        packet_started <= ~decode_last;
        packet_dest    <= beat_dest;
        packet_row     <= beat_bad ? beat_row : beat_end;
      end

      if (decode_ready) begin
        issue_valid <= decode_valid;
      end
      if (move) begin
        issue_bad   <= beat_bad;
        issue_empty <= ~beat_bad & (beat_rows == 4'd0);
        issue_lane  <= beat_dest[4:2];
        issue_store <= beat_dest[1:0];
        issue_row   <= beat_row[ROW_ADDR_W-1:0];
        issue_mask  <= beat_mask;
        issue_rows  <= beat_rows;
      end
    end
  end

  logic issue_clk;

  sxi_clkgate u_issue_gate (
    .clk_in  (clk),
    .enable  (move | ~rst_n),
    .scan_en (scan_en),
    .clk_out (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= decode_data;
  end

  // ---------------------------------------------------------------------------
  // Write credits, WR_DEPTH per lane
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        credit[l] <= 2'(WR_DEPTH);
      end else begin
        credit[l] <= credit[l] - 2'(issue_send && issue_lane == 3'(l)) + 2'(wr_credit[l]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign spine_valid = issue_send;
  assign spine_lane  = issue_lane;
  assign spine_store = issue_store;
  assign spine_row   = issue_row;
  assign spine_keep  = issue_mask;
  assign spine_data  = issue_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_done[l] = issue_go & (issue_lane == 3'(l));
      beat_sent[l] = issue_send & (issue_lane == 3'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written   <= '0;
      beat_malformed <= 1'b0;
    end else begin
      rows_written   <= issue_send ? issue_rows : '0;
      beat_malformed <= issue_go & issue_bad;
    end
  end

endmodule
