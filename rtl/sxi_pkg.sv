// =============================================================================
// sxi_pkg.sv : sizes and field layouts of the intersector
// =============================================================================

package sxi_pkg;

  // Sizing
  parameter int CMP_WIDTH    = 8;
  parameter int ROW_COORDS   = 8;
  parameter int COORD_W      = 16;
  parameter int INDEX_W      = 16;
  parameter int ROW_W        = ROW_COORDS * COORD_W;
  parameter int ROW_ADDR_W   = 8;
  parameter int ENTRY_W      = 32;
  parameter int BLOCK_W      = 10;
  parameter int POP_W        = 7;
  parameter int COUNT_W      = 9;

  // Block organisation
  parameter int LANES        = 8;
  parameter int COLUMNS      = 4;
  parameter int PORTS        = 4;

  // Queues and credits
  parameter int JOB_DEPTH    = 4;
  parameter int WR_DEPTH     = 2;
  parameter int PAIR_DEPTH   = 4;
  parameter int RECORD_DEPTH = 32;
  parameter int RES_CREDITS  = 2;

  // Scan chains
  parameter int LANE_CHAINS  = 2;
  parameter int TOP_CHAINS   = 3;
  parameter int SCAN_CHAINS  = LANES * LANE_CHAINS + TOP_CHAINS + 1;

  // Interface widths
  parameter int FILL_W       = 256;
  parameter int DESC_W       = 64;
  parameter int JOB_W        = 44;
  parameter int BEAT_W       = 128;
  parameter int RECORD_W     = COORD_W + 2 * INDEX_W;

  // Fill destinations (fill_tdest[1:0])
  parameter logic [1:0] STORE_SUM_A  = 2'd0;
  parameter logic [1:0] STORE_SUM_B  = 2'd1;
  parameter logic [1:0] STORE_FINE_A = 2'd2;
  parameter logic [1:0] STORE_FINE_B = 2'd3;

  // Descriptor fields (desc_data)
  parameter int D_LANE    = 0;
  parameter int D_PORT    = 3;
  parameter int D_TAG     = 5;
  parameter int D_A_FIRST = 13;
  parameter int D_A_COUNT = 21;
  parameter int D_B_FIRST = 30;
  parameter int D_B_COUNT = 38;
  parameter int D_RSVD    = 47;

  // Summary entry fields
  parameter int E_BLOCK   = 0;
  parameter int E_ROW     = 10;
  parameter int E_POP     = 18;
  parameter int E_RSVD    = 25;

  // Result beat fields
  parameter int R_REC0    = 0;
  parameter int R_REC1    = 48;
  parameter int R_TAG     = 96;
  parameter int R_VALID0  = 104;
  parameter int R_VALID1  = 105;
  parameter int R_LAST    = 106;
  parameter int R_LANE    = 107;

  // Register map (byte addresses)
  parameter logic [15:0] REG_ID         = 16'h0000;
  parameter logic [15:0] REG_PARAM      = 16'h0004;
  parameter logic [15:0] REG_CTRL       = 16'h0008;
  parameter logic [15:0] REG_STATUS     = 16'h000C;
  parameter logic [15:0] REG_ERROR      = 16'h0010;
  parameter logic [15:0] REG_JOBS       = 16'h0020;
  parameter logic [15:0] REG_RECORDS    = 16'h0024;
  parameter logic [15:0] REG_FILL_ROWS  = 16'h0028;
  parameter logic [15:0] REG_DROPPED    = 16'h002C;

  parameter logic [31:0] ID_VALUE       = 32'h5358_0001;

  // Matched block pair, coarse stage to fine stage
  typedef struct packed {
    logic                  has_pair;
    logic                  job_end;
    logic [7:0]            tag;
    logic [1:0]            port;
    logic [ROW_ADDR_W-1:0] a_row;
    logic [POP_W-1:0]      a_pop;
    logic [INDEX_W-1:0]    a_base;
    logic [ROW_ADDR_W-1:0] b_row;
    logic [POP_W-1:0]      b_pop;
    logic [INDEX_W-1:0]    b_base;
  } pair_t;

  // Match record
  typedef struct packed {
    logic [INDEX_W-1:0]    b_index;
    logic [INDEX_W-1:0]    a_index;
    logic [COORD_W-1:0]    coord;
  } record_t;

endpackage
