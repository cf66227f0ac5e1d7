-- ============================================================================
-- wam_protocol.m: park, wake, removal and timeout messages
-- ============================================================================

const
  WARPS          : 3;
  SETS           : 1;
  WAYS           : 2;
  MAX_TIMEOUT    : 1;
  ROGUE_PARKS    : false;
  CHECK_LIVENESS : false;

  -- false: a set's in-flight bit clears once the router sees the set occupied
  -- true:  each park keeps its set in flight until its own placement is seen
  HOLD_FILTER : false;

type
  warp_t       : 0..WARPS-1;
  sm_t         : 0..1;
  set_t        : 0..SETS-1;
  way_t        : 0..WAYS-1;
  bit_t        : 0..1;
  timeout_t    : 0..MAX_TIMEOUT;

  reason_t     : enum { WRITE, TIMEOUT, REMOVED, SPURIOUS };
  request_t    : enum { PARK, REMOVE };
  op_t         : enum { OP_WRITE, OP_ATOMIC, OP_PARK, OP_REMOVE, OP_FLUSH };
  warp_state_t : enum { IDLE, REQUESTED, PARKED, REMOVE_WANTED, REMOVE_SENT };
  in_flight_t  : enum { ABSENT, CHOSEN, PLACED };

  sm_warp_t : record
    state   : warp_state_t;
    word    : set_t;
    timeout : timeout_t;
    armed   : boolean;
    owed    : boolean;
  end;

  port_t : record
    valid : boolean;
    op    : request_t;
    warp  : warp_t;
    rogue : boolean;
  end;

  event_t : record
    valid  : boolean;
    atomic : boolean;
    value  : bit_t;
  end;

  feed_t : record
    valid   : boolean;
    op      : op_t;
    set     : set_t;
    value   : bit_t;
    warp    : warp_t;
    timeout : timeout_t;
  end;

  way_entry_t : record
    valid   : boolean;
    warp    : warp_t;
    timed   : boolean;
    counter : timeout_t;
  end;

  wake_t : record
    valid  : boolean;
    reason : reason_t;
  end;

var
  -- SMs and their park ports
  memory     : array [set_t] of bit_t;
  sm_warp    : array [warp_t] of sm_warp_t;
  port       : array [sm_t] of port_t;
  rogue_used : boolean;

  -- park controller
  parked     : array [warp_t] of boolean;
  pending    : array [warp_t] of wake_t;
  directory  : array [warp_t] of set_t;
  park_error : boolean;

  -- set filter, source queues and flush bits
  occupancy_seen : array [set_t] of boolean;
  set_in_flight  : array [set_t] of boolean;
  park_in_flight : array [warp_t] of in_flight_t;
  queue          : array [set_t] of event_t;
  flush          : array [set_t] of boolean;

  -- bank
  feed : feed_t;
  way  : array [set_t] of array [way_t] of way_entry_t;

  -- wake ports
  last_sent : array [sm_t] of warp_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Warps 0 and 1 belong to SM0, warp 2 to SM1.
function sm_of(w : warp_t) : sm_t;
begin
  if w = 2 then
    return 1;
  end;
  return 0;
end;

-- Set s of the one bank holds word s only. Word 0 is global and comes on the
-- L2 tap. With two sets, word 1 is a shared word of SM0 that SM1 cannot watch.
function may_watch(w : warp_t; s : set_t) : boolean;
begin
  return s = 0 | sm_of(w) = 0;
end;

-- Only warp 0 parks with a timeout.
function timeout_of(w : warp_t) : timeout_t;
begin
  if w = 0 then
    return MAX_TIMEOUT;
  end;
  return 0;
end;

-- Every park is EQ. Warps 0 and 2 wait for 1, warp 1 waits for 0.
function compare_value(w : warp_t) : bit_t;
begin
  if w = 1 then
    return 0;
  end;
  return 1;
end;

function occupied(s : set_t) : boolean;
begin
  return exists i : way_t do way[s][i].valid end;
end;

function holds(s : set_t; w : warp_t) : boolean;
begin
  return exists i : way_t do way[s][i].valid & way[s][i].warp = w end;
end;

function filter_hit(s : set_t) : boolean;
begin
  if HOLD_FILTER then
    return occupancy_seen[s]
         | exists w : warp_t do
             park_in_flight[w] != ABSENT & directory[w] = s
           end;
  end;
  return occupancy_seen[s] | set_in_flight[s];
end;

