-- One rule is one clock cycle, and every register is computed from the
-- values that held during the cycle. Three registers stand for the pipeline:
-- admission (cycle 1), the address unit's output that translation reads
-- (cycle 4) and the translation result that the pool stage takes (cycle 5).
-- A result enters the result buffer at the end of the pool stage. Left out:
-- the filter stages, the replay queue's push buffer and head prefetch, the
-- eight beats of one bank word (one beat here), reset length, and the AXI4-Lite
-- side. A brick is two words and one walk-cache line serves both bricks.
-- Software may disable a volume or reset the slice at most once in a run,
-- because either event would otherwise drain a hung queue and hide it from
-- the liveness check.

-- SIZES
const
  ENTRY_COUNT: 2;
  BRICK_COUNT: 2;
  REQUEST_COUNT: 5;        -- result credits plus queue entries
  QUEUE_DEPTH: 2;
  RESULT_CREDITS: 3;
  BRICK_WORDS: 2;

type
  Entry: scalarset(ENTRY_COUNT);
  Brick: scalarset(BRICK_COUNT);
  Request: scalarset(REQUEST_COUNT);
  Word: 0..BRICK_WORDS - 1;
  WordCount: 0..BRICK_WORDS;
  QueueCount: 0..QUEUE_DEPTH;
  CreditCount: 0..RESULT_CREDITS;
  Tally: 0..16;
  WalkCount: 0..2;

  EntryState: enum { Invalid, Pending, Valid, Empty };
  TranslationEntry: record
    state: EntryState;
    tag: Brick;
  end;

  SlotKind: enum { Bubble, NewRequest, ReplayHole, FillHole };
  Slot: record
    kind: SlotKind;
    request: Request;
    brick: Brick;
    nan: boolean;
  end;

  PoolKind: enum { PoolIdle, Gather, Special, PoolWrite };
  PoolSlot: record
    kind: PoolKind;
    request: Request;
    entry: Entry;
    brick: Brick;
  end;

  Queued: record
    request: Request;
    brick: Brick;
  end;

  WalkerState: enum { WalkerIdle, CacheLookup, DirectoryIssue, DirectoryWait, BrickIssue, BrickWait };
  Walker: record
    state: WalkerState;
    brick: Brick;
    victim: Entry;
    received: WordCount;
    written: WordCount;
    holding: boolean;      -- write registers hold a complete word
    word: Word;
    word_brick: Brick;     -- brick of the beats in the write registers
    hole_wanted: boolean;
  end;

  MemoryKind: enum { DirectoryLine, BrickData };
  MemoryRequest: record
    valid: boolean;
    kind: MemoryKind;
    brick: Brick;
  end;
  Owed: record
    count: WordCount;
    kind: MemoryKind;
    brick: Brick;
  end;

  Slice: record
    entries: array [Entry] of TranslationEntry;
    pool: array [Entry] of array [Word] of Brick;

    admitted: Slot;          -- register 1
    addressed: Slot;         -- register 4
    translated: PoolSlot;    -- register 5

    results: array [0..RESULT_CREDITS - 1] of Request;
    result_count: CreditCount;
    queue: array [0..QUEUE_DEPTH - 1] of Queued;
    queue_count: QueueCount;
    result_credits: CreditCount;
    replay_credits: QueueCount;

    walker: Walker;
    cache_valid: boolean;    -- one line holds the directory entries of both bricks
    memory_request: MemoryRequest;
    owed: Owed;
    discarding: boolean;

    directory_present: array [Brick] of boolean;   -- fixed for a run
    invalidate_pending: boolean;
    reissue_owed: boolean;   -- a walk has ended and no replay hole has reached translation since
    volume_enabled: array [Brick] of boolean;   -- each brick in its own volume
    outstanding: array [Request] of boolean;   -- accepted and not yet returned
    software_events: 0..1;                     -- one disable or reset allowed
    head_walks: WalkCount;                     -- walks started by the current head
  end;

var
  slice: Slice;

-- LOOKUP
function holds(var now: Slice; entry: Entry; brick: Brick): boolean;
begin
  return now.entries[entry].state != Invalid & now.entries[entry].tag = brick;
end;

function misses(var now: Slice; brick: Brick): boolean;
begin
  return forall e: Entry do !holds(now, e, brick) end;
end;

function hits_pending(var now: Slice; brick: Brick): boolean;
begin
  return exists e: Entry do holds(now, e, brick) & now.entries[e].state = Pending end;
