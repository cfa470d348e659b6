-- SIZES
const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  TAG_COUNT: 2;
  RECORD_COUNT: 4;
  WALK_DEPTH: 2;
  OP_LIMIT: 6;

  -- Free records reach the loop through a prefetch of POOL_DEPTH records,
  -- filled with up to two records per cycle that were already free when the
  -- cycle began.
  POOL_DEPTH: 4;

  -- A walker update that has waited HOLD_AFTER cycles for its way's write
  -- port, or for a read slot, holds one ingress op. WAIT_BOUND is the wait
  -- the model checks against.
  HOLD_AFTER: 1;
  WAIT_BOUND: 3;

  -- The drain check costs more than the rest of the run at three sets.
  DRAIN_CHECK: true;

  -- Each broken rule below must make the check fail. 0 runs the rules as
  -- specified, 1 leaves the pending walker update out of the set-hazard
  -- check, 2 never holds an ingress op for the walker, 3 lets a store merge
  -- into the walk that the walker takes in the same cycle, 4 forwards a
  -- head update only until it is written, 5 forwards one op instead of two,
  -- 6 issues a registration on a prefetch that holds every free record even
  -- while a record is returned at the edge.
  BROKEN_RULE: 0;

-- TYPES
type
  set_t: scalarset(SET_COUNT);
  tag_t: scalarset(TAG_COUNT);
  way_t: 0..WAY_COUNT - 1;
  record_t: 0..RECORD_COUNT - 1;
  slot_t: 0..WALK_DEPTH - 1;
  fill_t: 0..WALK_DEPTH;
  seq_t: 0..OP_LIMIT;
  age_t: 0..WAIT_BOUND;
  kind_t: enum { STORE, WAIT, RELEASE, NO_OP };
  walker_choice_t: enum { PAUSE, KEEP, WAKE };

  entry_t: record
    valid: boolean;
    tag: tag_t;
    head: record_t;
    reserved: record_t;
    seq: seq_t;
  end;

  set_ways_t: array [way_t] of entry_t;

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    entry: entry_t;
  end;

  -- A head update is a masked write of the head field. A release asks the
  -- loop to free the line and takes a pipeline slot of its own.
  update_t: record
    valid: boolean;
    release: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
    old_head: record_t;
    new_head: record_t;
    age: age_t;
    held: boolean;              -- has held its one ingress op
    issued: boolean;            -- release is in the pipeline
  end;

  head_write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    head: record_t;
  end;

  walk_t: record
    set: set_t;
    way: way_t;
    start: record_t;
    boundary: record_t;
  end;

  reference_walk_t: record
    waiting: boolean;
    start: record_t;
    boundary: record_t;
  end;

-- STATE
var
  ram: array [way_t] of array [set_t] of entry_t;
  ingress: op_t;
  loop_op: op_t;
  loop_read: set_ways_t;        -- way RAM outputs for loop_op.set
  loop_reg: write_t;            -- written at the end of this cycle
  last_write: write_t;          -- written at the last edge
  update: update_t;
  last_head: head_write_t;      -- head update written at the last edge

  queue: array [slot_t] of walk_t;
  queue_fill: fill_t;

  next: array [record_t] of record_t;
  free: array [record_t] of boolean;
  pooled: array [record_t] of boolean;   -- free and in the prefetch

  walker_busy: boolean;
  walk: walk_t;
  cursor: record_t;
  has_prev: boolean;
  prev: record_t;

  -- one-op-at-a-time reference
  reference: array [way_t] of array [set_t] of entry_t;
  reference_walks: array [way_t] of array [set_t] of reference_walk_t;
  ops_left: 0..OP_LIMIT;

-- HELPERS
procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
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

function pool_count(): 0..RECORD_COUNT;
var count: 0..RECORD_COUNT;
begin
  count := 0;
  for r: record_t do
    if pooled[r] then count := count + 1; end;
  end;
  return count;
end;

-- The loop takes its records from the prefetch only.
function take_record(): record_t;
begin
  for r: record_t do
    if pooled[r] then
      assert free[r] "prefetch holds a record in use";
      pooled[r] := false;
      free[r] := false;
      return r;
    end;
  end;
  error "registration takes a record that is not prefetched";
