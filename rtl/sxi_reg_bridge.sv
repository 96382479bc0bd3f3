// =============================================================================
// sxi_reg_bridge.sv : reg_clk register port to core_clk access
// =============================================================================

module sxi_reg_bridge (
  input  logic        test_mode,
  input  logic        scan_en,

  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_n_pin_q,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Toggles crossing between the domains
  logic request_toggle;
  logic ack_toggle;

  // ---------------------------------------------------------------------------
  // reg_clk side
  // ---------------------------------------------------------------------------

  // reg_rst_q both clears the request toggle and sends the reg reset to the
  // core side, so the core side never sees the cleared toggle before the reset.
  logic        reg_rst_q;
  logic        ack_seen;
  logic        core_rst_seen_n;
  logic        core_up;
  logic        busy;
  logic        settled;
  logic        capture;
  logic        complete;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst_n;
  end

  sxi_sync #(
    .STAGES    (3),
    .RESET_VAL (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_q),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  sxi_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b0)
  ) u_core_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_q),
    .d     (core_rst_n_pin_q),
    .q     (core_rst_seen_n)
  );

  // Scan controls the other domain's reset directly in test mode
  assign core_up = test_mode ? core_rst_n_pin_q : core_rst_seen_n;

  // The toggles agree when no transfer is open. A new request also waits for
  // them to agree, so a toggle still settling after a reset is never taken
  // as an acknowledge.
  assign settled  = (ack_seen == request_toggle);
  assign capture  = reg_req & ~busy & ~reg_ack & settled & core_up;
  assign complete = busy & settled & core_up;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_q || !core_up) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
    end else if (capture) begin
      request_toggle <= ~request_toggle;
      busy           <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // The port output takes the reset pin directly so that it drops at once
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete & reg_rst_q;
    end
  end

  // Read data is stable from the access until the next request
  always_ff @(posedge reg_clk) begin
    reg_rdata <= (complete & ~hold_write) ? access_rdata : 32'd0;
  end

  // Holding registers
  logic hold_clk;

  sxi_clkgate u_hold_gate (
    .clk_in  (reg_clk),
    .enable  (capture | ~reg_rst_q),
    .scan_en (scan_en),
    .clk_out (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_we;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic reg_rst_seen_n;
  logic reg_up;
  logic armed;
  logic pending;
  logic take;
  logic prepare;

  sxi_sync #(
    .STAGES    (3),
    .RESET_VAL (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sxi_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b0)
  ) u_reg_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_rst_q),
    .q     (reg_rst_seen_n)
  );

  assign reg_up = test_mode ? reg_rst_q : reg_rst_seen_n;

  // After either reset the core side waits until the request toggle reads as
  // served (armed). At the shortest core reset the reg side may clear a stale
  // toggle only a few ns before the core side leaves reset, and this keeps
  // that toggle from being replayed whatever the margin.
  assign pending = (request_seen != ack_toggle);
  assign take    = armed & pending & ~prepare & ~access;

  // The access follows one cycle after the copy, for the register decode
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reg_up) begin
      ack_toggle <= 1'b0;
      armed      <= 1'b0;
      prepare    <= 1'b0;
      access     <= 1'b0;
    end else begin
      armed   <= armed | ~pending;
      prepare <= take;
      access  <= prepare;
      if (access) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Request copied into the core domain, qualified by the synchronized toggle
  logic copy_clk;

  sxi_clkgate u_copy_gate (
    .clk_in  (core_clk),
    .enable  (take | ~core_rst_n),
    .scan_en (scan_en),
    .clk_out (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

endmodule
