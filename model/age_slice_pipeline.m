-- ----------------------------------------------------------------------
-- age_slice_pipeline.m  Slice pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  SOURCES       : 2;
  RING          : 2;     -- slots per source, R = S/8 in the engine
  QUEUE_DEPTH   : 1;
  BANKS         : 2;

  -- The engine has four drain credits, for the output register and three
  -- hold entries. Two credits and one hold entry keep the same loop and
  -- bypass, and the full depth ran past five minutes.
  DRAIN_CREDITS : 2;
  HOLD_DEPTH    : 1;

  -- Line numbers run modulo LINES, which stands in for 1,024. A first
  -- copy can lie up to 2 * RING + QUEUE_DEPTH - 2 lines ahead of its
  -- drain pointer, and LINES / 2 must exceed that, or the head takes it
  -- for a drained line.
  LINES         : 16;
  HALF          : LINES / 2;

  -- With one slice a region of S lines is a ring of S slots, so the link
  -- presents up to RING - 1 offsets above the lowest one not yet
  -- presented, and replays up to RING offsets below it.
  SPAN          : RING - 1;
  LAG           : RING;
  REPLAYS       : false;  -- replayed copies ran past five minutes
  LOADS         : true;

  -- Cycles from stopping the peers to the LOAD's accept. The top's idle
  -- view is three registers old but covers the cycle of a dispatch, so
  -- the accept may follow at once.
  LOAD_GAP      : 0;

  -- link actions of one source in one cycle
  ACT_IDLE      : 0;
  ACT_FIRST     : 1;                  -- next + 0 .. next + SPAN
  ACT_BEHIND    : ACT_FIRST + RING;   -- replay of next - 1 .. next - LAG
  ACT_AHEAD     : ACT_BEHIND + LAG;   -- replay of next + 1 .. next + SPAN
  ACTIONS       : ACT_AHEAD + SPAN;

  -- software actions in one cycle
  CTL_NONE      : 0;
  CTL_STOP      : 1;
  CTL_LOAD      : 2;

-- ======================================================================
-- Types
-- ======================================================================

type
  Source  : 0..SOURCES - 1;
  Slot    : 0..RING - 1;
  Line    : 0..LINES - 1;
  Bank    : 0..BANKS - 1;
  Entry   : 0..QUEUE_DEPTH - 1;
  Hold    : 0..HOLD_DEPTH - 1;
  Ahead   : 1..SPAN;
  Action  : 0..ACTIONS - 1;
  Control : 0..2;
  Winner  : 0..SOURCES;               -- SOURCES for no winner

  Requests : array [Source] of boolean;

  -- Data is the line number of the flit and whether it is the first
  -- copy, so that a wrong line or a replayed copy shows at the pin.
  Flit : record
    line  : Line;
    first : boolean;
  end;

  Drained : record
    source : Source;
    line   : Line;
    data   : Flit;
  end;

  Queue : record
    count    : 0..QUEUE_DEPTH;
    entry    : array [Entry] of Flit;
    distance : array [Entry] of Line;
    marked   : array [Entry] of boolean;
  end;

  Link : record
    next   : Line;
    ahead  : array [Ahead] of boolean;
    behind : 0..LAG;
  end;

  Phase : enum { RUNNING, STOPPED, LOADING };

-- ======================================================================
-- State
-- ======================================================================

var
  -- link and software
  link            : array [Source] of Link;
  phase           : Phase;
  stop_age        : 0..LOAD_GAP;
  accept_stage    : 0..2;

  -- top: per-slice credit counters, spine station, idle views
  credit_count    : array [Source] of 0..QUEUE_DEPTH;
  credit_returned : array [Source] of boolean;
  spine_valid     : array [Source] of boolean;
  spine           : array [Source] of Flit;
  ingress_empty   : boolean;
  slice_idle_seen : boolean;
  core_idle       : boolean;

  -- slice: input register and source queues
  load            : boolean;
  lane_valid      : array [Source] of boolean;
  lane            : array [Source] of Flit;
  queue           : array [Source] of Queue;

  -- slice: scoreboard, pointers, banks
  mark            : array [Source] of array [Slot] of boolean;
  pointer         : array [Source] of Line;
  drain_marked    : array [Source] of boolean;
  sram            : array [Source] of array [Slot] of Flit;
  bank_last       : array [Bank] of Source;
  drain_last      : Source;

  -- slice: read command, read data and drain buffer
  read_valid      : boolean;
  read_source     : Source;
  read_line       : Line;
  fetch_valid     : boolean;
  fetch           : Drained;
  drain_credits   : 0..DRAIN_CREDITS;
  hold            : array [Hold] of Drained;
  hold_count      : 0..HOLD_DEPTH;
  out_valid       : boolean;
  out             : Drained;

  -- slice: registered outputs
  credit_return   : array [Source] of boolean;
  idle            : boolean;

  -- drain pin observer
  expect          : array [Source] of Line;