end;

function port_free(var now: Slice): boolean;
begin
  return !now.memory_request.valid & now.owed.count = 0 & !now.discarding;
end;

function fill_ready(var now: Slice): boolean;
begin
  return now.owed.count > 0 & (now.discarding | !(now.walker.state = BrickWait & now.walker.holding));
end;

-- Replay holes are made only while the walker is idle, so new requests keep
-- flowing during a walk. Holes made before a walk start shows here pass empty.
-- A pending invalidate does not stop them, since after a walk it waits for one.
function replay_wanted(var now: Slice): boolean;
begin
  return now.queue_count > 0 & now.walker.state = WalkerIdle & now.result_credits > 0;
end;

function request_ready(var now: Slice): boolean;
begin
  return !now.walker.hole_wanted & !replay_wanted(now) & now.result_credits > 0 & now.replay_credits > 0;
end;

function head_starts_walk(var now: Slice): boolean;
begin
  return now.addressed.kind = ReplayHole & now.queue_count > 0 & now.volume_enabled[now.queue[0].brick]
    & misses(now, now.queue[0].brick) & now.walker.state = WalkerIdle & !now.invalidate_pending;
end;

function final_write_queued(var now: Slice): boolean;
begin
  return now.translated.kind = PoolWrite & now.walker.word = BRICK_WORDS - 1;
end;

function directory_beat(var now: Slice): boolean;
begin
  return fill_ready(now) & !now.discarding & now.owed.kind = DirectoryLine;
end;

-- RESET
procedure reset_core();
begin
  for e: Entry do
    slice.entries[e].state := Invalid;
    undefine slice.entries[e].tag;
  end;
  undefine slice.admitted;
  slice.admitted.kind := Bubble;
  undefine slice.addressed;
  slice.addressed.kind := Bubble;
  undefine slice.translated;
  slice.translated.kind := PoolIdle;
  undefine slice.results;
  slice.result_count := 0;
  undefine slice.queue;
  slice.queue_count := 0;
  slice.result_credits := RESULT_CREDITS;
  slice.replay_credits := QUEUE_DEPTH;

  undefine slice.walker;
  slice.walker.state := WalkerIdle;
  slice.walker.holding := false;
  slice.walker.hole_wanted := false;
  slice.cache_valid := false;

  slice.invalidate_pending := false;
  slice.reissue_owed := false;
  for b: Brick do
    slice.volume_enabled[b] := true;
  end;
  for r: Request do
    slice.outstanding[r] := false;
  end;
  slice.head_walks := 0;
end;

procedure reset_memory_port();
begin
  undefine slice.memory_request;
  slice.memory_request.valid := false;
  undefine slice.owed;
  slice.owed.count := 0;
  slice.discarding := false;
end;

procedure walker_done();
begin
  undefine slice.walker;
  slice.walker.state := WalkerIdle;
  slice.walker.holding := false;
  slice.walker.hole_wanted := false;
end;

ruleset events: 0..1; first_present: boolean; second_present: boolean do
  startstate "reset"
  var first: boolean;
  begin
    undefine slice;
    reset_core();
    reset_memory_port();
    slice.software_events := events;
    first := true;
    for b: Brick do
      slice.directory_present[b] := (first ? first_present : second_present);
      first := false;
    end;
  end;
end;

-- RESULT BUFFER AND QUEUE
procedure push_result(request: Request);
begin
  if slice.result_count = RESULT_CREDITS then
    error "result buffer overflow";
  end;
  slice.results[slice.result_count] := request;
  slice.result_count := slice.result_count + 1;
end;

procedure pop_result();
begin
  for i := 0 to RESULT_CREDITS - 2 do
    if i + 1 < slice.result_count then
      slice.results[i] := slice.results[i + 1];
    end;
  end;
  slice.result_count := slice.result_count - 1;
  undefine slice.results[slice.result_count];
end;

procedure push_queue(request: Request; brick: Brick);
begin
  if slice.queue_count = QUEUE_DEPTH then
    error "push into a full replay queue";
  end;
  slice.queue[slice.queue_count].request := request;
  slice.queue[slice.queue_count].brick := brick;
  slice.queue_count := slice.queue_count + 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < slice.queue_count then
      slice.queue[i] := slice.queue[i + 1];
    end;
  end;
  slice.queue_count := slice.queue_count - 1;
  undefine slice.queue[slice.queue_count];
  slice.head_walks := 0;
