// ============================================================================
// mcs_qs_age_matrix.sv : arrival order of the entries and oldest pick
// ============================================================================
module mcs_qs_age_matrix #(
  parameter int DEPTH = 48
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] load,
  input  logic [DEPTH-1:0] candidate,
  output logic [DEPTH-1:0] oldest
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // bit of the pair (first, second) with first < second
  function automatic int pair_index(input int first, input int second);
    return first * (2 * DEPTH - first - 1) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0] arrived_first;
  logic [DEPTH-1:0] older [DEPTH];

  // ==========================================================================
  // Order triangle
  // ==========================================================================
  // arrived_first is 1 when the first entry of the pair arrived before the
  // second. A loaded entry is younger than every other. A pair with an empty
  // entry never reaches the pick, so the triangle needs no reset.
  for (genvar first = 0; first < DEPTH; first++) begin : g_first
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_second
      localparam int PAIR = pair_index(first, second);

      always_ff @(posedge clk) begin
        if (load[first]) begin
          arrived_first[PAIR] <= 1'b0;
        end else if (load[second]) begin
          arrived_first[PAIR] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Oldest candidate
  // ==========================================================================
  // older[e][f] is 1 when entry f arrived before entry e
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    for (genvar f = 0; f < DEPTH; f++) begin : g_other
      if (f < e) begin : g_lower
        assign older[e][f] = arrived_first[pair_index(f, e)];
      end else if (f > e) begin : g_upper
        assign older[e][f] = ~arrived_first[pair_index(e, f)];
      end else begin : g_self
        assign older[e][f] = 1'b0;
      end
    end

    assign oldest[e] = candidate[e] & ~|(candidate & older[e]);
  end

endmodule
