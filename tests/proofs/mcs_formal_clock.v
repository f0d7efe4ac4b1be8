// ============================================================================
// mcs_formal_clock.v : core clock toggled on every solver step
// ============================================================================
module mcs_formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