-- ======================================================================
-- Helpers
-- ======================================================================

function distance(n : Line; d : Line) : Line;
begin
  return (n + LINES - d) % LINES;
end;

function slot_of(n : Line) : Slot;
begin
  return n % RING;
end;

-- Regions are RING slots long and aligned, source s at base s * RING, so
-- the bank has the form (p[0] + s) mod 2 of the engine's (p[1:0] + s) mod 4.
function bank_of(s : Source; i : Slot) : Bank;
begin
  return ((s * RING + i) % BANKS + s) % BANKS;
end;

-- lowest requester above the last winner, else the lowest overall
function round_robin(request : Requests; last : Source) : Winner;
var candidate : Source;
begin
  for i := 1 to SOURCES do
    candidate := (last + i) % SOURCES;
    if request[candidate] then
      return candidate;
    endif;
  endfor;
  return SOURCES;
end;

function link_quiet(s : Source) : boolean;
begin
  return forall i : Ahead do !link[s].ahead[i] endforall;
end;

function slice_empty() : boolean;
begin
  return !read_valid & !fetch_valid & !out_valid & hold_count = 0
       & forall s : Source do
           !lane_valid[s] & queue[s].count = 0
           & forall i : Slot do !mark[s][i] endforall
         endforall;
end;

function shifted(n : Line; k : Line) : Line;
begin
  return (n + LINES - k) % LINES;
end;

-- Every rule reads line numbers only through their slot and their
-- distance to the drain pointer, so moving all lines of one source back
-- by whole rings changes no behaviour. Doing it after every cycle keeps
-- the drain pointer in the first ring and stops the states from
-- repeating for every lap of the line numbers.
procedure normalize(s : Source);
var k : Line;
begin
  k := pointer[s] - pointer[s] % RING;
  if k = 0 then
    return;
  endif;

  pointer[s] := shifted(pointer[s], k);
  link[s].next := shifted(link[s].next, k);
  expect[s] := shifted(expect[s], k);
  if spine_valid[s] then
    spine[s].line := shifted(spine[s].line, k);
  endif;
  if lane_valid[s] then
    lane[s].line := shifted(lane[s].line, k);
  endif;
  for e : Entry do
    if e < queue[s].count then
      queue[s].entry[e].line := shifted(queue[s].entry[e].line, k);
    endif;
  endfor;
  for i : Slot do
    if !isundefined(sram[s][i].line) then
      sram[s][i].line := shifted(sram[s][i].line, k);
    endif;
  endfor;
  if read_valid & read_source = s then
    read_line := shifted(read_line, k);
  endif;
  if fetch_valid & fetch.source = s then
    fetch.line := shifted(fetch.line, k);
    fetch.data.line := shifted(fetch.data.line, k);
  endif;
  for h : Hold do
    if h < hold_count & hold[h].source = s then
      hold[h].line := shifted(hold[h].line, k);
      hold[h].data.line := shifted(hold[h].data.line, k);
    endif;
  endfor;
  if out_valid & out.source = s then
    out.line := shifted(out.line, k);
    out.data.line := shifted(out.data.line, k);
  endif;
end;

