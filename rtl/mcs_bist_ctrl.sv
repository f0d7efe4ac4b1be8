// ============================================================================
// mcs_bist_ctrl.sv : March C- BIST controller for one partition
// ============================================================================
module mcs_bist_ctrl #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_mode,
  input  logic              start,
  output logic              busy,
  output logic              done,

  // to every collar of the partition
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic              mem_invert,
  output logic              mem_checker,
  output logic              mem_clear
);

  // March C- elements, each a read-write pair or a single operation
  typedef enum logic [2:0] {
    ELEMENT_W0       = 3'd0,
    ELEMENT_UP_R0W1  = 3'd1,
    ELEMENT_UP_R1W0  = 3'd2,
    ELEMENT_DN_R0W1  = 3'd3,
    ELEMENT_DN_R1W0  = 3'd4,
    ELEMENT_R0       = 3'd5
  } element_t;

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  logic              running;
  logic              draining;
  logic [1:0]        drain_count;
  element_t          element;
  logic              phase;
  logic              background;
  logic [ADDR_W-1:0] address;

  // element decode
  logic descending;
  logic paired;
  logic read_value;

  assign descending = (element == ELEMENT_DN_R0W1) || (element == ELEMENT_DN_R1W0);
  assign paired     = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign read_value = (element == ELEMENT_UP_R1W0) || (element == ELEMENT_DN_R1W0);

  logic is_write;
  logic write_value;

  assign is_write    = (element == ELEMENT_W0) || (paired && phase);
  assign write_value = (element == ELEMENT_UP_R0W1) || (element == ELEMENT_DN_R0W1);

  logic last_address;
  logic step_done;
  logic element_done;

  assign last_address = descending ? (address == '0) : (address == LAST_ADDR);
  assign step_done    = !paired || phase;
  assign element_done = step_done && last_address;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      element     <= ELEMENT_W0;
      phase       <= 1'b0;
      background  <= 1'b0;
      address     <= '0;
      done        <= 1'b0;
    end else if (!running && !draining) begin
      if (start && bist_mode) begin
        running    <= 1'b1;
        element    <= ELEMENT_W0;
        phase      <= 1'b0;
        background <= 1'b0;
        address    <= '0;
        done       <= 1'b0;
      end
    end else if (running) begin
      if (!step_done) begin
        phase <= 1'b1;
      end else if (!element_done) begin
        phase   <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element != ELEMENT_R0) begin
        phase   <= 1'b0;
        element <= element_t'(element + 3'd1);
        address <= ((element == ELEMENT_UP_R1W0) || (element == ELEMENT_DN_R0W1)) ? LAST_ADDR : '0;
      end else if (!background) begin
        phase      <= 1'b0;
        element    <= ELEMENT_W0;
        background <= 1'b1;
        address    <= '0;
      end else begin
        running     <= 1'b0;
        draining    <= 1'b1;
        drain_count <= '0;
      end
    end else begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 2'd2) begin
        draining <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  assign busy = running || draining;

  // registered macro controls
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce      <= 1'b0;
      mem_we      <= 1'b0;
      mem_clear   <= 1'b0;
    end else begin
      mem_ce      <= running;
      mem_we      <= running && is_write;
      mem_clear   <= !running && !draining && start && bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr    <= address;
    mem_invert  <= is_write ? write_value : read_value;
    mem_checker <= background;
  end

endmodule
