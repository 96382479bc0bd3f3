// =============================================================================
// sxi_lane.sv : lane partition, two-level intersection
// =============================================================================

module sxi_lane
  import sxi_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // Configuration
  input  logic [2:0]             cfg_lane,

  // Jobs from the dispatcher
  input  logic                   job_valid,
  input  logic [JOB_W-1:0]       job_data,
  output logic                   job_credit,

  // Fill writes from the distributor
  input  logic                   wr_valid,
  input  logic [1:0]             wr_store,
  input  logic [ROW_ADDR_W-1:0]  wr_row,
  input  logic [7:0]             wr_keep,
  input  logic [FILL_W-1:0]      wr_data,
  output logic                   wr_credit,

  // Result beats to the column merge
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [1:0]             out_port,
  output logic [BEAT_W-1:0]      out_data,
  input  logic [PORTS-1:0]       out_credit,

  // Events
  output logic                   evt_busy
);

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  logic             job_head_valid;
  logic [JOB_W-1:0] job_head;
  logic             job_take;

  sxi_job_queue u_job_queue (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (job_valid),
    .push_data  (job_data),
    .head_valid (job_head_valid),
    .head_data  (job_head),
    .pop        (job_take),
    .credit     (job_credit)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  logic [1:0]            sum_write;
  logic [1:0]            fine_write;
  logic [ROW_ADDR_W-1:0] write_row;
  logic [ENTRY_W-1:0]    sum_write_data;
  logic [ROW_W-1:0]      fine_write_data;
  logic                  sum_read_wait;
  logic                  fine_read_wait;

  sxi_write_buffer u_write_buffer (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .beat_valid (wr_valid),
    .beat_store (wr_store),
    .beat_row   (wr_row),
    .beat_keep  (wr_keep),
    .beat_data  (wr_data),
    .credit     (wr_credit),
    .sum_read_wait  (sum_read_wait),
    .fine_read_wait (fine_read_wait),
    .sum_write  (sum_write),
    .fine_write (fine_write),
    .write_row  (write_row),
    .sum_data   (sum_write_data),
    .fine_data  (fine_write_data)
  );

  // ---------------------------------------------------------------------------
  // Coarse stage and summary stores
  // ---------------------------------------------------------------------------

  logic                  sum_write_busy;
  logic                  sum_read;
  logic [ROW_ADDR_W-1:0] sum_read_addr_a;
  logic [ROW_ADDR_W-1:0] sum_read_addr_b;
  logic [ENTRY_W-1:0]    sum_read_data_a;
  logic [ENTRY_W-1:0]    sum_read_data_b;
  logic [PAIR_DEPTH-1:0] pair_fill [2];
  logic [1:0]            pair_load;
  logic [1:0]            pair_push;
  pair_t                 pair_push_data;
  logic [1:0]            job_done;
  logic [1:0]            slot_held;
  logic                  coarse_busy;

  assign sum_write_busy = |sum_write;

  sxi_coarse u_coarse (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .job_valid      (job_head_valid),
    .job_data       (job_head),
    .job_take       (job_take),
    .sum_write_busy (sum_write_busy),
    .sum_read       (sum_read),
    .sum_read_wait  (sum_read_wait),
    .sum_addr_a     (sum_read_addr_a),
    .sum_addr_b     (sum_read_addr_b),
    .sum_data_a     (sum_read_data_a),
    .sum_data_b     (sum_read_data_b),
    .pair_fill      (pair_fill),
    .pair_load      (pair_load),
    .pair_push      (pair_push),
    .pair_data      (pair_push_data),
    .job_done       (job_done),
    .slot_held      (slot_held),
    .busy           (coarse_busy)
  );

  // A write wins the port. The coarse stage reads nothing in a write cycle.
  sxi_sum_store u_sum_a (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (sum_write[0] | sum_read),
    .we        (sum_write[0]),
    .addr      (sum_write[0] ? write_row : sum_read_addr_a),
    .wdata     (sum_write_data),
    .rdata     (sum_read_data_a)
  );

  sxi_sum_store u_sum_b (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (sum_write[1] | sum_read),
    .we        (sum_write[1]),
    .addr      (sum_write[1] ? write_row : sum_read_addr_b),
    .wdata     (sum_write_data),
    .rdata     (sum_read_data_b)
  );

  // ---------------------------------------------------------------------------
  // Pair queues
  // ---------------------------------------------------------------------------

  logic [1:0] pair_valid;
  logic [1:0] pair_matched;
  pair_t      pair_data [2];
  logic [1:0] pair_pop;

  sxi_pair_queue u_pair_queue0 (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .load         (pair_load[0]),
    .push         (pair_push[0]),
    .push_data    (pair_push_data),
    .fill         (pair_fill[0]),
    .head_valid   (pair_valid[0]),
    .head_matched (pair_matched[0]),
    .head_data    (pair_data[0]),
    .pop          (pair_pop[0])
  );

  sxi_pair_queue u_pair_queue1 (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .load         (pair_load[1]),
    .push         (pair_push[1]),
    .push_data    (pair_push_data),
    .fill         (pair_fill[1]),
    .head_valid   (pair_valid[1]),
    .head_matched (pair_matched[1]),
    .head_data    (pair_data[1]),
    .pop          (pair_pop[1])
  );

  // ---------------------------------------------------------------------------
  // Fine stage and fine stores
  // ---------------------------------------------------------------------------

  logic                  fine_read;
  logic                  fine_write_busy;
  logic [ROW_ADDR_W-1:0] fine_read_addr_a;
  logic [ROW_ADDR_W-1:0] fine_read_addr_b;
  logic [ROW_W-1:0]      fine_read_data_a;
  logic [ROW_W-1:0]      fine_read_data_b;
  logic                  fine_busy;

  // A write to either fine store cancels the read of both.
  assign fine_write_busy = |fine_write;
  assign fine_read_wait  = fine_read & fine_write_busy;

  sxi_fine u_fine (
    .clk            (core_clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .lane           (cfg_lane),
    .pair_valid     (pair_valid),
    .pair_matched   (pair_matched),
    .pair_data      (pair_data),
    .pair_pop       (pair_pop),
    .fine_rd_en     (fine_read),
    .fine_rd_addr_a (fine_read_addr_a),
    .fine_rd_addr_b (fine_read_addr_b),
    .fine_rd_data_a (fine_read_data_a),
    .fine_rd_data_b (fine_read_data_b),
    .fine_wr_busy   (fine_write_busy),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_port       (out_port),
    .out_data       (out_data),
    .out_credit     (out_credit),
    .job_done       (job_done),
    .slot_held      (slot_held),
    .busy           (fine_busy)
  );

  sxi_fine_store u_fine_a (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (fine_write[0] | (fine_read & ~fine_write_busy)),
    .we        (fine_write[0]),
    .addr      (fine_write[0] ? write_row : fine_read_addr_a),
    .wdata     (fine_write_data),
    .rdata     (fine_read_data_a)
  );

  sxi_fine_store u_fine_b (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (fine_write[1] | (fine_read & ~fine_write_busy)),
    .we        (fine_write[1]),
    .addr      (fine_write[1] ? write_row : fine_read_addr_b),
    .wdata     (fine_write_data),
    .rdata     (fine_read_data_b)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign evt_busy = job_head_valid | coarse_busy | pair_fill[0][0] | pair_fill[1][0] | fine_busy;

endmodule
