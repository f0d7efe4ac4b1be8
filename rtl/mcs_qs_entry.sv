// ============================================================================
// mcs_qs_entry.sv : one queue entry, its compares and eligibility
// ============================================================================
module mcs_qs_entry
  import mcs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // enqueue
  input  logic              load,
  input  logic [BANK_W-1:0] enq_bank,
  input  logic [ROW_W-1:0]  enq_row,
  input  logic [COL_W-1:0]  enq_col,
  input  logic              enq_write,
  input  logic              enq_meta_fetch,
  input  logic              data_in,

  // two settle cycles after the load, against the registered enqueue fields
  input  logic              settle,
  input  logic              settle_late,
  input  logic              key_valid,
  input  logic [BANK_W-1:0] key_bank,
  input  logic [ROW_W-1:0]  key_row,
  input  logic [COL_W-1:0]  key_col,
  input  logic [5:0]        settle_pred,
  input  logic              settle_pred_wait,
  input  logic              settle_row_hit,
  output logic              sector_match,

  // nominee, decoded and low while the register is empty
  input  logic              grant,
  input  logic              nom_busy,
  input  logic              nom_onehot,
  input  logic [BANK_W-1:0] nom_bank,
  input  logic [ROW_W-1:0]  nom_row,
  input  logic [5:0]        nom_entry,
  input  logic              nom_data,
  input  logic              nom_act,
  input  logic              nom_pre,
  input  logic              nom_column,
  input  logic              nom_all_banks,

  // bank and sub-channel readiness
  input  logic [BANKS-1:0]  bank_column_ok,
  input  logic [BANKS-1:0]  bank_row_ok,
  input  logic [BANKS-1:0]  bank_closed,
  input  logic              read_ok,
  input  logic              write_ok,
  input  logic              act_ok,
  input  logic              pre_ok,

  // age limit
  input  logic              age_tick,
  input  logic              age_search,
  input  logic              search_pick,
  input  logic              picked,
  input  logic              guard_active,
  input  logic [BANK_W-1:0] guard_bank,
  input  logic              guard_column,
  input  logic              guard_pre,
  input  logic              guard_act,
  input  logic              guard_write,
  output logic              aged,
  output logic              guarded,

  // pick
  input  logic              any_column,
  input  logic              row_go,
  output logic              read_hint,
  output logic              write_hint,
  output logic              row_hint,
  output logic              valid,
  output logic              candidate,
  output logic              pick_read,
  output logic              pick_write,
  output logic              pick_act,
  output logic              pick_pre,
  output logic              pick_data,
  output logic              pick_meta,
  output logic [COL_W-1:0]  pick_col,

  // fields
  output logic [BANK_W-1:0] bank,
  output logic [ROW_W-1:0]  row,
  output logic [COL_W-1:0]  col,
  output logic              write,
  output logic              column_write,
  output logic              data_ready,
  output logic              row_hit
);

  logic       entry_clk;
  logic       pred_clk;
  logic [5:0] pred;
  logic       meta_fetch;
  logic       row_hit_now;
  logic       settling;
  logic       granted_valid;
  logic       granted_meta;
  logic       granted_hit;
  logic       granted_pred_wait;
  logic       pred_wait;
  logic       tail;
  logic [2:0] age;
  logic       age_done;
  logic       nom_selected;
  logic       same_sector;
  logic       nom_same_bank;
  logic       nom_same_row;
  logic       guard_same_bank;
  logic       pred_is_nominee;
  logic       pred_clear;
  logic       ready_base;
  logic       column_free;
  logic       row_free;
  logic       column_blocked;
  logic       row_blocked;
  logic       stage_column;
  logic       stage_row;
  logic       needs_act;
  logic       column_timing;
  logic       row_timing;
  logic       column_hint;
  logic       column_eligible;
  logic       row_eligible;
  logic       candidate_next;

  // ==========================================================================
  // Fields written at enqueue
  // ==========================================================================
  mcs_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (entry_clk)
  );

  // qualified by valid, so no reset
  always_ff @(posedge entry_clk) begin
    bank  <= enq_bank;
    row   <= enq_row;
    col   <= enq_col;
    write <= enq_write;
  end

  // the predecessor pointer arrives in the second settle cycle
  mcs_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (settle_late),
    .test_mode (test_mode),
    .gclk      (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    pred <= settle_pred;
  end

  // ==========================================================================
  // Compares
  // ==========================================================================
  assign nom_selected    = nom_onehot & nom_busy;
  assign same_sector     = (bank == key_bank) & (row == key_row) & (col == key_col);
  assign sector_match    = valid & tail & ~settle & same_sector;
  assign nom_same_bank   = bank == nom_bank;
  assign nom_same_row    = row == nom_row;
  assign guard_same_bank = bank == guard_bank;
  assign pred_is_nominee = pred == nom_entry;

  // ==========================================================================
  // Entry state
  // ==========================================================================
  // The state after a grant is prepared early, so the late grant only
  // selects.
  assign row_hit_now       = settle ? settle_row_hit : row_hit;
  assign granted_valid     = valid & ~(nom_selected & nom_data);
  assign granted_meta      = meta_fetch & ~(nom_selected & nom_column & ~nom_data);
  assign granted_hit       = (nom_act & nom_same_bank & nom_same_row)
                           | (row_hit_now & ~((nom_pre & nom_same_bank) | nom_all_banks));
  assign granted_pred_wait = pred_wait & ~(nom_data & pred_is_nominee);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= 1'b0;
      meta_fetch <= 1'b0;
      data_ready <= 1'b0;
      row_hit    <= 1'b0;
      pred_wait  <= 1'b0;
      tail       <= 1'b0;
    end else if (load) begin
      valid      <= 1'b1;
      meta_fetch <= enq_meta_fetch;
      data_ready <= ~enq_write | data_in;
      row_hit    <= 1'b0;
      pred_wait  <= 1'b0;
      tail       <= 1'b1;
    end else begin
      valid      <= grant ? granted_valid : valid;
      meta_fetch <= grant ? granted_meta : meta_fetch;
      row_hit    <= grant ? granted_hit : row_hit_now;
      if (data_in) begin
        data_ready <= 1'b1;
      end
      // pred still holds the last occupant's pointer before this edge
      if (settle_late) begin
        pred_wait <= settle_pred_wait;
      end else begin
        pred_wait <= grant ? granted_pred_wait : pred_wait;
      end
      if (key_valid && sector_match) begin
        tail <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Waiting time
  // ==========================================================================
  // The count saturates at five ticks. Four tick periods cover at least AGE
  // cycles, so an entry is aged only after it has waited longer than AGE.
  assign age_done = age[2] & age[0];

  always_ff @(posedge clk) begin
    if (rst || load) begin
      age <= 3'd0;
    end else if (age_tick && !age_done) begin
      age <= age + 3'd1;
    end
  end

  assign aged = valid & age_done & ~(nom_selected & nom_data);

  // A search marks the oldest aged entry as guarded. The mark falls one
  // cycle after the entry's data command has been granted.
  always_ff @(posedge clk) begin
    if (rst || load) begin
      guarded <= 1'b0;
    end else begin
      guarded <= valid & (guarded | (search_pick & picked));
    end
  end

  // ==========================================================================
  // Age limit
  // ==========================================================================
  // While the guarded entry is old, commands of the other entries that
  // would delay its next command are held back.
  assign column_write   = write & ~meta_fetch;
  assign column_blocked = guard_active & ~guarded
                        & ((guard_column & (column_write ^ guard_write)) | (guard_pre & guard_same_bank));
  assign row_blocked    = guard_active & ~guarded
                        & ((guard_column & guard_same_bank) | (guard_act & bank_closed[bank]));

  // ==========================================================================
  // Entry stage
  // ==========================================================================
  // The nominee is taken as issued at the next edge. A row command blocks
  // its bank and a column command blocks only precharges of its bank.
  assign pred_clear  = ~pred_wait | (nom_data & pred_is_nominee);
  assign settling    = settle | settle_late;
  assign ready_base  = valid & ~settling & data_ready & pred_clear & ~nom_selected;
  assign column_free = ~(((nom_act | nom_pre) & nom_same_bank) | nom_all_banks);
  assign row_free    = ~(((nom_act | nom_pre | nom_column) & nom_same_bank) | nom_all_banks);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_column <= 1'b0;
      stage_row    <= 1'b0;
      needs_act    <= 1'b0;
    end else begin
      stage_column <= ready_base & row_hit & bank_column_ok[bank] & column_free & ~column_blocked;
      stage_row    <= ready_base & ~row_hit & bank_row_ok[bank] & row_free & ~row_blocked;
      needs_act    <= bank_closed[bank];
    end
  end

  // ==========================================================================
  // Candidate stage
  // ==========================================================================
  // The hints skip the nominee's bank check to shorten the any_column and
  // row_go paths. A spurious hint can cost one empty pick, but a row command
  // never passes an eligible row hit unless it belongs to the guarded
  // entry.
  assign column_timing   = column_write ? write_ok : read_ok;
  assign row_timing      = needs_act ? act_ok : pre_ok;
  assign column_hint     = stage_column & ~nom_selected;
  assign read_hint       = column_hint & ~column_write;
  assign write_hint      = column_hint & column_write;
  assign row_hint        = guarded & stage_row & ~nom_selected & row_timing;
  assign column_eligible = column_hint & column_free & column_timing;
  assign row_eligible    = stage_row & row_free & ~nom_selected & row_timing;

  always_comb begin
    if (age_search) begin
      candidate_next = aged;
    end else if (any_column && !row_go) begin
      candidate_next = column_eligible;
    end else begin
      candidate_next = row_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate  <= 1'b0;
      pick_read  <= 1'b0;
      pick_write <= 1'b0;
      pick_act   <= 1'b0;
      pick_pre   <= 1'b0;
    end else begin
      candidate  <= candidate_next;
      pick_read  <= column_eligible & ~column_write;
      pick_write <= column_eligible & column_write;
      pick_act   <= row_eligible & needs_act;
      pick_pre   <= row_eligible & ~needs_act;
    end
  end

  // ==========================================================================
  // Nominee fields
  // ==========================================================================
  // Formed here from registers, so the pick ends in a plain one-hot AND-OR.
  assign pick_meta = pick_read & meta_fetch;
  assign pick_data = (pick_read & ~meta_fetch) | pick_write;
  assign pick_col  = meta_fetch ? (META_COL_BASE | {4'b0000, col[5:4]}) : col;

endmodule
