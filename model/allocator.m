-- Lichen allocator and readout pipeline

const
  SOURCES : 2;
  CLASSES : 2;
  SEGMENTS : 4;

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

type
  Source : scalarset(SOURCES);
  Class : 0..CLASSES-1;
  Segment : scalarset(SEGMENTS);
  Count : 0..SEGMENTS;
  Slot : 0..1;

  -- Fields that nothing may use are left undefined.
  Word : record
    next_chain : Segment;
    next_age : Segment;
    prev_age : Segment;
    source : Source;
    class : Class;
  end;

  TakeStep : enum {
    TAKE_IDLE, TAKE_READ, TAKE_UPDATE,
    PREVIOUS_READ, PREVIOUS_WRITE, NEXT_READ, NEXT_WRITE, HEAD_READ
  };

  ReadoutState : enum { OUT_IDLE, OUT_TAKE, OUT_SEND, OUT_RELEASE, OUT_END };

  Field : enum { NEXT_CHAIN, NEXT_AGE, PREVIOUS_AGE };

  Placing : enum { PLACE_DROP, PLACE_FILL, PLACE_FREE, PLACE_EVICT };

  List : array [0..SEGMENTS-1] of Segment;

var
  -- source contexts
  count : array [Source] of Count;
  head : array [Source] of Segment;
  tail : array [Source] of Segment;
  open : array [Source] of boolean;
  chain_class : array [Source] of Class;
  tail_word : array [Source] of Word;

  -- class age lists
  age_head : array [Class] of Segment;
  age_tail : array [Class] of Segment;
  age_count : array [Class] of Count;
  head_word : array [Class] of Word;
  head_word_loaded : array [Class] of boolean;

  -- free map, link memory, time memory fields, record store
  free : array [Segment] of boolean;
  link : array [Segment] of Word;
  slot1_valid : array [Segment] of boolean;
  store : array [Segment] of array [Slot] of Source;

  -- ingest pipeline
  ingest_second : boolean;
  write_pending : boolean;
  write_address : Segment;
  write_word : Word;

  -- take engine
  take_step : TakeStep;
  take_segment : Segment;
  take_word : Word;
  take_class : Class;
  patch_previous : Segment;
  patch_next : Segment;
  patch_word : Word;
  previous_patched : boolean;

  -- readout
  out_state : ReadoutState;
  walk_source : Source;
  walk_count : Count;
  taken : Segment;
  taken_fill : 1..2;
  send_slot : Slot;
  send_half : Slot;

  -- abstract lists, oldest first
  chain : array [Source] of List;
  age : array [Class] of List;
  in_walk : array [Segment] of boolean;

------------------------------------------------------------------------------
-- Abstract lists

function ChainIndex(s : Source; g : Segment) : 0..SEGMENTS;
begin
  for i : 0..SEGMENTS-1 do
    if i < count[s] then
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
    if i >= at & i + 1 < count[s] then
      chain[s][i] := chain[s][i + 1];
    endif;
  endfor;
  undefine chain[s][count[s] - 1];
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
-- Link word copies

function IsTail(g : Segment) : boolean;
begin
  return exists s : Source do count[s] > 0 & tail[s] = g endexists;
end;

function IsClassHead(g : Segment) : boolean;
begin
  return exists c : Class do age_count[c] > 0 & age_head[c] = g endexists;
end;

function Patching() : boolean;
begin
  return take_step = PREVIOUS_READ | take_step = PREVIOUS_WRITE
       | take_step = NEXT_READ | take_step = NEXT_WRITE;
end;

-- Segment handed to the readout by a take
function Owned(g : Segment) : boolean;
begin
  return (out_state = OUT_SEND | out_state = OUT_RELEASE)
       & taken = g
       & take_step != TAKE_UPDATE;
end;

