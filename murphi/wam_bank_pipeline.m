-- ============================================================================
-- wam_bank_pipeline.m: bank pipeline of one set, cycle by cycle
-- ============================================================================

const
  WAYS        : 2;
  WARPS       : 3;
  MAX_TIMEOUT : 1;
  WINDOW      : 3;
  FLUSHES     : true;

  -- false: a park or removal may take the cycle the router leaves free
  -- true:  the free cycle is closed to parks and removals as well
  RESERVE_FREE_CYCLE : false;

  -- kept cycles fall on every PHASE-th cycle from reset
  PHASE : 1;

  -- true: a cycle is also kept for a waiting event once LOOKUP_WAIT cycles
  -- have passed without a lookup, and parks and removals may not take it
  KEEP_LOOKUPS : false;
  LOOKUP_WAIT  : 1;

type
  way_t     : 0..WAYS-1;
  warp_t    : 0..WARPS-1;
  bit_t     : 0..1;
  timeout_t : 0..MAX_TIMEOUT;
  stage_t   : 1..4;
  run_t     : 0..WINDOW;
  phase_t   : 0..PHASE-1;
  wait_t    : 0..LOOKUP_WAIT+2*PHASE;
  kind_t    : enum { WRITE, PARK, REMOVE, FLUSH, TIMEOUT };
  mask_t    : array [way_t] of boolean;

  op_t : record
    valid       : boolean;
    kind        : kind_t;
    value       : bit_t;
    warp        : warp_t;
    timeout     : timeout_t;
    mask        : mask_t;
    hit         : mask_t;
    record_warp : array [way_t] of warp_t;
    full        : boolean;
    seen        : mask_t;
    generation  : mask_t;
  end;

