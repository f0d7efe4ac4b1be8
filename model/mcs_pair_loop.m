-- ============================================================================
-- mcs_pair_loop.m : cycle model of one pair's nominate, grant and update loop
-- ============================================================================

-- ---------------------------------------------------------------- sizes
-- At three entries the model drops the metadata flag and the late write
-- beats and ages one entry at a time, to stay within the time limit.
const
  QUEUE_DEPTH  : 2;
  FULL_KINDS   : QUEUE_DEPTH = 2;

-- ------------------------------------------------------ timing, in cycles
-- The values are small but keep the order of the real ones. Every value
-- above LOOKAHEAD makes the forwarding of the nominee matter.
const
  T_RCD        : 3;
  T_RP         : 3;
  T_RAS        : 6;
  T_RRD        : 3;
  T_RTW        : 3;
  T_WTR        : 4;
  T_RTP        : 2;
  T_WR         : 3;
  T_CCD        : 2;
  WAIT_MAX     : 6;

  -- A command picked in cycle k is nominated at edge k+1, so it reaches
  -- the DFI port at edge k+2 at the earliest.
  LOOKAHEAD    : 2;

  -- The pick of cycle k reads the held-back set formed in cycle k-4, as
  -- the guard, entry and candidate registers of the core delay it.
  HOLD_LAG     : 4;

  -- From the guard mark, once its data is in, the sub-channel grants at
  -- most STEP_BOUND commands up to and including the guarded entry's data
  -- command, and no two of them lie more than IDLE_BOUND edges apart.
  STEP_BOUND   : 11;
  IDLE_BOUND   : 5;

-- --------------------------------------------------------- design rules
-- Each rule below is part of the specification. The counterexample runs
-- switch them off one at a time and expect the checker to fail. Holding
-- back other ACTs only shortens the wait, so HOLD_ACTIVATE has no such run.
const
  PREDECESSOR_YOUNGER     : true;
  FORWARD_NOMINEE         : true;
  SKIP_AFTER_GRANT        : true;
  METADATA_WAITS_TIMERS   : true;
  ENQUEUE_SEES_NEXT_STATE : true;
  HOLD_BACK               : true;
  HOLD_DIRECTION          : true;
  HOLD_PRECHARGE          : true;
  HOLD_BANK_COLUMNS       : true;
  HOLD_ACTIVATE           : true;
  GUARD_ROW_FIRST         : true;
  RAS_COVERS_LAG          : true;

-- ---------------------------------------------------------------- types
-- A line is one sector in its own row. Entry, bank and row numbers are
-- symmetric. Declaring the bank and row sets ahead of the entry set cuts
-- the states left by Rumur's symmetry reduction by about a fifth.
type
  Bank      : scalarset(2);
  Row       : scalarset(2);
  Entry     : scalarset(QUEUE_DEPTH);
  Wait      : 0..WAIT_MAX;
  Steps     : 0..STEP_BOUND;
  Idle      : 0..IDLE_BOUND;
  Kind      : 1..4;
  Lag       : 0..HOLD_LAG-1;

  BankState : enum { IDLE, ACTIVATING, OPEN, PRECHARGING };
  Command   : enum { ACT, PRE, RD, WR, META_RD };
  HoldClass : enum { HOLD_COLUMN, HOLD_PRE, HOLD_ACT };

  Slot : record
    valid : boolean;
    bank  : Bank;
    row   : Row;
    write : boolean;
    data  : boolean;
    meta  : boolean;
    pred  : Entry;
    aged  : boolean;
  end;

  -- bank state and timers as the pick sees them; each wait counts the
  -- edges until that command is legal on the DFI port
  BankView : record
    state    : BankState;
    row      : Row;
    wait_col : Wait;
    wait_pre : Wait;
    wait_act : Wait;
  end;

  View : record
    bank       : array [Bank] of BankView;
    wait_read  : Wait;
    wait_write : Wait;
    wait_rrd   : Wait;
    hit        : array [Entry] of boolean;
  end;

  Request : record
    valid : boolean;
    entry : Entry;
    bank  : Bank;
    row   : Row;
    write : boolean;
    meta  : boolean;
  end;

  Nominee : record
    valid   : boolean;
    held    : boolean;
    entry   : Entry;
    command : Command;
  end;

  -- other entries' commands held back for the guarded entry
  Hold : record
    active : boolean;
    class  : HoldClass;
    write  : boolean;
    bank   : Bank;
  end;

  -- the DRAM as the DFI port drives it, counting edges since each command
  DramBank : record
    open      : boolean;
    row       : Row;
    since_act : Wait;
    since_pre : Wait;
    since_rd  : Wait;
    since_wr  : Wait;
  end;

  Dram : record
    bank      : array [Bank] of DramBank;
    since_rd  : Wait;
    since_wr  : Wait;
    since_act : Wait;
    metadata  : boolean;
    meta_bank : Bank;
    meta_row  : Row;
  end;