-- Newest copy of a word: source cache, class cache, pending write, memory
function NewestWord(g : Segment) : Word;
var w : Word;
begin
  w := link[g];
  if write_pending & write_address = g then
    w := write_word;
  endif;
  for c : Class do
    if age_count[c] > 0 & age_head[c] = g & head_word_loaded[c] then
      w := head_word[c];
    endif;
  endfor;
  for s : Source do
    if count[s] > 0 & tail[s] = g then
      w := tail_word[s];
    endif;
  endfor;
  if PATCH_CACHED_AT_TAKE & Patching() then
    if g = patch_previous & !previous_patched then
      w.next_age := patch_next;
    endif;
    if g = patch_next then
      w.prev_age := patch_previous;
    endif;
  endif;
  return w;
end;

-- Link memory read through the single port
function ReadLink(g : Segment) : Word;
begin
  if READ_NEWEST_COPY then
    return NewestWord(g);
  endif;
  return link[g];
end;

-- Link memory write, which also refreshes every cached copy
procedure WriteLink(g : Segment; w : Word);
begin
  link[g] := w;
  for s : Source do
    if count[s] > 0 & tail[s] = g then
      tail_word[s] := w;
    endif;
  endfor;
  for c : Class do
    if age_count[c] > 0 & age_head[c] = g then
      head_word[c] := w;
    endif;
  endfor;
  if HELD_WORDS_KEPT_CURRENT then
    if take_step = TAKE_UPDATE & take_segment = g then
      take_word := w;
    endif;
    if take_step = PREVIOUS_WRITE & patch_previous = g then
      patch_word := w;
    endif;
    if take_step = NEXT_WRITE & patch_next = g then
      patch_word := w;
    endif;
  endif;
end;

procedure SetField(var w : Word; f : Field; n : Segment; defined : boolean);
begin
  if !defined then
    switch f
    case NEXT_CHAIN: undefine w.next_chain;
    case NEXT_AGE: undefine w.next_age;
    else undefine w.prev_age;
    endswitch;
  else
    switch f
    case NEXT_CHAIN: w.next_chain := n;
    case NEXT_AGE: w.next_age := n;
    else w.prev_age := n;
    endswitch;
  endif;
end;

-- Change one field in every register copy of a word
procedure SetInCopies(g : Segment; f : Field; n : Segment; defined : boolean);
begin
  for s : Source do
    if count[s] > 0 & tail[s] = g then
      SetField(tail_word[s], f, n, defined);
    endif;
  endfor;
  for c : Class do
    if age_count[c] > 0 & age_head[c] = g & head_word_loaded[c] then
      SetField(head_word[c], f, n, defined);
    endif;
  endfor;
  if write_pending & write_address = g then
    SetField(write_word, f, n, defined);
  endif;
  if HELD_WORDS_KEPT_CURRENT then
    if take_step = TAKE_UPDATE & take_segment = g then
      SetField(take_word, f, n, defined);
    endif;
    if (take_step = PREVIOUS_WRITE & patch_previous = g)
       | (take_step = NEXT_WRITE & patch_next = g) then
      SetField(patch_word, f, n, defined);
    endif;
  endif;
end;

-- A class head's previous-in-age field is never used, so the model drops it
procedure ForgetPrevious(g : Segment);
begin
  SetInCopies(g, PREVIOUS_AGE, g, false);
  if !isundefined(link[g].source) then
    undefine link[g].prev_age;
  endif;
end;

------------------------------------------------------------------------------
-- Ingest update, one record every two cycles

procedure Drop(s : Source);
begin
  open[s] := false;
end;

procedure Evict(c : Class);
var
  g : Segment;
  v : Source;
  w : Word;
