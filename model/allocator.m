-- Lichen allocator and readout pipeline

const
  SOURCES : 2;
  CLASSES : 2;
  SEGMENTS : 4;
  PATCHES : 2;

  -- Status queries that take the context read for a cycle during a walk
  QUERY_TURNS : false;

  -- Set to false to check the specification as first written.
  READ_NEWEST_COPY : true;
  HELD_WORDS_KEPT_CURRENT : true;
  PATCH_CACHED_AT_TAKE : true;
  EVICTION_WAITS_FOR_HEAD_WORD : true;
  PATCH_DROPPED_ON_EVICTION : true;

  -- Fault switches, all true in the design.
  TAKE_BEFORE_READ : true;
  TAKE_CLOSES_TAIL : true;
  TAKE_UNLINKS_AGE : true;
  WALK_COUNTS_EVICTIONS : true;
  PATCH_MERGED_INTO_READS : true;
  PATCH_WRITE_WAITS_FOR_TAKE : true;
  PATCH_WRITE_PASSES_WAITING_TAKE : true;
  CHAIN_CLASS_GOVERNS : true;
  SELF_EVICTION_IN_ONE_UPDATE : true;
  END_REPORTS_EVICTIONS : true;
  COPY_STALE_ON_WRITE : true;
  COPY_STALE_ON_NEIGHBOUR_APPEND : true;
  TAKE_FIRST_AFTER_STALE_COPY : true;

type
  Source : scalarset(SOURCES);
  Class : 0..CLASSES-1;
  Segment : scalarset(SEGMENTS);
  Count : 0..SEGMENTS;
  Slot : 0..1;
  Fill : 1..2;
  Entry : 0..PATCHES-1;
  EntryFlags : array [Entry] of boolean;

  -- Fields that nothing may use are left undefined.
  Word : record
    next_chain : Segment;
    next_age : Segment;
    previous_age : Segment;
    source : Source;
  end;

  Land : enum { LAND_NONE, LAND_REFILL, LAND_PREFETCH, LAND_PATCH };

  PatchState : enum { PATCH_READ, PATCH_WAIT, PATCH_WRITE };

  Patch : record
    state : PatchState;
    segment : Segment;
    set_next : boolean;
    next_age : Segment;
    set_previous : boolean;
    previous_age : Segment;
    word : Word;
  end;

  Placing : enum { PLACE_DROP, PLACE_FILL, PLACE_FREE, PLACE_EVICT };

  OutState : enum { OUT_IDLE, OUT_RUN };

  Step : enum { STEP_FIRST, STEP_SECOND, STEP_RELEASE };

  List : array [0..SEGMENTS-1] of Segment;

var
  -- source contexts
  count : array [Source] of Count;
  head : array [Source] of Segment;
  tail : array [Source] of Segment;
  open : array [Source] of boolean;
  chain_class : array [Source] of Class;
  tail_next_age : array [Source] of Segment;
  tail_previous_age : array [Source] of Segment;
  evicted : array [Source] of boolean;

  -- class age lists and cached head words
  age_head : array [Class] of Segment;
  age_tail : array [Class] of Segment;
  head_word : array [Class] of Word;
  link_valid : array [Class] of boolean;
  time_valid : array [Class] of boolean;
  refill_link : array [Class] of boolean;
  refill_time : array [Class] of boolean;

  -- free map, link memory, record store
  free : array [Segment] of boolean;
  link : array [Segment] of Word;
  store : array [Segment] of array [Slot] of Source;

  -- ingest stage
  ingest_second : boolean;
  stalled : boolean;
  stalled_source : Source;
  stalled_class : Class;

  -- link port
  write_pending : boolean;
  write_address : Segment;
  write_word : Word;
  land_kind : Land;
  land_address : Segment;
  land_class : Class;
  land_entry : Entry;

  -- time port, occupancy only
  time_write_pending : boolean;
  time_land_kind : Land;
  time_land_address : Segment;
  time_land_class : Class;

  -- prefetch of the walk head
  prefetch_segment : Segment;
  prefetch_link_ok : boolean;
  prefetch_link_wait : boolean;
  prefetch_time_ok : boolean;
  prefetch_time_wait : boolean;
  prefetch_word : Word;

  -- age-list patch entries
  patch_valid : EntryFlags;
  patch : array [Entry] of Patch;

  -- copy of the walk source's context, read in the cycle before the take
  copy_fresh : boolean;
  copy_count : Count;
  copy_head : Segment;
  copy_class : Class;
  copy_tail_next_age : Segment;
  copy_tail_previous_age : Segment;
  copy_evicted : boolean;
  stale_refused : boolean;
  stale_query : boolean;
  query_gap : 0..2;

  -- walk and readout
  out_state : OutState;
  walk_source : Source;
  walk_count : Count;
  walk_active : boolean;
  end_received : boolean;
  handed : Segment;
  handed_fill : Fill;
  buffered : Segment;
  buffer_fill : Fill;
  work : Segment;
  work_fill : Fill;
  work_step : Step;
  early_segment : Segment;
  early_fill : Fill;
  early_step : Step;

  -- abstract lists, oldest first
  chain : array [Source] of List;
  chain_length : array [Source] of Count;
  age : array [Class] of List;
  age_count : array [Class] of Count;
  in_walk : array [Segment] of boolean;

------------------------------------------------------------------------------
-- Abstract lists

function ChainIndex(s : Source; g : Segment) : 0..SEGMENTS;
begin
  for i : 0..SEGMENTS-1 do
    if i < chain_length[s] then
      if chain[s][i] = g then
        return i;
      endif;
    endif;
  endfor;
  return SEGMENTS;
end;

function AgeIndex(c : Class; g : Segment) : 0..SEGMENTS;
begin
  for i : 0..SEGMENTS-1 do
    if i < age_count[c] then
      if age[c][i] = g then
        return i;
      endif;
    endif;
  endfor;
  return SEGMENTS;
end;

procedure RemoveFromChain(s : Source; g : Segment);
var at : 0..SEGMENTS;
begin
  at := ChainIndex(s, g);
  assert at < SEGMENTS "segment removed from a chain that does not hold it";
  for i : 0..SEGMENTS-2 do
    if i >= at & i + 1 < chain_length[s] then
      chain[s][i] := chain[s][i + 1];
    endif;
  endfor;
  undefine chain[s][chain_length[s] - 1];
  chain_length[s] := chain_length[s] - 1;
end;

