// ============================================================================
// mcs_qs_timers.sv : sub-channel command spacing and refresh cycle time
// ============================================================================
module mcs_qs_timers (
  input  logic        clk,
  input  logic        rst,

  // active timing set
  input  logic [11:0] t_ccd,
  input  logic [11:0] t_rtw,
  input  logic [11:0] t_wtr,
  input  logic [11:0] t_rrd,
  input  logic [11:0] t_faw,
  input  logic [11:0] t_rfc,

  // nominee, decoded and low while the register is empty
  input  logic        grant,
  input  logic        nom_read,
  input  logic        nom_write,
  input  logic        nom_act,
  input  logic        nom_ref,
  input  logic        nom_all_banks,

  // candidate stage, nominee taken as issued at the next edge
  output logic        read_ok,
  output logic        write_ok,
  output logic        act_ok,
  output logic        pre_ok,

  // held data command and refresh path
  output logic        read_hold_ok,
  output logic        write_hold_ok,
  output logic        refresh_clear
);

  // a count of k allows the command from k-1 edges on
  localparam logic [11:0] HOLD_LEAD = 12'd3;

  logic [11:0] read_after_write;
  logic [11:0] write_after_read;
  logic        ccd_short;
  logic        read_after_write_short;
  logic        write_after_read_short;
  logic [11:0] read_count;
  logic [11:0] write_count;
  logic [11:0] rfc_count;
  logic        read_ready;
  logic        write_ready;
  logic        rrd_ready;
  logic        rfc_ready;
  logic [3:0]  faw_ready;
  logic [1:0]  faw_pointer;
  logic        column_load;
  logic        act_load;

  // ==========================================================================
  // Derived spacing
  // ==========================================================================
  // Spacings of two cycles or less cannot delay a command that follows the
  // nominee through the two-cycle loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_after_write       <= 12'd0;
      write_after_read       <= 12'd0;
      ccd_short              <= 1'b0;
      read_after_write_short <= 1'b0;
      write_after_read_short <= 1'b0;
    end else begin
      read_after_write       <= (t_wtr > t_ccd) ? t_wtr : t_ccd;
      write_after_read       <= (t_rtw > t_ccd) ? t_rtw : t_ccd;
      ccd_short              <= (t_ccd <= 12'd2);
      read_after_write_short <= (t_wtr <= 12'd2) & (t_ccd <= 12'd2);
      write_after_read_short <= (t_rtw <= 12'd2) & (t_ccd <= 12'd2);
    end
  end

  // ==========================================================================
  // Column spacing
  // ==========================================================================
  assign column_load = grant & (nom_read | nom_write);

  mcs_qs_timer u_read (
    .clk        (clk),
    .rst        (rst),
    .load       (column_load),
    .load_value (nom_write ? read_after_write : t_ccd),
    .count      (read_count),
    .ready      (read_ready)
  );

  mcs_qs_timer u_write (
    .clk        (clk),
    .rst        (rst),
    .load       (column_load),
    .load_value (nom_write ? t_ccd : write_after_read),
    .count      (write_count),
    .ready      (write_ready)
  );

  // ==========================================================================
  // Activate spacing and four-activate window
  // ==========================================================================
  assign act_load = grant & nom_act;

  mcs_qs_timer #(
    .RAISE (1'b0)
  ) u_rrd (
    .clk        (clk),
    .rst        (rst),
    .load       (act_load),
    .load_value (t_rrd),
    .count      (),
    .ready      (rrd_ready)
  );

  // one window per activate, faw_pointer names the fourth activate back
  for (genvar slot = 0; slot < 4; slot++) begin : g_faw
    mcs_qs_timer #(
      .RAISE (1'b0)
    ) u_faw (
      .clk        (clk),
      .rst        (rst),
      .load       (act_load && faw_pointer == 2'(slot)),
      .load_value (t_faw),
      .count      (),
      .ready      (faw_ready[slot])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      faw_pointer <= 2'd0;
    end else if (act_load) begin
      faw_pointer <= faw_pointer + 2'd1;
    end
  end

  // ==========================================================================
  // Refresh cycle time
  // ==========================================================================
  mcs_qs_timer #(
    .RAISE (1'b0)
  ) u_rfc (
    .clk        (clk),
    .rst        (rst),
    .load       (grant & nom_ref),
    .load_value (t_rfc),
    .count      (rfc_count),
    .ready      (rfc_ready)
  );

  // ==========================================================================
  // Readiness
  // ==========================================================================
  assign read_ok  = read_ready & rfc_ready & ~nom_all_banks
                  & ~(nom_read & ~ccd_short) & ~(nom_write & ~read_after_write_short);
  assign write_ok = write_ready & rfc_ready & ~nom_all_banks
                  & ~(nom_read & ~write_after_read_short) & ~(nom_write & ~ccd_short);
  assign act_ok   = rrd_ready & faw_ready[faw_pointer] & rfc_ready & ~nom_act & ~nom_all_banks;
  assign pre_ok   = rfc_ready & ~nom_all_banks;

  assign read_hold_ok  = read_count <= HOLD_LEAD;
  assign write_hold_ok = write_count <= HOLD_LEAD;
  assign refresh_clear = rfc_count <= HOLD_LEAD;

endmodule