begin
  g := age_head[c];
  w := head_word[c];
  assert head_word_loaded[c] "eviction used a class head word that was not loaded";
  assert !isundefined(w.source) "class head word names no source";
  v := w.source;
  assert ChainIndex(v, g) = 0 "evicted segment is not the oldest of its source";

  -- age list loses its head
  RemoveFromAge(c, g);
  if age_count[c] > 0 then
    assert !isundefined(w.next_age) & w.next_age = age[c][0]
      "class head word names the wrong next segment in age";
    age_head[c] := w.next_age;
  else
    undefine age_head[c];
    undefine age_tail[c];
    undefine head_word[c];
  endif;

  -- chain loses its head
  RemoveFromChain(v, g);
  count[v] := count[v] - 1;
  if count[v] > 0 then
    assert !isundefined(w.next_chain) & w.next_chain = chain[v][0]
      "class head word names the wrong next segment in chain";
    head[v] := w.next_chain;
  else
    undefine head[v];
    undefine tail[v];
    undefine tail_word[v];
    undefine chain_class[v];
    open[v] := false;
  endif;

  -- walk count
  if out_state != OUT_IDLE & walk_source = v & walk_count > 0 & WALK_COUNTS_EVICTIONS then
    walk_count := walk_count - 1;
  endif;
  in_walk[g] := false;
  undefine store[g];

  -- a neighbour patch still waiting for the port is dropped with its segment
  if PATCH_DROPPED_ON_EVICTION & Patching() then
    if g = patch_previous & !previous_patched then
      cover "eviction drops a waiting neighbour patch" true;
      previous_patched := true;
      undefine patch_word;
      take_step := NEXT_READ;
    elsif g = patch_next then
      undefine patch_word;
      undefine patch_previous;
      undefine patch_next;
      undefine previous_patched;
      take_step := TAKE_IDLE;
    endif;
  endif;

  -- read the new class head through the port
  if age_count[c] > 0 then
    head_word_loaded[c] := false;
    head_word[c] := ReadLink(age_head[c]);
    head_word_loaded[c] := true;
    ForgetPrevious(age_head[c]);
  endif;
end;

procedure Allocate(s : Source; c : Class; g : Segment);
var w : Word;
begin
  assert !Owned(g) "record written into a segment the readout owns";
  free[g] := false;
  undefine link[g];

  -- new word lives in the source cache
  undefine w;
  w.source := s;
  w.class := c;
  if age_count[c] > 0 then
    w.prev_age := age_tail[c];
  endif;

  -- old tail word goes to memory next cycle
  if count[s] > 0 then
    SetInCopies(tail[s], NEXT_CHAIN, g, true);
    write_pending := true;
    write_address := tail[s];
    write_word := tail_word[s];
  endif;

  -- class tail is some source's tail, so only cached words change
  if age_count[c] > 0 then
    assert IsTail(age_tail[c]) "class tail is no source's tail";
    SetInCopies(age_tail[c], NEXT_AGE, g, true);
    age_tail[c] := g;
  else
    age_head[c] := g;
    age_tail[c] := g;
    head_word[c] := w;
    head_word_loaded[c] := true;
  endif;
  age[c][age_count[c]] := g;
  age_count[c] := age_count[c] + 1;

  if count[s] = 0 then
    head[s] := g;
    chain_class[s] := c;
  endif;
  chain[s][count[s]] := g;
  count[s] := count[s] + 1;
  tail[s] := g;
  tail_word[s] := w;
  open[s] := true;

  -- record and time word
  store[g][0] := s;
  undefine store[g][1];
  slot1_valid[g] := false;
end;

-- How a record of source s and class c is stored
function Placement(s : Source; c : Class) : Placing;
begin
  if count[s] > 0 then
    if chain_class[s] != c then
      return PLACE_DROP;
    endif;
    if open[s] then
      return PLACE_FILL;
    endif;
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

-- Ingest update. pick is the free segment used, when one is needed.
procedure Ingest(s : Source; c : Class; pick : Segment; var evicting : boolean; var slot : 0..2);
var
  g : Segment;
  lower : Class;