-- ---------------------------------------------------------------- state
var
  slot          : array [Entry] of Slot;
  age           : array [Entry] of array [Entry] of boolean;
  view          : View;
  nominee       : Nominee;
  grant         : boolean;

  -- the other sub-channel of the pair, reduced to its last grant
  partner_grant : boolean;

  -- age search and guarded entry
  aged_any      : boolean;
  age_search    : boolean;
  search_pick   : boolean;
  search_found  : boolean;
  search_entry  : Entry;
  guarded       : boolean;
  guard         : Entry;
  guard_linger  : boolean;
  hold_line     : array [Lag] of Hold;

  guard_steps   : Steps;
  guard_idle    : Idle;

  dram          : Dram;

-- ============================================================================
-- Table helpers
-- ============================================================================

-- age[i][j] is set while entry i is older than entry j. The model keeps
-- both halves of the matrix, so that entry numbers stay symmetric.
function older(i : Entry; j : Entry) : boolean;
begin
  return age[i][j];
end;

function ready(e : Entry) : boolean;
begin
  return slot[e].valid & (!slot[e].write | slot[e].data);
end;

-- A predecessor counts as issued when its entry is empty or holds a
-- request younger than the waiting one, so a reused entry never blocks.
function predecessor_done(e : Entry) : boolean;
var p : Entry;
begin
  if isundefined(slot[e].pred) then
    return true;
  end;
  p := slot[e].pred;
  return !slot[p].valid | (PREDECESSOR_YOUNGER & older(e, p));
end;

-- The granted nominee is the data command of the entry's predecessor.
function issued_before(var current : Nominee; e : Entry) : boolean;
begin
  return FORWARD_NOMINEE & (current.command = RD | current.command = WR)
       & !isundefined(slot[e].pred) & slot[e].pred = current.entry;
end;

function data_command(e : Entry) : Command;
begin
  if slot[e].write then
    return WR;
  else
    return RD;
  end;
end;

function is_column(c : Command) : boolean;
begin
  return c = RD | c = WR | c = META_RD;
end;

function is_open(s : BankState) : boolean;
begin
  return s = ACTIVATING | s = OPEN;
end;

function needed(v : View; e : Entry) : Command;
begin
  if v.hit[e] then
    if slot[e].meta then
      return META_RD;
    else
      return data_command(e);
    end;
  elsif is_open(v.bank[slot[e].bank].state) then
    return PRE;
  else
    return ACT;
  end;
end;

function allowed(v : View; b : Bank; c : Command) : boolean;
var w : BankView;
begin
  w := v.bank[b];
  switch c
  case ACT:
    return (w.state = IDLE | (w.state = PRECHARGING & w.wait_act <= LOOKAHEAD))
         & v.wait_rrd <= LOOKAHEAD;
  case PRE:
    return is_open(w.state) & w.wait_pre <= LOOKAHEAD;
  case RD, META_RD:
    return is_open(w.state) & (w.state = OPEN | w.wait_col <= LOOKAHEAD)
         & v.wait_read <= LOOKAHEAD;
  case WR:
    return is_open(w.state) & (w.state = OPEN | w.wait_col <= LOOKAHEAD)
         & v.wait_write <= LOOKAHEAD;
  end;
