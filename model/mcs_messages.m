-- ============================================================================
-- mcs_messages.m : message model of requests, metadata, freeze and reset
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  REQUESTS      : 2;
  LINES         : 2;
  QUEUE_DEPTH   : 2;
  MISS_ENTRIES  : 2;
  OWNER         : 0;

-- --------------------------------------------------------- design rules
-- Each rule below is part of the specification. The counterexample runs
-- switch one of them off at a time and expect the checker to fail.
const
  STALE_RING_ERROR     : true;
  FILL_DISCARD         : true;
  START_BIT            : true;
  BEATS_BEFORE_FREEZE  : true;
  HANDSHAKE_IDLE_PHY   : true;
  BIST_CLEARS_CACHE    : true;
  BIST_MODE_GUARD      : true;
  METADATA_LOCK        : true;
  PREDECESSOR_YOUNGER  : true;

-- ---------------------------------------------------------------- types
-- Both lines lie in one row of one bank and in different column groups, so
-- their metadata words differ but both are read on sub-channel OWNER. Both
-- words map to one set of the metadata cache.
type
  RequestId    : scalarset(REQUESTS);
  Line         : 0..LINES-1;
  Sub          : 0..1;
  Entry        : 0..QUEUE_DEPTH-1;
  MissId       : 0..MISS_ENTRIES-1;
  FrequencySet : 0..1;

  SectorPhase  : enum { WAITING, METADATA_READ, ISSUED };
  Lookup       : enum { CHECKED, UNCHECKED, FETCH };

  Sequence     : enum { IN_RESET, WAIT_START, INIT_HANDSHAKE, INIT_PRECHARGE,
                        RELEASED, SWITCH_DRAIN, SWITCH_PRECHARGE,
                        SWITCH_HANDSHAKE, TEST_DRAIN, TEST_FROZEN };
  PhyState     : enum { PHY_READY, PHY_SWITCHING, PHY_DONE };

  Operation    : enum { WRITE_TIMING, SET_START, FSP_SWITCH, SET_TEST_FREEZE,
                        CLEAR_TEST_FREEZE, SET_BIST_MODE, CLEAR_BIST_MODE,
                        BIST_START };
  Acknowledge  : enum { ACK_NONE, ACK_OK, ACK_ERROR };
  Program      : enum { PROGRAM_TIMING, PROGRAM_START, PROGRAM_RUN };

  Request : record
    live   : boolean;
    write  : boolean;
    line   : Line;
    data   : boolean;
    lookup : Lookup;
    miss   : MissId;
    sector : array [Sub] of SectorPhase;
    entry  : array [Sub] of Entry;
    pred   : array [Sub] of Entry;
  end;

  MissEntry : record
    valid : boolean;
    word  : Line;
  end;

  Fill : record
    valid : boolean;
    word  : Line;
  end;

  CacheSet : record
    valid     : boolean;
    tag       : Line;
    source    : Line;
    scrambled : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  -- fabric, front end and queues
  request       : array [RequestId] of Request;
  older         : array [RequestId] of array [RequestId] of boolean;
  miss          : array [MissId] of MissEntry;
  fill          : array [MissId] of Fill;
  stale_fill    : array [MissId] of Fill;
  cache         : CacheSet;

  -- banks as the queues see them and as the DRAM holds them
  bank_open     : array [Sub] of boolean;
  dram_open     : array [Sub] of boolean;
  window_broken : array [Sub] of boolean;
  refresh_on    : boolean;                           -- released since reset

  -- sequencer and registers
  sequence      : Sequence;
  start         : boolean;
  window_done   : boolean;
  test_freeze   : boolean;
  bist_mode     : boolean;
  bist_busy     : boolean;
  active_set    : FrequencySet;
  timing_set    : array [FrequencySet] of boolean;   -- written since reset

  -- DFI frequency handshake
  init_start    : boolean;
  frequency     : FrequencySet;
  phy           : PhyState;
  phy_set       : FrequencySet;                      -- set the PHY runs at

  -- register ring handshake and the software behind it
  ring_request  : boolean;
  ring_op       : Operation;
  ring_ack      : Acknowledge;
  program       : Program;

  inputs_on     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function live(r : RequestId) : boolean;
begin
  return request[r].live;
end;

function in_queue(r : RequestId; s : Sub) : boolean;
begin
  return request[r].live & request[r].sector[s] != ISSUED;
end;

function drained() : boolean;
begin
  return forall r : RequestId do !live(r) end;