begin
  ingest_second := true;
  evicting := false;
  slot := 2;

  switch Placement(s, c)
  case PLACE_DROP:
    cover "record dropped" true;
    Drop(s);

  case PLACE_FILL:
    assert !Owned(tail[s]) "record written into a segment the readout owns";
    store[tail[s]][1] := s;
    slot1_valid[tail[s]] := true;
    open[s] := false;
    slot := 1;

  case PLACE_FREE:
    Allocate(s, c, pick);
    slot := 0;

  case PLACE_EVICT:
    -- oldest segment of the lowest class below
    lower := c;
    for k : Class do
      if k < lower & age_count[k] > 0 then
        lower := k;
      endif;
    endfor;
    g := age_head[lower];
    cover "record evicts the oldest segment of a lower class" true;
    Evict(lower);
    evicting := true;
    Allocate(s, c, g);
    slot := 0;
  endswitch;
end;

------------------------------------------------------------------------------
-- Take engine

procedure EndWalk();
begin
  cover "walk ends with records left in the chain" count[walk_source] > 0;
  for g : Segment do
    if in_walk[g] then
      error "walk ended before it read every segment the chain held at the command";
    endif;
  endfor;
  take_step := TAKE_IDLE;
  out_state := OUT_END;
end;

-- Detach the walk source's head in one allocator cycle
procedure TakeUpdate();
var
  w : Word;
  g : Segment;
  s : Source;
  c : Class;
  last : boolean;
  at : 0..SEGMENTS;
begin
  s := walk_source;
  g := take_segment;
  w := take_word;
  c := chain_class[s];
  last := count[s] = 1;
  assert in_walk[g] "take of a segment stored after the command";
  assert !isundefined(w.source) & w.source = s "take word names the wrong source";

  -- fill handed over with the segment
  if last then
    taken_fill := (open[s] | !slot1_valid[g]) ? 1 : 2;
  else
    taken_fill := slot1_valid[g] ? 2 : 1;
  endif;

  -- chain
  if last & !TAKE_CLOSES_TAIL then
    -- segment stays the open tail
  else
    RemoveFromChain(s, g);
    count[s] := count[s] - 1;
    if last then
      undefine head[s];
      undefine tail[s];
      undefine tail_word[s];
      undefine chain_class[s];
      open[s] := false;
    else
      assert !isundefined(w.next_chain) & w.next_chain = chain[s][0]
        "take word names the wrong next segment in chain";
      head[s] := w.next_chain;
    endif;
  endif;
  walk_count := walk_count - 1;
  in_walk[g] := false;

  -- age list
  take_step := TAKE_IDLE;
  at := AgeIndex(c, g);
  if last & !TAKE_CLOSES_TAIL then
    -- segment stays in its age list too
  elsif !TAKE_UNLINKS_AGE then
    -- registers move on while the neighbours' words still name the segment
    RemoveFromAge(c, g);
    if age_count[c] = 0 then
      undefine age_head[c];
      undefine age_tail[c];
      undefine head_word[c];
    elsif age_head[c] = g then
      age_head[c] := age[c][0];
      head_word[c] := link[age[c][0]];
    elsif age_tail[c] = g then
      age_tail[c] := age[c][age_count[c] - 1];
    endif;
  elsif age_head[c] = g then
    RemoveFromAge(c, g);
    if age_count[c] = 0 then
      undefine age_head[c];
      undefine age_tail[c];
      undefine head_word[c];
    else
      assert !isundefined(w.next_age) & w.next_age = age[c][0]
        "take word names the wrong next segment in age";
      age_head[c] := w.next_age;
      head_word_loaded[c] := false;
      undefine head_word[c];
      take_class := c;
      take_step := HEAD_READ;
    endif;
  elsif age_tail[c] = g then
    assert !isundefined(w.prev_age) & w.prev_age = age[c][at - 1]
      "take word names the wrong previous segment in age";
    RemoveFromAge(c, g);
    age_tail[c] := w.prev_age;
    SetInCopies(w.prev_age, NEXT_AGE, w.prev_age, false);
  else
    assert !isundefined(w.prev_age) & w.prev_age = age[c][at - 1]
      "take word names the wrong previous segment in age";
    assert !isundefined(w.next_age) & w.next_age = age[c][at + 1]
      "take word names the wrong next segment in age";
    cover "take from the middle of an age list" true;
    RemoveFromAge(c, g);
    patch_previous := w.prev_age;
    patch_next := w.next_age;
    previous_patched := false;
    take_step := PREVIOUS_READ;
    if PATCH_CACHED_AT_TAKE then
      SetInCopies(w.prev_age, NEXT_AGE, w.next_age, true);
      SetInCopies(w.next_age, PREVIOUS_AGE, w.prev_age, true);
    endif;
  endif;
  undefine take_word;
  undefine take_segment;

  -- hand the segment to the readout
  taken := g;
  if TAKE_BEFORE_READ then
    send_slot := 0;
    send_half := 0;
    out_state := OUT_SEND;
  else
    out_state := OUT_RELEASE;
  endif;