-- Guard of one link action, and the flit that it presents.
function link_allows(s : Source; a : Action) : boolean;
begin
  if a = ACT_IDLE then
    return true;
  endif;
  if phase != RUNNING
     | !(credit_count[s] != 0 | credit_returned[s]) then
    return false;
  endif;
  if a = ACT_FIRST then
    return true;
  elsif a < ACT_BEHIND then
    return !link[s].ahead[a - ACT_FIRST];
  elsif a < ACT_AHEAD then
    return REPLAYS & a - ACT_BEHIND + 1 <= link[s].behind;
  else
    return REPLAYS & link[s].ahead[a - ACT_AHEAD + 1];
  endif;
end;

function link_offset(s : Source; a : Action) : Line;
begin
  if a < ACT_BEHIND then
    return (link[s].next + a - ACT_FIRST) % LINES;
  elsif a < ACT_AHEAD then
    return (link[s].next + LINES - (a - ACT_BEHIND + 1)) % LINES;
  else
    return (link[s].next + a - ACT_AHEAD + 1) % LINES;
  endif;
end;

procedure link_present(s : Source; a : Action);
var again : boolean;
begin
  if a = ACT_FIRST then
    again := true;
    while again do
      again := link[s].ahead[1];
      for i : Ahead do
        if i < SPAN then
          link[s].ahead[i] := link[s].ahead[i + 1];
        endif;
      endfor;
      link[s].ahead[SPAN] := false;
      link[s].next := (link[s].next + 1) % LINES;
      if link[s].behind < LAG then
        link[s].behind := link[s].behind + 1;
      endif;
    endwhile;
  elsif a < ACT_BEHIND then
    link[s].ahead[a - ACT_FIRST] := true;
  endif;
end;

-- ======================================================================
-- Start, after the first accepted LOAD
-- ======================================================================

startstate
begin
  for s : Source do
    link[s].next := 0;
    for i : Ahead do
      link[s].ahead[i] := false;
    endfor;
    link[s].behind := 0;

    credit_count[s] := QUEUE_DEPTH;
    credit_returned[s] := false;
    spine_valid[s] := false;
    undefine spine[s];

    lane_valid[s] := false;
    undefine lane[s];
    queue[s].count := 0;
    undefine queue[s].entry;
    undefine queue[s].distance;
    undefine queue[s].marked;

    for i : Slot do
      mark[s][i] := false;
      undefine sram[s][i];
    endfor;
    pointer[s] := 0;
    drain_marked[s] := false;
    credit_return[s] := false;
    expect[s] := 0;
  endfor;
  phase := RUNNING;
  stop_age := 0;
  accept_stage := 0;
  ingress_empty := true;
  slice_idle_seen := true;
  core_idle := true;
  load := false;

  for b : Bank do
    bank_last[b] := SOURCES - 1;
  endfor;
  drain_last := SOURCES - 1;

  read_valid := false;
  undefine read_source;
  undefine read_line;
  fetch_valid := false;
  undefine fetch;
  drain_credits := DRAIN_CREDITS;
  undefine hold;
  hold_count := 0;
  out_valid := false;
  undefine out;
  idle := true;
end;

-- ======================================================================
-- Clock edge
-- ======================================================================

