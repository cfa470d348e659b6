-- SIZES
const
  WAY_COUNT: 2;                 -- one set
  TAG_COUNT: 3;
  RECORD_COUNT: 4;
  WORD_COUNT: 2;
  VALUE_COUNT: 2;
  WALK_DEPTH: 1;
  WAIT_LIMIT: 3;
  STORE_LIMIT: 3;

  -- Each broken rule below must make the check fail. 0 runs the rules as
  -- specified, 1 keeps a single walk boundary for all words, 2 returns an
  -- unlinked head record before the loop has seen its head update, 3 lets
  -- the walker start a walk while its message to the loop is in flight.
  BROKEN_RULE: 0;

  -- Stricter order check: wakes of different walks in the order of the
  -- stores that justify them, not in the order of the walks.
  STORE_ORDER: false;

  -- The drain check takes most of the run time.
  DRAIN_CHECK: true;

-- TYPES
type
  way_t: scalarset(WAY_COUNT);
  tag_t: scalarset(TAG_COUNT);
  record_t: scalarset(RECORD_COUNT);
  word_t: scalarset(WORD_COUNT);
  value_t: scalarset(VALUE_COUNT);
  stamp_t: 0..WAIT_LIMIT + STORE_LIMIT;
  slot_t: 0..WALK_DEPTH - 1;
  fill_t: 0..WALK_DEPTH;
  cond_t: enum { EQ, ANY };
  status_t: enum { UNUSED, WAITING, WOKEN, REFUSED };

  entry_t: record
    valid: boolean;
    tag: tag_t;
    head: record_t;
    reserved: record_t;
  end;

  waiter_t: record
    word: word_t;
    cond: cond_t;
    value: value_t;
    next: record_t;
    stamp: stamp_t;             -- match order of the registration
    stored: boolean;            -- a store to its word since registration
    last: value_t;              -- latest value stored since registration
  end;

  word_walk_t: record
    stored: boolean;
    value: value_t;
    stamp: stamp_t;             -- match order of the store (stands for wk_seq)
    boundary: record_t;
  end;

  walk_t: record
    way: way_t;
    tag: tag_t;
    start: record_t;
    last: record_t;
    words: array [word_t] of word_walk_t;
    order: stamp_t;             -- store that queued the walk
  end;

  update_t: record
    way: way_t;
    tag: tag_t;
    old_head: record_t;
    new_head: record_t;
    try_free: boolean;
  end;

-- STATE
var
  table: array [way_t] of entry_t;
  waiters: array [record_t] of waiter_t;
  free: array [record_t] of boolean;

  queue: array [slot_t] of walk_t;
  queue_fill: fill_t;

  walker_busy: boolean;
  walk: walk_t;
  cursor: record_t;
  has_prev: boolean;
  prev: record_t;
  prev_copy: waiter_t;
  reached: array [word_t] of boolean;

  update_full: boolean;
  update: update_t;

  -- ghost state for the checks
  now: stamp_t;
  waits_left: 0..WAIT_LIMIT;
  stores_left: 0..STORE_LIMIT;
  status: array [stamp_t] of status_t;
  walk_woke: boolean;
  walk_last_stamp: stamp_t;
  any_wake: boolean;
  last_order: stamp_t;
  done_data_stamp: stamp_t;     -- latest store behind a wake of a finished walk
  walk_data_stamp: stamp_t;

-- HELPERS
function holds(waiter: waiter_t; data: value_t): boolean;
begin
  return waiter.cond = ANY | waiter.value = data;
end;

-- Ghost fields are left out.
function unchanged(a: waiter_t; b: waiter_t): boolean;
begin
  return a.word = b.word & a.cond = b.cond & a.next = b.next & a.stamp = b.stamp &
         (a.cond = ANY | a.value = b.value);
end;

function free_count(): 0..RECORD_COUNT;
var count: 0..RECORD_COUNT;
begin
  count := 0;
  for r: record_t do
    if free[r] then count := count + 1; end;
  end;
  return count;
end;

function hit(t: tag_t): boolean;
begin
  return exists x: way_t do table[x].valid & table[x].tag = t endexists;
end;

function set_full(): boolean;
begin
  return forall x: way_t do table[x].valid endforall;
end;

-- The head as the walker knows it, with an update in flight applied.
function logical_head(x: way_t): record_t;
begin
  if update_full & update.way = x then
    return update.new_head;
  end;
  return table[x].head;
end;

function walk_waits(x: way_t): boolean;
begin
  return exists s: slot_t do s < queue_fill & queue[s].way = x endexists;
end;

