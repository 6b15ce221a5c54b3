-- Each unit takes one message at a time, in any order, and a message that
-- its state does not expect is an error. The request pipeline is reduced to
-- two in-order channels, from admission to translation and from translation
-- to the pool stage, and admission may choose a replay hole whenever the
-- queue holds a request. Left out: cycle timing, the replay queue's push
-- buffer and head prefetch, and the eight beats of one bank word (one beat
-- here). A brick is two words and one walk-cache line serves both bricks.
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
  PIPE_DEPTH: 3;
  POOL_DEPTH: 2;

type
  Entry: scalarset(ENTRY_COUNT);
  Brick: scalarset(BRICK_COUNT);
  Request: scalarset(REQUEST_COUNT);
  Word: 0..BRICK_WORDS - 1;
  WordCount: 0..BRICK_WORDS;
  QueueCount: 0..QUEUE_DEPTH;
  CreditCount: 0..RESULT_CREDITS;
  PipeCount: 0..PIPE_DEPTH;
  PoolCount: 0..POOL_DEPTH;
  Tally: 0..16;
  WalkCount: 0..2;

  EntryState: enum { Invalid, Pending, Valid, Empty };
  TranslationEntry: record
    state: EntryState;
    tag: Brick;
  end;

  SlotKind: enum { NewRequest, ReplayHole, FillHole };
  Slot: record
    kind: SlotKind;
    request: Request;
    brick: Brick;
    nan: boolean;
  end;

  PoolKind: enum { Gather, Result, PoolWrite };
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

  CacheRequest: record
    valid: boolean;
    brick: Brick;
  end;
  CacheResponse: record
    valid: boolean;
    hit: boolean;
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

-- STATE
var
  entries: array [Entry] of TranslationEntry;
  pool: array [Entry] of array [Word] of Brick;

  pipe: array [0..PIPE_DEPTH - 1] of Slot;
  pipe_count: PipeCount;
  pool_stage: array [0..POOL_DEPTH - 1] of PoolSlot;
  pool_count: PoolCount;
  results: array [0..RESULT_CREDITS - 1] of Request;
  result_count: CreditCount;

  queue: array [0..QUEUE_DEPTH - 1] of Queued;
  queue_count: QueueCount;

  result_credits: CreditCount;
  replay_credits: QueueCount;

  walker: Walker;
  cache_valid: boolean;    -- one line holds the directory entries of both bricks
  cache_request: CacheRequest;
  cache_response: CacheResponse;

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

-- CHANNELS
procedure pipe_push(slot: Slot);
begin
  assert pipe_count < PIPE_DEPTH "admission overruns the pipeline";
  pipe[pipe_count] := slot;
  pipe_count := pipe_count + 1;
end;

procedure pipe_pop();
begin
  if pipe[0].kind = ReplayHole then
    reissue_owed := false;
  end;
  for i := 0 to PIPE_DEPTH - 2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure pool_push(slot: PoolSlot);
begin
  assert pool_count < POOL_DEPTH "translation overruns the pool stage";
  pool_stage[pool_count] := slot;
  pool_count := pool_count + 1;
end;

procedure pool_pop();
begin
  for i := 0 to POOL_DEPTH - 2 do
    if i + 1 < pool_count then
      pool_stage[i] := pool_stage[i + 1];
    end;
  end;
  pool_count := pool_count - 1;
  undefine pool_stage[pool_count];
end;

procedure send_result(request: Request);
var slot: PoolSlot;
begin
  undefine slot;
  slot.kind := Result;
  slot.request := request;
  pool_push(slot);
end;

procedure send_gather(request: Request; entry: Entry; brick: Brick);
var slot: PoolSlot;
begin
  undefine slot;
  slot.kind := Gather;
  slot.request := request;
  slot.entry := entry;
  slot.brick := brick;
  pool_push(slot);
end;

procedure queue_push(request: Request; brick: Brick);
begin
  if queue_count = QUEUE_DEPTH then
    error "push into a full replay queue";
  end;
  queue[queue_count].request := request;
  queue[queue_count].brick := brick;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  replay_credits := replay_credits + 1;
  head_walks := 0;
end;

procedure return_result_credit();
begin
  assert result_credits < RESULT_CREDITS "result credit returned twice";
  result_credits := result_credits + 1;
end;

-- LOOKUP
function holds(entry: Entry; brick: Brick): boolean;
begin
  return entries[entry].state != Invalid & entries[entry].tag = brick;
end;

function misses(brick: Brick): boolean;
begin
  return forall e: Entry do !holds(e, brick) end;