end;

function traffic() : boolean;
begin
  return sequence = RELEASED | sequence = SWITCH_DRAIN | sequence = TEST_DRAIN;
end;

function entry_used(s : Sub; e : Entry) : boolean;
begin
  return exists r : RequestId do in_queue(r, s) & request[r].entry[s] = e end;
end;

function miss_empty() : boolean;
begin
  return forall i : MissId do !miss[i].valid end;
end;

-- A predecessor counts as issued when its entry is empty or now holds a
-- request younger than the waiting one, so a reused entry never blocks.
function predecessor_done(r : RequestId; s : Sub) : boolean;
var e : Entry;
begin
  if isundefined(request[r].pred[s]) then
    return true;
  end;
  e := request[r].pred[s];
  return forall q : RequestId do
    !(q != r & in_queue(q, s) & request[q].entry[s] = e)
    | (PREDECESSOR_YOUNGER & older[r][q])
  end;
end;

procedure clear_request(r : RequestId);
begin
  request[r].live := false;
  undefine request[r].write;
  undefine request[r].line;
  undefine request[r].data;
  undefine request[r].lookup;
  undefine request[r].miss;
  for s : Sub do
    undefine request[r].sector[s];
    undefine request[r].entry[s];
    undefine request[r].pred[s];
  end;
  for q : RequestId do
    undefine older[r][q];
    undefine older[q][r];
  end;
end;

procedure clear_cache();
begin
  cache.valid := false;
  undefine cache.tag;
  undefine cache.source;
  undefine cache.scrambled;
end;

function metadata_waiting(s : Sub) : boolean;
begin
  return exists q : RequestId do
    in_queue(q, s) & request[q].sector[s] = METADATA_READ
  end;
end;

procedure close_bank(s : Sub);
begin
  bank_open[s] := false;
  dram_open[s] := false;
  if metadata_waiting(s) then
    window_broken[s] := true;
  end;
end;

-- release point
procedure release();
begin
  refresh_on := true;
  if test_freeze then
    sequence := TEST_FROZEN;
  else
    sequence := RELEASED;
  end;
end;

-- ---------------------------------------------------------- core reset
-- Everything in the core domain returns to reset. The ring side, the PHY,
-- the DRAM and metadata reads already on a port are left as they are.
procedure core_reset();
begin
  for r : RequestId do
    clear_request(r);
  end;
  for s : Sub do
    bank_open[s] := false;
    window_broken[s] := false;
  end;
  for i : MissId do
    miss[i].valid := false;
    undefine miss[i].word;
    if fill[i].valid then
      assert !stale_fill[i].valid "two stale fills for one entry";
      stale_fill[i] := fill[i];
      fill[i].valid := false;
      undefine fill[i].word;
    end;
  end;
  clear_cache();
  refresh_on := false;
  start := false;
  window_done := false;
  test_freeze := false;
  bist_mode := false;
  bist_busy := false;
  active_set := 0;
  for f : FrequencySet do
    timing_set[f] := false;
  end;
  init_start := false;
  if phy = PHY_DONE then
    phy := PHY_READY;
  end;
  frequency := 0;
  ring_ack := ACK_NONE;
  program := PROGRAM_TIMING;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after power-on reset"
begin
  for r : RequestId do
    clear_request(r);
  end;
  for i : MissId do
    fill[i].valid := false;
    undefine fill[i].word;
    stale_fill[i].valid := false;
    undefine stale_fill[i].word;
  end;
  for s : Sub do
    dram_open[s] := false;
  end;
  phy := PHY_READY;
  phy_set := 0;
  ring_request := false;
  undefine ring_op;
  inputs_on := true;
  core_reset();
  sequence := WAIT_START;
end;

-- ============================================================================
-- Fabric and front end
-- ============================================================================