procedure RemoveFromAge(c : Class; g : Segment);
var at : 0..SEGMENTS;
begin
  at := AgeIndex(c, g);
  assert at < SEGMENTS "segment removed from an age list that does not hold it";
  for i : 0..SEGMENTS-2 do
    if i >= at & i + 1 < age_count[c] then
      age[c][i] := age[c][i + 1];
    endif;
  endfor;
  undefine age[c][age_count[c] - 1];
  age_count[c] := age_count[c] - 1;
end;

------------------------------------------------------------------------------
-- Registers and words

-- Copy a segment number that may be undefined
procedure Copy(var target : Segment; value : Segment);
begin
  if isundefined(value) then
    undefine target;
  else
    target := value;
  endif;
end;

function IsTail(g : Segment) : boolean;
begin
  return exists s : Source do count[s] > 0 & tail[s] = g endexists;
end;

function IsClassHead(g : Segment) : boolean;
begin
  return exists c : Class do age_count[c] > 0 & age_head[c] = g endexists;
end;

function Owned(g : Segment) : boolean;
begin
  return (!isundefined(handed) & handed = g)
       | (!isundefined(buffered) & buffered = g)
       | (!isundefined(work) & work = g);
end;

function Walking() : boolean;
begin
  return out_state = OUT_RUN & walk_active;
end;

-- Fresh walk copy agrees with the context in every field that may be used
function CopyMatches(s : Source) : boolean;
begin
  if copy_count != count[s] | copy_evicted != evicted[s] then
    return false;
  endif;
  if count[s] > 0 then
    if copy_head != head[s] | copy_class != chain_class[s] then
      return false;
    endif;
    if !isundefined(tail_next_age[s]) then
      if isundefined(copy_tail_next_age) then return false; endif;
      if copy_tail_next_age != tail_next_age[s] then return false; endif;
    endif;
    if !isundefined(tail_previous_age[s]) then
      if isundefined(copy_tail_previous_age) then return false; endif;
      if copy_tail_previous_age != tail_previous_age[s] then return false; endif;
    endif;
  endif;
  return true;
end;

procedure ClearCopy();
begin
  copy_fresh := false;
  undefine copy_count;
  undefine copy_head;
  undefine copy_class;
  undefine copy_tail_next_age;
  undefine copy_tail_previous_age;
  undefine copy_evicted;
end;

-- Word with the set fields of any patch entry of its segment
function Patched(g : Segment; w : Word) : Word;
var r : Word;
begin
  r := w;
  for e : Entry do
    if patch_valid[e] & patch[e].segment = g then
      if patch[e].set_next then
        Copy(r.next_age, patch[e].next_age);
      endif;
      if patch[e].set_previous then
        Copy(r.previous_age, patch[e].previous_age);
      endif;
    endif;
  endfor;
  return r;
end;

-- Word that a patch entry writes
function PatchWriteWord(e : Entry) : Word;
var r : Word;
begin
  r := patch[e].word;
  if patch[e].set_next then
    Copy(r.next_age, patch[e].next_age);
  endif;
  if patch[e].set_previous then
    Copy(r.previous_age, patch[e].previous_age);
  endif;
  return r;
end;

-- Returning link read. A write in the return cycle wins, then the tail
-- cache, then the pending patches.
function Landed(writing : boolean; address : Segment; written : Word) : Word;
var w : Word;
begin
  w := link[land_address];
  if READ_NEWEST_COPY then
    if writing & address = land_address then
      w := written;
    else
      for t : Source do
        if count[t] > 0 & tail[t] = land_address then
          Copy(w.next_age, tail_next_age[t]);
          Copy(w.previous_age, tail_previous_age[t]);
          w.source := t;
        endif;
      endfor;
    endif;
  endif;
  if PATCH_MERGED_INTO_READS then
    for e : Entry do
      if patch_valid[e] & patch[e].segment = land_address then
        cover "returning read takes a pending patch" land_kind = LAND_REFILL;
      endif;
    endfor;
    w := Patched(land_address, w);
  endif;
  return w;
end;

-- Lowest non-empty class below c
function LowestBelow(c : Class) : Class;
begin
  for k : Class do
    if k < c & age_count[k] > 0 then
      return k;
    endif;
  endfor;
  error "no lower class holds a segment";
end;

-- How a record of source s and class c is stored
function Placement(s : Source; c : Class) : Placing;
begin
  if count[s] > 0 & open[s] then
    return PLACE_FILL;
  endif;
  if exists g : Segment do free[g] endexists then
    return PLACE_FREE;
  endif;
  for k : Class do
    if k < c & age_count[k] > 0 then
      return PLACE_EVICT;
    endif;
  endfor;
  return PLACE_DROP;
end;

------------------------------------------------------------------------------
-- Ingest update

procedure Evict(k : Class; s : Source);
var
  g : Segment;
  w : Word;
  v : Source;
begin
  g := age_head[k];
  assert link_valid[k] "eviction used a class head word that was not loaded";
  w := head_word[k];
  assert !isundefined(w.source) "class head word names no source";
  v := w.source;
  assert ChainIndex(v, g) = 0 "evicted segment is not the oldest of its source";
  cover "a record evicts its own source's oldest segment" v = s;

  -- age list loses its head
  RemoveFromAge(k, g);
  if age_count[k] > 0 then
    assert !isundefined(w.next_age) & w.next_age = age[k][0]
      "class head word names the wrong next segment in age";
    age_head[k] := w.next_age;
    link_valid[k] := false;
    time_valid[k] := false;
    undefine head_word[k];
  else
    undefine age_head[k];
    undefine age_tail[k];
    undefine head_word[k];
  endif;

  -- chain loses its head
  RemoveFromChain(v, g);
  if v = s & !SELF_EVICTION_IN_ONE_UPDATE then
    -- context keeps its head and count, and the append adds one
  else
    count[v] := count[v] - 1;
    if count[v] > 0 then
      assert !isundefined(w.next_chain) & w.next_chain = chain[v][0]
        "class head word names the wrong next segment in chain";
      head[v] := w.next_chain;
    else
      undefine head[v];
      undefine tail[v];
      undefine tail_next_age[v];
      undefine tail_previous_age[v];
      open[v] := false;
      -- a chain that loses its only segment to its own record keeps its class
      cover "a chain loses its only segment to its own record" v = s;
      if v != s then
        undefine chain_class[v];
      endif;
    endif;
    evicted[v] := true;
  endif;

  -- walk count
  if Walking() & walk_source = v & walk_count > 0 & WALK_COUNTS_EVICTIONS then
    walk_count := walk_count - 1;
  endif;
  in_walk[g] := false;
  undefine store[g];
  undefine link[g];

  -- a patch entry of the evicted segment is dropped
  for e : Entry do
    if PATCH_DROPPED_ON_EVICTION & patch_valid[e] & patch[e].segment = g then
      cover "eviction drops a patch entry" true;
      patch_valid[e] := false;
      undefine patch[e];
    endif;
  endfor;