end;

-- One take engine step. Port accesses wait for a cycle without ingest access
-- and writes also wait for a cycle without an ingest update.
procedure TakeStepCycle(port_free : boolean; update_free : boolean);
begin
  switch take_step
  case TAKE_IDLE:
    if out_state = OUT_TAKE then
      take_step := TAKE_READ;
    endif;

  case TAKE_READ:
    if count[walk_source] = 0 | walk_count = 0 then
      EndWalk();
    elsif port_free then
      take_segment := head[walk_source];
      take_word := ReadLink(take_segment);
      take_step := TAKE_UPDATE;
      if !TAKE_BEFORE_READ then
        -- records are read while the segment is still in the lists
        taken := take_segment;
        taken_fill := (tail[walk_source] = taken & (open[walk_source] | !slot1_valid[taken]))
                      | (tail[walk_source] != taken & !slot1_valid[taken]) ? 1 : 2;
        send_slot := 0;
        send_half := 0;
        out_state := OUT_SEND;
      endif;
    endif;

  case TAKE_UPDATE:
    if update_free & (TAKE_BEFORE_READ | out_state = OUT_RELEASE) then
      if count[walk_source] = 0 | walk_count = 0 then
        undefine take_segment;
        undefine take_word;
        EndWalk();
      elsif head[walk_source] != take_segment then
        -- head was evicted after the read
        cover "take starts again after its segment was evicted" true;
        undefine take_segment;
        undefine take_word;
        if TAKE_BEFORE_READ then
          take_step := TAKE_READ;
        else
          EndWalk();
        endif;
      else
        TakeUpdate();
      endif;
    endif;

  case PREVIOUS_READ:
    if port_free then
      patch_word := ReadLink(patch_previous);
      take_step := PREVIOUS_WRITE;
    endif;

  case PREVIOUS_WRITE:
    if port_free & update_free then
      patch_word.next_age := patch_next;
      previous_patched := true;
      WriteLink(patch_previous, patch_word);
      undefine patch_word;
      take_step := NEXT_READ;
    endif;

  case NEXT_READ:
    if port_free then
      patch_word := ReadLink(patch_next);
      take_step := NEXT_WRITE;
    endif;

  case NEXT_WRITE:
    if port_free & update_free then
      patch_word.prev_age := patch_previous;
      WriteLink(patch_next, patch_word);
      undefine patch_word;
      undefine patch_previous;
      undefine patch_next;
      undefine previous_patched;
      take_step := TAKE_IDLE;
    endif;

  case HEAD_READ:
    if port_free then
      if age_count[take_class] > 0 then
        head_word[take_class] := ReadLink(age_head[take_class]);
        head_word_loaded[take_class] := true;
        ForgetPrevious(age_head[take_class]);
      endif;
      head_word_loaded[take_class] := true;
      undefine take_class;
      take_step := TAKE_IDLE;
    endif;
  endswitch;
