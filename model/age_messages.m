-- ----------------------------------------------------------------------
-- age_messages.m      Landing protocol at the message level
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  SOURCES      : 1;
  SLICES       : 2;
  RING         : 2;     -- slots per source and slice (R = S/8 in the engine)
  QUEUE_DEPTH  : 1;
  LINK_CREDITS : 2;
  DRAIN_DEPTH  : 2;
  CHUNK_LINES  : 2;     -- lines of one chunk in one slice
  PENDING_MAX  : 3;

  -- Line numbers run modulo LINES, which stands in for 1,024. LINES/2 must
  -- exceed the largest lag of a line behind its drain pointer, or a late
  -- first copy reads as a duplicate.
  LINES        : 16;

  REGION       : RING * SLICES;
  HALF         : LINES / 2;

  -- One transfer covers two laps of every ring. Replayed copies are
  -- limited per run to keep the state space small.
  TRANSFER     : 2 * REGION;
  REPLAYS      : 0;

  -- Largest distance of a presented offset above the lowest offset not yet
  -- presented. REGION - 1 is the most that the landing rules allow, and
  -- REGION deadlocks. The checked run uses 2 and no replayed copies, and
  -- one source with 2 credits, because larger sizes ran past five minutes.
  REPLAY_SPAN  : 2;

-- ======================================================================
-- Types
-- ======================================================================

type
  Source     : 0..SOURCES - 1;
  Slice      : 0..SLICES - 1;
  Slot       : 0..RING - 1;
  Line       : 0..LINES - 1;
  Offset     : 0..TRANSFER - 1;
  Ahead      : 1..REPLAY_SPAN;
  Back       : 1..REGION;

  Flit : record
    offset : Offset;
    first  : boolean;
  end;

  Stored : record
    line   : Line;
    first  : boolean;
  end;

  Drained : record
    source    : Source;
    line      : Line;
    data      : Stored;
    chunk_end : boolean;
  end;

  -- link layer of one source
  Link : record
    next     : 0..TRANSFER;
    sent     : array [Ahead] of boolean;
    credits  : 0..LINK_CREDITS;
    stopped  : boolean;
  end;

  Ingress : record
    entry : array [0..LINK_CREDITS - 1] of Flit;
    count : 0..LINK_CREDITS;
  end;

  Queue : record
    entry : array [0..QUEUE_DEPTH - 1] of Flit;
    count : 0..QUEUE_DEPTH;
  end;

  Ring : record
    mark   : array [Slot] of boolean;
    stored : array [Slot] of Stored;
    drain  : Line;
  end;

  DrainPath : record
    entry : array [0..DRAIN_DEPTH - 1] of Drained;
    count : 0..DRAIN_DEPTH;
  end;

  FabricState : enum { FABRIC_IDLE, FABRIC_REQUEST, FABRIC_RELEASE, FABRIC_RESET };
  Response    : enum { NO_RESPONSE, OKAY, REFUSED };

-- ======================================================================
-- State
-- ======================================================================

var
  -- link side
  link           : array [Source] of Link;

  -- top
  ingress        : array [Source] of Ingress;
  slice_credit   : array [Source] of array [Slice] of 0..QUEUE_DEPTH;
  link_enabled   : boolean;
  chunk_pending  : array [Source] of array [Slice] of 0..PENDING_MAX;

  -- slices
  queue          : array [Slice] of array [Source] of Queue;
  ring           : array [Slice] of array [Source] of Ring;
  drain_path     : array [Slice] of DrainPath;

  -- drain pin observer
  expect         : array [Slice] of array [Source] of Line;

  -- core side of the LOAD handshake
  core_reset     : boolean;
  core_armed     : boolean;
  core_request   : boolean;
  acknowledge    : boolean;
  accepted       : boolean;

  -- fabric side of the LOAD handshake
  fabric         : FabricState;
  request        : boolean;
  fabric_ack     : boolean;
  fabric_ready   : boolean;
  response       : Response;

  -- checking aids
  request_stale  : boolean;
  load_unknown   : boolean;
  staging_held   : boolean;
  replays        : 0..REPLAYS;
  calm           : boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function slice_of(o : Offset) : Slice;
begin
  return o % SLICES;
end;

function line_of(o : Offset) : Line;
begin
  return (o / SLICES) % LINES;
end;

function distance(n : Line; d : Line) : Line;
begin
  return (n + LINES - d) % LINES;
end;

function engine_idle() : boolean;
begin
  for s : Source do
    if ingress[s].count != 0 then return false; endif;
  endfor;
  for k : Slice do
    if drain_path[k].count != 0 then return false; endif;
    for s : Source do
      if queue[k][s].count != 0 then return false; endif;
      for i : Slot do
        if ring[k][s].mark[i] then return false; endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function core_running() : boolean;
begin
  return !core_reset & core_armed;
