// =============================================================================
// sxi_fine.sv : fine advance loop of both job slots
// =============================================================================

module sxi_fine
  import sxi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            lane,

  // Pair queues
  input  logic [1:0]            pair_valid,
  input  logic [1:0]            pair_matched,
  input  pair_t                 pair_data [2],
  output logic [1:0]            pair_pop,

  // Fine store read port
  output logic                  fine_rd_en,
  output logic [ROW_ADDR_W-1:0] fine_rd_addr_a,
  output logic [ROW_ADDR_W-1:0] fine_rd_addr_b,
  input  logic [ROW_W-1:0]      fine_rd_data_a,
  input  logic [ROW_W-1:0]      fine_rd_data_b,
  input  logic                  fine_wr_busy,

  // Result beats
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [1:0]            out_port,
  output logic [BEAT_W-1:0]     out_data,
  input  logic [PORTS-1:0]      out_credit,

  // Slot state for the coarse stage's slot choice
  output logic [1:0]            job_done,
  output logic [1:0]            slot_held,

  // Status
  output logic                  busy
);

  localparam int W        = CMP_WIDTH;
  localparam int COLUMN_W = $clog2(CMP_WIDTH);
  localparam int BANKS    = 8;
  localparam int BANK_W   = $clog2(BANKS);

  // Record FIFO entry
  localparam int RESULT_TAG   = RECORD_W;
  localparam int RESULT_PORT  = RECORD_W + 8;
  localparam int RESULT_VALID = RECORD_W + 10;
  localparam int RESULT_LAST  = RECORD_W + 11;
  localparam int RESULT_W     = RECORD_W + 12;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_ISSUE,
    SLOT_READ,
    SLOT_ALIGN,
    SLOT_COMPARE
  } slot_state_t;

  // Slot state
  slot_state_t           slot_state [2];
  logic [1:0]            slot_phase;
  logic                  cycle_parity;
  pair_t                 pair_q [2];
  logic [POP_W-1:0]      pointer_a [2];
  logic [POP_W-1:0]      pointer_b [2];
  logic [POP_W-1:0]      remain_a [2];
  logic [POP_W-1:0]      remain_b [2];
  logic [ROW_ADDR_W-1:0] read_row_a [2];
  logic [ROW_ADDR_W-1:0] read_row_b [2];
  logic [1:0]            read_parity_a;
  logic [1:0]            read_parity_b;
  logic [ROW_W-1:0]      held_a [2][2];
  logic [ROW_W-1:0]      held_b [2][2];

  // Slot control
  logic [1:0]            active;
  logic [1:0]            own_turn;
  logic [1:0]            room;
  logic [1:0]            fifo_empty;
  logic [1:0]            retry;
  logic [1:0]            start;
  logic [1:0]            start_pair;
  logic [1:0]            start_token;
  logic [1:0]            free_turn;
  logic [1:0]            token_ready;
  logic [1:0]            load_pair;
  logic [1:0]            issue;
  logic [1:0]            align_now;
  logic [1:0]            align_next;

  // Align stage
  logic                  align_valid;
  logic                  align_slot;
  logic [1:0]            read_half_a;
  logic [1:0]            read_half_b;
  logic                  window_load;
  pair_t                 align_pair;
  logic [COORD_W-1:0]    align_a [W];
  logic [COORD_W-1:0]    align_b [W];
  logic [W-1:0]          align_valid_a;
  logic [W-1:0]          align_valid_b;
  logic [COORD_W-1:0]    align_last_a;
  logic [COORD_W-1:0]    align_last_b;
  logic                  align_tail_a;
  logic                  align_tail_b;
  logic [COORD_W-1:0]    align_cross_a;
  logic [COORD_W-1:0]    align_cross_b;
  logic                  align_cross_valid_a;
  logic                  align_cross_valid_b;
  logic [ROW_ADDR_W-1:0] align_row_a [2];
  logic [ROW_ADDR_W-1:0] align_row_b [2];
  logic                  align_parity_a;
  logic                  align_parity_b;

  // Window register
  logic                  window_clock;
  logic [COORD_W-1:0]    window_a [W];
  logic [COORD_W-1:0]    window_b [W];
  logic [W-1:0]          window_valid_a;
  logic [W-1:0]          window_valid_b;
  logic [COORD_W-1:0]    window_last_a;
  logic [COORD_W-1:0]    window_last_b;
  logic                  window_tail_a;
  logic                  window_tail_b;
  logic                  window_empty;
  logic [COORD_W-1:0]    window_cross_a;
  logic [COORD_W-1:0]    window_cross_b;
  logic                  window_cross_valid_a;
  logic                  window_cross_valid_b;
  logic [ROW_ADDR_W-1:0] window_row_a [2];
  logic [ROW_ADDR_W-1:0] window_row_b [2];
  logic                  window_parity_a;
  logic                  window_parity_b;

  // Compare stage
  logic                  compare_now;
  logic                  compare_slot;
  pair_t                 compare_pair;
  pair_t                 compare_head;
  logic                  compare_head_valid;
  logic [W:0]            retire_onehot_a;
  logic [W:0]            retire_onehot_b;
  logic                  all_a;
  logic                  all_b;
  logic [W-1:0]          match;
  logic [COLUMN_W-1:0]   match_column [W];
  logic [COLUMN_W:0]     match_rank [W];
  logic [COLUMN_W:0]     match_count;
  logic [POP_W-1:0]      step_pointer_a [W+1];
  logic [POP_W-1:0]      step_pointer_b [W+1];
  logic [POP_W-1:0]      step_remain_a [W+1];
  logic [POP_W-1:0]      step_remain_b [W+1];
  logic [POP_W-1:0]      next_pointer_a;
  logic [POP_W-1:0]      next_pointer_b;
  logic [POP_W-1:0]      next_remain_a;
  logic [POP_W-1:0]      next_remain_b;
  logic                  cross_a;
  logic                  cross_b;
  logic                  pair_end;
  logic                  next_pair;
  logic                  merge_end;
  logic                  compare_issue;

  // Issue
  logic                  start_slot;
  logic [ROW_ADDR_W-1:0] compare_row_a;
  logic [ROW_ADDR_W-1:0] compare_row_b;
  logic [ROW_ADDR_W-1:0] other_row_a;
  logic [ROW_ADDR_W-1:0] other_row_b;
  logic                  other_parity_a;
  logic                  other_parity_b;
  logic                  issue_parity_a;
  logic                  issue_parity_b;

  // Match register
  logic                  match_load;
  logic                  match_clock;
  logic                  match_valid_q;
  logic                  match_slot_q;
  logic [W-1:0]          match_q;
  logic [COLUMN_W-1:0]   match_column_q [W];
  logic [COLUMN_W:0]     match_rank_q [W];
  logic [COLUMN_W:0]     match_count_q;
  logic [COORD_W-1:0]    match_coord_q [W];
  logic [INDEX_W-1:0]    match_base_a_q;
  logic [INDEX_W-1:0]    match_base_b_q;
  logic                  match_last_q;
  logic [7:0]            match_tag_q;
  logic [1:0]            match_port_q;
  logic [7:0]            step_tag;
  logic [1:0]            step_port;
  logic [1:0]            slot_step_port [2];

  // Records and FIFOs
  logic [BANK_W:0]       entry_count;
  logic [BANKS-1:0]      bank_write;
  record_t               bank_record [BANKS];
  logic [BANKS-1:0]      bank_record_valid;
  logic [BANKS-1:0]      bank_last;
  record_t               first_record [2];
  logic [1:0]            first_record_valid;
  logic [1:0]            first_last;
  logic [RESULT_W-1:0]   bank_entry [BANKS];
  logic [RESULT_W-1:0]   first_entry [2];
  logic [BANK_W-1:0]     write_bank [2];
  logic [1:0]            head_valid [2];
  logic [RESULT_W-1:0]   head_entry [2][2];
  logic [1:0]            head_pop [2];
  logic [1:0]            head_record_valid [2];
  logic [1:0]            head_last [2];
  logic [7:0]            head_tag [2];
  logic [1:0]            head_port [2];
  logic [1:0]            head_port_next [2];
  record_t               head_record [2][2];

  // ===========================================================================
  // Slot control
  // ===========================================================================

  // Each active slot issues and compares in the cycles of its own parity
  // and aligns in the others, so that the two slots share one datapath.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      active[s]    = slot_state[s] != SLOT_IDLE;
      own_turn[s]  = cycle_parity == slot_phase[s];
      retry[s]     = slot_state[s] == SLOT_ISSUE && own_turn[s];
      align_now[s] = slot_state[s] == SLOT_READ
                  || (slot_state[s] == SLOT_ALIGN && !own_turn[s]);
    end
  end

  // An idle slot starts in any cycle that the other slot does not own.
  // A pair start needs only pair_matched, which is early. The late
  // pair_valid is left to end-only entries.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_turn[s]   = slot_state[s] == SLOT_IDLE && !(active[1-s] && own_turn[1-s]);
      token_ready[s] = pair_valid[s] && !pair_data[s].has_pair && room[s];
    end
    start_pair[0]  = free_turn[0] & pair_matched[0];
    start_token[0] = free_turn[0] & token_ready[0];
    start[0]       = start_pair[0] | start_token[0];
    start_pair[1]  = free_turn[1] & pair_matched[1] & ~start[0];
    start_token[1] = free_turn[1] & token_ready[1] & ~start[0];
    start[1]       = start_pair[1] | start_token[1];
  end

  // Next state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_IDLE;
      end else if (issue[s]) begin
        slot_state[s] <= fine_wr_busy ? SLOT_ISSUE : SLOT_READ;
      end else begin
        case (slot_state[s])
          SLOT_READ: begin
            slot_state[s] <= room[s] ? SLOT_COMPARE : SLOT_ALIGN;
          end
          SLOT_ALIGN: begin
            if (align_now[s] && room[s]) begin
              slot_state[s] <= SLOT_COMPARE;
            end
          end
          SLOT_COMPARE: begin
            slot_state[s] <= SLOT_IDLE;
          end
          default: begin
            slot_state[s] <= slot_state[s];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_parity <= 1'b0;
      slot_phase   <= '0;
    end else begin
      cycle_parity <= ~cycle_parity;
      for (int s = 0; s < 2; s++) begin
        if (start[s]) begin
          slot_phase[s] <= cycle_parity;
        end
      end
    end
  end

  // Pair pops
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_pair[s] = start_pair[s]
                   | (compare_now & (compare_slot == s[0]) & next_pair);
      pair_pop[s]  = start[s]
                   | (compare_now & (compare_slot == s[0]) & (next_pair | merge_end));
    end
  end

  // Pointers, coordinates left and issued rows
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        pointer_a[s] <= '0;
        pointer_b[s] <= '0;
        remain_a[s]  <= '0;
        remain_b[s]  <= '0;
      end else if (load_pair[s]) begin
        pointer_a[s] <= '0;
        pointer_b[s] <= '0;
        remain_a[s]  <= pair_data[s].a_pop;
        remain_b[s]  <= pair_data[s].b_pop;
      end else if (compare_now && compare_slot == s[0]) begin
        pointer_a[s] <= next_pointer_a;
        pointer_b[s] <= next_pointer_b;
        remain_a[s]  <= next_remain_a;
        remain_b[s]  <= next_remain_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        read_row_a[s]    <= '0;
        read_row_b[s]    <= '0;
        read_parity_a[s] <= 1'b0;
        read_parity_b[s] <= 1'b0;
      end else if (issue[s]) begin
        read_row_a[s]    <= fine_rd_addr_a;
        read_row_b[s]    <= fine_rd_addr_b;
        read_parity_a[s] <= issue_parity_a;
        read_parity_b[s] <= issue_parity_b;
      end
    end
  end

  // Current pair and held rows
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic  pair_clock;
    pair_t pair_reg;

    sxi_clkgate u_pair_gate (
      .clk_in  (clk),
      .enable  (load_pair[s] | ~rst_n),
      .scan_en (scan_en),
      .clk_out (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_reg <= pair_data[s];
    end

    assign pair_q[s] = pair_reg;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic             a_clock;
      logic             b_clock;
      logic             a_load;
      logic             b_load;
      logic [ROW_W-1:0] a_row;
      logic [ROW_W-1:0] b_row;

      assign a_load = slot_state[s] == SLOT_READ && read_parity_a[s] == h[0];
      assign b_load = slot_state[s] == SLOT_READ && read_parity_b[s] == h[0];

      sxi_clkgate u_a_gate (
        .clk_in  (clk),
        .enable  (a_load | ~rst_n),
        .scan_en (scan_en),
        .clk_out (a_clock)
      );

      sxi_clkgate u_b_gate (
        .clk_in  (clk),
        .enable  (b_load | ~rst_n),
        .scan_en (scan_en),
        .clk_out (b_clock)
      );

      always_ff @(posedge a_clock) begin
        a_row <= fine_rd_data_a;
      end

      always_ff @(posedge b_clock) begin
        b_row <= fine_rd_data_b;
      end

      assign held_a[s][h] = a_row;
      assign held_b[s][h] = b_row;
    end
  end

  // ===========================================================================
  // Align stage
  // ===========================================================================

  // Aligner selects come straight from flip-flops, since each drives a few
  // hundred mux inputs. They are set one cycle ahead from the issue.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      align_next[s] = (issue[s] & ~fine_wr_busy)
                    | (slot_state[s] == SLOT_ALIGN && own_turn[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_slot  <= 1'b0;
      read_half_a <= '0;
      read_half_b <= '0;
    end else begin
      align_valid <= |align_next;
      align_slot  <= align_next[1];
      for (int h = 0; h < 2; h++) begin
        read_half_a[h] <= (|issue) & ~fine_wr_busy & (issue_parity_a == h[0]);
        read_half_b[h] <= (|issue) & ~fine_wr_busy & (issue_parity_b == h[0]);
      end
    end
  end

  // The FIFO room is tested here, a cycle ahead of the compare. A slot
  // without room keeps its rows and aligns again two cycles later.
  assign window_load = align_valid & room[align_slot];
  assign align_pair  = pair_q[align_slot];

  sxi_fine_align u_align_a (
    .held_row       (held_a[align_slot]),
    .read_data      (fine_rd_data_a),
    .read_half      (read_half_a),
    .first_row      (align_pair.a_row),
    .pointer        (pointer_a[align_slot]),
    .remaining      (remain_a[align_slot]),
    .window         (align_a),
    .window_valid   (align_valid_a),
    .window_last    (align_last_a),
    .block_tail     (align_tail_a),
    .cross_coord    (align_cross_a),
    .cross_valid    (align_cross_valid_a),
    .next_row       (align_row_a),
    .next_parity    (align_parity_a)
  );

  sxi_fine_align u_align_b (
    .held_row       (held_b[align_slot]),
    .read_data      (fine_rd_data_b),
    .read_half      (read_half_b),
    .first_row      (align_pair.b_row),
    .pointer        (pointer_b[align_slot]),
    .remaining      (remain_b[align_slot]),
    .window         (align_b),
    .window_valid   (align_valid_b),
    .window_last    (align_last_b),
    .block_tail     (align_tail_b),
    .cross_coord    (align_cross_b),
    .cross_valid    (align_cross_valid_b),
    .next_row       (align_row_b),
    .next_parity    (align_parity_b)
  );

  // Window register
  sxi_clkgate u_window_gate (
    .clk_in  (clk),
    .enable  (window_load | ~rst_n),
    .scan_en (scan_en),
    .clk_out (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_a             <= align_a;
    window_b             <= align_b;
    window_valid_a       <= align_valid_a;
    window_valid_b       <= align_valid_b;
    window_last_a        <= align_last_a;
    window_last_b        <= align_last_b;
    window_tail_a        <= align_tail_a;
    window_tail_b        <= align_tail_b;
    window_empty         <= align_pair.a_pop == '0 || align_pair.b_pop == '0;
    window_cross_a       <= align_cross_a;
    window_cross_b       <= align_cross_b;
    window_cross_valid_a <= align_cross_valid_a;
    window_cross_valid_b <= align_cross_valid_b;
    window_row_a         <= align_row_a;
    window_row_b         <= align_row_b;
    window_parity_a      <= align_parity_a;
    window_parity_b      <= align_parity_b;
  end

  // ===========================================================================
  // Compare stage
  // ===========================================================================

  assign compare_now        = slot_state[0] == SLOT_COMPARE || slot_state[1] == SLOT_COMPARE;
  assign compare_slot       = slot_state[1] == SLOT_COMPARE;
  assign compare_pair       = pair_q[compare_slot];
  assign compare_head       = pair_data[compare_slot];
  assign compare_head_valid = pair_valid[compare_slot];

  sxi_match_array u_match (
    .window_a        (window_a),
    .valid_a         (window_valid_a),
    .last_a          (window_last_a),
    .window_b        (window_b),
    .valid_b         (window_valid_b),
    .last_b          (window_last_b),
    .cross_coord_a   (window_cross_a),
    .cross_valid_a   (window_cross_valid_a),
    .cross_coord_b   (window_cross_b),
    .cross_valid_b   (window_cross_valid_b),
    .retire_onehot_a (retire_onehot_a),
    .retire_onehot_b (retire_onehot_b),
    .all_a           (all_a),
    .all_b           (all_b),
    .cross_a         (cross_a),
    .cross_b         (cross_b),
    .match           (match),
    .match_column    (match_column),
    .match_rank      (match_rank),
    .match_count     (match_count)
  );

  // Pointer update
  // Every possible step is added from the registered pointers while the
  // compare runs, and the one-hot retire counts only select among them.
  always_comb begin
    for (int r = 0; r <= W; r++) begin
      step_pointer_a[r] = pointer_a[compare_slot] + POP_W'(r);
      step_pointer_b[r] = pointer_b[compare_slot] + POP_W'(r);
      step_remain_a[r]  = remain_a[compare_slot] - POP_W'(r);
      step_remain_b[r]  = remain_b[compare_slot] - POP_W'(r);
    end
  end

  always_comb begin
    next_pointer_a = '0;
    next_pointer_b = '0;
    next_remain_a  = '0;
    next_remain_b  = '0;
    for (int r = 0; r <= W; r++) begin
      next_pointer_a = next_pointer_a | (retire_onehot_a[r] ? step_pointer_a[r] : '0);
      next_pointer_b = next_pointer_b | (retire_onehot_b[r] ? step_pointer_b[r] : '0);
      next_remain_a  = next_remain_a | (retire_onehot_a[r] ? step_remain_a[r] : '0);
      next_remain_b  = next_remain_b | (retire_onehot_b[r] ? step_remain_b[r] : '0);
    end
  end

  // Pair end and the next pair
  assign pair_end  = window_empty
                   | (window_tail_a & all_a)
                   | (window_tail_b & all_b);
  assign next_pair = pair_end & compare_head_valid & compare_head.has_pair;
  assign merge_end = pair_end
                   & compare_head_valid
                   & ~compare_head.has_pair
                   & ~compare_pair.job_end;

  assign compare_issue = compare_now & (~pair_end | next_pair);

  // ===========================================================================
  // Fine store read
  // ===========================================================================

  // At most one slot issues in a cycle. The start row is taken from slot 1
  // unless slot 0 holds a pair it could start. The blocking turn of slot 1 is
  // left out of this select, since in that turn slot 1 retries, compares or
  // reads nothing, and slot 0 cannot start.
  assign start_slot = ~(slot_state[0] == SLOT_IDLE && pair_matched[0]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue[s] = retry[s]
               | start_pair[s]
               | (compare_issue & (compare_slot == s[0]));
    end
  end

  always_comb begin
    if (retry[0]) begin
      other_row_a    = read_row_a[0];
      other_row_b    = read_row_b[0];
      other_parity_a = read_parity_a[0];
      other_parity_b = read_parity_b[0];
    end else if (retry[1]) begin
      other_row_a    = read_row_a[1];
      other_row_b    = read_row_b[1];
      other_parity_a = read_parity_a[1];
      other_parity_b = read_parity_b[1];
    end else begin
      other_row_a    = pair_data[start_slot].a_row;
      other_row_b    = pair_data[start_slot].b_row;
      other_parity_a = 1'b0;
      other_parity_b = 1'b0;
    end
  end

  // Next read row
  // Both candidate rows are prepared in the align stage, so the late compare
  // results drive only the last two mux levels. compare_now comes from the
  // slot state flops and selects last.
  assign compare_row_a = pair_end ? compare_head.a_row : window_row_a[cross_a];
  assign compare_row_b = pair_end ? compare_head.b_row : window_row_b[cross_b];

  // The read enable ignores a token start of slot 0 that holds back a pair
  // start of slot 1. That case reads a row nobody uses, and the enable does
  // not wait for pair_valid.
  assign fine_rd_en     = compare_now | (|retry) | (|(free_turn & pair_matched));
  assign fine_rd_addr_a = compare_now ? compare_row_a : other_row_a;
  assign fine_rd_addr_b = compare_now ? compare_row_b : other_row_b;
  assign issue_parity_a = compare_now ? ~pair_end & (window_parity_a ^ cross_a) : other_parity_a;
  assign issue_parity_b = compare_now ? ~pair_end & (window_parity_b ^ cross_b) : other_parity_b;

  // ===========================================================================
  // Match register
  // ===========================================================================

  // An end-only pair entry taken by an idle slot passes as a step without
  // records, so that its last beat follows the slot's earlier records.
  assign match_load = compare_now | (|start_token);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
      match_slot_q  <= 1'b0;
    end else begin
      match_valid_q <= match_load;
      match_slot_q  <= compare_now ? compare_slot : start_token[1];
    end
  end

  sxi_clkgate u_match_gate (
    .clk_in  (clk),
    .enable  (match_load | ~rst_n),
    .scan_en (scan_en),
    .clk_out (match_clock)
  );

  assign step_tag  = compare_now ? compare_pair.tag : pair_data[start_token[1]].tag;
  assign step_port = compare_now ? compare_pair.port : pair_data[start_token[1]].port;

  // Port of the slot's next step, for the record FIFO head port. It is
  // chosen per slot from the slot state, because start_token arrives late
  // from the coarse compare.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_step_port[s] = slot_state[s] == SLOT_COMPARE ? pair_q[s].port : pair_data[s].port;
    end
  end

  always_ff @(posedge match_clock) begin
    match_column_q <= match_column;
    match_rank_q   <= match_rank;
    match_coord_q  <= window_a;
    match_base_a_q <= compare_pair.a_base + INDEX_W'(pointer_a[compare_slot]);
    match_base_b_q <= compare_pair.b_base + INDEX_W'(pointer_b[compare_slot]);
    match_tag_q    <= step_tag;
    match_port_q   <= step_port;
    if (compare_now) begin
      match_q       <= match;
      match_count_q <= match_count;
      match_last_q  <= (pair_end & compare_pair.job_end) | merge_end;
    end else begin
      match_q       <= '0;
      match_count_q <= '0;
      match_last_q  <= 1'b1;
    end
  end

  // ===========================================================================
  // Records
  // ===========================================================================

  sxi_fine_records #(
    .BANKS (BANKS)
  ) u_records (
    .match             (match_q),
    .match_column      (match_column_q),
    .match_rank        (match_rank_q),
    .match_count       (match_count_q),
    .match_coord       (match_coord_q),
    .base_a            (match_base_a_q),
    .base_b            (match_base_b_q),
    .last              (match_last_q),
    .write_bank        (write_bank[match_slot_q]),
    .entry_count       (entry_count),
    .bank_write        (bank_write),
    .bank_record       (bank_record),
    .bank_record_valid (bank_record_valid),
    .bank_last         (bank_last),
    .head_record       (first_record),
    .head_record_valid (first_record_valid),
    .head_last         (first_last)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_entry[b] = {bank_last[b], bank_record_valid[b], match_port_q, match_tag_q, bank_record[b]};
    end
    for (int k = 0; k < 2; k++) begin
      first_entry[k] = {first_last[k], first_record_valid[k], match_port_q, match_tag_q, first_record[k]};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fifo
    sxi_record_fifo #(
      .WIDTH    (RESULT_W),
      .BANKS    (BANKS),
      .PORT_LSB (RESULT_PORT)
    ) u_fifo (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .write          (match_valid_q && match_slot_q == s[0]),
      .write_count    (entry_count),
      .bank_write     (bank_write),
      .bank_data      (bank_entry),
      .bypass_data    (first_entry),
      .write_bank     (write_bank[s]),
      .write_port     (match_port_q),
      .load_port      (slot_step_port[s]),
      .head_valid     (head_valid[s]),
      .head_data      (head_entry[s]),
      .pop_count      (head_pop[s]),
      .head_port      (head_port[s]),
      .head_port_next (head_port_next[s]),
      .room           (room[s]),
      .empty          (fifo_empty[s])
    );

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        head_record[s][k]       = head_entry[s][k][RECORD_W-1:0];
        head_record_valid[s][k] = head_entry[s][k][RESULT_VALID];
        head_last[s][k]         = head_entry[s][k][RESULT_LAST];
      end
      head_tag[s] = head_entry[s][0][RESULT_TAG +: 8];
    end
  end

  // ===========================================================================
  // Compactor and output register
  // ===========================================================================

  sxi_compactor u_compactor (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane              (lane),
    .head_valid        (head_valid),
    .head_record_valid (head_record_valid),
    .head_last         (head_last),
    .head_tag          (head_tag),
    .head_record       (head_record),
    .head_pop          (head_pop),
    .head_port         (head_port),
    .head_port_next    (head_port_next),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_port          (out_port),
    .out_data          (out_data),
    .out_credit        (out_credit),
    .job_done          (job_done)
  );

  assign slot_held = ~room;

  assign busy = (|active) | match_valid_q | ~(&fifo_empty) | out_valid;

endmodule