end;

-- CYCLE
procedure cycle(arrival: Slot; result_ready: boolean; memory_ready: boolean; beat: boolean; victim: Entry);
var
  now: Slice;
  credits_back: 0..4;
  replay_back: 0..4;
  head: Queued;
  walk_ended: boolean;
begin
  now := slice;
  credits_back := 0;
  replay_back := 0;
  walk_ended := false;

  -- result port
  if result_ready & now.result_count > 0 then
    if !now.outstanding[now.results[0]] then
      error "result for a request that is not outstanding";
    end;
    slice.outstanding[now.results[0]] := false;
    pop_result();
    credits_back := credits_back + 1;
  end;

  -- pool stage
  switch now.translated.kind
  case Gather:
    for w: Word do
      if isundefined(now.pool[now.translated.entry][w]) then
        error "gather reads a word never written";
      end;
      if now.pool[now.translated.entry][w] != now.translated.brick then
        error "gather reads another brick";
      end;
    end;
    push_result(now.translated.request);
  case Special:
    push_result(now.translated.request);
  case PoolWrite:
    if !now.walker.holding then
      error "fill hole with no word to write";
    end;
    if !(now.entries[now.walker.victim].state = Pending | (now.entries[now.walker.victim].state = Valid & final_write_queued(now)))
       | now.entries[now.walker.victim].tag != now.walker.brick then
      error "pool write to a slot that is not pending for this brick";
    end;
    slice.pool[now.walker.victim][now.walker.word] := now.walker.word_brick;
    slice.walker.holding := false;
    undefine slice.walker.word;
    undefine slice.walker.word_brick;
    slice.walker.written := now.walker.written + 1;
    if now.walker.written + 1 = BRICK_WORDS then
      walker_done();
      walk_ended := true;
    end;
  else
  end;

  -- translation
  undefine slice.translated;
  slice.translated.kind := PoolIdle;
  switch now.addressed.kind
  case FillHole:
    -- The entry turns valid as its last fill hole leaves translation, so the
    -- slot right behind it hits and reads the pool one cycle after the write.
    if !now.walker.holding then
      error "fill hole with no word to write";
    end;
    if now.walker.word = BRICK_WORDS - 1 then
      slice.entries[now.walker.victim].state := Valid;
    end;
    slice.translated.kind := PoolWrite;
  case NewRequest:
    if now.addressed.nan then
      slice.translated.kind := Special;
      slice.translated.request := now.addressed.request;
      replay_back := replay_back + 1;
    elsif misses(now, now.addressed.brick) | hits_pending(now, now.addressed.brick) then
      cover "new request hits a pending entry" hits_pending(now, now.addressed.brick);
      push_queue(now.addressed.request, now.addressed.brick);
      credits_back := credits_back + 1;
    else
      for e: Entry do
        if holds(now, e, now.addressed.brick) then
          if now.entries[e].state = Valid then
            cover "request behind the last fill hole hits" final_write_queued(now) & e = now.walker.victim;
            slice.translated.kind := Gather;
            slice.translated.entry := e;
            slice.translated.brick := now.addressed.brick;
          else
            slice.translated.kind := Special;
          end;
        end;
      end;
      slice.translated.request := now.addressed.request;
      replay_back := replay_back + 1;
    end;
  case ReplayHole:
    if now.queue_count = 0 then
      cover "replay hole finds no head" true;
      credits_back := credits_back + 1;
    else
      head := now.queue[0];
      if !now.volume_enabled[head.brick] then
        cover "head of a disabled volume returns" true;
        slice.translated.kind := Special;
        slice.translated.request := head.request;
        pop_queue();
        replay_back := replay_back + 1;
      elsif misses(now, head.brick) then
        -- Any miss of the head starts a walk while the walker is idle and no
        -- invalidate waits, not only its first, because the first can find the
        -- walker busy or an invalidate waiting and then passes empty.
        cover "head misses while the walker is busy" now.walker.state != WalkerIdle;
        cover "head misses while an invalidate waits" now.invalidate_pending;
        if head_starts_walk(now) then
          assert now.entries[victim].state != Pending "victim is pending";
          assert !holds(now, victim, head.brick) "victim holds the head's brick";
          cover "walk evicts a valid brick" now.entries[victim].state = Valid;
          slice.entries[victim].state := Pending;
          slice.entries[victim].tag := head.brick;
          slice.walker.state := CacheLookup;
          slice.walker.brick := head.brick;
          slice.walker.victim := victim;
          slice.walker.received := 0;
          slice.walker.written := 0;
          if now.head_walks < 2 then
            slice.head_walks := now.head_walks + 1;
          end;
        end;
        credits_back := credits_back + 1;
      elsif hits_pending(now, head.brick) then
        cover "replay hole passes a pending head" true;
        credits_back := credits_back + 1;
      else
        for e: Entry do
          if holds(now, e, head.brick) then
            if now.entries[e].state = Valid then
              slice.translated.kind := Gather;
              slice.translated.entry := e;
              slice.translated.brick := head.brick;
            else
              slice.translated.kind := Special;
            end;
          end;
        end;
        slice.translated.request := head.request;
        pop_queue();
        replay_back := replay_back + 1;
      end;
    end;
  else
  end;

  -- address unit
  slice.addressed := now.admitted;

  -- admission, fill holes first, then replay holes, then new requests
  undefine slice.admitted;
  slice.admitted.kind := Bubble;
  if now.walker.hole_wanted then
    slice.admitted.kind := FillHole;
    slice.walker.hole_wanted := false;
  elsif replay_wanted(now) then
    slice.admitted.kind := ReplayHole;
    slice.result_credits := slice.result_credits - 1;
  elsif arrival.kind = NewRequest then
    assert request_ready(now) "request accepted while not ready";
    slice.admitted := arrival;
    slice.admitted.nan := !now.volume_enabled[arrival.brick];
    slice.outstanding[arrival.request] := true;
    slice.result_credits := slice.result_credits - 1;
    slice.replay_credits := slice.replay_credits - 1;
  end;
  assert slice.result_credits + credits_back <= RESULT_CREDITS "result credit returned twice";
  slice.result_credits := slice.result_credits + credits_back;
  assert slice.replay_credits + replay_back <= QUEUE_DEPTH "replay credit returned twice";
  slice.replay_credits := slice.replay_credits + replay_back;

  -- walker
  switch now.walker.state
  case CacheLookup:
    cover "walk cache hit" now.cache_valid;
    if !now.cache_valid then
      slice.walker.state := DirectoryIssue;
    elsif now.directory_present[now.walker.brick] then
      slice.walker.state := BrickIssue;
    else
      slice.entries[now.walker.victim].state := Empty;
      walker_done();
      walk_ended := true;
    end;
  case DirectoryIssue:
    if port_free(now) then
      slice.memory_request.valid := true;
      slice.memory_request.kind := DirectoryLine;
      slice.memory_request.brick := now.walker.brick;
      slice.walker.state := DirectoryWait;
    end;
  case BrickIssue:
    if port_free(now) then
      slice.memory_request.valid := true;
      slice.memory_request.kind := BrickData;
      slice.memory_request.brick := now.walker.brick;
      slice.walker.state := BrickWait;
    end;
  else
  end;

  -- memory request port
  if memory_ready & now.memory_request.valid then
    undefine slice.memory_request;
    slice.memory_request.valid := false;
    slice.owed.kind := now.memory_request.kind;
    slice.owed.brick := now.memory_request.brick;
    if now.memory_request.kind = DirectoryLine then
      slice.owed.count := 1;
    else
      slice.owed.count := BRICK_WORDS;
    end;
  end;

  -- fill port
  -- Beats carry their request here only to catch a beat taken by the wrong walk.
  if beat & fill_ready(now) then
    slice.owed.count := now.owed.count - 1;
    if now.discarding then
      cover "beat discarded after a core reset" true;
      if now.owed.count = 1 & !now.memory_request.valid then
        slice.discarding := false;
      end;
    elsif now.walker.state = DirectoryWait & now.owed.kind = DirectoryLine & now.owed.brick = now.walker.brick then
      slice.cache_valid := true;
      if now.directory_present[now.walker.brick] then
        slice.walker.state := BrickIssue;
      else
        slice.entries[now.walker.victim].state := Empty;
        walker_done();
        walk_ended := true;
      end;
    elsif now.walker.state = BrickWait & now.owed.kind = BrickData & now.owed.brick = now.walker.brick then
      slice.walker.holding := true;
      slice.walker.word := now.walker.received;
      slice.walker.word_brick := now.owed.brick;
      slice.walker.received := now.walker.received + 1;
      slice.walker.hole_wanted := true;
    else
      error "fill beat that no walk expects";
    end;
    if now.owed.count = 1 then
      undefine slice.owed;
      slice.owed.count := 0;
    end;
  end;

  -- walk end and the head's reissue
  if walk_ended then
    slice.reissue_owed := true;
  elsif now.addressed.kind = ReplayHole | now.queue_count = 0 then
    slice.reissue_owed := false;
  end;

  -- invalidate
  -- After a walk the invalidate also waits for the head's reissue, which then
  -- hits the entry of its own walk. Otherwise invalidates written back to back
  -- clear every brick before its head comes back.
  if now.invalidate_pending & now.walker.state = WalkerIdle & !now.reissue_owed then
    for e: Entry do
      if now.entries[e].state != Pending then
        slice.entries[e].state := Invalid;
        undefine slice.entries[e].tag;
      end;
    end;
    slice.cache_valid := false;
    slice.invalidate_pending := false;
  end;