end;

procedure clear_link(s : Source);
begin
  link[s].next := 0;
  for i : Ahead do
    link[s].sent[i] := false;
  endfor;
  link[s].stopped := true;
end;

procedure clear_ring(k : Slice; s : Source);
begin
  for i : Slot do
    ring[k][s].mark[i] := false;
    undefine ring[k][s].stored[i];
  endfor;
  ring[k][s].drain := 0;
  expect[k][s] := 0;
end;

procedure clear_core();
begin
  for s : Source do
    undefine ingress[s].entry;
    ingress[s].count := 0;
    for k : Slice do
      slice_credit[s][k] := QUEUE_DEPTH;
      chunk_pending[s][k] := 0;
      undefine queue[k][s].entry;
      queue[k][s].count := 0;
      clear_ring(k, s);
    endfor;
  endfor;
  for k : Slice do
    undefine drain_path[k].entry;
    drain_path[k].count := 0;
  endfor;
  link_enabled := false;
end;

-- advance the link past the offsets that are already presented
procedure advance_link(s : Source);
var again : boolean;
begin
  again := true;
  while again do
    again := link[s].sent[1];
    for i := 1 to REPLAY_SPAN - 1 do
      link[s].sent[i] := link[s].sent[i + 1];
    endfor;
    link[s].sent[REPLAY_SPAN] := false;
    link[s].next := link[s].next + 1;
  endwhile;
end;

procedure push_ingress(s : Source; o : Offset; first : boolean);
begin
  assert ingress[s].count < LINK_CREDITS "flit arrives at a full ingress buffer";
  assert link_enabled & !core_reset "flit presented before credits were returned";
  ingress[s].entry[ingress[s].count].offset := o;
  ingress[s].entry[ingress[s].count].first := first;
  ingress[s].count := ingress[s].count + 1;
  link[s].credits := link[s].credits - 1;
end;

procedure pop_queue(k : Slice; s : Source);
var i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < QUEUE_DEPTH do
    queue[k][s].entry[i] := queue[k][s].entry[i + 1];
    i := i + 1;
  endwhile;
  undefine queue[k][s].entry[QUEUE_DEPTH - 1];
  queue[k][s].count := queue[k][s].count - 1;
  assert slice_credit[s][k] < QUEUE_DEPTH "slice credit beyond the queue depth";
  slice_credit[s][k] := slice_credit[s][k] + 1;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate
begin
  for s : Source do
    clear_link(s);
    link[s].credits := 0;
  endfor;
  clear_core();

  core_reset := false;
  core_armed := true;
  core_request := false;
  acknowledge := false;
  accepted := false;

  fabric := FABRIC_IDLE;
  request := false;
  fabric_ack := false;
  fabric_ready := true;
  response := NO_RESPONSE;

  request_stale := false;
  load_unknown := false;
  staging_held := false;
  replays := REPLAYS;
  calm := false;
end;

-- ======================================================================
-- Link layer
-- ======================================================================

ruleset s : Source do

  rule "link presents first copy at the lowest open offset"
    !link[s].stopped & link[s].credits > 0 & link[s].next < TRANSFER
  ==>
  begin
    push_ingress(s, link[s].next, true);
    advance_link(s);
  end;

  ruleset i : Ahead do
    rule "link presents first copy out of order"
      !link[s].stopped & link[s].credits > 0 & !link[s].sent[i]
      & link[s].next + i < TRANSFER
    ==>
    begin
      push_ingress(s, link[s].next + i, true);
      link[s].sent[i] := true;
    end;

    rule "link replays an offset above the lowest open one"
      !link[s].stopped & link[s].credits > 0 & link[s].sent[i] & replays > 0
    ==>
    begin
      replays := replays - 1;
      push_ingress(s, link[s].next + i, false);
    end;
  endruleset;

  ruleset j : Back do
    rule "link replays an offset below the lowest open one"
      !link[s].stopped & link[s].credits > 0 & link[s].next >= j & replays > 0
    ==>
    begin
      replays := replays - 1;
      push_ingress(s, link[s].next - j, false);
    end;
  endruleset;

  rule "software stops the peer"
    !link[s].stopped & !exists i : Ahead do link[s].sent[i] endexists
  ==>
  begin
    link[s].stopped := true;
  end;

endruleset;

-- ======================================================================
-- Top: ingress, dispatch and per-slice credits
-- ======================================================================

