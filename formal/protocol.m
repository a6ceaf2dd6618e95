-- ============================================================================
-- protocol.m : MOVE, bucket lock and write-through, message level
-- ============================================================================

-- Both buckets map to the one cache line. Tags 0 and 1 live in bucket 0,
-- tag 2 in bucket 1. COUNT_MAX stands for a count of 255.
const
  BUCKETS             : 2;
  ENTRIES             : 2;
  TAGS                : 3;
  FRAMES              : 3;
  COUNT_MAX           : 3;
  SLOTS               : 2;
  QUEUE               : 2;
  GROUP_MAX           : 2;

  -- rule switches; the last two are rules the specification lacks
  RELEASE_INVALIDATES : true;
  ENGINE_WAITS_WRITE  : true;
  FREE_IN_ORDER       : true;
  DRAIN_AFTER_ACCEPT  : true;

type
  bucket_t     : 0..BUCKETS-1;
  entry_i      : 0..ENTRIES-1;
  tag_t        : 0..TAGS-1;
  frame_t      : 0..FRAMES-1;
  count_t      : 0..COUNT_MAX;
  slot_t       : 0..SLOTS-1;
  queue_i      : 0..QUEUE-1;
  member_i     : 0..GROUP_MAX-1;
  status_t     : 0..6;

  entry_r : record
    tag   : tag_t;
    frame : frame_t;
    count : count_t;
  end;
  bucket_r : array [entry_i] of entry_r;

  kind_t : enum { CLAIM, GRANT, REFUSE, RELEASE, READ, DATA, WRITE, ACCEPT };
  message_r : record
    valid  : boolean;
    kind   : kind_t;
    bucket : bucket_t;
    data   : bucket_r;
  end;

  holder_t     : enum { NOBODY, FRONT, ENGINE };
  fe_state_t   : enum { FE_IDLE, FE_CLAIM, FE_READ, FE_WRITE };
  fe_op_t      : enum { INSERT, DELETE };
  eng_state_t  : enum { E_IDLE, E_CLAIM, E_FILL, E_WRITE };
  step_t       : enum { PREPARE, COMMIT };
  slot_state_t : enum { S_FREE, S_COPY, S_COPIED, S_COMMITTED, S_DRAIN };

  command_r : record
    valid : boolean;
    tag   : tag_t;
    frame : frame_t;
  end;

  member_r : record
    valid : boolean;
    tag   : tag_t;
    frame : frame_t;
    slot  : slot_t;
  end;

  slot_r : record
    state  : slot_state_t;
    tag    : tag_t;
    old    : frame_t;
    new    : frame_t;
    status : status_t;
    leader : slot_t;
    age    : slot_t;
    orphan : boolean;
  end;

var
  -- lock table and DRAM bucket image
  holder       : array [bucket_t] of holder_t;
  memory       : array [bucket_t] of bucket_r;

  -- channels, one message deep
  fe_to_lock   : message_r;
  lock_to_fe   : message_r;
  eng_to_lock  : message_r;
  lock_to_eng  : message_r;
  fe_to_dram   : message_r;
  dram_to_fe   : message_r;
  eng_to_dram  : message_r;
  dram_to_eng  : message_r;

  -- front end
  fe_state     : fe_state_t;
  fe_op        : fe_op_t;
  fe_tag       : tag_t;
  fe_changed   : boolean;
  fe_freed     : frame_t;
  fe_taken     : frame_t;

  -- software and engine
  queue        : array [queue_i] of command_r;
  eng_state    : eng_state_t;
  eng_step     : step_t;
  eng_bucket   : bucket_t;
  members      : array [member_i] of member_r;
  cache_valid  : boolean;
  cache_bucket : bucket_t;
  cache_data   : bucket_r;
  slots        : array [slot_t] of slot_r;

  -- observers: host referrers per tag, frames handed out
  new_work     : boolean;
  host_refs    : array [tag_t] of count_t;
  frame_used   : array [frame_t] of boolean;
  last_status  : status_t;

