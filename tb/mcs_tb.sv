// ============================================================================
// mcs_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module mcs_tb;

  import mcs_pkg::*;
  import mcs_tb_pkg::*;

  // ---------------------------------------------------------------- registers
  localparam int REG_CTRL        = 'h0000;
  localparam int REG_COMMAND     = 'h0001;
  localparam int REG_STATUS      = 'h0002;
  localparam int REG_BIST_RESULT = 'h0003;
  localparam int REG_BIST_CYCLES = 'h0004;
  localparam int REG_FSTATUS     = 'h1000;
  localparam int REG_FBIST       = 'h1001;
  localparam int REG_BROADCAST   = 'h1F00;
  localparam int QREG_ACTIVE     = 'h10;
  localparam int QREG_QSTATUS    = 'h20;
  localparam int QREG_QBIST      = 'h21;

  localparam int CTRL_START       = 'h1;
  localparam int CTRL_EFFICIENCY  = 'h2;
  localparam int CTRL_TEST_FREEZE = 'h4;
  localparam int CTRL_BIST_MODE   = 'h8;

  localparam int COMMAND_FSP_SWITCH = 'h1;
  localparam int COMMAND_BIST_START = 'h2;

  localparam int STATUS_RELEASED       = 'h001;
  localparam int STATUS_FROZEN         = 'h002;
  localparam int STATUS_TEST_FROZEN    = 'h004;
  localparam int STATUS_SWITCH_BUSY    = 'h008;
  localparam int STATUS_BIST_BUSY      = 'h010;
  localparam int STATUS_BIST_DONE      = 'h020;
  localparam int STATUS_FSP            = 'h040;
  localparam int STATUS_BIST_REFUSED   = 'h080;
  localparam int STATUS_SWITCH_REFUSED = 'h100;

  localparam int QSTATUS_REFRESH_DROPPED = 'h100;

  localparam int RING_LIMIT = 400;

  // core cycles from a ring request to past its answer, for top and partition registers
  localparam int READ_SWEEP_TOP       = 48;
  localparam int READ_SWEEP_PARTITION = 56;

  // Each profile raises some values above their reset values, so that a set that was never
  // loaded shows up as a timing violation.
  int profile_a [$]       = '{T_RCD, 18, T_RTW, 12, T_FAW, 40};
  int profile_b [$]       = '{T_RCD, 22, T_RP, 20, T_RAS, 44, T_RTW, 14, T_WTR, 15, T_WR, 20};
  int profile_refresh [$] = '{T_RCD, 40, T_RAS, 44, T_RTW, 12, T_FAW, 40, T_REFI, 4000, T_RFC, 40, T_AGE, 256};
  localparam int PROFILE_FULL [13] = '{18, 17, 40, 8, 40, 2, 12, 13, 18, 8, 260, 3000, 400};

  // tRAS and AGE at their minimum, tWTR well above tRCD
  localparam int SET_GUARD [13] = '{6, 8, 6, 4, 16, 2, 8, 20, 6, 4, 40, 4000, 64};

  // The timing run's two sets have distinct fields and differ in most bits. Bit 2 is set in every
  // field of the first and clear in every field of the second.
  localparam int SET_UNEVEN [13] = '{45, 37, 142, 21, 100, 5, 29, 23, 70, 38, 301, 2500, 204};
  localparam int SET_OTHER [13]  = '{26, 24, 88, 9, 50, 3, 18, 16, 40, 10, 154, 1811, 130};

  function automatic int qsched_register(input int subchannel, input int index);
    return 'h1000 + 256 * (subchannel + 1) + index;
  endfunction

  // ------------------------------------------------------------------ clocks
  real  period_ns = 1.111;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  // The ring clock starts offset, so that its edges drift against clk. A test can hold one low
  // phase back by ring_slip_ns to move the ring edges against clk.
  real ring_slip_ns = 0.0;

  initial begin
    #3.7;
    forever begin
      #5.0 ring_clk = ~ring_clk;
      if (!ring_clk && ring_slip_ns > 0.0) begin
        #(ring_slip_ns);
        ring_slip_ns = 0.0;
      end
    end
  end

  longint watchdog_limit = 40000;

  always @(posedge clk) begin
    cycle = cycle + 1;
    // Judging starts late, once the delayed write-data and completion pipelines have left reset.
    if (!judging && core_in_reset && cycle >= FIRST_JUDGED) begin
      judging = 1'b1;
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_limit));
      mcs_tb_model_pkg::list_pending(8);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // -------------------------------------------------------------------- scan
  // The clk chains' scan ports carry a nine-cycle multicycle at speed, which holds only while
  // scan_en and test_mode are low. The scan inputs take new data at every clk edge, so that a
  // netlist run shows that no flop takes them at speed. +scan_en_at=N raises scan_en for one
  // cycle at cycle N, as a bad input for the check.
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [103:0] scan_in       = '0;
  logic [103:0] scan_out;
  longint       scan_fault_at = -1;

  initial begin
    void'($value$plusargs("scan_en_at=%d", scan_fault_at));
  end

  always @(negedge clk) begin
    bit [63:0] low;
    bit [63:0] high;
    low     = mix64(64'(cycle) * 2);
    high    = mix64(64'(cycle) * 2 + 1);
    scan_in <= {high[39:0], low};
    scan_en <= (cycle == scan_fault_at);
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      fail($sformatf("scan_en %b, test_mode %b with clk at speed", scan_en, test_mode));
    end
  end

  // --------------------------------------------------------------------- DUT
  logic                             fab_req_valid;
  logic                             fab_req_ready;
  logic [FAB_CMD_W-1:0]             fab_req_cmd;
  logic                             fab_wdat_valid;
  logic                             fab_wdat_ready;
  logic [BEAT_W-1:0]                fab_wdat_data;
  logic [3:0]                       rdc_valid;
  logic [4*ID_W-1:0]                rdc_id;
  logic [7:0]                       rdc_kind;
  logic                             rdc_fill_valid;
  logic [MISS_W-1:0]                rdc_fill_index;
  logic [META_W-1:0]                rdc_fill_data;
  logic [3:0]                       port_valid;
  logic [3:0][2:0]                  port_type;
  logic [3:0][BANK_W-1:0]           port_bank;
  logic [3:0][ROW_W-1:0]            port_row;
  logic [3:0][COL_W-1:0]            port_column;
  logic [3:0]                       port_target;
  logic [3:0]                       wrdata_valid;
  logic [3:0][DFI_DATA_W-1:0]       wrdata;
  logic                             dfi_init_start;
  logic                             dfi_init_complete;
  logic                             dfi_frequency;
  logic                             ring_in_valid;
  logic [RING_W-1:0]                ring_in_flit;
  logic                             ring_out_valid;
  logic [RING_W-1:0]                ring_out_flit;

  mcs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_cmd       (fab_req_cmd),
    .fab_wdat_valid    (fab_wdat_valid),
    .fab_wdat_ready    (fab_wdat_ready),
    .fab_wdat_data     (fab_wdat_data),
    .rdc_valid         (rdc_valid),
    .rdc_id            (rdc_id),
    .rdc_kind          (rdc_kind),
    .rdc_fill_valid    (rdc_fill_valid),
    .rdc_fill_index    (rdc_fill_index),
    .rdc_fill_data     (rdc_fill_data),
    .dfi0_cmd_valid    (port_valid[0]),
    .dfi0_cmd_type     (port_type[0]),
    .dfi0_cmd_bank     (port_bank[0]),
    .dfi0_cmd_row      (port_row[0]),
    .dfi0_cmd_col      (port_column[0]),
    .dfi0_cmd_target   (port_target[0]),
    .dfi0_wrdata_valid (wrdata_valid[0]),
    .dfi0_wrdata       (wrdata[0]),
    .dfi1_cmd_valid    (port_valid[1]),
    .dfi1_cmd_type     (port_type[1]),
    .dfi1_cmd_bank     (port_bank[1]),
    .dfi1_cmd_row      (port_row[1]),
    .dfi1_cmd_col      (port_column[1]),
    .dfi1_cmd_target   (port_target[1]),
    .dfi1_wrdata_valid (wrdata_valid[1]),
    .dfi1_wrdata       (wrdata[1]),
    .dfi2_cmd_valid    (port_valid[2]),
    .dfi2_cmd_type     (port_type[2]),
    .dfi2_cmd_bank     (port_bank[2]),
    .dfi2_cmd_row      (port_row[2]),
    .dfi2_cmd_col      (port_column[2]),
    .dfi2_cmd_target   (port_target[2]),
    .dfi2_wrdata_valid (wrdata_valid[2]),
    .dfi2_wrdata       (wrdata[2]),
    .dfi3_cmd_valid    (port_valid[3]),
    .dfi3_cmd_type     (port_type[3]),
    .dfi3_cmd_bank     (port_bank[3]),
    .dfi3_cmd_row      (port_row[3]),
    .dfi3_cmd_col      (port_column[3]),
    .dfi3_cmd_target   (port_target[3]),
    .dfi3_wrdata_valid (wrdata_valid[3]),
    .dfi3_wrdata       (wrdata[3]),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency),
    .ring_in_valid     (ring_in_valid),
    .ring_in_flit      (ring_in_flit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .ring_node_id      (4'(NODE_ID))
  );

  // -------------------------------------------------------------- bench parts
  logic [3:0]                       command_valid;
  logic [3:0][2:0]                  command_type;
  logic [3:0][BANK_W-1:0]           command_bank;
  logic [3:0][ROW_W-1:0]            command_row;
  logic [3:0][COL_W-1:0]            command_column;

  mcs_tb_fabric u_fabric (
    .clk            (clk),
    .fab_req_valid  (fab_req_valid),
    .fab_req_cmd    (fab_req_cmd),
    .fab_req_ready  (fab_req_ready),
    .fab_wdat_valid (fab_wdat_valid),
    .fab_wdat_data  (fab_wdat_data),
    .fab_wdat_ready (fab_wdat_ready)
  );

  mcs_tb_phy u_phy (
    .clk               (clk),
    .port_valid        (port_valid),
    .port_type         (port_type),
    .port_bank         (port_bank),
    .port_row          (port_row),
    .port_column       (port_column),
    .port_target       (port_target),
    .wrdata_valid      (wrdata_valid),
    .wrdata            (wrdata),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency),
    .command_valid     (command_valid),
    .command_type      (command_type),
    .command_bank      (command_bank),
    .command_row       (command_row),
    .command_column    (command_column)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_checker
    mcs_tb_dfi_checker #(
      .SUBCHANNEL (s)
    ) u_checker (
      .clk            (clk),
      .command_valid  (command_valid[s]),
      .command_type   (command_type[s]),
      .command_bank   (command_bank[s]),
      .wrdata_valid   (wrdata_valid[s]),
      .wrdata         (wrdata[s]),
      .init_start     (dfi_init_start),
      .init_complete  (dfi_init_complete),
      .report_valid   (rdc_valid[s]),
      .report_kind    (rdc_kind[2*s +: 2])
    );
  end

  mcs_tb_scoreboard u_scoreboard (
    .clk            (clk),
    .command_valid  (command_valid),
    .command_type   (command_type),
    .command_bank   (command_bank),
    .command_row    (command_row),
    .command_column (command_column),
    .wrdata_valid   (wrdata_valid),
    .wrdata         (wrdata),
    .rdc_valid      (rdc_valid),
    .rdc_id         (rdc_id),
    .rdc_kind       (rdc_kind)
  );

  mcs_tb_readreturn u_readreturn (
    .clk            (clk),
    .rdc_valid      (rdc_valid),
    .rdc_id         (rdc_id),
    .rdc_kind       (rdc_kind),
    .rdc_fill_valid (rdc_fill_valid),
    .rdc_fill_index (rdc_fill_index),
    .rdc_fill_data  (rdc_fill_data)
  );

  mcs_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // ================================================================ helpers

  // ------------------------------------------------------------------ resets
  // Reset edges fall between clock edges. The ring node needs a few ring cycles after a core
  // reset before it takes core-register accesses again.
  task automatic core_reset(input int length, input int settle = 4);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    core_fall     = cycle;
    start_sent    = 1'b0;
    init_done     = 1'b0;
    note($sformatf("core reset for %0d cycles", length));
    repeat (length) @(negedge clk);
    #(period_ns * 0.2);
    release_core();
    repeat (settle) @(negedge ring_clk);
  endtask

  function automatic void release_core();
    rst_n         = 1'b1;
    core_in_reset = 1'b0;
    core_rise     = cycle;
    efficiency    = 1'b0;
    reset_timing();
    mcs_tb_model_pkg::core_reset_end(cycle + 1);
  endfunction

  task automatic ring_reset(input int length, input int first_address);
    @(negedge ring_clk);
    #1.0;
    ring_rst_n    = 1'b0;
    ring_in_reset = 1'b1;
    note($sformatf("ring reset for %0d ring cycles", length));
    repeat (length) @(negedge ring_clk);
    if (first_address >= 0) begin
      u_ring.post(int'(RING_READ), first_address, 0);
    end
    #1.0;
    ring_rst_n    = 1'b1;
    ring_in_reset = 1'b0;
  endtask

  // ----------------------------------------------------------- ring accesses
  task automatic ring_access(input int kind, input int address, input int data, input int expected,
                             output bit [31:0] value);
    int response;
    bit answered;
    u_ring.access(kind, address, data, RING_LIMIT, response, value, answered);
    if (!answered) begin
      fail($sformatf("no ring response to the access of register %h", address));
    end else if (response != expected) begin
      fail($sformatf("ring access of register %h answered with type %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic ring_write(input int address, input int data);
    bit [31:0] value;
    ring_access(int'(RING_WRITE), address, data, int'(RING_RESP_OK), value);
  endtask

  task automatic ring_read(input int address, output bit [31:0] value);
    ring_access(int'(RING_READ), address, 0, int'(RING_RESP_OK), value);
  endtask

  task automatic expect_error(input int kind, input int address, input int data);
    bit [31:0] value;
    ring_access(kind, address, data, int'(RING_RESP_ERR), value);
  endtask

  task automatic check_register(input int address, input int mask, input int expected, input string what);
    bit [31:0] value;
    ring_read(address, value);
    if ((int'(value) & mask) != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic poll_status(input int mask, input int expected, input int limit, input string what);
    bit [31:0] value;
    longint    started;
    started = cycle;
    value   = '0;
    do begin
      ring_read(REG_STATUS, value);
    end while ((int'(value) & mask) != expected && cycle - started < limit);
    if ((int'(value) & mask) != expected) begin
      fail($sformatf("%s: STATUS %h after %0d cycles", what, value, cycle - started));
    end
  endtask

  // timing set writes
  task automatic write_timing(input int index, input int value, input bit both);
    ring_write(REG_BROADCAST + index, value);
    if (both) begin
      set_timing(0, index, value);
      set_timing(1, index, value);
    end else begin
      set_timing(1 - active_set, index, value);
    end
  endtask

  // one queue scheduler alone
  task automatic write_own_timing(input int subchannel, input int index, input int value);
    ring_write(qsched_register(subchannel, index), value);
    if (!start_sent) begin
      own_set[subchannel][0][index] = value;
      own_set[subchannel][1][index] = value;
    end else begin
      own_set[subchannel][1 - active_set][index] = value;
    end
  endtask

  task automatic start_block(input bit efficient, input int profile [$]);
    for (int k = 0; k + 1 < profile.size(); k += 2) begin
      write_timing(profile[k], profile[k + 1], 1'b1);
    end
    start_sent = 1'b1;
    efficiency = efficient;
    ring_write(REG_CTRL, CTRL_START | (efficient ? CTRL_EFFICIENCY : 0));
  endtask

  task automatic wait_release(input int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!fab_req_ready && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!fab_req_ready) begin
      fail($sformatf("block not released %0d cycles after the request", limit));
    end else begin
      note("released");
    end
  endtask

  // -------------------------------------------------------------- traffic
  int next_id = 0;

  function automatic int new_id();
    next_id = (next_id + 1) % 32768;
    return next_id;
  endfunction

  function automatic int pick_tag(input bit [LINE_W-1:0] line, input int good_percent);
    int tag;
    tag = stored_tag(line);
    if (!chance(good_percent)) begin
      tag = (tag + random_range(1, 15)) % 16;
    end
    return tag;
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int k = 0; k < 4; k++) begin
      value[64*k +: 64] = random64();
    end
    return value;
  endfunction

  function automatic int read_line(input bit [LINE_W-1:0] line, input int gap);
    int id;
    id = new_id();
    u_fabric.push(make_command(line, 1'b0, pick_tag(line, 75), id), '0, '0, gap, 0);
    return id;
  endfunction

  function automatic int write_line(input bit [LINE_W-1:0] line, input int gap, input int beat_gap);
    int id;
    id = new_id();
    u_fabric.push(make_command(line, 1'b1, pick_tag(line, 75), id), random_beat(), random_beat(), gap, beat_gap);
    return id;
  endfunction

  // random traffic on small pools
  function automatic void random_traffic(input int count, input int write_percent, input int rows, input int columns,
                                         input int banks);
    bit [LINE_W-1:0] line;
    int              gap;
    for (int i = 0; i < count; i++) begin
      line = make_line(random_range(0, 1), random_range(0, banks - 1), 1 + random_range(0, rows - 1),
                       random_range(0, columns - 1));
      gap  = chance(70) ? 0 : random_range(1, 3);
      if (chance(write_percent)) begin
        void'(write_line(line, gap, chance(60) ? 0 : random_range(1, 4)));
      end else begin
        void'(read_line(line, gap));
      end
    end
  endfunction

  task automatic wait_fabric(input int limit);
    int waited;
    waited = 0;
    while (u_fabric.queued() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_fabric.queued() > 0) begin
      fail($sformatf("fabric still holds %0d requests and beats after %0d cycles", u_fabric.queued(), limit));
    end
  endtask

  task automatic wait_accepted(input longint count, input int limit);
    int waited;
    waited = 0;
    while (u_fabric.accepted < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((u_fabric.queued() > 0 || mcs_tb_model_pkg::outstanding() > 0 || !u_scoreboard.idle()) &&
           waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles", limit));
      mcs_tb_model_pkg::list_pending(8);
    end
    repeat (16) @(negedge clk);
  endtask

  // frequency-set switch
  task automatic frequency_switch(input int limit);
    int     handshakes_seen;
    longint acknowledged;
    longint accepted_at_ack;
    longint finished;
    longint drained;
    handshakes_seen = handshakes;
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    acknowledged    = cycle;
    accepted_at_ack = u_fabric.accepted;
    while (handshakes == handshakes_seen && cycle - acknowledged < limit) begin
      @(negedge clk);
    end
    if (handshakes == handshakes_seen) begin
      fail($sformatf("no frequency handshake %0d cycles after the switch command", limit));
      return;
    end
    finished = cycle;
    if (u_fabric.accepted != accepted_at_ack) begin
      fail($sformatf("%0d requests accepted between the switch command and the end of its handshake",
                     u_fabric.accepted - accepted_at_ack));
    end
    drained = (last_data_command > acknowledged) ? last_data_command : acknowledged;
    wait_release(2000);
    if (cycle - drained > 2000) begin
      fail($sformatf("switch ended %0d cycles after the queues drained, limit 2,000", cycle - drained));
    end
    note($sformatf("switch to set %0d: handshake done %0d cycles after the command, release %0d cycles after drain",
                   active_set, finished - acknowledged, cycle - drained));
  endtask

  // --------------------------------------------------------------- end of run
  task automatic finish_run();
    mcs_tb_model_pkg::final_check();
    u_scoreboard.final_check();
    mcs_tb_model_pkg::summary();
    $display("bench: %0d fabric requests, %0d fills, %0d ring flits forwarded, refreshes %0d %0d %0d %0d",
             u_fabric.accepted, u_readreturn.sent, u_ring.forwarded, refresh_count[0], refresh_count[1],
             refresh_count[2], refresh_count[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // steady window search
  function automatic bit steady_window(input longint from, input longint to, input int length, input int settle,
                                       output longint start);
    longint events [$];
    longint next_event;
    events = disturbances;
    events.sort();
    start = from;
    while (start + length <= to) begin
      next_event = -1;
      foreach (events[k]) begin
        if (next_event < 0 && events[k] >= start) begin
          next_event = events[k];
        end
      end
      if (next_event < 0 || next_event >= start + length) begin
        return 1'b1;
      end
      start = next_event + settle;
    end
    return 1'b0;
  endfunction

  function automatic int count_between(input longint times [$], input longint from, input longint to);
    int count;
    count = 0;
    foreach (times[k]) begin
      if (times[k] >= from && times[k] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // ================================================================= tests

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    longint from;
    longint stream_end;
    longint start;
    int     reads;
    bit     found;
    bit [LINE_W-1:0] line;

    watchdog_limit = 20000;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 40);
    void'(read_line(make_line(0, 0, 8, 0), 0));
    void'(read_line(make_line(1, 5, 9, 16), 0));
    drain(2000);

    from = cycle + 200;
    for (int i = 0; i < 3000; i++) begin
      line = (i % 2 == 0) ? make_line(0, 0, 8, (i / 2) % 16) : make_line(1, 5, 9, 16 + (i / 2) % 16);
      u_fabric.push(make_command(line, 1'b0, pick_tag(line, 90), new_id()), '0, '0, 0, 0);
    end
    wait_fabric(12000);
    stream_end = u_fabric.last_accept;
    drain(3000);

    found = steady_window(from, stream_end, 1000, 300, start);
    if (!found) begin
      fail("no steady 1,000-cycle window without refresh, row commands or fills");
    end else begin
      reads = 0;
      foreach (read_accepts[k]) begin
        if (read_accepts[k] >= start && read_accepts[k] < start + 1000) begin
          reads++;
        end
      end
      note($sformatf("steady window from cycle %0d", start));
      $display("FIGURE reads_per_kcycle %0d", reads);
      $display("FIGURE steady_from_ns %0d", longint'((real'(start) - 0.5) * period_ns));
      $display("FIGURE steady_to_ns %0d", longint'((real'(start) + 999.5) * period_ns));
    end
  endtask

  // ------------------------------------------------------------------ mixed
  task automatic test_mixed(input bit efficient);
    bit [LINE_W-1:0] line;

    watchdog_limit = 30000;
    start_block(efficient, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 200);
    random_traffic(700, 50, 3, 8, 4);
    wait_fabric(15000);
    drain(4000);

    // activate bursts over eight banks
    for (int burst = 0; burst < 3; burst++) begin
      for (int bank = 8; bank < 16; bank++) begin
        void'(read_line(make_line(burst % 2, bank, 9 + burst, 0), 0));
      end
      drain(1500);
    end

    // write, read, write sweep
    void'(read_line(make_line(0, 6, 3, 16), 0));
    void'(read_line(make_line(1, 6, 3, 16), 0));
    drain(1000);
    for (int gap = 0; gap < 12; gap++) begin
      line = make_line(gap % 2, 6, 3, 20 + gap);
      void'(write_line(line, 0, 0));
      void'(read_line(line, gap));
      void'(write_line(line, 0, 0));
      drain(1000);
    end

    // same case under load
    for (int i = 0; i < 8; i++) begin
      random_traffic(20, 50, 2, 4, 2);
      line = make_line(i % 2, 7, 2, 40 + i);
      void'(write_line(line, 0, 0));
      void'(read_line(line, 0));
      void'(write_line(line, 0, 1));
    end
    wait_fabric(6000);
    drain(4000);
  endtask

  // ------------------------------------------------------------------ writes
  task automatic test_writes();
    longint from;
    longint start;
    int     writes;

    watchdog_limit = 20000;
    start_block(1'b1, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 60);
    for (int group = 0; group < 4; group++) begin
      void'(read_line(make_line(0, 2, 4, 16 * group), 0));
      void'(read_line(make_line(1, 3, 6, 16 * group), 0));
    end
    drain(2000);

    // one pair, one row
    from = cycle;
    for (int i = 0; i < 300; i++) begin
      void'(write_line(make_line(0, 2, 4, i % 60), 0, 0));
    end
    wait_fabric(4000);

    // Row-hit writes with their data in take one command slot in two on each sub-channel, less
    // a tenth for the beat port.
    if (!steady_window(from + 100, u_fabric.last_accept, 200, 50, start)) begin
      fail("no steady 200-cycle window in the one-pair write stream");
    end else begin
      for (int s = 0; s < 2; s++) begin
        writes = count_between(write_commands[s], start, start + 200);
        note($sformatf("sub-channel %0d: %0d WR in 200 cycles from cycle %0d", s, writes, start));
        if (writes < 90) begin
          fail($sformatf("sub-channel %0d issued %0d WR in a steady 200-cycle window of row-hit writes", s, writes));
        end
      end
    end

    // both pairs, random beat gaps
    for (int i = 0; i < 200; i++) begin
      void'(write_line((i % 2 == 0) ? make_line(0, 2, 4, i % 60) : make_line(1, 3, 6, i % 60), 0,
                       random_range(0, 2)));
    end
    wait_fabric(4000);

    // reads behind writes
    for (int i = 0; i < 100; i++) begin
      void'(write_line(make_line(1, 3, 6, i % 24), 0, 0));
      void'(read_line(make_line(1, 3, 6, i % 24), 0));
    end
    wait_fabric(4000);
    drain(3000);

    beat_buffer_full();
    dispatch_queue_full();
  endtask

  // A write whose beats come late holds the reads and writes behind it. Once it leaves, the
  // reads go out while the later writes' beats keep arriving, which fills the write-beat
  // buffer to its last slot. Rounds with one to four leading writes move the pointers.
  task automatic beat_buffer_full();
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k <= round % 4; k++) begin
        void'(write_line(make_line(0, 2, 4, 2 * k + round), 0, (k == round % 4) ? 24 : 0));
      end
      for (int k = 0; k < 8; k++) begin
        void'(read_line(make_line(k % 2, (k % 2 == 0) ? 2 : 3, (k % 2 == 0) ? 4 : 6, 32 + k), 0));
      end
      for (int k = 0; k < 4 + round % 3; k++) begin
        void'(write_line(make_line(1, 3, 6, 40 + k), 0, 0));
      end
      wait_fabric(2000);
      drain(2000);
    end
  endtask

  // A write whose beats come late holds the dispatch head while the reads behind it fill the
  // dispatch queue to its last slot. Each round of 21 requests moves the pointers on by five
  // slots, so that in 16 rounds the full queue begins at every slot.
  task automatic dispatch_queue_full();
    for (int round = 0; round < 16; round++) begin
      void'(write_line(make_line(0, 2, 4, round), 0, 40));
      for (int k = 0; k < 20; k++) begin
        void'(read_line(make_line(k % 2, (k % 2 == 0) ? 2 : 3, (k % 2 == 0) ? 4 : 6, 32 + k % 16), 0));
      end
      wait_fabric(2000);
      drain(2000);
    end
  endtask

  // ------------------------------------------------------------------ misses
  task automatic test_misses();
    bit [31:0] value;
    int        occupancy;
    int        group;

    watchdog_limit = 30000;
    start_block(1'b0, profile_a);
    wait_release(3000);

    // miss table overflow
    u_readreturn.set_latency(100, 400);
    for (int i = 0; i < 24; i++) begin
      group = i % 4;
      void'(read_line(make_line(i % 2, (i / 2) % 4, 10 + i, 16 * group + i % 13), 0));
    end
    for (int i = 0; i < 10; i++) begin
      group = i % 4;
      void'(read_line(make_line(i % 2, (i / 2) % 4, 10 + i, 16 * group + 14), 0));
    end
    wait_fabric(6000);
    drain(6000);

    // write misses in an open row
    u_readreturn.set_latency(40, 80);
    for (int k = 0; k < 6; k++) begin
      void'(read_line(make_line(k % 2, 8 + k, 20 + k, 1), 0));
      drain(1000);
      void'(read_line(make_line(k % 2, 8 + k, 20 + k, 2), 0));
      void'(read_line(make_line(k % 2, 8 + k, 20 + k, 3), 0));
      void'(write_line(make_line(k % 2, 8 + k, 20 + k, 17), 0, 0));
      void'(read_line(make_line(k % 2, 8 + k, 20 + k, 4), 0));
      drain(1000);
    end
    if (writes_after_metadata == 0) begin
      fail("no WR followed its own metadata read in an open row");
    end

    // fills under row hits
    u_readreturn.set_latency(20, 80);
    void'(read_line(make_line(0, 0, 30, 0), 0));
    void'(read_line(make_line(1, 1, 31, 0), 0));
    drain(1000);
    for (int i = 0; i < 400; i++) begin
      if (i % 10 == 9) begin
        void'(read_line(make_line(i % 2, 2 + (i / 10) % 4, 40 + i / 10, 16 * ((i / 10) % 4)), 0));
      end else begin
        void'(read_line((i % 2 == 0) ? make_line(0, 0, 30, (i / 2) % 16) : make_line(1, 1, 31, (i / 2) % 16), 0));
      end
    end
    wait_fabric(4000);
    drain(2000);

    // credits at zero
    u_readreturn.set_latency(20, 60);
    for (int i = 0; i < 180; i++) begin
      if (chance(30)) begin
        void'(write_line(make_line(0, 12, 50 + i % 6, i % 8), 0, 0));
      end else begin
        void'(read_line(make_line(0, 12, 50 + i % 6, i % 8), 0));
      end
    end
    occupancy = 0;
    for (int k = 0; k < 3; k++) begin
      repeat (150) @(negedge clk);
      ring_read(qsched_register(0, QREG_QSTATUS), value);
      if (int'(value[6:0]) > occupancy) begin
        occupancy = int'(value[6:0]);
      end
    end
    note($sformatf("largest queue occupancy seen on sub-channel 0: %0d entries", occupancy));
    if (occupancy < 32) begin
      fail($sformatf("sub-channel 0 queue held at most %0d entries under a one-bank row-conflict stream", occupancy));
    end
    wait_fabric(15000);
    drain(4000);

    miss_table_sweep();
    fills_in_full_stream();
  endtask

  // ------------------------------------------------------- miss-table checks
  localparam int FILL_READY_WINDOW = 12;

  bit     fill_watch = 1'b0;
  longint watch_cycle = 0;
  longint watched_fills [$];
  longint ready_low [$];

  always @(posedge clk) begin
    watch_cycle++;
    if (fill_watch) begin
      if (rdc_fill_valid) begin
        watched_fills.push_back(watch_cycle);
      end
      if (!fab_req_ready) begin
        ready_low.push_back(watch_cycle);
      end
    end
  end

  // A burst of misses to twelve metadata words, with the fills late, takes every miss-table
  // entry. Every line of each word is then read with its stored tag, so that a wrong bit in any
  // entry's data shows as a tag fail.
  task automatic miss_table_sweep();
    bit [LINE_W-1:0] line;
    bit [31:0]       value;
    int              most;

    u_readreturn.set_latency(300, 400);
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      line = make_line(k % 2, 4 + k / 2, 70, 16 * (k % 4));
      u_fabric.push(make_command(line, 1'b0, stored_tag(line), new_id()), '0, '0, 0, 0);
    end
    wait_fabric(1000);
    most = 0;
    for (int k = 0; k < 2; k++) begin
      ring_read(REG_FSTATUS, value);
      if (int'(value[3:0]) > most) begin
        most = int'(value[3:0]);
      end
    end
    note($sformatf("miss table: %0d entries in use after a burst of %0d misses", most, MISS_ENTRIES));
    if (most != MISS_ENTRIES) begin
      fail($sformatf("a burst of misses to %0d words left %0d miss-table entries in use", MISS_ENTRIES, most));
    end
    drain(3000);

    u_readreturn.set_latency(20, 60);
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      for (int column = 0; column < 16; column++) begin
        line = make_line(k % 2, 4 + k / 2, 70, 16 * (k % 4) + column);
        u_fabric.push(make_command(line, 1'b0, stored_tag(line), new_id()), '0, '0, 0, 0);
      end
    end
    wait_fabric(3000);
    drain(3000);
  endtask

  // A fill waiting to be written takes a lookup slot, so fab_req_ready falls soon after each
  // fill even while a row-hit read stream leaves every other resource free. A fill is judged
  // only when ready was high for the cycles before it, because a REF in the stream leaves the
  // queues behind and ready then falls for credits as well. The stream starts just after a
  // REF on every sub-channel to keep most fills clear of that.
  task automatic fills_in_full_stream();
    bit [LINE_W-1:0] line;
    int              refreshes_seen [4];
    int              waited;
    int              judged;
    int              missed;
    int              lows;
    int              earlier;

    u_readreturn.set_latency(20, 60);
    void'(read_line(make_line(0, 14, 90, 0), 0));
    void'(read_line(make_line(1, 15, 91, 0), 0));
    drain(1000);
    for (int s = 0; s < 4; s++) begin
      refreshes_seen[s] = refresh_count[s];
    end
    waited = 0;
    while ((refresh_count[0] == refreshes_seen[0] || refresh_count[1] == refreshes_seen[1] ||
            refresh_count[2] == refreshes_seen[2] || refresh_count[3] == refreshes_seen[3]) &&
           waited < timing(T_REFI) + 500) begin
      @(negedge clk);
      waited++;
    end
    repeat (timing(T_RFC) + 20) @(negedge clk);

    watched_fills.delete();
    ready_low.delete();
    fill_watch = 1'b1;
    for (int i = 0; i < 500; i++) begin
      line = (i % 2 == 0) ? make_line(0, 14, 90, (i / 2) % 16) : make_line(1, 15, 91, (i / 2) % 16);
      if (i % 80 == 60 && i < 300) begin
        line = make_line(i % 2, (i % 2 == 0) ? 14 : 15, (i % 2 == 0) ? 90 : 91, 16 * (1 + (i / 80) % 3) + 5);
      end
      u_fabric.push(make_command(line, 1'b0, stored_tag(line), new_id()), '0, '0, 0, 0);
    end
    wait_fabric(3000);
    fill_watch = 1'b0;
    drain(2000);

    judged = 0;
    missed = 0;
    foreach (watched_fills[k]) begin
      lows    = 0;
      earlier = 0;
      foreach (ready_low[j]) begin
        if (ready_low[j] > watched_fills[k] && ready_low[j] <= watched_fills[k] + FILL_READY_WINDOW) begin
          lows++;
        end
        if (ready_low[j] > watched_fills[k] - 2 * FILL_READY_WINDOW && ready_low[j] <= watched_fills[k]) begin
          earlier++;
        end
      end
      if (earlier == 0 && watched_fills[k] > 2 * FILL_READY_WINDOW) begin
        judged++;
        if (lows == 0) begin
          missed++;
        end
      end
    end
    note($sformatf("%0d fills in a row-hit stream, %0d judged, %0d cycles with fab_req_ready low, %0d fills without",
                   watched_fills.size(), judged, ready_low.size(), missed));
    if (judged == 0) begin
      fail("no fill arrived in the row-hit read stream while fab_req_ready was steadily high");
    end else if (missed > 0) begin
      fail($sformatf("%0d fills in a row-hit stream with fab_req_ready high for %0d cycles after them", missed,
                     FILL_READY_WINDOW));
    end
  endtask

  // --------------------------------------------------------------------- fsp
  task automatic test_fsp();
    longint base;

    watchdog_limit = 30000;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 80);
    for (int k = 0; k + 1 < profile_b.size(); k += 2) begin
      write_timing(profile_b[k], profile_b[k + 1], 1'b0);
    end
    check_register(qsched_register(0, T_RCD), 'hFFF, 22, "inactive set after START");
    check_register(qsched_register(2, QREG_ACTIVE + T_RCD), 'hFFF, 18, "active set after START");
    for (int group = 0; group < 3; group++) begin
      void'(read_line(make_line(0, 2, 4, 16 * group), 0));
      void'(read_line(make_line(1, 2, 5, 16 * group), 0));
    end
    drain(2000);

    // switch under writes
    for (int i = 0; i < 400; i++) begin
      void'(write_line(make_line(i % 2, 2, 4 + i % 2, (i / 2) % 48), 0, 0));
    end
    base = u_fabric.accepted;
    wait_accepted(base + 100, 4000);
    frequency_switch(6000);
    if (active_set != 1) begin
      fail("the first switch did not select frequency set 1");
    end
    check_register(REG_STATUS, STATUS_FSP | STATUS_SWITCH_BUSY | STATUS_RELEASED, STATUS_FSP | STATUS_RELEASED,
                   "after the switch");
    wait_fabric(6000);
    drain(3000);

    // efficiency mode while frozen
    ring_write(REG_CTRL, CTRL_START | CTRL_EFFICIENCY);
    check_register(REG_CTRL, 'hF, CTRL_START, "EFFICIENCY written while released");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 3000, "test freeze");
    efficiency_unknown = 1'b1;
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_EFFICIENCY);
    efficiency         = 1'b1;
    efficiency_unknown = 1'b0;
    check_register(REG_CTRL, 'hF, CTRL_START | CTRL_TEST_FREEZE | CTRL_EFFICIENCY, "EFFICIENCY written while frozen");
    ring_write(REG_CTRL, CTRL_START | CTRL_EFFICIENCY);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 3000, "release after the test freeze");

    // switch back in efficiency mode
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 2) begin
        void'(read_line(make_line(i % 2, 2, 4 + i % 2, (i / 2) % 48), 0));
      end else begin
        void'(write_line(make_line(i % 2, 2, 4 + i % 2, (i / 2) % 48), 0, 0));
      end
    end
    base = u_fabric.accepted;
    wait_accepted(base + 80, 4000);
    frequency_switch(6000);
    if (active_set != 0) begin
      fail("the second switch did not return to frequency set 0");
    end
    wait_fabric(6000);
    drain(3000);
  endtask

  // -------------------------------------------------------------- core reset
  // The reset starts once the node holds the write. The register must then read its reset
  // value, whichever answer the write got: executed before the reset it was cleared, and a
  // request found raised after the reset must not execute.
  task automatic short_reset_during_write(input int offset);
    int        response;
    bit [31:0] value;
    bit        answered;
    int        posted;
    posted = u_ring.posted;
    fork
      u_ring.access(int'(RING_WRITE), qsched_register(0, T_RP), 40 + offset, RING_LIMIT, response, value, answered);
      begin
        while (u_ring.posted == posted) begin
          @(negedge ring_clk);
        end
        @(posedge ring_clk);
        repeat (offset) @(negedge clk);
        core_reset(16);
      end
    join
    if (!answered) begin
      fail($sformatf("no ring response to a write hit by a short core reset (offset %0d)", offset));
    end
    check_register(qsched_register(0, T_RP), 'hFFF, TIMING_RESET[T_RP],
                   $sformatf("write hit by a short core reset at offset %0d, response type %0d", offset, response));
  endtask

  // A read hit by a short core reset is answered with the register's value from before or after
  // the reset, or with an error. The ring node's own assertion checks that the response does not
  // change while it is being captured. The offset counts core cycles from the posting of the read,
  // half a ring cycle before the node raises its request.
  task automatic short_reset_during_read(input int address, input int earlier, input int later,
                                         input int offset, output bit answered_ok);
    int        response;
    bit [31:0] value;
    bit        answered;
    fork
      u_ring.access(int'(RING_READ), address, 0, RING_LIMIT, response, value, answered);
      begin
        repeat (offset) @(negedge clk);
        core_reset(16);
      end
    join
    answered_ok = response == int'(RING_RESP_OK);
    if (!answered) begin
      fail($sformatf("no ring response to a read of %h hit by a short core reset (offset %0d)", address, offset));
    end else if (answered_ok && value != earlier && value != later) begin
      fail($sformatf("read of %h hit by a short core reset at offset %0d answered OK with %h, expected %h or %h",
                     address, offset, value, earlier, later));
    end else if (!answered_ok && response != int'(RING_RESP_ERR)) begin
      fail($sformatf("read of %h hit by a short core reset at offset %0d answered with type %0d", address, offset,
                     response));
    end
  endtask

  task automatic test_core_reset();
    bit [LINE_W-1:0] line;
    longint          word;
    longint          reports;
    int              index;
    logic [63:0]     data;
    int              kind;
    bit [31:0]       value;
    bit              answered;
    bit              answered_ok;
    string           outcomes;

    watchdog_limit = 40000;
    u_ring.background = 1'b1;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(30, 120);
    random_traffic(400, 40, 4, 32, 4);
    wait_accepted(150, 4000);

    // late fill across a reset
    u_readreturn.hold_next = 1'b1;
    reports = metadata_reports;
    while (metadata_reports == reports) begin
      @(negedge clk);
    end
    @(negedge clk);
    word = mcs_tb_model_pkg::last_metadata_word;
    repeat (2) @(negedge clk);
    fork
      core_reset(400, 0);
      begin
        repeat (120) @(negedge clk);
        expect_error(int'(RING_READ), REG_STATUS, 0);
        expect_error(int'(RING_WRITE), REG_CTRL, CTRL_START);
      end
    join

    // An access just after the release may still see the reset, but never a stale value.
    u_ring.access(int'(RING_READ), REG_CTRL, 0, RING_LIMIT, kind, value, answered);
    if (!answered || (kind == int'(RING_RESP_OK) && value != 0) || kind < int'(RING_RESP_OK)) begin
      fail($sformatf("ring read of CTRL just after core reset: answered %0d type %0d data %h", answered, kind, value));
    end
    repeat (4) @(negedge ring_clk);

    // release with requests waiting
    start_block(1'b0, profile_a);
    wait_release(3000);
    if (u_readreturn.held_sent <= core_rise || u_readreturn.held_sent >= core_rise + START_QUIET) begin
      fail($sformatf("the late fill went out at cycle %0d, not in the quiet time after the reset at %0d",
                     u_readreturn.held_sent, core_rise));
    end
    for (int k = 0; k < 4; k++) begin
      line = make_line(int'(word / (4 * 65536 * 16)), int'((word / (4 * 65536)) % 16), int'((word / 4) % 65536),
                       16 * int'(word % 4) + 3 * k);
      void'(read_line(line, 0));
    end
    void'(read_line(make_line(0, 0, 0, 0), 0));
    wait_fabric(8000);
    drain(4000);

    // stray fill to a free index
    void'(read_line(make_line(1, 9, 77, 1), 0));
    drain(1000);
    index = mcs_tb_model_pkg::last_fill_index;
    data  = mcs_tb_model_pkg::words[mcs_tb_model_pkg::last_fill_word].data;
    u_readreturn.send_fill(index, ~data);
    repeat (8) @(negedge clk);
    for (int k = 0; k < 6; k++) begin
      line = make_line(1, 9, 77, 2 + k);
      u_fabric.push(make_command(line, 1'b0, stored_tag(line), new_id()), '0, '0, 0, 0);
    end
    drain(1000);

    // short resets across ring writes
    for (int offset = 0; offset < 33; offset += 3) begin
      short_reset_during_write(offset);
    end

    // short resets across ring reads, one core cycle apart
    outcomes = "";
    for (int offset = 0; offset < READ_SWEEP_TOP; offset++) begin
      ring_write(REG_CTRL, CTRL_EFFICIENCY);
      short_reset_during_read(REG_CTRL, CTRL_EFFICIENCY, 0, offset, answered_ok);
      outcomes = {outcomes, answered_ok ? "o" : "e"};
    end
    note($sformatf("top register reads hit by a core reset, by offset: %s", outcomes));
    outcomes = "";
    for (int offset = 0; offset < READ_SWEEP_PARTITION; offset++) begin
      ring_write(qsched_register(2, T_RP), 60 + offset);
      short_reset_during_read(qsched_register(2, T_RP), 60 + offset, TIMING_RESET[T_RP], offset, answered_ok);
      outcomes = {outcomes, answered_ok ? "o" : "e"};
    end
    note($sformatf("partition register reads hit by a core reset, by offset: %s", outcomes));

    start_block(1'b0, profile_a);
    random_traffic(100, 40, 3, 8, 4);
    wait_release(3000);
    wait_fabric(4000);
    drain(3000);

    // reset inside a switch handshake
    switch_cut_by_reset();
  endtask

  // The PHY keeps dfi_init_complete low past the quiet time, so the block must wait for its late
  // answer before the handshake of the start, and must come up on set 0.
  task automatic switch_cut_by_reset();
    int waited;

    phy_switch_delay = 1400;
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    waited = 0;
    while (!handshake_busy && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!handshake_busy) begin
      fail("no handshake after the switch command");
      return;
    end
    repeat (phy_answer_delay + 20) @(negedge clk);
    core_reset(20);
    phy_switch_delay = 24;

    start_block(1'b0, profile_a);
    wait_release(3000);
    if (cut_answered < core_fall || handshake_began < cut_answered) begin
      fail($sformatf("handshake after reset at cycle %0d, the cut handshake answered at cycle %0d", handshake_began,
                     cut_answered));
    end
    check_register(REG_STATUS, STATUS_FSP | STATUS_RELEASED, STATUS_RELEASED, "frequency set after a cut switch");
    random_traffic(60, 40, 3, 8, 4);
    wait_fabric(3000);
    drain(3000);
  endtask

  // -------------------------------------------------------------- ring reset
  task automatic test_ring_reset();
    longint    base;
    int        kind;
    bit [31:0] value;
    longint    delay;
    bit        answered;

    watchdog_limit = 20000;
    u_ring.background = 1'b1;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 100);
    random_traffic(700, 40, 3, 8, 4);
    wait_accepted(100, 3000);

    // ring reset in traffic
    u_ring.post(int'(RING_READ), qsched_register(1, QREG_QSTATUS), 0);
    repeat (3) @(negedge ring_clk);
    base = u_fabric.accepted;
    ring_reset(20, REG_CTRL);
    if (u_fabric.accepted < base + 10) begin
      fail($sformatf("only %0d requests accepted during the ring reset", u_fabric.accepted - base));
    end
    u_ring.take(REG_CTRL, RING_LIMIT, kind, value, delay, answered);
    if (!answered || kind != int'(RING_RESP_OK) || (value & 'hF) != CTRL_START) begin
      fail($sformatf("access in the first ring cycle after reset: answered %0d type %0d data %h", answered, kind,
                     value));
    end

    // one request at a time
    u_ring.post(int'(RING_READ), REG_STATUS, 0);
    u_ring.post(int'(RING_READ), REG_CTRL, 0);
    u_ring.take(REG_CTRL, RING_LIMIT, kind, value, delay, answered);
    if (!answered || kind != int'(RING_RESP_ERR) || delay > 2) begin
      fail($sformatf("request during another: answered %0d type %0d after %0d ring cycles", answered, kind, delay));
    end
    u_ring.take(REG_STATUS, RING_LIMIT, kind, value, delay, answered);
    if (!answered || kind != int'(RING_RESP_OK)) begin
      fail($sformatf("request in progress: answered %0d type %0d", answered, kind));
    end

    // error responses and read-only registers
    expect_error(int'(RING_READ), 'h0005, 0);
    expect_error(int'(RING_READ), qsched_register(0, 'h30), 0);
    expect_error(int'(RING_READ), 'h1600, 0);
    expect_error(int'(RING_READ), REG_BROADCAST + QREG_QSTATUS, 0);
    ring_write(REG_BIST_RESULT, 'h3FF);
    check_register(REG_BIST_RESULT, 'h3FF, 0, "BIST_RESULT after a write");
    check_register(REG_COMMAND, -1, 0, "COMMAND reads as zero");

    // one partition at a time
    for (int s = 0; s < 4; s++) begin
      write_own_timing(s, T_RTP, 20 + s);
    end
    ring_write(REG_FSTATUS, 'h5A);
    for (int s = 0; s < 4; s++) begin
      check_register(qsched_register(s, T_RTP), 'hFFF, 20 + s, $sformatf("tRTP written to queue scheduler %0d alone", s));
      check_register(qsched_register(s, T_RCD), 'hFFF, timing_set[1 - active_set][T_RCD],
                     $sformatf("tRCD of queue scheduler %0d after a write to FSTATUS", s));
    end

    wait_fabric(6000);
    drain(3000);
    check_register(REG_FSTATUS, 'h1F, 'h10, "front end idle after drain");
  endtask

  // -------------------------------------------------------------------- BIST
  task automatic test_bist();
    bit [31:0] value;
    longint    started;
    longint    finished;
    int        handshakes_seen;

    watchdog_limit = 30000;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 60);
    for (int k = 0; k < 4; k++) begin
      void'(read_line(make_line(k % 2, k, 11, 16 * k), 0));
    end
    drain(1000);
    random_traffic(300, 50, 3, 8, 4);
    wait_accepted(u_fabric.accepted + 40, 2000);

    // refusals in live traffic
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    check_register(REG_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_BUSY, STATUS_BIST_REFUSED, "BIST start in traffic");
    ring_write(REG_STATUS, STATUS_BIST_REFUSED);
    check_register(REG_STATUS, STATUS_BIST_REFUSED, 0, "BIST_REFUSED after write-one-to-clear");
    ring_write(REG_CTRL, CTRL_START | CTRL_BIST_MODE);
    check_register(REG_CTRL, 'hF, CTRL_START, "BIST_MODE written in traffic");
    wait_fabric(4000);

    // drained test freeze
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 4000, "test freeze");
    if (mcs_tb_model_pkg::pending_count != 0) begin
      fail($sformatf("TEST_FROZEN with %0d sectors still queued", mcs_tb_model_pkg::pending_count));
    end
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    check_register(REG_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_BUSY, STATUS_BIST_REFUSED, "BIST start without BIST_MODE");
    ring_write(REG_STATUS, STATUS_BIST_REFUSED);
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE);
    check_register(REG_CTRL, 'hF, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE, "BIST_MODE in a test freeze");

    // clean BIST run
    handshakes_seen = handshakes;
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    started = cycle;
    check_register(REG_STATUS, STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_BUSY, "BIST running");
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    check_register(REG_STATUS, STATUS_SWITCH_REFUSED | STATUS_SWITCH_BUSY, STATUS_SWITCH_REFUSED, "switch during BIST");
    ring_write(REG_STATUS, STATUS_SWITCH_REFUSED);
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    check_register(REG_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_BUSY, STATUS_BIST_REFUSED | STATUS_BIST_BUSY,
                   "BIST start during BIST");
    ring_write(REG_STATUS, STATUS_BIST_REFUSED);
    ring_write(REG_CTRL, CTRL_START);
    check_register(REG_CTRL, 'hF, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE, "mode bits written during BIST");
    poll_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 12000, "BIST run");
    finished = cycle;
    mcs_tb_model_pkg::cache_cleared();
    if (handshakes != handshakes_seen) begin
      fail("a frequency handshake ran during BIST");
    end
    check_register(REG_BIST_RESULT, 'h3FF, 0, "clean BIST run");
    ring_read(REG_BIST_CYCLES, value);
    $display("FIGURE bist_cycles %0d", value);
    if (value > 10000 || value < 1000 || longint'(value) > finished - started) begin
      fail($sformatf("BIST_CYCLES %0d, measured at most %0d", value, finished - started));
    end
    check_register(REG_FBIST, 'hF, 'h2, "front-end BIST status");
    for (int s = 0; s < 4; s++) begin
      check_register(qsched_register(s, QREG_QBIST), 'hF, 'h2, $sformatf("queue-scheduler %0d BIST status", s));
    end

    // freeze held by BIST_MODE
    ring_write(REG_CTRL, CTRL_START | CTRL_BIST_MODE);
    check_register(REG_STATUS, STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, "freeze clear with BIST_MODE set");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    ring_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 3000, "release after BIST");

    // first accesses after BIST
    for (int k = 0; k < 4; k++) begin
      void'(read_line(make_line(k % 2, k, 11, 16 * k + 1), 0));
      void'(write_line(make_line(k % 2, k, 11, 16 * k + 2), 0, 0));
    end
    random_traffic(100, 50, 3, 8, 4);
    wait_fabric(4000);
    drain(3000);

    check_register(REG_BIST_CYCLES, 'hFFFF, BIST_RUN_CYCLES, "length of the clean BIST run");
    bist_start_with_fill_due();
    bist_late_fault();
  endtask

  task automatic test_bist_fault();
    bit [31:0] value;
    longint    started;
    string     partition;
    string     macro;

    watchdog_limit = 150000;
    start_block(1'b0, profile_a);
    wait_release(3000);
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 3000, "test freeze");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE);

    for (int k = 0; k < 10; k++) begin
      if (k < 2) begin
        partition = "u_frontend";
        macro     = (k == 0) ? "u_meta_data_ram" : "u_meta_tag_ram";
      end else begin
        partition = $sformatf("u_qsched%0d", (k - 2) / 2);
        macro     = (k % 2 == 0) ? "u_payload_rf" : "u_wdata_ram";
      end
      mcs_sram_fault_pkg::fault_partition = partition;
      mcs_sram_fault_pkg::fault_macro     = macro;
      mcs_sram_fault_pkg::fault_bit       = (7 * k + 3) % 32;
      ring_write(REG_COMMAND, COMMAND_BIST_START);
      started = cycle;
      for (int s = 0; s < 4; s++) begin
        check_register(qsched_register(s, QREG_QBIST), 'h3, 'h1, $sformatf("queue scheduler %0d early in BIST run %0d", s, k));
      end
      check_register(REG_FBIST, 'h3, 'h1, $sformatf("front end early in BIST run %0d", k));
      note($sformatf("status of the five controllers read within %0d cycles of the start", cycle - started));
      poll_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 12000, $sformatf("BIST run %0d", k));
      ring_read(REG_BIST_RESULT, value);
      if ((value & 'h3FF) != (1 << k)) begin
        fail($sformatf("stuck bit %0d in %s.%s: BIST_RESULT %h", mcs_sram_fault_pkg::fault_bit, partition, macro, value));
      end else begin
        note($sformatf("BIST_RESULT %h with a stuck bit in %s %s", value, partition, macro));
      end
    end

    mcs_sram_fault_pkg::fault_partition = "";
    mcs_sram_fault_pkg::fault_macro     = "";
    fault_at_done();
  endtask

  // ------------------------------------------------------- BIST edge cases
  // A run of the front end's March C- is 20 x 256 cycles, and BIST_CYCLES adds six cycles for
  // the start of the run and the end of the last compare (Design specification, section 5).
  localparam int BIST_RUN_CYCLES = 5126;
  localparam int LATE_FAULT_AT   = 4600;

  // A queue scheduler's run of 20 x 64 cycles ends long before the front end's, so only its
  // QBIST shows when it ends.
  localparam int QSCHED_FAULT_AT = 1150;
  localparam int QSCHED_READ_AT  = 1200;

  // One BIST run with a bit of queue scheduler 0's 64x256 stuck at its last address from late in
  // the run, so that only the final read of the run sees it. QBIST of that queue scheduler is
  // read once, lead cycles after the start, with the ring clock held back by slip core periods.
  task automatic qsched_late_fault_run(input int lead, input int slip, output bit [31:0] value);
    longint    started;
    bit [31:0] result;

    ring_write(REG_COMMAND, COMMAND_BIST_START);
    started = cycle;
    while (cycle < started + QSCHED_FAULT_AT) begin
      @(negedge clk);
    end
    mcs_sram_fault_pkg::fault_partition = "u_qsched0";
    mcs_sram_fault_pkg::fault_macro     = "u_wdata_ram";
    mcs_sram_fault_pkg::fault_bit       = 0;
    mcs_sram_fault_pkg::fault_address   = 63;
    while (cycle < started + lead) begin
      @(negedge clk);
    end
    ring_slip_ns = slip * period_ns;
    ring_read(qsched_register(0, QREG_QBIST), value);
    poll_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 12000,
                "BIST run with a late fault in a queue scheduler");
    mcs_sram_fault_pkg::fault_partition = "";
    mcs_sram_fault_pkg::fault_macro     = "";
    mcs_sram_fault_pkg::fault_address   = -1;
    ring_read(REG_BIST_RESULT, result);
    if ((result & 'h3FF) != 'h8) begin
      fail($sformatf("stuck bit at the last read of queue scheduler 0's run: BIST_RESULT %h", result));
    end
    note($sformatf("QBIST %h read %0d cycles after the start with the ring clock %0d cycles late", value[3:0], lead,
                   slip));
    if (value[1] && !value[3]) begin
      fail($sformatf("QBIST %h: queue scheduler 0 shows done before its last compare", value[3:0]));
    end
  endtask

  // QBIST must carry the failed bit from the first cycle in which it shows done. The read moves
  // a ring cycle at a time until it first sees done, and the core cycles between that read and
  // the one before it are then halved, by holding the ring clock back, until the first cycle of
  // done is read.
  task automatic fault_at_done();
    int        ring_step;
    int        lead;
    int        early;
    int        late;
    int        middle;
    bit [31:0] value;
    bit        seen_busy;

    ring_step = int'(10.0 / period_ns);
    lead      = QSCHED_READ_AT;
    seen_busy = 1'b0;
    late      = -1;

    // ring cycle of the end
    for (int run = 0; run < 8 && late < 0; run++) begin
      qsched_late_fault_run(lead, 0, value);
      if (!value[1]) begin
        seen_busy = 1'b1;
        lead += ring_step;
      end else if (seen_busy) begin
        late = ring_step;
      end else begin
        lead -= ring_step;
      end
    end
    if (late < 0) begin
      fail("QBIST reads did not find the end of queue scheduler 0's run");
      return;
    end

    // first cycle of done
    lead -= ring_step;
    early = 0;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      qsched_late_fault_run(lead, middle, value);
      if (value[1]) begin
        late = middle;
      end else begin
        early = middle;
      end
    end
    note($sformatf("queue scheduler 0 first shows done %0d cycles after the read at %0d", late, lead));
  endtask

  // A metadata read issued just before a test freeze keeps its miss-table entry in use, and a
  // fill that arrives while BIST_MODE is set stays in that entry. BIST_START is refused until
  // BIST_MODE has been cleared once and the fill written.
  task automatic bist_start_with_fill_due();
    longint reports;
    longint waited;
    longint mode_set;

    u_readreturn.hold_next = 1'b1;
    reports = metadata_reports;
    void'(read_line(make_line(1, 14, 93, 37), 0));
    waited = 0;
    while (metadata_reports == reports && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (metadata_reports == reports) begin
      fail("no metadata read for a line missed after BIST");
      return;
    end

    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 3000, "test freeze with a fill due");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE);
    mode_set = cycle;
    if (u_readreturn.held_sent >= 0 && u_readreturn.held_sent <= mode_set) begin
      fail($sformatf("bench: the held fill went out at cycle %0d, before BIST_MODE was set at %0d",
                     u_readreturn.held_sent, mode_set));
    end

    // fill still due
    check_register(REG_FSTATUS, 'hF, 1, "miss-table entries in use with a fill due");
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    check_register(REG_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_BUSY, STATUS_BIST_REFUSED,
                   "BIST start with a fill due");
    ring_write(REG_STATUS, STATUS_BIST_REFUSED);

    // fill held in its entry
    waited = 0;
    while (u_readreturn.held_sent < 0 && waited < FILL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    check_register(REG_FSTATUS, 'hF, 1, "miss-table entries in use with a fill held under BIST_MODE");
    ring_write(REG_COMMAND, COMMAND_BIST_START);
    check_register(REG_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_BUSY, STATUS_BIST_REFUSED,
                   "BIST start with a fill held under BIST_MODE");
    ring_write(REG_STATUS, STATUS_BIST_REFUSED);

    // fill written once BIST_MODE clears
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    check_register(REG_FSTATUS, 'hF, 0, "miss-table entries in use after BIST_MODE cleared");
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE | CTRL_BIST_MODE);
  endtask

  // A bit of the 256x64 that sticks only after its last write of the run is seen by the final
  // read of the last address alone, the last compare of the run, and must still be reported.
  task automatic bist_late_fault();
    longint started;

    ring_write(REG_COMMAND, COMMAND_BIST_START);
    started = cycle;
    check_register(REG_STATUS, STATUS_BIST_BUSY | STATUS_BIST_REFUSED, STATUS_BIST_BUSY, "BIST start after the fill");
    while (cycle < started + LATE_FAULT_AT) begin
      @(negedge clk);
    end
    mcs_sram_fault_pkg::fault_partition = "u_frontend";
    mcs_sram_fault_pkg::fault_macro     = "u_meta_data_ram";
    mcs_sram_fault_pkg::fault_bit       = 0;
    mcs_sram_fault_pkg::fault_address   = 255;
    poll_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 3000, "BIST run with a late fault");
    mcs_sram_fault_pkg::fault_partition = "";
    mcs_sram_fault_pkg::fault_macro     = "";
    mcs_sram_fault_pkg::fault_address   = -1;
    mcs_tb_model_pkg::cache_cleared();
    check_register(REG_BIST_RESULT, 'h3FF, 'h1, "stuck bit at the last read of the run");
    check_register(REG_BIST_CYCLES, 'hFFFF, BIST_RUN_CYCLES, "length of a BIST run with a late fault");

    // release and traffic
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    ring_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 3000, "release after the second BIST run");
    for (int k = 0; k < 4; k++) begin
      void'(read_line(make_line(k % 2, 14, 93, 16 * k + 3), 0));
    end
    random_traffic(60, 50, 3, 8, 4);
    wait_fabric(3000);
    drain(3000);
  endtask

  // ----------------------------------------------------------------- refresh
  // A sector starved by row hits is aged after more than AGE and at most 5 x ceil(AGE / 4)
  // cycles of waiting. Its service then takes the search cycle, the lag of the held-back set,
  // one command chosen before it, its own commands and any refresh that comes first. The wait
  // is counted from acceptance, so the run's shortest acceptance-to-command time stands for the
  // front end.
  localparam int SEARCH   = 1;
  localparam int HOLD_LAG = 5;
  localparam int SLOT     = 2;

  function automatic int aging_bound();
    return (timing(T_AGE) == 0) ? 5 : 5 * ((timing(T_AGE) + 3) / 4);
  endfunction

  function automatic int refreshes_between(input int subchannel, input longint from, input longint to);
    int count;
    count = 0;
    foreach (row_commands[subchannel][k]) begin
      if (row_commands[subchannel][k].code == int'(CMD_REF) && row_commands[subchannel][k].moment >= from &&
          row_commands[subchannel][k].moment <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_precharge(input int subchannel, input int bank, input longint from);
    foreach (row_commands[subchannel][k]) begin
      if (row_commands[subchannel][k].moment >= from &&
          (row_commands[subchannel][k].code == int'(CMD_PREA) ||
           (row_commands[subchannel][k].code == int'(CMD_PRE) && row_commands[subchannel][k].bank == bank))) begin
        return row_commands[subchannel][k].moment;
      end
    end
    return -1;
  endfunction

  // Service counts the sector's own commands once guarded. A sector that needs PRE is served
  // from that PRE on, else from its column command.
  function automatic void check_starved(input int id, input int service, input bit precharge, input string what);
    int                        request;
    int                        refreshes;
    longint                    bound;
    longint                    served;
    mcs_tb_model_pkg::sector_t sector;

    request = mcs_tb_model_pkg::request_by_id[id];
    for (int s = 0; s < 2; s++) begin
      sector = mcs_tb_model_pkg::sectors[2 * request + s];
      if (sector.issued < 0) begin
        fail($sformatf("%s on sub-channel %0d never issued", what, sector.subchannel));
        continue;
      end
      refreshes = refreshes_between(sector.subchannel, sector.accepted, sector.issued);
      bound     = aging_bound() + mcs_tb_model_pkg::fastest_issue + SEARCH + HOLD_LAG + SLOT + service;
      if (refreshes > 0) begin
        bound += refreshes * (timing(T_RP) + timing(T_RFC)) + timing(T_RAS) + timing(T_RCD) + 2 * SLOT;
      end
      served = precharge ? first_precharge(sector.subchannel, sector.bank, sector.accepted) : sector.issued;
      note($sformatf("%s on sub-channel %0d: served after %0d, issued after %0d cycles, bound %0d, %0d REF", what,
                     sector.subchannel, served - sector.accepted, sector.issued - sector.accepted, bound, refreshes));
      if (sector.issued - sector.accepted > bound) begin
        fail($sformatf("%s on sub-channel %0d issued %0d cycles after acceptance, bound %0d", what, sector.subchannel,
                       sector.issued - sector.accepted, bound));
      end
      if (refreshes == 0 && (served < 0 || served - sector.accepted <= timing(T_AGE))) begin
        fail($sformatf("%s on sub-channel %0d served %0d cycles after acceptance, before it could be aged (AGE %0d)",
                       what, sector.subchannel, served - sector.accepted, timing(T_AGE)));
      end
    end
  endfunction

  // Once the write has issued, the read behind it is the only eligible sector of its
  // sub-channel, so it waits for tWTR and the command loop alone.
  function automatic void check_follower(input int first, input int follower, input int trial);
    mcs_tb_model_pkg::sector_t leader;
    mcs_tb_model_pkg::sector_t next;
    for (int s = 0; s < 2; s++) begin
      leader = mcs_tb_model_pkg::sectors[2 * mcs_tb_model_pkg::request_by_id[first] + s];
      next   = mcs_tb_model_pkg::sectors[2 * mcs_tb_model_pkg::request_by_id[follower] + s];
      if (leader.issued < 0 || next.issued < 0) begin
        fail($sformatf("write and read %0d to one sector on sub-channel %0d: not both issued", trial, next.subchannel));
      end else if (next.issued - leader.issued > timing(T_WTR) + 3 * SLOT) begin
        fail($sformatf("read %0d on sub-channel %0d issued %0d cycles after the write to its sector", trial,
                       next.subchannel, next.issued - leader.issued));
      end
    end
  endfunction

  // A PRE may close the guarded sector's row before its column command only for a REF that
  // follows before that command. The check starts once the sector is surely guarded and the
  // held-back set has followed it.
  function automatic void check_guarded_bank(input int id, input string what);
    int                        request;
    int                        open_row;
    int                        activates;
    longint                    guarded_by;
    mcs_tb_model_pkg::sector_t sector;
    row_command_t              command;

    request = mcs_tb_model_pkg::request_by_id[id];
    for (int s = 0; s < 2; s++) begin
      sector = mcs_tb_model_pkg::sectors[2 * request + s];
      if (sector.issued < 0) begin
        continue;
      end
      guarded_by = sector.accepted + mcs_tb_model_pkg::fastest_issue + aging_bound() + SEARCH + HOLD_LAG + SLOT;
      open_row   = -1;
      activates  = 0;
      foreach (row_commands[sector.subchannel][k]) begin
        command = row_commands[sector.subchannel][k];
        if (command.moment >= sector.issued) begin
          break;
        end
        if (command.code == int'(CMD_ACT) && command.bank == sector.bank) begin
          open_row = command.row;
          if (command.moment >= sector.accepted && command.row == sector.row) begin
            activates++;
          end
        end else if ((command.code == int'(CMD_PRE) && command.bank == sector.bank) ||
                     command.code == int'(CMD_PREA)) begin
          if (open_row == sector.row && command.moment >= guarded_by &&
              refreshes_between(sector.subchannel, command.moment, sector.issued) == 0) begin
            fail($sformatf("%s on sub-channel %0d: PRE of bank %0d at cycle %0d closed its row while it waited", what,
                           sector.subchannel, sector.bank, command.moment));
          end
          open_row = -1;
        end else if (command.code == int'(CMD_REF)) begin
          open_row = -1;
        end
      end
      note($sformatf("%s on sub-channel %0d: its row opened %0d times before its column command", what,
                     sector.subchannel, activates));
    end
  endfunction

  // A read to bank 4 waits behind row hits to another row of that bank until it is guarded, and
  // writes to bank 5 behind it then fill its waits. A write in the lag after its ACT delays its RD
  // by tWTR, and in that time a PRE of bank 4 for the other row is legal, so only the held-back
  // set keeps the row open.
  task automatic guarded_at_minimum_ras();
    int guarded;

    for (int k = 0; k < TIMINGS; k++) begin
      write_timing(k, SET_GUARD[k], 1'b0);
    end
    frequency_switch(4000);

    // metadata, and bank 4 left open on row 13
    void'(read_line(make_line(0, 4, 10, 0), 0));
    void'(read_line(make_line(0, 5, 20, 0), 0));
    drain(1500);
    void'(read_line(make_line(0, 4, 13, 0), 0));
    drain(1500);

    for (int i = 0; i < 20; i++) begin
      void'(read_line(make_line(0, 4, 13, 1 + i % 15), 0));
    end
    guarded = read_line(make_line(0, 4, 10, 5), 0);
    for (int i = 0; i < 160; i++) begin
      void'(read_line(make_line(0, 4, 13, 1 + i % 15), 0));
      if (i >= 60 && i < 120 && i % 2 == 0) begin
        void'(write_line(make_line(0, 5, 20, 1 + i % 15), 0, 0));
      end
    end
    wait_fabric(4000);
    drain(3000);
    check_starved(guarded, timing(T_RTP) + timing(T_RP) + HOLD_LAG + timing(T_WTR) + 2 * SLOT, 1'b1,
                  "guarded read at tRAS 6");
    check_guarded_bank(guarded, "guarded read at tRAS 6");
  endtask

  task automatic test_refresh();
    longint switched;
    int     period;
    int     row;
    int     writer;
    int     first;
    int     follower;
    int     refreshes_seen [4];

    watchdog_limit = 55000;
    start_block(1'b0, profile_refresh);
    wait_release(3000);
    u_readreturn.set_latency(20, 60);

    // metadata and open rows
    for (int group = 0; group < 4; group++) begin
      void'(read_line(make_line(0, 1, 5, 16 * group), 0));
      void'(read_line(make_line(1, 9, 20, 16 * group), 0));
    end
    void'(read_line(make_line(0, 2, 7, 0), 0));
    void'(read_line(make_line(1, 11, 30, 0), 0));
    void'(read_line(make_line(1, 9, 23, 0), 0));
    void'(read_line(make_line(1, 9, 25, 16), 0));
    drain(1500);

    // old write held by read-to-write turnaround
    for (int i = 0; i < 80; i++) begin
      void'(read_line(make_line(0, 1, 5, i % 60), 0));
    end
    writer = write_line(make_line(0, 2, 7, 3), 0, 0);
    void'(read_line(make_line(0, 2, 7, 3), 0));
    for (int i = 0; i < 200; i++) begin
      void'(read_line(make_line(0, 1, 5, i % 60), 0));
    end
    wait_fabric(4000);
    drain(2000);
    check_starved(writer, timing(T_RTW), 1'b0, "old write behind reads");

    // Twenty-six reads wait out tRCD behind a single read that empties the queue, so the old
    // write enters deep in it. The two rounds start half a tick period apart, so the write meets
    // the age ticks at two phases.
    period = (timing(T_AGE) + 3) / 4;
    for (int round = 0; round < 2; round++) begin
      row = (round == 0) ? 20 : 25;
      void'(read_line(make_line(1, 11, 30, 0), 0));
      drain(500);
      while (cycle % period != round * period / 2) begin
        @(negedge clk);
      end
      for (int i = 0; i < 26; i++) begin
        void'(read_line(make_line(1, 9, row, (round == 0) ? i : 16 + i % 16), 0));
      end
      writer = write_line(make_line(1, 9, 23, 5), 0, 0);
      for (int i = 0; i < 300; i++) begin
        void'(read_line(make_line(1, 9, row, (round == 0) ? (26 + i) % 32 : 16 + i % 16), 0));
      end
      wait_fabric(4000);
      drain(2000);
      check_starved(writer, timing(T_RTP) + timing(T_RP) + timing(T_RCD) + 2 * SLOT, 1'b1, "old write to another row");
    end

    // A read joins a write to its sector deep in the queue, a few cycles apart, so that it
    // arrives while the write waits for its grant.
    for (int trial = 0; trial < 5; trial++) begin
      void'(read_line(make_line(1, 11, 30, 0), 0));
      drain(500);
      for (int i = 0; i < 25; i++) begin
        void'(read_line(make_line(1, 9, (trial % 2 == 0) ? 20 : 25, 16 + i % 16), 0));
      end
      first    = write_line(make_line(1, 11, 30, 1 + trial), 0, 0);
      follower = read_line(make_line(1, 11, 30, 1 + trial), 3 + trial);
      drain(1000);
      check_follower(first, follower, trial);
    end

    // short refresh interval
    write_timing(T_REFI, 160, 1'b0);
    write_timing(T_AGE, 512, 1'b0);
    frequency_switch(4000);
    switched = cycle;
    for (int s = 0; s < 4; s++) begin
      refreshes_seen[s] = refresh_count[s];
    end
    random_traffic(200, 40, 3, 8, 4);
    wait_fabric(6000);
    drain(3000);

    // The interval that ran at the switch keeps its length, so the short one starts at the first REF after it.
    for (int s = 0; s < 4; s++) begin
      while (refresh_count[s] == refreshes_seen[s] && cycle - switched < 7000) begin
        @(negedge clk);
      end
    end
    ring_write(REG_CTRL, CTRL_START | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 3000, "test freeze");
    for (int s = 0; s < 4; s++) begin
      refreshes_seen[s] = refresh_count[s];
    end
    repeat (2000) @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      note($sformatf("sub-channel %0d: %0d REF in 2,000 frozen cycles", s, refresh_count[s] - refreshes_seen[s]));
      if (refresh_count[s] - refreshes_seen[s] < 2000 / 160 - 8) begin
        fail($sformatf("sub-channel %0d issued %0d REF while frozen", s, refresh_count[s] - refreshes_seen[s]));
      end
    end
    ring_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 3000, "release after the test freeze");
    random_traffic(100, 40, 3, 8, 4);
    wait_fabric(3000);
    drain(3000);

    guarded_at_minimum_ras();
    refresh_drop();
  endtask

  // ------------------------------------------------------------ refresh drop
  // The PHY holds a switch's handshake for 11.5 intervals of sub-channel 1. Each queue scheduler
  // has its own tREFI, chosen so that 8, 11, 9 and 10 expiries fall inside the hold, and every
  // backlog reaches eight. The expiries are placed from each sub-channel's REF commands, which
  // follow them closely on an idle queue, and both ends of the hold lie at least DROP_MARGIN
  // cycles from an expiry, so every lost count is exact. +expect_drop_on=N swaps the expected
  // losses of sub-channels 1 and N, as a bad input.
  localparam int DROP_REFERENCE = 1;
  localparam int DROP_HELD      = 11;
  localparam int DROP_MARGIN    = 150;
  localparam int DROP_SETTLE    = 5;
  localparam int DROP_INTERVAL [4] = '{1060, 800, 970, 920};
  localparam int DROP_LOST     [4] = '{0, 3, 1, 2};

  function automatic longint last_refresh_at(input int subchannel);
    for (int k = row_commands[subchannel].size() - 1; k >= 0; k--) begin
      if (row_commands[subchannel][k].code == int'(CMD_REF)) begin
        return row_commands[subchannel][k].moment;
      end
    end
    return -1;
  endfunction

  function automatic longint refresh_before(input int subchannel, input longint moment);
    for (int k = row_commands[subchannel].size() - 1; k >= 0; k--) begin
      if (row_commands[subchannel][k].code == int'(CMD_REF) && row_commands[subchannel][k].moment < moment) begin
        return row_commands[subchannel][k].moment;
      end
    end
    return -1;
  endfunction

  function automatic longint first_prea_after(input int subchannel, input longint from);
    foreach (row_commands[subchannel][k]) begin
      if (row_commands[subchannel][k].moment >= from && row_commands[subchannel][k].code == int'(CMD_PREA)) begin
        return row_commands[subchannel][k].moment;
      end
    end
    return -1;
  endfunction

  task automatic check_dropped(input bit [3:0] dropped, input string what);
    for (int s = 0; s < 4; s++) begin
      check_register(qsched_register(s, QREG_QSTATUS), QSTATUS_REFRESH_DROPPED,
                     dropped[s] ? QSTATUS_REFRESH_DROPPED : 0,
                     $sformatf("QSTATUS.REFRESH_DROPPED of sub-channel %0d %s", s, what));
    end
  endtask

  // more than eight expiries since the hold began
  function automatic bit [3:0] dropped_by(input longint refreshed [4], input longint precharged [4],
                                          input longint moment);
    int owed;
    for (int s = 0; s < 4; s++) begin
      owed = 0;
      for (int k = 1; refreshed[s] + longint'(k) * DROP_INTERVAL[s] < moment; k++) begin
        if (refreshed[s] + longint'(k) * DROP_INTERVAL[s] > precharged[s]) begin
          owed++;
        end
      end
      dropped_by[s] = (owed > 8);
    end
  endfunction

  // Starts released with the queues drained.
  task automatic refresh_drop();
    int       expected_on;
    int       lost [4];
    int       seen;
    int       waited;
    int       interval_before;
    int       expiries [4];
    bit [3:0] dropping;
    bit [3:0] dropped_at_check;
    longint   refreshed [4];
    longint   precharged [4];
    longint   checked_from;
    longint   released;
    longint   expiry;

    expected_on = DROP_REFERENCE;
    void'($value$plusargs("expect_drop_on=%d", expected_on));
    lost = DROP_LOST;
    lost[DROP_REFERENCE] = DROP_LOST[expected_on];
    lost[expected_on]    = DROP_LOST[DROP_REFERENCE];
    for (int s = 0; s < 4; s++) begin
      dropping[s] = (lost[s] > 0);
    end
    check_dropped(4'b0000, "before the drop");

    // own interval in every queue scheduler, in both sets
    interval_before = own_timing(DROP_REFERENCE, T_REFI);
    for (int set = 0; set < 2; set++) begin
      write_timing(T_RFC, 40, 1'b0);
      for (int s = 0; s < 4; s++) begin
        write_own_timing(s, T_REFI, DROP_INTERVAL[s]);
      end
      if (set == 0) begin
        frequency_switch(4000);
      end
    end

    // The intervals that ran at the switch keep their length, and each sub-channel's phase is
    // taken from two REF commands one own interval apart.
    seen   = refresh_count[DROP_REFERENCE];
    waited = 0;
    while (refresh_count[DROP_REFERENCE] < seen + DROP_SETTLE && waited < interval_before + 7 * DROP_INTERVAL[1]) begin
      @(negedge clk);
      waited++;
    end
    refreshed[DROP_REFERENCE] = last_refresh_at(DROP_REFERENCE);
    if (refresh_count[DROP_REFERENCE] < seen + DROP_SETTLE ||
        cycle - refreshed[DROP_REFERENCE] > DROP_INTERVAL[DROP_REFERENCE] / 8) begin
      fail($sformatf("sub-channel %0d: no REF at the short interval after the switch", DROP_REFERENCE));
      return;
    end

    // switch a quarter interval after a REF of the reference
    repeat (DROP_INTERVAL[DROP_REFERENCE] / 4) @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      refreshed[s] = last_refresh_at(s);
      if (refreshed[s] - refresh_before(s, refreshed[s]) != DROP_INTERVAL[s]) begin
        fail($sformatf("sub-channel %0d: REF at %0d and %0d, not %0d apart", s, refresh_before(s, refreshed[s]),
                       refreshed[s], DROP_INTERVAL[s]));
      end
    end
    phy_hold         = 1'b1;
    refresh_gap_mode = 1'b1;
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    waited = 0;
    while (!handshake_busy && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    for (int s = 0; s < 4; s++) begin
      precharged[s] = first_prea_after(s, refreshed[DROP_REFERENCE]);
      if (!handshake_busy || precharged[s] < 0) begin
        fail($sformatf("sub-channel %0d: no precharge-all and handshake after the switch command", s));
        phy_hold = 1'b0;
        return;
      end
    end

    // Hold past the first lost refresh of the reference, then read the flags. No refresh may be
    // lost between the first and the last register read.
    while (cycle < refreshed[DROP_REFERENCE] + 9 * DROP_INTERVAL[DROP_REFERENCE] + DROP_MARGIN) begin
      @(negedge clk);
    end
    checked_from = cycle;
    dropped_at_check = dropped_by(refreshed, precharged, checked_from);
    check_dropped(dropped_at_check, "during the held handshake");
    if (dropped_by(refreshed, precharged, cycle) != dropped_at_check) begin
      fail($sformatf("a refresh was lost between cycles %0d and %0d, during the register reads", checked_from, cycle));
    end
    if (cycle > refreshed[DROP_REFERENCE] + DROP_HELD * DROP_INTERVAL[DROP_REFERENCE] +
        DROP_INTERVAL[DROP_REFERENCE] / 2 - DROP_MARGIN) begin
      fail("register reads overran the planned end of the handshake");
    end
    while (cycle < refreshed[DROP_REFERENCE] + DROP_HELD * DROP_INTERVAL[DROP_REFERENCE] +
           DROP_INTERVAL[DROP_REFERENCE] / 2) begin
      @(negedge clk);
    end
    if (cycle - handshake_began <= 8 * DROP_INTERVAL[DROP_REFERENCE]) begin
      fail($sformatf("handshake held for %0d cycles, not more than eight tREFI", cycle - handshake_began));
    end
    note($sformatf("PHY releases the handshake after %0d cycles", cycle - handshake_began));
    seen     = handshakes;
    phy_hold = 1'b0;
    while (handshakes == seen) begin
      @(negedge clk);
    end
    wait_release(2000);
    released = cycle;

    // expected losses from the expiries inside the hold
    for (int s = 0; s < 4; s++) begin
      expiries[s] = 0;
      for (int k = 1; refreshed[s] + longint'(k) * DROP_INTERVAL[s] < released + DROP_INTERVAL[s]; k++) begin
        expiry = refreshed[s] + longint'(k) * DROP_INTERVAL[s];
        if ((expiry > precharged[s] - DROP_MARGIN && expiry < precharged[s] + DROP_MARGIN) ||
            (expiry > released - DROP_MARGIN && expiry < released + DROP_MARGIN)) begin
          fail($sformatf("sub-channel %0d: expiry near cycle %0d lies within %0d cycles of an end of the hold (%0d to %0d)",
                         s, expiry, DROP_MARGIN, precharged[s], released));
        end
        if (expiry > precharged[s] && expiry < released) begin
          expiries[s]++;
        end
      end
      note($sformatf("sub-channel %0d: hold from cycle %0d to %0d, %0d expiries, %0d refreshes lost expected", s,
                     precharged[s], released, expiries[s], lost[s]));
      if (expiries[s] != 8 + DROP_LOST[s]) begin
        fail($sformatf("sub-channel %0d: %0d expiries in the hold, the drop needs %0d", s, expiries[s], 8 + DROP_LOST[s]));
      end
    end

    // backlogs served half an interval after an expiry of the reference
    repeat (DROP_INTERVAL[DROP_REFERENCE]) @(negedge clk);
    while ((cycle - refreshed[DROP_REFERENCE]) % DROP_INTERVAL[DROP_REFERENCE] != DROP_INTERVAL[DROP_REFERENCE] / 2) begin
      @(negedge clk);
    end
    for (int s = 0; s < 4; s++) begin
      note($sformatf("sub-channel %0d: %0d refreshes lost", s, refreshes_lost[s]));
      if (refreshes_lost[s] != lost[s]) begin
        fail($sformatf("sub-channel %0d lost %0d refreshes, expected %0d", s, refreshes_lost[s], lost[s]));
      end
      if (refresh_backlog[s] != 0) begin
        fail($sformatf("sub-channel %0d still owes %0d refreshes after the hold", s, refresh_backlog[s]));
      end
    end
    refresh_gap_mode = 1'b0;

    // sticky, then write one to clear
    check_dropped(dropping, "after the handshake");
    ring_write(REG_BROADCAST + QREG_QSTATUS, 'h0FF);
    check_dropped(dropping, "after a write of zero to all four");
    ring_write(qsched_register(expected_on, QREG_QSTATUS), QSTATUS_REFRESH_DROPPED);
    dropping[expected_on] = 1'b0;
    check_dropped(dropping, $sformatf("after a write of one to sub-channel %0d", expected_on));
    ring_write(REG_BROADCAST + QREG_QSTATUS, QSTATUS_REFRESH_DROPPED);
    check_dropped(4'b0000, "after a write of one to all four");
    repeat (2 * DROP_INTERVAL[DROP_REFERENCE]) @(negedge clk);
    check_dropped(4'b0000, "two intervals after the clear");

    random_traffic(100, 40, 3, 8, 4);
    wait_fabric(4000);
    drain(3000);
  endtask

  // the drop alone, for runs by hand
  task automatic test_refresh_drop();
    watchdog_limit = 30000;
    start_block(1'b0, profile_a);
    wait_release(3000);
    u_readreturn.set_latency(20, 60);
    random_traffic(100, 40, 3, 8, 4);
    wait_fabric(4000);
    drain(3000);
    refresh_drop();
  endtask

  // ------------------------------------------------------------------- start
  task automatic test_start();
    int checked [4] = '{T_RCD, T_RTW, T_REFI, T_AGE};

    watchdog_limit = 30000;
    phy_answer_delay = 1;
    phy_switch_delay = 2;

    // nothing before START
    random_traffic(40, 30, 2, 8, 2);
    repeat (1500) @(negedge clk);
    check_register(REG_STATUS, STATUS_RELEASED | STATUS_FROZEN, STATUS_FROZEN, "before START");
    check_register(REG_CTRL, 'hF, 0, "CTRL after reset");
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    check_register(REG_STATUS, STATUS_SWITCH_REFUSED | STATUS_SWITCH_BUSY, STATUS_SWITCH_REFUSED, "switch before START");
    ring_write(REG_STATUS, STATUS_SWITCH_REFUSED);
    if (handshakes != 0) begin
      fail("a frequency handshake ran before START");
    end
    if (u_fabric.accepted != 0) begin
      fail("requests accepted before START");
    end

    // timing sets before START
    for (int k = 0; k < TIMINGS; k++) begin
      write_timing(k, PROFILE_FULL[k], 1'b1);
    end
    foreach (checked[k]) begin
      check_register(qsched_register(0, checked[k]), 'hFFF, PROFILE_FULL[checked[k]], "set written before START");
      check_register(qsched_register(3, QREG_ACTIVE + checked[k]), 'hFFF, PROFILE_FULL[checked[k]],
                     "active set written before START");
    end
    start_sent = 1'b1;
    ring_write(REG_CTRL, CTRL_START);
    wait_release(3000);

    // inactive set after START
    write_timing(T_RCD, 12, 1'b0);
    check_register(qsched_register(1, T_RCD), 'hFFF, 12, "inactive set after START");
    check_register(qsched_register(1, QREG_ACTIVE + T_RCD), 'hFFF, PROFILE_FULL[T_RCD], "active set after START");
    random_traffic(300, 40, 3, 8, 4);
    wait_fabric(6000);
    drain(3000);

    // START right after reset
    core_reset(20);
    random_traffic(60, 40, 3, 8, 4);
    start_block(1'b0, profile_a);
    wait_release(3000);
    random_traffic(200, 40, 3, 8, 4);
    wait_fabric(6000);
    drain(3000);

    // status after a start without traffic
    core_reset(20);
    check_banks_closed(4'hF, "after a core reset");
    start_block(1'b0, profile_a);
    wait_release(3000);
    check_banks_closed(4'hF, "after the start");
    ring_write(REG_CTRL, 0);
    check_register(REG_CTRL, 'hF, CTRL_START, "CTRL after a later write of 0");
    void'(read_line(make_line(1, 4, 9, 0), 0));
    drain(1000);
    check_banks_closed(4'h3, "with a row open in pair 1");
  endtask

  task automatic check_banks_closed(input bit [3:0] closed, input string what);
    for (int s = 0; s < 4; s++) begin
      check_register(qsched_register(s, QREG_QSTATUS), 'h80, closed[s] ? 'h80 : 0,
                     $sformatf("QSTATUS of sub-channel %0d %s", s, what));
    end
  endtask

  // ------------------------------------------------------------------ timing
  task automatic check_sets(input int subchannel, input string what);
    for (int k = 0; k < TIMINGS; k++) begin
      check_register(qsched_register(subchannel, k), 'hFFF, timing_set[1 - active_set][k],
                     $sformatf("TIMING[%0d] of queue scheduler %0d %s", k, subchannel, what));
      check_register(qsched_register(subchannel, QREG_ACTIVE + k), 'hFFF, timing_set[active_set][k],
                     $sformatf("ACTIVE[%0d] of queue scheduler %0d %s", k, subchannel, what));
    end
  endtask

  function automatic longint first_activate(input int subchannel, input longint from);
    foreach (row_commands[subchannel][k]) begin
      if (row_commands[subchannel][k].moment >= from && row_commands[subchannel][k].code == int'(CMD_ACT)) begin
        return row_commands[subchannel][k].moment;
      end
    end
    return -1;
  endfunction

  // Two lone reads, each drained, leave the queue's free search in the same state whatever came
  // before, so that the burst after them fills the entries in order from the third sector on.
  task automatic settle_queue(input int pair, input int bank, input int row);
    void'(read_line(make_line(pair, bank, row, 40), 0));
    drain(600);
    void'(read_line(make_line(pair, bank, row, 41), 0));
    drain(600);
  endtask

  // Twelve sectors to three idle banks wait out tRRD, and the four sectors behind them, to other
  // rows of open banks, need only a PRE. Those PREs must not wait for the activates. Their
  // metadata is cached first, so that the miss table lets the whole burst in at once.
  task automatic precharge_behind_activates();
    longint from;
    longint activate;
    longint precharge;

    for (int row = 7; row >= 2; row -= 5) begin
      for (int bank = 12; bank < 16; bank++) begin
        void'(read_line(make_line(0, bank, row, 0), 0));
      end
      drain(1500);
    end
    settle_queue(0, 12, 2);
    from = cycle;
    for (int k = 0; k < 16; k++) begin
      void'(read_line((k < 12) ? make_line(0, k % 3, 4, k) : make_line(0, k, 7, 1), 0));
    end
    wait_fabric(1000);
    drain(4000);
    for (int s = 0; s < 2; s++) begin
      activate = first_activate(s, from);
      for (int bank = 12; bank < 16; bank++) begin
        precharge = first_precharge(s, bank, from);
        if (activate < 0 || precharge < 0 || precharge - activate > 40) begin
          fail($sformatf("sub-channel %0d: PRE of bank %0d at cycle %0d, first ACT of the burst at %0d", s, bank,
                         precharge, activate));
        end
      end
    end
  endtask

  // Each group leaves one rule binding in turn: activates to idle banks (tRRD, tFAW, tRCD), row
  // hits in both directions (tCCD, tRTW, tWTR), and row misses right after a read, after a
  // write and soon after an activate (tRTP, tWR, tRAS, tRP).
  task automatic binding_sequences();
    for (int bank = 0; bank < 8; bank++) begin
      for (int pair = 0; pair < 2; pair++) begin
        void'(read_line(make_line(pair, bank, 5, 0), 0));
      end
    end
    drain(3000);

    for (int pair = 0; pair < 2; pair++) begin
      for (int i = 0; i < 6; i++) begin
        void'(read_line(make_line(pair, 0, 5, 1 + i), 0));
      end
      for (int i = 0; i < 6; i++) begin
        void'(write_line(make_line(pair, 0, 5, 7 + i), 0, 0));
      end
      for (int i = 0; i < 3; i++) begin
        void'(read_line(make_line(pair, 0, 5, 13 + i), 0));
      end
    end
    drain(2000);

    for (int pair = 0; pair < 2; pair++) begin
      void'(read_line(make_line(pair, 1, 5, 3), 0));
      void'(read_line(make_line(pair, 1, 7, 3), 0));
      void'(write_line(make_line(pair, 2, 5, 4), 0, 0));
      void'(read_line(make_line(pair, 2, 7, 4), 0));
      void'(read_line(make_line(pair, 3, 9, 4), 0));
      void'(read_line(make_line(pair, 3, 11, 4), 0));
    end
    drain(3000);
  endtask

  // A row-hit write that is the last sector of its queue, deep in the entries, must still issue.
  task automatic lone_write_at_depth(input int depth);
    void'(read_line(make_line(0, 5, 20, 0), 0));
    void'(read_line(make_line(0, 5, 23, 0), 0));
    drain(1500);
    settle_queue(0, 5, 23);
    for (int i = 0; i < depth; i++) begin
      void'(read_line(make_line(0, 5, 20, i % 15), 0));
    end
    void'(write_line(make_line(0, 5, 20, 15), 0, 0));
    wait_fabric(1000);
    drain(2000);
  endtask

  // An old write to another row deep in the queue, starved by row hits, is served only once
  // aged. Two rounds half a tick period apart meet the age ticks at two phases.
  task automatic aged_write_at_depth(input int depth);
    int period;
    int writer;
    period = (timing(T_AGE) + 3) / 4;
    void'(read_line(make_line(1, 6, 43, 0), 0));
    drain(1000);
    for (int round = 0; round < 2; round++) begin
      settle_queue(1, 6, 42);
      while (cycle % period != round * period / 2) begin
        @(negedge clk);
      end
      for (int i = 0; i < depth; i++) begin
        void'(read_line(make_line(1, 6, 40, i), 0));
      end
      writer = write_line(make_line(1, 6, 43, 5), 0, 0);
      for (int i = 0; i < 70; i++) begin
        void'(read_line(make_line(1, 6, 40, i % 32), 0));
      end
      wait_fabric(3000);
      drain(3000);
      check_starved(writer, timing(T_RTP) + timing(T_RP) + timing(T_RCD) + 2 * SLOT, 1'b1, "old write at depth");
    end
  endtask

  task automatic test_timing();
    int     empty [$];
    int     handshakes_seen;
    longint accepted;

    watchdog_limit = 40000;
    for (int k = 0; k < TIMINGS; k++) begin
      write_timing(k, SET_UNEVEN[k], 1'b1);
    end
    start_block(1'b1, empty);
    wait_release(3000);
    u_readreturn.set_latency(20, 60);

    // read-back of both sets
    for (int k = 0; k < TIMINGS; k++) begin
      write_timing(k, SET_OTHER[k], 1'b0);
    end
    check_sets(0, "after START");
    for (int s = 1; s < 4; s++) begin
      check_register(qsched_register(s, 4 * s), 'hFFF, SET_OTHER[4 * s], "inactive set after START");
      check_register(qsched_register(s, QREG_ACTIVE + 4 * s - 1), 'hFFF, SET_UNEVEN[4 * s - 1],
                     "active set after START");
    end

    // tightest spacing under the uneven set
    clear_tightest();
    precharge_behind_activates();
    binding_sequences();
    lone_write_at_depth(19);
    aged_write_at_depth(32);
    random_traffic(150, 40, 2, 8, 16);
    wait_fabric(8000);
    drain(4000);
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < RULES; r++) begin
        note($sformatf("sub-channel %0d: tightest %s gap %0d cycles, programmed %0d", s, RULE_NAME[r],
                       tightest[s][r], rule_spacing(r)));
        if (tightest[s][r] != rule_spacing(r)) begin
          fail($sformatf("sub-channel %0d: tightest %s gap %0d cycles, programmed %0d", s, RULE_NAME[r],
                         tightest[s][r], rule_spacing(r)));
        end
      end
    end

    // A test freeze asked for while the PHY answers a switch holds the block once the switch ends.
    phy_switch_delay = 300;
    handshakes_seen  = handshakes;
    ring_write(REG_COMMAND, COMMAND_FSP_SWITCH);
    accepted = u_fabric.accepted;
    random_traffic(20, 40, 3, 8, 4);
    ring_write(REG_CTRL, CTRL_START | CTRL_EFFICIENCY | CTRL_TEST_FREEZE);
    poll_status(STATUS_TEST_FROZEN, STATUS_TEST_FROZEN, 3000, "test freeze asked for during a switch");
    phy_switch_delay = 24;
    if (handshakes == handshakes_seen || active_set != 1) begin
      fail("the switch did not select frequency set 1");
    end
    if (u_fabric.accepted != accepted) begin
      fail($sformatf("%0d requests accepted between a switch and the test freeze asked for during it",
                     u_fabric.accepted - accepted));
    end

    // both sets after the switch
    check_sets(0, "after the switch");
    ring_write(REG_CTRL, CTRL_START | CTRL_EFFICIENCY);
    poll_status(STATUS_RELEASED, STATUS_RELEASED, 3000, "release after the test freeze");
    random_traffic(60, 40, 3, 8, 4);
    wait_fabric(4000);
    drain(3000);
  endtask

  // =================================================================== run
  initial begin
    int seed;
    int efficient;

    seed      = 1;
    efficient = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("efficiency=%d", efficient));
    seed_random(seed);
    reset_timing();

    // resets from time zero
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    core_fall     = 0;
    repeat (24) @(negedge clk);
    #(period_ns * 0.2);
    release_core();
    repeat (18) @(negedge ring_clk);
    #1.0;
    ring_rst_n    = 1'b1;
    ring_in_reset = 1'b0;
    repeat (3) @(negedge ring_clk);
    note($sformatf("test %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":   test_workload();
      "mixed":      test_mixed(efficient != 0);
      "writes":     test_writes();
      "misses":     test_misses();
      "fsp":        test_fsp();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "refresh":    test_refresh();
      "refresh_drop": test_refresh_drop();
      "start":      test_start();
      "timing":     test_timing();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
