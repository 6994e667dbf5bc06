-- ============================================================================
-- cgra_protocol.m : message model of the link, epoch and reload protocol
-- ============================================================================

const
  -- Size
  BUFFER_DEPTH    : 2;
  QUEUE_DEPTH     : 2;
  MAX_WORDS       : 1;
  GENERATOR_WORDS : 4;
  EPOCHS          : 5;
  PE_PAYLOAD      : 2;
  FIRST_SCENARIO  : 0;
  SCENARIOS       : 12;
  STEPS           : 8;

  -- Rule switches
  -- END_TOKEN_WAITS holds an end token while another source of its output is
  -- an epoch behind, as a data flit is, because otherwise it can overtake
  -- that source. LIVE_IDLE_CUR counts the cur of an idle PE as live.
  -- INGRESS_END_WAIT holds the end token of epoch E at the ingress until tag
  -- E-1 is dead, because the cur of a generator is always live and moves on
  -- with that token. CONFIG_BYPASS puts the configuration flits of a packet
  -- for this tile into a register beside the west buffer, because a data flit
  -- in that buffer can wait for the held target that the packet reloads.
  -- EAST_RESERVE lets data flits and end tokens leave tile 0 east only with
  -- two credits, from a column-1 header until its release, so that the west
  -- buffer of tile 1 always has room for the next configuration flit.
  -- HELD_END_WAIT keeps end tokens of epoch n waiting at an output that a
  -- reloaded PE holds for its queued results of epoch n, because the PE has
  -- left that output's source set and the output could otherwise close the
  -- epoch ahead of them. DISCARD_AT_COMMIT drops those results at the write
  -- instead of keeping them. UNION_UNTIL_END keeps the held outputs in the
  -- PE's route union until its end token of epoch n has left, and
  -- UNION_WHILE_QUEUED until the queued results have left, each in place of
  -- the wait. HOLD_AT_LAST starts the reload hold at the final flit of the
  -- packet instead of the header. Every BREAK switch removes one rule to show
  -- that the model catches it. BREAK_DRAIN_NEW makes the drain of a PE wait
  -- for a result of the new epoch too, which hangs a set whose column-1
  -- target is held while it takes the results of a column-0 target.
  END_TOKEN_WAITS    : true;
  LIVE_IDLE_CUR      : false;
  INGRESS_END_WAIT   : true;
  CONFIG_BYPASS      : true;
  EAST_RESERVE       : true;
  HOLD_AT_LAST       : false;
  HELD_END_WAIT      : true;
  DISCARD_AT_COMMIT  : false;
  UNION_UNTIL_END    : false;
  UNION_WHILE_QUEUED : false;
  BREAK_MERGE        : false;
  BREAK_HEADER       : false;
  BREAK_LIVE_TAG     : false;
  BREAK_DRAIN_PIPE   : false;
  BREAK_DRAIN_NEW    : false;
  BREAK_STORE        : false;
  BREAK_TIED         : false;

  -- Crossbar ports of the model
  IN_WEST   : 0;
  IN_NORTH  : 1;
  IN_PE     : 2;
  OUT_EAST  : 0;
  OUT_PORT  : 1;

type
  TileIdx    : 0..1;
  LinkIdx    : 0..2;
  InputIdx   : 0..2;
  OutputIdx  : 0..1;
  EpochCount : 0..EPOCHS;
  TagValue   : 0..3;
  Scenario   : FIRST_SCENARIO..SCENARIOS-1;
  StepIdx    : 0..STEPS;
  Target     : enum { TARGET_PE, TARGET_SWITCH };
  FlitKind   : enum { DATA, END_TOKEN, HEADER, PAYLOAD };
  ItemKind   : enum { ITEM_DATA, ITEM_CONFIG, ITEM_DONE };
  CfgWay     : enum { WAY_LOCAL, WAY_EAST };
  UnitState  : enum { UNIT_IDLE, UNIT_STORING, UNIT_DRAINING };
  SetState   : enum { SET_NONE, SET_OPEN, SET_ENDED, SET_RELEASED };
  Origin     : enum { FROM_OLD_PROGRAM, FROM_NEW_PROGRAM };

  Flit : record
    kind   : FlitKind;
    epoch  : EpochCount;
    column : 0..1;
    target : Target;
    last   : boolean;
    origin : Origin;
  end;

  Fifo : record
    count : 0..BUFFER_DEPTH;
    slot  : array [0..BUFFER_DEPTH-1] of Flit;
  end;

  Link : record
    valid     : boolean;
    flit      : Flit;
    credits   : 0..BUFFER_DEPTH;
    returning : 0..BUFFER_DEPTH;
  end;

  Pe : record
    epoch        : EpochCount;
    version      : EpochCount;
    pending      : boolean;
    count        : 0..QUEUE_DEPTH;
    queue        : array [0..QUEUE_DEPTH-1] of EpochCount;
    stage_valid  : boolean;
    stage        : EpochCount;
    result_valid : boolean;
    result       : Flit;
    result_route : array [OutputIdx] of boolean;
    held         : boolean;
    hold         : EpochCount;
    reloaded     : boolean;
    held_route   : array [OutputIdx] of boolean;
    new_left     : boolean;
  end;

  Tile : record
    west          : Fifo;
    source        : array [InputIdx] of EpochCount;
    taken         : array [InputIdx] of array [OutputIdx] of boolean;
    way           : CfgWay;
    pe            : Pe;
    unit          : UnitState;
    unit_target   : Target;
    unit_epoch    : EpochCount;
    unit_received : 0..PE_PAYLOAD;
    config_valid  : boolean;
    config_flit   : Flit;
    switch_held   : boolean;
    switch_hold   : EpochCount;
    east_reserved : boolean;
    east_reserve  : EpochCount;
    east_epoch    : EpochCount;
  end;

  Ingress : record
    step        : StepIdx;
    epoch       : EpochCount;
    words       : 0..MAX_WORDS;
    packet      : 0..2;
    flit        : 0..PE_PAYLOAD;
    outstanding : array [TileIdx] of boolean;
    set         : SetState;
    unapplied   : 0..2;
  end;

  Egress : record
    fifo     : Fifo;
    epoch    : EpochCount;
    received : 0..2 * MAX_WORDS + GENERATOR_WORDS;
  end;

