// ============================================================================
// mcs_tb_readreturn.sv : read-return model sending metadata fills
// ============================================================================
module mcs_tb_readreturn
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
(
  input  logic               clk,
  input  logic [3:0]         rdc_valid,
  input  logic [4*ID_W-1:0]  rdc_id,
  input  logic [7:0]         rdc_kind,
  output logic               rdc_fill_valid,
  output logic [MISS_W-1:0]  rdc_fill_index,
  output logic [META_W-1:0]  rdc_fill_data
);

  typedef struct {
    longint      due;
    longint      report;
    int          index;
    logic [63:0] data;
  } fill_t;

  fill_t fills [$];
  int    latency_min  = 20;
  int    latency_max  = 120;
  bit    hold_next    = 1'b0;
  int    hold_latency = 500;
  int    sent         = 0;
  longint held_report = -1;
  longint held_sent   = -1;

  initial begin
    rdc_fill_valid = 1'b0;
    rdc_fill_index = '0;
    rdc_fill_data  = '0;
  end

  // ------------------------------------------------------------- test side
  function automatic void set_latency(input int low, input int high);
    latency_min = low;
    latency_max = high;
  endfunction

  // stray fill
  function automatic void send_fill(input int index, input logic [63:0] data);
    fills.push_front('{due: cycle + 1, report: cycle, index: index, data: data});
  endfunction

  // ------------------------------------------------------------------ fills
  // metadata fills
  always @(negedge clk) begin
    fill_t        chosen;
    int           pick;
    longint       key;
    int           latency;
    logic [255:0] stored;

    if (judging) begin
      for (int s = 0; s < 4; s++) begin
        if (rdc_valid[s] && rdc_kind[2*s +: 2] == KIND_METADATA) begin
          metadata_reports++;
          key = (cycle - 2) * 4 + longint'(s);
          if (rd_location.exists(key)) begin
            latency   = hold_next ? hold_latency : random_range(latency_min, latency_max);
            if (hold_next) begin
              held_report = cycle;
            end
            hold_next = 1'b0;
            stored    = dram_read(rd_location[key]);
            fills.push_back('{due: cycle + latency, report: cycle, index: int'(rdc_id[ID_W*s +: 4]),
                              data: stored[63:0]});
          end
        end
      end
    end

    pick = -1;
    foreach (fills[k]) begin
      if (fills[k].due <= cycle + 1 && (pick < 0 || fills[k].due < fills[pick].due)) begin
        pick = k;
      end
    end
    if (pick >= 0) begin
      chosen = fills[pick];
      fills.delete(pick);
      if (cycle + 1 - chosen.report >= FILL_LIMIT) begin
        fail($sformatf("bench: fill of index %0d sent %0d cycles after its report", chosen.index,
                       cycle + 1 - chosen.report));
      end
      if (chosen.report == held_report) begin
        held_sent = cycle + 1;
      end
      rdc_fill_valid <= 1'b1;
      rdc_fill_index <= chosen.index[MISS_W-1:0];
      rdc_fill_data  <= chosen.data;
      disturbances.push_back(cycle + 1);
      mcs_tb_model_pkg::fill(chosen.index, chosen.data, cycle + 1);
      sent++;
    end else begin
      rdc_fill_valid <= 1'b0;
      rdc_fill_index <= '0;
      rdc_fill_data  <= '0;
    end
  end

endmodule