end;

-- INPUTS
function inputs_hold(result_ready: boolean; memory_ready: boolean; beat: boolean): boolean;
begin
  return (result_ready -> slice.result_count > 0)
    & (memory_ready -> slice.memory_request.valid)
    & (beat -> fill_ready(slice));
end;

ruleset result_ready: boolean; memory_ready: boolean; beat: boolean do

  rule "cycle"
    inputs_hold(result_ready, memory_ready, beat) & !head_starts_walk(slice)
  ==>
  var arrival: Slot; unused: Entry;
  begin
    undefine arrival;
    arrival.kind := Bubble;
    for e: Entry do unused := e; end;
    cycle(arrival, result_ready, memory_ready, beat, unused);
  end;

  ruleset request: Request; brick: Brick do
    rule "cycle with a request"
      inputs_hold(result_ready, memory_ready, beat) & !head_starts_walk(slice)
      & request_ready(slice) & !slice.outstanding[request]
    ==>
    var arrival: Slot; unused: Entry;
    begin
      arrival.kind := NewRequest;
      arrival.request := request;
      arrival.brick := brick;
      arrival.nan := false;
      for e: Entry do unused := e; end;
      cycle(arrival, result_ready, memory_ready, beat, unused);
    end;
  end;

  ruleset victim: Entry do
    rule "cycle starting a walk"
      inputs_hold(result_ready, memory_ready, beat) & head_starts_walk(slice)
      & slice.entries[victim].state != Pending
    ==>
    var arrival: Slot;
    begin
      undefine arrival;
      arrival.kind := Bubble;
      cycle(arrival, result_ready, memory_ready, beat, victim);
    end;

    ruleset request: Request; brick: Brick do
      rule "cycle starting a walk with a request"
        inputs_hold(result_ready, memory_ready, beat) & head_starts_walk(slice)
        & slice.entries[victim].state != Pending
        & request_ready(slice) & !slice.outstanding[request]
      ==>
      var arrival: Slot;
      begin
        arrival.kind := NewRequest;
        arrival.request := request;
        arrival.brick := brick;
        arrival.nan := false;
        cycle(arrival, result_ready, memory_ready, beat, victim);
      end;
    end;
  end;