var
  scenario : Scenario;
  ingress  : Ingress;
  link     : array [LinkIdx] of Link;
  tile     : array [TileIdx] of Tile;
  egress   : Egress;
  sent     : array [EpochCount] of 0..MAX_WORDS;
  produced : array [EpochCount] of 0..GENERATOR_WORDS;

-- ============================================================================
-- Stream script
-- ============================================================================

-- Scenario 0: one PE reload of tile 1 between epochs 0 and 1.
-- Scenario 1: two packets for tile 1, the second behind the first.
-- Scenario 2: PE reloads of tile 0 and then tile 1.
-- Scenario 3: two reload sets, PE of tile 0 and then switch of tile 1.
-- Scenarios 4 to 11 run PE 0 as a generator, and the lane sends end tokens
-- and configuration only.
-- Scenario 4: one PE reload of tile 1.
-- Scenario 5: two packets for tile 1, the second behind the first.
-- Scenario 6: switch reload of tile 1.
-- Scenario 7: PE reloads of tile 0 and then tile 1.
-- Scenario 8: PE reloads of tile 1 and then tile 0.
-- Scenario 9: as scenario 8, but PE 1 is inactive, and the results of PE 0
-- pass tile 1 on their way to the egress.
-- Scenario 10: PE reload of tile 0, whose new program sends nothing east.
-- Scenario 11: PE 0 also routes its results to its own operand port, a ring
-- of one that never ends epoch 0. A set for tile 0 ahead of D0 opens it.

function GeneratorScenario(s : Scenario) : boolean;
begin
  return s >= 4;
end;

function Item(s : Scenario; step : StepIdx) : ItemKind;
begin
  if s = 3 then
    switch step
    case 0, 2, 4, 5, 6: return ITEM_DATA;
    case 1, 3:          return ITEM_CONFIG;
    else                return ITEM_DONE;
    endswitch;
  elsif s = 11 then
    switch step
    case 0:             return ITEM_CONFIG;
    case 1, 2, 3, 4, 5: return ITEM_DATA;
    else                return ITEM_DONE;
    endswitch;
  else
    switch step
    case 0, 2, 3, 4, 5: return ITEM_DATA;
    case 1:             return ITEM_CONFIG;
    else                return ITEM_DONE;
    endswitch;
  endif;
end;

function SetSize(s : Scenario) : 0..2;
begin
  if s = 1 | s = 2 | s = 5 | s = 7 | s = 8 | s = 9 then
    return 2;
  endif;
  return 1;
end;

function PacketColumn(s : Scenario; step : StepIdx; packet : 0..2) : TileIdx;
begin
  if s = 2 | s = 7 then
    return packet;
  endif;
  if s = 8 | s = 9 then
    return 1 - packet;
  endif;
  if (s = 3 & step = 1) | s = 10 | s = 11 then
    return 0;
  endif;
  return 1;
end;

function PacketTarget(s : Scenario; step : StepIdx; packet : 0..2) : Target;
begin
  if (s = 3 & step = 3) | s = 6 then
    return TARGET_SWITCH;
  endif;
  return TARGET_PE;
end;

function PacketLength(target : Target) : 0..PE_PAYLOAD;
begin
  if target = TARGET_PE then
    return PE_PAYLOAD;
  endif;
  return 1;
end;

-- ============================================================================
-- Configuration of the tiles
-- ============================================================================

-- The ingress lane feeds the west input of tile 0, whose east output feeds
-- tile 1, whose east output feeds the egress. Tile 0 multicasts its west input
-- to its PE and east, and its PE result also goes east, so the link into
-- tile 1 carries two merged producers. Every PE runs one PASS slot on its west
-- input, and every north input is tied. In the generator scenarios PE 0 runs
-- one slot with no token operand instead, and its west input brings it only
-- the end tokens that close its epochs. In scenario 9 PE 1 is inactive and
-- tile 1 sends its west input east. The reload of PE 0 in scenario 10 writes
-- one PASS slot on the west input with no route, and in scenario 11 it drops
-- the route to the PE's own operand port. Every other reload writes the
-- program that was there.

-- Epochs are held as true counts and the hardware sees them modulo 4, so a
-- tag that wraps into a live epoch fails the ordering checks.
function Tag(e : EpochCount) : TagValue;
begin
  return e % 4;
end;

function Generator(t : TileIdx) : boolean;
begin
  return t = 0 & GeneratorScenario(scenario) & !(scenario = 10 & tile[t].pe.reloaded);
end;

