-- Lichen lane and deskew protocol

-- Sizes are scaled from 16 records and 17 entries a frame, 34 words a frame,
-- 64 buffer entries, the three-frame rule and 48 words of skew.
const
  LANES : 2;
  RECORDS : 2;
  FRAME : 3;
  WORDS : 6;
  DEPTH : 11;
  FULL_LEVEL : 9;
  SKEW : 8;
  ROOM_SKEW : 7;
  WINDOW : 8;
  POSITIONS : 48;
  FAULTS : 1;
  ACTIONS : 4;
  CHOICES : 16;

  -- Set to false to check the specification as first written.
  LOCK_CLEARED_BY_RESET : true;

  -- Set to false to check stalled lanes against the healthy-buffer rule.
  STALLED_LANE_IS_UP : true;

  -- Fault switches, all true in the design.
  GRAY_RESET_ASYNC : true;
  PUBLISH_BY_STEPS : true;
  COMPARE_SEQUENCES : true;
  DISCARD_ON_LANE_DOWN : true;
  STREAM_NEVER_REPEATS : true;
  RELEASE_ENDS_ON_CLEAR : true;
  HUNT_CHECKS_REFUSED_FRAME : true;
  BAD_FRAME_HEADER : true;
  BAD_FRAME_DROPPED_EVERYWHERE : true;
  SKIPPED_FRAME_MARK : true;

type
  LaneIndex : 0..LANES-1;
  Sequence : 0..WINDOW-1;
  Position : 0..POSITIONS;
  WordIndex : 0..WORDS-1;
  Level : 0..DEPTH;
  RecordIndex : 0..RECORDS-1;

  -- A BAD_HEADER entry is a mark, a header alone in place of a frame that a
  -- locked lane did not store (a bad CRC, or no room at its marker). A mark
  -- carries the number of the frame on the wire, where the receiver gives a
  -- frame with a bad CRC the number it expected, which differs only after the
  -- lane missed words while locked.
  EntryKind : enum { HEADER, BAD_HEADER, PAYLOAD, GARBAGE };
  LaneAction : enum { IDLE, GOOD_WORD, BAD_WORD, FALSE_MARKER };

  Entry : record
    kind : EntryKind;
    sequence : Sequence;
    index : RecordIndex;
  end;

  -- Pointers are kept relative to the core read pointer, so entry[0] is
  -- the entry at the read pointer and read_lag is how far the lane's copy
  -- of the read pointer trails.
  Lane : record
    clock_running : boolean;
    reset_pin : boolean;
    lane_reset : 0..2;
    buffer_reset : 0..2;
    position : Position;
    locked : boolean;
    word : WordIndex;
    frame_sequence : Sequence;
    frame_good : boolean;
    frame_stored : boolean;
    written : Level;
    checked : Level;
    published : Level;
    read_lag : Level;
    entry : array [0..DEPTH-1] of Entry;
    published_seen : Level;
    lock_seen : boolean;
    discard_left : 0..FRAME;
  end;

var
  lane : array [LaneIndex] of Lane;
  faults : 0..FAULTS;
  down_whole_frame : array [LaneIndex] of boolean;
  frontier : Position;
  releasing : boolean;
  next_record : RecordIndex;
  released : boolean;
  released_any : boolean;
  last_sequence : Sequence;
  last_index : RecordIndex;
  release_cleared : boolean;
  crc_error_seen : boolean;
  crc_sequence : Sequence;

-- Lane down as the specification defines it
function LaneDown(l : LaneIndex) : boolean;
begin
  return !lane[l].locked
       | lane[l].reset_pin
       | lane[l].lane_reset > 0
       | lane[l].buffer_reset > 0
       | (!STALLED_LANE_IS_UP & !lane[l].clock_running);
end;

function OtherLaneDown(l : LaneIndex) : boolean;
begin
  return exists m : LaneIndex do m != l & LaneDown(m) endexists;
end;

function SkewAllowed(l : LaneIndex; p : Position) : boolean;
begin
  for m : LaneIndex do
    if m != l & lane[m].clock_running then
      if p > lane[m].position + SKEW | lane[m].position > p + SKEW then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function SequenceMatches(l : LaneIndex; s : Sequence) : boolean;
begin
  if isundefined(lane[l].frame_sequence) then
    return false;
  endif;
  return lane[l].frame_sequence = s;