end;

-- the entry's data command sits in the nominee register
function nominee_data(e : Entry) : boolean;
begin
  return (nominee.held
          | (nominee.valid & (nominee.command = RD | nominee.command = WR)))
       & nominee.entry = e;
end;

function max(a : Wait; b : Wait) : Wait;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- tRAS must outlast the lag of the held-back set. One cycle less lets a
-- PRE of the guarded entry's bank through before the set has caught up
-- with its ACT.
function t_ras() : Wait;
begin
  if RAS_COVERS_LAG then
    return T_RAS;
  else
    return T_RAS - 1;
  end;
end;

-- ============================================================================
-- Bank and timer updates
-- ============================================================================

procedure count_down(var x : Wait);
begin
  if x > 0 then
    x := x - 1;
  end;
end;

procedure tick(var v : View);
begin
  for b : Bank do
    if v.bank[b].state = ACTIVATING then
      v.bank[b].wait_col := v.bank[b].wait_col - 1;
      count_down(v.bank[b].wait_pre);
      if v.bank[b].wait_col = 0 then
        v.bank[b].state := OPEN;
        undefine v.bank[b].wait_col;
      end;
    elsif v.bank[b].state = OPEN then
      count_down(v.bank[b].wait_pre);
    elsif v.bank[b].state = PRECHARGING then
      v.bank[b].wait_act := v.bank[b].wait_act - 1;
      if v.bank[b].wait_act = 0 then
        v.bank[b].state := IDLE;
        undefine v.bank[b].wait_act;
      end;
    end;
  end;
  count_down(v.wait_read);
  count_down(v.wait_write);
  count_down(v.wait_rrd);
end;

-- Effect of command c of entry e, which was on the DFI port `late` edges
-- before the edge that the view stands for.
procedure apply(var v : View; c : Command; e : Entry; late : Wait);
var b : Bank;
begin
  b := slot[e].bank;
  switch c
  case ACT:
    v.bank[b].state := ACTIVATING;
    v.bank[b].row := slot[e].row;
    v.bank[b].wait_col := T_RCD - late;
    v.bank[b].wait_pre := t_ras() - late;
    undefine v.bank[b].wait_act;
    v.wait_rrd := T_RRD - late;
    for j : Entry do
      if slot[j].valid & slot[j].bank = b then
        v.hit[j] := slot[j].row = v.bank[b].row;
      end;
    end;
  case PRE:
    v.bank[b].state := PRECHARGING;
    undefine v.bank[b].row;
    undefine v.bank[b].wait_col;
    undefine v.bank[b].wait_pre;
    v.bank[b].wait_act := T_RP - late;
    for j : Entry do
      if slot[j].valid & slot[j].bank = b then
        v.hit[j] := false;
      end;
    end;
  case RD, META_RD:
    v.bank[b].wait_pre := max(v.bank[b].wait_pre, T_RTP - late);
    v.wait_read := max(v.wait_read, T_CCD - late);
    v.wait_write := max(v.wait_write, max(T_RTW, T_CCD) - late);
  case WR:
    v.bank[b].wait_pre := max(v.bank[b].wait_pre, T_WR - late);
    v.wait_read := max(v.wait_read, max(T_WTR, T_CCD) - late);
    v.wait_write := max(v.wait_write, T_CCD - late);
  end;
end;

procedure free_entry(e : Entry);
begin
  slot[e].valid := false;
  undefine slot[e].bank;
  undefine slot[e].row;
  undefine slot[e].write;
  undefine slot[e].data;
  undefine slot[e].meta;
  undefine slot[e].pred;
  slot[e].aged := false;
  undefine view.hit[e];
  for j : Entry do
    undefine age[j][e];
    undefine age[e][j];
  end;
