// ============================================================================
// mcs_fe_miss_table.sv : metadata miss table and fill buffer
// ============================================================================
module mcs_fe_miss_table
  import mcs_pkg::*;
#(
  parameter int KEY_W = 23
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // fills from the top's port register
  input  logic                    fill_valid,
  input  logic [MISS_W-1:0]       fill_index,
  input  logic [META_W-1:0]       fill_data,
  input  logic                    fill_discard,

  // probe from lookup stage 1
  input  logic [KEY_W-1:0]        probe_key,
  input  logic [3:0]              probe_column,
  input  logic [TAG_W-1:0]        probe_tag,
  output logic [MISS_ENTRIES-1:0] probe_match,
  output logic [MISS_ENTRIES-1:0] probe_tag_ok,

  // entry state
  output logic [MISS_ENTRIES-1:0] entry_waiting,
  output logic [MISS_ENTRIES-1:0] entry_filled,
  output logic [MISS_ENTRIES-1:0] entry_written,
  output logic [MISS_ENTRIES-1:0] entry_first_free,

  // allocation from lookup stage 2
  input  logic                    alloc,
  input  logic                    key_load,
  input  logic [KEY_W-1:0]        alloc_key,

  // fill write into the macros
  input  logic                    write_slot,
  output logic                    write_valid,
  output logic [KEY_W-1:0]        write_key,
  output logic [META_W-1:0]       write_data,

  // counts
  output logic [MISS_W-1:0]       used_count,
  output logic                    used_any,
  output logic                    alloc_last,
  output logic [MISS_W-1:0]       filled_count
);

  function automatic logic [MISS_ENTRIES-1:0] lowest(input logic [MISS_ENTRIES-1:0] request);
    logic [MISS_ENTRIES-1:0] grant;
    logic                    taken;
    grant = '0;
    taken = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      grant[entry] = request[entry] && !taken;
      taken        = taken || request[entry];
    end
    return grant;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------------
  logic              fill_q_valid;
  logic              fill_q_discard;
  logic [MISS_W-1:0] fill_q_index;
  logic [META_W-1:0] fill_q_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q_valid   <= 1'b0;
      fill_q_discard <= 1'b1;
    end else begin
      fill_q_valid   <= fill_valid;
      fill_q_discard <= fill_discard;
    end
  end

  always_ff @(posedge clk) begin
    fill_q_index <= fill_index;
    fill_q_data  <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] waiting;
  logic [MISS_ENTRIES-1:0] filled;
  logic [MISS_ENTRIES-1:0] in_use;
  logic [MISS_ENTRIES-1:0] first_free;
  logic [MISS_ENTRIES-1:0] store;
  logic [MISS_ENTRIES-1:0] allocated;
  logic [MISS_ENTRIES-1:0] freed;
  logic [MISS_ENTRIES-1:0] write_entry;

  assign in_use     = waiting | filled;
  assign first_free = lowest(~in_use);
  assign allocated  = alloc ? first_free : '0;
  assign freed      = write_valid ? write_entry : '0;

  // a fill is kept only by a waiting entry and only outside the discard window
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      store[entry] = fill_q_valid && !fill_q_discard && (fill_q_index == MISS_W'(entry)) && waiting[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      filled  <= '0;
    end else begin
      waiting <= (waiting & ~store) | allocated;
      filled  <= (filled & ~freed) | store;
    end
  end

  // key and data words
  logic [KEY_W-1:0]  entry_key  [MISS_ENTRIES];
  logic [META_W-1:0] entry_data [MISS_ENTRIES];

  // The key is loaded into the first free entry for every lookup that missed
  // the macros, before the allocation is known, to keep the enable shallow.
  // A free entry's key is never compared, so a load that allocates nothing
  // is harmless.
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic key_clk;
    logic data_clk;

    mcs_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (key_load && first_free[entry]),
      .test_mode (test_mode),
      .gclk      (key_clk)
    );

    mcs_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (store[entry]),
      .test_mode (test_mode),
      .gclk      (data_clk)
    );

    logic [KEY_W-1:0]  key;
    logic [META_W-1:0] data;

    always_ff @(posedge key_clk) begin
      key <= alloc_key;
    end

    always_ff @(posedge data_clk) begin
      data <= fill_q_data;
    end

    assign entry_key[entry]  = key;
    assign entry_data[entry] = data;
  end

  // ---------------------------------------------------------------------------
  // Probe
  // ---------------------------------------------------------------------------
  // An entry that stage 2 allocates in this cycle is matched by key here, as
  // its key is not loaded until the edge. A fill stored in this cycle is
  // checked from the fill register for the same reason.
  logic same_as_alloc;
  logic fill_tag_ok;

  assign same_as_alloc = alloc && (alloc_key == probe_key);
  assign fill_tag_ok   = fill_q_data[4*probe_column +: TAG_W] == probe_tag;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      probe_match[entry]  = (in_use[entry] && (entry_key[entry] == probe_key)) ||
                            (same_as_alloc && first_free[entry]);
      probe_tag_ok[entry] = store[entry] ? fill_tag_ok
                                         : (entry_data[entry][4*probe_column +: TAG_W] == probe_tag);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill write
  // ---------------------------------------------------------------------------
  // write_entry names the filled entry offered to the macros. It is one-hot,
  // or zero when no entry is filled.
  logic                    write_load;
  logic [MISS_ENTRIES-1:0] write_next;

  assign write_valid = (|write_entry) && write_slot;
  assign write_load  = !(|write_entry) || write_valid;
  assign write_next  = lowest(filled & ~write_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
    end else if (write_load) begin
      write_entry <= write_next;
    end
  end

  always_comb begin
    write_key  = '0;
    write_data = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (write_entry[entry]) begin
        write_key  = write_key | entry_key[entry];
        write_data = write_data | entry_data[entry];
      end
    end
  end

  // entry freed at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_written <= '0;
    end else begin
      entry_written <= freed;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  logic [MISS_W-1:0] used_sum;

  always_comb begin
    used_sum = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      used_sum = used_sum + MISS_W'(in_use[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_count   <= '0;
      alloc_last   <= 1'b0;
      filled_count <= '0;
    end else begin
      used_count   <= used_sum;
      alloc_last   <= alloc;
      filled_count <= filled_count + MISS_W'(|store) - MISS_W'(write_valid);
    end
  end

  assign used_any         = |in_use;
  assign entry_waiting    = waiting;
  assign entry_filled     = filled;
  assign entry_first_free = first_free;

endmodule
