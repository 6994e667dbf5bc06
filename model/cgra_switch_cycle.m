-- ============================================================================
-- cgra_switch_cycle.m : cycle model of switch buffer, grant and merge
-- ============================================================================

const
  -- Size
  BUFFER_DEPTH : 2;
  QUEUE_DEPTH  : 2;
  MAX_WORDS    : 1;
  EPOCHS       : 5;
  RELOAD_EPOCH : 1;
  RELOAD_RUN   : 3;

  -- Rule switches
  -- An end token is held while another source of its output is an epoch
  -- behind, as a data flit is. A sender counts every flit it sent until the
  -- registered tile report includes it, because in between no report holds
  -- the flit. RELOAD rewrites the PE in epoch 1 and ends the run after
  -- RELOAD_RUN epochs. End tokens of the reload epoch wait at an output that
  -- the reloaded PE still holds for its queued results. Each switch set the
  -- other way checks the rule as first written, and every BREAK switch removes
  -- one rule to show that the model catches it.
  RELOAD          : false;
  END_TOKEN_WAITS : true;
  LANE_HOLDS_SENT : true;
  HELD_END_WAIT   : true;
  BREAK_CREDIT    : false;
  BREAK_STALE     : false;

  -- Crossbar ports of the model
  IN_SOUTH : 2;
  IN_WEST  : 3;
  IN_PE    : 4;
  OUT_EAST : 0;
  OUT_PORT : 1;
  NONE     : 5;

  -- Upstream choices
  SEND_NONE : 0;
  SEND_DATA : 1;
  SEND_END  : 2;

type
  InputIdx   : 0..4;
  SenderIdx  : 0..1;
  Choice     : 0..2;
  OutputIdx  : 0..1;
  EpochCount : 0..EPOCHS;
  AfterWrite : RELOAD_EPOCH..RELOAD_RUN-1;
  TagValue   : 0..3;
  FlitKind   : enum { DATA, END_TOKEN };

  Flit : record
    kind  : FlitKind;
    epoch : EpochCount;
  end;

  Fifo : record
    count : 0..BUFFER_DEPTH;
    slot  : array [0..BUFFER_DEPTH-1] of Flit;
  end;

  Sender : record
    epoch : EpochCount;
    words : 0..MAX_WORDS;
    valid   : boolean;
    flit    : Flit;
    credits : 0..BUFFER_DEPTH;
  end;

  Port : record
    valid   : boolean;
    flit    : Flit;
    credits : 0..BUFFER_DEPTH;
  end;

  Pe : record
    epoch        : EpochCount;
    pending      : boolean;
    count        : 0..QUEUE_DEPTH;
    queue        : array [0..QUEUE_DEPTH-1] of EpochCount;
    stage_valid  : boolean;
    stage        : EpochCount;
    result_valid : boolean;
    result       : Flit;
    result_east  : boolean;
    committed    : boolean;
    held_route   : boolean;
  end;

  SwitchState : record
    -- Senders and input buffers, west then south
    up          : array [SenderIdx] of Sender;
    shadow      : array [SenderIdx] of Port;
    input       : array [SenderIdx] of Fifo;
    credit      : array [SenderIdx] of boolean;

    -- Crossbar tables
    source      : array [InputIdx] of EpochCount;
    source_prev : array [InputIdx] of EpochCount;
    taken       : array [InputIdx] of array [OutputIdx] of boolean;
    pointer     : array [OutputIdx] of InputIdx;

    -- East output and its receiver
    east        : Port;
    east_epoch  : EpochCount;
    down        : Fifo;
    down_credit : boolean;
    down_epoch  : EpochCount;
    received    : 0..3 * MAX_WORDS;

    pe          : Pe;
    end_wait    : array [TagValue] of boolean;
    report      : array [TagValue] of boolean;
    sent        : array [SenderIdx] of array [EpochCount] of 0..MAX_WORDS;
    dropped     : array [AfterWrite] of 0..MAX_WORDS;
  end;

var
  now : SwitchState;

-- ============================================================================
-- Tables and heads
-- ============================================================================

