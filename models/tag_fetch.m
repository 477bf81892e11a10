-- ==========================================================================
-- tag_fetch.m
-- Tag-fetch protocol of one partition context
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  ENTRY_COUNT  : 2;
  SLOT_COUNT   : 2;
  LINE_COUNT   : 3;
  MAX_LINES    : 2;
  CREDIT_COUNT : 2;
  RESET_LIMIT  : 1;

  -- Set false to let requests restart at once after a core reset.
  QUIET_WINDOW : true;

  -- Set false to let the check walk on while a cancel is still releasing.
  CHECK_WAITS_FOR_CANCEL : true;

type
  Entry     : 0..ENTRY_COUNT-1;
  Slot      : 0..SLOT_COUNT-1;
  Line      : 0..LINE_COUNT-1;
  LineCount : 0..MAX_LINES;
  Half      : 0..1;
  Due       : 0..2;
  Stride    : 0..LINE_COUNT-1;

  -- Fabric copies of one ID: sent since the last core reset, or before it
  Epoch     : enum { CURRENT, STALE };

  EntryState : record
    wanted    : boolean;
    due       : Due;
    filled    : array [Half] of boolean;
    predicted : boolean;
    line      : Line;
    data      : array [Half] of Line;
  end;

  Descriptor : record
    nofetch    : boolean;
    first_line : Line;
    line_count : LineCount;
  end;

  SlotState : record
    first_valid : boolean;
    first_entry : Entry;
    allocated   : LineCount;
    stopped     : boolean;
  end;

  Request : record
    valid : boolean;
    line  : Line;
  end;

  Response : record
    valid : boolean;
    line  : Line;
    half  : Half;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- tag_line_store
  entries       : array [Entry] of EntryState;

  -- descriptor_queue, slot 0 being the oldest
  queue         : array [Slot] of Descriptor;
  queue_count   : 0..SLOT_COUNT;
  fetched       : 0..SLOT_COUNT;
  checked       : 0..SLOT_COUNT;

  -- stride_predictor
  slots         : array [Slot] of SlotState;
  fetch_started : boolean;
  next_entry    : Entry;
  last_valid    : boolean;
  last_line     : Line;
  stride        : Stride;
  confidence    : 0..1;
  pending_valid : boolean;
  pending_line  : Line;
  pending_entry : Entry;
  credits       : 0..CREDIT_COUNT;
  releasing     : boolean;
  release_slot  : Slot;
  release_index : LineCount;

  -- granule_check
  check_line    : LineCount;
  cancel_valid  : boolean;
  cancel_slot   : Slot;
  cancel_from   : LineCount;

  -- top and fabric
  arbiter       : array [Entry] of Request;
  fabric        : array [Entry] of array [Epoch] of Response;
  quiet         : boolean;
  resets        : 0..RESET_LIMIT;

-- ==========================================================================
-- Functions and procedures
-- ==========================================================================

-- Line addresses wrap, so that a stride can repeat within three lines
function line_at(first : Line; index : LineCount) : Line;
begin
  return (first + index) % LINE_COUNT;
end;

function ring_entry(first : Entry; index : LineCount) : Entry;
begin
  return (first + index) % ENTRY_COUNT;
end;

function entry_free(e : Entry) : boolean;
begin
  return !entries[e].wanted & entries[e].due = 0;
end;

-- The check holds off the next descriptor until the cancelled lines are released.
-- A line of that descriptor can otherwise match a cancelled entry still wanted.
function check_blocked() : boolean;
begin
  return cancel_valid | (CHECK_WAITS_FOR_CANCEL & releasing);
end;

procedure clear_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].wanted := false;
  entries[e].due := 0;
  entries[e].predicted := false;
  for h : Half do
    entries[e].filled[h] := false;
  end;
end;

procedure tidy_entry(e : Entry);
begin
  if entry_free(e) then
    clear_entry(e);
  end;
end;

procedure clear_slot(s : Slot);
begin
  undefine queue[s];
  undefine slots[s];
  slots[s].first_valid := false;
  slots[s].allocated := 0;
  slots[s].stopped := false;
