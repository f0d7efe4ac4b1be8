-- ============================================================================
-- mcs_pair_loop.m : cycle model of one pair's nominate, grant and update loop
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  QUEUE_DEPTH  : 2;

-- ------------------------------------------------------ timing, in cycles
-- The values are small but keep the order of the real ones. Every value
-- above LOOKAHEAD makes the forwarding of the nominee matter.
const
  T_RCD        : 3;
  T_RP         : 3;
  T_RAS        : 4;
  T_RTW        : 3;
  T_WTR        : 4;
  T_RTP        : 2;
  T_WR         : 3;
  T_CCD        : 2;
  WAIT_MAX     : 4;

  -- A command picked in cycle k is nominated at edge k+1, so it reaches
  -- the DFI port at edge k+2 at the earliest.
  LOOKAHEAD    : 2;

  -- An aged entry needs at most five grants of its sub-channel: the
  -- nominee already registered, PRE, ACT, the metadata read and its data
  -- command. No two of them may lie more than IDLE_BOUND edges apart.
  STEP_BOUND   : 5;
  IDLE_BOUND   : 5;

-- --------------------------------------------------------- design rules
-- Each rule below is part of the specification. The counterexample runs
-- switch one of them off at a time and expect the checker to fail.
const
  PREDECESSOR_YOUNGER     : true;
  FORWARD_NOMINEE         : true;
  SKIP_AFTER_GRANT        : true;
  METADATA_WAITS_TIMERS   : true;
  ENQUEUE_SEES_NEXT_STATE : true;
  AGE_RULE                : true;

-- ---------------------------------------------------------------- types
-- The pair has two lines, one per row of the single bank of each
-- sub-channel. Row bit 0 names the sub-channel that holds the row's
-- metadata, so a line is named by that sub-channel, and the model is
-- symmetric in the two sub-channels.
type
  Sub       : scalarset(2);
  Entry     : 0..QUEUE_DEPTH-1;
  Wait      : 0..WAIT_MAX;
  Steps     : 0..STEP_BOUND;
  Idle      : 0..IDLE_BOUND;
  Kind      : 0..4;

  BankState : enum { IDLE, ACTIVATING, OPEN, PRECHARGING };
  Command   : enum { ACT, PRE, RD, WR, META_RD };

  Slot : record
    valid : boolean;
    line  : Sub;
    write : boolean;
    data  : boolean;
    meta  : boolean;
    pred  : Entry;
  end;

  -- bank state, sub-channel timers and row-hit bits as the pick sees them;
  -- each wait counts the edges until that command class is legal on the
  -- DFI port
  View : record
    state      : BankState;
    row        : Sub;
    wait_col   : Wait;
    wait_pre   : Wait;
    wait_act   : Wait;
    wait_read  : Wait;
    wait_write : Wait;
    hit        : array [Entry] of boolean;
  end;

  Nominee : record
    valid   : boolean;
    held    : boolean;
    entry   : Entry;
    command : Command;
  end;

  -- the DRAM as the DFI port drives it, counting edges since each command
  Dram : record
    open      : boolean;
    row       : Sub;
    since_act : Wait;
    since_pre : Wait;
    since_rd  : Wait;
    since_wr  : Wait;
    metadata  : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  slot       : array [Sub] of array [Entry] of Slot;
  age        : array [Sub] of array [Entry] of array [Entry] of boolean;
  bank       : array [Sub] of View;
  nominee    : array [Sub] of Nominee;
  grant      : array [Sub] of boolean;

  last_grant : Sub;
  efficiency : boolean;
  parity     : Sub;

  -- ageing of the oldest entry, on one sub-channel at a time
  aged       : array [Sub] of boolean;
  aged_steps : Steps;
  aged_idle  : Idle;

  dram       : array [Sub] of Dram;

-- ============================================================================
-- Table helpers
-- ============================================================================

-- The age matrix keeps only its upper triangle.
function older(s : Sub; i : Entry; j : Entry) : boolean;
begin
  if i < j then
    return age[s][i][j];
  else
    return !age[s][j][i];
  end;
end;