end;

function port_free(): boolean;
begin
  return !memory_request.valid & owed.count = 0 & !discarding;
end;

-- The pool stage never stalls in the slice. Here translation waits for room
-- only because the channels are queues of bounded length.
function translation_ready(): boolean;
begin
  return pipe_count > 0 & pool_count < POOL_DEPTH;
end;

-- WALK END
procedure walk_ends();
begin
  undefine walker;
  walker.state := WalkerIdle;
  walker.holding := false;
  walker.hole_wanted := false;
  reissue_owed := true;
end;

function final_write_queued(): boolean;
begin
  return walker.holding & walker.word = BRICK_WORDS - 1
    & exists i: 0..POOL_DEPTH - 1 do i < pool_count & pool_stage[i].kind = PoolWrite end;
end;

-- RESET
procedure reset_core();
begin
  for e: Entry do
    entries[e].state := Invalid;
    undefine entries[e].tag;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine pool_stage;
  pool_count := 0;
  undefine results;
  result_count := 0;
  undefine queue;
  queue_count := 0;
  result_credits := RESULT_CREDITS;
  replay_credits := QUEUE_DEPTH;

  undefine walker;
  walker.state := WalkerIdle;
  walker.holding := false;
  walker.hole_wanted := false;
  cache_valid := false;
  undefine cache_request;
  cache_request.valid := false;
  undefine cache_response;
  cache_response.valid := false;

  invalidate_pending := false;
  reissue_owed := false;
  for b: Brick do
    volume_enabled[b] := true;
  end;
  for r: Request do
    outstanding[r] := false;
  end;
  head_walks := 0;
end;

procedure reset_memory_port();
begin
  undefine memory_request;
  memory_request.valid := false;
  undefine owed;
  owed.count := 0;
  discarding := false;
end;

ruleset events: 0..1; first_present: boolean; second_present: boolean do
  startstate "reset"
  var first: boolean;
  begin
    undefine pool;
    reset_core();
    reset_memory_port();
    software_events := events;
    first := true;
    for b: Brick do
      directory_present[b] := (first ? first_present : second_present);
      first := false;
    end;
  end;
end;

-- ADMISSION
rule "admit fill hole"
  walker.hole_wanted & pipe_count < PIPE_DEPTH
==>
var slot: Slot;
begin
  undefine slot;
  slot.kind := FillHole;
  pipe_push(slot);
  walker.hole_wanted := false;
end;

rule "admit replay hole"
  !walker.hole_wanted & queue_count > 0 & result_credits > 0 & pipe_count < PIPE_DEPTH
==>
var slot: Slot;
begin
  undefine slot;
  slot.kind := ReplayHole;
  pipe_push(slot);
  result_credits := result_credits - 1;
end;

ruleset request: Request; brick: Brick do
  rule "admit request"
    !walker.hole_wanted & !outstanding[request] & result_credits > 0 & replay_credits > 0 & pipe_count < PIPE_DEPTH
  ==>
  var slot: Slot;
  begin
    slot.kind := NewRequest;
    slot.request := request;
    slot.brick := brick;
    slot.nan := !volume_enabled[brick];
    pipe_push(slot);
    outstanding[request] := true;
    result_credits := result_credits - 1;
    replay_credits := replay_credits - 1;
  end;
end;

-- TRANSLATION, NEW REQUEST
rule "new request with NaN"
  translation_ready() & pipe[0].kind = NewRequest & pipe[0].nan
==>
begin
  send_result(pipe[0].request);
  replay_credits := replay_credits + 1;
  pipe_pop();
end;

ruleset entry: Entry do
  rule "new request hits"
    translation_ready() & pipe[0].kind = NewRequest & !pipe[0].nan & holds(entry, pipe[0].brick)
    & (entries[entry].state = Valid | entries[entry].state = Empty)
  ==>
  begin
    if entries[entry].state = Valid then
      cover "request behind the last fill hole hits" final_write_queued() & walker.victim = entry;
      send_gather(pipe[0].request, entry, pipe[0].brick);
    else
      cover "new request hits an empty brick" true;
      send_result(pipe[0].request);
    end;
    replay_credits := replay_credits + 1;
    pipe_pop();
  end;
end;

rule "new request misses or hits pending"
  translation_ready() & pipe[0].kind = NewRequest & !pipe[0].nan
  & (misses(pipe[0].brick) | exists e: Entry do holds(e, pipe[0].brick) & entries[e].state = Pending end)
==>
begin
  cover "new request hits a pending entry" !misses(pipe[0].brick);
  queue_push(pipe[0].request, pipe[0].brick);
  return_result_credit();
  pipe_pop();