function in_list(x: way_t; r: record_t): boolean;
var cursor_local: record_t; steps: 0..RECORD_COUNT;
begin
  if !table[x].valid then return false; end;
  cursor_local := logical_head(x);
  steps := 0;
  while cursor_local != table[x].reserved do
    if cursor_local = r then return true; end;
    if steps = RECORD_COUNT then error "list does not reach its reserved record"; end;
    steps := steps + 1;
    cursor_local := waiters[cursor_local].next;
  end;
  return false;
end;

function owners(r: record_t): 0..RECORD_COUNT + 2 * WAY_COUNT + 2;
var count: 0..RECORD_COUNT + 2 * WAY_COUNT + 2;
begin
  count := 0;
  if free[r] then count := count + 1; end;
  for x: way_t do
    if table[x].valid & table[x].reserved = r then count := count + 1; end;
    if in_list(x, r) then count := count + 1; end;
  end;
  if update_full then
    if update.old_head != update.new_head & update.old_head = r then count := count + 1; end;
  end;
  return count;
end;

function reserved_anywhere(r: record_t): boolean;
begin
  return exists x: way_t do table[x].valid & table[x].reserved = r endexists;
end;

function drained(): boolean;
begin
  return queue_fill = 0 & !walker_busy & !update_full;
end;

procedure take_record(r: record_t);
begin
  assert free[r] "allocated record is not free";
  free[r] := false;
end;

procedure release_record(r: record_t);
begin
  free[r] := true;
  undefine waiters[r];
end;

procedure refuse();
begin
  status[now] := REFUSED;
end;

-- Ghost bookkeeping of a store for every waiter of the line.
procedure note_store(x: way_t; w: word_t; v: value_t);
var cursor_local: record_t; steps: 0..RECORD_COUNT;
begin
  cursor_local := logical_head(x);
  steps := 0;
  while cursor_local != table[x].reserved do
    if waiters[cursor_local].word = w then
      waiters[cursor_local].stored := true;
      waiters[cursor_local].last := v;
    end;
    if steps = RECORD_COUNT then error "list does not reach its reserved record"; end;
    steps := steps + 1;
    cursor_local := waiters[cursor_local].next;
  end;
end;

function walk_needed(t: tag_t): boolean;
begin
  for x: way_t do
    if table[x].valid & table[x].tag = t then
      return table[x].head != table[x].reserved & !walk_waits(x);
    end;
  end;
  return false;
end;

-- Would the walker wake the record under its cursor
function cursor_wakes(): boolean;
var w: word_t; passed: boolean;
begin
  w := waiters[cursor].word;
  if !walk.words[w].stored then return false; end;
  passed := reached[w];
  if walk.words[w].boundary = cursor then passed := true; end;
  return !passed & holds(waiters[cursor], walk.words[w].value);
end;

-- START
startstate
begin
  for x: way_t do
    table[x].valid := false;
    undefine table[x].tag;
    undefine table[x].head;
    undefine table[x].reserved;
  end;
  for r: record_t do
    free[r] := true;
    undefine waiters[r];
  end;
  undefine queue;
  queue_fill := 0;
  walker_busy := false;
  undefine walk;
  undefine cursor;
  has_prev := false;
  undefine prev;
  undefine prev_copy;
  undefine reached;
  update_full := false;
  undefine update;
  now := 0;
  waits_left := WAIT_LIMIT;
  stores_left := STORE_LIMIT;
  for s: stamp_t do status[s] := UNUSED; end;
  walk_woke := false;
  undefine walk_last_stamp;
  any_wake := false;
  undefine last_order;
  done_data_stamp := 0;
  walk_data_stamp := 0;
end;

-- REGISTRATIONS
ruleset t: tag_t; w: word_t; c: cond_t; v: value_t; n: record_t do
  rule "register on watched line"
    waits_left > 0 & hit(t) & free[n]
  ==>
  var r: record_t;
  begin
    now := now + 1;
    waits_left := waits_left - 1;
    status[now] := WAITING;
    for x: way_t do
      if table[x].valid & table[x].tag = t then
        r := table[x].reserved;
        assert !walker_busy | !has_prev | prev != r "append writes the record the walker holds";
        take_record(n);
        waiters[r].word := w;
        waiters[r].cond := c;
        waiters[r].value := v;
        if c = ANY then undefine waiters[r].value; end;
        waiters[r].next := n;
        waiters[r].stamp := now;
        waiters[r].stored := false;
        undefine waiters[r].last;
        table[x].reserved := n;
      end;
    end;
  end;
endruleset;