end;

procedure clear_guard();
begin
  guarded := false;
  undefine guard;
  guard_steps := 0;
  guard_idle := 0;
end;

-- ============================================================================
-- Age rule
-- ============================================================================

-- The next command of the guarded entry names the commands of the other
-- entries that would delay it. Nothing is held while its write data is
-- still missing.
function hold_of(v : View) : Hold;
var h : Hold;
var c : Command;
begin
  if guarded & ready(guard) then
    h.active := true;
    h.bank := slot[guard].bank;
    c := needed(v, guard);
    if c = ACT then
      h.class := HOLD_ACT;
      undefine h.write;
    elsif c = PRE then
      h.class := HOLD_PRE;
      undefine h.write;
    else
      h.class := HOLD_COLUMN;
      h.write := c = WR;
    end;
  else
    h.active := false;
    undefine h.class;
    undefine h.write;
    undefine h.bank;
  end;
  return h;
end;

function held_back(h : Hold; e : Entry; c : Command) : boolean;
begin
  if !HOLD_BACK | !h.active | (guarded & e = guard) then
    return false;
  end;
  switch h.class
  case HOLD_COLUMN:
    return (HOLD_DIRECTION & is_column(c) & (c = WR) != h.write)
         | (HOLD_PRECHARGE & !is_column(c) & slot[e].bank = h.bank);
  case HOLD_PRE:
    return HOLD_BANK_COLUMNS & is_column(c) & slot[e].bank = h.bank;
  case HOLD_ACT:
    return HOLD_ACTIVATE & c = ACT;
  end;
end;

-- ============================================================================
-- Pick
-- ============================================================================

-- The oldest eligible row hit, else the oldest eligible entry's row
-- command. An eligible row command of the guarded entry goes ahead of
-- every row hit.
procedure pick(v : View; masked : boolean; var current : Nominee; h : Hold;
               var result : Nominee);
var found_hit : boolean;
var found_row : boolean;
var guard_row : boolean;
var best_hit : Entry;
var best_row : Entry;
var c : Command;
begin
  found_hit := false;
  found_row := false;
  guard_row := false;
  for e : Entry do
    if ready(e) & !(masked & e = current.entry)
       & (predecessor_done(e) | (masked & issued_before(current, e))) then
      c := needed(v, e);
      if allowed(v, slot[e].bank, c) & !held_back(h, e, c) then
        if is_column(c) then
          if !found_hit | older(e, best_hit) then
            found_hit := true;
            best_hit := e;
          end;
        else
          if !found_row | older(e, best_row) then
            found_row := true;
            best_row := e;
          end;
          if GUARD_ROW_FIRST & guarded & e = guard then
            guard_row := true;
          end;
        end;
      end;
    end;
  end;

  result.held := false;
  if found_hit & !guard_row then
    result.valid := true;
    result.entry := best_hit;
    result.command := needed(v, best_hit);
  elsif found_row then
    result.valid := true;
    result.entry := best_row;
    result.command := needed(v, best_row);
  else
    result.valid := false;
    undefine result.entry;
    undefine result.command;
  end;
end;

-- ============================================================================
-- DRAM checker
-- ============================================================================

procedure advance(var x : Wait; cap : Wait);
begin
  if !isundefined(x) & x < cap then
    x := x + 1;
  end;
end;

-- Each count stops at the longest rule that reads it.
procedure dram_edge(var d : Dram);
begin
  for b : Bank do
    advance(d.bank[b].since_act, T_RAS);
    advance(d.bank[b].since_pre, T_RP);
    advance(d.bank[b].since_rd, T_RTP);
    advance(d.bank[b].since_wr, T_WR);
  end;
  advance(d.since_rd, max(T_RTW, T_CCD));
  advance(d.since_wr, max(T_WTR, T_CCD));
  advance(d.since_act, T_RRD);
end;

