// ============================================================================
// mcs_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module mcs_xcheck_tb;

  import mcs_pkg::*;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // every input is held at a known value; only the design's own state is unknown
  logic [103:0]            scan_out;
  logic                    fab_req_ready;
  logic                    fab_wdat_ready;
  logic [3:0]              rdc_valid;
  logic [4*ID_W-1:0]       rdc_id;
  logic [7:0]              rdc_kind;
  logic                    dfi_init_start;
  logic                    dfi_frequency;
  logic                    ring_out_valid;
  logic [RING_W-1:0]       ring_out_flit;
  logic [3:0]              cmd_valid;
  logic [3:0]              wrdata_valid;
  logic [2:0]              cmd_type [4];
  logic [BANK_W-1:0]       cmd_bank [4];
  logic [ROW_W-1:0]        cmd_row [4];
  logic [COL_W-1:0]        cmd_col [4];
  logic [3:0]              cmd_target;
  logic [DFI_DATA_W-1:0]   wrdata [4];
  logic                    dfi_init_complete = 1'b1;

  mcs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .fab_req_valid     (1'b0),
    .fab_req_ready     (fab_req_ready),
    .fab_req_cmd       ('0),
    .fab_wdat_valid    (1'b0),
    .fab_wdat_ready    (fab_wdat_ready),
    .fab_wdat_data     ('0),
    .rdc_valid         (rdc_valid),
    .rdc_id            (rdc_id),
    .rdc_kind          (rdc_kind),
    .rdc_fill_valid    (1'b0),
    .rdc_fill_index    ('0),
    .rdc_fill_data     ('0),
    .dfi0_cmd_valid    (cmd_valid[0]),
    .dfi0_cmd_type     (cmd_type[0]),
    .dfi0_cmd_bank     (cmd_bank[0]),
    .dfi0_cmd_row      (cmd_row[0]),
    .dfi0_cmd_col      (cmd_col[0]),
    .dfi0_cmd_target   (cmd_target[0]),
    .dfi0_wrdata_valid (wrdata_valid[0]),
    .dfi0_wrdata       (wrdata[0]),
    .dfi1_cmd_valid    (cmd_valid[1]),
    .dfi1_cmd_type     (cmd_type[1]),
    .dfi1_cmd_bank     (cmd_bank[1]),
    .dfi1_cmd_row      (cmd_row[1]),
    .dfi1_cmd_col      (cmd_col[1]),
    .dfi1_cmd_target   (cmd_target[1]),
    .dfi1_wrdata_valid (wrdata_valid[1]),
    .dfi1_wrdata       (wrdata[1]),
    .dfi2_cmd_valid    (cmd_valid[2]),
    .dfi2_cmd_type     (cmd_type[2]),
    .dfi2_cmd_bank     (cmd_bank[2]),
    .dfi2_cmd_row      (cmd_row[2]),
    .dfi2_cmd_col      (cmd_col[2]),
    .dfi2_cmd_target   (cmd_target[2]),
    .dfi2_wrdata_valid (wrdata_valid[2]),
    .dfi2_wrdata       (wrdata[2]),
    .dfi3_cmd_valid    (cmd_valid[3]),
    .dfi3_cmd_type     (cmd_type[3]),
    .dfi3_cmd_bank     (cmd_bank[3]),
    .dfi3_cmd_row      (cmd_row[3]),
    .dfi3_cmd_col      (cmd_col[3]),
    .dfi3_cmd_target   (cmd_target[3]),
    .dfi3_wrdata_valid (wrdata_valid[3]),
    .dfi3_wrdata       (wrdata[3]),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency),
    .ring_in_valid     (1'b0),
    .ring_in_flit      ('0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .ring_node_id      (4'd3)
  );

  // ==========================================================================
  // Control outputs of every level
  // ==========================================================================
  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  int failures = 0;

  task automatic expect_known(input string name, input logic [63:0] value);
    if (unknown(value)) begin
      failures++;
      $display("XCHECK unknown %s = %b at %0t ns", name, value[15:0], $time);
    end
  endtask

  task automatic check_outputs(input string when);
    expect_known("fab_req_ready", fab_req_ready);
    expect_known("fab_wdat_ready", fab_wdat_ready);
    expect_known("rdc_valid", rdc_valid);
    expect_known("dfi_cmd_valid", cmd_valid);
    expect_known("dfi_wrdata_valid", wrdata_valid);
    expect_known("dfi_init_start", dfi_init_start);
    expect_known("dfi_frequency", dfi_frequency);
    expect_known("ring_out_valid", ring_out_valid);
    expect_known("u_frontend.req_ready", dut.u_frontend.req_ready);
    expect_known("u_frontend.wdat_ready", dut.u_frontend.wdat_ready);
    expect_known("u_frontend.sec_valid", dut.u_frontend.sec_valid);
    expect_known("u_frontend.idle", dut.u_frontend.idle);
    expect_known("u_frontend.miss_empty", dut.u_frontend.miss_empty);
    expect_known("u_frontend.bist", {dut.u_frontend.bist_busy, dut.u_frontend.bist_done, dut.u_frontend.bist_fail});
    expect_known("u_frontend.cfg_out_valid", dut.u_frontend.cfg_out_valid);
    expect_known("u_qsched0 control", {dut.u_qsched0.nom_valid, dut.u_qsched0.credit_return, dut.u_qsched0.wr_valid,
                                       dut.u_qsched0.rdc_valid, dut.u_qsched0.queue_empty, dut.u_qsched0.banks_closed,
                                       dut.u_qsched0.bist_busy, dut.u_qsched0.bist_done, dut.u_qsched0.bist_fail,
                                       dut.u_qsched0.cfg_out_valid});
    expect_known("u_qsched1 control", {dut.u_qsched1.nom_valid, dut.u_qsched1.credit_return, dut.u_qsched1.wr_valid,
                                       dut.u_qsched1.rdc_valid, dut.u_qsched1.queue_empty, dut.u_qsched1.banks_closed,
                                       dut.u_qsched1.bist_busy, dut.u_qsched1.bist_done, dut.u_qsched1.bist_fail,
                                       dut.u_qsched1.cfg_out_valid});
    expect_known("u_qsched2 control", {dut.u_qsched2.nom_valid, dut.u_qsched2.credit_return, dut.u_qsched2.wr_valid,
                                       dut.u_qsched2.rdc_valid, dut.u_qsched2.queue_empty, dut.u_qsched2.banks_closed,
                                       dut.u_qsched2.bist_busy, dut.u_qsched2.bist_done, dut.u_qsched2.bist_fail,
                                       dut.u_qsched2.cfg_out_valid});
    expect_known("u_qsched3 control", {dut.u_qsched3.nom_valid, dut.u_qsched3.credit_return, dut.u_qsched3.wr_valid,
                                       dut.u_qsched3.rdc_valid, dut.u_qsched3.queue_empty, dut.u_qsched3.banks_closed,
                                       dut.u_qsched3.bist_busy, dut.u_qsched3.bist_done, dut.u_qsched3.bist_fail,
                                       dut.u_qsched3.cfg_out_valid});
    if (failures != 0) begin
      $display("XCHECK FAIL %s", when);
      $finish;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (20) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // the reset pipelines are a few cycles deep
    repeat (8) @(posedge clk);
    check_outputs("after reset");

    repeat (2000) begin
      @(negedge clk);
      check_outputs("while idle after reset");
    end

    $display("XCHECK PASS");
    $finish;
  end

endmodule