end;

------------------------------------------------------------------------------
-- Readout

-- Send one beat from the record store
procedure SendBeat(bank_busy : boolean);
begin
  if bank_busy then
    cover "ingest write delays a readout beat" true;
    return;
  endif;
  if isundefined(store[taken][send_slot]) then
    error "readout read a record slot that holds no record";
  endif;
  if store[taken][send_slot] != walk_source then
    error "readout sent a record of another source";
  endif;
  if send_half = 0 then
    send_half := 1;
  else
    send_half := 0;
    if send_slot + 1 < taken_fill then
      send_slot := 1;
    else
      out_state := OUT_RELEASE;
    endif;
  endif;
end;

------------------------------------------------------------------------------
-- Start and cycle

startstate "store empty"
begin
  undefine count;
  for s : Source do
    count[s] := 0;
    open[s] := false;
  endfor;
  undefine head;
  undefine tail;
  undefine chain_class;
  undefine tail_word;
  for c : Class do
    age_count[c] := 0;
    head_word_loaded[c] := true;
  endfor;
  undefine age_head;
  undefine age_tail;
  undefine head_word;
  for g : Segment do
    free[g] := true;
    in_walk[g] := false;
  endfor;
  undefine link;
  undefine slot1_valid;
  undefine store;
  ingest_second := false;
  write_pending := false;
  undefine write_address;
  undefine write_word;
  take_step := TAKE_IDLE;
  undefine take_segment;
  undefine take_word;
  undefine take_class;
  undefine patch_previous;
  undefine patch_next;
  undefine patch_word;
  undefine previous_patched;
  out_state := OUT_IDLE;
  undefine walk_source;
  undefine walk_count;
  undefine taken;
  undefine taken_fill;
  undefine send_slot;
  undefine send_half;
  undefine chain;
  undefine age;
end;

-- One core cycle, with a record offered to the allocator or none
procedure Cycle(arrival : boolean; s : Source; c : Class; pick : Segment; ready : boolean);
var
  port_free : boolean;
  update_free : boolean;
  bank_busy : boolean;
  evicting : boolean;
  slot : 0..2;
begin
  -- old tail write owns the port
  port_free := !write_pending;
  if write_pending then
    WriteLink(write_address, write_word);
    write_pending := false;
    undefine write_address;
    undefine write_word;
  endif;

  -- ingest update
  update_free := !arrival;
  bank_busy := false;
  if !arrival then
    ingest_second := false;
  else
    Ingest(s, c, pick, evicting, slot);
    if evicting then
      port_free := false;
    endif;
    if out_state = OUT_SEND & slot < 2 then
      bank_busy := slot = send_slot;
    endif;
  endif;

  -- readout
  switch out_state
  case OUT_IDLE:
  case OUT_TAKE:
  case OUT_SEND:
    if ready then
      SendBeat(bank_busy);
    endif;
  case OUT_RELEASE:
    if update_free & take_step != TAKE_UPDATE then
      free[taken] := true;
      undefine link[taken];
      undefine store[taken];
      undefine slot1_valid[taken];
      undefine taken;
      undefine taken_fill;
      undefine send_slot;
      undefine send_half;
      out_state := OUT_TAKE;
    endif;
  case OUT_END:
    if ready then
      out_state := OUT_IDLE;
      undefine walk_source;
      undefine walk_count;
    endif;
  endswitch;

  -- take engine
  TakeStepCycle(port_free, update_free);

end;

function ArrivalAllowed() : boolean;
begin
  return !ingest_second
       & (!EVICTION_WAITS_FOR_HEAD_WORD
          | forall c : Class do head_word_loaded[c] endforall);
end;

function ReadyUsed() : boolean;
begin
  return out_state = OUT_SEND | out_state = OUT_END;
end;

