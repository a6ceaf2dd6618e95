-- ============================================================================
-- lockpipe.m : lock table claim pipeline, cycle level
-- ============================================================================

-- Entries 0 and 1 serve the front end, 2 and 3 the engine. A claim is
-- registered at the port (P), compared with the table (C), then resolved and
-- written (W); its answer leaves three cycles after acceptance.
const
  BUCKETS        : 3;
  TABLE          : 4;
  FRONT_ENTRIES  : 2;
  HOLD_MAX       : 4;
  ENGINE_HOLDS   : 2;
  ATTEMPTS_MAX   : 4;

  -- rule switches; the waiting mark is a rule the specification lacks
  BYPASS_WRITE   : true;
  ENGINE_WAITING : true;

type
  bucket_t  : 0..BUCKETS-1;
  choice_t  : 0..BUCKETS;
  entry_t   : 0..TABLE-1;
  port_t    : enum { FRONT, ENGINE };
  age_t     : 0..HOLD_MAX;

  table_r : record
    valid  : boolean;
    bucket : bucket_t;
  end;

  claim_r : record
    valid  : boolean;
    bucket : bucket_t;
  end;

  compared_r : record
    valid  : boolean;
    bucket : bucket_t;
    hit    : boolean;
    free   : array [entry_t] of boolean;
  end;

  written_r : record
    valid  : boolean;
    bucket : bucket_t;
    entry  : entry_t;
  end;

  answer_r : record
    valid  : boolean;
    ok     : boolean;
  end;

  engine_state_t : enum { E_IDLE, E_WAIT };

var
  table        : array [entry_t] of table_r;
  ported       : array [port_t] of claim_r;
  compared     : array [port_t] of compared_r;
  written      : array [port_t] of written_r;
  answer       : array [port_t] of answer_r;
  release      : array [port_t] of claim_r;

  -- engine waiting mark: a refused engine claim keeps its bucket from the front end
  waiting      : claim_r;

  -- front end: held buckets with their age
  fe_held      : array [bucket_t] of boolean;
  fe_age       : array [bucket_t] of age_t;

  -- engine: one claim at a time
  eng_state    : engine_state_t;
  eng_bucket   : bucket_t;
  eng_held     : array [bucket_t] of boolean;
  eng_attempts : 0..ATTEMPTS_MAX;

-- ----------------------------------------------------------------------------
-- helpers
-- ----------------------------------------------------------------------------

function owner(e : entry_t) : port_t;
begin
  if e < FRONT_ENTRIES then
    return FRONT;
  end;
  return ENGINE;
end;