end;

-- SOFTWARE
-- Register writes land on a clock edge, between two cycles of the model.
rule "software writes invalidate"
  !slice.invalidate_pending
==>
begin
  slice.invalidate_pending := true;
end;

ruleset brick: Brick do
  rule "software disables a volume"
    slice.software_events > 0 & slice.volume_enabled[brick]
  ==>
  begin
    slice.volume_enabled[brick] := false;
    slice.software_events := 0;
  end;
end;

-- Software programs the descriptors again at once after a core reset, so
-- walks resume while old beats may still be owed.
ruleset both: boolean do
  rule "reset"
    slice.software_events > 0
  ==>
  begin
    reset_core();
    if both then
      reset_memory_port();
    else
      slice.discarding := slice.memory_request.valid | slice.owed.count > 0;
    end;
    slice.software_events := 0;
  end;
end;

-- OWNERSHIP
function copies(request: Request): Tally;
var count: Tally;
begin
  count := 0;
  if slice.admitted.kind = NewRequest then
    if slice.admitted.request = request then count := count + 1; end;
  end;
  if slice.addressed.kind = NewRequest then
    if slice.addressed.request = request then count := count + 1; end;
  end;
  if slice.translated.kind = Gather | slice.translated.kind = Special then
    if slice.translated.request = request then count := count + 1; end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < slice.queue_count then
      if slice.queue[i].request = request then count := count + 1; end;
    end;
  end;
  for i := 0 to RESULT_CREDITS - 1 do
    if i < slice.result_count then
      if slice.results[i] = request then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "every outstanding request is held in exactly one place"
  forall r: Request do
    copies(r) = (slice.outstanding[r] ? 1 : 0)
  end;