-- A request is looked up and split into its two sectors in the step that
-- accepts it, so the front-end pipeline holds nothing at a freeze.
ruleset r : RequestId; write : boolean; line : Line do
  rule "fabric request accepted"
    inputs_on & sequence = RELEASED & !live(r)
  ==>
  var pending : boolean;
  var free : boolean;
  var found : boolean;
  begin
    request[r].write := write;
    request[r].line := line;
    if write then
      request[r].data := false;
    end;
    for q : RequestId do
      if q != r & live(q) then
        older[q][r] := true;
        older[r][q] := false;
      end;
    end;

    -- metadata lookup
    pending := exists i : MissId do miss[i].valid & miss[i].word = line end;
    if cache.valid & cache.tag = line then
      assert !cache.scrambled & cache.source = line
        "lookup hit on metadata of another line";
      request[r].lookup := CHECKED;
    elsif pending then
      request[r].lookup := UNCHECKED;
    else
      free := false;
      for i : MissId do
        if !free & !miss[i].valid then
          free := true;
          miss[i].valid := true;
          miss[i].word := line;
          request[r].miss := i;
        end;
      end;
      assert free "miss table overflow";
      request[r].lookup := FETCH;
    end;

    -- sectors to the queues of the pair
    for s : Sub do
      found := false;
      for e : Entry do
        if !found & !entry_used(s, e) then
          found := true;
          request[r].entry[s] := e;
        end;
      end;
      assert found "sector sent to a full queue";

      -- youngest same-sector request still queued
      for q : RequestId do
        if q != r & in_queue(q, s) & request[q].line = line
           & (forall p : RequestId do
                !(p != q & p != r & in_queue(p, s)
                  & request[p].line = line & older[q][p])
              end) then
          request[r].pred[s] := request[q].entry[s];
        end;
      end;

      request[r].sector[s] := WAITING;
    end;
    request[r].live := true;
  end;
end;

-- Beats follow the write commands in acceptance order. Both beats of a
-- write are taken in one step.
ruleset r : RequestId do
  rule "fabric write beats accepted"
    live(r) & request[r].write & !request[r].data
    & (forall q : RequestId do
         !(q != r & live(q) & request[q].write & !request[q].data
           & older[q][r])
       end)
    & (sequence = RELEASED
       | (BEATS_BEFORE_FREEZE
          & (sequence = SWITCH_DRAIN | sequence = TEST_DRAIN)))
  ==>
  begin
    request[r].data := true;
  end;
end;

-- ----------------------------------------------------------------- fills
procedure take_fill(i : MissId; word : Line);
begin
  if FILL_DISCARD & !window_done then
    -- discarded in the window after a reset
  elsif miss[i].valid then
    assert miss[i].word = word
      "fill completes a miss-table entry of another line";
    cache.valid := true;
    cache.tag := miss[i].word;
    cache.source := word;
    cache.scrambled := false;
    miss[i].valid := false;
    undefine miss[i].word;
  elsif FILL_DISCARD then
    -- Without the window a fill to an idle entry is dropped, so that the
    -- counterexample run shows a stale fill landing in a reused entry.
    error "fill for a miss-table entry that is not waiting";
  end;
end;

ruleset i : MissId do
  rule "metadata fill arrives"
    fill[i].valid
  ==>
  begin
    take_fill(i, fill[i].word);
    fill[i].valid := false;
    undefine fill[i].word;
  end;

  rule "fill of a read issued before the reset arrives"
    stale_fill[i].valid
  ==>
  begin
    take_fill(i, stale_fill[i].word);
    stale_fill[i].valid := false;
    undefine stale_fill[i].word;
  end;
end;

-- ============================================================================
-- Queue schedulers
-- ============================================================================

-- One rule issues the next command of a sector: its metadata read when it
-- carries the fetch, else its data command. Row commands go with it.
ruleset r : RequestId; s : Sub do
  rule "sector issues"
    traffic() & in_queue(r, s)
    & (!request[r].write | request[r].data)
    & predecessor_done(r, s)
    & !(METADATA_LOCK & metadata_waiting(s)
        & request[r].sector[s] != METADATA_READ)
  ==>
  var line : Line;
  begin
    line := request[r].line;

    -- row command
    if !bank_open[s] then
      assert !dram_open[s] "ACT to a bank with an open row";
      bank_open[s] := true;
      dram_open[s] := true;
    end;

    if request[r].lookup = FETCH & s = OWNER
       & request[r].sector[s] = WAITING then
      -- metadata read
      assert !fill[request[r].miss].valid "second fill in flight for one entry";
      fill[request[r].miss].valid := true;
      fill[request[r].miss].word := line;
      request[r].sector[s] := METADATA_READ;
      window_broken[s] := false;
    else
      -- data command
      if request[r].sector[s] = METADATA_READ then
        assert !window_broken[s]
          "data command outside the row window of its metadata read";
        window_broken[s] := false;
      end;
      assert forall q : RequestId do
               !(q != r & in_queue(q, s) & request[q].line = line
                 & older[q][r])
             end
        "same-sector requests issued out of acceptance order";
      request[r].sector[s] := ISSUED;
      undefine request[r].entry[s];
      undefine request[r].pred[s];
      if request[r].sector[0] = ISSUED & request[r].sector[1] = ISSUED then
        clear_request(r);
      end;
    end;
  end;