-- Generator results per epoch
-- Epoch 1, which the reload set opens, gets three, enough to fill the queue
-- of PE 1 and stand at the head of its west buffer. In scenarios 7 and 8 it
-- gets a fourth, which stays in the result path of PE 0, a reload target,
-- once the queue and the one buffer entry that the reserve leaves to data
-- are full. Every other epoch gets one, to keep the state count down.
function GeneratorLimit(e : EpochCount) : 0..GENERATOR_WORDS;
begin
  if e != 1 then
    return 1;
  endif;
  if scenario = 7 | scenario = 8 then
    return GENERATOR_WORDS;
  endif;
  return GENERATOR_WORDS - 1;
end;

function Active(t : TileIdx) : boolean;
begin
  return !(t = 1 & scenario = 9);
end;

function ThroughMask(t : TileIdx; i : InputIdx; o : OutputIdx) : boolean;
begin
  if i = IN_WEST then
    if t = 0 then
      return true;
    endif;
    if Active(t) then
      return o = OUT_PORT;
    endif;
    return o = OUT_EAST;
  endif;
  return false;
end;

-- Route of the PE's program, the same for its one slot and its route union
function ProgramRoute(t : TileIdx; o : OutputIdx) : boolean;
begin
  if !Active(t) then
    return false;
  endif;
  if t = 0 & scenario = 10 & tile[t].pe.reloaded then
    return false;
  endif;
  if o = OUT_PORT then
    return t = 0 & scenario = 11 & !tile[t].pe.reloaded;
  endif;
  return true;
end;

-- Old outputs stay in the source set only when the held-output wait is
-- replaced by one of the rejected rules
function HeldInUnion() : boolean;
begin
  return UNION_UNTIL_END | UNION_WHILE_QUEUED;
end;

-- Source sets: through masks and route unions
function InMask(t : TileIdx; i : InputIdx; o : OutputIdx) : boolean;
begin
  if i = IN_PE then
    return ProgramRoute(t, o) | (HeldInUnion() & tile[t].pe.held_route[o]);
  endif;
  return ThroughMask(t, i, o);
end;

-- A PE result goes by the route it was made with, an end token by the union
function RouteOf(t : TileIdx; i : InputIdx; o : OutputIdx) : boolean;
begin
  if i = IN_PE & tile[t].pe.result_valid & tile[t].pe.result.kind = DATA then
    return tile[t].pe.result_route[o];
  endif;
  return InMask(t, i, o);
end;

-- An end token of the PE's source epoch waits at an output held for its
-- queued results
function EndWaits(t : TileIdx; o : OutputIdx; tag : TagValue) : boolean;
begin
  return HELD_END_WAIT & !HeldInUnion()
         & tile[t].pe.held_route[o] & Tag(tile[t].source[IN_PE]) = tag;
end;

function Expects(t : TileIdx; target : Target; i : InputIdx) : boolean;
begin
  if BREAK_TIED & i = IN_NORTH then
    return true;
  endif;
  return target = TARGET_PE & i = IN_WEST & Active(t);
end;

-- ============================================================================
-- Queues and heads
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

function HasHead(t : TileIdx; i : InputIdx) : boolean;
begin
  if i = IN_WEST then
    return tile[t].west.count > 0;
  endif;
  if i = IN_PE then
    return tile[t].pe.result_valid;
  endif;
  return false;
end;

function Head(t : TileIdx; i : InputIdx) : Flit;
begin
  if i = IN_WEST then
    return tile[t].west.slot[0];
  endif;
  return tile[t].pe.result;
end;

function HeadKind(t : TileIdx; i : InputIdx) : FlitKind;
var x : Flit;
begin
  x := Head(t, i);
  return x.kind;
end;

function MakeData(e : EpochCount) : Flit;
var f : Flit;
begin
  f.kind := DATA;
  f.epoch := e;
  f.last := false;
  undefine f.column;
  undefine f.target;
  undefine f.origin;
  return f;
end;

function MakeEnd(e : EpochCount) : Flit;
var f : Flit;
begin
  f := MakeData(e);
  f.kind := END_TOKEN;
  return f;
end;

-- ============================================================================
-- Epoch merge at a crossbar output
-- ============================================================================

-- Source of output o an epoch behind tag
function SourceBehind(t : TileIdx; o : OutputIdx; tag : TagValue) : boolean;
begin
  return exists j : InputIdx do
    InMask(t, j, o) & Tag(tile[t].source[j]) = (tag + 3) % 4
  endexists;
end;

-- Last end token of its epoch at output o
function LastEnd(t : TileIdx; i : InputIdx; o : OutputIdx; tag : TagValue) : boolean;
begin
  if BREAK_MERGE then
    return true;
  endif;
  return forall j : InputIdx do
    j = i
    | !InMask(t, j, o)
    | Tag(tile[t].source[j]) != tag
    | (tile[t].taken[j][o] & HasHead(t, j) & HeadKind(t, j) = END_TOKEN)
  endforall;
end;

-- The PE's own results reach its port only in the ring of scenario 11, on
-- an input that no slot names. Such a token is discarded, but not under a
-- reload hold, when a slot write could still name the input.
function PortReady(t : TileIdx; i : InputIdx; x : Flit) : boolean;
begin
  if x.kind = DATA & i = IN_PE then
    return !tile[t].pe.held;
  endif;
  if x.kind = DATA then
    return tile[t].pe.count < QUEUE_DEPTH;
  endif;
  return !tile[t].pe.pending;