function live(w : warp_t) : boolean;
begin
  return sm_warp[w].state = PARKED
       | sm_warp[w].state = REMOVE_WANTED
       | sm_warp[w].state = REMOVE_SENT;
end;

function waiting(w : warp_t) : boolean;
begin
  return live(w) & !pending[w].valid;
end;

-- The next wake of SM k in cyclic warp order after the last warp it sent.
-- Model warps of one SM are numbered in the order of their warps in the SM.
function next_wake(k : sm_t; w : warp_t) : boolean;
var i : warp_t;
begin
  if isundefined(last_sent[k]) then
    return true;
  end;
  for step := 1 to WARPS do
    i := (last_sent[k] + step) % WARPS;
    if sm_of(i) = k & pending[i].valid then
      return i = w;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return !feed.valid
       & (forall k : sm_t do !port[k].valid end)
       & (forall s : set_t do !queue[s].valid & !flush[s] end)
       & (forall w : warp_t do sm_warp[w].state != REMOVE_WANTED end);
end;

function quiet() : boolean;
begin
  return drained()
       & forall w : warp_t do sm_warp[w].state = IDLE & !pending[w].valid end;
end;

procedure clear_warp(w : warp_t);
begin
  sm_warp[w].state := IDLE;
  undefine sm_warp[w].word;
  undefine sm_warp[w].timeout;
  undefine sm_warp[w].armed;
  undefine sm_warp[w].owed;
end;

procedure clear_way(s : set_t; i : way_t);
begin
  way[s][i].valid := false;
  undefine way[s][i].warp;
  undefine way[s][i].timed;
  undefine way[s][i].counter;
end;

procedure clear_feed();
begin
  undefine feed;
  feed.valid := false;
end;

-- The wake path from the bank to the pending bits has a fixed latency and
-- no other message can pass a wake on it, so the wake lands in one step.
procedure wake(w : warp_t; reason : reason_t);
begin
  assert parked[w] "wake for a warp that is not parked";
  assert !pending[w].valid "second wake while one is pending";
  parked[w] := false;
  undefine directory[w];
  park_in_flight[w] := ABSENT;
  pending[w].valid := true;
  pending[w].reason := reason;
  if live(w) then
    sm_warp[w].owed := false;
  end;
end;

procedure wake_way(s : set_t; i : way_t; reason : reason_t);
begin
  wake(way[s][i].warp, reason);
  clear_way(s, i);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for s : set_t do
    memory[s] := 0;
    occupancy_seen[s] := false;
    set_in_flight[s] := false;
    flush[s] := false;
    undefine queue[s];
    queue[s].valid := false;
    for i : way_t do
      clear_way(s, i);
    end;
  end;

  for w : warp_t do
    clear_warp(w);
    parked[w] := false;
    undefine pending[w];
    pending[w].valid := false;
    undefine directory[w];
    park_in_flight[w] := ABSENT;
  end;

  for k : sm_t do
    undefine port[k];
    port[k].valid := false;
    undefine last_sent[k];
  end;

  clear_feed();
  rogue_used := false;
  park_error := false;
end;

-- ============================================================================
-- SM side
-- ============================================================================

ruleset w : warp_t; s : set_t do
  rule "SM requests a park"
    sm_warp[w].state = IDLE & !port[sm_of(w)].valid & may_watch(w, s)
  ==>
  begin
    sm_warp[w].state := REQUESTED;
    sm_warp[w].word := s;
    sm_warp[w].timeout := timeout_of(w);
    sm_warp[w].armed := false;
    sm_warp[w].owed := false;
    port[sm_of(w)].valid := true;
    port[sm_of(w)].op := PARK;
    port[sm_of(w)].warp := w;
    port[sm_of(w)].rogue := false;
  end;
end;

-- A faulty SM parks a warp that still waits for its wake, on word 0 and
-- without a timeout.
ruleset w : warp_t do
  rule "SM parks a waiting warp again"
    ROGUE_PARKS & !rogue_used & live(w) & !port[sm_of(w)].valid
  ==>
  begin
    rogue_used := true;
    port[sm_of(w)].valid := true;
    port[sm_of(w)].op := PARK;
    port[sm_of(w)].warp := w;
    port[sm_of(w)].rogue := true;
  end;
end;