-- The west and south input buffers are fed by senders that stand for two
-- ingress lanes, each with its output register and credit counter. The west
-- input multicasts to the east output and the PE on output 4, the south input
-- goes east, and the PE routes its results and end token east, so the east
-- output merges three sources. Its register feeds a receiver buffer that
-- drains at will. The north and east inputs are tied. Every rule is one
-- core_clk cycle, and every value read in a cycle is the value at its start.
-- Epochs are held as true counts and the hardware sees them modulo 4.
-- In the reload run the PE is rewritten in epoch 1 with a PASS slot on the
-- west input and no route, so it leaves the source set of the east output.
function Tag(e : EpochCount) : TagValue;
begin
  return e % 4;
end;

-- Source sets: through masks and the PE's route union. The verifier copies
-- every argument, so InMask and RouteOf take a flag or the PE and not the
-- whole state.
function InMask(i : InputIdx; o : OutputIdx; committed : boolean) : boolean;
begin
  switch i
  case IN_WEST:  return true;
  case IN_SOUTH: return o = OUT_EAST;
  case IN_PE:    return o = OUT_EAST & !(RELOAD & committed);
  else           return false;
  endswitch;
end;

function SenderOf(i : InputIdx) : SenderIdx;
begin
  if i = IN_WEST then
    return 0;
  endif;
  return 1;
end;

function HasHead(s : SwitchState; i : InputIdx) : boolean;
begin
  switch i
  case IN_WEST, IN_SOUTH: return s.input[SenderOf(i)].count > 0;
  case IN_PE:             return s.pe.result_valid;
  else                    return false;
  endswitch;
end;

function Head(s : SwitchState; i : InputIdx) : Flit;
begin
  if i = IN_PE then
    return s.pe.result;
  endif;
  return s.input[SenderOf(i)].slot[0];
end;

function HeadKind(s : SwitchState; i : InputIdx) : FlitKind;
var x : Flit;
begin
  x := Head(s, i);
  return x.kind;
end;

-- A PE result goes by the route it was made with, an end token by the union
function RouteOf(p : Pe; i : InputIdx; o : OutputIdx) : boolean;
begin
  if RELOAD & i = IN_PE & p.result_valid & p.result.kind = DATA then
    return o = OUT_EAST & p.result_east;
  endif;
  return InMask(i, o, p.committed);
end;

function SourceOf(s : SwitchState; j : InputIdx) : EpochCount;
begin
  if BREAK_STALE then
    return s.source_prev[j];
  endif;
  return s.source[j];
end;

function SourceBehind(s : SwitchState; o : OutputIdx; tag : TagValue) : boolean;
begin
  return exists j : InputIdx do
    InMask(j, o, s.pe.committed) & Tag(SourceOf(s, j)) = (tag + 3) % 4
  endexists;
end;

function LastEnd(s : SwitchState; i : InputIdx; o : OutputIdx; tag : TagValue) : boolean;
begin
  return forall j : InputIdx do
    j = i
    | !InMask(j, o, s.pe.committed)
    | Tag(SourceOf(s, j)) != tag
    | (s.taken[j][o] & HasHead(s, j) & HeadKind(s, j) = END_TOKEN)
  endforall;
end;

-- Request of input i at output o in the cycle that starts in state s.
function Requests(s : SwitchState; i : InputIdx; o : OutputIdx) : boolean;
var x : Flit;
begin
  if !HasHead(s, i) | !RouteOf(s.pe, i, o) | s.taken[i][o] then
    return false;
  endif;
  x := Head(s, i);
  if (x.kind = DATA | END_TOKEN_WAITS) & SourceBehind(s, o, Tag(x.epoch)) then
    return false;
  endif;
  if RELOAD & HELD_END_WAIT & x.kind = END_TOKEN & o = OUT_EAST & s.end_wait[Tag(x.epoch)] then
    return false;
  endif;
  if x.kind = END_TOKEN & !LastEnd(s, i, o, Tag(x.epoch)) then
    return true;
  endif;
  if o = OUT_EAST then
    return s.east.credits > 0;
  endif;
  if x.kind = DATA then
    return s.pe.count < QUEUE_DEPTH;
  endif;
  return !s.pe.pending;