end;

-- Renumber frames. Frames still on the wire keep their distance, and older
-- frames keep only their order, which is all the deskew compares.
procedure Normalize();
var
  stream : 0..WINDOW;
  used : array [Sequence] of boolean;
  rename : array [Sequence] of Sequence;
  count : 0..WINDOW;
  shift : 0..WINDOW;
begin
  stream := frontier / WORDS;
  for l : LaneIndex do
    if lane[l].clock_running & lane[l].position / WORDS < stream then
      stream := lane[l].position / WORDS;
    endif;
  endfor;

  -- mark old frames still held
  for v : Sequence do
    used[v] := false;
  endfor;
  for l : LaneIndex do
    if !isundefined(lane[l].frame_sequence) then
      used[lane[l].frame_sequence] := true;
    endif;
    for i : 0..DEPTH-1 do
      if !isundefined(lane[l].entry[i].sequence) then
        used[lane[l].entry[i].sequence] := true;
      endif;
    endfor;
  endfor;
  if released_any then
    used[last_sequence] := true;
  endif;
  if crc_error_seen then
    used[crc_sequence] := true;
  endif;

  count := 0;
  for v : Sequence do
    if v < stream then
      if used[v] then
        rename[v] := count;
        count := count + 1;
      endif;
    else
      rename[v] := v - stream + count;
    endif;
  endfor;
  if count = stream then
    return;
  endif;
  shift := stream - count;

  -- apply the new numbers
  frontier := frontier - shift * WORDS;
  for l : LaneIndex do
    if lane[l].position >= stream * WORDS then
      lane[l].position := lane[l].position - shift * WORDS;
    else
      lane[l].position := count * WORDS;
    endif;
    if !isundefined(lane[l].frame_sequence) then
      lane[l].frame_sequence := rename[lane[l].frame_sequence];
    endif;
    for i : 0..DEPTH-1 do
      if !isundefined(lane[l].entry[i].sequence) then
        lane[l].entry[i].sequence := rename[lane[l].entry[i].sequence];
      endif;
    endfor;
  endfor;
  if released_any then
    last_sequence := rename[last_sequence];
  endif;
  if crc_error_seen then
    crc_sequence := rename[crc_sequence];
  endif;
end;

-- Core read pointer steps one entry
procedure StepRead(l : LaneIndex);
begin
  alias b : lane[l] do
    assert b.published_seen > 0 "read pointer passed the published pointer";
    for i : 0..DEPTH-2 do
      if isundefined(b.entry[i + 1].kind) then
        undefine b.entry[i];
      else
        b.entry[i] := b.entry[i + 1];
      endif;
    endfor;
    undefine b.entry[DEPTH - 1];
    b.written := b.written - 1;
    b.checked := b.checked - 1;
    b.published := b.published - 1;
    b.published_seen := b.published_seen - 1;
    b.read_lag := b.read_lag + 1;
  endalias;
end;

procedure ExpectEntry(l : LaneIndex; kind : EntryKind);
begin
  if isundefined(lane[l].entry[0].kind) then
    error "deskew read an entry that was never written";
  endif;
  if lane[l].entry[0].kind != kind then
    error "deskew read an entry of the wrong kind";
  endif;
end;

function HeadWhole(l : LaneIndex) : boolean;
begin
  if lane[l].published_seen = 0 then
    return false;
  endif;
  if isundefined(lane[l].entry[0].kind) then
    error "deskew read an entry that was never written";
  endif;
  return lane[l].entry[0].kind = BAD_HEADER | lane[l].published_seen >= FRAME;
end;

-- Up to ROOM_SKEW words of skew the buffers lose no frame without a fault,
-- and a single CRC error costs its own frame and no other.
procedure FrameLost(s : Sequence);
begin
  if SKEW <= ROOM_SKEW then
    if faults = 0 then
      error "frame lost with no fault";
    endif;
    if crc_error_seen & faults = 1 & s != crc_sequence then
      error "second frame lost after one CRC error";
    endif;
  endif;
end;

-- Step past the head frame, or a mark as one entry
procedure DropHead(l : LaneIndex);
begin
  alias b : lane[l] do
    if isundefined(b.entry[0].kind) then
      error "deskew read an entry that was never written";
    endif;
    if b.entry[0].kind = BAD_HEADER then
      FrameLost(b.entry[0].sequence);
      StepRead(l);
    else
      ExpectEntry(l, HEADER);
      FrameLost(b.entry[0].sequence);
      StepRead(l);
      b.discard_left := FRAME - 1;
    endif;
  endalias;