ruleset t: tag_t; w: word_t; c: cond_t; v: value_t; x: way_t; a: record_t; n: record_t do
  rule "register on new line"
    waits_left > 0 & !hit(t) & !table[x].valid & free[a] & free[n] & a != n
  ==>
  begin
    now := now + 1;
    waits_left := waits_left - 1;
    status[now] := WAITING;
    take_record(a);
    take_record(n);
    waiters[a].word := w;
    waiters[a].cond := c;
    waiters[a].value := v;
    if c = ANY then undefine waiters[a].value; end;
    waiters[a].next := n;
    waiters[a].stamp := now;
    waiters[a].stored := false;
    undefine waiters[a].last;
    table[x].valid := true;
    table[x].tag := t;
    table[x].head := a;
    table[x].reserved := n;
  end;
endruleset;

ruleset t: tag_t do
  rule "register refused, set full"
    waits_left > 0 & !hit(t) & set_full()
  ==>
  begin
    now := now + 1;
    waits_left := waits_left - 1;
    cover "refused, set full" true;
    refuse();
  end;

  rule "register refused, too few records"
    waits_left > 0 &
    ((hit(t) & free_count() < 1) | (!hit(t) & !set_full() & free_count() < 2))
  ==>
  begin
    now := now + 1;
    waits_left := waits_left - 1;
    cover "refused, too few records" true;
    refuse();
  end;
endruleset;

-- STORES
ruleset t: tag_t; w: word_t; v: value_t do
  rule "store"
    stores_left > 0 & !(walk_needed(t) & queue_fill = WALK_DEPTH)
  ==>
  begin
    now := now + 1;
    stores_left := stores_left - 1;
    for x: way_t do
      if table[x].valid & table[x].tag = t then
        note_store(x, w, v);

        -- merge into the waiting walk
        if walk_waits(x) then
          cover "store merged into a waiting walk" true;
          for s: slot_t do
            if s < queue_fill & queue[s].way = x then
              queue[s].words[w].stored := true;
              queue[s].words[w].value := v;
              queue[s].words[w].stamp := now;
              queue[s].words[w].boundary := table[x].reserved;
              queue[s].last := table[x].reserved;
              if BROKEN_RULE = 1 then
                for u: word_t do
                  if queue[s].words[u].stored then
                    queue[s].words[u].boundary := table[x].reserved;
                  end;
                end;
              end;
            end;
          end;

        -- queue a new walk
        elsif table[x].head != table[x].reserved then
          cover "walk queued from a head the walker has unlinked" update_full & update.way = x;
          undefine queue[queue_fill];
          queue[queue_fill].way := x;
          queue[queue_fill].tag := t;
          queue[queue_fill].start := table[x].head;
          queue[queue_fill].last := table[x].reserved;
          queue[queue_fill].order := now;
          for u: word_t do
            queue[queue_fill].words[u].stored := false;
          end;
          queue[queue_fill].words[w].stored := true;
          queue[queue_fill].words[w].value := v;
          queue[queue_fill].words[w].stamp := now;
          queue[queue_fill].words[w].boundary := table[x].reserved;
          queue_fill := queue_fill + 1;
        end;
      end;
    end;
  end;
endruleset;

-- LOOP APPLIES WALKER MESSAGE
rule "apply walker update"
  update_full
==>
var x: way_t;
begin
  x := update.way;
  assert table[x].valid & table[x].tag = update.tag "walker update for a line that is not watched";
  assert table[x].head = update.old_head "walker update does not match the line's head";

  if update.old_head != update.new_head then
    table[x].head := update.new_head;
    for s: slot_t do
      if s < queue_fill & queue[s].way = x then
        assert queue[s].start = update.old_head "waiting walk does not start at the line's head";
        cover "head update moves a waiting walk" true;
        queue[s].start := update.new_head;
      end;
    end;
    if BROKEN_RULE != 2 then
      release_record(update.old_head);
    end;
  end;

  -- free an empty line
  cover "line kept, registration came first" update.try_free & table[x].head != table[x].reserved;
  cover "line kept, walk waits" update.try_free & table[x].head = table[x].reserved & walk_waits(x);
  if update.try_free & table[x].head = table[x].reserved & !walk_waits(x) then
    cover "line freed" true;
    release_record(table[x].reserved);
    table[x].valid := false;
    undefine table[x].tag;
    undefine table[x].head;
    undefine table[x].reserved;
  end;

  update_full := false;
  undefine update;
end;

-- WALKER
rule "walker takes a walk"
  !walker_busy & queue_fill > 0 & (!update_full | BROKEN_RULE = 3)