end;

function reserved_anywhere(r: record_t): boolean;
begin
  return exists w: way_t do exists s: set_t do
    reference[w][s].valid & reference[w][s].reserved = r
  endexists endexists;
end;

-- Set-hazard check: the loop's copy of one set.
function view(s: set_t): set_ways_t;
var v: set_ways_t;
begin
  v := loop_read;
  if last_write.valid & last_write.set = s & BROKEN_RULE != 5 then
    v[last_write.way] := last_write.entry;
  end;
  if last_head.valid & last_head.set = s & BROKEN_RULE != 4 then
    v[last_head.way].head := last_head.head;
  end;
  if loop_reg.valid & loop_reg.set = s then
    v[loop_reg.way] := loop_reg.entry;
  end;
  if update.valid & !update.release & update.set = s & BROKEN_RULE != 1 then
    v[update.way].head := update.new_head;
  end;
  return v;
end;

-- Table contents once the writes in flight have landed
function settled_matches(w: way_t; s: set_t): boolean;
var e: entry_t;
begin
  e := ram[w][s];
  if loop_reg.valid & loop_reg.set = s & loop_reg.way = w then e := loop_reg.entry; end;
  if update.valid & !update.release & update.set = s & update.way = w then
    e.head := update.new_head;
  end;
  return e = reference[w][s];
end;

function walk_slot(s: set_t; w: way_t): fill_t;
begin
  for i: slot_t do
    if i < queue_fill & queue[i].set = s & queue[i].way = w then return i; end;
  end;
  return WALK_DEPTH;
end;

function drained(): boolean;
begin
  return !ingress.valid & !loop_op.valid & !loop_reg.valid & !update.valid &
         queue_fill = 0 & !walker_busy;
end;

-- START
startstate
begin
  for w: way_t do
    for s: set_t do
      clear_entry(ram[w][s]);
      clear_entry(reference[w][s]);
      undefine reference_walks[w][s];
      reference_walks[w][s].waiting := false;
    end;
  end;
  undefine ingress;
  ingress.valid := false;
  undefine loop_op;
  loop_op.valid := false;
  undefine loop_read;
  undefine loop_reg;
  loop_reg.valid := false;
  undefine last_write;
  last_write.valid := false;
  undefine update;
  update.valid := false;
  undefine last_head;
  last_head.valid := false;
  undefine queue;
  queue_fill := 0;
  for r: record_t do
    undefine next[r];
    free[r] := true;
    pooled[r] := false;
  end;
  walker_busy := false;
  undefine walk;
  undefine cursor;
  has_prev := false;
  undefine prev;
  ops_left := OP_LIMIT;
end;

-- CLOCK
ruleset arrival: kind_t; arrival_set: set_t; arrival_tag: tag_t; choice: walker_choice_t do
rule "cycle"
  (arrival = NO_OP | (arrival != RELEASE & ops_left > 0)) &
  !(drained() & arrival = NO_OP & ops_left = 0)
==>
var
  v: set_ways_t;
  e: entry_t;
  s: set_t;
  way: way_t;
  hit: boolean;
  found: boolean;
  result: write_t;
  merged: boolean;
  taken: boolean;
  taken_walk: walk_t;
  slot: fill_t;
  a: record_t;
  n: record_t;
  skip_write: boolean;
  head_written: boolean;
  next_op: op_t;
  hold: boolean;
  patch_update: update_t;
  issue_update: boolean;
  new_update: update_t;
  pre_fill: fill_t;
  ram_before: array [way_t] of array [set_t] of entry_t;
  free_before: array [record_t] of boolean;
  count_before: 0..RECORD_COUNT;
  taken_records: 0..2;
  refilled: 0..2;
  returned: boolean;
  pool_ready: 0..RECORD_COUNT;
  pool_room: boolean;