end;

procedure Allocate(s : Source; k : Class; g : Segment; var old_tail : boolean);
var
  w : Word;
  t : Segment;
begin
  assert !Owned(g) "record written into a segment the readout owns";
  free[g] := false;
  undefine link[g];

  -- old tail word goes to memory next cycle
  old_tail := count[s] > 0;
  if old_tail then
    t := tail[s];
    undefine write_word;
    write_word.next_chain := g;
    if age_count[k] > 0 & age_tail[k] = t then
      write_word.next_age := g;
    else
      Copy(write_word.next_age, tail_next_age[s]);
    endif;
    Copy(write_word.previous_age, tail_previous_age[s]);
    write_word.source := s;
    write_pending := true;
    write_address := t;
  endif;

  -- new word lives in the source context
  undefine w;
  w.source := s;
  if age_count[k] > 0 then
    w.previous_age := age_tail[k];

    -- class tail is some source's tail
    assert IsTail(age_tail[k]) "class tail is no source's tail";
    for o : Source do
      if count[o] > 0 & tail[o] = age_tail[k] then
        tail_next_age[o] := g;
      endif;
    endfor;

    -- cached head word of the class
    if link_valid[k] then
      if age_head[k] = age_tail[k] then
        head_word[k].next_age := g;
      endif;
      if old_tail then
        if age_head[k] = t then
          head_word[k].next_chain := g;
          Copy(head_word[k].next_age, write_word.next_age);
        endif;
      endif;
    endif;
    age_tail[k] := g;
  else
    age_head[k] := g;
    age_tail[k] := g;
    head_word[k] := w;
    link_valid[k] := true;
    time_valid[k] := true;
  endif;
  age[k][age_count[k]] := g;
  age_count[k] := age_count[k] + 1;

  -- chain
  if count[s] = 0 then
    head[s] := g;
  endif;
  chain_class[s] := k;
  chain[s][chain_length[s]] := g;
  chain_length[s] := chain_length[s] + 1;
  count[s] := count[s] + 1;
  tail[s] := g;
  undefine tail_next_age[s];
  Copy(tail_previous_age[s], w.previous_age);
  open[s] := true;

  -- record
  store[g][0] := s;
  undefine store[g][1];
end;

-- Ingest update. pick is the free segment used, when one is needed.
procedure Ingest(s : Source; c : Class; pick : Segment; var old_tail : boolean);
var
  g : Segment;
  lower : Class;
  target : Class;
begin
  old_tail := false;
  switch Placement(s, c)
  case PLACE_DROP:
    cover "record dropped" true;
    open[s] := false;

  case PLACE_FILL:
    assert !Owned(tail[s]) "record written into a segment the readout owns";
    store[tail[s]][1] := s;
    open[s] := false;

  case PLACE_FREE:
    if count[s] > 0 & CHAIN_CLASS_GOVERNS then
      target := chain_class[s];
    else
      target := c;
    endif;
    cover "record of another class joins its chain" count[s] > 0 & target != c;
    Allocate(s, target, pick, old_tail);

  case PLACE_EVICT:
    if count[s] > 0 & CHAIN_CLASS_GOVERNS then
      target := chain_class[s];
    else
      target := c;
    endif;
    lower := LowestBelow(c);
    g := age_head[lower];
    cover "record evicts the oldest segment of a lower class" true;
    cover "eviction and append on one age list" lower = target;
    Evict(lower, s);
    Allocate(s, target, g, old_tail);
  endswitch;
end;

------------------------------------------------------------------------------
-- Take

procedure TakeUpdate(w : Word; older_patch : boolean; newer_patch : boolean;
                     older_hit : EntryFlags; newer_hit : EntryFlags;
                     older_slot : EntryFlags; newer_slot : EntryFlags);
var
  s : Source;
  g : Segment;
  c : Class;
  last : boolean;
  at : 0..SEGMENTS;
  before : Segment;
  after : Segment;
begin
  s := walk_source;
  g := head[s];
  c := chain_class[s];
  last := count[s] = 1;
  assert in_walk[g] "take of a segment stored after the command";
  assert ChainIndex(s, g) = 0 "take of a segment that is not the oldest of its source";

  -- words used
  at := AgeIndex(c, g);
  if !last then
    assert !isundefined(w.next_chain) & w.next_chain = chain[s][1]
      "take word names the wrong next segment in chain";
  endif;
  if at + 1 < age_count[c] then
    assert !isundefined(w.next_age) & w.next_age = age[c][at + 1]
      "take word names the wrong next segment in age";
    after := w.next_age;
  endif;
  if at > 0 then
    assert !isundefined(w.previous_age) & w.previous_age = age[c][at - 1]
      "take word names the wrong previous segment in age";
    before := w.previous_age;
  endif;

  -- chain, and the eviction count read and cleared
  if last & !TAKE_CLOSES_TAIL then
    -- segment stays the open tail
  else
    RemoveFromChain(s, g);
    count[s] := count[s] - 1;
    if last then
      undefine head[s];
      undefine tail[s];
      undefine tail_next_age[s];
      undefine tail_previous_age[s];
      undefine chain_class[s];
      open[s] := false;
    else
      head[s] := w.next_chain;
    endif;
  endif;
  evicted[s] := false;
  walk_count := walk_count - 1;
  in_walk[g] := false;

  -- patch entries of the taken segment are dropped
  for e : Entry do
    if patch_valid[e] & patch[e].segment = g then
      cover "take drops a patch entry" true;
      patch_valid[e] := false;
      undefine patch[e];
    endif;
  endfor;

  -- age list
  if last & !TAKE_CLOSES_TAIL then
    -- segment stays in its age list too
  elsif age_count[c] = 1 then
    RemoveFromAge(c, g);
    undefine age_head[c];
    undefine age_tail[c];
    undefine head_word[c];
  elsif at = 0 then
    RemoveFromAge(c, g);
    age_head[c] := after;
    link_valid[c] := false;
    time_valid[c] := false;
    refill_link[c] := true;
    refill_time[c] := true;
    undefine head_word[c];
  elsif at + 1 = age_count[c] then
    RemoveFromAge(c, g);
    age_tail[c] := before;
    assert IsTail(before) "new class tail is no source tail";
  elsif !TAKE_UNLINKS_AGE then
    -- registers move on while the neighbours' words still name the segment
    RemoveFromAge(c, g);
  else
    cover "take from the middle of an age list" true;
    RemoveFromAge(c, g);

    -- cached neighbours
    for t : Source do
      if count[t] > 0 & tail[t] = before then
        tail_next_age[t] := after;
      endif;
      if count[t] > 0 & tail[t] = after then
        tail_previous_age[t] := before;
      endif;
    endfor;
    if PATCH_CACHED_AT_TAKE & age_head[c] = before & link_valid[c] then
      head_word[c].next_age := after;
    endif;

    -- neighbours in memory, merged into a pending entry or in a new one
    for e : Entry do
      if older_slot[e] then
        undefine patch[e];
        patch_valid[e] := true;
        patch[e].state := PATCH_READ;
        patch[e].segment := before;
        patch[e].set_next := true;
        patch[e].next_age := after;
        patch[e].set_previous := false;
      elsif newer_slot[e] then
        undefine patch[e];
        patch_valid[e] := true;
        patch[e].state := PATCH_READ;
        patch[e].segment := after;
        patch[e].set_next := false;
        patch[e].set_previous := true;
        patch[e].previous_age := before;
      elsif patch_valid[e] then
        if older_patch & older_hit[e] then
          cover "two takes patch one segment" true;
          patch[e].set_next := true;
          patch[e].next_age := after;
        endif;
        if newer_patch & newer_hit[e] then
          patch[e].set_previous := true;
          patch[e].previous_age := before;
        endif;
      endif;
    endfor;
  endif;

  -- hand the segment to the readout
  if TAKE_BEFORE_READ then
    handed := g;
    handed_fill := isundefined(store[g][1]) ? 1 : 2;
  endif;