==>
begin
  walk := queue[0];
  for s: slot_t do
    if s + 1 < queue_fill then queue[s] := queue[s + 1]; end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];

  assert table[walk.way].valid & table[walk.way].tag = walk.tag "walk for a line that is not watched";
  walker_busy := true;
  cursor := walk.start;
  has_prev := false;
  undefine prev;
  undefine prev_copy;
  for u: word_t do reached[u] := false; end;
  walk_woke := false;
  undefine walk_last_stamp;
end;

rule "walker visits a record"
  walker_busy & cursor != walk.last & (has_prev | !update_full | !cursor_wakes())
==>
var record_copy: waiter_t; w: word_t; wakes: boolean;
begin
  assert !free[cursor] "walker reads a free record";
  assert !reserved_anywhere(cursor) "walker reads a reserved record";
  record_copy := waiters[cursor];
  w := record_copy.word;
  wakes := cursor_wakes();
  cover "word data ignored past its boundary"
    walk.words[w].stored & (reached[w] | walk.words[w].boundary = cursor) &
    holds(record_copy, walk.words[w].value);
  for u: word_t do
    if walk.words[u].stored then
      if walk.words[u].boundary = cursor then reached[u] := true; end;
    end;
  end;

  if wakes then
    -- data checks
    assert walk.words[w].stamp > record_copy.stamp "wake by a store that preceded the registration";
    assert status[record_copy.stamp] = WAITING "waiter woken twice";
    status[record_copy.stamp] := WOKEN;

    -- order checks
    if walk_woke then
      assert walk_last_stamp < record_copy.stamp "wakes of one walk out of registration order";
    end;
    if any_wake then
      assert last_order <= walk.order "wakes of two walks out of store order";
    end;
    if STORE_ORDER then
      assert done_data_stamp <= walk.words[w].stamp "wake overtakes one of an earlier store";
      if walk_data_stamp < walk.words[w].stamp then walk_data_stamp := walk.words[w].stamp; end;
    end;
    cover "walk wakes a second waiter" walk_woke;
    cover "wakes from two lines" any_wake & !walk_woke;
    walk_woke := true;
    walk_last_stamp := record_copy.stamp;
    any_wake := true;
    last_order := walk.order;

    -- unlink
    if has_prev then
      cover "record unlinked behind a kept one" true;
      assert !reserved_anywhere(prev) "walker writes a reserved record";
      assert unchanged(waiters[prev], prev_copy) "predecessor changed under the walker";
      waiters[prev].next := record_copy.next;
      prev_copy.next := record_copy.next;
      release_record(cursor);
    else
      update_full := true;
      update.way := walk.way;
      update.tag := walk.tag;
      update.old_head := cursor;
      update.new_head := record_copy.next;
      update.try_free := false;
      if BROKEN_RULE = 2 then
        release_record(cursor);
      end;
    end;
  else
    has_prev := true;
    prev := cursor;
    prev_copy := record_copy;
    undefine prev_copy.stored;
    undefine prev_copy.last;
  end;

  cursor := record_copy.next;
end;

rule "walker ends a walk"
  walker_busy & cursor = walk.last & (has_prev | !update_full)
==>
begin
  if !has_prev then
    update_full := true;
    update.way := walk.way;
    update.tag := walk.tag;
    update.old_head := cursor;
    update.new_head := cursor;
    update.try_free := true;
  end;
  if done_data_stamp < walk_data_stamp then done_data_stamp := walk_data_stamp; end;
  walk_data_stamp := 0;
  walker_busy := false;
  undefine walk;
  undefine cursor;
  has_prev := false;
  undefine prev;
  undefine prev_copy;
  undefine reached;
  walk_woke := false;
  undefine walk_last_stamp;
end;

rule "traffic done"
  waits_left = 0 & stores_left = 0 & drained()
==>
begin
end;

-- OWNERSHIP
invariant "every record has exactly one owner"
  forall r: record_t do owners(r) = 1 endforall;

invariant "at most one waiting walk per line"
  forall s: slot_t do forall s2: slot_t do
    (s < queue_fill & s2 < queue_fill & s != s2) -> queue[s].way != queue[s2].way
  endforall endforall;

-- DEADLOCK AND LEAKS
invariant "drained slice owes no wake"
  drained() ->
  forall r: record_t do
    !free[r] & !reserved_anywhere(r) ->
      !(waiters[r].stored & holds(waiters[r], waiters[r].last))
  endforall;

invariant "drained slice holds no empty line"
  drained() -> forall x: way_t do table[x].valid -> table[x].head != table[x].reserved endforall;

cover "store held by a full walk queue"
  WALK_DEPTH >= WAY_COUNT | exists t: tag_t do walk_needed(t) & queue_fill = WALK_DEPTH endexists;

liveness "walks drain"
  !DRAIN_CHECK | drained();
