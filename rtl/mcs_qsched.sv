// ============================================================================
// mcs_qsched.sv : queue scheduler partition, one per sub-channel
// ============================================================================
module mcs_qsched
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [19:0]           scan_in,
  output logic [19:0]           scan_out,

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

  // sectors from the front end
  input  logic                  sec_valid,
  input  logic [SEC_W-1:0]      sec_cmd,
  input  logic [BEAT_W-1:0]     sec_wdata,
  output logic                  credit_return,

  // command loop with the pair allocator
  output logic                  nom_valid,
  output logic [2:0]            nom_type,
  output logic [BANK_W-1:0]     nom_bank,
  output logic [ROW_W-1:0]      nom_row,
  output logic [COL_W-1:0]      nom_col,
  input  logic                  grant,

  // write data and read completion
  output logic                  wr_valid,
  output logic [DFI_DATA_W-1:0] wr_data,
  output logic                  rdc_valid,
  output logic [ID_W-1:0]       rdc_id,
  output logic [1:0]            rdc_kind,

  // sequencer
  input  logic                  fsp_sel,
  input  logic                  dram_ready,
  input  logic                  close_all,
  input  logic                  timing_both,
  output logic                  queue_empty,
  output logic                  banks_closed
);

  // ------------------------------------------------------------ reset
  // The write-data and completion pipelines take the reset four cycles late,
  // so that a command already granted by the top still gets its data and its
  // report when a core reset arrives.
  logic       rst;
  logic [3:0] reset_delay;
  logic       rst_late;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[2:0], rst};
  end

  assign rst_late = reset_delay[3];

  // ------------------------------------------------------------ input stage
  logic              sector_valid;
  logic [SEC_W-1:0]  sector_cmd;
  logic [BEAT_W-1:0] sector_beat;
  logic              beat_clk;
  logic              beat_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_valid <= 1'b0;
    end else begin
      sector_valid <= sec_valid;
    end
  end

  always_ff @(posedge clk) begin
    sector_cmd <= sec_cmd;
  end

  // the beat register doubles as the holding register of a displaced beat
  mcs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .test_mode (test_mode),
    .gclk      (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sector_beat <= sec_wdata;
  end

  logic sector_write;
  logic sector_fetch;

  assign sector_write = sector_cmd[SEC_WRITE];
  assign sector_fetch = sector_cmd[SEC_META_LSB +: 2] == META_FETCH;

  // ------------------------------------------------------------ sequencer inputs
  logic fsp_sel_q;
  logic dram_ready_q;
  logic close_all_q;
  logic timing_both_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fsp_sel_q     <= 1'b0;
      dram_ready_q  <= 1'b0;
      close_all_q   <= 1'b0;
      timing_both_q <= 1'b1;
    end else begin
      fsp_sel_q     <= fsp_sel;
      dram_ready_q  <= dram_ready;
      close_all_q   <= close_all;
      timing_both_q <= timing_both;
    end
  end

  // ------------------------------------------------------------ scheduler core
  logic [5:0]              enq_entry;
  logic                    data_in_valid;
  logic [5:0]              data_in_entry;
  logic [TIMINGS*12-1:0]   timing;
  logic [5:0]              nom_entry;
  logic                    nom_meta;
  logic                    release_valid;
  logic                    core_queue_empty;
  logic                    core_banks_closed;
  logic                    all_closed;
  logic                    refresh_dropped;
  logic [6:0]              occupancy;

  mcs_qsched_sched u_sched (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .enq_valid      (sector_valid),
    .enq_bank       (sector_cmd[SEC_BANK_LSB +: BANK_W]),
    .enq_row        (sector_cmd[SEC_ROW_LSB +: ROW_W]),
    .enq_col        (sector_cmd[SEC_COL_LSB +: COL_W]),
    .enq_write      (sector_write),
    .enq_meta_fetch (sector_fetch),
    .enq_entry      (enq_entry),
    .data_in_valid  (data_in_valid),
    .data_in_entry  (data_in_entry),
    .timing         (timing),
    .nom_valid      (nom_valid),
    .nom_type       (nom_type),
    .nom_bank       (nom_bank),
    .nom_row        (nom_row),
    .nom_col        (nom_col),
    .nom_entry      (nom_entry),
    .nom_meta       (nom_meta),
    .grant          (grant),
    .release_valid  (release_valid),
    .release_entry  (),
    .dram_ready     (dram_ready_q),
    .close_all      (close_all_q),
    .queue_empty    (core_queue_empty),
    .banks_closed   (core_banks_closed),
    .all_closed     (all_closed),
    .occupancy      (occupancy),
    .refresh_dropped (refresh_dropped)
  );

  // ------------------------------------------------------------ BIST controller
  logic       bist_start_q;
  logic       bist_running;
  logic       bist_finished;
  logic       mem_ce;
  logic       mem_we;
  logic [5:0] mem_addr;
  logic       mem_invert;
  logic       mem_checker;
  logic       mem_clear;
  logic       payload_fail;
  logic       wdata_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  mcs_bist_ctrl #(
    .ADDR_W (6)
  ) u_bist_ctrl (
    .clk         (clk),
    .rst         (rst),
    .bist_mode   (bist_mode),
    .start       (bist_start_q),
    .busy        (bist_running),
    .done        (bist_finished),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_invert  (mem_invert),
    .mem_checker (mem_checker),
    .mem_clear   (mem_clear)
  );

  // Busy rises and done falls at the first edge after the start pulse,
  // two edges before the controller shows it, so that the top never reads
  // the previous run's done as the end of this one.
  logic bist_starting;

  assign bist_starting = (bist_start || bist_start_q) && bist_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 2'b00;
    end else begin
      bist_busy <= bist_running || bist_starting;
      bist_done <= bist_finished && !bist_starting;
      bist_fail <= {wdata_fail, payload_fail};
    end
  end

  // ------------------------------------------------------------ payload register file
  // The payload is written at the enqueue edge. The core nominates the entry
  // one edge later at the earliest, and the first read at its address comes
  // one edge after that, so a read never meets the write of its own entry.
  logic [63:0] payload_word;

  mcs_rf_64x64 u_payload_rf (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode),
    .wen          (sector_valid),
    .waddr        (enq_entry),
    .wdata        ({16'd0, sector_cmd}),
    .ren          (nom_valid),
    .raddr        (nom_entry),
    .rdata        (payload_word),
    .bist_ce      (mem_ce),
    .bist_we      (mem_we),
    .bist_addr    (mem_addr),
    .bist_invert  (mem_invert),
    .bist_checker (mem_checker),
    .bist_clear   (mem_clear),
    .bist_fail    (payload_fail)
  );

  // ------------------------------------------------------------ write-data SRAM port
  // The G+1 read of a granted write always has the port. A beat that meets
  // it stays in the beat register and is written on the next edge, which is
  // free because a sub-channel gets at most one beat and one grant in any
  // two cycles.
  logic         nominee_write;
  logic         nominee_read;
  logic         read_now;
  logic         beat_now;
  logic         beat_held;
  logic [5:0]   held_entry;
  logic         write_now;
  logic [5:0]   write_entry;
  logic [255:0] wdata_word;

  assign nominee_write = nom_valid && (nom_type == CMD_WR);
  assign nominee_read  = nom_valid && (nom_type == CMD_RD);

  assign read_now    = grant && nominee_write;
  assign beat_now    = sector_valid && sector_write;
  assign beat_load   = !(beat_now && read_now);
  assign write_now   = !read_now && (beat_held || beat_now);
  assign write_entry = beat_held ? held_entry : enq_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= beat_now && read_now;
    end
  end

  always_ff @(posedge clk) begin
    held_entry <= enq_entry;
  end

  mcs_ram_64x256 u_wdata_ram (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode),
    .ce           (read_now || beat_held || beat_now),
    .we           (!read_now),
    .addr         (read_now ? nom_entry : write_entry),
    .wdata        (sector_beat),
    .rdata        (wdata_word),
    .bist_ce      (mem_ce),
    .bist_we      (mem_we),
    .bist_addr    (mem_addr),
    .bist_invert  (mem_invert),
    .bist_checker (mem_checker),
    .bist_clear   (mem_clear),
    .bist_fail    (wdata_fail)
  );

  // data-ready follows the write into the array
  always_ff @(posedge clk) begin
    if (rst) begin
      data_in_valid <= 1'b0;
    end else begin
      data_in_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    data_in_entry <= write_entry;
  end

  // ------------------------------------------------------------ write path
  logic         read_launched;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic [31:0]  stage_check;
  logic         stage_clk;
  logic         output_clk;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      read_launched <= 1'b0;
      stage_valid   <= 1'b0;
      wr_valid      <= 1'b0;
    end else begin
      read_launched <= read_now;
      stage_valid   <= read_launched;
      wr_valid      <= stage_valid;
    end
  end

  // G+2 read data
  mcs_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (read_launched),
    .test_mode (test_mode),
    .gclk      (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= wdata_word;
  end

  // G+3 encoded word
  mcs_secded_encoder u_encoder (
    .data  (stage_data),
    .check (stage_check)
  );

  mcs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_data <= {stage_check, stage_data};
  end

  // ------------------------------------------------------------ read completion
  logic [1:0]        payload_meta;
  logic [MISS_W-1:0] payload_miss;
  logic [ID_W-1:0]   payload_id;
  logic [1:0]        data_kind;

  assign payload_meta = payload_word[SEC_META_LSB +: 2];
  assign payload_miss = payload_word[SEC_MISS_LSB +: MISS_W];
  assign payload_id   = payload_word[SEC_ID_LSB +: ID_W];

  always_comb begin
    case (payload_meta)
      META_MATCH    : data_kind = KIND_TAG_OK;
      META_MISMATCH : data_kind = KIND_TAG_FAIL;
      default       : data_kind = KIND_UNCHECKED;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      rdc_valid <= 1'b0;
    end else begin
      rdc_valid <= grant && nominee_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grant && nominee_read) begin
      rdc_id   <= nom_meta ? {{(ID_W-MISS_W){1'b0}}, payload_miss} : payload_id;
      rdc_kind <= nom_meta ? KIND_METADATA : data_kind;
    end
  end

  // ------------------------------------------------------------ credits and status
  // the core does not count a sector until the edge that enqueues it
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      queue_empty   <= 1'b1;
      banks_closed  <= 1'b0;
    end else begin
      credit_return <= release_valid;
      queue_empty   <= core_queue_empty && !sector_valid;
      banks_closed  <= core_banks_closed;
    end
  end

  // ------------------------------------------------------------ configuration registers
  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  mcs_cfg_node #(
    .BROADCAST (1'b1)
  ) u_cfg_node (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cfg_in_valid),
    .in_flit   (cfg_in_flit),
    .out_valid (cfg_out_valid),
    .out_flit  (cfg_out_flit),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  mcs_qs_timing_regs u_timing_regs (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .fsp_sel      (fsp_sel_q),
    .timing_both  (timing_both_q),
    .timing       (timing),
    .occupancy    (occupancy),
    .banks_closed (all_closed),
    .refresh_dropped (refresh_dropped),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ------------------------------------------------------------ scan
  // chains are stitched after placement, which replaces this tie
  assign scan_out = '0;

endmodule