end;

procedure EndWalk();
var s : Source;
begin
  s := walk_source;
  cover "walk ends with records left in the chain" count[s] > 0;
  cover "readout ends with an eviction gap" evicted[s];
  for g : Segment do
    if in_walk[g] then
      error "walk ended before it read every segment the chain held at the command";
    endif;
  endfor;
  if END_REPORTS_EVICTIONS then
    evicted[s] := false;
  endif;
  assert !evicted[s] "readout ended with evicted records not reported";
  walk_active := false;
  end_received := true;
end;

------------------------------------------------------------------------------
-- Readout

procedure ReadSlot(g : Segment; slot : Slot);
begin
  if isundefined(store[g][slot]) then
    error "readout read a record slot that holds no record";
  endif;
  if store[g][slot] != walk_source then
    error "readout sent a record of another source";
  endif;
end;

procedure ReleaseSegment(g : Segment);
begin
  free[g] := true;
  undefine link[g];
  undefine store[g];
end;

-- Records read before the take, as the plan had it before R2
procedure EarlyRead(ready : boolean);
var s : Source;
begin
  if !Walking() | end_received then
    return;
  endif;
  s := walk_source;
  if isundefined(early_segment) then
    if count[s] > 0 & walk_count > 0 & ready then
      early_segment := head[s];
      early_fill := isundefined(store[early_segment][1]) ? 1 : 2;
      ReadSlot(early_segment, 0);
      early_step := early_fill = 2 ? STEP_SECOND : STEP_RELEASE;
    endif;
  elsif early_step = STEP_SECOND & ready then
    ReadSlot(early_segment, 1);
    early_step := STEP_RELEASE;
  endif;
end;

------------------------------------------------------------------------------
-- Cycle

-- Drop stale fields that nothing may use, so that equal states compare equal
procedure Canonical();
var
  g : Segment;
  s : Source;
begin
  if copy_fresh then
    s := walk_source;
    if count[s] = 0 then
      undefine copy_head;
      undefine copy_class;
    endif;
    if isundefined(tail_next_age[s]) then
      undefine copy_tail_next_age;
    endif;
    if isundefined(tail_previous_age[s]) then
      undefine copy_tail_previous_age;
    endif;
  endif;
  for k : Class do
    if age_count[k] > 0 then
      g := age_head[k];
      undefine link[g].previous_age;
      for t : Source do
        if count[t] > 0 & tail[t] = g then
          undefine tail_previous_age[t];
        endif;
      endfor;
      if write_pending & write_address = g then
        undefine write_word.previous_age;
      endif;
      if !isundefined(prefetch_segment) then
        if prefetch_segment = g then
          undefine prefetch_word.previous_age;
        endif;
      endif;
      for e : Entry do
        if patch_valid[e] & patch[e].segment = g then
          patch[e].set_previous := false;
          undefine patch[e].previous_age;
          undefine patch[e].word.previous_age;
        endif;
      endfor;
      g := age_tail[k];
      for t : Source do
        if count[t] > 0 & tail[t] = g then
          undefine tail_next_age[t];
        endif;
      endfor;
    endif;
  endfor;
  for s : Source do
    if count[s] > 0 then
      undefine link[tail[s]];
    endif;
  endfor;
end;

procedure Cycle(arrive : boolean; s : Source; c : Class; pick : Segment; ready : boolean; query : boolean);
var
  fire : boolean;
  placing : Placing;
  lower : Class;
  victim_alone : boolean;
  closing : boolean;
  new_head : Segment;
  old_tail : boolean;
  old_tail_segment : Segment;

  ws : Source;
  walking : boolean;
  walk_end : boolean;
  take_alone : boolean;
  walk_head : Segment;
  take_valid : boolean;
  prefetch_ready : boolean;
  take_fire : boolean;
  take_waiting : boolean;
  end_fire : boolean;
  w : Word;
  tc : Class;
  at_head : boolean;
  at_tail : boolean;
  middle : boolean;
  older_patch : boolean;
  newer_patch : boolean;
  older_room : boolean;
  newer_room : boolean;
  older_hit : EntryFlags;
  newer_hit : EntryFlags;
  older_slot : EntryFlags;
  newer_slot : EntryFlags;
  room : boolean;

  prefetch_target : boolean;
  restart : boolean;
  same : boolean;
  prefetch_link_request : boolean;
  prefetch_time_request : boolean;

  ingest_read : boolean;
  request : Land;
  request_write : boolean;
  request_address : Segment;
  request_class : Class;
  request_entry : Entry;
  grant : boolean;
  writing : boolean;
  written_address : Segment;
  written : Word;
  landed : Word;
  raw : Word;

  time_read : boolean;
  time_request : Land;
  time_request_class : Class;
  time_request_address : Segment;
  time_grant : boolean;

  release : boolean;
  released : Segment;

  take_first : boolean;
  take_turn : boolean;
  refused : boolean;
  walk_written : boolean;
  target : Class;
  pre_walking : boolean;
  pre_count : Count;
  pre_head : Segment;
  pre_class : Class;
  pre_next_age : Segment;
  pre_previous_age : Segment;
  pre_evicted : boolean;