end;

-- Under the reserve, data flits and end tokens leave only with two credits
function EastFree(t : TileIdx; x : Flit) : boolean;
begin
  if link[t+1].valid then
    return false;
  endif;
  if tile[t].east_reserved & (x.kind = DATA | x.kind = END_TOKEN) then
    return link[t+1].credits >= 2;
  endif;
  return link[t+1].credits > 0;
end;

-- ============================================================================
-- Live tags
-- ============================================================================

function FlitLive(x : Flit; tag : TagValue) : boolean;
begin
  return (x.kind = DATA | x.kind = END_TOKEN) & Tag(x.epoch) = tag;
end;

function FifoLive(f : Fifo; tag : TagValue) : boolean;
begin
  return exists k : 0..BUFFER_DEPTH-1 do
    k < f.count & FlitLive(f.slot[k], tag)
  endexists;
end;

function PeLive(t : TileIdx; tag : TagValue) : boolean;
var p : Pe;
begin
  p := tile[t].pe;
  if exists k : 0..QUEUE_DEPTH-1 do k < p.count & Tag(p.queue[k]) = tag endexists then
    return true;
  endif;
  if p.stage_valid & Tag(p.stage) = tag then
    return true;
  endif;
  if p.result_valid & FlitLive(p.result, tag) then
    return true;
  endif;
  if Tag(p.epoch) = tag & Active(t) & (LIVE_IDLE_CUR | p.pending | Generator(t)) then
    return true;
  endif;
  return false;
end;

function Live(tag : TagValue) : boolean;
begin
  if exists l : LinkIdx do link[l].valid & FlitLive(link[l].flit, tag) endexists then
    return true;
  endif;
  if FifoLive(egress.fifo, tag) then
    return true;
  endif;
  return exists t : TileIdx do
    FifoLive(tile[t].west, tag) | PeLive(t, tag)
  endexists;
end;

function LiveCount() : 0..4;
var n : 0..4;
begin
  n := 0;
  for tag : TagValue do
    if Live(tag) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function OldFlit(x : Flit; n : EpochCount) : boolean;
begin
  return (x.kind = DATA | x.kind = END_TOKEN) & x.epoch < n;
end;

-- Old flit bound for the PE of tile t
function OldWorkFor(t : TileIdx; n : EpochCount) : boolean;
var p : Pe;
begin
  for u : TileIdx do
    if u <= t then
      p := tile[u].pe;
      if link[u].valid & OldFlit(link[u].flit, n) then
        return true;
      endif;
      if exists k : 0..BUFFER_DEPTH-1 do k < tile[u].west.count & OldFlit(tile[u].west.slot[k], n) endexists then
        return true;
      endif;
      if exists k : 0..QUEUE_DEPTH-1 do k < p.count & p.queue[k] < n endexists then
        return true;
      endif;
      if p.stage_valid & p.stage < n then
        return true;
      endif;
      if p.result_valid & OldFlit(p.result, n) then
        return true;
      endif;
      if u < t & p.epoch < n then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset s : Scenario do
  startstate "start"
  begin
    scenario := s;

    ingress.step := 0;
    ingress.epoch := 0;
    ingress.words := 0;
    ingress.packet := 0;
    ingress.flit := 0;
    for t : TileIdx do
      ingress.outstanding[t] := false;
    endfor;
    ingress.set := SET_NONE;
    ingress.unapplied := 0;

    for l : LinkIdx do
      link[l].valid := false;
      undefine link[l].flit;
      link[l].credits := BUFFER_DEPTH;
      link[l].returning := 0;
    endfor;

    for t : TileIdx do
      tile[t].west.count := 0;
      undefine tile[t].west.slot;
      for i : InputIdx do
        tile[t].source[i] := 0;
        for o : OutputIdx do
          tile[t].taken[i][o] := false;
        endfor;
      endfor;
      undefine tile[t].way;
      tile[t].pe.epoch := 0;
      tile[t].pe.version := 0;
      tile[t].pe.pending := false;
      tile[t].pe.count := 0;
      undefine tile[t].pe.queue;
      tile[t].pe.stage_valid := false;
      undefine tile[t].pe.stage;
      tile[t].pe.result_valid := false;
      undefine tile[t].pe.result;
      undefine tile[t].pe.result_route;
      tile[t].pe.held := false;
      undefine tile[t].pe.hold;
      tile[t].pe.reloaded := false;
      for o : OutputIdx do
        tile[t].pe.held_route[o] := false;
      endfor;
      tile[t].pe.new_left := false;
      tile[t].unit := UNIT_IDLE;
      undefine tile[t].unit_target;
      undefine tile[t].unit_epoch;
      undefine tile[t].unit_received;
      tile[t].config_valid := false;
      undefine tile[t].config_flit;
      tile[t].switch_held := false;
      undefine tile[t].switch_hold;
      tile[t].east_reserved := false;
      undefine tile[t].east_reserve;
      tile[t].east_epoch := 0;
    endfor;

    egress.fifo.count := 0;
    undefine egress.fifo.slot;
    egress.epoch := 0;
    egress.received := 0;
    undefine sent;
    undefine produced;
    if GeneratorScenario(scenario) then
      produced[0] := 0;
    endif;
  end;
end;

-- ============================================================================
-- Ingress and controller
-- ============================================================================