end;

-- TRANSLATION, REPLAY HOLE
rule "replay hole finds no head"
  translation_ready() & pipe[0].kind = ReplayHole & queue_count = 0
==>
begin
  cover "replay hole finds no head" true;
  return_result_credit();
  pipe_pop();
end;

rule "head of a disabled volume"
  translation_ready() & pipe[0].kind = ReplayHole & queue_count > 0 & !volume_enabled[queue[0].brick]
==>
begin
  cover "head of a disabled volume returns" true;
  send_result(queue[0].request);
  queue_pop();
  pipe_pop();
end;

ruleset entry: Entry do
  rule "head hits"
    translation_ready() & pipe[0].kind = ReplayHole & queue_count > 0 & volume_enabled[queue[0].brick]
    & holds(entry, queue[0].brick) & (entries[entry].state = Valid | entries[entry].state = Empty)
  ==>
  begin
    if entries[entry].state = Valid then
      send_gather(queue[0].request, entry, queue[0].brick);
    else
      send_result(queue[0].request);
    end;
    queue_pop();
    pipe_pop();
  end;
end;

rule "head hits pending"
  translation_ready() & pipe[0].kind = ReplayHole & queue_count > 0 & volume_enabled[queue[0].brick]
  & exists e: Entry do holds(e, queue[0].brick) & entries[e].state = Pending end
==>
begin
  cover "replay hole passes a pending head" true;
  return_result_credit();
  pipe_pop();
end;

-- The walk start, the victim's pending mark and the busy walker land on one
-- edge, so no later slot can see the brick missing while a walk is on.
ruleset victim: Entry do
  rule "head misses and starts a walk"
    translation_ready() & pipe[0].kind = ReplayHole & queue_count > 0 & volume_enabled[queue[0].brick]
    & misses(queue[0].brick) & walker.state = WalkerIdle & !invalidate_pending
    & entries[victim].state != Pending
  ==>
  begin
    assert !holds(victim, queue[0].brick) "victim holds the head's brick";
    cover "walk evicts a valid brick" entries[victim].state = Valid;
    entries[victim].state := Pending;
    entries[victim].tag := queue[0].brick;
    walker.state := CacheLookup;
    walker.brick := queue[0].brick;
    walker.victim := victim;
    walker.received := 0;
    walker.written := 0;
    if head_walks < 2 then
      head_walks := head_walks + 1;
    end;
    cache_request.valid := true;
    cache_request.brick := queue[0].brick;
    return_result_credit();
    pipe_pop();
  end;
end;

rule "head misses while the walker is busy or an invalidate waits"
  translation_ready() & pipe[0].kind = ReplayHole & queue_count > 0 & volume_enabled[queue[0].brick]
  & misses(queue[0].brick) & (walker.state != WalkerIdle | invalidate_pending)
==>
begin
  cover "head misses while the walker is busy" walker.state != WalkerIdle;
  cover "head misses while an invalidate waits" invalidate_pending;
  return_result_credit();
  pipe_pop();
end;

-- TRANSLATION, FILL HOLE
-- The entry turns valid as the last fill hole leaves translation, one step
-- ahead of its pool write, so a slot behind it already hits. That slot reads
-- the pool after the write because the pool stage keeps order.
rule "fill hole passes translation"
  translation_ready() & pipe[0].kind = FillHole
==>
var slot: PoolSlot;
begin
  if !walker.holding then
    error "fill hole with no word to write";
  end;
  if walker.word = BRICK_WORDS - 1 then
    entries[walker.victim].state := Valid;
  end;
  undefine slot;
  slot.kind := PoolWrite;
  pool_push(slot);
  pipe_pop();
end;

-- POOL STAGE
rule "gather"
  pool_count > 0 & pool_stage[0].kind = Gather
==>
begin
  for w: Word do
    if isundefined(pool[pool_stage[0].entry][w]) then
      error "gather reads a word never written";
    end;
    if pool[pool_stage[0].entry][w] != pool_stage[0].brick then
      error "gather reads another brick";
    end;
  end;
  assert result_count < RESULT_CREDITS "result buffer overflow";
  results[result_count] := pool_stage[0].request;
  result_count := result_count + 1;
  pool_pop();
end;

rule "special result"
  pool_count > 0 & pool_stage[0].kind = Result
==>
begin
  assert result_count < RESULT_CREDITS "result buffer overflow";
  results[result_count] := pool_stage[0].request;
  result_count := result_count + 1;
  pool_pop();
end;