begin
  -- A read at the edge of a write to the same address returns the old data.
  ram_before := ram;

  -- The count of this cycle leaves out the records returned at its end.
  free_before := free;
  count_before := free_count();
  taken_records := 0;

  undefine result;
  result.valid := false;
  merged := false;
  patch_update := update;

  -- WALKER TAKES A WALK
  -- The take is known to the loop in the same cycle, so a store to that
  -- line queues a new walk instead of merging into the one leaving.
  taken := false;
  undefine taken_walk;
  pre_fill := queue_fill;
  if !walker_busy & queue_fill > 0 & !update.valid & choice != PAUSE then
    taken := true;
    taken_walk := queue[0];
    for i: slot_t do
      if i + 1 < queue_fill then queue[i] := queue[i + 1]; end;
    end;
    queue_fill := queue_fill - 1;
    undefine queue[queue_fill];

    assert reference_walks[taken_walk.way][taken_walk.set].waiting "walker takes a walk the reference has not queued";
    assert reference_walks[taken_walk.way][taken_walk.set].start = taken_walk.start &
           reference_walks[taken_walk.way][taken_walk.set].boundary = taken_walk.boundary
           "walk differs from the reference";
    undefine reference_walks[taken_walk.way][taken_walk.set];
    reference_walks[taken_walk.way][taken_walk.set].waiting := false;
  end;

  -- PATCH WAITING WALKS
  if patch_update.valid & !patch_update.release then
    for i: slot_t do
      if i < queue_fill then
        if queue[i].set = patch_update.set & queue[i].way = patch_update.way &
           queue[i].start = patch_update.old_head then
          queue[i].start := patch_update.new_head;
        end;
      end;
    end;
  end;

  -- LOOP STAGE
  if loop_op.valid then
    s := loop_op.set;
    v := view(s);
    for w: way_t do
      assert v[w] = reference[w][s] "loop sees a line state that differs from the reference";
    end;
    cover "loop forwards the loop register" loop_reg.valid & loop_reg.set = s;
    cover "loop forwards the write of the last edge" last_write.valid & last_write.set = s;
    cover "loop forwards a pending head update" update.valid & !update.release & update.set = s;
    cover "loop forwards the head written at the last edge" last_head.valid & last_head.set = s;

    hit := false;
    undefine way;
    for w: way_t do
      if v[w].valid & v[w].tag = loop_op.tag then hit := true; way := w; end;
    end;

    switch loop_op.kind
    case STORE:
      if hit then
        e := v[way];
        e.seq := e.seq + 1;
        result.valid := true;
        result.set := s;
        result.way := way;
        result.entry := e;
        if e.head != e.reserved then
          slot := walk_slot(s, way);
          cover "store to a line whose walk leaves this cycle" taken & taken_walk.set = s & taken_walk.way = way;
          if BROKEN_RULE = 3 & taken & taken_walk.set = s & taken_walk.way = way then
            -- merged into the walk that is leaving, so lost
          elsif slot < WALK_DEPTH then
            queue[slot].boundary := e.reserved;
          else
            assert queue_fill < WALK_DEPTH "walk queue overflow";
            queue[queue_fill].set := s;
            queue[queue_fill].way := way;
            queue[queue_fill].start := e.head;
            queue[queue_fill].boundary := e.reserved;
            queue_fill := queue_fill + 1;
          end;
          if reference_walks[way][s].waiting then
            reference_walks[way][s].boundary := e.reserved;
          else
            reference_walks[way][s].waiting := true;
            reference_walks[way][s].start := e.head;
            reference_walks[way][s].boundary := e.reserved;
          end;
        end;
      end;

    case WAIT:
      if hit then
        if free_count() >= 1 then
          e := v[way];
          n := take_record();
          taken_records := 1;
          next[e.reserved] := n;
          e.reserved := n;
          result.valid := true;
          result.set := s;
          result.way := way;
          result.entry := e;
        end;
      else
        found := false;
        for w: way_t do
          if !found & !v[w].valid then found := true; way := w; end;
        end;
        if found & free_count() >= 2 then
          a := take_record();
          n := take_record();
          taken_records := 2;
          next[a] := n;
          e.valid := true;
          e.tag := loop_op.tag;
          e.head := a;
          e.reserved := n;
          e.seq := 0;
          result.valid := true;
          result.set := s;
          result.way := way;
          result.entry := e;
        end;
      end;

    case RELEASE:
      way := update.way;
      e := v[way];
      assert e.valid & e.tag = update.tag & e.head = update.old_head "release does not match its line";
      if e.head = e.reserved & walk_slot(s, way) = WALK_DEPTH then
        cover "line freed" true;
        free[e.reserved] := true;
        undefine next[e.reserved];
        clear_entry(e);
        result.valid := true;
        result.set := s;
        result.way := way;
        result.entry := e;
      end;
      undefine update;
      update.valid := false;
    end;

    if result.valid then
      reference[result.way][s] := result.entry;
    end;

    -- a head update folded into this op's write-back
    if update.valid & !update.release & result.valid &
       update.set = result.set & update.way = result.way & BROKEN_RULE != 1 then
      cover "head update merged with an op to its line" true;
      merged := true;
    end;
  end;

  -- WRITE PORTS
  skip_write := false;
  head_written := false;
  if update.valid & !update.release & !merged then
    if loop_reg.valid & loop_reg.way = update.way then
      if result.valid & result.set = loop_reg.set & result.way = loop_reg.way then
        cover "superseded write-back gives its slot to the walker" true;
        skip_write := true;
        head_written := true;
      end;
    else
      head_written := true;
    end;
  end;

  undefine last_write;
  last_write.valid := false;
  if loop_reg.valid & !skip_write then
    ram[loop_reg.way][loop_reg.set] := loop_reg.entry;
    last_write := loop_reg;
  end;

  undefine last_head;
  last_head.valid := false;
  if head_written then
    ram[update.way][update.set].head := update.new_head;
    last_head.valid := true;
    last_head.set := update.set;
    last_head.way := update.way;
    last_head.head := update.new_head;
  end;
  if merged | head_written then
    undefine update;
    update.valid := false;
  end;

  loop_reg := result;

  -- WALKER
  issue_update := false;
  undefine new_update;
  if taken then
    walker_busy := true;
    walk := taken_walk;
    cursor := walk.start;
    has_prev := false;
    undefine prev;

  elsif walker_busy & choice != PAUSE then
    new_update.set := walk.set;
    new_update.way := walk.way;
    if cursor = walk.boundary then
      if has_prev then
        walker_busy := false;
      elsif !update.valid then
        issue_update := true;
        new_update.release := true;
        new_update.old_head := cursor;
        new_update.new_head := cursor;
        walker_busy := false;
      end;
    else
      assert !reserved_anywhere(cursor) "walker reads a reserved record";
      assert !free[cursor] "walker reads a free record";
      if choice = KEEP then
        has_prev := true;
        prev := cursor;
        cursor := next[cursor];
      elsif has_prev then
        assert !reserved_anywhere(prev) "walker writes a reserved record";
        a := next[cursor];
        next[prev] := a;
        free[cursor] := true;
        undefine next[cursor];
        cursor := a;
      elsif !update.valid then
        issue_update := true;
        new_update.release := false;
        new_update.old_head := cursor;
        new_update.new_head := next[cursor];
        a := next[cursor];
        free[cursor] := true;
        undefine next[cursor];
        cursor := a;
      end;
    end;
    if !issue_update then
      undefine new_update;
    end;
    if !walker_busy then
      undefine walk;
      undefine cursor;
      has_prev := false;
      undefine prev;
    end;
  end;

  if issue_update then
    new_update.valid := true;
    new_update.age := 0;
    new_update.held := false;
    new_update.issued := false;
    e := reference[new_update.way][new_update.set];
    assert e.valid & e.head = new_update.old_head "walker update does not match the line's head";
    new_update.tag := e.tag;
    if !new_update.release then
      reference[new_update.way][new_update.set].head := new_update.new_head;
      if reference_walks[new_update.way][new_update.set].waiting then
        reference_walks[new_update.way][new_update.set].start := new_update.new_head;
      end;
    end;
  end;

  -- PREFETCH
  -- Records returned in this cycle are in the count of the next one, but
  -- reach the prefetch one cycle later still.
  refilled := 0;
  for r: record_t do
    if free_before[r] & free[r] & !pooled[r] & refilled < 2 & pool_count() < POOL_DEPTH then
      pooled[r] := true;
      refilled := refilled + 1;
    end;
  end;
  returned := exists r: record_t do free[r] & !free_before[r] endexists;

  -- A registration is issued only when the prefetch holds two records, or
  -- every free record while none is returned at this edge. A registration
  -- in the loop counts as taking two.
  pool_ready := pool_count() + taken_records;
  if loop_op.valid & loop_op.kind = WAIT then
    pool_room := pool_ready >= 4;
  else
    pool_room := pool_ready >= 2 |
                 (pool_ready >= count_before & (!returned | BROKEN_RULE = 6));
  end;
  cover "registration held for the prefetch" ingress.valid & ingress.kind = WAIT & !pool_room;
  cover "registration held while a record is returned"
    ingress.valid & ingress.kind = WAIT & returned & pool_ready < 2 & pool_ready >= count_before;

  -- INGRESS AND READ
  hold := false;
  if update.valid & !update.issued & update.age >= HOLD_AFTER & !update.held & BROKEN_RULE != 2 then
    hold := true;
    update.held := true;
    cover "ingress op held for the walker" ingress.valid;
  end;

  undefine next_op;
  next_op.valid := false;
  if !hold & ingress.valid &
     (ingress.kind != STORE |
      pre_fill + (loop_op.valid & loop_op.kind = STORE ? 1 : 0) < WALK_DEPTH) &
     (ingress.kind != WAIT | pool_room) then
    next_op := ingress;
    undefine ingress;
    ingress.valid := false;
  elsif update.valid & update.release & !update.issued then
    cover "release takes an idle read slot" !hold;
    next_op.valid := true;
    next_op.kind := RELEASE;
    next_op.set := update.set;
    next_op.tag := update.tag;
    update.issued := true;
  end;
  cover "store held by a full walk queue"
    ingress.valid & ingress.kind = STORE & !hold & !next_op.valid;

  loop_op := next_op;
  if next_op.valid then
    for w: way_t do
      loop_read[w] := ram_before[w][next_op.set];
    end;
  else
    undefine loop_read;
  end;

  -- walker update age
  if update.valid & !update.issued then
    assert update.age < WAIT_BOUND "walker update starved";
    update.age := update.age + 1;
  end;
  if issue_update then
    update := new_update;
  end;

  -- NEW OP
  -- An op offered to a full ingress is offered again later.
  if arrival != NO_OP & !ingress.valid then
    ingress.valid := true;
    ingress.kind := arrival;
    ingress.set := arrival_set;
    ingress.tag := arrival_tag;
    ops_left := ops_left - 1;
  end;
end;
endruleset;

rule "traffic done"
  ops_left = 0 & drained()
==>
begin
end;

-- CHECKS
invariant "table equals the reference once writes land"
  forall w: way_t do forall s: set_t do settled_matches(w, s) endforall endforall;

-- A start may lag the reference by the cycle in which a head update is issued.
function walk_matches(w: way_t; s: set_t): boolean;
var slot: fill_t;
begin
  slot := walk_slot(s, w);
  if !reference_walks[w][s].waiting then return slot = WALK_DEPTH; end;
  if slot = WALK_DEPTH then return false; end;
  if queue[slot].boundary != reference_walks[w][s].boundary then return false; end;
  return queue[slot].start = reference_walks[w][s].start |
         (update.valid & !update.release & update.set = s & update.way = w &
          queue[slot].start = update.old_head);
end;

invariant "prefetch holds free records only"
  forall r: record_t do !pooled[r] | free[r] endforall;

invariant "walk queue equals the reference"
  forall w: way_t do forall s: set_t do walk_matches(w, s) endforall endforall;

cover "walker update waits the full bound"
  SET_COUNT < 3 | (update.valid & !update.release & update.age = WAIT_BOUND);

liveness "pipeline drains"
  !DRAIN_CHECK | drained();