end;

-- Marker seen: store the header or count an overflow
procedure StartFrame(l : LaneIndex; genuine : boolean; s : Sequence);
begin
  alias b : lane[l] do
    -- A locked lane may refuse a frame only if no other lane has been down
    -- since its previous marker, which gives the discards a frame time.
    if b.written + b.read_lag + FRAME > DEPTH & b.locked & down_whole_frame[l] then
      error "healthy buffer overflowed while another lane was down";
    endif;
    down_whole_frame[l] := OtherLaneDown(l);

    b.word := 1;
    b.frame_good := genuine;
    if genuine then
      b.frame_sequence := s;
    else
      undefine b.frame_sequence;
    endif;
    if b.written + b.read_lag + FRAME <= DEPTH then
      b.frame_stored := true;
      if genuine then
        b.entry[b.written].kind := HEADER;
        b.entry[b.written].sequence := s;
      else
        b.entry[b.written].kind := GARBAGE;
      endif;
      b.written := b.written + 1;
    else
      cover "frame refused for lack of room" true;
      b.frame_stored := false;
      if genuine then
        FrameLost(s);
      endif;
    endif;
  endalias;
end;

-- One lane word through the receiver
procedure Receive(l : LaneIndex; action : LaneAction);
var
  s : Sequence;
  w : WordIndex;
  expected : boolean;
begin
  alias b : lane[l] do
    s := b.position / WORDS;
    w := b.position % WORDS;

    -- note the frame of a lone CRC error
    if b.locked & faults = 1 & !crc_error_seen
       & ((action = BAD_WORD & b.word != 0 & !isundefined(b.frame_sequence))
          | (action = FALSE_MARKER & b.word = 0 & w = 0)) then
      crc_error_seen := true;
      crc_sequence := s;
    endif;

    -- marker expected or hunted
    if b.word = 0 then
      if action = FALSE_MARKER then
        StartFrame(l, false, 0);
      elsif action = GOOD_WORD & w = 0 then
        StartFrame(l, true, s);
      elsif b.locked then
        b.locked := false;
      endif;
      return;
    endif;

    expected := action = GOOD_WORD & w = b.word & SequenceMatches(l, s);

    -- payload words, two to an entry
    if b.word <= 2 * RECORDS then
      if !expected then
        b.frame_good := false;
      endif;
      if b.frame_stored & b.word % 2 = 0 then
        if b.frame_good then
          b.entry[b.written].kind := PAYLOAD;
          b.entry[b.written].sequence := s;
          b.entry[b.written].index := b.word / 2 - 1;
        else
          b.entry[b.written].kind := GARBAGE;
        endif;
        b.written := b.written + 1;
      endif;
      b.word := b.word + 1;
      return;
    endif;

    -- mark a frame skipped while locked, if one entry is free
    if SKIPPED_FRAME_MARK & b.locked & !b.frame_stored then
      if b.written + b.read_lag < DEPTH then
        cover "skipped frame marked" true;
        b.entry[b.written].kind := BAD_HEADER;
        b.entry[b.written].sequence := s;
        b.written := b.written + 1;
        b.checked := b.written;
      else
        cover "skipped frame left unmarked in a full buffer" true;
      endif;
    endif;

    -- check the CRC
    if expected & b.frame_good then
      if b.frame_stored then
        b.checked := b.written;
      endif;
      if b.frame_stored | HUNT_CHECKS_REFUSED_FRAME then
        b.locked := true;
      endif;
      if !b.locked then
        error "hunting lane passed a clean frame without locking";
      endif;
    elsif b.frame_stored then
      cover "bad frame rewound" true;
      for i : 0..DEPTH-1 do
        if i >= b.checked & i < b.written then
          undefine b.entry[i];
        endif;
      endfor;
      b.written := b.checked;

      -- mark the bad frame in its place
      if BAD_FRAME_HEADER & b.locked then
        b.entry[b.written].kind := BAD_HEADER;
        b.entry[b.written].sequence := s;
        b.written := b.written + 1;
        b.checked := b.written;
      endif;
    endif;
    b.word := 0;
    undefine b.frame_sequence;
    b.frame_good := false;
    b.frame_stored := false;
  endalias;