function oldest(s : Sub; e : Entry) : boolean;
begin
  return slot[s][e].valid
    & forall j : Entry do
        j = e | !slot[s][j].valid | older(s, e, j)
      end;
end;

function empty(s : Sub) : boolean;
begin
  return forall e : Entry do !slot[s][e].valid end;
end;

function ready(s : Sub; e : Entry) : boolean;
begin
  return slot[s][e].valid & (!slot[s][e].write | slot[s][e].data);
end;

-- A predecessor counts as issued when its entry is empty or holds a
-- request younger than the waiting one, so a reused entry never blocks.
function predecessor_done(s : Sub; e : Entry) : boolean;
var p : Entry;
begin
  if isundefined(slot[s][e].pred) then
    return true;
  end;
  p := slot[s][e].pred;
  return !slot[s][p].valid | (PREDECESSOR_YOUNGER & older(s, e, p));
end;

function data_command(s : Sub; e : Entry) : Command;
begin
  if slot[s][e].write then
    return WR;
  else
    return RD;
  end;
end;

function needed(s : Sub; v : View; e : Entry) : Command;
begin
  if v.hit[e] then
    if slot[s][e].meta then
      return META_RD;
    else
      return data_command(s, e);
    end;
  elsif v.state = IDLE | v.state = PRECHARGING then
    return ACT;
  else
    return PRE;
  end;
end;

function allowed(v : View; c : Command) : boolean;
var open : boolean;
begin
  open := v.state = ACTIVATING | v.state = OPEN;
  switch c
  case ACT:
    return v.state = IDLE | (v.state = PRECHARGING & v.wait_act <= LOOKAHEAD);
  case PRE:
    return open & v.wait_pre <= LOOKAHEAD;
  case RD, META_RD:
    return open & (v.state = OPEN | v.wait_col <= LOOKAHEAD)
         & v.wait_read <= LOOKAHEAD;
  case WR:
    return open & (v.state = OPEN | v.wait_col <= LOOKAHEAD)
         & v.wait_write <= LOOKAHEAD;
  end;
end;

function other(s : Sub) : Sub;
var result : Sub;
begin
  for t : Sub do
    if t != s then
      result := t;
    end;
  end;
  return result;
end;

function max(a : Wait; b : Wait) : Wait;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- ============================================================================
-- Bank and timer updates
-- ============================================================================

procedure tick(var v : View);
begin
  if v.state = ACTIVATING then
    v.wait_col := v.wait_col - 1;
    if v.wait_pre > 0 then
      v.wait_pre := v.wait_pre - 1;
    end;
    if v.wait_col = 0 then
      v.state := OPEN;
      undefine v.wait_col;
    end;
  elsif v.state = OPEN then
    if v.wait_pre > 0 then
      v.wait_pre := v.wait_pre - 1;
    end;
  elsif v.state = PRECHARGING then
    v.wait_act := v.wait_act - 1;
    if v.wait_act = 0 then
      v.state := IDLE;
      undefine v.wait_act;
    end;
  end;
  if v.wait_read > 0 then
    v.wait_read := v.wait_read - 1;
  end;
  if v.wait_write > 0 then
    v.wait_write := v.wait_write - 1;
  end;
end;

-- Effect of command c of entry e of sub-channel s, which was on the DFI
-- port `late` edges before the edge that the view stands for.
procedure apply(var v : View; s : Sub; c : Command; e : Entry; late : Wait);
begin
  switch c
  case ACT:
    v.state := ACTIVATING;
    v.row := slot[s][e].line;
    v.wait_col := T_RCD - late;
    v.wait_pre := T_RAS - late;
    undefine v.wait_act;
    for j : Entry do
      if slot[s][j].valid then
        v.hit[j] := slot[s][j].line = v.row;
      end;
    end;
  case PRE:
    v.state := PRECHARGING;
    undefine v.row;
    undefine v.wait_col;
    undefine v.wait_pre;
    v.wait_act := T_RP - late;
    for j : Entry do
      if slot[s][j].valid then
        v.hit[j] := false;
      end;
    end;
  case RD, META_RD:
    v.wait_pre := max(v.wait_pre, T_RTP - late);
    v.wait_write := max(v.wait_write, T_RTW - late);
  case WR:
    v.wait_pre := max(v.wait_pre, T_WR - late);
    v.wait_read := max(v.wait_read, T_WTR - late);
  end;