-- ----------------------------------------------------------------------------
-- helpers
-- ----------------------------------------------------------------------------

function home(t : tag_t) : bucket_t;
begin
  if t = 2 then
    return 1;
  end;
  return 0;
end;

function find_tag(d : bucket_r; t : tag_t) : 0..ENTRIES;
begin
  for i : entry_i do
    if d[i].count > 0 & d[i].tag = t then
      return i;
    end;
  end;
  return ENTRIES;
end;

function find_empty(d : bucket_r) : 0..ENTRIES;
begin
  for i : entry_i do
    if d[i].count = 0 then
      return i;
    end;
  end;
  return ENTRIES;
end;

function bucket_refers(d : bucket_r; f : frame_t) : boolean;
begin
  for i : entry_i do
    if d[i].count > 0 & d[i].frame = f then
      return true;
    end;
  end;
  return false;
end;

function message_refers(m : message_r; f : frame_t) : boolean;
begin
  return m.valid & m.kind = WRITE & bucket_refers(m.data, f);
end;

function slot_live(s : slot_t) : boolean;
begin
  return slots[s].state != S_FREE;
end;

function moving_old(f : frame_t) : boolean;
begin
  return exists s : slot_t do slot_live(s) & slots[s].old = f endexists;
end;

function moving_new(f : frame_t) : boolean;
begin
  return exists s : slot_t do slot_live(s) & slots[s].new = f endexists;
end;

-- after a status 0 commit the entry owns the new frame; once the front end
-- drops its last referrer, lookups of the old frame come only from that
-- referrer, so the slot no longer holds the new frame
function redirect_target(f : frame_t) : boolean;
begin
  return exists s : slot_t do slot_live(s) & slots[s].new = f & !slots[s].orphan endexists;
end;

-- a frame is in use while an entry, a write in flight, a queued or running
-- command, or a live slot (either frame, since lookups are redirected) names it
function referenced(f : frame_t) : boolean;
begin
  for b : bucket_t do
    if bucket_refers(memory[b], f) then
      return true;
    end;
  end;
  if message_refers(fe_to_dram, f) | message_refers(eng_to_dram, f) then
    return true;
  end;
  if fe_state = FE_WRITE & !isundefined(fe_taken) then
    if fe_taken = f then
      return true;
    end;
  end;
  if fe_state = FE_WRITE & !isundefined(fe_freed) then
    if fe_freed = f then
      return true;
    end;
  end;
  if moving_old(f) | redirect_target(f) then
    return true;
  end;
  for q : queue_i do
    if queue[q].valid & queue[q].frame = f then
      return true;
    end;
  end;
  for m : member_i do
    if members[m].valid & eng_step = PREPARE & members[m].frame = f then
      return true;
    end;
  end;
  return false;
end;

procedure release_frame(f : frame_t);
begin
  assert frame_used[f] "frame returned twice";
  frame_used[f] := false;
end;