ruleset ready : boolean do
  rule "cycle without a record"
    ready | ReadyUsed()
  ==>
  var s : Source; pick : Segment;
  begin
    undefine s;
    undefine pick;
    Cycle(false, s, 0, pick, ready);
  end;
endruleset;

ruleset s : Source; c : Class; ready : boolean do
  rule "cycle with a record"
    ArrivalAllowed() & Placement(s, c) != PLACE_FREE & (ready | ReadyUsed())
  ==>
  var pick : Segment;
  begin
    undefine pick;
    Cycle(true, s, c, pick, ready);
  end;
endruleset;

ruleset s : Source; c : Class; pick : Segment; ready : boolean do
  rule "cycle with a record into a free segment"
    ArrivalAllowed() & Placement(s, c) = PLACE_FREE & free[pick] & (ready | ReadyUsed())
  ==>
  begin
    Cycle(true, s, c, pick, ready);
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
    out_state := OUT_TAKE;
  end;
endruleset;

------------------------------------------------------------------------------
-- Properties

function WordMatches(g : Segment; w : Word) : boolean;
var
  s : Source;
  c : Class;
  i : 0..SEGMENTS;
  j : 0..SEGMENTS;
begin
  undefine s;
  for x : Source do
    if ChainIndex(x, g) < SEGMENTS then
      s := x;
    endif;
  endfor;
  c := chain_class[s];
  i := ChainIndex(s, g);
  j := AgeIndex(c, g);
  if isundefined(w.source) | isundefined(w.class) then
    return false;
  endif;
  if w.source != s | w.class != c then
    return false;
  endif;
  if i + 1 < count[s] then
    if isundefined(w.next_chain) then return false; endif;
    if w.next_chain != chain[s][i + 1] then return false; endif;
  endif;
  if j + 1 < age_count[c] then
    if isundefined(w.next_age) then return false; endif;
    if w.next_age != age[c][j + 1] then return false; endif;
  endif;
  if j > 0 then
    if isundefined(w.prev_age) then return false; endif;
    if w.prev_age != age[c][j - 1] then return false; endif;
  endif;
  return true;
end;

function HeadWordWaiting(g : Segment) : boolean;
begin
  return exists c : Class do
    age_count[c] > 0 & age_head[c] = g & !head_word_loaded[c]
  endexists;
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

invariant "stored segment in the age list of its class"
  forall g : Segment do
    forall s : Source do
      ChainIndex(s, g) < SEGMENTS
      -> (AgeIndex(chain_class[s], g) < SEGMENTS
          & forall c : Class do c = chain_class[s] | AgeIndex(c, g) = SEGMENTS endforall)
    endforall
    & (!InSomeChain(g) -> forall c : Class do AgeIndex(c, g) = SEGMENTS endforall)
  endforall;

invariant "context registers match the chains"
  forall s : Source do
    count[s] > 0 -> (head[s] = chain[s][0] & tail[s] = chain[s][count[s] - 1])
  endforall;

invariant "age registers match the age lists"
  forall c : Class do
    age_count[c] > 0 -> (age_head[c] = age[c][0] & age_tail[c] = age[c][age_count[c] - 1])
  endforall;

invariant "cached words match the lists"
  forall s : Source do
    count[s] > 0 -> WordMatches(tail[s], tail_word[s])
  endforall
  & forall c : Class do
    (age_count[c] > 0 & head_word_loaded[c]) -> WordMatches(age_head[c], head_word[c])
  endforall;

invariant "memory words match the lists"
  forall g : Segment do
    (InSomeChain(g)
     & !IsTail(g)
     & !(IsClassHead(g) & !HeadWordWaiting(g))
     & !(write_pending & write_address = g)
     & !(Patching()
         & ((g = patch_previous & !previous_patched) | g = patch_next)))
    -> WordMatches(g, link[g])
  endforall;

liveness "readout finishes" out_state = OUT_IDLE;