procedure dram_command(var d : Dram; c : Command; b : Bank; r : Row);
begin
  if d.metadata then
    assert (c = RD | c = WR) & b = d.meta_bank & r = d.meta_row
      "other command between a metadata read and its data command";
  end;
  switch c
  case ACT:
    assert !d.bank[b].open "ACT to an open bank";
    assert d.bank[b].since_pre >= T_RP "ACT before tRP";
    assert d.since_act >= T_RRD "ACT before tRRD";
    d.bank[b].open := true;
    d.bank[b].row := r;
    d.bank[b].since_act := 0;
    undefine d.bank[b].since_pre;
    d.since_act := 0;
  case PRE:
    assert d.bank[b].open "PRE to a closed bank";
    assert d.bank[b].since_act >= t_ras() "PRE before tRAS";
    assert d.bank[b].since_rd >= T_RTP "PRE before tRTP";
    assert d.bank[b].since_wr >= T_WR "PRE before tWR";
    d.bank[b].open := false;
    undefine d.bank[b].row;
    undefine d.bank[b].since_act;
    d.bank[b].since_pre := 0;
  case RD, META_RD, WR:
    assert d.bank[b].open & d.bank[b].row = r "column command outside its row";
    assert d.bank[b].since_act >= T_RCD "column command before tRCD";
    assert d.since_rd >= T_CCD & d.since_wr >= T_CCD
      "column command before tCCD";
    if c = WR then
      assert d.since_rd >= T_RTW "WR before tRTW";
      d.since_wr := 0;
      d.bank[b].since_wr := 0;
    else
      assert d.since_wr >= T_WTR "RD before tWTR";
      d.since_rd := 0;
      d.bank[b].since_rd := 0;
    end;
  end;
  d.metadata := c = META_RD;
  if c = META_RD then
    d.meta_bank := b;
    d.meta_row := r;
  else
    undefine d.meta_bank;
    undefine d.meta_row;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- One call is one clock edge. The other sub-channel asks for the slot of