function IngressMaySend(tag : TagValue) : boolean;
begin
  if BREAK_LIVE_TAG then
    return true;
  endif;
  return !Live((tag + 2) % 4);
end;

-- End tokens of epoch E
function EndMaySend(tag : TagValue) : boolean;
begin
  if INGRESS_END_WAIT & !BREAK_LIVE_TAG & Live((tag + 3) % 4) then
    return false;
  endif;
  return IngressMaySend(tag);
end;

function DataMayStart() : boolean;
begin
  return ingress.set = SET_NONE | ingress.set = SET_RELEASED;
end;

rule "ingress data word"
  Item(scenario, ingress.step) = ITEM_DATA
  & !GeneratorScenario(scenario)
  & !link[0].valid & link[0].credits > 0
  & ingress.words < MAX_WORDS
  & DataMayStart()
  & IngressMaySend(Tag(ingress.epoch))
==>
begin
  link[0].valid := true;
  link[0].flit := MakeData(ingress.epoch);
  link[0].credits := link[0].credits - 1;
  ingress.words := ingress.words + 1;
  sent[ingress.epoch] := ingress.words;
  ingress.set := SET_NONE;
end;

rule "ingress end token"
  Item(scenario, ingress.step) = ITEM_DATA
  & !link[0].valid & link[0].credits > 0
  & DataMayStart()
  & EndMaySend(Tag(ingress.epoch))
==>
begin
  link[0].valid := true;
  link[0].flit := MakeEnd(ingress.epoch);
  link[0].credits := link[0].credits - 1;
  sent[ingress.epoch] := ingress.words;
  ingress.words := 0;
  ingress.epoch := ingress.epoch + 1;
  ingress.step := ingress.step + 1;
  ingress.set := SET_NONE;
end;

rule "ingress configuration flit"
  Item(scenario, ingress.step) = ITEM_CONFIG
  & !link[0].valid & link[0].credits > 0
==>
var
  column : TileIdx;
  target : Target;
  f      : Flit;
begin
  column := PacketColumn(scenario, ingress.step, ingress.packet);
  target := PacketTarget(scenario, ingress.step, ingress.packet);

  if ingress.flit = 0 then
    if ingress.outstanding[column] & !BREAK_HEADER then
      return;
    endif;
    if !IngressMaySend(Tag(ingress.epoch)) then
      return;
    endif;
    f.kind := HEADER;
    f.column := column;
    f.target := target;
    undefine f.origin;
    ingress.outstanding[column] := true;
    ingress.unapplied := ingress.unapplied + 1;
    ingress.set := SET_OPEN;
  else
    f.kind := PAYLOAD;
    undefine f.column;
    undefine f.target;
    undefine f.origin;
  endif;
  f.epoch := ingress.epoch;
  f.last := ingress.flit = PacketLength(target);

  link[0].valid := true;
  link[0].flit := f;
  link[0].credits := link[0].credits - 1;

  if f.last then
    ingress.flit := 0;
    if ingress.packet + 1 = SetSize(scenario) then
      ingress.packet := 0;
      ingress.step := ingress.step + 1;
      ingress.set := SET_ENDED;
    else
      ingress.packet := ingress.packet + 1;
    endif;
  else
    ingress.flit := ingress.flit + 1;
  endif;
end;

rule "controller release"
  ingress.set = SET_ENDED & ingress.unapplied = 0
==>
begin
  for t : TileIdx do
    if tile[t].pe.held & Tag(tile[t].pe.hold) = Tag(ingress.epoch) then
      tile[t].pe.held := false;
      undefine tile[t].pe.hold;
    endif;
    if tile[t].switch_held & Tag(tile[t].switch_hold) = Tag(ingress.epoch) then
      tile[t].switch_held := false;
      undefine tile[t].switch_hold;
    endif;
    if tile[t].east_reserved & Tag(tile[t].east_reserve) = Tag(ingress.epoch) then
      tile[t].east_reserved := false;
      undefine tile[t].east_reserve;
    endif;
  endfor;
  ingress.set := SET_RELEASED;
end;

-- ============================================================================
-- Links
-- ============================================================================

-- Way of a configuration flit at the west link, from its packet's header
function ForThisTile(t : TileIdx; x : Flit) : boolean;
begin
  if x.kind = HEADER then
    return x.column = 0;
  endif;
  return tile[t].way = WAY_LOCAL;
end;

ruleset l : LinkIdx do
  rule "link transfer"
    link[l].valid
  ==>
  var
    x : Flit;
  begin
    x := link[l].flit;
    if l = 2 then
      Push(egress.fifo, x);
    elsif CONFIG_BYPASS & (x.kind = HEADER | x.kind = PAYLOAD) then
      if ForThisTile(l, x) then
        -- The unit takes the flit in the next cycle, so the register is
        -- never full when another arrives. Here the link waits instead.
        if tile[l].config_valid then
          return;
        endif;
        tile[l].config_valid := true;
        tile[l].config_flit := x;
        tile[l].way := WAY_LOCAL;
      else
        Push(tile[l].west, x);
        tile[l].way := WAY_EAST;
      endif;
      if x.last then
        undefine tile[l].way;
      endif;
    else
      Push(tile[l].west, x);
    endif;
    link[l].valid := false;
    undefine link[l].flit;
  end;

  rule "credit return"
    link[l].returning > 0
  ==>
  begin
    link[l].returning := link[l].returning - 1;
    link[l].credits := link[l].credits + 1;
    assert link[l].credits <= BUFFER_DEPTH "credit overflow";
  end;