begin
  undefine lower;
  undefine new_head;
  undefine old_tail_segment;
  undefine ws;
  undefine walk_head;
  undefine w;
  undefine tc;
  undefine request_address;
  undefine request_class;
  undefine request_entry;
  undefine written_address;
  undefine written;
  undefine landed;
  undefine raw;
  undefine time_request_class;
  undefine time_request_address;
  undefine released;
  undefine target;
  undefine pre_count;
  undefine pre_head;
  undefine pre_class;
  undefine pre_next_age;
  undefine pre_previous_age;
  undefine pre_evicted;

  -- context of the walk source as this cycle reads it
  pre_walking := Walking();
  if pre_walking then
    ws := walk_source;
    pre_count := count[ws];
    Copy(pre_head, head[ws]);
    if !isundefined(chain_class[ws]) then
      pre_class := chain_class[ws];
    endif;
    Copy(pre_next_age, tail_next_age[ws]);
    Copy(pre_previous_age, tail_previous_age[ws]);
    pre_evicted := evicted[ws];
  endif;

  -- a take refused for a stale copy goes ahead of the ingest update
  take_first := TAKE_FIRST_AFTER_STALE_COPY & stale_refused;

  -- ingest decision
  fire := false;
  closing := false;
  victim_alone := false;
  placing := PLACE_DROP;
  if arrive then
    placing := Placement(s, c);
    fire := true;
    if placing = PLACE_EVICT then
      lower := LowestBelow(c);
      victim_alone := age_count[lower] = 1;
      if EVICTION_WAITS_FOR_HEAD_WORD & !(link_valid[lower] & time_valid[lower]) then
        cover "record waits for a class head word" true;
        fire := false;
      endif;
    endif;
    if take_first then
      cover "record waits for a take after a stale copy" true;
      fire := false;
    endif;
    closing := placing = PLACE_DROP & count[s] > 0 & open[s];
  endif;

  -- take decision, from the copy of the cycle before, in a cycle without an
  -- ingest update
  take_fire := false;
  take_waiting := false;
  end_fire := false;
  refused := false;
  walking := Walking();
  take_alone := false;
  if walking then
    ws := walk_source;
    take_valid := !end_received
                & (TAKE_BEFORE_READ ? (isundefined(handed) & isundefined(buffered))
                                    : (isundefined(early_segment) | early_step = STEP_RELEASE));
    take_turn := !arrive | take_first;
    if stale_refused & !stale_query & take_valid & !(take_turn & copy_fresh) then
      error "take waited a second cycle for a stale copy";
    endif;
    if !copy_fresh then
      refused := take_valid & take_turn;
      cover "take waits for a fresh copy" refused;
    else
      assert CopyMatches(ws) "take used a stale copy of the walk context";
    endif;
    walk_end := copy_fresh & (walk_count = 0 | copy_count = 0);
    if !copy_fresh then
      -- nothing is decided from a stale copy
    elsif walk_end then
      end_fire := take_valid & take_turn;
    else
      walk_head := copy_head;
      take_alone := copy_count = 1;
      prefetch_ready := !isundefined(prefetch_segment);
      if prefetch_ready then
        prefetch_ready := prefetch_segment = walk_head & prefetch_time_ok
                        & (take_alone | prefetch_link_ok);
      endif;
      if !TAKE_BEFORE_READ then
        take_valid := take_valid & !isundefined(early_segment);
      endif;
      if take_valid & take_turn & prefetch_ready then
        -- word of the head, from the tail cache when it is the tail
        undefine w;
        if take_alone then
          Copy(w.next_age, copy_tail_next_age);
          Copy(w.previous_age, copy_tail_previous_age);
        else
          w := prefetch_word;
        endif;
        tc := copy_class;
        at_head := age_head[tc] = walk_head;
        at_tail := age_tail[tc] = walk_head;
        middle := !at_head & !at_tail;
        older_patch := false;
        newer_patch := false;
        for e : Entry do
          older_hit[e] := false;
          newer_hit[e] := false;
          older_slot[e] := false;
          newer_slot[e] := false;
        endfor;
        if middle then
          assert !isundefined(w.previous_age) & !isundefined(w.next_age)
            "take word names no neighbour in age";
          older_patch := TAKE_UNLINKS_AGE & !IsTail(w.previous_age);
          newer_patch := TAKE_UNLINKS_AGE & !IsTail(w.next_age);
          for e : Entry do
            older_hit[e] := patch_valid[e] & patch[e].segment = w.previous_age;
            newer_hit[e] := patch_valid[e] & patch[e].segment = w.next_age;
          endfor;
        endif;

        -- claim free entries, lowest first
        if older_patch & !older_hit[0] & !older_hit[1] then
          if !patch_valid[0] then
            older_slot[0] := true;
          elsif !patch_valid[1] then
            older_slot[1] := true;
          endif;
        endif;
        if newer_patch & !newer_hit[0] & !newer_hit[1] then
          if !patch_valid[0] & !older_slot[0] then
            newer_slot[0] := true;
          elsif !patch_valid[1] & !older_slot[1] then
            newer_slot[1] := true;
          endif;
        endif;

        -- room counted as if both neighbours needed memory patches
        older_room := middle & !older_hit[0] & !older_hit[1];
        newer_room := middle & !newer_hit[0] & !newer_hit[1];
        room := (!older_room & !newer_room)
              | (!patch_valid[0] & !patch_valid[1])
              | ((!older_room | !newer_room) & !(patch_valid[0] & patch_valid[1]));
        cover "take waits for a patch entry" !room;
        take_fire := room;
        take_waiting := true;
      endif;
    endif;
  endif;

  -- prefetch requests, from a fresh copy. The prefetch holds while the copy
  -- is stale.
  prefetch_target := false;
  if walking & copy_fresh then
    prefetch_target := copy_count > 0;
  endif;
  same := prefetch_target & !isundefined(prefetch_segment);
  if same then
    same := prefetch_segment = copy_head;
  endif;
  restart := !walking | (copy_fresh & !same) | take_fire;
  prefetch_link_request := same & !prefetch_link_ok & !prefetch_link_wait;
  prefetch_time_request := same & !prefetch_time_ok & !prefetch_time_wait;
  if same then
    prefetch_link_request := prefetch_link_request & copy_count != 1;
  endif;

  -- link port: old tail write, eviction read, then refill, prefetch,
  -- patch write and patch read
  ingest_read := fire & placing = PLACE_EVICT & !victim_alone;
  request := LAND_NONE;
  request_write := false;
  if exists k : Class do refill_link[k] endexists then
    request := LAND_REFILL;
    for k : Class do
      if refill_link[k] & request = LAND_REFILL & isundefined(request_class) then
        request_class := k;
      endif;
    endfor;
    if age_count[request_class] > 0 then
      request_address := age_head[request_class];
    endif;
  elsif prefetch_link_request then
    request := LAND_PREFETCH;
    request_address := prefetch_segment;
  elsif exists e : Entry do patch_valid[e] & patch[e].state = PATCH_WRITE endexists then
    request := LAND_PATCH;
    request_write := true;
    request_entry := (patch_valid[0] & patch[0].state = PATCH_WRITE) ? 0 : 1;
    request_address := patch[request_entry].segment;
  elsif exists e : Entry do patch_valid[e] & patch[e].state = PATCH_READ endexists then
    request := LAND_PATCH;
    request_entry := (patch_valid[0] & patch[0].state = PATCH_READ) ? 0 : 1;
    request_address := patch[request_entry].segment;
  endif;
  if request_write then
    grant := !write_pending & !arrive & (!take_fire | !PATCH_WRITE_WAITS_FOR_TAKE)
           & (PATCH_WRITE_PASSES_WAITING_TAKE | !take_waiting);
    cover "patch write waits for the link port" !grant;
  else
    grant := request != LAND_NONE & !write_pending & !ingest_read;
  endif;

  writing := write_pending | (grant & request_write);
  if write_pending then
    written_address := write_address;
    written := write_word;
  elsif writing then
    written_address := request_address;
    written := PatchWriteWord(request_entry);
  endif;

  -- returning link read
  if land_kind != LAND_NONE then
    raw := link[land_address];
    landed := Landed(writing, written_address, written);
  endif;

  -- time port: ingest reads, then refill and prefetch
  time_read := fire & ((placing = PLACE_EVICT & !victim_alone) | closing);
  time_request := LAND_NONE;
  if exists k : Class do refill_time[k] endexists then
    time_request := LAND_REFILL;
    for k : Class do
      if refill_time[k] & isundefined(time_request_class) then
        time_request_class := k;
      endif;
    endfor;
    if age_count[time_request_class] > 0 then
      time_request_address := age_head[time_request_class];
    endif;
  elsif prefetch_time_request then
    time_request := LAND_PREFETCH;
  endif;
  time_grant := time_request != LAND_NONE & !time_write_pending & !time_read;

  -- link write
  if writing then
    link[written_address] := written;
  endif;
  if grant & request_write then
    patch_valid[request_entry] := false;
    undefine patch[request_entry];
  endif;
  write_pending := false;
  undefine write_address;
  undefine write_word;

  -- land the reads issued last cycle
  switch land_kind
  case LAND_REFILL:
    if !isundefined(land_address) & age_count[land_class] > 0 then
      if age_head[land_class] = land_address then
        head_word[land_class] := landed;
        undefine head_word[land_class].previous_age;
        link_valid[land_class] := true;
      endif;
    endif;
  case LAND_PATCH:
    if patch_valid[land_entry] then
      if patch[land_entry].state = PATCH_WAIT then
        patch[land_entry].state := PATCH_WRITE;
        patch[land_entry].word := raw;
      endif;
    endif;
  else
  endswitch;
  if time_land_kind = LAND_REFILL & !isundefined(time_land_address) then
    if age_count[time_land_class] > 0 then
      if age_head[time_land_class] = time_land_address then
        time_valid[time_land_class] := true;
      endif;
    endif;
  endif;

  -- granted refills and patch reads
  if grant & request = LAND_REFILL then
    refill_link[request_class] := false;
  endif;
  if time_grant & time_request = LAND_REFILL then
    refill_time[time_request_class] := false;
  endif;
  if grant & request = LAND_PATCH & !request_write then
    patch[request_entry].state := PATCH_WAIT;
  endif;

  -- readout, on the state before this cycle's take
  release := false;
  if !TAKE_BEFORE_READ then
    EarlyRead(ready);
  endif;
  if !isundefined(work) then
    switch work_step
    case STEP_FIRST:
      if ready then
        ReadSlot(work, 0);
        work_step := work_fill = 2 ? STEP_SECOND : STEP_RELEASE;
      endif;
    case STEP_SECOND:
      if ready then
        ReadSlot(work, 1);
        work_step := STEP_RELEASE;
      endif;
    case STEP_RELEASE:
      release := true;
      released := work;
      undefine work;
      undefine work_fill;
      undefine work_step;
    endswitch;
  elsif !isundefined(buffered) then
    work := buffered;
    work_fill := buffer_fill;
    work_step := STEP_FIRST;
    undefine buffered;
    undefine buffer_fill;
  elsif out_state = OUT_RUN & end_received & isundefined(handed) & ready then
    out_state := OUT_IDLE;
    end_received := false;
    undefine walk_source;
    undefine walk_count;
  endif;
  if !isundefined(handed) then
    buffered := handed;
    buffer_fill := handed_fill;
    undefine handed;
    undefine handed_fill;
  endif;

  -- a write to the walk source's context makes the next cycle's copy stale
  walk_written := take_fire | end_fire;
  if fire & pre_walking then
    if s = ws then
      walk_written := true;
    endif;
    if placing = PLACE_EVICT then
      if !isundefined(head_word[lower].source) then
        if head_word[lower].source = ws then
          walk_written := true;
        endif;
      endif;
    endif;
    if (placing = PLACE_FREE | placing = PLACE_EVICT) & COPY_STALE_ON_NEIGHBOUR_APPEND then
      if count[s] > 0 & CHAIN_CLASS_GOVERNS then
        target := chain_class[s];
      else
        target := c;
      endif;
      if age_count[target] > 0 & count[ws] > 0 then
        if tail[ws] = age_tail[target] then
          cover "append behind the walk source's tail makes the copy stale" s != ws;
          walk_written := true;
        endif;
      endif;
    endif;
  endif;

  -- ingest update
  old_tail := false;
  if fire then
    if placing = PLACE_EVICT then
      if !victim_alone then
        Copy(new_head, head_word[lower].next_age);
      endif;
    endif;
    if count[s] > 0 then
      old_tail_segment := tail[s];
    endif;
    Ingest(s, c, pick, old_tail);
  endif;

  -- take or end
  if take_fire then
    TakeUpdate(w, older_patch, newer_patch, older_hit, newer_hit, older_slot, newer_slot);
    if !TAKE_BEFORE_READ then
      -- records were read already
      release := true;
      released := walk_head;
      undefine early_segment;
      undefine early_fill;
      undefine early_step;
    endif;
  elsif end_fire then
    EndWalk();
    undefine early_segment;
    undefine early_fill;
    undefine early_step;
  endif;

  -- prefetch of the walk head
  if restart then
    prefetch_link_ok := false;
    prefetch_link_wait := false;
    prefetch_time_ok := false;
    prefetch_time_wait := false;
    undefine prefetch_word;
    if prefetch_target & !take_fire then
      prefetch_segment := copy_head;
    else
      undefine prefetch_segment;
    endif;
  else
    if land_kind = LAND_PREFETCH & prefetch_link_wait then
      prefetch_link_ok := true;
      prefetch_link_wait := false;
    endif;
    if grant & request = LAND_PREFETCH then
      prefetch_link_wait := true;
    endif;
    if time_land_kind = LAND_PREFETCH & prefetch_time_wait then
      prefetch_time_ok := true;
      prefetch_time_wait := false;
    endif;
    if time_grant & time_request = LAND_PREFETCH then
      prefetch_time_wait := true;
    endif;

    -- keep the prefetched word current with every later write. After a
    -- take it names no segment until the copy is fresh again.
    if isundefined(prefetch_segment) then
      -- nothing held
    elsif old_tail & old_tail_segment = prefetch_segment then
      prefetch_link_ok := true;
      if HELD_WORDS_KEPT_CURRENT then
        prefetch_word := write_word;
      endif;
    elsif writing & written_address = prefetch_segment then
      prefetch_link_ok := true;
      if HELD_WORDS_KEPT_CURRENT then
        prefetch_word := written;
      endif;
    elsif land_kind = LAND_PREFETCH & land_address = prefetch_segment then
      prefetch_word := landed;
    endif;
    undefine prefetch_word.source;
  endif;

  -- reads that return next cycle
  undefine land_address;
  undefine land_class;
  undefine land_entry;
  land_kind := LAND_NONE;
  if ingest_read then
    land_kind := LAND_REFILL;
    land_class := lower;
    Copy(land_address, new_head);
  elsif grant & !request_write then
    land_kind := request;
    Copy(land_address, request_address);
    if request = LAND_REFILL then
      land_class := request_class;
    endif;
    if request = LAND_PATCH then
      land_entry := request_entry;
    endif;
  endif;
  undefine time_land_address;
  undefine time_land_class;
  time_land_kind := LAND_NONE;
  if time_grant then
    time_land_kind := time_request;
    if time_request = LAND_REFILL then
      time_land_class := time_request_class;
      Copy(time_land_address, time_request_address);
    endif;
  elsif fire & placing = PLACE_EVICT & !victim_alone then
    time_land_kind := LAND_REFILL;
    time_land_class := lower;
    Copy(time_land_address, new_head);
  endif;
  time_write_pending := fire & (placing = PLACE_FREE | placing = PLACE_EVICT | closing);

  -- release a segment whose records are sent
  if release then
    ReleaseSegment(released);
  endif;

  -- ingest stage
  ingest_second := fire;
  stalled := arrive & !fire;
  if stalled then
    stalled_source := s;
    stalled_class := c;
  else
    undefine stalled_source;
    undefine stalled_class;
  endif;

  -- copy of this cycle's read for the next cycle's take
  if pre_walking & !query & !(walk_written & COPY_STALE_ON_WRITE) & !end_fire then
    copy_fresh := true;
    copy_count := pre_count;
    Copy(copy_head, pre_head);
    if !isundefined(pre_class) then
      copy_class := pre_class;
    else
      undefine copy_class;
    endif;
    Copy(copy_tail_next_age, pre_next_age);
    Copy(copy_tail_previous_age, pre_previous_age);
    copy_evicted := pre_evicted;
  else
    ClearCopy();
  endif;
  stale_refused := refused;
  stale_query := refused & query;

  -- a query turn is followed by its answer, so the next comes two cycles later
  if query then
    query_gap := 2;
  elsif query_gap > 0 then
    query_gap := query_gap - 1;
  endif;

  Canonical();