end;

-- ------------------------------------------------------------- refresh
-- Refresh is taken on the sub-channel that owns the metadata, the only one
-- on which it can meet a metadata read.
rule "refresh issued"
  inputs_on & refresh_on & !init_start & phy != PHY_SWITCHING
  & !(METADATA_LOCK & metadata_waiting(OWNER))
==>
begin
  close_bank(OWNER);
end;

-- ============================================================================
-- Sequencer
-- ============================================================================

rule "core reset"
  inputs_on
==>
begin
  core_reset();
  sequence := IN_RESET;
end;

rule "core reset released"
  sequence = IN_RESET
==>
begin
  sequence := WAIT_START;
  if STALE_RING_ERROR & ring_request then
    ring_ack := ACK_ERROR;
  end;
end;

-- The fabric, software, refresh and resets stop for good. Whatever the
-- block holds must then drain to a state that waits for software alone,
-- or the checker reports the state as a deadlock.
rule "inputs stop"
  inputs_on
==>
begin
  inputs_on := false;
end;

rule "quiet"
  !inputs_on & drained() & miss_empty() & !ring_request
  & ring_ack = ACK_NONE & !bist_busy
  & (sequence = RELEASED | sequence = TEST_FROZEN
     | (sequence = WAIT_START & !start))
  & forall i : MissId do !fill[i].valid & !stale_fill[i].valid end
==>
begin
end;

-- Every fill of a read issued before the reset arrives within 512 cycles,
-- so the 1,024-cycle window ends only after the last of them.
rule "discard window ends"
  sequence != IN_RESET & !window_done
  & forall i : MissId do !stale_fill[i].valid end
==>
begin
  window_done := true;
end;

rule "initialisation handshake starts"
  sequence = WAIT_START
  & (start | !START_BIT)
  & (window_done | !FILL_DISCARD)
  & (phy != PHY_SWITCHING | !HANDSHAKE_IDLE_PHY)
==>
begin
  frequency := 0;
  init_start := true;
  sequence := INIT_HANDSHAKE;
end;

rule "switch handshake starts"
  sequence = SWITCH_PRECHARGE & !init_start
  & (phy != PHY_SWITCHING | !HANDSHAKE_IDLE_PHY)
==>
begin
  frequency := 1 - active_set;
  init_start := true;
  sequence := SWITCH_HANDSHAKE;
end;

rule "handshake completes"
  init_start & phy = PHY_DONE
==>
begin
  init_start := false;
  phy := PHY_READY;
  if sequence = INIT_HANDSHAKE then
    sequence := INIT_PRECHARGE;
  elsif sequence = SWITCH_HANDSHAKE then
    active_set := 1 - active_set;
    release();
  else
    error "dfi_init_complete outside a handshake";
  end;
end;

rule "precharge all after reset"
  sequence = INIT_PRECHARGE
==>
begin
  for s : Sub do
    close_bank(s);
  end;
  release();
end;

rule "switch drained"
  sequence = SWITCH_DRAIN & drained()
==>
begin
  for s : Sub do
    close_bank(s);
  end;
  sequence := SWITCH_PRECHARGE;
end;

rule "test freeze drained"
  sequence = TEST_DRAIN & drained()
==>
begin
  release();
end;

rule "BIST run ends"
  bist_busy
==>
begin
  bist_busy := false;
  if BIST_CLEARS_CACHE then
    clear_cache();
  end;
end;

-- ------------------------------------------------------------------- PHY
-- dfi_init_complete is low in PHY_SWITCHING alone. The PHY sees
-- dfi_init_start fall on the edge at which the block lowers it.
rule "PHY takes the handshake"
  init_start & phy = PHY_READY
==>
begin
  phy := PHY_SWITCHING;
  phy_set := frequency;
end;

rule "PHY raises dfi_init_complete"
  phy = PHY_SWITCHING
==>
begin
  if init_start then
    phy := PHY_DONE;
  else
    phy := PHY_READY;
  end;
end;

-- ============================================================================
-- Register ring and software
-- ============================================================================