end;

-- ============================================================================
-- Crossbar
-- ============================================================================

-- The result path holds one flit, so no queued result names an old output
-- once a result has left. The hardware clears the hold a cycle later, which
-- only delays the end tokens that wait.
procedure ReleaseHeld(t : TileIdx);
begin
  for o : OutputIdx do
    tile[t].pe.held_route[o] := false;
  endfor;
end;

procedure Leave(t : TileIdx; i : InputIdx);
var x : Flit;
begin
  x := Head(t, i);
  for o : OutputIdx do
    tile[t].taken[i][o] := false;
  endfor;
  if x.kind = END_TOKEN then
    tile[t].source[i] := tile[t].source[i] + 1;
  endif;
  if i = IN_WEST then
    Pop(tile[t].west);
    link[t].returning := link[t].returning + 1;
  else
    if x.kind = DATA then
      assert !(x.origin = FROM_OLD_PROGRAM & tile[t].pe.new_left) "old program's result after the new program's";
      if x.origin = FROM_NEW_PROGRAM then
        tile[t].pe.new_left := true;
      endif;
    endif;
    tile[t].pe.result_valid := false;
    undefine tile[t].pe.result;
    undefine tile[t].pe.result_route;
    if x.kind = END_TOKEN | !UNION_UNTIL_END then
      ReleaseHeld(t);
    endif;
  endif;
end;

procedure Hold(t : TileIdx);
begin
  if tile[t].unit_target = TARGET_PE then
    tile[t].pe.held := true;
    tile[t].pe.hold := tile[t].unit_epoch;
  else
    tile[t].switch_held := true;
    tile[t].switch_hold := tile[t].unit_epoch;
  endif;
end;

procedure SendEast(t : TileIdx; x : Flit);
begin
  if x.kind = DATA | x.kind = END_TOKEN then
    assert x.epoch = tile[t].east_epoch "flit leaves an output out of epoch order";
    if x.kind = END_TOKEN then
      tile[t].east_epoch := tile[t].east_epoch + 1;
    endif;
  endif;
  link[t+1].valid := true;
  link[t+1].flit := x;
  link[t+1].credits := link[t+1].credits - 1;
end;

procedure DeliverPort(t : TileIdx; i : InputIdx; x : Flit);
var expect : EpochCount;
begin
  expect := tile[t].pe.epoch;
  if tile[t].pe.pending then
    expect := expect + 1;
  endif;
  assert x.epoch = expect "operand port out of epoch order";
  if x.kind = DATA & i = IN_PE then
    return;
  endif;
  assert x.kind = END_TOKEN | !Generator(t) "data token for a generator";
  if x.kind = DATA then
    tile[t].pe.queue[tile[t].pe.count] := x.epoch;
    tile[t].pe.count := tile[t].pe.count + 1;
  else
    tile[t].pe.pending := true;
  endif;
end;

ruleset t : TileIdx; i : InputIdx; o : OutputIdx do
  rule "crossbar grant"
    HasHead(t, i)
    & (HeadKind(t, i) = DATA | HeadKind(t, i) = END_TOKEN)
    & RouteOf(t, i, o)
    & !tile[t].taken[i][o]
  ==>
  var
    x    : Flit;
    last : boolean;
  begin
    x := Head(t, i);
    undefine x.origin;

    -- Epoch order and holds
    if x.kind = DATA | END_TOKEN_WAITS then
      if SourceBehind(t, o, Tag(x.epoch)) then
        return;
      endif;
    endif;
    if i != IN_PE & tile[t].switch_held & Tag(tile[t].switch_hold) = Tag(x.epoch) then
      return;
    endif;
    if x.kind = END_TOKEN & EndWaits(t, o, Tag(x.epoch)) then
      return;
    endif;

    -- Take or merge
    last := x.kind = DATA | LastEnd(t, i, o, Tag(x.epoch));
    if last then
      if o = OUT_EAST then
        if !EastFree(t, x) then
          return;
        endif;
        SendEast(t, x);
      else
        if !PortReady(t, i, x) then
          return;
        endif;
        DeliverPort(t, i, x);
      endif;
    endif;
    tile[t].taken[i][o] := true;

    if forall p : OutputIdx do !RouteOf(t, i, p) | tile[t].taken[i][p] endforall then
      Leave(t, i);
    endif;
  end;
end;

-- ============================================================================
-- Configuration flits and configuration unit
-- ============================================================================

-- A result of tag n in the result path does not delay the drain. It leaves
-- later by its own route, and its consumer can be a held target of the set.
function PeDrained(t : TileIdx; n : EpochCount) : boolean;
var p : Pe;
begin
  p := tile[t].pe;
  if BREAK_DRAIN_PIPE then
    return Tag(p.epoch) = Tag(n);
  endif;
  if BREAK_DRAIN_NEW & p.result_valid then
    return false;
  endif;
  return Tag(p.epoch) = Tag(n)
         & !p.stage_valid
         & !(p.result_valid & Tag(p.result.epoch) = (Tag(n) + 3) % 4);
end;