ruleset s : Source do

  rule "ingress dispatches its oldest flit"
    ingress[s].count > 0
    & slice_credit[s][slice_of(ingress[s].entry[0].offset)] > 0
  ==>
  var k : Slice;
  begin
    k := slice_of(ingress[s].entry[0].offset);
    slice_credit[s][k] := slice_credit[s][k] - 1;

    assert queue[k][s].count < QUEUE_DEPTH "flit arrives at a full source queue";
    queue[k][s].entry[queue[k][s].count] := ingress[s].entry[0];
    queue[k][s].count := queue[k][s].count + 1;

    for i := 0 to LINK_CREDITS - 2 do
      ingress[s].entry[i] := ingress[s].entry[i + 1];
    endfor;
    undefine ingress[s].entry[LINK_CREDITS - 1];
    ingress[s].count := ingress[s].count - 1;

    assert link[s].credits < LINK_CREDITS "link credit returned beyond the ingress depth";
    link[s].credits := link[s].credits + 1;
  end;

endruleset;

-- ======================================================================
-- Slice: queue head, scoreboard and drain read
-- ======================================================================

ruleset k : Slice; s : Source do

  rule "queue head writes its line"
    queue[k][s].count > 0
    & distance(line_of(queue[k][s].entry[0].offset), ring[k][s].drain) < RING
    & !ring[k][s].mark[line_of(queue[k][s].entry[0].offset) % RING]
  ==>
  var n : Line;
  begin
    n := line_of(queue[k][s].entry[0].offset);
    assert isundefined(ring[k][s].stored[n % RING].line) "slot still holds an undrained line";
    ring[k][s].stored[n % RING].line := n;
    ring[k][s].stored[n % RING].first := queue[k][s].entry[0].first;
    ring[k][s].mark[n % RING] := true;
    pop_queue(k, s);
  end;

  rule "queue head drops a duplicate"
    queue[k][s].count > 0
    & ((distance(line_of(queue[k][s].entry[0].offset), ring[k][s].drain) < RING
        & ring[k][s].mark[line_of(queue[k][s].entry[0].offset) % RING])
       | distance(line_of(queue[k][s].entry[0].offset), ring[k][s].drain) >= HALF)
  ==>
  begin
    assert !queue[k][s].entry[0].first "first copy of a line dropped as a duplicate";
    pop_queue(k, s);
  end;

  rule "drain reads the next line"
    ring[k][s].mark[ring[k][s].drain % RING] & drain_path[k].count < DRAIN_DEPTH
  ==>
  var d : Line;
      c : 0..DRAIN_DEPTH;
  begin
    d := ring[k][s].drain;
    c := drain_path[k].count;
    drain_path[k].entry[c].source := s;
    drain_path[k].entry[c].line := d;
    drain_path[k].entry[c].data := ring[k][s].stored[d % RING];
    drain_path[k].entry[c].chunk_end := (d + 1) % CHUNK_LINES = 0;
    drain_path[k].count := c + 1;

    ring[k][s].mark[d % RING] := false;
    undefine ring[k][s].stored[d % RING];
    ring[k][s].drain := (d + 1) % LINES;
  end;

endruleset;

-- ======================================================================
-- Drain pin and chunk tracker
-- ======================================================================

ruleset k : Slice do

  rule "drain pin accepts a line"
    drain_path[k].count > 0
  ==>
  var line : Drained;
  begin
    line := drain_path[k].entry[0];
    for i := 1 to DRAIN_DEPTH - 1 do
      drain_path[k].entry[i - 1] := drain_path[k].entry[i];
    endfor;
    undefine drain_path[k].entry[DRAIN_DEPTH - 1];
    drain_path[k].count := drain_path[k].count - 1;

    assert line.line = expect[k][line.source] "line drained out of order or twice";
    assert line.data.line = line.line & line.data.first "drained line carries other data";
    expect[k][line.source] := (expect[k][line.source] + 1) % LINES;

    if line.chunk_end then
      assert chunk_pending[line.source][k] < PENDING_MAX "chunk tracker overflow";
      chunk_pending[line.source][k] := chunk_pending[line.source][k] + 1;
      if forall j : Slice do chunk_pending[line.source][j] > 0 endforall then
        for j : Slice do
          chunk_pending[line.source][j] := chunk_pending[line.source][j] - 1;
        endfor;
      endif;
    endif;
  end;

endruleset;

-- ======================================================================
-- LOAD handshake, fabric side
-- ======================================================================

rule "software writes CTRL.LOAD"
  fabric = FABRIC_IDLE & !request & response != OKAY
  & forall s : Source do link[s].stopped endforall
==>
begin
  response := NO_RESPONSE;
  if fabric_ready then
    request := true;
    request_stale := false;
    load_unknown := true;
    staging_held := true;
    fabric := FABRIC_REQUEST;
  else
    response := REFUSED;
  endif;
end;

rule "fabric sees the acknowledge"
  fabric = FABRIC_REQUEST & fabric_ack
==>
begin
  response := accepted ? OKAY : REFUSED;
  load_unknown := false;
  request := false;
  fabric := FABRIC_RELEASE;
end;

rule "fabric sees the core in reset"
  fabric = FABRIC_REQUEST & !fabric_ack & !fabric_ready