rule "pool write"
  pool_count > 0 & pool_stage[0].kind = PoolWrite
==>
begin
  if !walker.holding then
    error "fill hole with no word to write";
  end;
  if !(entries[walker.victim].state = Pending | (entries[walker.victim].state = Valid & walker.word = BRICK_WORDS - 1))
     | entries[walker.victim].tag != walker.brick then
    error "pool write to a slot that is not pending for this brick";
  end;
  pool[walker.victim][walker.word] := walker.word_brick;
  walker.holding := false;
  undefine walker.word;
  undefine walker.word_brick;
  walker.written := walker.written + 1;
  if walker.written = BRICK_WORDS then
    walk_ends();
  end;
  pool_pop();
end;

-- RESULT PORT
rule "result leaves"
  result_count > 0
==>
begin
  if !outstanding[results[0]] then
    error "result for a request that is not outstanding";
  end;
  outstanding[results[0]] := false;
  for i := 0 to RESULT_CREDITS - 2 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
  return_result_credit();
end;

-- WALK CACHE
rule "walk cache lookup"
  cache_request.valid & !cache_response.valid
==>
begin
  cache_response.valid := true;
  cache_response.hit := cache_valid;
  undefine cache_request;
  cache_request.valid := false;
end;

rule "walker takes the walk cache answer"
  cache_response.valid
==>
begin
  if walker.state != CacheLookup then
    error "walk cache answer with no lookup";
  end;
  cover "walk cache hit" cache_response.hit;
  if !cache_response.hit then
    walker.state := DirectoryIssue;
  elsif directory_present[walker.brick] then
    walker.state := BrickIssue;
  else
    entries[walker.victim].state := Empty;
    walk_ends();
  end;
  undefine cache_response;
  cache_response.valid := false;
end;

-- MEMORY
rule "walker requests the directory line"
  walker.state = DirectoryIssue & port_free()
==>
begin
  memory_request.valid := true;
  memory_request.kind := DirectoryLine;
  memory_request.brick := walker.brick;
  walker.state := DirectoryWait;
end;

rule "walker requests the brick"
  walker.state = BrickIssue & port_free()
==>
begin
  memory_request.valid := true;
  memory_request.kind := BrickData;
  memory_request.brick := walker.brick;
  walker.state := BrickWait;
end;

rule "memory accepts the request"
  memory_request.valid
==>
begin
  owed.kind := memory_request.kind;
  owed.brick := memory_request.brick;
  if memory_request.kind = DirectoryLine then
    owed.count := 1;
  else
    owed.count := BRICK_WORDS;
  end;
  undefine memory_request;
  memory_request.valid := false;
end;

-- Beats carry no identity on the port. The model tags them with their
-- request so that a beat taken by the wrong walk is caught.
  rule "fill beat"
    owed.count > 0 & !(walker.state = BrickWait & walker.holding & !discarding)
  ==>
  begin
    if discarding then
      cover "beat discarded after a core reset" true;
      owed.count := owed.count - 1;
      if owed.count = 0 & !memory_request.valid then
        discarding := false;
      end;
    elsif walker.state = DirectoryWait & owed.kind = DirectoryLine & owed.brick = walker.brick then
      owed.count := owed.count - 1;
      cache_valid := true;
      if directory_present[walker.brick] then
        walker.state := BrickIssue;
      else
        entries[walker.victim].state := Empty;
        walk_ends();
      end;
    elsif walker.state = BrickWait & owed.kind = BrickData & owed.brick = walker.brick then
      walker.holding := true;
      walker.word := walker.received;
      walker.word_brick := owed.brick;
      walker.received := walker.received + 1;
      walker.hole_wanted := true;
      owed.count := owed.count - 1;
    else
      error "fill beat that no walk expects";
    end;
    if owed.count = 0 then
      undefine owed;
      owed.count := 0;
    end;
  end;

-- SOFTWARE
rule "software writes invalidate"
  !invalidate_pending
==>
begin
  invalidate_pending := true;
end;

-- After a walk the invalidate also waits for the head's reissue, which then
-- hits the entry of its own walk. Otherwise invalidates written back to back
-- clear every brick before its head comes back.
rule "invalidate takes effect"
  invalidate_pending & walker.state = WalkerIdle & !reissue_owed
==>
begin
  for e: Entry do
    if entries[e].state != Pending then
      entries[e].state := Invalid;
      undefine entries[e].tag;
    end;
  end;
  cache_valid := false;
  invalidate_pending := false;
end;

rule "empty replay queue clears the walk end"
  reissue_owed & queue_count = 0