end;

-- Round robin from the input after the one granted last.
function Grant(s : SwitchState; o : OutputIdx) : 0..NONE;
var i : InputIdx;
begin
  for k : 1..5 do
    i := (s.pointer[o] + k) % 5;
    if Requests(s, i, o) then
      return i;
    endif;
  endfor;
  return NONE;
end;

-- ============================================================================
-- Live tags
-- ============================================================================

function FifoLive(f : Fifo; tag : TagValue) : boolean;
begin
  return exists k : 0..BUFFER_DEPTH-1 do
    k < f.count & Tag(f.slot[k].epoch) = tag
  endexists;
end;

function TileLive(s : SwitchState; tag : TagValue) : boolean;
begin
  return (exists u : SenderIdx do FifoLive(s.input[u], tag) endexists)
    | (s.east.valid & Tag(s.east.flit.epoch) = tag)
    | FifoLive(s.down, tag)
    | (exists k : 0..QUEUE_DEPTH-1 do k < s.pe.count & Tag(s.pe.queue[k]) = tag endexists)
    | (s.pe.stage_valid & Tag(s.pe.stage) = tag)
    | (s.pe.result_valid & Tag(s.pe.result.epoch) = tag)
    | (s.pe.pending & Tag(s.pe.epoch) = tag);
end;

-- The senders stand for two ingress lanes split from one stream. A lane that
-- is behind the other still holds an end token of every epoch in between.
function LaneLive(s : SwitchState; tag : TagValue) : boolean;
begin
  return exists u : SenderIdx do
    (s.up[u].valid & Tag(s.up[u].flit.epoch) = tag)
    | exists e : EpochCount do
        e >= s.up[u].epoch & e < s.up[1-u].epoch & Tag(e) = tag
      endexists
  endexists;
end;

function Live(s : SwitchState; tag : TagValue) : boolean;
begin
  return TileLive(s, tag) | LaneLive(s, tag);
end;

-- Live set seen by a sender: the lanes at once, the tile one cycle late.
function SeenLive(s : SwitchState; tag : TagValue) : boolean;
begin
  return s.report[tag]
    | LaneLive(s, tag)
    | exists u : SenderIdx do
        s.shadow[u].valid & Tag(s.shadow[u].flit.epoch) = tag
      endexists;
end;

function LiveCount(s : SwitchState) : 0..4;
var n : 0..4;
begin
  n := 0;
  for tag : TagValue do
    if Live(s, tag) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure Empty(var f : Fifo);
begin
  f.count := 0;
  undefine f.slot;
end;

startstate "reset"
begin
  for u : SenderIdx do
    now.up[u].epoch := 0;
    now.up[u].words := 0;
    now.up[u].valid := false;
    undefine now.up[u].flit;
    now.up[u].credits := BUFFER_DEPTH;
    now.shadow[u].valid := false;
    undefine now.shadow[u].flit;
    undefine now.shadow[u].credits;
    Empty(now.input[u]);
    now.credit[u] := false;
  endfor;

  for i : InputIdx do
    now.source[i] := 0;
    for o : OutputIdx do
      now.taken[i][o] := false;
    endfor;
  endfor;
  if BREAK_STALE then
    now.source_prev := now.source;
  else
    undefine now.source_prev;
  endif;
  for o : OutputIdx do
    now.pointer[o] := IN_PE;
  endfor;

  now.east.valid := false;
  undefine now.east.flit;
  now.east.credits := BUFFER_DEPTH;
  now.east_epoch := 0;
  Empty(now.down);
  now.down_credit := false;
  now.down_epoch := 0;
  now.received := 0;

  for tag : TagValue do
    now.report[tag] := false;
  endfor;

  now.pe.epoch := 0;
  now.pe.pending := false;
  now.pe.count := 0;
  undefine now.pe.queue;
  now.pe.stage_valid := false;
  undefine now.pe.stage;
  now.pe.result_valid := false;
  undefine now.pe.result;
  undefine now.pe.result_east;
  now.pe.committed := false;
  now.pe.held_route := false;
  for tag : TagValue do
    now.end_wait[tag] := false;
  endfor;

  for u : SenderIdx do
    for e : EpochCount do
      now.sent[u][e] := 0;
    endfor;
  endfor;
  for e : AfterWrite do
    now.dropped[e] := 0;
  endfor;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