-- this edge when `partner_asks` is set, and wins it unless it was granted
-- at the last edge.
procedure clock_edge(var request : Request; partner_asks : boolean);
var pick_view : View;
var before : View;
var hold_now : Hold;
var next_nominee : Nominee;
var next_grant : boolean;
var next_partner_grant : boolean;
var guard_any : boolean;
var next_aged_any : boolean;
var next_age_search : boolean;
var next_search_found : boolean;
var next_search_entry : Entry;
var released : boolean;
var command : Command;
var entry : Entry;
var pred : Entry;
var b : Bank;
begin
  before := view;
  guard_any := guarded | guard_linger;

  -- ------------------------------------------------ nominee and pick
  pick_view := view;
  if grant & FORWARD_NOMINEE then
    apply(pick_view, nominee.command, nominee.entry, 0);
  end;

  -- The mark falls one edge after the data command, and the last set
  -- stays for that cycle.
  if guard_linger then
    hold_now := hold_line[0];
  else
    hold_now := hold_of(pick_view);
  end;

  if grant & nominee.command = META_RD then
    -- the entry stays nominated for its data command
    next_nominee.held := true;
    next_nominee.entry := nominee.entry;
    next_nominee.command := data_command(nominee.entry);
    next_nominee.valid :=
      !METADATA_WAITS_TIMERS
      | allowed(pick_view, slot[nominee.entry].bank, next_nominee.command);
  elsif nominee.held & !nominee.valid then
    next_nominee := nominee;
    next_nominee.valid :=
      allowed(pick_view, slot[nominee.entry].bank, nominee.command);
  elsif search_pick & (grant | !nominee.valid) then
    -- the search takes the pick of this cycle
    next_nominee.valid := false;
    next_nominee.held := false;
    undefine next_nominee.entry;
    undefine next_nominee.command;
  elsif grant then
    pick(pick_view, true, nominee, hold_line[HOLD_LAG-1], next_nominee);
  elsif !nominee.valid then
    pick(pick_view, false, nominee, hold_line[HOLD_LAG-1], next_nominee);
  else
    next_nominee := nominee;
  end;

  -- ---------------------------------------------------------- search
  -- The oldest aged entry is found in the cycle before the search pick,
  -- skipping a data command that sits in the nominee register.
  next_aged_any := exists e : Entry do
                     slot[e].aged & !nominee_data(e)
                   end;
  next_search_found := false;
  if age_search then
    for e : Entry do
      if slot[e].aged & !nominee_data(e) then
        if !next_search_found | older(e, next_search_entry) then
          next_search_found := true;
          next_search_entry := e;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------- allocator
  next_partner_grant := partner_asks & !partner_grant;
  next_grant := nominee.valid & !(SKIP_AFTER_GRANT & grant)
                & !next_partner_grant;

  -- youngest same-sector entry
  if request.valid then
    undefine pred;
    for e : Entry do
      if slot[e].valid & slot[e].bank = request.bank
         & slot[e].row = request.row then
        if isundefined(pred) then
          pred := e;
        elsif older(pred, e) then
          pred := e;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------- DFI port and checks
  dram_edge(dram);
  assert !(next_grant & grant) "sub-channel granted on two edges in a row";
  if next_grant then
    command := nominee.command;
    entry := nominee.entry;
    if command = RD | command = WR then
      assert forall j : Entry do
               !(j != entry & slot[j].valid & slot[j].bank = slot[entry].bank
                 & slot[j].row = slot[entry].row & older(j, entry))
             end
        "same-sector requests issued out of arrival order";
    end;
    dram_command(dram, command, slot[entry].bank, slot[entry].row);
  end;

  -- ------------------------------------------------- progress bound
  if guarded & ready(guard) then
    if next_grant then
      assert guard_steps < STEP_BOUND "guarded entry overtaken";
      guard_steps := guard_steps + 1;
      guard_idle := 0;
    else
      guard_idle := guard_idle + 1;
      assert guard_idle < IDLE_BOUND "guarded entry waits without a grant";
    end;
  end;

  -- ------------------------------------------- bank and table update
  released := false;
  tick(view);
  if grant then
    command := nominee.command;
    entry := nominee.entry;
    apply(view, command, entry, 1);
    if command = META_RD then
      slot[entry].meta := false;
    elsif command = RD | command = WR then
      if guarded & guard = entry then
        clear_guard();
        released := true;
      end;
      free_entry(entry);
    end;
  end;

  if search_pick & search_found then
    guarded := true;
    guard := search_entry;
    guard_steps := 0;
    guard_idle := 0;
  end;

  if request.valid then
    entry := request.entry;
    b := request.bank;
    slot[entry].valid := true;
    slot[entry].bank := b;
    slot[entry].row := request.row;
    slot[entry].write := request.write;
    slot[entry].data := !(request.write & FULL_KINDS);
    slot[entry].meta := request.meta;
    slot[entry].aged := false;
    if isundefined(pred) then
      undefine slot[entry].pred;
    else
      slot[entry].pred := pred;
    end;
    if ENQUEUE_SEES_NEXT_STATE then
      view.hit[entry] := is_open(view.bank[b].state)
                         & view.bank[b].row = request.row;
    else
      view.hit[entry] := is_open(before.bank[b].state)
                         & before.bank[b].row = request.row;
    end;
    for j : Entry do
      if j != entry & slot[j].valid then
        age[j][entry] := true;
        age[entry][j] := false;
      end;
    end;
  end;

  -- ------------------------------------------------------ registers
  for k : Lag do
    if k = HOLD_LAG - 1 then
      hold_line[0] := hold_now;
    else
      hold_line[HOLD_LAG-1-k] := hold_line[HOLD_LAG-2-k];
    end;
  end;

  next_age_search := aged_any & !guard_any & !age_search & !search_pick;
  search_pick := age_search;
  age_search := next_age_search;
  aged_any := next_aged_any;
  search_found := next_search_found;
  if next_search_found then
    search_entry := next_search_entry;
  else
    undefine search_entry;
  end;
  guard_linger := released;

  nominee := next_nominee;
  grant := next_grant;
  partner_grant := next_partner_grant;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "sub-channel idle after reset"
