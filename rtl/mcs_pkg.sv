// ============================================================================
// mcs_pkg.sv : shared widths, field positions and codes
// ============================================================================
package mcs_pkg;

  // ---------------------------------------------------------------- widths
  localparam int ID_W         = 15;
  localparam int ROW_W        = 16;
  localparam int COL_W        = 6;
  localparam int BANK_W       = 4;
  localparam int BANKS        = 16;
  localparam int LINE_W       = 27;
  localparam int TAG_W        = 4;
  localparam int FAB_CMD_W    = 96;
  localparam int BEAT_W       = 256;
  localparam int CHECK_W      = 32;
  localparam int DFI_DATA_W   = 288;
  localparam int SEC_W        = 48;
  localparam int MISS_ENTRIES = 12;
  localparam int MISS_W       = 4;
  localparam int META_W       = 64;
  localparam int SUBCHANNELS  = 4;
  localparam int QUEUE_DEPTH  = 48;

  // ------------------------------------------------- fabric command fields
  localparam int FAB_LINE_LSB  = 0;
  localparam int FAB_WRITE     = 27;
  localparam int FAB_TAG_LSB   = 28;
  localparam int FAB_ID_LSB    = 32;
  localparam int FAB_USED_W    = 47;

  // ----------------------------------------------------- line address map
  // line address bits, above the 64-byte offset
  localparam int LINE_PAIR     = 0;
  localparam int LINE_COL_LSB  = 1;
  localparam int LINE_BANK_LSB = 7;
  localparam int LINE_ROW_LSB  = 11;

  // ------------------------------------------------- sector command fields
  localparam int SEC_COL_LSB   = 0;
  localparam int SEC_BANK_LSB  = 6;
  localparam int SEC_ROW_LSB   = 10;
  localparam int SEC_WRITE     = 26;
  localparam int SEC_META_LSB  = 27;
  localparam int SEC_MISS_LSB  = 29;
  localparam int SEC_ID_LSB    = 33;

  // sector metadata state
  localparam logic [1:0] META_MATCH     = 2'd0;
  localparam logic [1:0] META_MISMATCH  = 2'd1;
  localparam logic [1:0] META_UNCHECKED = 2'd2;
  localparam logic [1:0] META_FETCH     = 2'd3;

  // metadata column base: columns 60 to 63 hold a row's allocation tags
  localparam logic [COL_W-1:0] META_COL_BASE = 6'd60;

  // ---------------------------------------------------- completion kinds
  localparam logic [1:0] KIND_TAG_OK      = 2'd0;
  localparam logic [1:0] KIND_TAG_FAIL    = 2'd1;
  localparam logic [1:0] KIND_UNCHECKED   = 2'd2;
  localparam logic [1:0] KIND_METADATA    = 2'd3;

  // ------------------------------------------------------ DRAM commands
  localparam logic [2:0] CMD_NOP  = 3'd0;
  localparam logic [2:0] CMD_ACT  = 3'd1;
  localparam logic [2:0] CMD_RD   = 3'd2;
  localparam logic [2:0] CMD_WR   = 3'd3;
  localparam logic [2:0] CMD_PRE  = 3'd4;
  localparam logic [2:0] CMD_PREA = 3'd5;
  localparam logic [2:0] CMD_REF  = 3'd6;

  // --------------------------------------------------- config chain flit
  localparam int CFG_W         = 44;
  localparam int CFG_DATA_LSB  = 0;
  localparam int CFG_REG_LSB   = 32;
  localparam int CFG_HOP_LSB   = 38;
  localparam int CFG_TYPE_LSB  = 42;
  localparam logic [1:0] CFG_READ     = 2'd0;
  localparam logic [1:0] CFG_WRITE    = 2'd1;
  localparam logic [1:0] CFG_RESP_OK  = 2'd2;
  localparam logic [1:0] CFG_RESP_ERR = 2'd3;
  localparam logic [3:0] CFG_HOP_ALL_QSCHED = 4'hF;

  // ------------------------------------------------------ register ring
  localparam int RING_W        = 54;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_TYPE_LSB = 48;
  localparam int RING_NODE_LSB = 50;
  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESP_OK  = 2'd2;
  localparam logic [1:0] RING_RESP_ERR = 2'd3;

  // ---------------------------------------------------- timing parameters
  // index of each field in a timing set
  localparam int TIMINGS    = 13;
  localparam int T_RCD      = 0;
  localparam int T_RP       = 1;
  localparam int T_RAS      = 2;
  localparam int T_RRD      = 3;
  localparam int T_FAW      = 4;
  localparam int T_CCD      = 5;
  localparam int T_RTW      = 6;
  localparam int T_WTR      = 7;
  localparam int T_WR       = 8;
  localparam int T_RTP      = 9;
  localparam int T_RFC      = 10;
  localparam int T_REFI     = 11;
  localparam int T_AGE      = 12;

endpackage
