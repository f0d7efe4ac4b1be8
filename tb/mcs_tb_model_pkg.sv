// ============================================================================
// mcs_tb_model_pkg.sv : transaction-level reference model of the block
// ============================================================================
package mcs_tb_model_pkg;

  import mcs_pkg::*;
  import mcs_tb_pkg::*;

  // ------------------------------------------------------------------- types
  typedef struct {
    int           request;
    bit           write;
    int           subchannel;
    int           bank;
    int           row;
    int           column;
    int           id;
    int           tag;
    longint       word;
    int           line_column;
    logic [255:0] data;
    bit           data_in;
    longint       accepted;
    longint       issued;
  } sector_t;

  typedef struct {
    bit           filled;
    longint       first_fill;
    logic [63:0]  data;
    bit           outstanding;
    int           requests;
  } word_t;

  typedef struct {
    longint word;
    longint accepted;
    int     id;
  } unchecked_t;

  // ------------------------------------------------------------------- state
  sector_t    sectors [int];
  int         pending [longint][$];
  int         pending_count   = 0;
  int         beat_queue [$];
  int         next_request    = 0;
  int         request_by_id [int];
  int         request_kind [int];
  word_t      words [longint];
  longint     index_word [int];
  longint     fill_times [longint][$];
  unchecked_t unchecked [$];
  longint     discard_until   = 0;
  longint     last_metadata_word = -1;
  int         last_fill_index = -1;
  longint     last_fill_word  = -1;

  int reads_accepted   = 0;
  int writes_accepted  = 0;
  int sectors_issued   = 0;
  int metadata_reads   = 0;
  int fills_taken      = 0;
  int fills_discarded  = 0;
  int kind_count [4]   = '{default: 0};
  int fastest_issue    = 1000000;

  // ---------------------------------------------------------------- requests
  function automatic void touch_word(input longint word);
    if (!words.exists(word)) begin
      words[word] = '{filled: 1'b0, first_fill: 0, data: '0, outstanding: 1'b0, requests: 0};
    end
  endfunction

  // request to sectors
  function automatic void accept_request(input bit [FAB_CMD_W-1:0] command, input longint moment);
    bit [LINE_W-1:0] line;
    sector_t         sector;
    int              serial;
    longint          key;

    line = command[FAB_LINE_LSB +: LINE_W];
    request_by_id[int'(command[FAB_ID_LSB +: ID_W])] = next_request;
    touch_word(line_word(line));
    words[line_word(line)].requests++;
    if (command[FAB_WRITE]) begin
      writes_accepted++;
    end else begin
      reads_accepted++;
    end

    for (int s = 0; s < 2; s++) begin
      sector.request     = next_request;
      sector.write       = command[FAB_WRITE];
      sector.subchannel  = 2 * line_pair(line) + s;
      sector.bank        = line_bank(line);
      sector.row         = line_row(line);
      sector.column      = line_column(line);
      sector.id          = int'(command[FAB_ID_LSB +: ID_W]);
      sector.tag         = int'(command[FAB_TAG_LSB +: TAG_W]);
      sector.word        = line_word(line);
      sector.line_column = line_column(line);
      sector.data        = '0;
      sector.data_in     = !command[FAB_WRITE];
      sector.accepted    = moment;
      sector.issued      = -1;
      serial             = 2 * next_request + s;
      sectors[serial]    = sector;
      key                = location_key(sector.subchannel, sector.bank, sector.row, sector.column);
      pending[key].push_back(serial);
      pending_count++;
      if (sector.write) begin
        beat_queue.push_back(serial);
      end
    end
    next_request++;
  endfunction

  // write beats in command order
  function automatic void accept_beat(input logic [BEAT_W-1:0] data);
    int serial;
    if (beat_queue.size() == 0) begin
      fail("write beat accepted with no write command waiting for it");
      return;
    end
    serial                  = beat_queue.pop_front();
    sectors[serial].data    = data;
    sectors[serial].data_in = 1'b1;
  endfunction

  // ----------------------------------------------------------- column commands
  // Only the oldest waiting request to a sector may issue.
  function automatic bit match_column(input int subchannel, input bit write, input int bank, input int row,
                                      input int column, input longint when, output int serial);
    longint key;
    string  name;
    name   = write ? "WR" : "RD";
    key    = location_key(subchannel, bank, row, column);
    serial = -1;
    if (!pending.exists(key) || pending[key].size() == 0) begin
      fail($sformatf("%s on sub-channel %0d bank %0d row %0d column %0d matches no accepted request",
                     name, subchannel, bank, row, column));
      return 1'b0;
    end
    serial = pending[key][0];
    if (sectors[serial].write != write) begin
      fail($sformatf("%s on sub-channel %0d bank %0d row %0d column %0d overtakes an older %s to the same sector",
                     name, subchannel, bank, row, column, write ? "read" : "write"));
      return 1'b0;
    end
    if (write && !sectors[serial].data_in) begin
      fail($sformatf("WR on sub-channel %0d issued before its write beat was accepted", subchannel));
    end
    void'(pending[key].pop_front());
    if (pending[key].size() == 0) begin
      pending.delete(key);
    end
    pending_count--;
    sectors_issued++;
    sectors[serial].issued = when;
    if (when - sectors[serial].accepted < longint'(fastest_issue)) begin
      fastest_issue = int'(when - sectors[serial].accepted);
    end
    return 1'b1;
  endfunction

  // A checked kind needs a fill no later than the lookup, which is taken to follow acceptance
  // within LOOKUP_SLACK cycles, and must then match the filled tag.
  function automatic void data_report(input int serial, input int id, input int kind);
    sector_t sector;
    word_t   word;
    int      expected;
    sector = sectors[serial];
    kind_count[kind]++;
    if (id != sector.id) begin
      fail($sformatf("read report on lane %0d gives ID %0h, the issued read has ID %0h", sector.subchannel, id, sector.id));
    end
    if (request_kind.exists(sector.request)) begin
      if (request_kind[sector.request] != kind) begin
        fail($sformatf("the two sectors of read ID %0h report kinds %0d and %0d", sector.id,
                       request_kind[sector.request], kind));
      end
    end else begin
      request_kind[sector.request] = kind;
    end
    if (kind == int'(KIND_UNCHECKED)) begin
      unchecked.push_back('{word: sector.word, accepted: sector.accepted, id: sector.id});
      return;
    end
    word = words[sector.word];
    if (!word.filled || word.first_fill > sector.accepted + LOOKUP_SLACK) begin
      fail($sformatf("read ID %0h reports a checked kind, but its metadata (%s) was not filled since reset or BIST",
                     sector.id, word_text(sector.word)));
      return;
    end
    expected = (sector.tag == int'(word.data[4 * (sector.line_column % 16) +: 4])) ? int'(KIND_TAG_OK) : int'(KIND_TAG_FAIL);
    if (kind != expected) begin
      fail($sformatf("read ID %0h reports kind %0d, its tag %0h against the filled tag %0h gives kind %0d", sector.id,
                     kind, sector.tag, word.data[4 * (sector.line_column % 16) +: 4], expected));
    end
  endfunction

  // ----------------------------------------------------------------- metadata
  function automatic void metadata_read(input int subchannel, input int bank, input int row, input int column,
                                        input int index);
    longint word;
    if (column < int'(META_COL_BASE) || (row % 2) != (subchannel % 2)) begin
      fail($sformatf("metadata read on sub-channel %0d bank %0d row %0d column %0d is not at a metadata location",
                     subchannel, bank, row, column));
      return;
    end
    word = word_key(subchannel / 2, bank, row, column - int'(META_COL_BASE));
    metadata_reads++;
    last_metadata_word = word;
    if (!words.exists(word) || words[word].requests == 0) begin
      fail($sformatf("metadata read of %s, which no request since reset has touched", word_text(word)));
      return;
    end
    if (words[word].outstanding) begin
      fail($sformatf("second metadata read of %s while the first is still pending", word_text(word)));
    end
    if (index >= MISS_ENTRIES) begin
      fail($sformatf("metadata read reports miss-table index %0d, beyond the %0d entries", index, MISS_ENTRIES));
    end else if (index_word.exists(index)) begin
      fail($sformatf("metadata read reports miss-table index %0d, which still waits for its fill", index));
    end
    words[word].outstanding = 1'b1;
    index_word[index]       = word;
  endfunction

  // metadata fills
  function automatic void fill(input int index, input logic [63:0] data, input longint moment);
    longint word;
    if (moment < discard_until || !index_word.exists(index)) begin
      fills_discarded++;
      return;
    end
    word = index_word[index];
    index_word.delete(index);
    fills_taken++;
    words[word].outstanding = 1'b0;
    if (!words[word].filled) begin
      words[word].filled     = 1'b1;
      words[word].first_fill = moment;
    end
    words[word].data = data;
    fill_times[word].push_back(moment);
    last_fill_index = index;
    last_fill_word  = word;
  endfunction

  // --------------------------------------------------------- resets and BIST
  // Everything not yet on a DFI port is lost at a core reset.
  function automatic void core_reset_end(input longint moment);
    pending.delete();
    pending_count = 0;
    beat_queue.delete();
    index_word.delete();
    words.delete();
    fill_times.delete();
    unchecked.delete();
    discard_until = moment + START_QUIET;
  endfunction

  function automatic void cache_cleared();
    foreach (words[word]) begin
      words[word].filled = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------- queries
  function automatic int outstanding();
    return pending_count + beat_queue.size() + index_word.size();
  endfunction

  function automatic longint request_issued(input int id);
    int request;
    if (!request_by_id.exists(id)) begin
      return -1;
    end
    request = request_by_id[id];
    if (sectors[2 * request].issued < 0 || sectors[2 * request + 1].issued < 0) begin
      return -1;
    end
    return (sectors[2 * request].issued > sectors[2 * request + 1].issued) ? sectors[2 * request].issued
                                                                          : sectors[2 * request + 1].issued;
  endfunction

  function automatic longint request_accepted(input int id);
    if (!request_by_id.exists(id)) begin
      return -1;
    end
    return sectors[2 * request_by_id[id]].accepted;
  endfunction

  function automatic void list_pending(input int limit);
    int      shown;
    int      serials [$];
    sector_t sector;
    shown = 0;
    foreach (pending[key]) begin
      serials = pending[key];
      foreach (serials[k]) begin
        sector = sectors[serials[k]];
        if (shown < limit) begin
          $display("  waiting: %s ID %0h sub-channel %0d bank %0d row %0d column %0d accepted %0d data in %0d",
                   sector.write ? "write" : "read", sector.id, sector.subchannel, sector.bank, sector.row,
                   sector.column, sector.accepted, sector.data_in);
        end
        shown++;
      end
    end
    foreach (index_word[index]) begin
      $display("  waiting: fill of miss-table index %0d for %s", index, word_text(index_word[index]));
    end
  endfunction

  // An unchecked read needs a metadata read of its word whose fill came after the read was accepted.
  function automatic void final_check();
    bit     justified;
    longint times [$];
    if (pending_count != 0 || beat_queue.size() != 0 || index_word.size() != 0) begin
      fail($sformatf("end of run with %0d sectors, %0d write beats and %0d fills outstanding", pending_count,
                     beat_queue.size(), index_word.size()));
      list_pending(8);
    end
    foreach (unchecked[k]) begin
      justified = 1'b0;
      if (fill_times.exists(unchecked[k].word)) begin
        times = fill_times[unchecked[k].word];
        foreach (times[f]) begin
          if (times[f] >= unchecked[k].accepted - 2) begin
            justified = 1'b1;
          end
        end
      end
      if (!justified) begin
        fail($sformatf("read ID %0h reported unchecked, but no metadata read of %s was filled after it was accepted",
                       unchecked[k].id, word_text(unchecked[k].word)));
      end
    end
  endfunction

  function automatic void summary();
    $display("model: %0d reads, %0d writes accepted, %0d sectors issued, %0d metadata reads, %0d fills taken, %0d discarded",
             reads_accepted, writes_accepted, sectors_issued, metadata_reads, fills_taken, fills_discarded);
    $display("model: kinds tag ok %0d, tag fail %0d, unchecked %0d", kind_count[0], kind_count[1], kind_count[2]);
  endfunction

endpackage