end;

procedure LaneEdge(l : LaneIndex; action : LaneAction);
var before : Level;
begin
  alias b : lane[l] do
    if b.lane_reset > 0 then
      -- receiver registers clear on the edge
      b.locked := false;
      b.word := 0;
      undefine b.frame_sequence;
      b.frame_good := false;
      b.frame_stored := false;
      b.written := 0;
      b.checked := 0;
      b.published := 0;
      if !b.reset_pin then
        b.lane_reset := b.lane_reset - 1;
      endif;
    else
      -- publish toward the checked pointer
      before := b.published;
      if PUBLISH_BY_STEPS then
        if b.published < b.checked then
          b.published := b.published + 1;
        endif;
      else
        b.published := b.checked;
      endif;
      assert b.published - before <= 1 "published pointer moved more than one entry in a lane cycle";

      -- sample the read pointer
      if b.read_lag > 1 then
        b.read_lag := 1;
      endif;

      if action != IDLE then
        Receive(l, action);
      endif;
    endif;

    if action != IDLE then
      b.position := b.position + 1;
      if b.position > frontier then
        frontier := b.position;
      endif;
    endif;
  endalias;
end;

procedure DiscardStep(l : LaneIndex; start : boolean);
begin
  alias b : lane[l] do
    if b.published_seen = 0 then
      return;
    endif;
    if b.discard_left > 0 then
      ExpectEntry(l, PAYLOAD);
      StepRead(l);
      b.discard_left := b.discard_left - 1;
    elsif start then
      cover "frame discarded while another lane is down" true;
      DropHead(l);
    endif;
  endalias;
end;

procedure ReleaseRecord();
var
  s : Sequence;
begin
  for l : LaneIndex do
    ExpectEntry(l, PAYLOAD);
  endfor;
  s := lane[0].entry[0].sequence;
  for l : LaneIndex do
    if lane[l].entry[0].sequence != s | lane[l].entry[0].index != next_record then
      error "record released with quarters of different frames";
    endif;
  endfor;

  if released_any then
    if s < last_sequence | (s = last_sequence & next_record <= last_index) then
      error "records released out of sequence order";
    endif;
  endif;
  cover "record released after a fault" faults = FAULTS;
  cover "record released with a lane unlocked" exists l : LaneIndex do !lane[l].lock_seen endexists;
  released_any := true;
  last_sequence := s;
  last_index := next_record;
  released := true;

  for l : LaneIndex do
    StepRead(l);
  endfor;
  if next_record = RECORDS - 1 then
    releasing := false;
    release_cleared := false;
    undefine next_record;
  else
    next_record := next_record + 1;
  endif;
end;

procedure CoreCycle();
var
  ready : boolean;
  up : array [LaneIndex] of boolean;
  all_up : boolean;
  cut : boolean;
  newest : Sequence;
  equal : boolean;
  marked : boolean;
  short : boolean;