ruleset a0 : Action; a1 : Action; ready : boolean; control : Control do
  rule "clock"
    link_allows(0, a0) & link_allows(1, a1)
    & (control != CTL_STOP
       | (LOADS & phase = RUNNING & link_quiet(0) & link_quiet(1)
          & a0 = ACT_IDLE & a1 = ACT_IDLE))
    & (control != CTL_LOAD
       | (LOADS & phase = STOPPED & stop_age = LOAD_GAP & core_idle))
  ==>
  var
    action      : array [Source] of Action;
    want        : Requests;
    duplicate   : Requests;
    drain_want  : Requests;
    granted     : Requests;
    advance     : Requests;
    pop         : Requests;
    head_slot   : array [Source] of Slot;
    head_bank   : array [Source] of Bank;
    drain_slot  : array [Source] of Slot;
    request     : Requests;
    winner      : Winner;
    busy        : boolean;
    issue       : boolean;
    picked      : Source;
    read_slot   : Slot;
    read_bank   : Bank;
    read_data   : Flit;
    in_ring     : boolean;
    gone        : boolean;
    taken       : boolean;
    out_free    : boolean;
    hold_any    : boolean;
    hold_push   : boolean;
    hold_pop    : boolean;
    next_idle   : boolean;
    next_core_idle     : boolean;
    next_ingress_empty : boolean;
    lane_flit   : Flit;
    lane_marked : boolean;
    was         : Queue;
    slot        : Slot;
    ahead_slot  : Slot;
    line        : Drained;
  begin
    action[0] := a0;
    action[1] := a1;

    assert !(load & !slice_empty()) "LOAD while the slice holds a flit or a line";
    next_core_idle := ingress_empty & slice_idle_seen
                      & forall s : Source do !spine_valid[s] endforall;
    next_ingress_empty := forall s : Source do
                            action[s] = ACT_IDLE
                            & credit_count[s] + (credit_returned[s] ? 1 : 0) = QUEUE_DEPTH
                          endforall;

    -- --------------------------------------------------------------
    -- Queue heads
    -- --------------------------------------------------------------
    for s : Source do
      want[s] := false;
      duplicate[s] := false;
      head_slot[s] := 0;
      head_bank[s] := 0;
      if queue[s].count > 0 then
        in_ring := queue[s].distance[0] < RING;
        gone := queue[s].distance[0] >= HALF;
        want[s] := in_ring & !queue[s].marked[0];
        duplicate[s] := (in_ring & queue[s].marked[0]) | gone;
        head_slot[s] := slot_of(queue[s].entry[0].line);
        head_bank[s] := bank_of(s, head_slot[s]);
        assert !(duplicate[s] & queue[s].entry[0].first)
          "first copy of a line dropped as a duplicate";
      endif;
      drain_slot[s] := slot_of(pointer[s]);
    endfor;

    -- --------------------------------------------------------------
    -- Drain choice
    -- --------------------------------------------------------------
    for s : Source do
      drain_want[s] := drain_credits != 0 & drain_marked[s];
      advance[s] := false;
    endfor;
    winner := round_robin(drain_want, drain_last);
    issue := winner != SOURCES;
    if issue then
      picked := winner;
      advance[picked] := true;
    endif;

    -- --------------------------------------------------------------
    -- Bank arbitration, drain read first
    -- --------------------------------------------------------------
    for s : Source do
      granted[s] := false;
    endfor;
    read_slot := 0;
    read_bank := 0;
    if read_valid then
      read_slot := slot_of(read_line);
      read_bank := bank_of(read_source, read_slot);
    endif;
    for b : Bank do
      busy := read_valid & read_bank = b;
      for s : Source do
        request[s] := want[s] & head_bank[s] = b & !busy;
      endfor;
      winner := round_robin(request, bank_last[b]);
      if winner != SOURCES then
        picked := winner;
        granted[picked] := true;
        bank_last[b] := picked;
      endif;
    endfor;
    for s : Source do
      pop[s] := granted[s] | duplicate[s];
    endfor;

    -- --------------------------------------------------------------
    -- SRAM read, then writes
    -- --------------------------------------------------------------
    if read_valid then
      assert !isundefined(sram[read_source][read_slot].line)
        "drain read of an empty slot";
      read_data := sram[read_source][read_slot];
      undefine sram[read_source][read_slot];
    endif;
    for s : Source do
      if granted[s] then
        assert !(read_valid & head_bank[s] = read_bank)
          "write and drain read on one single-port bank";
        assert isundefined(sram[s][head_slot[s]].line)
          "write over an undrained line";
        sram[s][head_slot[s]] := queue[s].entry[0];
      endif;
    endfor;

    -- --------------------------------------------------------------
    -- Idle, from this cycle's state
    -- --------------------------------------------------------------
    next_idle := slice_empty() & forall s : Source do !spine_valid[s] endforall;

    -- --------------------------------------------------------------
    -- Drain buffer and pin
    -- --------------------------------------------------------------
    taken := out_valid & ready;
    out_free := !out_valid | ready;
    hold_any := hold_count != 0;
    hold_pop := out_free & hold_any;
    hold_push := fetch_valid & !(out_free & !hold_any);

    if taken then
      line := out;
      assert line.line = expect[line.source] "line drained out of order or twice";
      assert line.data.line = line.line & line.data.first
        "drained line carries other data";
      expect[line.source] := (expect[line.source] + 1) % LINES;
    endif;

    if out_free then
      out_valid := hold_any | fetch_valid;
      if hold_any then
        out := hold[0];
      elsif fetch_valid then
        out := fetch;
      else
        undefine out;
      endif;
    endif;

    assert !(hold_push & !hold_pop & hold_count = HOLD_DEPTH) "hold entries overflow";
    -- The hold entries are kept as a shifting FIFO. The engine's ring
    -- pointers give the same order and only rotate the states.
    if hold_pop then
      for h : Hold do
        if h + 1 < hold_count then
          hold[h] := hold[h + 1];
        endif;
      endfor;
      undefine hold[hold_count - 1];
      hold_count := hold_count - 1;
    endif;
    if hold_push then
      hold[hold_count] := fetch;
      hold_count := hold_count + 1;
    endif;

    assert !(issue & drain_credits = 0) "drain read without buffer room";
    drain_credits := drain_credits - (issue ? 1 : 0) + (taken ? 1 : 0);

    -- --------------------------------------------------------------
    -- Read data and read command registers
    -- --------------------------------------------------------------
    fetch_valid := read_valid;
    if read_valid then
      fetch.source := read_source;
      fetch.line := read_line;
      fetch.data := read_data;
    else
      undefine fetch;
    endif;

    read_valid := issue;
    if issue then
      for s : Source do
        if advance[s] then
          read_source := s;
          read_line := pointer[s];
          drain_last := s;
        endif;
      endfor;
    else
      undefine read_source;
      undefine read_line;
    endif;

    -- --------------------------------------------------------------
    -- Source queues, with distance and mark kept per entry
    -- --------------------------------------------------------------
    for s : Source do
      was := queue[s];
      assert !(lane_valid[s] & !pop[s] & was.count = QUEUE_DEPTH)
        "flit arrives at a full source queue";

      -- entries that stay move up on a pop
      for k : Entry do
        if k < was.count then
          slot := slot_of(was.entry[k].line);
          if advance[s] then
            was.distance[k] := (was.distance[k] + LINES - 1) % LINES;
          endif;
          was.marked[k] := (was.marked[k] | (granted[s] & head_slot[s] = slot))
                           & !(advance[s] & drain_slot[s] = slot);
        endif;
      endfor;
      if pop[s] then
        for k : Entry do
          if k + 1 < was.count then
            was.entry[k] := was.entry[k + 1];
            was.distance[k] := was.distance[k + 1];
            was.marked[k] := was.marked[k + 1];
          endif;
        endfor;
        undefine was.entry[was.count - 1];
        undefine was.distance[was.count - 1];
        undefine was.marked[was.count - 1];
        was.count := was.count - 1;
      endif;

      -- input register joins behind the last entry
      if lane_valid[s] then
        lane_flit := lane[s];
        slot := slot_of(lane_flit.line);
        lane_marked := (mark[s][slot] | (granted[s] & head_slot[s] = slot))
                       & !(advance[s] & drain_slot[s] = slot);
        was.entry[was.count] := lane_flit;
        was.distance[was.count] := (distance(lane_flit.line, pointer[s])
                                    + LINES - (advance[s] ? 1 : 0)) % LINES;
        was.marked[was.count] := lane_marked;
        was.count := was.count + 1;
      endif;
      queue[s] := was;
    endfor;

    -- --------------------------------------------------------------
    -- Scoreboard and drain pointers
    -- --------------------------------------------------------------
    for s : Source do
      ahead_slot := slot_of((pointer[s] + 1) % LINES);
      if load then
        drain_marked[s] := false;
        pointer[s] := 0;
      elsif advance[s] then
        drain_marked[s] := mark[s][ahead_slot] | (granted[s] & head_slot[s] = ahead_slot);
        pointer[s] := (pointer[s] + 1) % LINES;
      else
        drain_marked[s] := drain_marked[s] | (granted[s] & head_slot[s] = drain_slot[s]);
      endif;

      if advance[s] then
        mark[s][drain_slot[s]] := false;
      endif;
      if granted[s] then
        mark[s][head_slot[s]] := true;
      endif;
    endfor;

    -- --------------------------------------------------------------
    -- Credits, spine and input registers
    -- --------------------------------------------------------------
    for s : Source do
      assert !(credit_count[s] + (credit_returned[s] ? 1 : 0) > QUEUE_DEPTH)
        "slice credit returned twice";
      credit_count[s] := credit_count[s] + (credit_returned[s] ? 1 : 0)
                         - (action[s] != ACT_IDLE ? 1 : 0);
      credit_returned[s] := credit_return[s];
      credit_return[s] := pop[s];

      lane_valid[s] := spine_valid[s];
      if spine_valid[s] then
        lane[s] := spine[s];
      else
        undefine lane[s];
      endif;

      spine_valid[s] := action[s] != ACT_IDLE;
      if action[s] != ACT_IDLE then
        spine[s].line := link_offset(s, action[s]);
        spine[s].first := action[s] < ACT_BEHIND;
        link_present(s, action[s]);
      else
        undefine spine[s];
      endif;
    endfor;

    -- --------------------------------------------------------------
    -- Idle views and LOAD
    -- --------------------------------------------------------------
    core_idle := next_core_idle;
    ingress_empty := next_ingress_empty;
    slice_idle_seen := idle;
    idle := next_idle;

    -- The link restarts at offset 0 at the edge that resets the pointers.
    if load then
      for s : Source do
        link[s].next := 0;
        link[s].behind := 0;
        expect[s] := 0;
      endfor;
      phase := RUNNING;
      stop_age := 0;
    endif;
    -- accept, two registers, then the slice's own load register
    load := accept_stage = 2;
    if accept_stage = 2 then
      accept_stage := 0;
    elsif accept_stage = 1 then
      accept_stage := 2;
    endif;
    if control = CTL_LOAD then
      accept_stage := 1;
      phase := LOADING;
    endif;

    if control = CTL_STOP then
      phase := STOPPED;
      stop_age := 0;
    elsif phase = STOPPED & stop_age < LOAD_GAP then
      stop_age := stop_age + 1;
    endif;

    for s : Source do
      normalize(s);
    endfor;
  end;
