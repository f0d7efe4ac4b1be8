// ============================================================================
// mcs_qs_timing_regs.sv : timing sets and status registers of a queue scheduler
// ============================================================================
module mcs_qs_timing_regs
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // local register access
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,

  // frequency set
  input  logic                  fsp_sel,
  input  logic                  timing_both,
  output logic [TIMINGS*12-1:0] timing,

  // status
  input  logic [6:0]            occupancy,
  input  logic                  banks_closed,
  input  logic                  refresh_dropped,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [1:0]            bist_fail
);

  // ------------------------------------------------------------ reset values
  // field k at bits 12k+11 to 12k, as on the timing output
  localparam logic [TIMINGS*12-1:0] TIMING_RESET = {
    12'd512,    // AGE
    12'd3510,   // tREFI
    12'd252,    // tRFC
    12'd7,      // tRTP
    12'd17,     // tWR
    12'd12,     // tWTR
    12'd10,     // tRTW
    12'd2,      // tCCD
    12'd18,     // tFAW
    12'd7,      // tRRD
    12'd38,     // tRAS
    12'd16,     // tRP
    12'd16      // tRCD
  };

  localparam logic [1:0] PAGE_TIMING  = 2'd0;
  localparam logic [1:0] PAGE_ACTIVE  = 2'd1;
  localparam logic [5:0] ADDR_QSTATUS = 6'h20;
  localparam logic [5:0] ADDR_QBIST   = 6'h21;

  // ------------------------------------------------------------ address decode
  logic [3:0] field;
  logic       field_known;
  logic       is_timing;
  logic       is_active;
  logic       is_qstatus;
  logic       is_qbist;

  assign field       = reg_addr[3:0];
  assign field_known = field < 4'(TIMINGS);
  assign is_timing   = (reg_addr[5:4] == PAGE_TIMING) && field_known;
  assign is_active   = (reg_addr[5:4] == PAGE_ACTIVE) && field_known;
  assign is_qstatus  = reg_addr == ADDR_QSTATUS;
  assign is_qbist    = reg_addr == ADDR_QBIST;

  // read-only fields ignore writes without an error
  assign reg_error = (reg_read || reg_write) && !(is_timing || is_active || is_qstatus || is_qbist);

  // ------------------------------------------------------------ set swap
  // The active set is kept in its own register so that the core sees no
  // select. A change of fsp_sel exchanges the two sets in one edge.
  logic fsp_sel_last;
  logic swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      fsp_sel_last <= 1'b0;
    end else begin
      fsp_sel_last <= fsp_sel;
    end
  end

  assign swap = fsp_sel ^ fsp_sel_last;

  // ------------------------------------------------------------ set clocks
  logic write_timing;
  logic active_load;
  logic inactive_load;
  logic active_clk;
  logic inactive_clk;

  assign write_timing  = reg_write && is_timing;
  assign active_load   = rst || swap || (write_timing && timing_both);
  assign inactive_load = rst || swap || write_timing;

  mcs_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_load),
    .test_mode (test_mode),
    .gclk      (active_clk)
  );

  mcs_clock_gate u_inactive_gate (
    .clk       (clk),
    .enable    (inactive_load),
    .test_mode (test_mode),
    .gclk      (inactive_clk)
  );

  // ------------------------------------------------------------ timing sets
  // A write in the swap cycle reaches the set that is inactive after it.
  // Keep the sets packed. Synthesis infers an unpacked array as a memory and
  // widens its words, so the flops lose the field index in their names and
  // the netlist can no longer be paired with the RTL register by register.
  logic [TIMINGS-1:0][11:0] active_set;
  logic [TIMINGS-1:0][11:0] inactive_set;

  always_ff @(posedge active_clk) begin
    for (int k = 0; k < TIMINGS; k++) begin
      if (rst) begin
        active_set[k] <= TIMING_RESET[12*k +: 12];
      end else if (write_timing && timing_both && (field == 4'(k))) begin
        active_set[k] <= reg_wdata[11:0];
      end else if (swap) begin
        active_set[k] <= inactive_set[k];
      end
    end
  end

  always_ff @(posedge inactive_clk) begin
    for (int k = 0; k < TIMINGS; k++) begin
      if (rst) begin
        inactive_set[k] <= TIMING_RESET[12*k +: 12];
      end else if (write_timing && (field == 4'(k))) begin
        inactive_set[k] <= reg_wdata[11:0];
      end else if (swap) begin
        inactive_set[k] <= active_set[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TIMINGS; k++) begin
      timing[12*k +: 12] = active_set[k];
    end
  end

  // ------------------------------------------------------------ refresh status
  // Sticky, write 1 to clear. A drop in the cycle of the clearing write wins.
  logic refresh_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_lost <= 1'b0;
    end else if (refresh_dropped) begin
      refresh_lost <= 1'b1;
    end else if (reg_write && is_qstatus && reg_wdata[8]) begin
      refresh_lost <= 1'b0;
    end
  end

  // ------------------------------------------------------------ read data
  logic [11:0] inactive_field;
  logic [11:0] active_field;

  always_comb begin
    inactive_field = '0;
    active_field   = '0;
    for (int k = 0; k < TIMINGS; k++) begin
      if (field == 4'(k)) begin
        inactive_field = inactive_set[k];
        active_field   = active_set[k];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (is_timing) begin
      reg_rdata[11:0] = inactive_field;
    end else if (is_active) begin
      reg_rdata[11:0] = active_field;
    end else if (is_qstatus) begin
      reg_rdata[8:0] = {refresh_lost, banks_closed, occupancy};
    end else if (is_qbist) begin
      reg_rdata[3:0] = {bist_fail, bist_done, bist_busy};
    end
  end

endmodule
