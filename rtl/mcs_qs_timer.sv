// ============================================================================
// mcs_qs_timer.sv : down counter with a registered ready flag
// ============================================================================
module mcs_qs_timer #(
  parameter int WIDTH    = 12,
  parameter int READY_AT = 4,
  parameter bit RAISE    = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  output logic [WIDTH-1:0] count,
  output logic             ready
);

  logic [WIDTH-1:0] decremented;
  logic [WIDTH-1:0] raised;

  assign decremented = (count == '0) ? '0 : count - 1'b1;

  // A load never shortens a wait that is still running. Timers loaded only
  // by commands that their own wait gates skip the compare.
  if (RAISE) begin : g_raise
    assign raised = (load_value > decremented) ? load_value : decremented;
  end else begin : g_plain
    assign raised = load_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      ready <= 1'b1;
    end else if (load) begin
      count <= raised;
      ready <= (raised <= WIDTH'(READY_AT));
    end else begin
      count <= decremented;
      ready <= (decremented <= WIDTH'(READY_AT));
    end
  end

endmodule