begin
  -- allocator takes a record every two cycles
  ready := !released;
  released := false;

  all_up := true;
  for l : LaneIndex do
    up[l] := lane[l].lock_seen & lane[l].buffer_reset = 0;
    all_up := all_up & up[l];
  endfor;
  short := exists l : LaneIndex do lane[l].published_seen = 0 endexists;

  if releasing then
    if RELEASE_ENDS_ON_CLEAR then
      cut := exists l : LaneIndex do lane[l].buffer_reset > 0 endexists;
    else
      cut := !all_up;
    endif;
    if cut then
      -- keep what was released and drop the rest of the frame
      if !release_cleared then
        error "release ended early with no buffer cleared";
      endif;
      for l : LaneIndex do
        if lane[l].buffer_reset = 0 then
          lane[l].discard_left := RECORDS - next_record;
        endif;
      endfor;
      cover "release cut short by a lane reset" true;
      releasing := false;
      release_cleared := false;
      undefine next_record;
    elsif ready then
      ReleaseRecord();
    endif;

  elsif !all_up then
    -- discard frames as they are published
    for l : LaneIndex do
      if lane[l].buffer_reset = 0 then
        if lane[l].discard_left > 0
           | (DISCARD_ON_LANE_DOWN & exists m : LaneIndex do m != l & !up[m] endexists) then
          DiscardStep(l, DISCARD_ON_LANE_DOWN
                         & exists m : LaneIndex do m != l & !up[m] endexists);
        endif;
      endif;
    endfor;

  elsif exists l : LaneIndex do lane[l].discard_left > 0 endexists then
    for l : LaneIndex do
      DiscardStep(l, false);
    endfor;

  elsif forall l : LaneIndex do HeadWhole(l) endforall then
    -- compare header sequences
    newest := 0;
    marked := false;
    for l : LaneIndex do
      if lane[l].entry[0].kind = BAD_HEADER then
        marked := true;
      else
        ExpectEntry(l, HEADER);
      endif;
      if lane[l].entry[0].sequence > newest then
        newest := lane[l].entry[0].sequence;
      endif;
    endfor;
    equal := forall l : LaneIndex do lane[l].entry[0].sequence = newest endforall;

    if (equal | !COMPARE_SEQUENCES) & marked & BAD_FRAME_DROPPED_EVERYWHERE then
      cover "marked frame dropped on every lane" true;
      for l : LaneIndex do
        DropHead(l);
      endfor;
    elsif equal | !COMPARE_SEQUENCES then
      if marked then
        error "release started on a marked frame";
      endif;
      for l : LaneIndex do
        StepRead(l);
      endfor;
      releasing := true;
      release_cleared := false;
      next_record := 0;
    else
      cover "older frame discarded after a compare" true;
      for l : LaneIndex do
        if lane[l].entry[0].sequence < newest then
          DropHead(l);
        endif;
      endfor;
    endif;

  else
    -- full buffer while another holds no published header
    for l : LaneIndex do
      if short & lane[l].published_seen >= FULL_LEVEL then
        DropHead(l);
      endif;
    endfor;
  endif;

  -- synchronizers and core-side reset
  for l : LaneIndex do
    alias b : lane[l] do
      if b.buffer_reset > 0 then
        b.published_seen := 0;
        if !b.reset_pin then
          b.buffer_reset := b.buffer_reset - 1;
        endif;
      else
        b.published_seen := b.published;
      endif;
      b.lock_seen := b.locked;
    endalias;
  endfor;
end;

-- Action of lane l within a round choice
function ActionOf(choice : 0..CHOICES-1; l : LaneIndex) : LaneAction;
var code : 0..CHOICES-1;
begin
  code := choice;
  for m : LaneIndex do
    if m = l then
      switch code % ACTIONS
        case 0: return IDLE;
        case 1: return GOOD_WORD;
        case 2: return BAD_WORD;
        else return FALSE_MARKER;
      endswitch;
    endif;
    code := code / ACTIONS;
  endfor;
  return IDLE;
end;

function RoundAllowed(choice : 0..CHOICES-1) : boolean;
var
  action : LaneAction;
  moved : array [LaneIndex] of Position;
  errors : 0..LANES;
begin
  errors := 0;
  for l : LaneIndex do
    action := ActionOf(choice, l);
    if action != IDLE then
      if !lane[l].clock_running | lane[l].position >= POSITIONS then
        return false;
      endif;
      moved[l] := lane[l].position + 1;
    elsif lane[l].clock_running then
      moved[l] := lane[l].position;
    endif;
    if action = BAD_WORD | action = FALSE_MARKER then
      if lane[l].lane_reset > 0 then
        return false;
      endif;
      errors := errors + 1;
    endif;
    if action = FALSE_MARKER & lane[l].word != 0 then
      return false;
    endif;
  endfor;
  if faults + errors > FAULTS then
    return false;
  endif;

  -- lanes carry one stream within the skew
  for l : LaneIndex do
    for m : LaneIndex do
      if l != m & lane[l].clock_running & lane[m].clock_running then
        if moved[l] > moved[m] + SKEW then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

startstate "lanes locked at a frame boundary"
  begin
    for l : LaneIndex do
      alias b : lane[l] do
        b.clock_running := true;
        b.reset_pin := false;
        b.lane_reset := 0;
        b.buffer_reset := 0;
        b.locked := true;
        b.word := 0;
        undefine b.frame_sequence;
        b.frame_good := false;
        b.frame_stored := false;
        b.written := 0;
        b.checked := 0;
        b.published := 0;
        b.read_lag := 0;
        undefine b.entry;
        b.published_seen := 0;
        b.lock_seen := true;
        b.discard_left := 0;
      endalias;
    endfor;
    for l : LaneIndex do
      lane[l].position := 0;
      down_whole_frame[l] := false;
    endfor;
    frontier := 0;
    faults := 0;
    releasing := false;
    undefine next_record;
    released := false;
    released_any := false;
    undefine last_sequence;
    undefine last_index;
    release_cleared := false;
    crc_error_seen := false;
    undefine crc_sequence;
  end;

