// ============================================================================
// mcs_fe_lookup.sv : metadata cache lookup pipeline
// ============================================================================
module mcs_fe_lookup
  import mcs_pkg::*;
#(
  parameter int KEY_W = 23
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bist_mode,

  // requests from the top's port register
  input  logic                    req_valid,
  input  logic [FAB_USED_W-1:0]   req_cmd,

  // BIST controller and collars
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_invert,
  input  logic                    bist_checker,
  input  logic                    bist_clear,
  output logic                    bist_fail_data,
  output logic                    bist_fail_tag,
  input  logic                    valid_clear,

  // miss table, probed in stage 1
  output logic [KEY_W-1:0]        probe_key,
  output logic [3:0]              probe_column,
  output logic [TAG_W-1:0]        probe_tag,
  input  logic [MISS_ENTRIES-1:0] probe_match,
  input  logic [MISS_ENTRIES-1:0] probe_tag_ok,

  // miss table, resolved in stage 2
  input  logic [MISS_ENTRIES-1:0] entry_waiting,
  input  logic [MISS_ENTRIES-1:0] entry_filled,
  input  logic [MISS_ENTRIES-1:0] entry_written,
  input  logic [MISS_ENTRIES-1:0] entry_first_free,
  output logic                    alloc,
  output logic                    key_load,
  output logic [KEY_W-1:0]        alloc_key,

  // fill write into the macros
  output logic                    write_slot,
  input  logic                    write_valid,
  input  logic [KEY_W-1:0]        write_key,
  input  logic [META_W-1:0]       write_data,

  // lookup result to the dispatch queue
  output logic                    result_valid,
  output logic [LINE_W-1:0]       result_line,
  output logic                    result_write,
  output logic [ID_W-1:0]         result_id,
  output logic [1:0]              result_meta_even,
  output logic [1:0]              result_meta_odd,
  output logic [MISS_W-1:0]       result_miss,

  // status
  output logic                    write_accepted,
  output logic                    busy
);

  localparam int SET_W       = 8;
  localparam int TAG_STORE_W = KEY_W - SET_W;

  // ---------------------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------------------
  // The key leaves out column bits 3:0, so the 16 lines that share one
  // metadata word share one key. Its low eight bits are the set.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [KEY_W-1:0] line_key(input logic [LINE_W-1:0] line);
    logic [1:0]        column_high;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    column_high = line[LINE_COL_LSB + 4 +: 2];
    bank        = line[LINE_BANK_LSB +: BANK_W];
    row         = line[LINE_ROW_LSB +: ROW_W];
    return {row[ROW_W-1:1], column_high, bank, line[LINE_PAIR], row[0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [TAG_W-1:0] nibble(input logic [META_W-1:0] word, input logic [3:0] column);
    return word[4*column +: TAG_W];
  endfunction

  function automatic logic [MISS_W-1:0] entry_number(input logic [MISS_ENTRIES-1:0] onehot);
    logic [MISS_W-1:0] number;
    number = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        number = number | MISS_W'(entry);
      end
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: input register and macro access
  // ---------------------------------------------------------------------------
  logic                  stage0_valid;
  logic [FAB_USED_W-1:0] stage0_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_cmd <= req_cmd;
  end

  // stage 0 needs only the set
  // verilator lint_off UNUSEDSIGNAL
  logic [KEY_W-1:0] stage0_key;
  // verilator lint_on UNUSEDSIGNAL
  logic [SET_W-1:0] stage0_set;

  assign stage0_key = line_key(stage0_cmd[FAB_LINE_LSB +: LINE_W]);
  assign stage0_set = stage0_key[SET_W-1:0];

  // a fill is written only in a cycle with no lookup, and never under BIST
  assign write_slot = !stage0_valid && !bist_mode;

  logic              macro_ce;
  logic              macro_we;
  logic [SET_W-1:0]  macro_addr;
  logic [31:0]       tag_wdata;
  // the tag word's upper bits are written as zero and not compared
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]       tag_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [META_W-1:0] data_rdata;

  assign macro_ce   = stage0_valid || write_valid;
  assign macro_we   = !stage0_valid && write_valid;
  assign macro_addr = stage0_valid ? stage0_set : write_key[SET_W-1:0];
  assign tag_wdata  = {{(32-TAG_STORE_W){1'b0}}, write_key[KEY_W-1:SET_W]};

  mcs_ram_256x64 u_meta_data_ram (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode),
    .ce           (macro_ce),
    .we           (macro_we),
    .addr         (macro_addr),
    .wdata        (write_data),
    .rdata        (data_rdata),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_data)
  );

  mcs_ram_256x32 u_meta_tag_ram (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode),
    .ce           (macro_ce),
    .we           (macro_we),
    .addr         (macro_addr),
    .wdata        (tag_wdata),
    .rdata        (tag_rdata),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_tag)
  );

  // set valid bits
  logic [255:0] set_valid;

  always_ff @(posedge clk) begin
    if (rst || valid_clear) begin
      set_valid <= '0;
    end else if (macro_we) begin
      set_valid[macro_addr] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: macro compare and miss-table probe
  // ---------------------------------------------------------------------------
  logic                  stage1_valid;
  logic [FAB_USED_W-1:0] stage1_cmd;
  logic                  stage1_set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_cmd       <= stage0_cmd;
    stage1_set_valid <= set_valid[stage0_set];
  end

  logic [KEY_W-1:0] stage1_key;
  logic [TAG_W-1:0] stage1_tag;
  logic             macro_hit;
  logic             macro_tag_ok;

  assign stage1_key   = line_key(stage1_cmd[FAB_LINE_LSB +: LINE_W]);
  assign stage1_tag   = stage1_cmd[FAB_TAG_LSB +: TAG_W];
  assign probe_key    = stage1_key;
  assign probe_column = stage1_cmd[FAB_LINE_LSB + LINE_COL_LSB +: 4];
  assign probe_tag    = stage1_tag;

  assign macro_hit    = stage1_set_valid && (tag_rdata[TAG_STORE_W-1:0] == stage1_key[KEY_W-1:SET_W]);
  assign macro_tag_ok = nibble(data_rdata, probe_column) == stage1_tag;

  // ---------------------------------------------------------------------------
  // Stage 2: hit, pending and allocation
  // ---------------------------------------------------------------------------
  logic                    stage2_valid;
  logic [FAB_USED_W-1:0]   stage2_cmd;
  logic                    stage2_macro_hit;
  logic                    stage2_macro_tag_ok;
  logic [MISS_ENTRIES-1:0] stage2_match;
  logic [MISS_ENTRIES-1:0] stage2_tag_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_cmd          <= stage1_cmd;
    stage2_macro_hit    <= macro_hit;
    stage2_macro_tag_ok <= macro_tag_ok;
    stage2_match        <= probe_match;
    stage2_tag_ok       <= probe_tag_ok;
  end

  // An entry written into the macros at the edge that opened this stage is
  // no longer in the table, and this lookup read the macros before it, so
  // the entry still answers as filled.
  logic [MISS_ENTRIES-1:0] held_match;
  logic                    held_hit;
  logic                    held_tag_ok;
  logic                    pending;
  logic                    hit;
  logic                    tag_ok;

  assign held_match  = stage2_match & (entry_filled | entry_written);
  assign held_hit    = |held_match;
  assign held_tag_ok = |(held_match & stage2_tag_ok);
  assign pending     = |(stage2_match & entry_waiting);
  assign hit         = stage2_macro_hit || held_hit;
  assign tag_ok      = held_hit ? held_tag_ok : stage2_macro_tag_ok;

  logic [LINE_W-1:0] stage2_line;
  logic              stage2_write;
  logic              owner_odd;

  assign stage2_line  = stage2_cmd[FAB_LINE_LSB +: LINE_W];
  assign stage2_write = stage2_cmd[FAB_WRITE];
  assign owner_odd    = stage2_line[LINE_ROW_LSB];

  assign alloc     = stage2_valid && !hit && !pending && (|entry_first_free);
  assign key_load  = stage2_valid && !stage2_macro_hit;
  assign alloc_key = line_key(stage2_line);

  // sector metadata state
  logic [1:0] hit_meta;

  assign hit_meta = (stage2_write || tag_ok) ? META_MATCH : META_MISMATCH;

  always_comb begin
    if (hit) begin
      result_meta_even = hit_meta;
      result_meta_odd  = hit_meta;
    end else if (alloc) begin
      result_meta_even = owner_odd ? META_UNCHECKED : META_FETCH;
      result_meta_odd  = owner_odd ? META_FETCH     : META_UNCHECKED;
    end else begin
      result_meta_even = META_UNCHECKED;
      result_meta_odd  = META_UNCHECKED;
    end
  end

  assign result_valid = stage2_valid;
  assign result_line  = stage2_line;
  assign result_write = stage2_write;
  assign result_id    = stage2_cmd[FAB_ID_LSB +: ID_W];
  assign result_miss  = alloc ? entry_number(entry_first_free) : '0;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign write_accepted = stage0_valid && stage0_cmd[FAB_WRITE];
  assign busy           = stage0_valid || stage1_valid || stage2_valid;

endmodule
