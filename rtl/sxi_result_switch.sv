// =============================================================================
// sxi_result_switch.sv : column links to the four result ports
// =============================================================================

module sxi_result_switch
  import sxi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // Column links, from the grant next to the lanes
  input  logic [COLUMNS-1:0]               link_valid,
  input  logic [COLUMNS-1:0]               link_south,
  input  logic [COLUMNS-1:0][1:0]          link_port,
  input  logic [COLUMNS-1:0][R_LANE-1:0]   link_data,

  // Result credits per lane and port
  output logic [LANES-1:0][PORTS-1:0]      lane_credit,

  // Result ports
  output logic [PORTS-1:0][BEAT_W-1:0]     res_data,
  output logic [PORTS-1:0]                 res_valid,
  input  logic [PORTS-1:0]                 res_ready,

  // Counter events
  output logic [2:0]                       jobs_done,
  output logic [3:0]                       records_done
);

  // Beats are held without the lane field, which is rebuilt from the column
  // and the south bit.
  localparam int BUFFER_W = R_LANE + 1;
  localparam int PORT_W   = R_LANE + 3;

  // ---------------------------------------------------------------------------
  // Merge registers, one per column
  // ---------------------------------------------------------------------------

  // The port is decoded before the register so that every request of the
  // switch cycle comes straight from a flop.
  logic [COLUMNS-1:0][PORTS-1:0]    link_hit;
  logic [COLUMNS-1:0][BUFFER_W-1:0] link_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_hit <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          link_hit[c][p] <= link_valid[c] & (link_port[c] == 2'(p));
        end
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_link
    logic                link_clk;
    logic [BUFFER_W-1:0] beat;

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  (link_valid[c] | ~rst_n),
      .scan_en (scan_en),
      .clk_out (link_clk)
    );

    always_ff @(posedge link_clk) begin
      beat <= {link_south[c], link_data[c]};
    end

    assign link_beat[c] = beat;
  end

  // ---------------------------------------------------------------------------
  // Buffers per column and port, 2 * RES_CREDITS deep
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0][PORTS-1:0]               buffer_push;
  logic [COLUMNS-1:0][PORTS-1:0]               buffer_pop;
  logic [COLUMNS-1:0][PORTS-1:0]               buffer_valid;
  logic [COLUMNS-1:0][PORTS-1:0][BUFFER_W-1:0] buffer_head;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      sxi_top_beat_buffer #(
        .WIDTH (BUFFER_W),
        .DEPTH (2 * RES_CREDITS)
      ) u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (buffer_push[c][p]),
        .push_data  (link_beat[c]),
        .pop        (buffer_pop[c][p]),
        .head_valid (buffer_valid[c][p]),
        .head_data  (buffer_head[c][p])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Port arbitration, round-robin over the columns
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][COLUMNS-1:0]               request;
  logic [PORTS-1:0][COLUMNS-1:0][BUFFER_W-1:0] offer;
  logic [PORTS-1:0][COLUMNS-1:0]               pick;
  logic [PORTS-1:0][COLUMNS-1:0]               grant;
  logic [PORTS-1:0][1:0]                       last;
  logic [PORTS-1:0]                            port_valid;
  logic [PORTS-1:0]                            port_ready;
  logic [PORTS-1:0][PORT_W-1:0]                port_data;
  logic [1:0]                                  column;
  logic                                        found;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      // Candidates, the merge register bypasses an empty buffer
      for (int c = 0; c < COLUMNS; c++) begin
        request[p][c] = buffer_valid[c][p] | link_hit[c][p];
        offer[p][c]   = buffer_valid[c][p] ? buffer_head[c][p] : link_beat[c];
      end

      // First request after the last grant
      pick[p] = '0;
      found   = 1'b0;
      for (int step = 1; step <= COLUMNS; step++) begin
        column = last[p] + 2'(step);
        if (request[p][column] && !found) begin
          pick[p][column] = 1'b1;
          found           = 1'b1;
        end
      end
      grant[p] = pick[p] & {COLUMNS{port_ready[p]}};

      // Selected beat with its lane field
      port_valid[p] = |request[p];
      port_data[p]  = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        port_data[p] = port_data[p]
                     | ({offer[p][c][R_LANE], 2'(c), offer[p][c][R_LANE-1:0]} & {PORT_W{pick[p][c]}});
      end
    end

    for (int c = 0; c < COLUMNS; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        buffer_pop[c][p]  = grant[p][c] & buffer_valid[c][p];
        buffer_push[c][p] = link_hit[c][p] & ~(grant[p][c] & ~buffer_valid[c][p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        last[p] <= 2'(COLUMNS - 1);
      end else begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (grant[p][c]) begin
            last[p] <= 2'(c);
          end
        end
      end
    end
  end

  // Credit back to the lane whose beat left its buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PORTS; p++) begin
          lane_credit[l][p] <= grant[p][l % COLUMNS]
                             & (offer[p][l % COLUMNS][R_LANE] == (l >= COLUMNS));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_result
    logic [PORT_W-1:0] out_beat;

    sxi_skid #(
      .WIDTH (PORT_W)
    ) u_port (
      .clk       (clk),
      .rst_n     (port_rst_n),
      .scan_en   (scan_en),
      .open      (1'b1),
      .in_valid  (port_valid[p]),
      .in_ready  (port_ready[p]),
      .in_data   (port_data[p]),
      .out_valid (res_valid[p]),
      .out_ready (res_ready[p]),
      .out_data  (out_beat)
    );

    assign res_data[p] = {{(BEAT_W - PORT_W){1'b0}}, out_beat};
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] took_last;
  logic [PORTS-1:0] took_record0;
  logic [PORTS-1:0] took_record1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took_last    <= '0;
      took_record0 <= '0;
      took_record1 <= '0;
      jobs_done    <= '0;
      records_done <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        took_last[p]    <= res_valid[p] & res_ready[p] & res_data[p][R_LAST];
        took_record0[p] <= res_valid[p] & res_ready[p] & res_data[p][R_VALID0];
        took_record1[p] <= res_valid[p] & res_ready[p] & res_data[p][R_VALID1];
      end
      jobs_done    <= 3'(took_last[0]) + 3'(took_last[1]) + 3'(took_last[2]) + 3'(took_last[3]);
      records_done <= 4'(took_record0[0]) + 4'(took_record0[1]) + 4'(took_record0[2])
                    + 4'(took_record0[3]) + 4'(took_record1[0]) + 4'(took_record1[1])
                    + 4'(took_record1[2]) + 4'(took_record1[3]);
    end
  end

endmodule