end;

procedure allocate(e : Entry; l : Line; predicted : boolean);
begin
  assert entry_free(e) "allocation into an entry that is not free";
  assert !arbiter[e].valid "request ID already queued";
  clear_entry(e);
  entries[e].wanted := true;
  entries[e].due := 2;
  entries[e].line := l;
  entries[e].predicted := predicted;
  arbiter[e].valid := true;
  arbiter[e].line := l;
  credits := credits - 1;
end;

-- Fill state is dropped with the line because nothing reads an unwanted entry
procedure release(e : Entry);
begin
  entries[e].wanted := false;
  entries[e].predicted := false;
  for h : Half do
    entries[e].filled[h] := false;
    undefine entries[e].data[h];
  end;
  tidy_entry(e);
end;

procedure clear_partition();
begin
  for e : Entry do
    clear_entry(e);
    undefine arbiter[e];
    arbiter[e].valid := false;
  end;
  for s : Slot do
    clear_slot(s);
  end;
  queue_count := 0;
  fetched := 0;
  checked := 0;
  fetch_started := false;
  next_entry := 0;
  last_valid := false;
  undefine last_line;
  undefine stride;
  confidence := 0;
  pending_valid := false;
  undefine pending_line;
  undefine pending_entry;
  credits := CREDIT_COUNT;
  releasing := false;
  undefine release_slot;
  undefine release_index;
  check_line := 0;
  cancel_valid := false;
  undefine cancel_slot;
  undefine cancel_from;
end;

-- ==========================================================================
-- Reset state
-- ==========================================================================

startstate "reset"
begin
  clear_partition();
  for e : Entry do
    for p : Epoch do
      undefine fabric[e][p];
      fabric[e][p].valid := false;
    end;
  end;
  quiet := false;
  resets := 0;
end;

-- ==========================================================================
-- Producer
-- ==========================================================================

ruleset first : Line; count : 1..MAX_LINES do
  rule "descriptor arrives"
    queue_count < SLOT_COUNT
  ==>
  var s : Slot;
  begin
    s := queue_count;
    queue[s].nofetch := false;
    queue[s].first_line := first;
    queue[s].line_count := count;
    queue_count := queue_count + 1;
  end;
end;

rule "unchecked descriptor arrives"
  queue_count < SLOT_COUNT
==>
var s : Slot;
begin
  s := queue_count;
  queue[s].nofetch := true;
  queue_count := queue_count + 1;
end;

-- ==========================================================================
-- Fetch side
-- ==========================================================================

-- First line: claim or release the pending prediction
rule "fetch starts descriptor"
  fetched < queue_count & !fetch_started
==>
var s : Slot;
    p : Entry;
begin
  s := fetched;
  if queue[s].nofetch then
    slots[s].first_valid := true;
    fetched := fetched + 1;
  else
    fetch_started := true;
    if pending_valid then
      p := pending_entry;
      assert entries[p].wanted & entries[p].predicted & entries[p].line = pending_line
        "pending prediction lost its entry";
      if queue[s].first_line = pending_line then
        cover "prediction claimed" true;
        entries[p].predicted := false;
        slots[s].first_valid := true;
        slots[s].first_entry := p;
        slots[s].allocated := 1;
      else
        cover "misprediction released" true;
        release(p);
      end;
      pending_valid := false;
      undefine pending_line;
      undefine pending_entry;
    end;
  end;
end;

rule "fetch allocates next line"
  fetch_started
==>
var s : Slot;
    index : LineCount;
begin
  s := fetched;
  index := slots[s].allocated;
  if !slots[s].stopped & index < queue[s].line_count
     & entry_free(next_entry) & credits > 0 then
    if index = 0 then
      slots[s].first_valid := true;
      slots[s].first_entry := next_entry;
    end;
    allocate(next_entry, line_at(queue[s].first_line, index), false);
    slots[s].allocated := index + 1;
    next_entry := (next_entry + 1) % ENTRY_COUNT;
  end;
end;

-- Context update and prediction once every line is allocated
rule "fetch finishes descriptor"
  fetched < queue_count & fetch_started