end;

procedure free_entry(s : Sub; e : Entry);
begin
  slot[s][e].valid := false;
  undefine slot[s][e].line;
  undefine slot[s][e].write;
  undefine slot[s][e].data;
  undefine slot[s][e].meta;
  undefine slot[s][e].pred;
  undefine bank[s].hit[e];
  for j : Entry do
    if j < e then
      undefine age[s][j][e];
    elsif j > e then
      undefine age[s][e][j];
    end;
  end;
end;

procedure clear_ageing(s : Sub);
begin
  aged[s] := false;
  aged_steps := 0;
  aged_idle := 0;
end;

-- ============================================================================
-- Pick
-- ============================================================================

-- The oldest eligible row hit, else the oldest eligible entry's row
-- command. An aged oldest entry is the only candidate.
procedure pick(s : Sub; v : View; masked : boolean; mask : Entry;
               var result : Nominee);
var found_hit : boolean;
var found_row : boolean;
var best_hit : Entry;
var best_row : Entry;
var c : Command;
begin
  found_hit := false;
  found_row := false;
  for e : Entry do
    if ready(s, e) & !(masked & e = mask) & predecessor_done(s, e)
       & !(AGE_RULE & aged[s] & !oldest(s, e)) then
      c := needed(s, v, e);
      if allowed(v, c) then
        if v.hit[e] then
          if !found_hit | older(s, e, best_hit) then
            found_hit := true;
            best_hit := e;
          end;
        else
          if !found_row | older(s, e, best_row) then
            found_row := true;
            best_row := e;
          end;
        end;
      end;
    end;
  end;

  result.held := false;
  if found_hit then
    result.valid := true;
    result.entry := best_hit;
    result.command := needed(s, v, best_hit);
  elsif found_row then
    result.valid := true;
    result.entry := best_row;
    result.command := needed(s, v, best_row);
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
  advance(d.since_act, T_RAS);
  advance(d.since_pre, T_RP);
  advance(d.since_rd, max(T_RTW, T_RTP));
  advance(d.since_wr, max(T_WTR, T_WR));
end;

procedure dram_command(var d : Dram; c : Command; row : Sub);
begin
  switch c
  case ACT:
    assert !d.open "ACT to an open bank";
    assert d.since_pre >= T_RP "ACT before tRP";
    d.open := true;
    d.row := row;
    d.since_act := 0;
    undefine d.since_pre;
  case PRE:
    assert d.open "PRE to a closed bank";
    assert !d.metadata "PRE between a metadata read and its data command";
    assert d.since_act >= T_RAS "PRE before tRAS";
    assert d.since_rd >= T_RTP "PRE before tRTP";
    assert d.since_wr >= T_WR "PRE before tWR";
    d.open := false;
    undefine d.row;
    undefine d.since_act;
    d.since_pre := 0;
  case RD, META_RD, WR:
    assert d.open & d.row = row "column command outside its row";
    assert d.since_act >= T_RCD "column command before tRCD";
    assert d.since_rd >= T_CCD & d.since_wr >= T_CCD
      "column command before tCCD";
    if c = WR then
      assert d.since_rd >= T_RTW "WR before tRTW";
      d.since_wr := 0;
    else
      assert d.since_wr >= T_WTR "RD before tWTR";
      d.since_rd := 0;
    end;
    d.metadata := c = META_RD;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset first : Sub do
  startstate "pair idle after reset"
  begin
    for s : Sub do
      for e : Entry do
        free_entry(s, e);
      end;
      bank[s].state := IDLE;
      undefine bank[s].row;
      undefine bank[s].wait_col;
      undefine bank[s].wait_pre;
      undefine bank[s].wait_act;
      bank[s].wait_read := 0;
      bank[s].wait_write := 0;
      nominee[s].valid := false;
      nominee[s].held := false;
      undefine nominee[s].entry;
      undefine nominee[s].command;
      grant[s] := false;
      clear_ageing(s);
      dram[s].open := false;
      undefine dram[s].row;
      undefine dram[s].since_act;
      dram[s].since_pre := T_RP;
      dram[s].since_rd := max(T_RTW, T_RTP);
      dram[s].since_wr := max(T_WTR, T_WR);
      dram[s].metadata := false;
    end;
    last_grant := first;
    undefine parity;
    efficiency := true;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Kind 0 brings no request. Kind 1 to 4 brings a request to line `line`,