end;

------------------------------------------------------------------------------
-- Start and rules

startstate "store empty"
begin
  for s : Source do
    count[s] := 0;
    open[s] := false;
    evicted[s] := false;
    chain_length[s] := 0;
  endfor;
  undefine head;
  undefine tail;
  undefine chain_class;
  undefine tail_next_age;
  undefine tail_previous_age;
  for c : Class do
    age_count[c] := 0;
    link_valid[c] := true;
    time_valid[c] := true;
    refill_link[c] := false;
    refill_time[c] := false;
  endfor;
  undefine age_head;
  undefine age_tail;
  undefine head_word;
  for g : Segment do
    free[g] := true;
    in_walk[g] := false;
  endfor;
  undefine link;
  undefine store;
  ingest_second := false;
  stalled := false;
  undefine stalled_source;
  undefine stalled_class;
  write_pending := false;
  undefine write_address;
  undefine write_word;
  land_kind := LAND_NONE;
  undefine land_address;
  undefine land_class;
  undefine land_entry;
  time_write_pending := false;
  time_land_kind := LAND_NONE;
  undefine time_land_address;
  undefine time_land_class;
  undefine prefetch_segment;
  prefetch_link_ok := false;
  prefetch_link_wait := false;
  prefetch_time_ok := false;
  prefetch_time_wait := false;
  undefine prefetch_word;
  for e : Entry do
    patch_valid[e] := false;
  endfor;
  undefine patch;
  out_state := OUT_IDLE;
  undefine walk_source;
  undefine walk_count;
  walk_active := false;
  end_received := false;
  undefine handed;
  undefine handed_fill;
  undefine buffered;
  undefine buffer_fill;
  undefine work;
  undefine work_fill;
  undefine work_step;
  undefine early_segment;
  undefine early_fill;
  undefine early_step;
  ClearCopy();
  stale_refused := false;
  stale_query := false;
  query_gap := 0;
  undefine chain;
  undefine age;
