// ============================================================================
// mcs_top_regs.sv : top control, status and BIST registers
// ============================================================================
module mcs_top_regs (
  input  logic        clk,
  input  logic        rst,

  // access from the ring bridge, address already decoded
  input  logic        reg_write,
  input  logic [2:0]  reg_addr,
  input  logic [8:0]  reg_wdata,
  output logic [31:0] reg_rdata,

  // sequencer
  input  logic        released,
  input  logic        frozen,
  input  logic        test_frozen,
  input  logic        switch_busy,
  input  logic        fsp_sel,
  output logic        start,
  output logic        efficiency,
  output logic        test_freeze,
  output logic        switch_request,

  // BIST, partition 0 the front end, 1 to 4 the queue schedulers
  input  logic        miss_empty,
  input  logic [4:0]  partition_bist_busy,
  input  logic [4:0]  partition_bist_done,
  input  logic [9:0]  macro_fail,
  output logic        bist_mode,
  output logic        bist_start
);

  localparam logic [2:0] ADDR_CTRL        = 3'd0;
  localparam logic [2:0] ADDR_COMMAND     = 3'd1;
  localparam logic [2:0] ADDR_STATUS      = 3'd2;
  localparam logic [2:0] ADDR_BIST_RESULT = 3'd3;
  localparam logic [2:0] ADDR_BIST_CYCLES = 3'd4;

  logic write_ctrl;
  logic write_command;
  logic write_status;

  assign write_ctrl    = reg_write && (reg_addr == ADDR_CTRL);
  assign write_command = reg_write && (reg_addr == ADDR_COMMAND);
  assign write_status  = reg_write && (reg_addr == ADDR_STATUS);

  logic bist_busy;

  // The command-bus mode may change only while no queue issues: before the
  // first release after reset, or in a drained test freeze.
  logic ever_released;
  logic mode_writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ever_released <= 1'b0;
    end else if (released) begin
      ever_released <= 1'b1;
    end
  end

  assign mode_writable = test_frozen || !ever_released;

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------
  // START stays set until the next core reset. The collars follow bist_mode
  // directly, so it changes only in a drained test freeze with no run busy,
  // and the test freeze cannot end while it is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      start       <= 1'b0;
      efficiency  <= 1'b0;
      test_freeze <= 1'b0;
      bist_mode   <= 1'b0;
    end else if (write_ctrl) begin
      start <= start | reg_wdata[0];
      if (mode_writable) begin
        efficiency <= reg_wdata[1];
      end
      if (reg_wdata[2] || (!bist_mode && !bist_busy)) begin
        test_freeze <= reg_wdata[2];
      end
      if (test_frozen && !bist_busy) begin
        bist_mode <= reg_wdata[3];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // COMMAND
  // ---------------------------------------------------------------------------
  logic switch_accept;
  logic switch_refuse;
  logic bist_accept;
  logic bist_refuse;
  logic bist_allowed;

  assign bist_allowed  = test_frozen && bist_mode && miss_empty && !bist_busy;
  assign switch_accept = write_command && reg_wdata[0] && released;
  assign switch_refuse = write_command && reg_wdata[0] && !released;
  assign bist_accept   = write_command && reg_wdata[1] && bist_allowed;
  assign bist_refuse   = write_command && reg_wdata[1] && !bist_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_request <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      switch_request <= switch_accept;
      bist_start     <= bist_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS refusal flags
  // ---------------------------------------------------------------------------
  logic bist_refused;
  logic switch_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_refused   <= 1'b0;
      switch_refused <= 1'b0;
    end else begin
      if (bist_refuse) begin
        bist_refused <= 1'b1;
      end else if (write_status && reg_wdata[7]) begin
        bist_refused <= 1'b0;
      end
      if (switch_refuse) begin
        switch_refused <= 1'b1;
      end else if (write_status && reg_wdata[8]) begin
        switch_refused <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST run
  // ---------------------------------------------------------------------------
  // The partitions' busy, done and fail outputs are registered here before
  // the run's end is judged: the queue schedulers sit up to the width of the
  // die away, and their done flags fed the result registers' enables in one
  // cycle (the top's worst setup path). All three are delayed alike, so the
  // run ends here one cycle after the last done at the partitions, with the
  // fail flags of that cycle (Design specification, section 5).
  logic [4:0]  partition_busy_q;
  logic [4:0]  partition_done_q;
  logic [9:0]  macro_fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partition_busy_q <= '0;
      partition_done_q <= '0;
      macro_fail_q     <= '0;
    end else begin
      partition_busy_q <= partition_bist_busy;
      partition_done_q <= partition_bist_done;
      macro_fail_q     <= macro_fail;
    end
  end

  // A controller still shows done from its last run for a few cycles after
  // the start pulse, so a partition counts as done only after its busy has
  // been seen in this run.
  logic [4:0]  seen_busy;
  logic        run_complete;
  logic        bist_done;
  logic [9:0]  bist_result;
  logic [15:0] bist_cycles;

  assign run_complete = ((seen_busy & partition_done_q) == 5'h1F);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      seen_busy   <= '0;
      bist_result <= '0;
      bist_cycles <= '0;
    end else if (bist_accept) begin
      bist_busy   <= 1'b1;
      bist_done   <= 1'b0;
      seen_busy   <= '0;
      bist_cycles <= '0;
    end else if (bist_busy) begin
      seen_busy <= seen_busy | partition_busy_q;
      if (run_complete) begin
        bist_busy   <= 1'b0;
        bist_done   <= 1'b1;
        bist_result <= macro_fail_q;
      end else if (!bist_start) begin
        // The cycle of the start pulse is not counted, since the input
        // registers add one at the end: BIST_CYCLES stays the run's length
        // from the start to the last done at the partitions.
        bist_cycles <= bist_cycles + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [8:0] status;

  assign status = {switch_refused, bist_refused, fsp_sel, bist_done, bist_busy,
                   switch_busy, test_frozen, frozen, released};

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:        reg_rdata = {28'd0, bist_mode, test_freeze, efficiency, start};
      ADDR_STATUS:      reg_rdata = {23'd0, status};
      ADDR_BIST_RESULT: reg_rdata = {22'd0, bist_result};
      ADDR_BIST_CYCLES: reg_rdata = {16'd0, bist_cycles};
      default:          reg_rdata = 32'd0;
    endcase
  end

endmodule
