// ============================================================================
// mcs_frontend.sv : front-end partition, request split and metadata cache
// ============================================================================
module mcs_frontend
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // BIST
  input  logic                  bist_mode,
  input  logic                  bist_start,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic [1:0]            bist_fail,

  // configuration chain
  input  logic                  cfg_in_valid,
  input  logic [CFG_W-1:0]      cfg_in_flit,
  output logic                  cfg_out_valid,
  output logic [CFG_W-1:0]      cfg_out_flit,

  // fabric, through the top's port registers
  input  logic                  req_valid,
  input  logic [FAB_USED_W-1:0] req_cmd,
  output logic                  req_ready,
  input  logic                  wdat_valid,
  input  logic [BEAT_W-1:0]     wdat_data,
  output logic                  wdat_ready,

  // metadata fill
  input  logic                  fill_valid,
  input  logic [MISS_W-1:0]     fill_index,
  input  logic [META_W-1:0]     fill_data,

  // sector bus to the queue schedulers
  output logic [3:0]            sec_valid,
  output logic [SEC_W-1:0]      sec_cmd_even,
  output logic [SEC_W-1:0]      sec_cmd_odd,
  output logic [BEAT_W-1:0]     sec_wdata,
  input  logic [3:0]            credit_return,

  // sequencer
  input  logic                  freeze,
  input  logic                  fill_discard,
  output logic                  idle,
  output logic                  miss_empty
);

  localparam int KEY_W       = 23;
  localparam int QUEUE_PTR_W = 4;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement, so the RTL ties the outputs off.
  // verilator lint_off UNUSEDSIGNAL
  logic       scan_enable_unused;
  logic [15:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_enable_unused = scan_en;
  assign scan_in_unused     = scan_in;
  assign scan_out           = '0;

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  // bist_mode is used as it arrives, without a register, so that the mode's
  // case analysis on the port reaches the collar selects.
  logic       bist_start_q;
  logic       controller_busy;
  logic       controller_done;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_invert;
  logic       bist_checker;
  logic       bist_clear;
  logic       bist_fail_data;
  logic       bist_fail_tag;
  logic       valid_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  mcs_bist_ctrl #(
    .ADDR_W (8)
  ) u_bist_ctrl (
    .clk         (clk),
    .rst         (rst),
    .bist_mode   (bist_mode),
    .start       (bist_start_q),
    .busy        (controller_busy),
    .done        (controller_done),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_invert  (bist_invert),
    .mem_checker (bist_checker),
    .mem_clear   (bist_clear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_busy <= controller_busy;
      bist_done <= controller_done;
      bist_fail <= {bist_fail_tag, bist_fail_data};
    end
  end

  // the metadata valid bits are cleared as the run ends
  assign valid_clear = controller_done && !bist_done;

  // ---------------------------------------------------------------------------
  // Lookup and miss table
  // ---------------------------------------------------------------------------
  logic [KEY_W-1:0]        probe_key;
  logic [3:0]              probe_column;
  logic [TAG_W-1:0]        probe_tag;
  logic [MISS_ENTRIES-1:0] probe_match;
  logic [MISS_ENTRIES-1:0] probe_tag_ok;
  logic [MISS_ENTRIES-1:0] entry_waiting;
  logic [MISS_ENTRIES-1:0] entry_filled;
  logic [MISS_ENTRIES-1:0] entry_written;
  logic [MISS_ENTRIES-1:0] entry_first_free;
  logic                    alloc;
  logic                    key_load;
  logic [KEY_W-1:0]        alloc_key;
  logic                    write_slot;
  logic                    write_valid;
  logic [KEY_W-1:0]        write_key;
  logic [META_W-1:0]       write_data;
  logic [MISS_W-1:0]       used_count;
  logic                    used_any;
  logic                    alloc_last;
  logic [MISS_W-1:0]       filled_count;

  logic                    result_valid;
  logic [LINE_W-1:0]       result_line;
  logic                    result_write;
  logic [ID_W-1:0]         result_id;
  logic [1:0]              result_meta_even;
  logic [1:0]              result_meta_odd;
  logic [MISS_W-1:0]       result_miss;
  logic                    write_accepted;
  logic                    lookup_busy;

  mcs_fe_lookup #(
    .KEY_W (KEY_W)
  ) u_lookup (
    .clk              (clk),
    .rst              (rst),
    .bist_mode        (bist_mode),
    .req_valid        (req_valid),
    .req_cmd          (req_cmd),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail_data   (bist_fail_data),
    .bist_fail_tag    (bist_fail_tag),
    .valid_clear      (valid_clear),
    .probe_key        (probe_key),
    .probe_column     (probe_column),
    .probe_tag        (probe_tag),
    .probe_match      (probe_match),
    .probe_tag_ok     (probe_tag_ok),
    .entry_waiting    (entry_waiting),
    .entry_filled     (entry_filled),
    .entry_written    (entry_written),
    .entry_first_free (entry_first_free),
    .alloc            (alloc),
    .key_load         (key_load),
    .alloc_key        (alloc_key),
    .write_slot       (write_slot),
    .write_valid      (write_valid),
    .write_key        (write_key),
    .write_data       (write_data),
    .result_valid     (result_valid),
    .result_line      (result_line),
    .result_write     (result_write),
    .result_id        (result_id),
    .result_meta_even (result_meta_even),
    .result_meta_odd  (result_meta_odd),
    .result_miss      (result_miss),
    .write_accepted   (write_accepted),
    .busy             (lookup_busy)
  );

  mcs_fe_miss_table #(
    .KEY_W (KEY_W)
  ) u_miss_table (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .fill_valid       (fill_valid),
    .fill_index       (fill_index),
    .fill_data        (fill_data),
    .fill_discard     (fill_discard),
    .probe_key        (probe_key),
    .probe_column     (probe_column),
    .probe_tag        (probe_tag),
    .probe_match      (probe_match),
    .probe_tag_ok     (probe_tag_ok),
    .entry_waiting    (entry_waiting),
    .entry_filled     (entry_filled),
    .entry_written    (entry_written),
    .entry_first_free (entry_first_free),
    .alloc            (alloc),
    .key_load         (key_load),
    .alloc_key        (alloc_key),
    .write_slot       (write_slot),
    .write_valid      (write_valid),
    .write_key        (write_key),
    .write_data       (write_data),
    .used_count       (used_count),
    .used_any         (used_any),
    .alloc_last       (alloc_last),
    .filled_count     (filled_count)
  );

  // ---------------------------------------------------------------------------
  // Write beats and dispatch
  // ---------------------------------------------------------------------------
  logic                   beat_ready;
  logic [BEAT_W-1:0]      beat_data;
  logic                   beat_pop;
  logic                   owed_none;
  logic [QUEUE_PTR_W:0]   queue_used;
  logic                   dispatch_busy;

  mcs_fe_beats u_beats (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .wdat_valid     (wdat_valid),
    .wdat_data      (wdat_data),
    .wdat_ready     (wdat_ready),
    .freeze         (freeze),
    .write_accepted (write_accepted),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .owed_none      (owed_none)
  );

  mcs_fe_dispatch #(
    .PTR_W (QUEUE_PTR_W)
  ) u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .push_valid     (result_valid),
    .push_line      (result_line),
    .push_write     (result_write),
    .push_id        (result_id),
    .push_meta_even (result_meta_even),
    .push_meta_odd  (result_meta_odd),
    .push_miss      (result_miss),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .sec_valid      (sec_valid),
    .sec_cmd_even   (sec_cmd_even),
    .sec_cmd_odd    (sec_cmd_odd),
    .sec_wdata      (sec_wdata),
    .queue_used     (queue_used),
    .busy           (dispatch_busy)
  );

  // ---------------------------------------------------------------------------
  // Admission and status
  // ---------------------------------------------------------------------------
  mcs_fe_admit #(
    .QUEUE_PTR_W (QUEUE_PTR_W)
  ) u_admit (
    .clk           (clk),
    .rst           (rst),
    .used_count    (used_count),
    .used_any      (used_any),
    .alloc_last    (alloc_last),
    .filled_count  (filled_count),
    .fill_writing  (write_valid),
    .queue_used    (queue_used),
    .push_valid    (result_valid),
    .push_pair     (result_line[LINE_PAIR]),
    .credit_return (credit_return),
    .lookup_busy   (lookup_busy),
    .dispatch_busy (dispatch_busy),
    .owed_none     (owed_none),
    .req_ready     (req_ready),
    .idle          (idle),
    .miss_empty    (miss_empty)
  );

  mcs_fe_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_flit   (cfg_in_flit),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_flit  (cfg_out_flit),
    .idle          (idle),
    .used_count    (used_count),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
