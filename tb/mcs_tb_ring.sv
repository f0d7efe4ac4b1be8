// ============================================================================
// mcs_tb_ring.sv : register-ring master and forwarding checker
// ============================================================================
module mcs_tb_ring
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
(
  input  logic              ring_clk,
  output logic              ring_in_valid,
  output logic [RING_W-1:0] ring_in_flit,
  input  logic              ring_out_valid,
  input  logic [RING_W-1:0] ring_out_flit
);

  typedef struct {
    int        kind;
    int        address;
    bit [31:0] data;
    longint    delay;
  } response_t;

  typedef struct {
    int        kind;
    int        address;
    longint    sent;
  } request_t;

  longint          ring_cycle   = 0;
  bit              background   = 1'b0;
  bit [RING_W-1:0] to_send [$];
  request_t        outstanding [$];
  response_t       responses [$];
  bit              expect_valid = 1'b0;
  bit [RING_W-1:0] expect_flit  = '0;
  bit              was_reset    = 1'b0;
  longint          fall_seen    = 0;
  longint          rise_seen    = 1000000;
  int              forwarded    = 0;
  int              posted       = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_flit  = '0;
  end

  function automatic bit [RING_W-1:0] make_flit(input int node, input int kind, input int address, input bit [31:0] data);
    bit [RING_W-1:0] flit;
    flit                         = '0;
    flit[RING_DATA_LSB +: 32]    = data;
    flit[RING_ADDR_LSB +: 16]    = address[15:0];
    flit[RING_TYPE_LSB +: 2]     = kind[1:0];
    flit[RING_NODE_LSB +: 4]     = node[3:0];
    return flit;
  endfunction

  // ----------------------------------------------------------- ring cycles
  // The node is taken to leave reset two ring edges after ring_rst_n rises, the depth of its
  // synchronizer. Checks and traffic resume there.
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_in_reset) begin
      if (!was_reset) begin
        fall_seen = ring_cycle;
        outstanding.delete();
      end
      was_reset = 1'b1;
      if (ring_cycle >= fall_seen + 4 && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      expect_valid   = 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_flit  <= '0;
    end else begin
      if (was_reset) begin
        rise_seen = ring_cycle;
        was_reset = 1'b0;
      end
      if (ring_cycle >= rise_seen + 2) begin
        check_output();
      end
      if (ring_cycle >= rise_seen + 1) begin
        drive_next();
      end else begin
        expect_valid   = 1'b0;
        ring_in_valid <= 1'b0;
        ring_in_flit  <= '0;
      end
    end
  end

  function automatic void check_output();
    int kind;
    int node;
    int address;
    int found;
    if (expect_valid) begin
      if (!ring_out_valid || ring_out_flit != expect_flit) begin
        fail($sformatf("ring flit %h not forwarded unchanged, ring_out %0d %h", expect_flit, ring_out_valid,
                       ring_out_flit));
      end else begin
        forwarded++;
      end
      return;
    end
    if (!ring_out_valid) begin
      return;
    end
    kind    = int'(ring_out_flit[RING_TYPE_LSB +: 2]);
    node    = int'(ring_out_flit[RING_NODE_LSB +: 4]);
    address = int'(ring_out_flit[RING_ADDR_LSB +: 16]);
    if (kind < 2 || node != NODE_ID) begin
      fail($sformatf("ring flit %h appears in an empty slot", ring_out_flit));
      return;
    end
    found = -1;
    foreach (outstanding[k]) begin
      if (found < 0 && outstanding[k].address == address) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("ring response for address %h that no waiting request asked for", address));
      return;
    end
    if (outstanding[found].kind == int'(RING_WRITE) && ring_out_flit[RING_DATA_LSB +: 32] != 0) begin
      fail($sformatf("write response for address %h carries data %h", address, ring_out_flit[RING_DATA_LSB +: 32]));
    end
    responses.push_back('{kind: kind, address: address, data: ring_out_flit[RING_DATA_LSB +: 32],
                          delay: ring_cycle - outstanding[found].sent});
    outstanding.delete(found);
  endfunction

  // next input flit
  function automatic void drive_next();
    int              kind;
    int              node;
    bit [63:0]       noise;
    bit [RING_W-1:0] flit;
    expect_valid = 1'b0;
    if (to_send.size() > 0) begin
      flit = to_send.pop_front();
      outstanding.push_back('{kind: int'(flit[RING_TYPE_LSB +: 2]), address: int'(flit[RING_ADDR_LSB +: 16]),
                              sent: ring_cycle});
      posted++;
      ring_in_valid <= 1'b1;
      ring_in_flit  <= flit;
    end else if (background && chance(30)) begin
      kind = random_range(0, 3);
      node = random_range(0, 15);
      if (kind < 2 && node == NODE_ID) begin
        node = (node + 1) % 16;
      end
      noise          = random64();
      flit           = make_flit(node, kind, random_range(0, 65535), noise[31:0]);
      expect_valid   = 1'b1;
      expect_flit    = flit;
      ring_in_valid <= 1'b1;
      ring_in_flit  <= flit;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit  <= '0;
    end
  endfunction

  // ------------------------------------------------------------- test side
  function automatic void post(input int kind, input int address, input bit [31:0] data);
    to_send.push_back(make_flit(NODE_ID, kind, address, data));
  endfunction

  task automatic take(input int address, input int limit, output int kind, output bit [31:0] data,
                      output longint delay, output bit answered);
    int found;
    answered = 1'b0;
    kind     = -1;
    data     = '0;
    delay    = -1;
    for (int waited = 0; waited < limit && !answered; waited++) begin
      found = -1;
      foreach (responses[k]) begin
        if (found < 0 && responses[k].address == address) begin
          found = k;
        end
      end
      if (found >= 0) begin
        answered = 1'b1;
        kind     = responses[found].kind;
        data     = responses[found].data;
        delay    = responses[found].delay;
        responses.delete(found);
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  task automatic access(input int kind, input int address, input bit [31:0] data, input int limit,
                        output int response_kind, output bit [31:0] response_data, output bit answered);
    longint delay;
    post(kind, address, data);
    take(address, limit, response_kind, response_data, delay, answered);
  endtask

endmodule
