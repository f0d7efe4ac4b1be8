// ============================================================================
// mcs_top.sv : LPDDR6 sub-channel scheduler, top level
// ============================================================================
module mcs_top
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [103:0]          scan_in,
  output logic [103:0]          scan_out,

  // fabric requests
  input  logic                  fab_req_valid,
  output logic                  fab_req_ready,
  input  logic [FAB_CMD_W-1:0]  fab_req_cmd,
  input  logic                  fab_wdat_valid,
  output logic                  fab_wdat_ready,
  input  logic [BEAT_W-1:0]     fab_wdat_data,

  // read completion and metadata fill
  output logic [3:0]            rdc_valid,
  output logic [4*ID_W-1:0]     rdc_id,
  output logic [7:0]            rdc_kind,
  input  logic                  rdc_fill_valid,
  input  logic [MISS_W-1:0]     rdc_fill_index,
  input  logic [META_W-1:0]     rdc_fill_data,

  // DFI, sub-channel 0
  output logic                  dfi0_cmd_valid,
  output logic [2:0]            dfi0_cmd_type,
  output logic [BANK_W-1:0]     dfi0_cmd_bank,
  output logic [ROW_W-1:0]      dfi0_cmd_row,
  output logic [COL_W-1:0]      dfi0_cmd_col,
  output logic                  dfi0_cmd_target,
  output logic                  dfi0_wrdata_valid,
  output logic [DFI_DATA_W-1:0] dfi0_wrdata,

  // DFI, sub-channel 1
  output logic                  dfi1_cmd_valid,
  output logic [2:0]            dfi1_cmd_type,
  output logic [BANK_W-1:0]     dfi1_cmd_bank,
  output logic [ROW_W-1:0]      dfi1_cmd_row,
  output logic [COL_W-1:0]      dfi1_cmd_col,
  output logic                  dfi1_cmd_target,
  output logic                  dfi1_wrdata_valid,
  output logic [DFI_DATA_W-1:0] dfi1_wrdata,

  // DFI, sub-channel 2
  output logic                  dfi2_cmd_valid,
  output logic [2:0]            dfi2_cmd_type,
  output logic [BANK_W-1:0]     dfi2_cmd_bank,
  output logic [ROW_W-1:0]      dfi2_cmd_row,
  output logic [COL_W-1:0]      dfi2_cmd_col,
  output logic                  dfi2_cmd_target,
  output logic                  dfi2_wrdata_valid,
  output logic [DFI_DATA_W-1:0] dfi2_wrdata,

  // DFI, sub-channel 3
  output logic                  dfi3_cmd_valid,
  output logic [2:0]            dfi3_cmd_type,
  output logic [BANK_W-1:0]     dfi3_cmd_bank,
  output logic [ROW_W-1:0]      dfi3_cmd_row,
  output logic [COL_W-1:0]      dfi3_cmd_col,
  output logic                  dfi3_cmd_target,
  output logic                  dfi3_wrdata_valid,
  output logic [DFI_DATA_W-1:0] dfi3_wrdata,

  // DFI, frequency-change handshake
  output logic                  dfi_init_start,
  input  logic                  dfi_init_complete,
  output logic                  dfi_frequency,

  // register ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_flit,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_flit,
  input  logic [3:0]            ring_node_id
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic partition_rst_n;
  logic rst;
  logic port_rst;
  logic ring_rst;
  logic ring_core_rst;

  mcs_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .partition_rst_n (partition_rst_n),
    .rst             (rst),
    .port_rst        (port_rst),
    .ring_rst        (ring_rst),
    .ring_core_rst   (ring_core_rst)
  );

  // ===========================================================================
  // Partition signals
  // ===========================================================================
  // sequencer and registers
  logic                  freeze;
  logic                  fill_discard;
  logic                  fsp_sel;
  logic                  dram_ready;
  logic                  close_all;
  logic                  timing_both;
  logic                  ports_open;
  logic                  slot_restart;
  logic                  efficiency;
  logic                  bist_mode;
  logic                  bist_start;

  // front end
  logic                  fe_req_ready;
  logic                  fe_wdat_ready;
  logic [3:0]            fe_sec_valid;
  logic [SEC_W-1:0]      fe_sec_cmd_even;
  logic [SEC_W-1:0]      fe_sec_cmd_odd;
  logic [BEAT_W-1:0]     fe_sec_wdata;
  logic                  fe_idle;
  logic                  fe_miss_empty;
  logic                  fe_bist_busy;
  logic                  fe_bist_done;
  logic [1:0]            fe_bist_fail;

  // queue schedulers, index n for u_qschedn
  logic [3:0]            qs_credit_return;
  logic [3:0]            qs_nom_valid;
  logic [2:0]            qs_nom_type      [4];
  logic [BANK_W-1:0]     qs_nom_bank      [4];
  logic [ROW_W-1:0]      qs_nom_row       [4];
  logic [COL_W-1:0]      qs_nom_col       [4];
  logic [3:0]            qs_grant;
  logic [3:0]            qs_wr_valid;
  logic [DFI_DATA_W-1:0] qs_wr_data       [4];
  logic [3:0]            qs_rdc_valid;
  logic [ID_W-1:0]       qs_rdc_id        [4];
  logic [1:0]            qs_rdc_kind      [4];
  logic [3:0]            qs_queue_empty;
  logic [3:0]            qs_banks_closed;
  logic [3:0]            qs_bist_busy;
  logic [3:0]            qs_bist_done;
  logic [1:0]            qs_bist_fail     [4];

  // Configuration-chain links in floorplan order: root, u_qsched0, u_qsched1,
  // u_frontend, u_qsched2, u_qsched3, and link 5 back to the root.
  logic                  cfg_valid        [6];
  logic [CFG_W-1:0]      cfg_flit         [6];

  // ===========================================================================
  // Fabric port registers
  // ===========================================================================
  logic                  req_valid_q;
  logic [FAB_USED_W-1:0] req_cmd_q;
  logic                  wdat_valid_q;
  logic [BEAT_W-1:0]     wdat_data_q;

  // The ready registers take the reset one register earlier than the rest,
  // so no transfer completes on the edge at which the front end enters reset.
  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      fab_req_ready  <= 1'b0;
      fab_wdat_ready <= 1'b0;
    end else begin
      fab_req_ready  <= fe_req_ready && !freeze;
      fab_wdat_ready <= fe_wdat_ready && ports_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q  <= 1'b0;
      wdat_valid_q <= 1'b0;
    end else begin
      req_valid_q  <= fab_req_valid && fab_req_ready;
      wdat_valid_q <= fab_wdat_valid && fab_wdat_ready;
    end
  end

  // command bits 95 to 47 are reserved and not read
  always_ff @(posedge clk) begin
    req_cmd_q   <= fab_req_cmd[FAB_USED_W-1:0];
    wdat_data_q <= fab_wdat_data;
  end

  // ===========================================================================
  // Read-completion and fill port registers
  // ===========================================================================
  logic              fill_valid_q;
  logic [MISS_W-1:0] fill_index_q;
  logic [META_W-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= rdc_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_index_q <= rdc_fill_index;
    fill_data_q  <= rdc_fill_data;
  end

  // Completion lanes and write data take the reset four cycles late, so a
  // command already on a DFI port completes with its report and its data.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      rdc_valid <= 4'h0;
    end else begin
      rdc_valid <= qs_rdc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rdc_id[ID_W*lane +: ID_W] <= qs_rdc_id[lane];
      rdc_kind[2*lane +: 2]     <= qs_rdc_kind[lane];
    end
  end

  // ===========================================================================
  // DFI write-data port registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (port_rst) begin
      dfi0_wrdata_valid <= 1'b0;
      dfi1_wrdata_valid <= 1'b0;
      dfi2_wrdata_valid <= 1'b0;
      dfi3_wrdata_valid <= 1'b0;
    end else begin
      dfi0_wrdata_valid <= qs_wr_valid[0];
      dfi1_wrdata_valid <= qs_wr_valid[1];
      dfi2_wrdata_valid <= qs_wr_valid[2];
      dfi3_wrdata_valid <= qs_wr_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    dfi0_wrdata <= qs_wr_data[0];
    dfi1_wrdata <= qs_wr_data[1];
    dfi2_wrdata <= qs_wr_data[2];
    dfi3_wrdata <= qs_wr_data[3];
  end

  // ===========================================================================
  // Pair allocators and DFI command ports
  // ===========================================================================
  mcs_top_allocator u_allocator0 (
    .clk             (clk),
    .rst             (rst),
    .efficiency      (efficiency),
    .slot_restart    (slot_restart),
    .even_nom_valid  (qs_nom_valid[0]),
    .even_nom_type   (qs_nom_type[0]),
    .even_nom_bank   (qs_nom_bank[0]),
    .even_nom_row    (qs_nom_row[0]),
    .even_nom_col    (qs_nom_col[0]),
    .even_grant      (qs_grant[0]),
    .odd_nom_valid   (qs_nom_valid[1]),
    .odd_nom_type    (qs_nom_type[1]),
    .odd_nom_bank    (qs_nom_bank[1]),
    .odd_nom_row     (qs_nom_row[1]),
    .odd_nom_col     (qs_nom_col[1]),
    .odd_grant       (qs_grant[1]),
    .even_cmd_valid  (dfi0_cmd_valid),
    .even_cmd_type   (dfi0_cmd_type),
    .even_cmd_bank   (dfi0_cmd_bank),
    .even_cmd_row    (dfi0_cmd_row),
    .even_cmd_col    (dfi0_cmd_col),
    .even_cmd_target (dfi0_cmd_target),
    .odd_cmd_valid   (dfi1_cmd_valid),
    .odd_cmd_type    (dfi1_cmd_type),
    .odd_cmd_bank    (dfi1_cmd_bank),
    .odd_cmd_row     (dfi1_cmd_row),
    .odd_cmd_col     (dfi1_cmd_col),
    .odd_cmd_target  (dfi1_cmd_target)
  );

  mcs_top_allocator u_allocator1 (
    .clk             (clk),
    .rst             (rst),
    .efficiency      (efficiency),
    .slot_restart    (slot_restart),
    .even_nom_valid  (qs_nom_valid[2]),
    .even_nom_type   (qs_nom_type[2]),
    .even_nom_bank   (qs_nom_bank[2]),
    .even_nom_row    (qs_nom_row[2]),
    .even_nom_col    (qs_nom_col[2]),
    .even_grant      (qs_grant[2]),
    .odd_nom_valid   (qs_nom_valid[3]),
    .odd_nom_type    (qs_nom_type[3]),
    .odd_nom_bank    (qs_nom_bank[3]),
    .odd_nom_row     (qs_nom_row[3]),
    .odd_nom_col     (qs_nom_col[3]),
    .odd_grant       (qs_grant[3]),
    .even_cmd_valid  (dfi2_cmd_valid),
    .even_cmd_type   (dfi2_cmd_type),
    .even_cmd_bank   (dfi2_cmd_bank),
    .even_cmd_row    (dfi2_cmd_row),
    .even_cmd_col    (dfi2_cmd_col),
    .even_cmd_target (dfi2_cmd_target),
    .odd_cmd_valid   (dfi3_cmd_valid),
    .odd_cmd_type    (dfi3_cmd_type),
    .odd_cmd_bank    (dfi3_cmd_bank),
    .odd_cmd_row     (dfi3_cmd_row),
    .odd_cmd_col     (dfi3_cmd_col),
    .odd_cmd_target  (dfi3_cmd_target)
  );

  // ===========================================================================
  // Sequencer and registers
  // ===========================================================================
  logic start;
  logic test_freeze;
  logic switch_request;
  logic released;
  logic test_frozen;
  logic switch_busy;

  mcs_top_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .test_freeze       (test_freeze),
    .switch_request    (switch_request),
    .frontend_idle     (fe_idle),
    .queue_empty       (qs_queue_empty),
    .banks_closed      (qs_banks_closed),
    .freeze            (freeze),
    .fill_discard      (fill_discard),
    .fsp_sel           (fsp_sel),
    .dram_ready        (dram_ready),
    .close_all         (close_all),
    .timing_both       (timing_both),
    .ports_open        (ports_open),
    .slot_restart      (slot_restart),
    .released          (released),
    .test_frozen       (test_frozen),
    .switch_busy       (switch_busy),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency)
  );

  logic        reg_write;
  logic [2:0]  reg_addr;
  logic [8:0]  reg_wdata;
  logic [31:0] reg_rdata;

  mcs_top_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .released            (released),
    .frozen              (freeze),
    .test_frozen         (test_frozen),
    .switch_busy         (switch_busy),
    .fsp_sel             (fsp_sel),
    .start               (start),
    .efficiency          (efficiency),
    .test_freeze         (test_freeze),
    .switch_request      (switch_request),
    .miss_empty          (fe_miss_empty),
    .partition_bist_busy ({qs_bist_busy, fe_bist_busy}),
    .partition_bist_done ({qs_bist_done, fe_bist_done}),
    .macro_fail          ({qs_bist_fail[3], qs_bist_fail[2], qs_bist_fail[1], qs_bist_fail[0], fe_bist_fail}),
    .bist_mode           (bist_mode),
    .bist_start          (bist_start)
  );

  // Each partition reads its own copy of CTRL.BIST_MODE, one cycle behind
  // the register, placed on the way to it: partition 0 is the front end, 1
  // to 4 the queue schedulers. The start pulse leaves the registers one
  // cycle after an accepted command, and a command is accepted only with
  // the mode already set, so the pulse meets the copy set (Design
  // specification, section 5).
  logic [4:0] partition_bist_mode;

  mcs_top_mode_copy u_bist_mode_fe (
    .clk       (clk),
    .rst       (rst),
    .mode      (bist_mode),
    .mode_copy (partition_bist_mode[0])
  );

  mcs_top_mode_copy u_bist_mode_qs0 (
    .clk       (clk),
    .rst       (rst),
    .mode      (bist_mode),
    .mode_copy (partition_bist_mode[1])
  );

  mcs_top_mode_copy u_bist_mode_qs1 (
    .clk       (clk),
    .rst       (rst),
    .mode      (bist_mode),
    .mode_copy (partition_bist_mode[2])
  );

  mcs_top_mode_copy u_bist_mode_qs2 (
    .clk       (clk),
    .rst       (rst),
    .mode      (bist_mode),
    .mode_copy (partition_bist_mode[3])
  );

  mcs_top_mode_copy u_bist_mode_qs3 (
    .clk       (clk),
    .rst       (rst),
    .mode      (bist_mode),
    .mode_copy (partition_bist_mode[4])
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_wdata;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;

  mcs_top_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst         (ring_core_rst),
    .in_valid         (ring_in_valid),
    .in_flit          (ring_in_flit),
    .out_valid        (ring_out_valid),
    .out_flit         (ring_out_flit),
    .node_id          (ring_node_id),
    .request          (ring_request),
    .request_write    (ring_write),
    .request_address  (ring_address),
    .request_wdata    (ring_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  logic        cfg_start;
  logic        cfg_write;
  logic [3:0]  cfg_partition;
  logic [5:0]  cfg_register;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;

  mcs_top_ring_bridge u_ring_bridge (
    .clk              (clk),
    .rst              (rst),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_wdata       (ring_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .cfg_start        (cfg_start),
    .cfg_write        (cfg_write),
    .cfg_partition    (cfg_partition),
    .cfg_register     (cfg_register),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata)
  );

  mcs_top_cfg_root u_cfg_root (
    .clk              (clk),
    .rst              (rst),
    .access_start     (cfg_start),
    .access_write     (cfg_write),
    .access_partition (cfg_partition),
    .access_register  (cfg_register),
    .access_wdata     (cfg_wdata),
    .access_done      (cfg_done),
    .access_error     (cfg_error),
    .access_rdata     (cfg_rdata),
    .out_valid        (cfg_valid[0]),
    .out_flit         (cfg_flit[0]),
    .in_valid         (cfg_valid[5]),
    .in_flit          (cfg_flit[5])
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================
  mcs_frontend u_frontend (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[95:80]),
    .scan_out      (scan_out[95:80]),
    .bist_mode     (partition_bist_mode[0]),
    .bist_start    (bist_start),
    .bist_busy     (fe_bist_busy),
    .bist_done     (fe_bist_done),
    .bist_fail     (fe_bist_fail),
    .cfg_in_valid  (cfg_valid[2]),
    .cfg_in_flit   (cfg_flit[2]),
    .cfg_out_valid (cfg_valid[3]),
    .cfg_out_flit  (cfg_flit[3]),
    .req_valid     (req_valid_q),
    .req_cmd       (req_cmd_q),
    .req_ready     (fe_req_ready),
    .wdat_valid    (wdat_valid_q),
    .wdat_data     (wdat_data_q),
    .wdat_ready    (fe_wdat_ready),
    .fill_valid    (fill_valid_q),
    .fill_index    (fill_index_q),
    .fill_data     (fill_data_q),
    .sec_valid     (fe_sec_valid),
    .sec_cmd_even  (fe_sec_cmd_even),
    .sec_cmd_odd   (fe_sec_cmd_odd),
    .sec_wdata     (fe_sec_wdata),
    .credit_return (qs_credit_return),
    .freeze        (freeze),
    .fill_discard  (fill_discard),
    .idle          (fe_idle),
    .miss_empty    (fe_miss_empty)
  );

  mcs_qsched u_qsched0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:0]),
    .scan_out      (scan_out[19:0]),
    .bist_mode     (partition_bist_mode[1]),
    .bist_start    (bist_start),
    .bist_busy     (qs_bist_busy[0]),
    .bist_done     (qs_bist_done[0]),
    .bist_fail     (qs_bist_fail[0]),
    .cfg_in_valid  (cfg_valid[0]),
    .cfg_in_flit   (cfg_flit[0]),
    .cfg_out_valid (cfg_valid[1]),
    .cfg_out_flit  (cfg_flit[1]),
    .sec_valid     (fe_sec_valid[0]),
    .sec_cmd       (fe_sec_cmd_even),
    .sec_wdata     (fe_sec_wdata),
    .credit_return (qs_credit_return[0]),
    .nom_valid     (qs_nom_valid[0]),
    .nom_type      (qs_nom_type[0]),
    .nom_bank      (qs_nom_bank[0]),
    .nom_row       (qs_nom_row[0]),
    .nom_col       (qs_nom_col[0]),
    .grant         (qs_grant[0]),
    .wr_valid      (qs_wr_valid[0]),
    .wr_data       (qs_wr_data[0]),
    .rdc_valid     (qs_rdc_valid[0]),
    .rdc_id        (qs_rdc_id[0]),
    .rdc_kind      (qs_rdc_kind[0]),
    .fsp_sel       (fsp_sel),
    .dram_ready    (dram_ready),
    .close_all     (close_all),
    .timing_both   (timing_both),
    .queue_empty   (qs_queue_empty[0]),
    .banks_closed  (qs_banks_closed[0])
  );

  mcs_qsched u_qsched1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:20]),
    .scan_out      (scan_out[39:20]),
    .bist_mode     (partition_bist_mode[2]),
    .bist_start    (bist_start),
    .bist_busy     (qs_bist_busy[1]),
    .bist_done     (qs_bist_done[1]),
    .bist_fail     (qs_bist_fail[1]),
    .cfg_in_valid  (cfg_valid[1]),
    .cfg_in_flit   (cfg_flit[1]),
    .cfg_out_valid (cfg_valid[2]),
    .cfg_out_flit  (cfg_flit[2]),
    .sec_valid     (fe_sec_valid[1]),
    .sec_cmd       (fe_sec_cmd_odd),
    .sec_wdata     (fe_sec_wdata),
    .credit_return (qs_credit_return[1]),
    .nom_valid     (qs_nom_valid[1]),
    .nom_type      (qs_nom_type[1]),
    .nom_bank      (qs_nom_bank[1]),
    .nom_row       (qs_nom_row[1]),
    .nom_col       (qs_nom_col[1]),
    .grant         (qs_grant[1]),
    .wr_valid      (qs_wr_valid[1]),
    .wr_data       (qs_wr_data[1]),
    .rdc_valid     (qs_rdc_valid[1]),
    .rdc_id        (qs_rdc_id[1]),
    .rdc_kind      (qs_rdc_kind[1]),
    .fsp_sel       (fsp_sel),
    .dram_ready    (dram_ready),
    .close_all     (close_all),
    .timing_both   (timing_both),
    .queue_empty   (qs_queue_empty[1]),
    .banks_closed  (qs_banks_closed[1])
  );

  mcs_qsched u_qsched2 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[59:40]),
    .scan_out      (scan_out[59:40]),
    .bist_mode     (partition_bist_mode[3]),
    .bist_start    (bist_start),
    .bist_busy     (qs_bist_busy[2]),
    .bist_done     (qs_bist_done[2]),
    .bist_fail     (qs_bist_fail[2]),
    .cfg_in_valid  (cfg_valid[3]),
    .cfg_in_flit   (cfg_flit[3]),
    .cfg_out_valid (cfg_valid[4]),
    .cfg_out_flit  (cfg_flit[4]),
    .sec_valid     (fe_sec_valid[2]),
    .sec_cmd       (fe_sec_cmd_even),
    .sec_wdata     (fe_sec_wdata),
    .credit_return (qs_credit_return[2]),
    .nom_valid     (qs_nom_valid[2]),
    .nom_type      (qs_nom_type[2]),
    .nom_bank      (qs_nom_bank[2]),
    .nom_row       (qs_nom_row[2]),
    .nom_col       (qs_nom_col[2]),
    .grant         (qs_grant[2]),
    .wr_valid      (qs_wr_valid[2]),
    .wr_data       (qs_wr_data[2]),
    .rdc_valid     (qs_rdc_valid[2]),
    .rdc_id        (qs_rdc_id[2]),
    .rdc_kind      (qs_rdc_kind[2]),
    .fsp_sel       (fsp_sel),
    .dram_ready    (dram_ready),
    .close_all     (close_all),
    .timing_both   (timing_both),
    .queue_empty   (qs_queue_empty[2]),
    .banks_closed  (qs_banks_closed[2])
  );

  mcs_qsched u_qsched3 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:60]),
    .scan_out      (scan_out[79:60]),
    .bist_mode     (partition_bist_mode[4]),
    .bist_start    (bist_start),
    .bist_busy     (qs_bist_busy[3]),
    .bist_done     (qs_bist_done[3]),
    .bist_fail     (qs_bist_fail[3]),
    .cfg_in_valid  (cfg_valid[4]),
    .cfg_in_flit   (cfg_flit[4]),
    .cfg_out_valid (cfg_valid[5]),
    .cfg_out_flit  (cfg_flit[5]),
    .sec_valid     (fe_sec_valid[3]),
    .sec_cmd       (fe_sec_cmd_odd),
    .sec_wdata     (fe_sec_wdata),
    .credit_return (qs_credit_return[3]),
    .nom_valid     (qs_nom_valid[3]),
    .nom_type      (qs_nom_type[3]),
    .nom_bank      (qs_nom_bank[3]),
    .nom_row       (qs_nom_row[3]),
    .nom_col       (qs_nom_col[3]),
    .grant         (qs_grant[3]),
    .wr_valid      (qs_wr_valid[3]),
    .wr_data       (qs_wr_data[3]),
    .rdc_valid     (qs_rdc_valid[3]),
    .rdc_id        (qs_rdc_id[3]),
    .rdc_kind      (qs_rdc_kind[3]),
    .fsp_sel       (fsp_sel),
    .dram_ready    (dram_ready),
    .close_all     (close_all),
    .timing_both   (timing_both),
    .queue_empty   (qs_queue_empty[3]),
    .banks_closed  (qs_banks_closed[3])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[103:96] = 8'd0;

endmodule