invariant "at most one pending entry, and only for the walk"
  forall e: Entry do
    slice.entries[e].state = Pending ->
      (slice.walker.state != WalkerIdle & slice.walker.victim = e & slice.entries[e].tag = slice.walker.brick)
  end
  & (slice.walker.state != WalkerIdle ->
      (slice.entries[slice.walker.victim].state = Pending
       | (slice.entries[slice.walker.victim].state = Valid & final_write_queued(slice))));

invariant "no two entries hold one brick"
  forall a: Entry do forall b: Entry do
    (a != b & slice.entries[a].state != Invalid & slice.entries[b].state != Invalid)
      -> slice.entries[a].tag != slice.entries[b].tag
  end end;

-- DATA
invariant "a valid entry's slot holds its brick"
  forall e: Entry do
    slice.entries[e].state = Valid ->
      forall w: Word do
        (!isundefined(slice.pool[e][w]) & slice.pool[e][w] = slice.entries[e].tag)
        | (final_write_queued(slice) & slice.walker.victim = e & slice.walker.word = w)
      end
  end;

-- CREDITS AND HOLES
function result_credit_holders(): Tally;
var count: Tally;
begin
  count := slice.result_count;
  if slice.admitted.kind = NewRequest | slice.admitted.kind = ReplayHole then count := count + 1; end;
  if slice.addressed.kind = NewRequest | slice.addressed.kind = ReplayHole then count := count + 1; end;
  if slice.translated.kind = Gather | slice.translated.kind = Special then count := count + 1; end;
  return count;
end;

function new_requests_in_flight(): Tally;
var count: Tally;
begin
  count := 0;
  if slice.admitted.kind = NewRequest then count := count + 1; end;
  if slice.addressed.kind = NewRequest then count := count + 1; end;
  return count;
end;

function fill_holes_in_flight(): Tally;
var count: Tally;
begin
  count := 0;
  if slice.admitted.kind = FillHole then count := count + 1; end;
  if slice.addressed.kind = FillHole then count := count + 1; end;
  if slice.translated.kind = PoolWrite then count := count + 1; end;
  return count;
end;

invariant "result credits are conserved"
  slice.result_credits + result_credit_holders() = RESULT_CREDITS;

invariant "replay credits are conserved"
  slice.replay_credits + new_requests_in_flight() + slice.queue_count = QUEUE_DEPTH;

invariant "one fill hole for each word held"
  fill_holes_in_flight() = ((slice.walker.holding & !slice.walker.hole_wanted) ? 1 : 0)
  & (slice.walker.hole_wanted -> slice.walker.holding);

-- PROGRESS UNDER INVALIDATES
-- Only the head walks, and only a walk evicts, so the head's second walk
-- means an invalidate cleared its brick before it came back. Written back to
-- back, invalidates would then keep the head from ever returning, which the
-- liveness check below cannot see, because software may always stop writing.
invariant "the head starts at most one walk"
  slice.head_walks <= 1;

-- COVERAGE
cover "replay queue full" slice.queue_count = QUEUE_DEPTH;
cover "result buffer full" slice.result_count = RESULT_CREDITS;
cover "invalidate waits for a walk" slice.invalidate_pending & slice.walker.state != WalkerIdle;
cover "invalidate waits for the head's reissue"
  slice.invalidate_pending & slice.walker.state = WalkerIdle & slice.reissue_owed;
cover "replay holes back to back" slice.admitted.kind = ReplayHole & slice.addressed.kind = ReplayHole;

-- PROGRESS
liveness "the slice drains"
  slice.admitted.kind = Bubble & slice.addressed.kind = Bubble & slice.translated.kind = PoolIdle
  & slice.queue_count = 0 & slice.result_count = 0
  & slice.result_credits = RESULT_CREDITS & slice.replay_credits = QUEUE_DEPTH
  & slice.walker.state = WalkerIdle & !slice.invalidate_pending
  & forall r: Request do !slice.outstanding[r] end;
