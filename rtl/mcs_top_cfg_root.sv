// ============================================================================
// mcs_top_cfg_root.sv : root of the partition configuration chain
// ============================================================================
module mcs_top_cfg_root
  import mcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // access from the ring bridge
  input  logic             access_start,
  input  logic             access_write,
  input  logic [3:0]       access_partition,
  input  logic [5:0]       access_register,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  // chain
  output logic             out_valid,
  output logic [CFG_W-1:0] out_flit,
  input  logic             in_valid,
  input  logic [CFG_W-1:0] in_flit
);

  // ---------------------------------------------------------------------------
  // Hop count
  // ---------------------------------------------------------------------------
  // The chain runs in floorplan order: u_qsched0, u_qsched1, u_frontend,
  // u_qsched2, u_qsched3. Partition 0 is the front end, 1 to 4 the queue
  // schedulers, 15 every queue scheduler.
  logic [3:0] hop;

  always_comb begin
    case (access_partition)
      4'd0:    hop = 4'd2;
      4'd1:    hop = 4'd0;
      4'd2:    hop = 4'd1;
      4'd3:    hop = 4'd3;
      4'd4:    hop = 4'd4;
      default: hop = CFG_HOP_ALL_QSCHED;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Send and wait
  // ---------------------------------------------------------------------------
  logic waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      out_flit[CFG_DATA_LSB +: 32] <= access_wdata;
      out_flit[CFG_REG_LSB  +: 6]  <= access_register;
      out_flit[CFG_HOP_LSB  +: 4]  <= hop;
      out_flit[CFG_TYPE_LSB +: 2]  <= access_write ? CFG_WRITE : CFG_READ;
    end
  end

  // returning flit, registered on entry
  logic        return_valid;
  logic [1:0]  return_type;
  logic [3:0]  return_hop;
  logic [31:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_type <= in_flit[CFG_TYPE_LSB +: 2];
    return_hop  <= in_flit[CFG_HOP_LSB +: 4];
    return_data <= in_flit[CFG_DATA_LSB +: 32];
  end

  // A broadcast write comes back unchanged, which completes it.
  logic return_broadcast;

  assign return_broadcast = (return_type == CFG_WRITE) && (return_hop == CFG_HOP_ALL_QSCHED);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting     <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= waiting && return_valid;
      if (access_start) begin
        waiting <= 1'b1;
      end else if (return_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && return_valid) begin
      access_error <= !((return_type == CFG_RESP_OK) || return_broadcast);
      access_rdata <= return_data;
    end
  end

endmodule