procedure Push(var f : Fifo; x : Flit);
begin
  assert f.count < BUFFER_DEPTH "flit into a full buffer";
  f.slot[f.count] := x;
  f.count := f.count + 1;
end;

procedure Pop(var f : Fifo);
begin
  for k : 0..BUFFER_DEPTH-2 do
    if k + 1 < f.count then
      f.slot[k] := f.slot[k+1];
    else
      undefine f.slot[k];
    endif;
  endfor;
  undefine f.slot[BUFFER_DEPTH-1];
  f.count := f.count - 1;
end;

-- The reload run stops after RELOAD_RUN epochs
function Epochs() : EpochCount;
begin
  if RELOAD then
    return RELOAD_RUN;
  endif;
  return EPOCHS;
end;

-- The lanes send the end token of the reload epoch only after the release.
-- The release is taken to come with the commit, several cycles earlier than
-- in the array, so that the end-token wait is checked at its tightest.
function MaySend(s : SwitchState; u : SenderIdx; choice : Choice) : boolean;
begin
  return choice = SEND_NONE
    | (s.up[u].credits > 0
       & s.up[u].epoch < Epochs()
       & !SeenLive(s, (Tag(s.up[u].epoch) + 2) % 4)
       & (choice = SEND_END | s.up[u].words < MAX_WORDS)
       & !(choice = SEND_END & RELOAD & !s.pe.committed & s.up[u].epoch = RELOAD_EPOCH));
end;

-- Drained PE, once the lanes have sent the set
function MayCommit(s : SwitchState) : boolean;
begin
  return RELOAD
    & !s.pe.committed
    & (forall u : SenderIdx do s.up[u].epoch >= RELOAD_EPOCH endforall)
    & s.pe.epoch = RELOAD_EPOCH
    & !s.pe.stage_valid
    & !(s.pe.result_valid & Tag(s.pe.result.epoch) = Tag(RELOAD_EPOCH - 1));
end;

function Expected(s : SwitchState; e : EpochCount) : 0..3 * MAX_WORDS;
begin
  if RELOAD & e >= RELOAD_EPOCH & e < RELOAD_RUN then
    return 2 * s.sent[0][e] + s.sent[1][e] - s.dropped[e];
  endif;
  return 2 * s.sent[0][e] + s.sent[1][e];
end;