procedure execute(op : Operation);
begin
  switch op
  case WRITE_TIMING:
    if start then
      timing_set[1 - active_set] := true;
    else
      for f : FrequencySet do
        timing_set[f] := true;
      end;
    end;
  case SET_START:
    start := true;
  case FSP_SWITCH:
    if sequence = RELEASED & !bist_busy then
      sequence := SWITCH_DRAIN;
    end;
  case SET_TEST_FREEZE:
    test_freeze := true;
    if sequence = RELEASED then
      sequence := TEST_DRAIN;
    end;
  case CLEAR_TEST_FREEZE:
    if !bist_mode & !bist_busy then
      test_freeze := false;
      if sequence = TEST_FROZEN then
        sequence := RELEASED;
      end;
    end;
  case SET_BIST_MODE:
    if (sequence = TEST_FROZEN & !bist_busy) | !BIST_MODE_GUARD then
      bist_mode := true;
    end;
  case CLEAR_BIST_MODE:
    if !bist_busy then
      bist_mode := false;
    end;
  case BIST_START:
    if sequence = TEST_FROZEN & bist_mode & miss_empty() & !bist_busy then
      bist_busy := true;
      if cache.valid then
        cache.scrambled := true;
      end;
    end;
  end;
end;

-- ------------------------------------------------- start after reset
-- The start program keeps the ring handshake in its phases, because its
-- accesses can be cut by a core reset.
rule "software raises a timing write"
  inputs_on & !ring_request & ring_ack = ACK_NONE
  & program = PROGRAM_TIMING
==>
begin
  ring_request := true;
  ring_op := WRITE_TIMING;
end;

rule "software raises CTRL.START"
  inputs_on & !ring_request & ring_ack = ACK_NONE
  & program = PROGRAM_START
==>
begin
  ring_request := true;
  ring_op := SET_START;
end;

rule "core executes the access"
  ring_request & ring_ack = ACK_NONE & sequence != IN_RESET
==>
begin
  execute(ring_op);
  ring_ack := ACK_OK;
end;

rule "ring side takes the response"
  ring_request & ring_ack != ACK_NONE
==>
begin
  if ring_ack = ACK_OK then
    if program = PROGRAM_TIMING & ring_op = WRITE_TIMING then
      program := PROGRAM_START;
    elsif program = PROGRAM_START & ring_op = SET_START then
      program := PROGRAM_RUN;
    end;
  end;
  ring_request := false;
  undefine ring_op;
  ring_ack := ACK_NONE;
end;

-- A ring reset alone drops the access in progress. The software sees no
-- response and raises the access again, and the core side returns to idle
-- once it sees the request low.
rule "ring reset"
  inputs_on & ring_request
==>
begin
  ring_request := false;
  undefine ring_op;
end;

rule "core lowers the acknowledge"
  !ring_request & ring_ack != ACK_NONE
==>
begin
  ring_ack := ACK_NONE;
end;

-- --------------------------------------------------- run-time accesses
-- Once started, software may write any control bit or command at any time.
-- These accesses are taken in one step.
ruleset op : Operation do
  rule "software access at run time"
    inputs_on & program = PROGRAM_RUN & !ring_request & ring_ack = ACK_NONE
    & sequence != IN_RESET
    & op != WRITE_TIMING & op != SET_START
  ==>
  begin
    execute(op);
  end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "released with timings that software has not written"
  refresh_on -> (start | !START_BIT) & timing_set[active_set];

invariant "released at a frequency set other than the PHY's"
  (sequence = RELEASED | sequence = TEST_FROZEN) -> phy_set = active_set;

invariant "queue bank state differs from the DRAM"
  refresh_on -> forall s : Sub do bank_open[s] = dram_open[s] end;

invariant "requests in the block outside traffic"
  !drained() -> traffic();

invariant "BIST mode outside a drained test freeze"
  bist_mode -> sequence = TEST_FROZEN & drained();

invariant "BIST busy with a miss pending or outside a test freeze"
  bist_busy -> sequence = TEST_FROZEN & bist_mode & miss_empty();

invariant "cache holds metadata of another line"
  cache.valid & !bist_busy -> !cache.scrambled & cache.source = cache.tag;

invariant "two miss-table entries serve one line"
  forall i : MissId do forall j : MissId do
    (i != j & miss[i].valid & miss[j].valid) -> miss[i].word != miss[j].word
  end end;

invariant "fill in flight without its miss-table entry"
  forall i : MissId do
    fill[i].valid
      -> miss[i].valid & miss[i].word = fill[i].word
  end;