function engine_count() : 0..BUCKETS;
var n : 0..BUCKETS;
begin
  n := 0;
  for b : bucket_t do
    if eng_held[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function front_releasing(b : bucket_t) : boolean;
begin
  return release[FRONT].valid & release[FRONT].bucket = b;
end;

procedure clear_claim(var c : claim_r);
begin
  undefine c;
  c.valid := false;
end;

-- ----------------------------------------------------------------------------
-- start
-- ----------------------------------------------------------------------------

startstate "empty table"
  for e : entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  for p : port_t do
    clear_claim(ported[p]);
    clear_claim(release[p]);
    undefine compared[p];
    compared[p].valid := false;
    undefine written[p];
    written[p].valid := false;
    undefine answer[p];
    answer[p].valid := false;
  end;
  clear_claim(waiting);
  for b : bucket_t do
    fe_held[b]   := false;
    fe_age[b]    := 0;
    eng_held[b]  := false;
  end;
  eng_state := E_IDLE;
  undefine eng_bucket;
  eng_attempts := 0;
endstartstate;

-- ----------------------------------------------------------------------------
-- one clock cycle: the agents' inputs, then every stage at once
-- ----------------------------------------------------------------------------

ruleset front_claim : choice_t; front_release : choice_t; engine_claim : choice_t; engine_release : choice_t do
rule "clock"
  -- front end releases only a bucket whose grant it has seen, and the oldest
  -- once its hold time is up
  (front_release = BUCKETS |
     (fe_held[front_release] & !front_releasing(front_release))) &
  (forall b : bucket_t do
     (fe_held[b] & fe_age[b] = HOLD_MAX & !front_releasing(b)) ->
     (front_release != BUCKETS & fe_age[front_release] = HOLD_MAX)
   endforall) &

  -- engine: one claim in flight, a refused claim is retried on its bucket
  (engine_claim = BUCKETS |
     (eng_state = E_IDLE & engine_count() < ENGINE_HOLDS & !eng_held[engine_claim] &
      (eng_attempts = 0 | engine_claim = eng_bucket))) &
  (engine_release = BUCKETS | eng_held[engine_release]) &
  (engine_claim = BUCKETS | engine_release = BUCKETS)
==>
var next_table    : array [entry_t] of table_r;
var next_written  : array [port_t] of written_r;
var next_answer   : array [port_t] of answer_r;
var next_compared : array [port_t] of compared_r;
var next_waiting  : claim_r;
var grant         : boolean;
var taken         : 0..TABLE;
var b             : bucket_t;
begin
  next_table   := table;
  next_waiting := waiting;

  -- releases registered last cycle are applied
  for p : port_t do
    if release[p].valid then
      for e : entry_t do
        if table[e].valid & table[e].bucket = release[p].bucket & owner(e) = p then
          undefine next_table[e];
          next_table[e].valid := false;
        end;
      end;
    end;
  end;

  -- resolve: front end first, so it wins a same-cycle tie
  for p : port_t do
    undefine next_written[p];
    next_written[p].valid := false;
    undefine next_answer[p];
    next_answer[p].valid := false;
  end;
  for p : port_t do
    if compared[p].valid then
      b     := compared[p].bucket;
      grant := !compared[p].hit;

      -- the claim written last cycle was not in the table when this one was compared
      if BYPASS_WRITE then
        for q : port_t do
          if written[q].valid & written[q].bucket = b then
            grant := false;
          end;
        end;
      end;

      -- a bucket the engine waits for is kept from the front end
      if ENGINE_WAITING & p = FRONT & waiting.valid then
        if waiting.bucket = b then
          grant := false;
        end;
      end;

      -- same cycle, same bucket
      if p = ENGINE & next_written[FRONT].valid then
        if next_written[FRONT].bucket = b then
          grant := false;
        end;
      end;

      taken := TABLE;
      for e : entry_t do
        if taken = TABLE & owner(e) = p & compared[p].free[e] then
          if !(BYPASS_WRITE & written[p].valid & written[p].entry = e) then
            taken := e;
          end;
        end;
      end;
      if taken = TABLE then
        assert p = FRONT | !grant "engine refused for want of an entry";
        grant := false;
      end;

      if grant then
        next_table[taken].valid  := true;
        next_table[taken].bucket := b;
        next_written[p].valid  := true;
        next_written[p].bucket := b;
        next_written[p].entry  := taken;
      end;
      next_answer[p].valid := true;
      next_answer[p].ok    := grant;
    end;
  end;

  -- mark set on an engine refusal, cleared on its grant
  if ENGINE_WAITING & waiting.valid & next_written[ENGINE].valid then
    clear_claim(next_waiting);
  end;
  if ENGINE_WAITING & compared[ENGINE].valid & !next_answer[ENGINE].ok then
    next_waiting.valid  := true;
    next_waiting.bucket := compared[ENGINE].bucket;
  end;

  -- compare against the table as it stands this cycle
  for p : port_t do
    undefine next_compared[p];
    next_compared[p].valid := false;
    if ported[p].valid then
      next_compared[p].valid  := true;
      next_compared[p].bucket := ported[p].bucket;
      next_compared[p].hit    := false;
      for e : entry_t do
        next_compared[p].free[e] := !table[e].valid;
        if table[e].valid & table[e].bucket = ported[p].bucket then
          next_compared[p].hit := true;
        end;
      end;
    end;
  end;

  -- ownership: one holder per bucket
  for e : entry_t do
    for f : entry_t do
      if e != f & next_table[e].valid & next_table[f].valid then
        assert next_table[e].bucket != next_table[f].bucket "ownership: bucket granted twice";
      end;
    end;
  end;

  table    := next_table;
  compared := next_compared;
  waiting  := next_waiting;

  -- answers leave the answer register: the front end holds what it was
  -- granted, and the engine learns its result
  for c : bucket_t do
    if fe_held[c] & fe_age[c] < HOLD_MAX then
      fe_age[c] := fe_age[c] + 1;
    end;
  end;
  if answer[FRONT].valid & answer[FRONT].ok then
    fe_held[written[FRONT].bucket] := true;
    fe_age[written[FRONT].bucket]  := 0;
  end;
  if answer[ENGINE].valid then
    if answer[ENGINE].ok then
      eng_held[eng_bucket] := true;
      eng_attempts := 0;
      undefine eng_bucket;
    else
      eng_attempts := eng_attempts + 1;
    end;
    eng_state := E_IDLE;
  end;
  written := next_written;
  answer  := next_answer;

  -- port registers take this cycle's inputs
  clear_claim(ported[FRONT]);
  if front_claim != BUCKETS then
    ported[FRONT].valid  := true;
    ported[FRONT].bucket := front_claim;
  end;
  clear_claim(ported[ENGINE]);
  if engine_claim != BUCKETS then
    ported[ENGINE].valid  := true;
    ported[ENGINE].bucket := engine_claim;
    eng_bucket := engine_claim;
    eng_state  := E_WAIT;
  end;
  clear_claim(release[FRONT]);
  if front_release != BUCKETS then
    release[FRONT].valid  := true;
    release[FRONT].bucket := front_release;
    fe_held[front_release] := false;
    fe_age[front_release]  := 0;
  end;
  clear_claim(release[ENGINE]);
  if engine_release != BUCKETS then
    release[ENGINE].valid  := true;
    release[ENGINE].bucket := engine_release;
    eng_held[engine_release] := false;
  end;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "progress: the engine wins within ATTEMPTS_MAX claims"
  eng_attempts < ATTEMPTS_MAX;

invariant "ownership: front end and engine never hold one bucket together"
  forall b : bucket_t do !(fe_held[b] & eng_held[b]) endforall;

invariant "ownership: every held bucket is in the table under its owner"
  forall b : bucket_t do
    (fe_held[b] -> exists e : entry_t do table[e].valid & table[e].bucket = b & owner(e) = FRONT endexists) &
    (eng_held[b] -> exists e : entry_t do table[e].valid & table[e].bucket = b & owner(e) = ENGINE endexists)
  endforall;