==>
var s : Slot;
    first : Line;
    step : Stride;
begin
  s := fetched;
  if slots[s].stopped | slots[s].allocated = queue[s].line_count then
    if !slots[s].stopped then
      first := queue[s].first_line;
      if last_valid then
        step := (first + LINE_COUNT - last_line) % LINE_COUNT;
        if !isundefined(stride) & stride = step then
          confidence := 1;
        else
          confidence := 0;
        end;
        stride := step;
      end;
      last_valid := true;
      last_line := first;

      if confidence >= 1 & stride != 0 & entry_free(next_entry) & credits > 0 then
        pending_line := line_at(first, stride);
        allocate(next_entry, pending_line, true);
        pending_valid := true;
        pending_entry := next_entry;
        next_entry := (next_entry + 1) % ENTRY_COUNT;
      end;
    end;
    fetch_started := false;
    fetched := fetched + 1;
  end;
end;

rule "fetch takes cancel"
  cancel_valid & !releasing
==>
begin
  slots[cancel_slot].stopped := true;
  releasing := true;
  release_slot := cancel_slot;
  release_index := cancel_from;
  cancel_valid := false;
  undefine cancel_slot;
  undefine cancel_from;
end;

rule "fetch releases cancelled line"
  releasing
==>
var e : Entry;
    s : Slot;
begin
  s := release_slot;
  if release_index < slots[s].allocated then
    e := ring_entry(slots[s].first_entry, release_index);
    assert entries[e].wanted "cancel releases an entry that is not wanted";
    assert entries[e].line = line_at(queue[s].first_line, release_index)
      "cancel releases an entry owned by another fetch";
    cover "cancel of a line with both beats due" entries[e].due = 2;
    cover "cancel of a line with one beat due" entries[e].due = 1;
    release(e);
    release_index := release_index + 1;
  else
    releasing := false;
    undefine release_slot;
    undefine release_index;
  end;
end;

rule "discard predicted lines"
  pending_valid | exists e : Entry do entries[e].predicted end
==>
begin
  for e : Entry do
    if entries[e].predicted then
      cover "discard of a line in flight" entries[e].due > 0;
      release(e);
    end;
  end;
  pending_valid := false;
  undefine pending_line;
  undefine pending_entry;
end;

-- ==========================================================================
-- Check side
-- ==========================================================================

rule "check passes unchecked descriptor"
  checked < queue_count & !check_blocked()
==>
var s : Slot;
begin
  s := checked;
  if queue[s].nofetch & slots[s].first_valid then
    checked := checked + 1;
  end;
end;

-- A read changes no state, so the rule only checks the word
ruleset h : Half do
  rule "check reads half"
    checked < queue_count & !check_blocked()
  ==>
  var s : Slot;
      e : Entry;
      l : Line;
  begin
    s := checked;
    if !queue[s].nofetch & slots[s].first_valid then
      e := ring_entry(slots[s].first_entry, check_line);
      l := line_at(queue[s].first_line, check_line);
      if entries[e].wanted & entries[e].line = l & entries[e].filled[h] then
        assert entries[e].data[h] = l "checked word is not from the wanted line";
      end;
    end;
  end;
end;

-- Leaving a line releases its entry; the last line also sends the cancel
ruleset finish : boolean do
  rule "check leaves line"
    checked < queue_count & !check_blocked()
  ==>
  var s : Slot;
      e : Entry;
      l : Line;
  begin
    s := checked;
    if !queue[s].nofetch & slots[s].first_valid
       & (finish | check_line + 1 < queue[s].line_count) then
      e := ring_entry(slots[s].first_entry, check_line);
      l := line_at(queue[s].first_line, check_line);
      if entries[e].wanted & entries[e].line = l then
        assert !entries[e].predicted "check releases an unclaimed prediction";
        cover "check ends a line with both beats due" entries[e].due = 2;
        cover "check ends a line with one beat due" entries[e].due = 1;
        release(e);
        if finish then
          cancel_valid := true;
          cancel_slot := s;
          cancel_from := check_line + 1;
          check_line := 0;
          checked := checked + 1;
        else
          check_line := check_line + 1;
        end;
      end;
    end;
  end;
