// =============================================================================
// sxi_regs.sv : control, status, error and counter registers
// =============================================================================

module sxi_regs
  import sxi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // One-cycle access from the register bridge
  input  logic             access,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  // Counter and error events
  input  logic [2:0]       jobs_done,
  input  logic [3:0]       records_done,
  input  logic [3:0]       rows_written,
  input  logic             desc_dropped,
  input  logic             desc_malformed,
  input  logic             desc_disabled,
  input  logic             beat_malformed,

  // Status
  input  logic [LANES-1:0] lane_busy,
  input  logic             holding,
  input  logic             packet_open,

  output logic [LANES-1:0] lane_enable
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // The bridge holds the address from the cycle before access, so the decode
  // is registered there and the access cycle starts from flops.
  localparam int SEL_ID        = 0;
  localparam int SEL_PARAM     = 1;
  localparam int SEL_CTRL      = 2;
  localparam int SEL_STATUS    = 3;
  localparam int SEL_ERROR     = 4;
  localparam int SEL_JOBS      = 5;
  localparam int SEL_RECORDS   = 6;
  localparam int SEL_FILL_ROWS = 7;
  localparam int SEL_DROPPED   = 8;

  logic [8:0] select;
  logic       write_ctrl;
  logic       write_error;
  logic [3:0] write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select[SEL_ID]        <= (access_addr == REG_ID);
      select[SEL_PARAM]     <= (access_addr == REG_PARAM);
      select[SEL_CTRL]      <= (access_addr == REG_CTRL);
      select[SEL_STATUS]    <= (access_addr == REG_STATUS);
      select[SEL_ERROR]     <= (access_addr == REG_ERROR);
      select[SEL_JOBS]      <= (access_addr == REG_JOBS);
      select[SEL_RECORDS]   <= (access_addr == REG_RECORDS);
      select[SEL_FILL_ROWS] <= (access_addr == REG_FILL_ROWS);
      select[SEL_DROPPED]   <= (access_addr == REG_DROPPED);
    end
  end

  assign write_ctrl     = access & access_write & select[SEL_CTRL];
  assign write_error    = access & access_write & select[SEL_ERROR];
  assign write_count[0] = access & access_write & select[SEL_JOBS];
  assign write_count[1] = access & access_write & select[SEL_RECORDS];
  assign write_count[2] = access & access_write & select[SEL_FILL_ROWS];
  assign write_count[3] = access & access_write & select[SEL_DROPPED];

  // ---------------------------------------------------------------------------
  // CTRL, STATUS, ERROR
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] busy_q;
  logic             holding_q;
  logic             packet_open_q;
  logic [2:0]       error;
  logic [2:0]       error_set;
  logic [2:0]       error_clear;

  // A flag set in the same cycle as its clear stays set
  assign error_set   = {beat_malformed, desc_disabled, desc_malformed};
  assign error_clear = write_error ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable   <= '1;
      error         <= '0;
      busy_q        <= '0;
      holding_q     <= 1'b0;
      packet_open_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        lane_enable <= access_wdata[LANES-1:0];
      end
      error         <= (error & ~error_clear) | error_set;
      busy_q        <= lane_busy;
      holding_q     <= holding;
      packet_open_q <= packet_open;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters: JOBS, RECORDS, FILL_ROWS, DROPPED
  // ---------------------------------------------------------------------------

  // Each counter is split at bit LOW_W. The low part adds the events and its
  // carry is registered, and the high part then only selects its own value
  // plus one, which is kept ready in high_inc. A read folds a pending carry
  // in with one mux.
  localparam int LOW_W = 12;

  logic [31:0]     count [4];
  logic [3:0]      count_event [4];
  logic [31:LOW_W] wdata_high_inc;

  assign count_event[0] = {1'b0, jobs_done};
  assign count_event[1] = records_done;
  assign count_event[2] = rows_written;
  assign count_event[3] = {3'b0, desc_dropped};

  // The bridge copies access_wdata a cycle ahead of the access, so the
  // incremented upper part is ready for a write
  always_ff @(posedge clk) begin
    wdata_high_inc <= access_wdata[31:LOW_W] + 1'b1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_count
    logic              count_clk;
    logic [4:0]        pending;
    logic [LOW_W-1:0]  low;
    logic [LOW_W:0]    low_sum;
    logic              carry;
    logic [31:LOW_W]   high;
    logic [31:LOW_W]   high_inc;

    // Events wait one cycle here, so the wires from both ends of the spine
    // get a cycle of their own. A write keeps them for the written value.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (write_count[i]) begin
        pending <= pending + {1'b0, count_event[i]};
      end else begin
        pending <= {1'b0, count_event[i]};
      end
    end

    sxi_clkgate u_gate (
      .clk_in  (clk),
      .enable  (write_count[i] | (|pending) | carry | ~rst_n),
      .scan_en (scan_en),
      .clk_out (count_clk)
    );

    assign low_sum = {1'b0, low} + (LOW_W+1)'(pending);

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        low      <= '0;
        carry    <= 1'b0;
        high     <= '0;
        high_inc <= (32-LOW_W)'(1);
      end else if (write_count[i]) begin
        low      <= access_wdata[LOW_W-1:0];
        carry    <= 1'b0;
        high     <= access_wdata[31:LOW_W];
        high_inc <= wdata_high_inc;
      end else begin
        low   <= low_sum[LOW_W-1:0];
        carry <= low_sum[LOW_W];
        if (carry) begin
          high     <= high_inc;
          high_inc <= high_inc + 1'b1;
        end
      end
    end

    assign count[i] = {carry ? high_inc : high, low};
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select[SEL_ID])        read_value = read_value | ID_VALUE;
    if (select[SEL_PARAM])     read_value = read_value | {8'd0, 8'(PORTS), 8'(LANES), 8'(CMP_WIDTH)};
    if (select[SEL_CTRL])      read_value = read_value | {24'd0, lane_enable};
    if (select[SEL_STATUS])    read_value = read_value | {22'd0, packet_open_q, holding_q, busy_q};
    if (select[SEL_ERROR])     read_value = read_value | {29'd0, error};
    if (select[SEL_JOBS])      read_value = read_value | count[0];
    if (select[SEL_RECORDS])   read_value = read_value | count[1];
    if (select[SEL_FILL_ROWS]) read_value = read_value | count[2];
    if (select[SEL_DROPPED])   read_value = read_value | count[3];
  end

  // The read data has no reset and its gate is not forced on in reset. It
  // must hold across a core reset until the reg_clk side has taken it.
  logic read_clk;

  sxi_clkgate u_read_gate (
    .clk_in  (clk),
    .enable  (access),
    .scan_en (scan_en),
    .clk_out (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

endmodule