end;

function ReadyUsed() : boolean;
begin
  if !TAKE_BEFORE_READ & Walking() & !end_received then
    if isundefined(early_segment) | early_step = STEP_SECOND then
      return true;
    endif;
  endif;
  return (!isundefined(work) & work_step != STEP_RELEASE)
       | (out_state = OUT_RUN & end_received & isundefined(work) & isundefined(buffered)
          & isundefined(handed));
end;

function QueryAllowed(query : boolean) : boolean;
begin
  return !query | (QUERY_TURNS & query_gap = 0 & Walking());
end;

function RecordAllowed(s : Source; c : Class) : boolean;
begin
  if stalled then
    return s = stalled_source & c = stalled_class;
  endif;
  return !ingest_second;
end;

ruleset ready : boolean; query : boolean do
  rule "cycle without a record"
    !stalled & (ready | ReadyUsed()) & QueryAllowed(query)
  ==>
  var s : Source; pick : Segment;
  begin
    undefine s;
    undefine pick;
    Cycle(false, s, 0, pick, ready, query);
  end;
endruleset;

ruleset s : Source; c : Class; ready : boolean; query : boolean do
  rule "cycle with a record"
    RecordAllowed(s, c) & Placement(s, c) != PLACE_FREE & (ready | ReadyUsed()) & QueryAllowed(query)
  ==>
  var pick : Segment;
  begin
    undefine pick;
    Cycle(true, s, c, pick, ready, query);
  end;