end;

-- Slots are renumbered from the oldest, which stands for the ring pointers
rule "completion frees oldest slot"
  checked > 0 & fetched > 0
  & !(cancel_valid & cancel_slot = 0)
  & !(releasing & release_slot = 0)
==>
begin
  for s : Slot do
    if s + 1 < SLOT_COUNT then
      queue[s] := queue[s + 1];
      slots[s] := slots[s + 1];
    end;
  end;
  clear_slot(SLOT_COUNT - 1);
  if cancel_valid then
    cancel_slot := cancel_slot - 1;
  end;
  if releasing then
    release_slot := release_slot - 1;
  end;
  queue_count := queue_count - 1;
  fetched := fetched - 1;
  checked := checked - 1;
end;

-- ==========================================================================
-- Top and fabric
-- ==========================================================================

ruleset e : Entry do
  rule "arbiter forwards request"
    arbiter[e].valid & !quiet
  ==>
  begin
    assert !fabric[e][CURRENT].valid "request ID reused while its response is outstanding";
    fabric[e][CURRENT].valid := true;
    fabric[e][CURRENT].line := arbiter[e].line;
    fabric[e][CURRENT].half := 0;
    undefine arbiter[e];
    arbiter[e].valid := false;
    credits := credits + 1;
  end;
end;

-- Beats of different IDs interleave freely; the two beats of one copy stay in order
ruleset e : Entry; p : Epoch do
  rule "fabric returns beat"
    fabric[e][p].valid
  ==>
  var beat : Response;
      h : Half;
  begin
    beat := fabric[e][p];
    if beat.half = 0 then
      fabric[e][p].half := 1;
    else
      undefine fabric[e][p];
      fabric[e][p].valid := false;
    end;

    cover "stale beat dropped in the quiet window" quiet;
    cover "beats of two IDs interleave"
      beat.half = 0 & exists other : Entry do other != e & fabric[other][CURRENT].valid
                                            & fabric[other][CURRENT].half = 1 end;
    if !quiet then
      assert entries[e].due > 0 "response beat for an entry with no beat due";
      assert entries[e].line = beat.line "response beat lands in an entry of a later fetch";
      if entries[e].due = 2 then
        h := 0;
      else
        h := 1;
      end;
      assert beat.half = h "response beats out of order";
      entries[e].due := entries[e].due - 1;
      cover "beat dropped for an unwanted entry" !entries[e].wanted;
      if entries[e].wanted then
        entries[e].data[h] := beat.line;
        entries[e].filled[h] := true;
      end;
      tidy_entry(e);
    end;
  end;
end;

-- The window is modelled as lasting until the fabric has drained
rule "quiet window ends"
  quiet & forall e : Entry do forall p : Epoch do !fabric[e][p].valid end end
==>
begin
  quiet := false;
end;

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  for e : Entry do
    assert !fabric[e][STALE].valid "second stale copy of one ID";
    fabric[e][STALE] := fabric[e][CURRENT];
    undefine fabric[e][CURRENT];
    fabric[e][CURRENT].valid := false;
  end;
  clear_partition();
  quiet := QUIET_WINDOW;
  resets := resets + 1;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a predicted entry is wanted"
  forall e : Entry do entries[e].predicted -> entries[e].wanted end;

invariant "pending prediction owns its entry"
  pending_valid ->
    (entries[pending_entry].predicted & entries[pending_entry].line = pending_line);

invariant "filled half of a wanted entry holds its line"
  forall e : Entry do forall h : Half do
    (entries[e].wanted & entries[e].filled[h]) -> entries[e].data[h] = entries[e].line
  end end;

liveness "every descriptor completes and every entry drains"
  queue_count = 0 & !cancel_valid & !releasing
  & forall e : Entry do
      !arbiter[e].valid & !fabric[e][CURRENT].valid & !fabric[e][STALE].valid
      & (entries[e].wanted -> entries[e].predicted)
    end;