-- a write for kinds 2 and 4, with the metadata flag for kinds 3 and 4 on
-- the sub-channel that owns the line's metadata.
ruleset kind : Kind; line : Sub do
  rule "clock edge"
    kind = 0
    | forall s : Sub do exists e : Entry do !slot[s][e].valid end end
  ==>
  var view : View;
  var next_nominee : array [Sub] of Nominee;
  var next_grant : array [Sub] of boolean;
  var asks : array [Sub] of boolean;
  var command : Command;
  var entry : Entry;
  var write : boolean;
  var found : boolean;
  var target : array [Sub] of Entry;
  var pred : array [Sub] of Entry;
  var before : array [Sub] of View;
  begin
    before := bank;
    write := kind = 2 | kind = 4;

    -- ------------------------------------------------ nominee and pick
    for s : Sub do
      view := bank[s];
      if grant[s] & FORWARD_NOMINEE then
        apply(view, s, nominee[s].command, nominee[s].entry, 0);
      end;

      if grant[s] & nominee[s].command = META_RD then
        -- the entry stays nominated for its data command
        next_nominee[s].held := true;
        next_nominee[s].entry := nominee[s].entry;
        next_nominee[s].command := data_command(s, nominee[s].entry);
        next_nominee[s].valid :=
          !METADATA_WAITS_TIMERS | allowed(view, next_nominee[s].command);
      elsif grant[s] then
        pick(s, view, true, nominee[s].entry, next_nominee[s]);
      elsif !nominee[s].valid & !nominee[s].held then
        pick(s, view, false, 0, next_nominee[s]);
      elsif nominee[s].held & !nominee[s].valid then
        next_nominee[s] := nominee[s];
        next_nominee[s].valid := allowed(view, nominee[s].command);
      else
        next_nominee[s] := nominee[s];
      end;
    end;

    -- ------------------------------------------------------- allocator
    for s : Sub do
      asks[s] := nominee[s].valid & !(SKIP_AFTER_GRANT & grant[s])
               & (efficiency | parity = s);
    end;
    for s : Sub do
      if forall t : Sub do asks[t] end then
        next_grant[s] := s != last_grant;
      else
        next_grant[s] := asks[s];
      end;
    end;

    -- ------------------------------------------------ arriving requests
    if kind > 0 then
      for s : Sub do
        found := false;
        for e : Entry do
          if !found & !slot[s][e].valid then
            found := true;
            target[s] := e;
          end;
        end;

        -- youngest same-sector entry
        undefine pred[s];
        for e : Entry do
          if slot[s][e].valid & slot[s][e].line = line then
            if isundefined(pred[s]) then
              pred[s] := e;
            elsif older(s, pred[s], e) then
              pred[s] := e;
            end;
          end;
        end;
      end;
    end;

    -- ---------------------------------------------- DFI port and checks
    for s : Sub do
      dram_edge(dram[s]);
      assert !(next_grant[s] & grant[s])
        "sub-channel granted on two edges in a row";
      if next_grant[s] then
        command := nominee[s].command;
        entry := nominee[s].entry;
        if command = RD | command = WR then
          assert forall j : Entry do
                   !(j != entry & slot[s][j].valid
                     & slot[s][j].line = slot[s][entry].line
                     & older(s, j, entry))
                 end
            "same-sector requests issued out of arrival order";
        end;
        dram_command(dram[s], command, slot[s][entry].line);
      end;
    end;

    -- ------------------------------------------- bank and table update
    for s : Sub do
      tick(bank[s]);
      if grant[s] then
        command := nominee[s].command;
        entry := nominee[s].entry;
        apply(bank[s], s, command, entry, 1);
        if command = META_RD then
          slot[s][entry].meta := false;
        elsif command = RD | command = WR then
          if aged[s] & oldest(s, entry) then
            clear_ageing(s);
          end;
          free_entry(s, entry);
        end;
      end;
    end;

    if kind > 0 then
      for s : Sub do
        slot[s][target[s]].valid := true;
        slot[s][target[s]].line := line;
        slot[s][target[s]].write := write;
        slot[s][target[s]].data := !write;
        slot[s][target[s]].meta := kind >= 3 & s = line;
        if isundefined(pred[s]) then
          undefine slot[s][target[s]].pred;
        else
          slot[s][target[s]].pred := pred[s];
        end;
        if ENQUEUE_SEES_NEXT_STATE then
          bank[s].hit[target[s]] :=
            (bank[s].state = ACTIVATING | bank[s].state = OPEN)
            & bank[s].row = line;
        else
          bank[s].hit[target[s]] :=
            (before[s].state = ACTIVATING | before[s].state = OPEN)
            & before[s].row = line;
        end;
        for j : Entry do
          if j != target[s] & slot[s][j].valid then
            if j < target[s] then
              age[s][j][target[s]] := true;
            else
              age[s][target[s]][j] := false;
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------ ageing and bound
    for s : Sub do
      if aged[s] then
        if next_grant[s] then
          assert aged_steps < STEP_BOUND "aged entry overtaken";
          aged_steps := aged_steps + 1;
          aged_idle := 0;
        else
          aged_idle := aged_idle + 1;
          assert aged_idle < IDLE_BOUND "aged entry waits without a grant";
        end;
      end;
    end;


    -- ------------------------------------------------------ registers
    nominee := next_nominee;
    grant := next_grant;
    for s : Sub do
      if next_grant[s] then
        last_grant := s;
      end;
    end;

    -- the slot parity matters in standard mode alone
    if !efficiency then
      parity := other(parity);
    end;
  end;