function free_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !slot_live(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_slots() : 0..SLOTS;
begin
  return SLOTS - free_slots();
end;

-- engine's extra references held on the entry of tag t
function engine_refs(t : tag_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if (slots[s].state = S_COPY | slots[s].state = S_COPIED) & slots[s].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send(var channel : message_r; kind : kind_t; b : bucket_t);
begin
  assert !channel.valid "channel overrun";
  channel.valid  := true;
  channel.kind   := kind;
  channel.bucket := b;
  undefine channel.data;
end;

procedure send_data(var channel : message_r; kind : kind_t; b : bucket_t; d : bucket_r);
begin
  send(channel, kind, b);
  channel.data := d;
end;

procedure consume(var channel : message_r);
begin
  undefine channel;
  channel.valid := false;
end;

procedure clear_members();
begin
  for m : member_i do
    undefine members[m];
    members[m].valid := false;
  end;
end;

procedure clear_entry(var e : entry_r);
begin
  e.tag   := 0;
  e.frame := 0;
  e.count := 0;
end;

-- ----------------------------------------------------------------------------
-- engine bucket step, run once the lock is held and the bucket is read
-- ----------------------------------------------------------------------------

-- the group's first allocated slot leads it, since refused members drop out
procedure allocate(m : member_i; t : tag_t; old : frame_t; new : frame_t; var leader : 0..SLOTS);
var chosen : 0..SLOTS;
begin
  chosen := SLOTS;
  for s : slot_t do
    if chosen = SLOTS & !slot_live(s) then
      chosen := s;
    end;
  end;
  assert chosen < SLOTS "no free slot for a member";
  slots[chosen].age    := live_slots();
  slots[chosen].state  := S_COPY;
  slots[chosen].tag    := t;
  slots[chosen].old    := old;
  slots[chosen].new    := new;
  undefine slots[chosen].status;
  slots[chosen].orphan := false;
  if leader = SLOTS then
    leader := chosen;
  end;
  slots[chosen].leader := leader;
  members[m].slot := chosen;
end;

procedure refuse(m : member_i; status : status_t);
var new : frame_t;
begin
  last_status := status;
  new := members[m].frame;
  undefine members[m];
  members[m].valid := false;
  release_frame(new);
end;

procedure end_step();
begin
  for s : slot_t do
    if slots[s].state = S_COMMITTED then
      slots[s].state := S_DRAIN;
    end;
  end;
  eng_state := E_IDLE;
  undefine eng_step;
  undefine eng_bucket;
  clear_members();
end;

procedure bucket_step();
var i       : 0..ENTRIES;
var old     : frame_t;
var new     : frame_t;
var changed : boolean;
var s       : slot_t;
var leader  : 0..SLOTS;
begin
  -- write-through keeps DRAM equal to the line, so a stale line shows here
  assert cache_valid & cache_bucket = eng_bucket "bucket step without its line";
  assert cache_data = memory[eng_bucket] "engine works on a stale cache line";

  changed := false;
  leader  := SLOTS;
  for m : member_i do
    if members[m].valid then
      if eng_step = PREPARE then
        new := members[m].frame;
        i   := find_tag(cache_data, members[m].tag);
        if i = ENTRIES then
          refuse(m, 1);
        else
          old := cache_data[i].frame;
          if old = new | moving_old(old) | moving_old(new) then
            refuse(m, 2);
          elsif cache_data[i].count = COUNT_MAX then
            refuse(m, 3);
          else
            cache_data[i].count := cache_data[i].count + 1;
            allocate(m, members[m].tag, old, new, leader);
            changed := true;
          end;
        end;
      else
        s := members[m].slot;
        i := ENTRIES;
        for j : entry_i do
          if cache_data[j].count > 0 & cache_data[j].tag = slots[s].tag & cache_data[j].frame = slots[s].old then
            i := j;
          end;
        end;
        if i = ENTRIES then
          slots[s].status := 4;
        else
          cache_data[i].frame := slots[s].new;
          cache_data[i].count := cache_data[i].count - 1;
          changed := true;
          if cache_data[i].count = 0 then
            clear_entry(cache_data[i]);
            slots[s].status := 5;
          else
            slots[s].status := 0;
          end;
        end;
        last_status := slots[s].status;
        if DRAIN_AFTER_ACCEPT then
          slots[s].state := S_COMMITTED;
        else
          slots[s].state := S_DRAIN;
        end;
      end;
    end;
  end;

  if changed then
    send_data(eng_to_dram, WRITE, eng_bucket, cache_data);
    if !ENGINE_WAITS_WRITE then
      send(eng_to_lock, RELEASE, eng_bucket);
    end;
    eng_state := E_WRITE;
  else
    send(eng_to_lock, RELEASE, eng_bucket);
    end_step();
  end;
end;

-- ----------------------------------------------------------------------------
-- start
-- ----------------------------------------------------------------------------

ruleset start_count : 1..COUNT_MAX do
startstate "tag 0 in frame 0"
  for b : bucket_t do
    holder[b] := NOBODY;
    for i : entry_i do
      clear_entry(memory[b][i]);
    end;
  end;
  memory[0][0].tag   := 0;
  memory[0][0].frame := 0;
  memory[0][0].count := start_count;

  consume(fe_to_lock);
  consume(lock_to_fe);
  consume(eng_to_lock);
  consume(lock_to_eng);
  consume(fe_to_dram);
  consume(dram_to_fe);
  consume(eng_to_dram);
  consume(dram_to_eng);

  fe_state  := FE_IDLE;
  undefine fe_op;
  undefine fe_tag;
  undefine fe_changed;
  undefine fe_freed;
  undefine fe_taken;

  for q : queue_i do
    undefine queue[q];
    queue[q].valid := false;
  end;
  eng_state := E_IDLE;
  undefine eng_step;
  undefine eng_bucket;
  clear_members();
  cache_valid := false;
  undefine cache_bucket;
  undefine cache_data;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := S_FREE;
  end;

  for t : tag_t do
    host_refs[t] := 0;
  end;
  host_refs[0] := start_count;
  for f : frame_t do
    frame_used[f] := false;
  end;
  frame_used[0] := true;
  undefine last_status;
  new_work := true;
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- front end: claim, read, change, write, accepted, release
-- ----------------------------------------------------------------------------

ruleset t : tag_t; op : fe_op_t do
rule "front end claims"
  new_work & fe_state = FE_IDLE & !fe_to_lock.valid & (op = INSERT | host_refs[t] > 0)
==>
begin
  fe_op  := op;
  fe_tag := t;
  send(fe_to_lock, CLAIM, home(t));
  fe_state := FE_CLAIM;
endrule;
endruleset;

rule "front end gets answer"
  lock_to_fe.valid
==>
var answer : kind_t;
begin
  answer := lock_to_fe.kind;
  consume(lock_to_fe);
  if fe_state != FE_CLAIM then
    error "front end: answer while not claiming";
  end;
  if answer = GRANT then
    send(fe_to_dram, READ, home(fe_tag));
    fe_state := FE_READ;
  elsif answer = REFUSE then
    fe_state := FE_IDLE;
    undefine fe_op;
    undefine fe_tag;
  else
    error "front end: unexpected message from the lock table";
  end;
endrule;

rule "front end gets bucket"
  dram_to_fe.valid & dram_to_fe.kind = DATA
==>
var data : bucket_r;
var i    : 0..ENTRIES;
var f    : 0..FRAMES;
begin
  if fe_state != FE_READ then
    error "front end: bucket data while not reading";
  end;
  data := dram_to_fe.data;
  consume(dram_to_fe);
  fe_changed := false;
  i := find_tag(data, fe_tag);

  if fe_op = INSERT then
    if i < ENTRIES then
      -- the front end shares a frame up to 254 only
      if data[i].count < COUNT_MAX - 1 then
        data[i].count := data[i].count + 1;
        fe_changed := true;
      end;
    else
      i := find_empty(data);
      f := FRAMES;
      for g : frame_t do
        if f = FRAMES & !frame_used[g] then
          f := g;
        end;
      end;
      if i < ENTRIES & f < FRAMES then
        frame_used[f]  := true;
        fe_taken       := f;
        data[i].tag    := fe_tag;
        data[i].frame  := f;
        data[i].count  := 1;
        fe_changed     := true;
      end;
    end;
  else
    assert i < ENTRIES "front end: referrer without an entry";
    data[i].count := data[i].count - 1;
    if data[i].count = 0 then
      fe_freed := data[i].frame;
      clear_entry(data[i]);
    end;
    fe_changed := true;
  end;

  if fe_changed then
    send_data(fe_to_dram, WRITE, home(fe_tag), data);
    fe_state := FE_WRITE;
  else
    send(fe_to_lock, RELEASE, home(fe_tag));
    fe_state := FE_IDLE;
    undefine fe_op;
    undefine fe_tag;
    undefine fe_changed;
  end;
endrule;

rule "front end write accepted"
  dram_to_fe.valid & dram_to_fe.kind = ACCEPT
==>
begin
  consume(dram_to_fe);
  if fe_state != FE_WRITE then
    error "front end: accept while not writing";
  end;
  if fe_op = INSERT then
    host_refs[fe_tag] := host_refs[fe_tag] + 1;
  else
    host_refs[fe_tag] := host_refs[fe_tag] - 1;
  end;
  undefine fe_taken;
  if !isundefined(fe_freed) then
    for s : slot_t do
      if slot_live(s) & slots[s].new = fe_freed then
        assert slots[s].state = S_DRAIN & slots[s].status = 0 "front end frees a frame still moving";
        slots[s].orphan := true;
      end;
    end;
    release_frame(fe_freed);
    undefine fe_freed;
  end;
  send(fe_to_lock, RELEASE, home(fe_tag));
  fe_state  := FE_IDLE;
  undefine fe_op;
  undefine fe_tag;
  undefine fe_changed;
  undefine fe_freed;
endrule;

-- ----------------------------------------------------------------------------
-- lock table
-- ----------------------------------------------------------------------------

rule "lock table serves front end"
  fe_to_lock.valid
==>
var b    : bucket_t;
var kind : kind_t;
begin
  b    := fe_to_lock.bucket;
  kind := fe_to_lock.kind;
  consume(fe_to_lock);
  if kind = CLAIM then
    if holder[b] = NOBODY then
      holder[b] := FRONT;
      send(lock_to_fe, GRANT, b);
    else
      send(lock_to_fe, REFUSE, b);
    end;
  elsif kind = RELEASE then
    if holder[b] != FRONT then
      error "lock table: front-end release of a bucket it does not hold";
    end;
    holder[b] := NOBODY;
    -- every bucket maps to the one line, so its valid bit clears
    if RELEASE_INVALIDATES then
      cache_valid := false;
      undefine cache_bucket;
      undefine cache_data;
    end;
  else
    error "lock table: unexpected message from the front end";
  end;
endrule;

rule "lock table serves engine"
  eng_to_lock.valid
==>
var b    : bucket_t;
var kind : kind_t;
begin
  b    := eng_to_lock.bucket;
  kind := eng_to_lock.kind;
  consume(eng_to_lock);
  if kind = CLAIM then
    if holder[b] = NOBODY then
      holder[b] := ENGINE;
      send(lock_to_eng, GRANT, b);
    else
      send(lock_to_eng, REFUSE, b);
    end;
  elsif kind = RELEASE then
    if holder[b] != ENGINE then
      error "lock table: engine release of a bucket it does not hold";
    end;
    holder[b] := NOBODY;
  else
    error "lock table: unexpected message from the engine";
  end;
endrule;

-- ----------------------------------------------------------------------------
-- DRAM controller: a write is applied when accepted
-- ----------------------------------------------------------------------------

rule "DRAM serves front end"
  fe_to_dram.valid
==>
var b : bucket_t;
begin
  b := fe_to_dram.bucket;
  if fe_to_dram.kind = READ then
    consume(fe_to_dram);
    send_data(dram_to_fe, DATA, b, memory[b]);
  elsif fe_to_dram.kind = WRITE then
    memory[b] := fe_to_dram.data;
    consume(fe_to_dram);
    send(dram_to_fe, ACCEPT, b);
  else
    error "DRAM: unexpected message from the front end";
  end;
endrule;

rule "DRAM serves engine"
  eng_to_dram.valid
==>
var b : bucket_t;
begin
  b := eng_to_dram.bucket;
  if eng_to_dram.kind = READ then
    consume(eng_to_dram);
    send_data(dram_to_eng, DATA, b, memory[b]);
  elsif eng_to_dram.kind = WRITE then
    memory[b] := eng_to_dram.data;
    consume(eng_to_dram);
    send(dram_to_eng, ACCEPT, b);
  else
    error "DRAM: unexpected message from the engine";
  end;
endrule;

-- ----------------------------------------------------------------------------
-- software: MOVE commands name a free frame
-- ----------------------------------------------------------------------------

ruleset t : tag_t; f : frame_t do
rule "software queues a MOVE"
  new_work & !queue[QUEUE-1].valid & !frame_used[f]
==>
var placed : boolean;
begin
  placed := false;
  for q : queue_i do
    if !placed & !queue[q].valid then
      queue[q].valid := true;
      queue[q].tag   := t;
      queue[q].frame := f;
      placed := true;
    end;
  end;
  frame_used[f] := true;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- engine
-- ----------------------------------------------------------------------------

rule "engine starts a prepare"
  eng_state = E_IDLE & queue[0].valid & free_slots() > 0 & !eng_to_lock.valid
==>
begin
  members[0].valid := true;
  members[0].tag   := queue[0].tag;
  members[0].frame := queue[0].frame;
  undefine members[0].slot;
  eng_bucket := home(queue[0].tag);

  -- a group takes only as many members as there are free slots
  if queue[1].valid & home(queue[1].tag) = eng_bucket & free_slots() > 1 then
    members[1].valid := true;
    members[1].tag   := queue[1].tag;
    members[1].frame := queue[1].frame;
    undefine members[1].slot;
    undefine queue[0];
    queue[0].valid := false;
  else
    queue[0] := queue[1];
  end;
  undefine queue[1];
  queue[1].valid := false;

  eng_step := PREPARE;
  send(eng_to_lock, CLAIM, eng_bucket);
  eng_state := E_CLAIM;
endrule;

ruleset s : slot_t do
rule "engine starts a commit"
  eng_state = E_IDLE & slot_live(s) & slots[s].leader = s & !eng_to_lock.valid &
  forall r : slot_t do (slot_live(r) & slots[r].leader = s) -> slots[r].state = S_COPIED endforall &
  slots[s].state = S_COPIED
==>
var m : 0..GROUP_MAX;
begin
  m := 0;
  for a : slot_t do
    for r : slot_t do
      if slot_live(r) & slots[r].leader = s & slots[r].age = a then
        members[m].valid := true;
        members[m].slot  := r;
        undefine members[m].tag;
        undefine members[m].frame;
        m := m + 1;
      end;
    end;
  end;
  eng_bucket := home(slots[s].tag);
  eng_step   := COMMIT;
  send(eng_to_lock, CLAIM, eng_bucket);
  eng_state  := E_CLAIM;
endrule;
endruleset;

rule "engine gets answer"
  lock_to_eng.valid
==>
var answer : kind_t;
begin
  answer := lock_to_eng.kind;
  consume(lock_to_eng);
  if eng_state != E_CLAIM then
    error "engine: answer while not claiming";
  end;
  if answer = GRANT then
    if cache_valid & cache_bucket = eng_bucket then
      bucket_step();
    else
      send(eng_to_dram, READ, eng_bucket);
      eng_state := E_FILL;
    end;
  elsif answer = REFUSE then
    send(eng_to_lock, CLAIM, eng_bucket);
  else
    error "engine: unexpected message from the lock table";
  end;
endrule;

rule "engine gets fill"
  dram_to_eng.valid & dram_to_eng.kind = DATA
==>
begin
  if eng_state != E_FILL then
    error "engine: fill data while not filling";
  end;
  cache_valid  := true;
  cache_bucket := dram_to_eng.bucket;
  cache_data   := dram_to_eng.data;
  consume(dram_to_eng);
  bucket_step();
endrule;

rule "engine write accepted"
  dram_to_eng.valid & dram_to_eng.kind = ACCEPT
==>
begin
  consume(dram_to_eng);
  if eng_state != E_WRITE then
    error "engine: accept while not writing";
  end;
  if ENGINE_WAITS_WRITE then
    send(eng_to_lock, RELEASE, eng_bucket);
  end;
  end_step();
endrule;

rule "engine gets unexpected message"
  dram_to_eng.valid & dram_to_eng.kind != DATA & dram_to_eng.kind != ACCEPT
==>
begin
  error "engine: unexpected message from DRAM";
endrule;

rule "front end gets unexpected message"
  dram_to_fe.valid & dram_to_fe.kind != DATA & dram_to_fe.kind != ACCEPT
==>
begin
  error "front end: unexpected message from DRAM";
endrule;

-- copies finish in allocation order
ruleset s : slot_t do
rule "slot copied"
  slots[s].state = S_COPY &
  forall r : slot_t do (slots[r].state = S_COPY & r != s) -> slots[r].age > slots[s].age endforall
==>
begin
  slots[s].state := S_COPIED;
endrule;
endruleset;

-- drain ends, the slot is freed and the completion returns its frames
ruleset s : slot_t do
rule "slot drained and freed"
  slots[s].state = S_DRAIN &
  (!FREE_IN_ORDER | forall r : slot_t do (slot_live(r) & r != s) -> slots[r].age > slots[s].age endforall)
==>
var status : status_t;
var old    : frame_t;
var new    : frame_t;
begin
  status := slots[s].status;
  old    := slots[s].old;
  new    := slots[s].new;
  for r : slot_t do
    if slot_live(r) & slots[r].age > slots[s].age then
      slots[r].age := slots[r].age - 1;
    end;
  end;
  undefine slots[s];
  slots[s].state := S_FREE;
  if status = 0 then
    release_frame(old);
  elsif status = 4 then
    release_frame(new);
  else
    release_frame(old);
    release_frame(new);
  end;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "ownership: front end and engine never both work on one bucket"
  !(fe_state = FE_READ | fe_state = FE_WRITE) |
  (eng_state = E_IDLE | eng_state = E_CLAIM) |
  eng_bucket != home(fe_tag);

invariant "ownership: the lock table agrees with each agent"
  ((fe_state = FE_READ | fe_state = FE_WRITE) -> holder[home(fe_tag)] = FRONT) &
  ((eng_state = E_FILL | (eng_state = E_WRITE & ENGINE_WAITS_WRITE)) -> holder[eng_bucket] = ENGINE);

invariant "data: a valid line equals DRAM unless its bucket's owner is writing it"
  !cache_valid | holder[cache_bucket] = FRONT | eng_to_dram.valid |
  cache_data = memory[cache_bucket];

invariant "order: a frame handed out is referenced, a returned one is not"
  forall f : frame_t do frame_used[f] = referenced(f) endforall;

invariant "data: count is host referrers plus engine references"
  forall t : tag_t do
    (holder[home(t)] = NOBODY & !eng_to_dram.valid & !fe_to_dram.valid) ->
    (host_refs[t] + engine_refs(t) =
       (find_tag(memory[home(t)], t) = ENTRIES ? 0 : memory[home(t)][find_tag(memory[home(t)], t)].count))
  endforall;

invariant "data: one entry per tag"
  forall b : bucket_t do forall i : entry_i do forall j : entry_i do
    (i != j & memory[b][i].count > 0 & memory[b][j].count > 0) -> memory[b][i].tag != memory[b][j].tag
  endforall endforall endforall;

-- once new work stops, a state in which no rule can fire is reported as a
-- deadlock unless everything has finished
rule "new work stops"
  new_work
==>
begin
  new_work := false;
endrule;

rule "everything finished"
  fe_state = FE_IDLE & eng_state = E_IDLE & !queue[0].valid & free_slots() = SLOTS &
  !fe_to_lock.valid & !eng_to_lock.valid & !fe_to_dram.valid & !eng_to_dram.valid &
  !lock_to_fe.valid & !lock_to_eng.valid & !dram_to_fe.valid & !dram_to_eng.valid
==>
begin
endrule;