procedure TakeConfig(t : TileIdx; x : Flit);
begin
  if x.kind = HEADER then
    assert tile[t].unit = UNIT_IDLE "configuration flit while a packet is held";
    tile[t].unit := UNIT_STORING;
    tile[t].unit_target := x.target;
    tile[t].unit_epoch := x.epoch;
    tile[t].unit_received := 0;
    if !HOLD_AT_LAST then
      Hold(t);
    endif;
  else
    assert tile[t].unit = UNIT_STORING "payload without a header";
    tile[t].unit_received := tile[t].unit_received + 1;
  endif;
  if x.last then
    undefine tile[t].unit_received;
    tile[t].unit := UNIT_DRAINING;
    if HOLD_AT_LAST then
      Hold(t);
    endif;
  endif;
end;

-- An inactive PE counts as drained
function TargetDrained(t : TileIdx; n : EpochCount) : boolean;
begin
  return !Active(t) | PeDrained(t, n);
end;

function StoreWaits(t : TileIdx; x : Flit) : boolean;
begin
  return BREAK_STORE & x.kind = HEADER & x.target = TARGET_PE & !TargetDrained(t, x.epoch);
end;

ruleset t : TileIdx do
  rule "configuration register"
    tile[t].config_valid
  ==>
  var
    x : Flit;
  begin
    x := tile[t].config_flit;
    if StoreWaits(t, x) then
      return;
    endif;
    TakeConfig(t, x);
    tile[t].config_valid := false;
    undefine tile[t].config_flit;
    link[t].returning := link[t].returning + 1;
  end;

  rule "configuration flit"
    tile[t].west.count > 0
    & (tile[t].west.slot[0].kind = HEADER | tile[t].west.slot[0].kind = PAYLOAD)
  ==>
  var
    x     : Flit;
    local : boolean;
  begin
    x := tile[t].west.slot[0];
    if CONFIG_BYPASS then
      local := false;
    else
      local := ForThisTile(t, x);
    endif;

    if local then
      if StoreWaits(t, x) then
        return;
      endif;
      TakeConfig(t, x);
    else
      assert t = 0 "configuration flit for a column beyond the row";
      if !EastFree(t, x) then
        return;
      endif;
      if x.kind = HEADER then
        x.column := 0;
        if EAST_RESERVE then
          tile[t].east_reserved := true;
          tile[t].east_reserve := x.epoch;
        endif;
      endif;
      SendEast(t, x);
    endif;

    -- Way of the packet at the buffer head
    if !CONFIG_BYPASS then
      if x.last then
        undefine tile[t].way;
      elsif local then
        tile[t].way := WAY_LOCAL;
      else
        tile[t].way := WAY_EAST;
      endif;
    endif;

    Pop(tile[t].west);
    link[t].returning := link[t].returning + 1;
  end;

  rule "reload write"
    tile[t].unit = UNIT_DRAINING
  ==>
  var
    n : EpochCount;
  begin
    n := tile[t].unit_epoch;

    -- Drain
    if tile[t].unit_target = TARGET_PE then
      if !TargetDrained(t, n) then
        return;
      endif;
    else
      for i : InputIdx do
        if i != IN_PE & (exists o : OutputIdx do ThroughMask(t, i, o) endexists) & Tag(tile[t].source[i]) != Tag(n) then
          return;
        endif;
      endfor;
    endif;
    for i : InputIdx do
      if Expects(t, tile[t].unit_target, i) & Tag(tile[t].source[i]) != Tag(n) then
        return;
      endif;
    endfor;

    -- Write
    if tile[t].unit_target = TARGET_PE then
      if Active(t) then
        assert tile[t].pe.epoch = n "reload of a PE that is not in its new epoch";
        assert !OldWorkFor(t, n) "reload before the old epoch has drained";
      endif;

      -- Results of epoch n left in the result path keep their old routes
      if tile[t].pe.result_valid then
        assert tile[t].pe.result.kind = DATA & tile[t].pe.result.epoch = n "result of another epoch at the write";
        if DISCARD_AT_COMMIT then
          for o : OutputIdx do
            tile[t].taken[IN_PE][o] := false;
          endfor;
          tile[t].pe.result_valid := false;
          undefine tile[t].pe.result;
          undefine tile[t].pe.result_route;
        endif;
      endif;

      tile[t].pe.epoch := n;
      tile[t].pe.version := n;
      tile[t].pe.reloaded := true;
      tile[t].source[IN_PE] := n;

      -- Old outputs that the new program does not name
      for o : OutputIdx do
        tile[t].pe.held_route[o] := tile[t].pe.result_valid & tile[t].pe.result_route[o] & !ProgramRoute(t, o);
      endfor;
    else
      for i : InputIdx do
        if i != IN_PE & !(exists o : OutputIdx do ThroughMask(t, i, o) endexists) then
          tile[t].source[i] := n;
        endif;
      endfor;
    endif;

    -- Reload done
    tile[t].unit := UNIT_IDLE;
    undefine tile[t].unit_target;
    undefine tile[t].unit_epoch;
    ingress.outstanding[t] := false;
    ingress.unapplied := ingress.unapplied - 1;
  end;
end;

-- ============================================================================
-- PE
-- ============================================================================

function PeHeld(p : Pe) : boolean;
begin
  return p.held & Tag(p.hold) = Tag(p.epoch);
end;

-- A firing needs room in the result path for itself and the firing in
-- flight, so the pipeline never waits and empties on its own.
function PeRoom(p : Pe) : boolean;
begin
  return !p.stage_valid & !p.result_valid;
end;

