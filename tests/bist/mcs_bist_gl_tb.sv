// ============================================================================
// mcs_bist_gl_tb.sv : BIST over the register ring, RTL or netlists
// ============================================================================
`timescale 1ns/1ps

module mcs_bist_gl_tb;

  import mcs_pkg::*;
  import mcs_sram_fault_pkg::fault_partition;
  import mcs_sram_fault_pkg::fault_macro;
  import mcs_sram_fault_pkg::fault_bit;
  import mcs_sram_fault_pkg::fault_address;

  // ---------------------------------------------------------------- registers
  localparam int REG_CTRL        = 'h0000;
  localparam int REG_COMMAND     = 'h0001;
  localparam int REG_STATUS      = 'h0002;
  localparam int REG_BIST_RESULT = 'h0003;
  localparam int REG_BIST_CYCLES = 'h0004;
  localparam int REG_FBIST       = 'h1001;
  localparam int QREG_QBIST      = 'h21;

  localparam int CTRL_START         = 'h1;
  localparam int CTRL_TEST_FREEZE   = 'h4;
  localparam int CTRL_BIST_MODE     = 'h8;
  localparam int COMMAND_BIST_START = 'h2;

  localparam int STATUS_RELEASED     = 'h001;
  localparam int STATUS_TEST_FROZEN  = 'h004;
  localparam int STATUS_BIST_BUSY    = 'h010;
  localparam int STATUS_BIST_DONE    = 'h020;
  localparam int STATUS_BIST_REFUSED = 'h080;

  localparam int NODE_ID     = 6;
  localparam int RING_LIMIT  = 400;
  localparam int BIST_LIMIT  = 10000;
  localparam int MACROS      = 10;

  // ------------------------------------------------------------------ clocks
  real    period_ns = 1.111;
  logic   clk        = 1'b0;
  logic   ring_clk   = 1'b0;
  logic   rst_n      = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle      = 0;
  longint ring_cycle = 0;
  longint limit      = 60000;
  int     errors     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit=%d", limit));
  end

  always #(period_ns / 2.0) clk = ~clk;

  // The ring clock starts offset, so that its edges drift against clk.
  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", limit));
      finish_run();
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
  end

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BIST GL FAIL cycle %0d: %s", cycle, text);
  endfunction

  // --------------------------------------------------------------------- DUT
  // Scan inputs stay at their functional values, and no fabric or fill
  // transfer is offered.
  logic              ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_flit  = '0;
  wire               ring_out_valid;
  wire  [RING_W-1:0] ring_out_flit;
  logic              dfi_init_complete = 1'b1;
  wire               dfi_init_start;
  wire               dfi_frequency;
  wire               fab_req_ready;
  wire               fab_wdat_ready;
  wire  [3:0]        rdc_valid;
  wire  [103:0]      scan_out;

  mcs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (104'd0),
    .scan_out          (scan_out),
    .fab_req_valid     (1'b0),
    .fab_req_ready     (fab_req_ready),
    .fab_req_cmd       (96'd0),
    .fab_wdat_valid    (1'b0),
    .fab_wdat_ready    (fab_wdat_ready),
    .fab_wdat_data     (256'd0),
    .rdc_valid         (rdc_valid),
    .rdc_id            (),
    .rdc_kind          (),
    .rdc_fill_valid    (1'b0),
    .rdc_fill_index    (4'd0),
    .rdc_fill_data     (64'd0),
    .dfi0_cmd_valid    (),
    .dfi0_cmd_type     (),
    .dfi0_cmd_bank     (),
    .dfi0_cmd_row      (),
    .dfi0_cmd_col      (),
    .dfi0_cmd_target   (),
    .dfi0_wrdata_valid (),
    .dfi0_wrdata       (),
    .dfi1_cmd_valid    (),
    .dfi1_cmd_type     (),
    .dfi1_cmd_bank     (),
    .dfi1_cmd_row      (),
    .dfi1_cmd_col      (),
    .dfi1_cmd_target   (),
    .dfi1_wrdata_valid (),
    .dfi1_wrdata       (),
    .dfi2_cmd_valid    (),
    .dfi2_cmd_type     (),
    .dfi2_cmd_bank     (),
    .dfi2_cmd_row      (),
    .dfi2_cmd_col      (),
    .dfi2_cmd_target   (),
    .dfi2_wrdata_valid (),
    .dfi2_wrdata       (),
    .dfi3_cmd_valid    (),
    .dfi3_cmd_type     (),
    .dfi3_cmd_bank     (),
    .dfi3_cmd_row      (),
    .dfi3_cmd_col      (),
    .dfi3_cmd_target   (),
    .dfi3_wrdata_valid (),
    .dfi3_wrdata       (),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency),
    .ring_in_valid     (ring_in_valid),
    .ring_in_flit      (ring_in_flit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .ring_node_id      (4'(NODE_ID))
  );

  // ---------------------------------------------------------------- PHY side
  // The PHY answers the initialization handshake of the start after reset
  // and nothing else.
  int handshakes = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (dfi_init_start === 1'b1 && dfi_init_complete) begin
        repeat (4) @(negedge clk);
        dfi_init_complete = 1'b0;
        repeat (12) @(negedge clk);
        dfi_init_complete = 1'b1;
        handshakes++;
        while (dfi_init_start !== 1'b0) begin
          @(negedge clk);
        end
      end
    end
  end

  // ----------------------------------------------------------- ring accesses
  // Flits leave at the falling edge of ring_clk, and every flit that comes
  // back must be the response to the access in progress.
  task automatic ring_access(input logic [1:0] kind, input int address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [RING_W-1:0] flit;
    bit                answered;

    flit                            = '0;
    flit[RING_DATA_LSB +: 32]       = data;
    flit[RING_ADDR_LSB +: 16]       = address[15:0];
    flit[RING_TYPE_LSB +: 2]        = kind;
    flit[RING_NODE_LSB +: 4]        = 4'(NODE_ID);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_flit  <= flit;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_flit  <= '0;

    answered = 1'b0;
    value    = 'x;
    for (int waited = 0; waited < RING_LIMIT && !answered; waited++) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid unknown during the access of register %h", address));
        answered = 1'b1;
      end else if (ring_out_valid) begin
        answered = 1'b1;
        value    = ring_out_flit[RING_DATA_LSB +: 32];
        if (ring_out_flit[RING_TYPE_LSB +: 2] !== RING_RESP_OK || ring_out_flit[RING_NODE_LSB +: 4] !== 4'(NODE_ID) ||
            ring_out_flit[RING_ADDR_LSB +: 16] !== address[15:0]) begin
          fail($sformatf("access of register %h answered with flit %h", address, ring_out_flit));
        end else if ($isunknown(value)) begin
          fail($sformatf("register %h reads %h", address, value));
        end
      end
      if (!answered) begin
        @(negedge ring_clk);
      end
    end
    if (!answered) begin
      fail($sformatf("no ring response to the access of register %h", address));
    end
  endtask

  task automatic ring_write(input int address, input int data);
    logic [31:0] value;
    ring_access(RING_WRITE, address, data, value);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    ring_access(RING_READ, address, 0, value);
  endtask

  task automatic poll_status(input int mask, input int expected, input int wait_limit, input string what,
                             output logic [31:0] value);
    longint started;
    started = cycle;
    do begin
      ring_read(REG_STATUS, value);
    end while ((value & mask) !== expected && cycle - started < wait_limit);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: STATUS %h after %0d cycles", what, value, cycle - started));
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------- macros
  // Bit k of BIST_RESULT, as numbered by the interface specification
  function automatic string partition_of(input int k);
    string name;
    if (k < 2) begin
      name = "u_frontend";
    end else begin
      name = $sformatf("u_qsched%0d", (k - 2) / 2);
    end
    return name;
  endfunction

  function automatic string wrapper_of(input int k);
    string name;
    if (k == 0) begin
      name = "u_meta_data_ram";
    end else if (k == 1) begin
      name = "u_meta_tag_ram";
    end else if (k % 2 == 0) begin
      name = "u_payload_rf";
    end else begin
      name = "u_wdata_ram";
    end
    return name;
  endfunction

  function automatic string verdict(input logic failed);
    if (failed === 1'b1) begin
      return "fail";
    end
    return (failed === 1'b0) ? "pass" : "unknown";
  endfunction

  // ------------------------------------------------------------------- end
  task automatic finish_run();
    if (errors == 0) begin
      $display("BIST GL PASS");
    end else begin
      $display("BIST GL FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // =================================================================== run
  initial begin
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] bist_cycles;
    logic [31:0] partition_status [5];
    logic        partition_failed;
    longint      started;
    longint      finished;
    int          rtl_cycles;
    int          expect_fail;

    // run settings
    rtl_cycles      = -1;
    expect_fail     = -1;
    void'($value$plusargs("rtl_cycles=%d", rtl_cycles));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("fault_partition=%s", fault_partition));
    void'($value$plusargs("fault_macro=%s", fault_macro));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_address=%d", fault_address));
    if (rtl_cycles < 0) begin
      fail("no +rtl_cycles given");
    end
    if (fault_partition != "") begin
      $display("BIST GL fault %s %s bit %0d word %0d", fault_partition, fault_macro, fault_bit, fault_address);
    end

    // resets from time zero
    repeat (24) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (18) @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    if ($isunknown(ring_out_valid) || $isunknown(dfi_init_start) || $isunknown(fab_req_ready) ||
        $isunknown(fab_wdat_ready) || $isunknown(rdc_valid)) begin
      fail($sformatf("control outputs unknown after reset: ring_out_valid %b, dfi_init_start %b, fab_req_ready %b, fab_wdat_ready %b, rdc_valid %b",
                     ring_out_valid, dfi_init_start, fab_req_ready, fab_wdat_ready, rdc_valid));
    end

    // start after reset, at the timing sets' reset values
    ring_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 4000, "release after START", value);
    note("released");

    // test freeze, then BIST_MODE
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 4000, "test freeze", value);
    note("test frozen");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE);
    ring_read(REG_CTRL, value);
    if ((value & 'hF) !== (CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE)) begin
      fail($sformatf("CTRL reads %h after BIST_MODE was set in a test freeze", value));
    end

    // BIST run
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    started = cycle;
    note("BIST started");
    ring_read(REG_STATUS, value);
    if ((value & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_REFUSED)) !== STATUS_BIST_BUSY) begin
      fail($sformatf("STATUS %h just after BIST_START", value));
    end
    poll_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 3 * BIST_LIMIT, "BIST run", value);
    finished = cycle;
    note("BIST done");

    // results over the ring
    ring_read(REG_BIST_RESULT, result);
    ring_read(REG_BIST_CYCLES, bist_cycles);
    ring_read(REG_FBIST, partition_status[0]);
    for (int s = 0; s < 4; s++) begin
      ring_read('h1000 + 256 * (s + 1) + QREG_QBIST, partition_status[s + 1]);
    end

    $display("FIGURE bist_cycles %0d", bist_cycles);
    $display("BIST GL rtl_cycles %0d", rtl_cycles);
    $display("BIST GL result %h", result);
    if (bist_cycles !== rtl_cycles) begin
      fail($sformatf("BIST_CYCLES %0d, the RTL bench's figure is %0d", bist_cycles, rtl_cycles));
    end
    if (bist_cycles > BIST_LIMIT || longint'(bist_cycles) > finished - started) begin
      fail($sformatf("BIST_CYCLES %0d, limit %0d, at most %0d measured", bist_cycles, BIST_LIMIT, finished - started));
    end
    if (result[31:MACROS] !== '0) begin
      fail($sformatf("BIST_RESULT %h sets bits above macro %0d", result, MACROS - 1));
    end

    // Each partition's own status must agree with its two bits of BIST_RESULT.
    for (int p = 0; p < 5; p++) begin
      if (partition_status[p][1:0] !== 2'b10) begin
        fail($sformatf("%s BIST status %h, not done", partition_of(2 * p), partition_status[p]));
      end
    end
    for (int k = 0; k < MACROS; k++) begin
      partition_failed = partition_status[k / 2][2 + k % 2];
      $display("BIST GL macro %0d %s %s result %s partition %s expected %s", k, partition_of(k), wrapper_of(k),
               verdict(result[k]), verdict(partition_failed), verdict(k == expect_fail));
      if (result[k] !== (k == expect_fail)) begin
        fail($sformatf("BIST_RESULT %h, macro %0d %s %s reads %s", result, k, partition_of(k), wrapper_of(k),
                       verdict(result[k])));
      end
      if (partition_failed !== result[k]) begin
        fail($sformatf("%s status %h disagrees with BIST_RESULT %h for %s", partition_of(k), partition_status[k / 2],
                       result, wrapper_of(k)));
      end
    end

    // release after BIST
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    ring_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 4000, "release after BIST", value);
    if (handshakes != 1) begin
      fail($sformatf("%0d DFI handshakes, expected the one of the start", handshakes));
    end
    finish_run();
  end

endmodule