==>
begin
  reissue_owed := false;
end;

ruleset brick: Brick do
  rule "software disables a volume"
    software_events > 0 & volume_enabled[brick]
  ==>
  begin
    volume_enabled[brick] := false;
    software_events := software_events - 1;
  end;
end;

-- Software programs the descriptors again at once after a core reset, so
-- walks resume while old beats may still be owed.
rule "core reset"
  software_events > 0
==>
begin
  reset_core();
  discarding := memory_request.valid | owed.count > 0;
  software_events := software_events - 1;
end;

rule "core and AXI reset"
  software_events > 0
==>
begin
  reset_core();
  reset_memory_port();
  software_events := software_events - 1;
end;

-- OWNERSHIP
function copies(request: Request): Tally;
var count: Tally;
begin
  count := 0;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count & pipe[i].kind = NewRequest then
      if pipe[i].request = request then count := count + 1; end;
    end;
  end;
  for i := 0 to POOL_DEPTH - 1 do
    if i < pool_count & pool_stage[i].kind != PoolWrite then
      if pool_stage[i].request = request then count := count + 1; end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].request = request then count := count + 1; end;
    end;
  end;
  for i := 0 to RESULT_CREDITS - 1 do
    if i < result_count then
      if results[i] = request then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "every outstanding request is held in exactly one place"
  forall r: Request do
    copies(r) = (outstanding[r] ? 1 : 0)
  end;

invariant "at most one pending entry, and only for the walk"
  forall e: Entry do
    entries[e].state = Pending ->
      (walker.state != WalkerIdle & walker.victim = e & entries[e].tag = walker.brick)
  end
  & (walker.state != WalkerIdle ->
      (entries[walker.victim].state = Pending | (entries[walker.victim].state = Valid & final_write_queued())));

invariant "no two entries hold one brick"
  forall a: Entry do forall b: Entry do
    (a != b & entries[a].state != Invalid & entries[b].state != Invalid) -> entries[a].tag != entries[b].tag
  end end;

-- DATA
invariant "a valid entry's slot holds its brick"
  forall e: Entry do
    entries[e].state = Valid ->
      forall w: Word do
        (!isundefined(pool[e][w]) & pool[e][w] = entries[e].tag)
        | (final_write_queued() & walker.victim = e & walker.word = w)
      end
  end;

-- CREDITS
function result_credit_holders(): Tally;
var count: Tally;
begin
  count := result_count;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count & pipe[i].kind != FillHole then count := count + 1; end;
  end;
  for i := 0 to POOL_DEPTH - 1 do
    if i < pool_count & pool_stage[i].kind != PoolWrite then count := count + 1; end;
  end;
  return count;
end;

function new_requests_in_pipe(): Tally;
var count: Tally;
begin
  count := 0;
  for i := 0 to PIPE_DEPTH - 1 do
    if i < pipe_count & pipe[i].kind = NewRequest then count := count + 1; end;
  end;
  return count;
end;

invariant "result credits are conserved"
  result_credits + result_credit_holders() = RESULT_CREDITS;

invariant "replay credits are conserved"
  replay_credits + new_requests_in_pipe() + queue_count = QUEUE_DEPTH;

-- ORDER
invariant "one word in the write registers at a time"
  (walker.hole_wanted -> walker.holding)
  & (walker.state != BrickWait -> !walker.holding);

-- PROGRESS UNDER INVALIDATES
-- Only the head walks, and only a walk evicts, so the head's second walk
-- means an invalidate cleared its brick before it came back. Written back to
-- back, invalidates would then keep the head from ever returning, which the
-- liveness check below cannot see, because software may always stop writing.
invariant "the head starts at most one walk"
  head_walks <= 1;

-- COVERAGE
cover "replay queue full" queue_count = QUEUE_DEPTH;
cover "result buffer full" result_count = RESULT_CREDITS;
cover "invalidate waits for a walk" invalidate_pending & walker.state != WalkerIdle;
cover "invalidate waits for the head's reissue" invalidate_pending & walker.state = WalkerIdle & reissue_owed;
cover "fill hole and replay hole in flight" pipe_count = 2 & pipe[0].kind != NewRequest & pipe[1].kind != NewRequest & pipe[0].kind != pipe[1].kind;

-- PROGRESS
liveness "the slice drains"
  pipe_count = 0 & pool_count = 0 & queue_count = 0 & result_count = 0
  & result_credits = RESULT_CREDITS & replay_credits = QUEUE_DEPTH
  & walker.state = WalkerIdle & !invalidate_pending
  & forall r: Request do !outstanding[r] end;