-- Arming stands for cycle A. The park is on the feed or in the bank by then,
-- so every later event reaches the bank behind it. The SM's second read is
-- taken in the same step.
ruleset w : warp_t do
  rule "park arms and the SM reads the word again"
    sm_warp[w].state = PARKED & !sm_warp[w].armed
  ==>
  begin
    assert !waiting(w) | holds(sm_warp[w].word, w)
         | (feed.valid & feed.op = OP_PARK & feed.warp = w)
      "park armed before it reached the feed";
    sm_warp[w].armed := true;
    if memory[sm_warp[w].word] = compare_value(w) then
      sm_warp[w].owed := waiting(w);
      sm_warp[w].state := REMOVE_WANTED;
    end;
  end;

  rule "SM requests a removal"
    sm_warp[w].state = REMOVE_WANTED & !port[sm_of(w)].valid
  ==>
  begin
    sm_warp[w].state := REMOVE_SENT;
    port[sm_of(w)].valid := true;
    port[sm_of(w)].op := REMOVE;
    port[sm_of(w)].warp := w;
    port[sm_of(w)].rogue := false;
  end;
end;

-- ============================================================================
-- Writes on the snoop ports and the L2 tap
-- ============================================================================

-- The write and its snoop are one step and the filter acts at once. An
-- atomic is modelled as leaving the word unchanged, since a later full write
-- can give it any value.
ruleset s : set_t; atomic : boolean; v : bit_t do
  rule "write on the word"
    !atomic | v = memory[s]
  ==>
  begin
    memory[s] := v;

    for w : warp_t do
      if waiting(w) then
        if sm_warp[w].armed & sm_warp[w].word = s & (atomic | v = compare_value(w)) then
          sm_warp[w].owed := true;
        end;
      end;
    end;

    if filter_hit(s) then
      if queue[s].valid then
        flush[s] := true;
      else
        queue[s].valid := true;
        queue[s].atomic := atomic;
        if atomic then
          undefine queue[s].value;
        else
          queue[s].value := v;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Router: park controller, feed and occupancy
-- ============================================================================

-- The directory serves one request at a time and puts a park or removal on
-- the feed ahead of every queued event.
ruleset k : sm_t do
  rule "directory takes a request"
    port[k].valid & !feed.valid
  ==>
  var w : warp_t;
  begin
    w := port[k].warp;

    if port[k].op = PARK then
      if parked[w] | pending[w].valid then
        assert port[k].rogue "a legitimate park taken as a protocol error";
        park_error := true;
      else
        if port[k].rogue then
          assert sm_warp[w].state = IDLE "rogue park accepted while the warp waits";
          sm_warp[w].word := 0;
          sm_warp[w].timeout := 0;
          sm_warp[w].armed := false;
          sm_warp[w].owed := false;
        else
          assert sm_warp[w].state = REQUESTED "park taken from a warp that did not request it";
        end;
        sm_warp[w].state := PARKED;

        directory[w] := sm_warp[w].word;
        parked[w] := true;
        if HOLD_FILTER then
          park_in_flight[w] := CHOSEN;
        else
          set_in_flight[sm_warp[w].word] := true;
        end;

        feed.valid := true;
        feed.op := OP_PARK;
        feed.set := sm_warp[w].word;
        feed.warp := w;
        feed.timeout := sm_warp[w].timeout;
      end;

    else
      -- A warp that is not parked has no live directory entry, and its
      -- removal would find no record in any set.
      if parked[w] then
        assert sm_warp[w].state != REQUESTED "removal overtakes its park's directory write";
        assert directory[w] = sm_warp[w].word "removal reads another park's directory entry";
        feed.valid := true;
        feed.op := OP_REMOVE;
        feed.set := directory[w];
        feed.warp := w;
      end;
    end;

    undefine port[k];
    port[k].valid := false;
  end;
end;

ruleset s : set_t do
  rule "router feeds a queued event"
    queue[s].valid & !feed.valid
  ==>
  begin
    feed.valid := true;
    if queue[s].atomic then
      feed.op := OP_ATOMIC;
    else
      feed.op := OP_WRITE;
      feed.value := queue[s].value;
    end;
    feed.set := s;
    undefine queue[s];
    queue[s].valid := false;
  end;

  rule "router feeds a flush"
    flush[s] & !feed.valid
  ==>
  begin
    feed.valid := true;
    feed.op := OP_FLUSH;
    feed.set := s;
    flush[s] := false;
  end;

  rule "router samples occupancy"
    occupancy_seen[s] != occupied(s)
    | (!HOLD_FILTER & set_in_flight[s] & occupied(s))
    | (HOLD_FILTER & exists w : warp_t do
         park_in_flight[w] = PLACED & directory[w] = s
       end)
  ==>
  begin
    occupancy_seen[s] := occupied(s);
    if HOLD_FILTER then
      for w : warp_t do
        if park_in_flight[w] = PLACED & directory[w] = s then
          park_in_flight[w] := ABSENT;
        end;
      end;
    elsif occupied(s) then
      set_in_flight[s] := false;
    end;
  end;