endruleset;

ruleset s : Source; c : Class; pick : Segment; ready : boolean; query : boolean do
  rule "cycle with a record into a free segment"
    RecordAllowed(s, c) & Placement(s, c) = PLACE_FREE & free[pick] & (ready | ReadyUsed()) & QueryAllowed(query)
  ==>
  begin
    Cycle(true, s, c, pick, ready, query);
  end;
endruleset;

-- Readout command accepted between two cycles
ruleset s : Source do
  rule "readout command"
    out_state = OUT_IDLE
  ==>
  begin
    walk_source := s;
    walk_count := count[s];
    for g : Segment do
      in_walk[g] := ChainIndex(s, g) < SEGMENTS;
    endfor;
    out_state := OUT_RUN;
    walk_active := true;
    end_received := false;

    -- the start takes the context read for a cycle
    ClearCopy();
    stale_refused := false;
    stale_query := false;
  end;
endruleset;

------------------------------------------------------------------------------
-- Properties

function OwnerOf(g : Segment) : Source;
var o : Source;
begin
  undefine o;
  for x : Source do
    if ChainIndex(x, g) < SEGMENTS then
      o := x;
    endif;
  endfor;
  return o;
end;

-- A word agrees with the lists in every field that may be used
function WordMatches(g : Segment; w : Word; with_chain : boolean) : boolean;
var
  s : Source;
  c : Class;
  i : 0..SEGMENTS;
  j : 0..SEGMENTS;
begin
  s := OwnerOf(g);
  c := chain_class[s];
  i := ChainIndex(s, g);
  j := AgeIndex(c, g);
  if isundefined(w.source) then
    return false;
  endif;
  if w.source != s then
    return false;
  endif;
  if with_chain & i + 1 < chain_length[s] then
    if isundefined(w.next_chain) then return false; endif;
    if w.next_chain != chain[s][i + 1] then return false; endif;
  endif;
  if j + 1 < age_count[c] then
    if isundefined(w.next_age) then return false; endif;
    if w.next_age != age[c][j + 1] then return false; endif;
  endif;
  if j > 0 & j < SEGMENTS then
    if isundefined(w.previous_age) then return false; endif;
    if w.previous_age != age[c][j - 1] then return false; endif;
  endif;
  return true;
end;

function TailWordMatches(s : Source) : boolean;
var w : Word;
begin
  undefine w;
  Copy(w.next_age, tail_next_age[s]);
  Copy(w.previous_age, tail_previous_age[s]);
  w.source := s;
  return WordMatches(tail[s], w, false);
end;

function HeadWordMatches(c : Class) : boolean;
var w : Word;
begin
  w := head_word[c];
  return WordMatches(age_head[c], w, true);
end;

-- Memory word with the pending writes applied
function MemoryMatches(g : Segment) : boolean;
var w : Word;
begin
  w := link[g];
  if write_pending & write_address = g then
    w := write_word;
  endif;
  w := Patched(g, w);
  return WordMatches(g, w, true);
end;

function Chains(g : Segment) : 0..SOURCES;
var n : 0..SOURCES;
begin
  n := 0;
  for s : Source do
    if ChainIndex(s, g) < SEGMENTS then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function InSomeChain(g : Segment) : boolean;
begin
  return exists s : Source do ChainIndex(s, g) < SEGMENTS endexists;
end;

invariant "segment free, stored or taken, exactly one"
  forall g : Segment do
    (free[g] ? 1 : 0)
    + (Owned(g) ? 1 : 0)
    + Chains(g) = 1
  endforall;

invariant "stored segment in the age list of its chain's class"
  forall g : Segment do
    forall s : Source do
      ChainIndex(s, g) < SEGMENTS
      -> (AgeIndex(chain_class[s], g) < SEGMENTS
          & forall c : Class do c = chain_class[s] | AgeIndex(c, g) = SEGMENTS endforall)
    endforall
    & (!InSomeChain(g) -> forall c : Class do AgeIndex(c, g) = SEGMENTS endforall)
  endforall;

invariant "stored segment holds records of its source"
  forall s : Source do
    forall i : 0..SEGMENTS-1 do
      i < chain_length[s]
      -> (!isundefined(store[chain[s][i]][0])
          & store[chain[s][i]][0] = s
          & (isundefined(store[chain[s][i]][1]) | store[chain[s][i]][1] = s))
    endforall
  endforall;

invariant "context registers match the chains"
  forall s : Source do
    count[s] = chain_length[s]
    & (count[s] > 0 -> (head[s] = chain[s][0] & tail[s] = chain[s][count[s] - 1]))
  endforall;

invariant "age registers match the age lists"
  forall c : Class do
    age_count[c] > 0 -> (age_head[c] = age[c][0] & age_tail[c] = age[c][age_count[c] - 1])
  endforall;

invariant "cached words match the lists"
  forall s : Source do
    count[s] > 0 -> TailWordMatches(s)
  endforall
  & forall c : Class do
    (age_count[c] > 0 & link_valid[c]) -> HeadWordMatches(c)
  endforall;

invariant "memory words match the lists"
  forall g : Segment do
    (InSomeChain(g) & !IsTail(g)) -> MemoryMatches(g)
  endforall;

liveness "readout finishes" out_state = OUT_IDLE;
