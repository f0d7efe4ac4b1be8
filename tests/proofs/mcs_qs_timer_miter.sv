// ============================================================================
// mcs_qs_timer_miter.sv : the queue scheduler's tRRD timer against a mutant
// ============================================================================
// The parameters are those of u_rrd in mcs_qs_timers.sv, whose count output
// is left open. The second assertion is the induction invariant that the
// first one needs.
module mcs_qs_timer_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [11:0] load_value
);

  localparam int WIDTH    = 12;
  localparam int READY_AT = 4;

  logic [WIDTH-1:0] count_original;
  logic [WIDTH-1:0] count_mutant;
  logic             ready_original;
  logic             ready_mutant;

  mcs_qs_timer #(
    .WIDTH    (WIDTH),
    .READY_AT (READY_AT),
    .RAISE    (1'b0)
  ) u_original (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .load_value (load_value),
    .count      (count_original),
    .ready      (ready_original)
  );

  mcs_qs_timer_mutant #(
    .WIDTH    (WIDTH),
    .READY_AT (READY_AT),
    .RAISE    (1'b0)
  ) u_mutant (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .load_value (load_value),
    .count      (count_mutant),
    .ready      (ready_mutant)
  );

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
    if (started) begin
      assert (ready_original == ready_mutant);
      assert ((count_original == count_mutant)
              || ((count_original <= WIDTH'(READY_AT)) && (count_mutant <= WIDTH'(READY_AT))));
    end
  end

endmodule
