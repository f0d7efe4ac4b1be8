// ============================================================================
// mcs_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module mcs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // test_mode on SE keeps every gated flop clocked during scan shift
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