end;

-- ============================================================================
-- Events between edges
-- ============================================================================

-- A write beat or an expired age counter that appears between two edges is
-- seen by the next cycle, as if it had been registered at the last edge.
-- Beats take the writes of a sub-channel in arrival order.
ruleset s : Sub do
  rule "write beat stored"
    exists e : Entry do
      slot[s][e].valid & slot[s][e].write & !slot[s][e].data
    end
  ==>
  var found : boolean;
  var target : Entry;
  begin
    found := false;
    for e : Entry do
      if slot[s][e].valid & slot[s][e].write & !slot[s][e].data then
        if !found | older(s, e, target) then
          found := true;
          target := e;
        end;
      end;
    end;
    slot[s][target].data := true;
  end;

  -- Ageing may mark the oldest entry at any time, which covers every value
  -- of AGE. One sub-channel of the pair is aged at a time.
  rule "oldest entry ages"
    (forall t : Sub do !aged[t] end)
    & exists e : Entry do oldest(s, e) & ready(s, e) end
  ==>
  begin
    aged[s] := true;
  end;
end;

-- The command-bus mode is written only while the pair is empty. Standard
-- mode may start on the slot of either sub-channel.
ruleset first : Sub do
  rule "mode changed while frozen"
    forall s : Sub do
      empty(s) & !nominee[s].valid & !nominee[s].held & !grant[s]
    end
  ==>
  begin
    efficiency := !efficiency;
    if efficiency then
      undefine parity;
    else
      parity := first;
    end;
  end;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "row-hit bit differs from the bank"
  forall s : Sub do forall e : Entry do
    slot[s][e].valid
      -> bank[s].hit[e] = ((bank[s].state = ACTIVATING | bank[s].state = OPEN)
                           & bank[s].row = slot[s][e].line)
  end end;

invariant "nominee without its entry"
  forall s : Sub do
    (nominee[s].valid | nominee[s].held) -> slot[s][nominee[s].entry].valid
  end;