endruleset;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "slice credits are conserved"
  forall s : Source do
    credit_count[s] + (credit_returned[s] ? 1 : 0) + (credit_return[s] ? 1 : 0)
    + (spine_valid[s] ? 1 : 0) + (lane_valid[s] ? 1 : 0) + queue[s].count
    = QUEUE_DEPTH
  endforall;

invariant "drain credits are conserved"
  drain_credits + (read_valid ? 1 : 0) + (fetch_valid ? 1 : 0) + hold_count
  + (out_valid ? 1 : 0) = DRAIN_CREDITS;

-- A slot holds a line from its write until the SRAM read, one cycle after
-- its mark is cleared.
invariant "each slot holds one undrained line of its own"
  forall s : Source do forall i : Slot do
    (!isundefined(sram[s][i].line)
      = (mark[s][i] | (read_valid & read_source = s & slot_of(read_line) = i)))
    & (mark[s][i]
      -> sram[s][i].line % RING = i & distance(sram[s][i].line, pointer[s]) < RING)
  endforall endforall;

invariant "queue entries track the drain pointer and the marks"
  forall s : Source do forall k : Entry do
    k < queue[s].count
    -> queue[s].distance[k] = distance(queue[s].entry[k].line, pointer[s])
       & queue[s].marked[k] = mark[s][slot_of(queue[s].entry[k].line)]
  endforall endforall;

invariant "drain mark follows the pointer"
  forall s : Source do
    drain_marked[s] = mark[s][slot_of(pointer[s])]
  endforall;

liveness "every presented flit drains and every credit returns"
  forall s : Source do
    link_quiet(s) & !spine_valid[s] & !lane_valid[s] & queue[s].count = 0
    & pointer[s] = link[s].next & expect[s] = link[s].next
    & credit_count[s] = QUEUE_DEPTH & !credit_returned[s] & !credit_return[s]
  endforall
  & drain_credits = DRAIN_CREDITS;
