// ============================================================================
// mcs_tb_pkg.sv : shared bench state, address map and check bits
// ============================================================================
package mcs_tb_pkg;

  import mcs_pkg::*;

  // ------------------------------------------------------------------ limits
  localparam int     RESET_LATENCY  = 8;
  localparam int     FIRST_JUDGED   = 20;
  localparam int     START_QUIET    = 1024;
  localparam int     FILL_LIMIT     = 512;
  localparam int     LOOKUP_SLACK   = 32;
  localparam int     MAX_ERRORS     = 25;
  localparam int     NODE_ID        = 6;
  localparam longint LONG_AGO       = -1000000;

  localparam int TIMING_RESET [TIMINGS] = '{16, 16, 38, 7, 18, 2, 10, 12, 17, 7, 252, 3510, 512};

  // --------------------------------------------------------------- run state
  // Cycle counts rising edges of clk. Bench modules sample and drive at the falling edge, so
  // that they never race the design's flops, in RTL or in a netlist.
  longint cycle   = 0;
  bit     judging = 1'b0;
  int     errors  = 0;
  string  test_name = "";

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ------------------------------------------------------------ random source
  // The bench keeps its own xorshift generator, so that a seed gives the same run whatever a
  // simulator does with $urandom.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [63:0] mix64(input bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ------------------------------------------------------------- address map
  function automatic int line_pair(input bit [LINE_W-1:0] line);
    return int'(line[LINE_PAIR]);
  endfunction

  function automatic int line_column(input bit [LINE_W-1:0] line);
    return int'(line[LINE_COL_LSB +: COL_W]);
  endfunction

  function automatic int line_bank(input bit [LINE_W-1:0] line);
    return int'(line[LINE_BANK_LSB +: BANK_W]);
  endfunction

  function automatic int line_row(input bit [LINE_W-1:0] line);
    return int'(line[LINE_ROW_LSB +: ROW_W]);
  endfunction

  function automatic bit [LINE_W-1:0] make_line(input int pair, input int bank, input int row, input int column);
    bit [LINE_W-1:0] line;
    line                           = '0;
    line[LINE_PAIR]                = pair[0];
    line[LINE_COL_LSB +: COL_W]    = column[COL_W-1:0];
    line[LINE_BANK_LSB +: BANK_W]  = bank[BANK_W-1:0];
    line[LINE_ROW_LSB +: ROW_W]    = row[ROW_W-1:0];
    return line;
  endfunction

  function automatic bit [FAB_CMD_W-1:0] make_command(input bit [LINE_W-1:0] line, input bit write,
                                                      input int tag, input int id);
    bit [FAB_CMD_W-1:0] command;
    command                               = '0;
    command[FAB_LINE_LSB +: LINE_W]       = line;
    command[FAB_WRITE]                    = write;
    command[FAB_TAG_LSB +: TAG_W]         = tag[TAG_W-1:0];
    command[FAB_ID_LSB +: ID_W]           = id[ID_W-1:0];
    return command;
  endfunction

  // DRAM location key
  function automatic longint location_key(input int subchannel, input int bank, input int row, input int column);
    return (((longint'(subchannel) * 16 + longint'(bank)) * 65536 + longint'(row)) * 64) + longint'(column);
  endfunction

  // metadata word key
  function automatic longint word_key(input int pair, input int bank, input int row, input int group);
    return (((longint'(pair) * 16 + longint'(bank)) * 65536 + longint'(row)) * 4) + longint'(group);
  endfunction

  function automatic longint line_word(input bit [LINE_W-1:0] line);
    return word_key(line_pair(line), line_bank(line), line_row(line), line_column(line) >> 4);
  endfunction

  // metadata word location
  function automatic longint word_location(input longint word);
    int group;
    int row;
    int bank;
    int pair;
    group = int'(word % 4);
    row   = int'((word / 4) % 65536);
    bank  = int'((word / (4 * 65536)) % 16);
    pair  = int'(word / (4 * 65536 * 16));
    return location_key(2 * pair + (row % 2), bank, row, int'(META_COL_BASE) + group);
  endfunction

  function automatic string word_text(input longint word);
    return $sformatf("pair %0d bank %0d row %0d group %0d", word / (4 * 65536 * 16), (word / (4 * 65536)) % 16,
                     (word / 4) % 65536, word % 4);
  endfunction

  // ----------------------------------------------------------- DRAM contents
  logic [255:0] dram [longint];

  function automatic logic [255:0] dram_initial(input longint key);
    logic [255:0] value;
    for (int k = 0; k < 4; k++) begin
      value[64*k +: 64] = mix64(64'(key) * 4 + 64'(k));
    end
    return value;
  endfunction

  function automatic logic [255:0] dram_read(input longint key);
    if (dram.exists(key)) begin
      return dram[key];
    end
    return dram_initial(key);
  endfunction

  // stored allocation tag
  function automatic int stored_tag(input bit [LINE_W-1:0] line);
    logic [255:0] word;
    word = dram_read(word_location(line_word(line)));
    return int'(word[4 * (line_column(line) % 16) +: 4]);
  endfunction

  // ---------------------------------------------------------------- check bits
  // (72,64) check byte
  function automatic logic [7:0] check_byte(input logic [63:0] data);
    logic [7:0] check;
    int position;
    int bit_index;
    check     = '0;
    bit_index = 0;
    for (position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 7; i++) begin
          if (position[i]) begin
            check[i] ^= data[bit_index];
          end
        end
        bit_index++;
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [CHECK_W-1:0] check_bits(input logic [BEAT_W-1:0] data);
    logic [CHECK_W-1:0] check;
    for (int k = 0; k < 4; k++) begin
      check[8*k +: 8] = check_byte(data[64*k +: 64]);
    end
    return check;
  endfunction

  // ------------------------------------------------------------ timing sets
  // timing_set holds the values written to all four queue schedulers, and own_set each
  // one's copy, which a write to a single partition changes alone.
  int timing_set [2][TIMINGS];
  int own_set [4][2][TIMINGS];
  int active_set = 0;

  function automatic void reset_timing();
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < TIMINGS; k++) begin
        timing_set[set][k] = TIMING_RESET[k];
        for (int s = 0; s < 4; s++) begin
          own_set[s][set][k] = TIMING_RESET[k];
        end
      end
    end
    active_set = 0;
  endfunction

  function automatic void set_timing(input int set, input int k, input int value);
    timing_set[set][k] = value;
    for (int s = 0; s < 4; s++) begin
      own_set[s][set][k] = value;
    end
  endfunction

  function automatic int timing(input int k);
    return timing_set[active_set][k];
  endfunction

  function automatic int own_timing(input int subchannel, input int k);
    return own_set[subchannel][active_set][k];
  endfunction

  // ---------------------------------------------------------- reset and mode
  bit     core_in_reset      = 1'b1;
  longint core_fall          = 0;
  longint core_rise          = 0;
  bit     start_sent         = 1'b0;
  bit     init_done          = 1'b0;
  bit     prea_done [4]      = '{default: 1'b0};
  bit     ring_in_reset      = 1'b1;
  bit     efficiency         = 1'b0;
  bit     efficiency_unknown = 1'b0;

  function automatic bit reset_acted();
    return core_in_reset && (cycle >= core_fall + RESET_LATENCY);
  endfunction

  // ------------------------------------------------------------ observations
  longint read_accepts [$];
  longint disturbances [$];
  longint metadata_reports = 0;
  int     handshakes = 0;
  int     refresh_count [4] = '{default: 0};
  longint last_data_command = LONG_AGO;
  int     writes_after_metadata = 0;
  bit     handshake_busy = 1'b0;
  int     phy_answer_delay = 6;
  int     phy_switch_delay = 24;
  longint cut_answered     = LONG_AGO;
  longint handshake_began  = LONG_AGO;
  bit     phy_hold         = 1'b0;
  longint write_commands [4][$];
  longint rd_location [longint];

  // ------------------------------------------------------------ refresh gap
  // The DFI checker fails a sub-channel that owes more than eight refreshes. A run that
  // provokes a refresh drop sets refresh_gap_mode, and the checker then counts each refresh
  // beyond eight as lost and keeps the backlog at eight.
  bit refresh_gap_mode    = 1'b0;
  int refreshes_lost [4]  = '{default: 0};
  int refresh_backlog [4] = '{default: 0};

  // ------------------------------------------------------------ tightest gaps
  // spacing rules that the DFI checker measures
  localparam int RULES          = 12;
  localparam int RULE_RCD       = 0;
  localparam int RULE_RP        = 1;
  localparam int RULE_RAS       = 2;
  localparam int RULE_RRD       = 3;
  localparam int RULE_FAW       = 4;
  localparam int RULE_CCD_READ  = 5;
  localparam int RULE_CCD_WRITE = 6;
  localparam int RULE_RTW       = 7;
  localparam int RULE_WTR       = 8;
  localparam int RULE_WR        = 9;
  localparam int RULE_RTP       = 10;
  localparam int RULE_RFC       = 11;

  localparam int    RULE_TIMING [RULES] = '{T_RCD, T_RP, T_RAS, T_RRD, T_FAW, T_CCD, T_CCD, T_RTW, T_WTR, T_WR, T_RTP,
                                           T_RFC};
  localparam string RULE_NAME [RULES]   = '{"tRCD", "tRP", "tRAS", "tRRD", "tFAW", "tCCD read", "tCCD write", "tRTW",
                                           "tWTR", "tWR", "tRTP", "tRFC"};

  // A sub-channel issues at most one command in two cycles.
  function automatic int rule_spacing(input int rule);
    return (timing(RULE_TIMING[rule]) > 2) ? timing(RULE_TIMING[rule]) : 2;
  endfunction

  int tightest [4][RULES] = '{default: '{default: 1000000}};

  function automatic void clear_tightest();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < RULES; r++) begin
        tightest[s][r] = 1000000;
      end
    end
  endfunction

  // row commands by sub-channel
  typedef struct {
    longint moment;
    int     code;
    int     bank;
    int     row;
  } row_command_t;

  row_command_t row_commands [4][$];

endpackage