-- One core clock edge, with at most one edge on each running lane
ruleset choice : 0..CHOICES-1 do
  rule "clock round"
    RoundAllowed(choice)
  ==>
  var action : LaneAction;
  begin
    for l : LaneIndex do
      action := ActionOf(choice, l);
      if action = BAD_WORD | action = FALSE_MARKER then
        faults := faults + 1;
      endif;
      if lane[l].clock_running then
        LaneEdge(l, action);
      endif;
    endfor;
    CoreCycle();
    for l : LaneIndex do
      if !OtherLaneDown(l) then
        down_whole_frame[l] := false;
      endif;
    endfor;
    Normalize();
  end;
endruleset;

-- Lane events between clock edges
ruleset l : LaneIndex do
  rule "stop lane clock"
    lane[l].clock_running & (faults < FAULTS | lane[l].reset_pin)
  ==>
  begin
    if !lane[l].reset_pin then
      faults := faults + 1;
    endif;
    lane[l].clock_running := false;
    if lane[l].word != 0 then
      lane[l].frame_good := false;
      undefine lane[l].frame_sequence;
    endif;
    Normalize();
  end;

endruleset;

ruleset l : LaneIndex do
  rule "assert lane reset"
    !lane[l].reset_pin & (faults < FAULTS | !lane[l].clock_running)
  ==>
  begin
    if lane[l].clock_running then
      faults := faults + 1;
    endif;
    if releasing then
      release_cleared := true;
    endif;
    alias b : lane[l] do
      b.reset_pin := true;
      b.lane_reset := 2;
      b.buffer_reset := 2;
      b.discard_left := 0;
      b.published_seen := 0;
      b.read_lag := 0;
      if LOCK_CLEARED_BY_RESET then
        b.locked := false;
      endif;
      if GRAY_RESET_ASYNC | b.clock_running then
        b.written := 0;
        b.checked := 0;
        b.published := 0;
        undefine b.entry;
      else
        -- stale write-side Gray pointer against a read pointer back at zero
        b.written := FRAME;
        b.checked := FRAME;
        b.published := FRAME;
        undefine b.entry;
        for i : 0..FRAME-1 do
          b.entry[i].kind := GARBAGE;
        endfor;
      endif;
    endalias;
    Normalize();
  end;
endruleset;

ruleset l : LaneIndex do
  rule "release lane reset"
    lane[l].reset_pin
  ==>
  begin
    lane[l].reset_pin := false;
  end;
endruleset;

ruleset l : LaneIndex; offset : 0..SKEW do
  rule "start lane clock"
    !lane[l].clock_running
    & frontier >= offset
    & frontier - offset >= lane[l].position
    & SkewAllowed(l, frontier - offset)
  ==>
  begin
    lane[l].clock_running := true;
    lane[l].position := frontier - offset;
  end;
endruleset;

rule "words sent while every lane clock is stopped"
  frontier < POSITIONS
  & forall l : LaneIndex do !lane[l].clock_running endforall
==>
begin
  frontier := frontier + 1;
end;

rule "lanes send the last frame again"
  !STREAM_NEVER_REPEATS
  & frontier >= WORDS
  & forall l : LaneIndex do lane[l].position >= WORDS endforall
==>
begin
  frontier := frontier - WORDS;
  for l : LaneIndex do
    lane[l].position := lane[l].position - WORDS;
  endfor;
end;

invariant "pointers in order"
  forall l : LaneIndex do
    lane[l].published_seen <= lane[l].published
    & lane[l].published <= lane[l].checked
    & lane[l].checked <= lane[l].written
    & lane[l].written + lane[l].read_lag <= DEPTH
  endforall;

invariant "reset buffer holds nothing"
  forall l : LaneIndex do
    (lane[l].lane_reset > 0 -> lane[l].published = 0)
    & (lane[l].buffer_reset > 0 -> lane[l].published_seen = 0)
  endforall;

liveness "records keep leaving" released;
