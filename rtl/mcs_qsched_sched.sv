// ============================================================================
// mcs_qsched_sched.sv : bank queues, pick and bank state of one sub-channel
// ============================================================================
module mcs_qsched_sched
  import mcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // enqueue
  input  logic                   enq_valid,
  input  logic [BANK_W-1:0]      enq_bank,
  input  logic [ROW_W-1:0]       enq_row,
  input  logic [COL_W-1:0]       enq_col,
  input  logic                   enq_write,
  input  logic                   enq_meta_fetch,
  output logic [5:0]             enq_entry,

  // write data arrival
  input  logic                   data_in_valid,
  input  logic [5:0]             data_in_entry,

  // active timing set, field k at bits 12k+11 to 12k
  input  logic [TIMINGS*12-1:0]  timing,

  // nomination and grant
  output logic                   nom_valid,
  output logic [2:0]             nom_type,
  output logic [BANK_W-1:0]      nom_bank,
  output logic [ROW_W-1:0]       nom_row,
  output logic [COL_W-1:0]       nom_col,
  output logic [5:0]             nom_entry,
  output logic                   nom_meta,
  input  logic                   grant,

  // entry released by a granted data command
  output logic                   release_valid,
  output logic [5:0]             release_entry,

  // sequencer
  input  logic                   dram_ready,
  input  logic                   close_all,
  output logic                   queue_empty,
  output logic                   banks_closed,
  output logic                   all_closed,
  output logic [6:0]             occupancy,
  output logic                   refresh_dropped
);

  localparam int DEPTH    = QUEUE_DEPTH;
  localparam int INDEX_W  = 6;
  localparam int TIMING_W = 12;

  // entries whose index has bit k set
  function automatic logic [DEPTH-1:0] index_plane(input int bit_position);
    logic [DEPTH-1:0] plane;
    for (int e = 0; e < DEPTH; e++) begin
      plane[e] = ((e >> bit_position) & 1) == 1;
    end
    return plane;
  endfunction

  // ==========================================================================
  // Timing fields
  // ==========================================================================
  logic [TIMING_W-1:0] t_rcd;
  logic [TIMING_W-1:0] t_rp;
  logic [TIMING_W-1:0] t_ras;
  logic [TIMING_W-1:0] t_rrd;
  logic [TIMING_W-1:0] t_faw;
  logic [TIMING_W-1:0] t_ccd;
  logic [TIMING_W-1:0] t_rtw;
  logic [TIMING_W-1:0] t_wtr;
  logic [TIMING_W-1:0] t_wr;
  logic [TIMING_W-1:0] t_rtp;
  logic [TIMING_W-1:0] t_rfc;
  logic [TIMING_W-1:0] t_refi;
  logic [TIMING_W-1:0] t_age;
  logic [TIMING_W:0]   age_rounded;
  logic [TIMING_W-1:0] ras_after_rcd;
  logic [TIMING_W-1:0] age_period;

  assign t_rcd  = timing[T_RCD*TIMING_W +: TIMING_W];
  assign t_rp   = timing[T_RP*TIMING_W +: TIMING_W];
  assign t_ras  = timing[T_RAS*TIMING_W +: TIMING_W];
  assign t_rrd  = timing[T_RRD*TIMING_W +: TIMING_W];
  assign t_faw  = timing[T_FAW*TIMING_W +: TIMING_W];
  assign t_ccd  = timing[T_CCD*TIMING_W +: TIMING_W];
  assign t_rtw  = timing[T_RTW*TIMING_W +: TIMING_W];
  assign t_wtr  = timing[T_WTR*TIMING_W +: TIMING_W];
  assign t_wr   = timing[T_WR*TIMING_W +: TIMING_W];
  assign t_rtp  = timing[T_RTP*TIMING_W +: TIMING_W];
  assign t_rfc  = timing[T_RFC*TIMING_W +: TIMING_W];
  assign t_refi = timing[T_REFI*TIMING_W +: TIMING_W];
  assign t_age  = timing[T_AGE*TIMING_W +: TIMING_W];

  // The tick period is AGE / 4 rounded up, so four periods never fall short
  // of AGE.
  assign age_rounded = {1'b0, t_age} + 13'd3;

  // The set changes only while the queue is empty, so one cycle of delay on
  // derived values is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      ras_after_rcd <= '0;
      age_period    <= 12'd1;
    end else begin
      ras_after_rcd <= (t_ras > t_rcd) ? t_ras - t_rcd : '0;
      age_period    <= (t_age == '0) ? 12'd1 : TIMING_W'(age_rounded >> 2);
    end
  end

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // entries
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_data_in;
  logic [DEPTH-1:0]        entry_sector_match;
  logic [DEPTH-1:0]        entry_aged;
  logic [DEPTH-1:0]        entry_guarded;
  logic [DEPTH-1:0]        entry_read_hint;
  logic [DEPTH-1:0]        entry_write_hint;
  logic [DEPTH-1:0]        entry_row_hint;
  logic [DEPTH-1:0]        entry_candidate;
  logic [DEPTH-1:0]        entry_read;
  logic [DEPTH-1:0]        entry_write_cmd;
  logic [DEPTH-1:0]        entry_act;
  logic [DEPTH-1:0]        entry_pre;
  logic [DEPTH-1:0]        entry_data;
  logic [DEPTH-1:0]        entry_meta;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_column_write;
  logic [DEPTH-1:0]        entry_data_ready;
  logic [DEPTH-1:0]        entry_row_hit;
  logic [COL_W-1:0]        entry_pick_col [DEPTH];
  logic [BANK_W-1:0]       entry_bank     [DEPTH];
  logic [ROW_W-1:0]        entry_row      [DEPTH];
  logic [COL_W-1:0]        entry_col      [DEPTH];

  // banks
  logic [BANKS-1:0]        bank_column_ok;
  logic [BANKS-1:0]        bank_row_ok;
  logic [BANKS-1:0]        bank_closed;
  logic [BANKS-1:0]        bank_idle;
  logic [BANKS-1:0]        bank_pre_now;
  logic [BANKS-1:0]        bank_rested;
  logic [BANKS-1:0]        bank_prea_ok;
  logic [ROW_W-1:0]        bank_open_row [BANKS];

  // sub-channel
  logic                    read_ok;
  logic                    write_ok;
  logic                    act_ok;
  logic                    pre_ok;
  logic                    read_hold_ok;
  logic                    write_hold_ok;
  logic                    refresh_clear;
  logic                    refresh_mode;

  // nominee as seen inside the core
  logic                    nom_busy;
  logic                    nom_hold;
  logic [BANK_W-1:0]       nom_bank_int;
  logic [ROW_W-1:0]        nom_row_int;
  logic [INDEX_W-1:0]      nom_entry_int;
  logic [DEPTH-1:0]        nom_onehot;
  logic                    nom_is_act;
  logic                    nom_is_pre;
  logic                    nom_is_prea;
  logic                    nom_is_ref;
  logic                    nom_is_read;
  logic                    nom_is_write;
  logic                    nom_is_data;
  logic                    nom_column;
  logic                    nom_all_banks;

  // ==========================================================================
  // Free entry
  // ==========================================================================
  // The free entry is chosen one edge ahead, so enq_entry leaves a register.
  // An offered entry stays free until it is taken, so the search skips it
  // and enq_valid only steers the update.
  logic [DEPTH-1:0]        free_view;
  logic [DEPTH-1:0]        free_next;
  logic [INDEX_W-1:0]      free_index_next;
  logic                    free_found_next;
  logic [DEPTH-1:0]        free_onehot;
  logic                    free_found;

  assign free_view = ~entry_valid & ~free_onehot;

  mcs_qs_first_one #(
    .INDEX_W (INDEX_W),
    .WIDTH   (DEPTH)
  ) u_free (
    .bits   (free_view),
    .found  (free_found_next),
    .onehot (free_next),
    .index  (free_index_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_onehot <= DEPTH'(1);
      free_found  <= 1'b1;
      enq_entry   <= '0;
    end else if (enq_valid || !free_found) begin
      free_onehot <= free_next;
      free_found  <= free_found_next;
      enq_entry   <= free_index_next;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e]    = enq_valid & free_onehot[e];
      entry_data_in[e] = data_in_valid & (data_in_entry == INDEX_W'(e));
    end
  end

  // ==========================================================================
  // Enqueue settle
  // ==========================================================================
  // The sector search and the row-hit lookup run in the cycle after the load,
  // from registered copies of the enqueue fields, and the predecessor pointer
  // is registered and written one cycle later. The new entry is not eligible
  // in either cycle.
  logic                    key_valid;
  logic [BANK_W-1:0]       key_bank;
  logic [ROW_W-1:0]        key_row;
  logic [COL_W-1:0]        key_col;
  logic [DEPTH-1:0]        settle;
  logic [DEPTH-1:0]        settle_late;
  logic [INDEX_W-1:0]      match_index;
  logic [INDEX_W-1:0]      settle_pred;
  logic                    settle_found;
  logic                    settle_pred_wait;
  logic                    settle_row_hit;
  logic                    match_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid   <= 1'b0;
      settle      <= '0;
      settle_late <= '0;
    end else begin
      key_valid   <= enq_valid & free_found;
      settle      <= entry_load;
      settle_late <= settle;
    end
  end

  // qualified by key_valid and settle, so no reset
  always_ff @(posedge clk) begin
    if (enq_valid) begin
      key_bank <= enq_bank;
      key_row  <= enq_row;
      key_col  <= enq_col;
    end
  end

  always_comb begin
    for (int k = 0; k < INDEX_W; k++) begin
      match_index[k] = |(entry_sector_match & index_plane(k));
    end
  end

  assign settle_row_hit = ~bank_closed[key_bank] & (bank_open_row[key_bank] == key_row);

  // youngest entry of the same sector, unless its data command leaves first
  assign match_released = nom_is_data & (|(entry_sector_match & nom_onehot));

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_found <= 1'b0;
      settle_pred  <= '0;
    end else begin
      settle_found <= (|entry_sector_match) & ~(grant & match_released);
      settle_pred  <= match_index;
    end
  end

  assign settle_pred_wait = settle_found & ~(grant & nom_is_data & (nom_entry_int == settle_pred));

  // ==========================================================================
  // Age
  // ==========================================================================
  logic [TIMING_W-1:0]     age_count;
  logic                    age_tick;
  logic                    aged_any;
  logic                    guard_any;
  logic                    age_search;
  logic                    search_pick;

  assign age_tick  = age_count <= 12'd1;
  assign guard_any = |entry_guarded;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= 12'd1;
    end else if (age_tick) begin
      age_count <= age_period;
    end else begin
      age_count <= age_count - 12'd1;
    end
  end

  // A search borrows one pick cycle, in which the candidates are the aged
  // entries, to mark the oldest of them. The nominee register ignores that
  // pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      aged_any    <= 1'b0;
      age_search  <= 1'b0;
      search_pick <= 1'b0;
    end else begin
      aged_any    <= |entry_aged;
      age_search  <= aged_any & ~guard_any & ~age_search & ~search_pick;
      search_pick <= age_search;
    end
  end

  // ==========================================================================
  // Guarded entry
  // ==========================================================================
  // The next command of the guarded entry decides which commands of the
  // other entries are held back. Nothing is held while its write data is
  // still missing.
  logic [DEPTH-1:0]        oldest;
  logic [BANK_W-1:0]       pick_bank;
  logic                    guard_hit_now;
  logic                    guard_write_now;
  logic                    guard_ready_now;
  logic                    guard_closed_now;
  logic                    guard_active;
  logic [BANK_W-1:0]       guard_bank;
  logic                    guard_column;
  logic                    guard_pre;
  logic                    guard_act;
  logic                    guard_write;

  assign guard_hit_now    = |(entry_guarded & entry_row_hit);
  assign guard_write_now  = |(entry_guarded & entry_column_write);
  assign guard_ready_now  = |(entry_guarded & entry_data_ready);
  assign guard_closed_now = bank_closed[guard_bank];

  // the bank comes from the pick of the search cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      guard_active <= 1'b0;
      guard_bank   <= '0;
      guard_column <= 1'b0;
      guard_pre    <= 1'b0;
      guard_act    <= 1'b0;
      guard_write  <= 1'b0;
    end else begin
      guard_active <= guard_any & guard_ready_now;
      guard_column <= guard_hit_now;
      guard_pre    <= ~guard_hit_now & ~guard_closed_now;
      guard_act    <= ~guard_hit_now & guard_closed_now;
      guard_write  <= guard_write_now;
      if (search_pick) begin
        guard_bank <= pick_bank;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic                    any_column;
  logic                    row_go;

  assign any_column = ((|entry_read_hint) & read_ok) | ((|entry_write_hint) & write_ok);
  assign row_go     = |entry_row_hint;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mcs_qs_entry u_entry (
      .clk              (clk),
      .rst              (rst),
      .test_mode        (test_mode),
      .load             (entry_load[e]),
      .enq_bank         (enq_bank),
      .enq_row          (enq_row),
      .enq_col          (enq_col),
      .enq_write        (enq_write),
      .enq_meta_fetch   (enq_meta_fetch),
      .data_in          (entry_data_in[e]),
      .settle           (settle[e]),
      .settle_late      (settle_late[e]),
      .key_valid        (key_valid),
      .key_bank         (key_bank),
      .key_row          (key_row),
      .key_col          (key_col),
      .settle_pred      (settle_pred),
      .settle_pred_wait (settle_pred_wait),
      .settle_row_hit   (settle_row_hit),
      .sector_match     (entry_sector_match[e]),
      .grant            (grant),
      .nom_busy         (nom_busy),
      .nom_onehot       (nom_onehot[e]),
      .nom_bank         (nom_bank_int),
      .nom_row          (nom_row_int),
      .nom_entry        (nom_entry_int),
      .nom_data         (nom_is_data),
      .nom_act          (nom_is_act),
      .nom_pre          (nom_is_pre),
      .nom_column       (nom_column),
      .nom_all_banks    (nom_all_banks),
      .bank_column_ok   (bank_column_ok),
      .bank_row_ok      (bank_row_ok),
      .bank_closed      (bank_closed),
      .read_ok          (read_ok),
      .write_ok         (write_ok),
      .act_ok           (act_ok),
      .pre_ok           (pre_ok),
      .age_tick         (age_tick),
      .age_search       (age_search),
      .search_pick      (search_pick),
      .picked           (oldest[e]),
      .guard_active     (guard_active),
      .guard_bank       (guard_bank),
      .guard_column     (guard_column),
      .guard_pre        (guard_pre),
      .guard_act        (guard_act),
      .guard_write      (guard_write),
      .aged             (entry_aged[e]),
      .guarded          (entry_guarded[e]),
      .any_column       (any_column),
      .row_go           (row_go),
      .read_hint        (entry_read_hint[e]),
      .write_hint       (entry_write_hint[e]),
      .row_hint         (entry_row_hint[e]),
      .valid            (entry_valid[e]),
      .candidate        (entry_candidate[e]),
      .pick_read        (entry_read[e]),
      .pick_write       (entry_write_cmd[e]),
      .pick_act         (entry_act[e]),
      .pick_pre         (entry_pre[e]),
      .pick_data        (entry_data[e]),
      .pick_meta        (entry_meta[e]),
      .pick_col         (entry_pick_col[e]),
      .bank             (entry_bank[e]),
      .row              (entry_row[e]),
      .col              (entry_col[e]),
      .write            (entry_write[e]),
      .column_write     (entry_column_write[e]),
      .data_ready       (entry_data_ready[e]),
      .row_hit          (entry_row_hit[e])
    );
  end

  // ==========================================================================
  // Oldest candidate
  // ==========================================================================
  mcs_qs_age_matrix #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk       (clk),
    .load      (entry_load),
    .candidate (entry_candidate),
    .oldest    (oldest)
  );

  // ==========================================================================
  // Pick fields
  // ==========================================================================
  logic                    pick_valid;
  logic                    pick_read;
  logic                    pick_write_cmd;
  logic                    pick_act;
  logic                    pick_pre;
  logic                    pick_data;
  logic                    pick_meta;
  logic [2:0]              pick_command;
  logic [ROW_W-1:0]        pick_row_address;
  logic [COL_W-1:0]        pick_col;
  logic [INDEX_W-1:0]      pick_entry;

  // Every candidate holds exactly one command, so the pick is valid whenever
  // any entry is a candidate.
  assign pick_valid = |entry_candidate;

  // one-hot AND-OR of the entry fields
  always_comb begin
    pick_read        = |(oldest & entry_read);
    pick_write_cmd   = |(oldest & entry_write_cmd);
    pick_act         = |(oldest & entry_act);
    pick_pre         = |(oldest & entry_pre);
    pick_data        = |(oldest & entry_data);
    pick_meta        = |(oldest & entry_meta);
    pick_command     = {pick_pre, pick_read | pick_write_cmd, pick_act | pick_write_cmd};
    pick_bank        = '0;
    pick_row_address = '0;
    pick_col         = '0;
    for (int e = 0; e < DEPTH; e++) begin
      pick_bank        = pick_bank | (entry_bank[e] & {BANK_W{oldest[e]}});
      pick_row_address = pick_row_address | (entry_row[e] & {ROW_W{oldest[e]}});
      pick_col         = pick_col | (entry_pick_col[e] & {COL_W{oldest[e]}});
    end
    for (int k = 0; k < INDEX_W; k++) begin
      pick_entry[k] = |(oldest & index_plane(k));
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [TIMING_W-1:0]     bank_wait;

  // one wait value serves every bank, since only the nominee's bank loads it
  always_comb begin
    if (nom_is_act) begin
      bank_wait = t_rcd;
    end else if (nom_is_read) begin
      bank_wait = t_rtp;
    end else if (nom_is_write) begin
      bank_wait = t_wr;
    end else begin
      bank_wait = t_rp;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic aimed;

    assign aimed = nom_bank_int == BANK_W'(b);

    mcs_qs_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .ras_after_rcd (ras_after_rcd),
      .nom_wait      (bank_wait),
      .grant         (grant),
      .nom_act       (nom_is_act & aimed),
      .nom_pre       ((nom_is_pre & aimed) | nom_is_prea),
      .nom_column    (nom_column & aimed),
      .nom_row       (nom_row_int),
      .column_ok     (bank_column_ok[b]),
      .row_ok        (bank_row_ok[b]),
      .closed        (bank_closed[b]),
      .idle          (bank_idle[b]),
      .pre_now       (bank_pre_now[b]),
      .rested        (bank_rested[b]),
      .prea_ok       (bank_prea_ok[b]),
      .open_row      (bank_open_row[b])
    );
  end

  // ==========================================================================
  // Sub-channel timers and refresh
  // ==========================================================================
  mcs_qs_timers u_timers (
    .clk           (clk),
    .rst           (rst),
    .t_ccd         (t_ccd),
    .t_rtw         (t_rtw),
    .t_wtr         (t_wtr),
    .t_rrd         (t_rrd),
    .t_faw         (t_faw),
    .t_rfc         (t_rfc),
    .grant         (grant),
    .nom_read      (nom_is_read),
    .nom_write     (nom_is_write),
    .nom_act       (nom_is_act),
    .nom_ref       (nom_is_ref),
    .nom_all_banks (nom_all_banks),
    .read_ok       (read_ok),
    .write_ok      (write_ok),
    .act_ok        (act_ok),
    .pre_ok        (pre_ok),
    .read_hold_ok  (read_hold_ok),
    .write_hold_ok (write_hold_ok),
    .refresh_clear (refresh_clear)
  );

  mcs_qs_refresh u_refresh (
    .clk             (clk),
    .rst             (rst),
    .dram_ready      (dram_ready),
    .t_refi          (t_refi),
    .refresh_granted (grant & nom_is_ref),
    .refresh_mode    (refresh_mode),
    .refresh_dropped (refresh_dropped)
  );

  // ==========================================================================
  // Refresh and precharge-all commands
  // ==========================================================================
  logic                    prea_done;
  logic                    prea_pending;
  logic                    pre_found;
  logic [BANK_W-1:0]       pre_bank;
  logic                    special_valid;
  logic [2:0]              special_type;

  assign prea_pending = close_all & ~prea_done;

  mcs_qs_first_one #(
    .INDEX_W (BANK_W),
    .WIDTH   (BANKS)
  ) u_pre_bank (
    .bits   (bank_pre_now),
    .found  (pre_found),
    .onehot (),
    .index  (pre_bank)
  );

  // refresh closes the open banks one by one, then issues REF
  always_comb begin
    special_valid = 1'b0;
    special_type  = CMD_NOP;
    if (refresh_mode) begin
      if (!(&bank_closed)) begin
        special_valid = pre_found;
        special_type  = CMD_PRE;
      end else begin
        special_valid = (&bank_rested) & refresh_clear;
        special_type  = CMD_REF;
      end
    end else if (prea_pending) begin
      special_valid = (&bank_prea_ok) & refresh_clear;
      special_type  = CMD_PREA;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prea_done    <= 1'b0;
      banks_closed <= 1'b0;
    end else begin
      prea_done    <= close_all & (prea_done | (grant & nom_is_prea));
      banks_closed <= close_all & prea_done & (&bank_idle);
    end
  end

  // QSTATUS reads the bank machines, not the sequencer's handshake flag
  always_ff @(posedge clk) begin
    if (rst) begin
      all_closed <= 1'b1;
    end else begin
      all_closed <= &bank_closed;
    end
  end

  // ==========================================================================
  // Nominee register
  // ==========================================================================
  // The core keeps its own copy of the nominee, and the ports leave separate
  // registers that nothing inside reads, so that they can be placed at the
  // pins. The address fields of the core copy are qualified by the decoded
  // command and need no reset.
  typedef struct packed {
    logic               valid;
    logic               hold;
    logic [2:0]         command;
    logic [BANK_W-1:0]  bank;
    logic [ROW_W-1:0]   row;
    logic [COL_W-1:0]   col;
    logic [INDEX_W-1:0] entry;
    logic               meta;
    logic [DEPTH-1:0]   onehot;
    logic               is_act;
    logic               is_pre;
    logic               is_prea;
    logic               is_ref;
    logic               is_read;
    logic               is_write;
    logic               is_data;
  } nominee_t;

  nominee_t                current;
  nominee_t                from_pick;
  nominee_t                from_other;
  nominee_t                next;
  logic                    nom_valid_int;
  logic [COL_W-1:0]        nom_col_int;
  logic                    nom_meta_int;
  logic                    held_write;
  logic [COL_W-1:0]        held_col;
  logic                    pick_allowed;
  logic                    take_pick;
  logic                    hold_ready;

  assign nom_column    = nom_is_read | nom_is_write;
  assign nom_all_banks = nom_is_prea | nom_is_ref;
  assign nom_meta_int  = nom_is_read & ~nom_is_data;
  assign pick_allowed  = dram_ready & ~refresh_mode & ~prea_pending & ~search_pick;
  assign hold_ready    = dram_ready & (nom_is_write ? write_hold_ok : read_hold_ok);

  always_comb begin
    current          = '0;
    current.valid    = nom_valid_int;
    current.hold     = nom_hold;
    current.command  = {nom_is_pre | nom_all_banks, nom_column | nom_is_ref, nom_is_act | nom_is_write | nom_is_prea};
    current.bank     = nom_bank_int;
    current.row      = nom_row_int;
    current.col      = nom_col_int;
    current.entry    = nom_entry_int;
    current.meta     = nom_meta_int;
    current.onehot   = nom_onehot;
    current.is_act   = nom_is_act;
    current.is_pre   = nom_is_pre;
    current.is_prea  = nom_is_prea;
    current.is_ref   = nom_is_ref;
    current.is_read  = nom_is_read;
    current.is_write = nom_is_write;
    current.is_data  = nom_is_data;
  end

  // data command of the held entry, read back through its one-hot
  always_comb begin
    held_write = |(nom_onehot & entry_write);
    held_col   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      held_col = held_col | (entry_col[e] & {COL_W{nom_onehot[e]}});
    end
  end

  // The pick reaches the register through the last select only, and the
  // late grant steers that select.
  assign take_pick = pick_allowed & ((grant & ~nom_meta_int) | ~nom_busy);

  always_comb begin
    from_pick          = '0;
    from_pick.valid    = pick_valid;
    from_pick.command  = pick_command;
    from_pick.bank     = pick_bank;
    from_pick.row      = pick_row_address;
    from_pick.col      = pick_col;
    from_pick.entry    = pick_entry;
    from_pick.meta     = pick_meta;
    from_pick.onehot   = oldest;
    from_pick.is_act   = pick_act;
    from_pick.is_pre   = pick_pre;
    from_pick.is_read  = pick_read;
    from_pick.is_write = pick_write_cmd;
    from_pick.is_data  = pick_data;
  end

  // every other next state
  always_comb begin
    from_other = current;
    if (grant && nom_meta_int) begin
      // metadata read issued, the entry stays with its data command
      from_other.valid    = 1'b0;
      from_other.hold     = 1'b1;
      from_other.meta     = 1'b0;
      from_other.command  = held_write ? CMD_WR : CMD_RD;
      from_other.col      = held_col;
      from_other.is_read  = ~held_write;
      from_other.is_write = held_write;
      from_other.is_data  = 1'b1;
    end else if (grant || !nom_busy) begin
      // refresh and precharge-all load only into an empty register
      from_other      = '0;
      from_other.bank = pre_bank;
      if (!nom_busy && special_valid) begin
        from_other.valid   = 1'b1;
        from_other.command = special_type;
        from_other.is_pre  = special_type == CMD_PRE;
        from_other.is_prea = special_type == CMD_PREA;
        from_other.is_ref  = special_type == CMD_REF;
      end
    end else if (nom_hold) begin
      from_other.valid = nom_valid_int | hold_ready;
    end
  end

  assign next = take_pick ? from_pick : from_other;

  // core copy
  always_ff @(posedge clk) begin
    if (rst) begin
      nom_valid_int <= 1'b0;
      nom_busy      <= 1'b0;
      nom_hold      <= 1'b0;
      nom_is_act    <= 1'b0;
      nom_is_pre    <= 1'b0;
      nom_is_prea   <= 1'b0;
      nom_is_ref    <= 1'b0;
      nom_is_read   <= 1'b0;
      nom_is_write  <= 1'b0;
      nom_is_data   <= 1'b0;
    end else begin
      nom_valid_int <= next.valid;
      nom_busy      <= next.valid | next.hold;
      nom_hold      <= next.hold;
      nom_is_act    <= next.is_act;
      nom_is_pre    <= next.is_pre;
      nom_is_prea   <= next.is_prea;
      nom_is_ref    <= next.is_ref;
      nom_is_read   <= next.is_read;
      nom_is_write  <= next.is_write;
      nom_is_data   <= next.is_data;
    end
  end

  always_ff @(posedge clk) begin
    nom_bank_int  <= next.bank;
    nom_row_int   <= next.row;
    nom_col_int   <= next.col;
    nom_entry_int <= next.entry;
    nom_onehot    <= next.onehot;
  end

  // Port registers hold the inverted value. The library flops have only an
  // inverting output, so the port then leaves the flop without a gate.
  logic                    port_valid_n;
  logic [2:0]              port_type_n;
  logic [BANK_W-1:0]       port_bank_n;
  logic [ROW_W-1:0]        port_row_n;
  logic [COL_W-1:0]        port_col_n;
  logic [INDEX_W-1:0]      port_entry_n;
  logic                    port_meta_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_n <= 1'b1;
      port_type_n  <= ~CMD_NOP;
      port_bank_n  <= '1;
      port_row_n   <= '1;
      port_col_n   <= '1;
      port_entry_n <= '1;
      port_meta_n  <= 1'b1;
    end else begin
      port_valid_n <= ~next.valid;
      port_type_n  <= ~next.command;
      port_bank_n  <= ~next.bank;
      port_row_n   <= ~next.row;
      port_col_n   <= ~next.col;
      port_entry_n <= ~next.entry;
      port_meta_n  <= ~next.meta;
    end
  end

  assign nom_valid = ~port_valid_n;
  assign nom_type  = ~port_type_n;
  assign nom_bank  = ~port_bank_n;
  assign nom_row   = ~port_row_n;
  assign nom_col   = ~port_col_n;
  assign nom_entry = ~port_entry_n;
  assign nom_meta  = ~port_meta_n;

  // ==========================================================================
  // Release and status
  // ==========================================================================
  logic [6:0]              occupancy_next;

  always_comb begin
    occupancy_next = occupancy;
    if (enq_valid && free_found) begin
      occupancy_next = occupancy_next + 7'd1;
    end
    if (grant && nom_is_data) begin
      occupancy_next = occupancy_next - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_entry <= '0;
      occupancy     <= 7'd0;
      queue_empty   <= 1'b1;
    end else begin
      release_valid <= grant & nom_is_data;
      release_entry <= nom_entry_int;
      occupancy     <= occupancy_next;
      queue_empty   <= occupancy_next == 7'd0;
    end
  end

endmodule