==>
begin
  response := REFUSED;
  load_unknown := false;
  request := false;
  fabric := FABRIC_RELEASE;
end;

rule "fabric sees the acknowledge low"
  fabric = FABRIC_RELEASE & !fabric_ack
==>
begin
  fabric := FABRIC_IDLE;
  staging_held := false;
end;

rule "software resumes the peers after a refused LOAD"
  response = REFUSED & !load_unknown
==>
begin
  response := NO_RESPONSE;
  for s : Source do
    link[s].stopped := false;
  endfor;
end;

rule "software restarts the peers after an accepted LOAD"
  response = OKAY
==>
begin
  response := NO_RESPONSE;
  for s : Source do
    if link[s].stopped then
      clear_link(s);
      link[s].stopped := false;
    endif;
  endfor;
end;

-- ======================================================================
-- LOAD handshake, core side
-- ======================================================================

rule "core sees the request low"
  !core_reset & !core_armed & !core_request
==>
begin
  core_armed := true;
end;

rule "core answers the request"
  core_running() & core_request & !acknowledge
==>
begin
  accepted := engine_idle();
  if accepted then
    assert staging_held "core copies the staging registers after software changed them";
    assert !request_stale "core takes a request raised before its reset";
    for k : Slice do
      for s : Source do
        ring[k][s].drain := 0;
        expect[k][s] := 0;
        chunk_pending[s][k] := 0;
      endfor;
    endfor;
    if !link_enabled then
      link_enabled := true;
      for s : Source do
        assert link[s].credits = 0 "link holds credits before the first LOAD";
        link[s].credits := LINK_CREDITS;
      endfor;
    endif;
  endif;
  acknowledge := true;
end;

rule "core drops the acknowledge"
  !core_reset & acknowledge & !core_request
==>
begin
  acknowledge := false;
  accepted := false;
end;

-- ======================================================================
-- Clock-domain crossings
-- ======================================================================

rule "request reaches the core"
  core_request != request
==>
begin
  core_request := request;
end;

rule "acknowledge reaches the fabric"
  fabric_ack != acknowledge & fabric != FABRIC_RESET
==>
begin
  fabric_ack := acknowledge;
end;

rule "core state reaches the fabric"
  fabric_ready != core_running() & fabric != FABRIC_RESET
==>
begin
  fabric_ready := core_running();
end;

-- ======================================================================
-- Resets
-- ======================================================================

rule "core reset asserted"
  !core_reset & !calm
==>
begin
  clear_core();
  for s : Source do
    clear_link(s);
    link[s].credits := 0;
  endfor;
  core_reset := true;
  core_armed := false;
  acknowledge := false;
  accepted := false;
  if request then
    request_stale := true;
  endif;
  load_unknown := false;
end;

-- The reset is held until the fabric has seen it and the request
-- synchronizer has caught up. This stands for the minimum of 4 clk cycles
-- plus the release delay, and needs a request synchronizer that the core
-- reset does not clear.
rule "core reset released"
  core_reset & !fabric_ready & core_request = request
==>
begin
  core_reset := false;
end;

-- The data path does not see a fabric reset, so it is only tried while
-- the peers are stopped, to keep the state space small.
rule "fabric reset asserted"
  fabric != FABRIC_RESET & !calm
  & forall s : Source do link[s].stopped endforall
==>
begin
  if fabric = FABRIC_REQUEST then
    response := NO_RESPONSE;
  endif;
  fabric := FABRIC_RESET;
  request := false;
end;

-- Held until the core has seen the request low, which hresetn's 4 hclk
-- cycles guarantee against the two-flop request synchronizer.
rule "fabric reset released"
  fabric = FABRIC_RESET & !core_request
==>
begin
  fabric_ack := true;
  fabric_ready := false;
  fabric := FABRIC_RELEASE;
end;

-- ======================================================================
-- Progress
-- ======================================================================

-- From here on neither clock domain is reset, so that the liveness check
-- below cannot escape a stuck state through a reset.
rule "environment calms down"
  !calm
==>
begin
  calm := true;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "link credits are conserved"
  forall s : Source do
    link_enabled & !core_reset
      ? link[s].credits + ingress[s].count = LINK_CREDITS
      : link[s].credits = 0 & ingress[s].count = 0
  endforall;

invariant "slice credits are conserved"
  forall s : Source do forall k : Slice do
    slice_credit[s][k] + queue[k][s].count = QUEUE_DEPTH
  endforall endforall;

invariant "marks agree with the stored lines"
  forall k : Slice do forall s : Source do forall i : Slot do
    ring[k][s].mark[i] = !isundefined(ring[k][s].stored[i].line)
  endforall endforall endforall;

liveness "every flit lands, every credit returns and every LOAD ends"
  calm & engine_idle() & fabric = FABRIC_IDLE & !acknowledge & !request;