ruleset t : TileIdx do
  rule "pe fire"
    tile[t].pe.count > 0
    & Tag(tile[t].pe.queue[0]) = Tag(tile[t].pe.epoch)
    & !PeHeld(tile[t].pe)
    & PeRoom(tile[t].pe)
  ==>
  var
    operand : EpochCount;
  begin
    operand := tile[t].pe.queue[0];
    assert operand = tile[t].pe.epoch "PE fires on an operand of another epoch";
    assert operand >= tile[t].pe.version "PE fires an old operand on a new program";
    for k : 0..QUEUE_DEPTH-2 do
      if k + 1 < tile[t].pe.count then
        tile[t].pe.queue[k] := tile[t].pe.queue[k+1];
      else
        undefine tile[t].pe.queue[k];
      endif;
    endfor;
    undefine tile[t].pe.queue[QUEUE_DEPTH-1];
    tile[t].pe.count := tile[t].pe.count - 1;
    tile[t].pe.stage_valid := true;
    tile[t].pe.stage := operand;
  end;

  rule "pe generate"
    Generator(t)
    & !tile[t].pe.pending
    & !PeHeld(tile[t].pe)
    & PeRoom(tile[t].pe)
    & tile[t].pe.epoch < EPOCHS
    & produced[tile[t].pe.epoch] < GeneratorLimit(tile[t].pe.epoch)
  ==>
  begin
    produced[tile[t].pe.epoch] := produced[tile[t].pe.epoch] + 1;
    tile[t].pe.stage_valid := true;
    tile[t].pe.stage := tile[t].pe.epoch;
  end;

  rule "pe result"
    tile[t].pe.stage_valid & !tile[t].pe.result_valid
  ==>
  begin
    tile[t].pe.result_valid := true;
    tile[t].pe.result := MakeData(tile[t].pe.stage);
    if tile[t].pe.reloaded & tile[t].pe.version = tile[t].pe.stage then
      tile[t].pe.result.origin := FROM_NEW_PROGRAM;
    else
      tile[t].pe.result.origin := FROM_OLD_PROGRAM;
    endif;
    for o : OutputIdx do
      tile[t].pe.result_route[o] := ProgramRoute(t, o);
    endfor;
    tile[t].pe.stage_valid := false;
    undefine tile[t].pe.stage;
  end;

  rule "pe end of epoch"
    tile[t].pe.pending
    & !(tile[t].pe.count > 0 & Tag(tile[t].pe.queue[0]) = Tag(tile[t].pe.epoch))
    & !tile[t].pe.stage_valid
    & !tile[t].pe.result_valid
    & !PeHeld(tile[t].pe)
  ==>
  begin
    assert tile[t].pe.epoch < EPOCHS "PE ends an epoch that was never sent";

    -- An end token with a route union of 0 leaves the result path at once
    if exists o : OutputIdx do InMask(t, IN_PE, o) endexists then
      tile[t].pe.result_valid := true;
      tile[t].pe.result := MakeEnd(tile[t].pe.epoch);
    else
      tile[t].source[IN_PE] := tile[t].source[IN_PE] + 1;
    endif;
    tile[t].pe.epoch := tile[t].pe.epoch + 1;
    tile[t].pe.pending := false;
    tile[t].pe.new_left := false;
    if Generator(t) & tile[t].pe.epoch < EPOCHS then
      produced[tile[t].pe.epoch] := 0;
    endif;
  end;
end;

-- ============================================================================
-- Egress
-- ============================================================================

-- Tokens owed to the egress in epoch e
function Expected(e : EpochCount) : 0..2 * MAX_WORDS + GENERATOR_WORDS;
var n : 0..2 * MAX_WORDS + GENERATOR_WORDS;
begin
  n := 0;
  if !isundefined(sent[e]) then
    n := 2 * sent[e];
  endif;
  if !isundefined(produced[e]) then
    n := n + produced[e];
  endif;
  return n;
end;

rule "egress beat"
  egress.fifo.count > 0
==>
var
  x : Flit;
begin
  x := egress.fifo.slot[0];
  assert x.kind = DATA | x.kind = END_TOKEN "configuration flit at the egress";
  assert x.epoch = egress.epoch "egress out of epoch order";
  if x.kind = DATA then
    assert egress.received < Expected(x.epoch) "token duplicated";
    egress.received := egress.received + 1;
  else
    assert !isundefined(sent[x.epoch]) "egress ahead of the ingress";
    assert egress.received = Expected(x.epoch) "token lost";
    egress.received := 0;
    egress.epoch := egress.epoch + 1;
    undefine sent[x.epoch];
    undefine produced[x.epoch];
  endif;
  Pop(egress.fifo);
  link[2].returning := link[2].returning + 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most two tags live"
  LiveCount() <= 2;

invariant "credits match buffer space"
  forall l : LinkIdx do
    link[l].credits + link[l].returning + (link[l].valid ? 1 : 0)
      + (l = 2 ? egress.fifo.count : tile[l].west.count + (tile[l].config_valid ? 1 : 0)) = BUFFER_DEPTH
  endforall;

liveness "quiescent"
  Item(scenario, ingress.step) = ITEM_DONE
  & egress.epoch = EPOCHS
  & ingress.set != SET_OPEN & ingress.set != SET_ENDED
  & forall t : TileIdx do
      tile[t].unit = UNIT_IDLE & !tile[t].config_valid & tile[t].west.count = 0
    endforall;