-- The commit comes in the first cycle in which the PE has drained, and
-- the PE is held in that cycle.
ruleset west_send : Choice; south_send : Choice; drain : boolean; go : boolean do
  rule "cycle"
    MaySend(now, 0, west_send)
    & MaySend(now, 1, south_send)
    & (!drain | now.down.count > 0)
    & !(RELOAD & go & MayCommit(now))
    & (!go
       | (now.pe.count > 0 & Tag(now.pe.queue[0]) = Tag(now.pe.epoch) & !now.pe.stage_valid)
       | (now.pe.pending
          & !(now.pe.count > 0 & Tag(now.pe.queue[0]) = Tag(now.pe.epoch))
          & !now.pe.stage_valid
          & !now.pe.result_valid))
  ==>
  var
    old     : SwitchState;
    winner  : array [OutputIdx] of 0..NONE;
    choice  : Choice;
    x       : Flit;
    left    : boolean;
    sending : boolean;
    fired   : boolean;
    operand : EpochCount;
    queued  : boolean;
    commit  : boolean;
  begin
    old := now;
    commit := RELOAD & MayCommit(old);

    -- Crossbar grant, one per output
    for o : OutputIdx do
      winner[o] := Grant(old, o);
    endfor;
    for o : OutputIdx do
      if winner[o] != NONE then
        x := Head(old, winner[o]);
        now.taken[winner[o]][o] := true;
        now.pointer[o] := winner[o];
        if x.kind = DATA | LastEnd(old, winner[o], o, Tag(x.epoch)) then
          if o = OUT_EAST then
            assert x.epoch = old.east_epoch "flit leaves an output out of epoch order";
            if x.kind = END_TOKEN then
              now.east_epoch := old.east_epoch + 1;
            endif;
          else
            assert x.epoch = old.pe.epoch + (old.pe.pending ? 1 : 0) "operand port out of epoch order";
          endif;
        endif;
      endif;
    endfor;

    -- East output register and credit count
    sending := false;
    if winner[OUT_EAST] != NONE then
      x := Head(old, winner[OUT_EAST]);
      sending := x.kind = DATA | LastEnd(old, winner[OUT_EAST], OUT_EAST, Tag(x.epoch));
    endif;
    if sending then
      now.east.valid := true;
      now.east.flit := x;
      now.east.credits := old.east.credits - 1;
    else
      now.east.valid := false;
      undefine now.east.flit;
    endif;
    if old.down_credit then
      now.east.credits := now.east.credits + 1;
    endif;

    -- Receiver of the east link
    now.down_credit := false;
    if drain then
      x := old.down.slot[0];
      assert x.epoch = old.down_epoch "receiver sees epochs out of order";
      if x.kind = DATA then
        assert old.received < Expected(old, x.epoch) "token duplicated";
        now.received := old.received + 1;
      else
        assert old.received = Expected(old, x.epoch) "token lost";
        now.received := 0;
        now.down_epoch := old.down_epoch + 1;
        now.sent[0][x.epoch] := 0;
        now.sent[1][x.epoch] := 0;
        if RELOAD & x.epoch >= RELOAD_EPOCH & x.epoch < RELOAD_RUN then
          now.dropped[x.epoch] := 0;
        endif;
      endif;
      Pop(now.down);
      now.down_credit := true;
    endif;
    if old.east.valid then
      assert old.down.count < BUFFER_DEPTH "flit into a full buffer";
      Push(now.down, old.east.flit);
    endif;

    -- Inputs that every output of their mask has taken
    for u : SenderIdx do
      now.credit[u] := false;
    endfor;
    for i : InputIdx do
      if HasHead(old, i) then
        left := forall o : OutputIdx do
          !RouteOf(old.pe, i, o) | now.taken[i][o]
        endforall;
        if left then
          x := Head(old, i);
          for o : OutputIdx do
            now.taken[i][o] := false;
          endfor;
          if x.kind = END_TOKEN then
            now.source[i] := old.source[i] + 1;
          endif;
          if i != IN_PE then
            Pop(now.input[SenderOf(i)]);
            if !BREAK_CREDIT then
              now.credit[SenderOf(i)] := true;
            endif;
          else
            now.pe.result_valid := false;
            undefine now.pe.result;
            undefine now.pe.result_east;
          endif;
        endif;
      endif;
    endfor;
    if BREAK_STALE then
      now.source_prev := old.source;
    endif;

    -- Input buffer writes at the edge, and the senders
    for u : SenderIdx do
      if old.up[u].valid then
        assert old.input[u].count < BUFFER_DEPTH "flit into a full buffer";
        Push(now.input[u], old.up[u].flit);
        if BREAK_CREDIT then
          now.credit[u] := true;
        endif;
      endif;

      if LANE_HOLDS_SENT & old.up[u].valid then
        now.shadow[u].valid := true;
        now.shadow[u].flit := old.up[u].flit;
      else
        now.shadow[u].valid := false;
        undefine now.shadow[u].flit;
      endif;

      choice := (u = 0 ? west_send : south_send);
      now.up[u].valid := false;
      undefine now.up[u].flit;
      if choice != SEND_NONE then
        now.up[u].valid := true;
        now.up[u].flit.epoch := old.up[u].epoch;
        now.up[u].credits := old.up[u].credits - 1;
        if choice = SEND_DATA then
          now.up[u].flit.kind := DATA;
          now.up[u].words := old.up[u].words + 1;
          now.sent[u][old.up[u].epoch] := old.up[u].words + 1;
        else
          now.up[u].flit.kind := END_TOKEN;
          now.up[u].words := 0;
          now.up[u].epoch := old.up[u].epoch + 1;
        endif;
      endif;
      if old.credit[u] then
        now.up[u].credits := now.up[u].credits + 1;
      endif;
    endfor;

    -- Registered live report
    for tag : TagValue do
      now.report[tag] := TileLive(old, tag);
    endfor;

    -- PE operand port
    if winner[OUT_PORT] != NONE then
      x := Head(old, winner[OUT_PORT]);
      if x.kind = DATA then
        now.pe.queue[now.pe.count] := x.epoch;
        now.pe.count := now.pe.count + 1;
        -- The new program sends nothing east
        if old.pe.committed | commit then
          now.dropped[x.epoch] := now.dropped[x.epoch] + 1;
        endif;
      elsif LastEnd(old, winner[OUT_PORT], OUT_PORT, Tag(x.epoch)) then
        now.pe.pending := true;
      endif;
    endif;

    -- PE fire, pipeline and end of epoch
    fired := false;
    if go & old.pe.count > 0 & Tag(old.pe.queue[0]) = Tag(old.pe.epoch) & !old.pe.stage_valid then
      operand := old.pe.queue[0];
      assert operand = old.pe.epoch "PE fires on an operand of another epoch";
      for k : 0..QUEUE_DEPTH-2 do
        if k + 1 < now.pe.count then
          now.pe.queue[k] := now.pe.queue[k+1];
        else
          undefine now.pe.queue[k];
        endif;
      endfor;
      undefine now.pe.queue[QUEUE_DEPTH-1];
      now.pe.count := now.pe.count - 1;
      fired := true;
    endif;
    if old.pe.stage_valid & !old.pe.result_valid then
      now.pe.result_valid := true;
      now.pe.result.kind := DATA;
      now.pe.result.epoch := old.pe.stage;
      now.pe.result_east := !old.pe.committed;
      now.pe.stage_valid := false;
      undefine now.pe.stage;
    endif;
    if fired then
      now.pe.stage_valid := true;
      now.pe.stage := operand;
    endif;
    if go & !fired & old.pe.pending then
      assert old.pe.epoch < EPOCHS "PE ends an epoch that was never sent";
      now.pe.result_valid := true;
      now.pe.result.kind := END_TOKEN;
      now.pe.result.epoch := old.pe.epoch;
      now.pe.epoch := old.pe.epoch + 1;
      now.pe.pending := false;
    endif;

    -- Held output and end-token wait
    -- The PE registers the held output at the commit and clears it in the
    -- cycle after no queued result names it. The switch registers end_wait
    -- from it, so the wait starts two cycles after the commit.
    if RELOAD then
      queued := old.pe.result_valid & old.pe.result.kind = DATA & old.pe.result_east;
      if commit then
        -- Queued tokens are operands of the new program
        for k : 0..QUEUE_DEPTH-1 do
          if k < old.pe.count then
            now.dropped[old.pe.queue[k]] := now.dropped[old.pe.queue[k]] + 1;
          endif;
        endfor;
        now.pe.committed := true;
        now.source[IN_PE] := RELOAD_EPOCH;
        now.pe.held_route := queued;
      else
        now.pe.held_route := old.pe.held_route & queued;
      endif;
      for tag : TagValue do
        now.end_wait[tag] := old.pe.held_route & Tag(old.source[IN_PE]) = tag;
      endfor;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most two tags live"
  LiveCount(now) <= 2;

invariant "input credits match buffer space"
  forall u : SenderIdx do
    now.up[u].credits + (now.up[u].valid ? 1 : 0) + now.input[u].count + (now.credit[u] ? 1 : 0) = BUFFER_DEPTH
  endforall;

invariant "east credits match buffer space"
  now.east.credits + (now.east.valid ? 1 : 0) + now.down.count + (now.down_credit ? 1 : 0) = BUFFER_DEPTH;

liveness "quiescent"
  now.down_epoch = Epochs()
  & now.input[0].count = 0
  & now.input[1].count = 0
  & !now.pe.result_valid;