begin
  for e : Entry do
    free_entry(e);
  end;
  for b : Bank do
    view.bank[b].state := IDLE;
    undefine view.bank[b].row;
    undefine view.bank[b].wait_col;
    undefine view.bank[b].wait_pre;
    undefine view.bank[b].wait_act;
    dram.bank[b].open := false;
    undefine dram.bank[b].row;
    undefine dram.bank[b].since_act;
    dram.bank[b].since_pre := T_RP;
    dram.bank[b].since_rd := T_RTP;
    dram.bank[b].since_wr := T_WR;
  end;
  view.wait_read := 0;
  view.wait_write := 0;
  view.wait_rrd := 0;
  nominee.valid := false;
  nominee.held := false;
  undefine nominee.entry;
  undefine nominee.command;
  grant := false;
  partner_grant := false;

  aged_any := false;
  age_search := false;
  search_pick := false;
  search_found := false;
  undefine search_entry;
  guard_linger := false;
  clear_guard();
  for k : Lag do
    hold_line[k].active := false;
  end;

  dram.since_rd := max(T_RTW, T_CCD);
  dram.since_wr := max(T_WTR, T_CCD);
  dram.since_act := T_RRD;
  dram.metadata := false;
end;

-- ============================================================================
-- Clock edges
-- ============================================================================

-- Kinds 1 and 3 are reads, 2 and 4 writes, and kinds 3 and 4 carry the
-- metadata flag. A request may take any free entry.
ruleset partner_asks : boolean do
  rule "clock edge"
  var request : Request;
  begin
    request.valid := false;
    clock_edge(request, partner_asks);
  end;

  ruleset kind : Kind; bank : Bank; row : Row; entry : Entry do
    rule "clock edge with a request"
      !slot[entry].valid & (FULL_KINDS | kind <= 2)
    ==>
    var request : Request;
    begin
      request.valid := true;
      request.entry := entry;
      request.bank := bank;
      request.row := row;
      request.write := kind = 2 | kind = 4;
      request.meta := kind >= 3;
      clock_edge(request, partner_asks);
    end;
  end;
end;

-- ============================================================================
-- Events between edges
-- ============================================================================

-- A write beat or the ageing of an entry that appears between two edges is
-- seen by the next cycle, as if it had been registered at the last edge.
-- Beats take the writes in arrival order.
rule "write beat stored"
  exists e : Entry do slot[e].valid & slot[e].write & !slot[e].data end
==>
var found : boolean;
var target : Entry;
begin
  found := false;
  for e : Entry do
    if slot[e].valid & slot[e].write & !slot[e].data then
      if !found | older(e, target) then
        found := true;
        target := e;
      end;
    end;
  end;
  slot[target].data := true;
end;

-- Entries age in arrival order at any time, which covers every value of
-- AGE, and stay aged until their data command is granted.
rule "oldest waiting entry ages"
  (exists e : Entry do slot[e].valid & !slot[e].aged end)
  & (FULL_KINDS | !(guarded | exists e : Entry do slot[e].aged end))
==>
var found : boolean;
var target : Entry;
begin
  found := false;
  for e : Entry do
    if slot[e].valid & !slot[e].aged then
      if !found | older(e, target) then
        found := true;
        target := e;
      end;
    end;
  end;
  slot[target].aged := true;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "row-hit bit differs from the bank"
  forall e : Entry do
    slot[e].valid
      -> view.hit[e] = (is_open(view.bank[slot[e].bank].state)
                        & view.bank[slot[e].bank].row = slot[e].row)
  end;

invariant "nominee without its entry"
  (nominee.valid | nominee.held) -> slot[nominee.entry].valid;

invariant "guarded entry not aged"
  guarded -> slot[guard].valid & slot[guard].aged;