end;

-- One wake at a time, in cyclic warp order after the last warp sent. The
-- last warp is forgotten while the port has no pending wake, so the first
-- wake after an idle port may be any pending warp of its SM.
ruleset k : sm_t; w : warp_t do
  rule "wake port sends a wake"
    sm_of(w) = k & pending[w].valid & next_wake(k, w)
  ==>
  begin
    assert live(w) "wake for a warp that is not waiting";
    switch pending[w].reason
      case TIMEOUT:
        assert sm_warp[w].timeout != 0 "timeout wake of a park without a timeout";
      case REMOVED:
        assert sm_warp[w].state = REMOVE_SENT "removed wake of a warp that sent no removal";
    else
    end;

    clear_warp(w);
    undefine pending[w];
    pending[w].valid := false;

    last_sent[k] := w;
    if !exists i : warp_t do sm_of(i) = k & pending[i].valid end then
      undefine last_sent[k];
    end;
  end;
end;

-- ============================================================================
-- Bank
-- ============================================================================

rule "bank takes the feed"
  feed.valid
==>
var s : set_t;
    placed : boolean;
begin
  s := feed.set;

  switch feed.op
    case OP_WRITE, OP_ATOMIC:
      for i : way_t do
        if way[s][i].valid then
          if feed.op = OP_ATOMIC | compare_value(way[s][i].warp) = feed.value then
            wake_way(s, i, WRITE);
          end;
        end;
      end;

    case OP_PARK:
      assert forall t : set_t do !holds(t, feed.warp) end "warp parked twice";
      placed := false;
      for i : way_t do
        if !placed & !way[s][i].valid then
          way[s][i].valid := true;
          way[s][i].warp := feed.warp;
          way[s][i].timed := feed.timeout != 0;
          way[s][i].counter := feed.timeout;
          placed := true;
        end;
      end;
      if HOLD_FILTER then
        park_in_flight[feed.warp] := PLACED;
      end;
      if !placed then
        wake(feed.warp, SPURIOUS);
      end;

    case OP_REMOVE:
      for t : set_t do
        for i : way_t do
          if way[t][i].valid & way[t][i].warp = feed.warp then
            assert t = s "removal sent to a set that does not hold the warp";
            wake_way(s, i, REMOVED);
          end;
        end;
      end;

    case OP_FLUSH:
      for i : way_t do
        if way[s][i].valid then
          wake_way(s, i, SPURIOUS);
        end;
      end;
  end;

  clear_feed();
end;

ruleset s : set_t do
  rule "bank serves a timeout"
    exists i : way_t do
      way[s][i].valid & way[s][i].timed & way[s][i].counter = 0
    end
  ==>
  begin
    for i : way_t do
      if way[s][i].valid then
        if way[s][i].timed & way[s][i].counter = 0 then
          wake_way(s, i, TIMEOUT);
        end;
      end;
    end;
  end;
end;

rule "epoch tick"
  exists s : set_t do exists i : way_t do
    way[s][i].valid & way[s][i].timed & way[s][i].counter > 0
  end end
==>
begin
  for s : set_t do
    for i : way_t do
      if way[s][i].valid then
        if way[s][i].counter > 0 then
          way[s][i].counter := way[s][i].counter - 1;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a way held by a parked warp without a pending wake"
  forall s : set_t do forall i : way_t do
    way[s][i].valid ->
      (parked[way[s][i].warp] & !pending[way[s][i].warp].valid)
  end end;

invariant "a warp held by at most one way"
  forall s : set_t do forall i : way_t do forall t : set_t do forall j : way_t do
    (way[s][i].valid & way[t][j].valid & way[s][i].warp = way[t][j].warp)
      -> (s = t & i = j)
  end end end end;

invariant "parked bit only for a waiting warp"
  forall w : warp_t do
    parked[w] -> waiting(w)
  end;

invariant "protocol error only for a faulty park"
  park_error -> rogue_used;

invariant "no missed wake"
  forall w : warp_t do
    (waiting(w) & sm_warp[w].owed) -> !drained()
  end;

liveness "every park ends in a wake"
  !CHECK_LIVENESS | quiet();