var
  -- pipeline
  stage        : array [stage_t] of op_t;

  -- valid, value-lost and timeout flops
  valid        : mask_t;
  lost         : mask_t;
  counter      : array [way_t] of timeout_t;
  expired      : mask_t;
  occupancy    : boolean;

  -- record and value words
  record_warp  : array [way_t] of warp_t;
  lane         : array [way_t] of bit_t;

  -- router feed rule
  run          : run_t;
  service_wait : run_t;
  phase        : phase_t;
  queued       : boolean;
  lookup_wait  : wait_t;

  -- reference state: what a bank doing one operation at a time would hold
  generation   : mask_t;
  ticks        : array [way_t] of timeout_t;
  warp_live    : array [warp_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function covered(a : way_t) : boolean;
begin
  return exists i : stage_t do
           stage[i].valid & stage[i].kind = TIMEOUT & (i = 1 | stage[i].mask[a])
         end;
end;

function service_request() : boolean;
begin
  return exists a : way_t do valid[a] & expired[a] & !covered(a) end;
end;

-- Warps 0 and 2 wait for 1 and warp 1 for 0. Only warp 0 has a timeout.
function compare_value(w : warp_t) : bit_t;
begin
  if w = 1 then
    return 0;
  end;
  return 1;
end;

function timeout_of(w : warp_t) : timeout_t;
begin
  if w = 0 then
    return MAX_TIMEOUT;
  end;
  return 0;
end;

-- A tick changes nothing unless a counter is running.
function tick_allowed(tick : boolean) : boolean;
begin
  return !tick | exists a : way_t do valid[a] & counter[a] > 0 end;
end;

function lookup(kind : kind_t) : boolean;
begin
  return kind = WRITE | kind = FLUSH;
end;

-- The router's share of the feed: while a timeout waits it leaves one cycle
-- in every WINDOW free of lookups. Timeout work goes first when a waiting
-- event is also due a kept cycle.
function service_due() : boolean;
begin
  return service_request() & run >= WINDOW - PHASE;
end;

function lookup_kept() : boolean;
begin
  return KEEP_LOOKUPS & phase = PHASE - 1 & !service_due()
       & queued & lookup_wait >= LOOKUP_WAIT;
end;

function feed_allowed(kind : kind_t) : boolean;
begin
  if phase = PHASE - 1 & service_due() then
    return !RESERVE_FREE_CYCLE & !lookup(kind);
  end;
  return !lookup_kept() | lookup(kind);
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_way(a : way_t);
begin
  valid[a] := false;
  undefine lost[a];
  undefine counter[a];
  undefine expired[a];
  undefine record_warp[a];
  undefine lane[a];
  undefine ticks[a];
end;

-- ============================================================================
-- Stage 4: wake decision on the way mask
-- ============================================================================

procedure decide(var freed : mask_t);
var
  must  : boolean;
  may   : boolean;
  woke  : boolean;
  alive : boolean;
begin
  alias o : stage[4] do

    for a : way_t do
      alive := o.seen[a] & valid[a];
      if alive then
        alive := generation[a] = o.generation[a];
      end;
      assert o.mask[a] = alive "way mask differs from the ways still held by parks ahead";
    end;

    if o.kind = PARK then
      if o.full then
        assert warp_live[o.warp] "second wake of a warp";
        warp_live[o.warp] := false;
      end;
    else
      for a : way_t do
        if o.mask[a] then
          switch o.kind
            case WRITE:
              must := compare_value(record_warp[a]) = o.value;
              may  := true;
            case REMOVE:
              must := !isundefined(o.warp) & record_warp[a] = o.warp;
              may  := must;
            case FLUSH:
              must := true;
              may  := true;
            case TIMEOUT:
              must := false;
              may  := timeout_of(record_warp[a]) != 0
                    & ticks[a] + 1 >= timeout_of(record_warp[a]);
          end;
          woke := o.hit[a];
          assert !must | woke "missed wake";
          assert !woke | may "wake without its cause";
          if woke then
            assert o.record_warp[a] = record_warp[a] "wake names the way's earlier warp";
            assert warp_live[record_warp[a]] "second wake of a warp";
            warp_live[record_warp[a]] := false;
            freed[a] := true;
          end;
        end;
      end;
    end;

  end;
end;

-- ============================================================================
-- Stage 1: macro access
-- ============================================================================

procedure access(var allocated : mask_t);
var
  placed : boolean;
  way    : way_t;
begin
  alias o : stage[1] do

    for a : way_t do
      o.seen[a] := valid[a];
      o.mask[a] := valid[a];
      if valid[a] then
        o.generation[a] := generation[a];
        if o.kind != PARK then
          o.record_warp[a] := record_warp[a];
        end;
        switch o.kind
          case WRITE:
            o.hit[a] := lost[a] | lane[a] = o.value;
          case REMOVE:
            o.hit[a] := !isundefined(o.warp) & record_warp[a] = o.warp;
          case FLUSH:
            o.hit[a] := true;
          case TIMEOUT:
            o.hit[a] := expired[a];
          case PARK:
        end;
      end;
    end;

    if o.kind = PARK then
      placed := false;
      for a : way_t do
        if !placed & !valid[a] then
          way := a;
          placed := true;
        end;
      end;
      o.full := !placed;

      -- A park writes its value into every lane of the value word, so every
      -- other valid way loses its compare value. A lost lane is never read
      -- again and is left undefined.
      if placed then
        for a : way_t do
          if valid[a] then
            lost[a] := true;
            undefine lane[a];
          end;
        end;
        valid[way] := true;
        lost[way] := false;
        counter[way] := o.timeout;
        expired[way] := false;
        record_warp[way] := o.warp;
        lane[way] := o.value;
        generation[way] := !generation[way];
        ticks[way] := 0;
        allocated[way] := true;
      end;
    end;

  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- One rule firing is one clock cycle. The input is on the feed port in
-- cycle F, reads or writes the macros in F + 1 (stage 1) and decides in
-- F + 4 (stage 4). Every park and write is on one word of the set, so a
-- flush also stands for an atomic or a partial write.
procedure cycle(input : op_t; tick : boolean);
var
  request   : boolean;
  busy      : boolean;
  freed     : mask_t;
  allocated : mask_t;
  any_valid : boolean;
begin
  request := service_request();
  busy := input.valid & (RESERVE_FREE_CYCLE | lookup(input.kind));
  any_valid := exists a : way_t do valid[a] end;

  if stage[3].valid & stage[3].kind = PARK then
    assert stage[3].full | occupancy "park's way missing from occupancy in F + 3";
  end;

  for a : way_t do
    freed[a] := false;
    allocated[a] := false;
  end;

  if stage[4].valid then
    decide(freed);
  end;

  if stage[1].valid then
    access(allocated);
  end;

  -- Frees clear the way in every operation in flight, including the one
  -- that read the valid flops in this same cycle.
  for a : way_t do
    if freed[a] then
      assert !allocated[a] "way freed and allocated in one cycle";
      clear_way(a);
      for i : stage_t do
        if i < 4 & stage[i].valid then
          stage[i].mask[a] := false;
        end;
      end;
    end;
    if allocated[a] then
      for i : stage_t do
        if i = 2 | i = 3 then
          if stage[i].valid then
            stage[i].mask[a] := false;
          end;
        end;
      end;
    end;
  end;

  -- epoch tick, after any load in the same cycle
  if tick then
    for a : way_t do
      if valid[a] & !allocated[a] then
        if counter[a] > 0 then
          counter[a] := counter[a] - 1;
          if counter[a] = 0 then
            expired[a] := true;
          end;
        end;
        if timeout_of(record_warp[a]) != 0 & ticks[a] < MAX_TIMEOUT then
          ticks[a] := ticks[a] + 1;
        end;
      end;
    end;
  end;

  occupancy := any_valid;

  -- A generation bit matters only while an operation in flight has seen the
  -- way, so it is reset otherwise to keep the state canonical.
  for a : way_t do
    if !exists i : stage_t do i < 4 & stage[i].valid & stage[i].seen[a] end then
      generation[a] := false;
    end;
  end;

  -- shift
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  if input.valid then
    stage[1] := input;
  elsif request then
    clear_op(stage[1]);
    stage[1].valid := true;
    stage[1].kind := TIMEOUT;
  else
    clear_op(stage[1]);
  end;

  -- router feed rule and the wait of a timeout
  if request & busy then
    run := run + 1;
  else
    run := 0;
  end;
  if request & input.valid then
    assert service_wait < WINDOW "timeout waits past the router's free cycle";
    service_wait := service_wait + 1;
  else
    service_wait := 0;
  end;

  -- wait of a queued event
  if queued & !(input.valid & lookup(input.kind)) then
    assert lookup_wait < LOOKUP_WAIT + 2 * PHASE - 1 "event waits past the router's kept lookup cycle";
    lookup_wait := lookup_wait + 1;
  else
    lookup_wait := 0;
  end;
  if input.valid & lookup(input.kind) then
    queued := false;
  end;
  phase := (phase + 1) % PHASE;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for i : stage_t do
    clear_op(stage[i]);
  end;
  for a : way_t do
    clear_way(a);
    generation[a] := false;
  end;
  for w : warp_t do
    warp_live[w] := false;
  end;
  occupancy := false;
  run := 0;
  service_wait := 0;
  phase := 0;
  queued := false;
  lookup_wait := 0;
end;

-- ============================================================================
-- Feed inputs
-- ============================================================================

-- An event for any set of the bank joins the router's queues. A lookup may
-- empty the queues, and they may fill again before the next cycle.
rule "event queued"
  KEEP_LOOKUPS & !queued
==>
begin
  queued := true;
end;

ruleset tick : boolean do
  rule "idle feed"
    !lookup_kept() & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    clear_op(input);
    cycle(input, tick);
  end;

  rule "flush"
    FLUSHES & feed_allowed(FLUSH) & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    clear_op(input);
    input.valid := true;
    input.kind := FLUSH;
    cycle(input, tick);
  end;
end;

ruleset tick : boolean; value : bit_t do
  rule "full write"
    feed_allowed(WRITE) & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    clear_op(input);
    input.valid := true;
    input.kind := WRITE;
    input.value := value;
    cycle(input, tick);
  end;
end;

ruleset tick : boolean; warp : warp_t do
  rule "removal"
    warp_live[warp] & feed_allowed(REMOVE) & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    clear_op(input);
    input.valid := true;
    input.kind := REMOVE;
    input.warp := warp;
    cycle(input, tick);
  end;
end;

-- No park of a warp that is not live can be ahead of its removal, so every
-- such removal finds nothing and stands for all of them.
ruleset tick : boolean do
  rule "removal of a warp that is not parked"
    feed_allowed(REMOVE) & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    clear_op(input);
    input.valid := true;
    input.kind := REMOVE;
    cycle(input, tick);
  end;
end;

-- A warp parks at most once, so it parks again only after its wake.
ruleset tick : boolean; warp : warp_t do
  rule "park"
    !warp_live[warp] & feed_allowed(PARK) & tick_allowed(tick)
  ==>
  var input : op_t;
  begin
    warp_live[warp] := true;
    clear_op(input);
    input.valid := true;
    input.kind := PARK;
    input.value := compare_value(warp);
    input.warp := warp;
    input.timeout := timeout_of(warp);
    cycle(input, tick);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a warp held by at most one way"
  forall a : way_t do forall b : way_t do
    (a != b & valid[a] & valid[b]) -> record_warp[a] != record_warp[b]
  end end;

invariant "a held way belongs to a live park"
  forall a : way_t do
    valid[a] -> warp_live[record_warp[a]]
  end;

invariant "a way without value-lost holds its compare value"
  forall a : way_t do
    (valid[a] & !lost[a]) -> lane[a] = compare_value(record_warp[a])
  end;
