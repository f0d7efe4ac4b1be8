// ============================================================================
// mcs_top_reset.sv : core and ring reset synchronizers and pipelines
// ============================================================================
module mcs_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // core domain
  output logic partition_rst_n,
  output logic rst,
  output logic port_rst,

  // ring domain
  output logic ring_rst,
  output logic ring_core_rst
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_rst_n_sync;

  mcs_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // Each partition registers partition_rst_n once more, so the top's own
  // reset takes the same two registers and every core register changes on
  // one edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n_sync;
    rst             <= !partition_rst_n;
  end

  // DFI write-data and read-completion pipelines
  logic [3:0] port_rst_delay;

  always_ff @(posedge clk) begin
    port_rst_delay <= {port_rst_delay[2:0], rst};
  end

  assign port_rst = port_rst_delay[3];

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------
  logic ring_rst_n_sync;

  mcs_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign ring_rst = !ring_rst_n_sync;

  // core reset as the ring side sees it
  logic ring_core_rst_n_sync;

  mcs_sync u_ring_core_rst_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (ring_core_rst_n_sync)
  );

  assign ring_core_rst = !ring_core_rst_n_sync;

endmodule
