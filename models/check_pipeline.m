-- ==========================================================================
-- check_pipeline.m
-- Check pipeline against entry state, cycle by cycle
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  ENTRY_COUNT : 2;
  LINE_COUNT  : 2;
  WORD_COUNT  : 4;
  QUEUE_DEPTH : 3;

  -- Set false to keep a word register across the release of its entry.
  CLEAR_ON_RELEASE : true;

type
  Entry : 0..ENTRY_COUNT-1;
  Line  : 0..LINE_COUNT-1;
  Word  : 0..WORD_COUNT-1;
  Half  : 0..1;
  Due   : 0..2;
  Depth : 0..QUEUE_DEPTH;

  -- Bank output in this cycle, from the operation of the previous one
  BankState : enum { IDLE, READ, FILL };

  EntryState : record
    wanted : boolean;
    due    : Due;
    filled : array [Half] of boolean;
    line   : Line;
  end;

  Beat : record
    entry : Entry;
    line  : Line;
    word  : Word;
    last  : boolean;
  end;

  WordRegister : record
    valid : boolean;
    entry : Entry;
    word  : Word;
    data  : Line;
  end;

  BankOutput : record
    state : BankState;
    entry : Entry;
    word  : Word;
    data  : Line;
  end;

  -- Per-cycle inputs
  FillChoice  : 0..ENTRY_COUNT;
  AllocChoice : 0..LINE_COUNT;
  BeatChoice  : enum { NO_BEAT, SAME_LINE, NEXT_LINE };

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- tag_line_store: entry table and bank contents, which outlive a release
  entries     : array [Entry] of EntryState;
  content     : array [Entry] of array [Half] of Line;
  bank        : BankOutput;
  fill_before : boolean;

  -- granule_check
  words       : array [0..1] of WordRegister;
  queue       : array [0..QUEUE_DEPTH-1] of Beat;
  queue_count : Depth;

  -- stride_predictor: lines allocated ahead of the input side
  alloc_entry : Entry;
  ahead       : array [0..ENTRY_COUNT-1] of Line;
  ahead_count : 0..ENTRY_COUNT;

  -- stream_input: the line its beats are in
  input_open  : boolean;
  input_entry : Entry;
  input_line  : Line;
  input_word  : Word;

-- ==========================================================================
-- Functions and procedures
-- ==========================================================================

function half_of(w : Word) : Half;
begin
  return w / (WORD_COUNT / 2);
end;

function lookup_hit(b : Beat) : boolean;
begin
  return entries[b.entry].wanted & entries[b.entry].line = b.line
         & entries[b.entry].filled[half_of(b.word)];
end;

function bank_holds(b : Beat) : boolean;
begin
  return bank.state = READ & bank.entry = b.entry & bank.word = b.word;
end;

function register_holds(b : Beat) : boolean;
begin
  return exists r : 0..1 do
    words[r].valid & words[r].entry = b.entry & words[r].word = b.word
  end;
end;

function register_data(b : Beat) : Line;
begin
  for r : 0..1 do
    if words[r].valid & words[r].entry = b.entry & words[r].word = b.word then
      return words[r].data;
    end;
  end;
  error "no register holds the word";
end;

procedure clear_register(r : 0..1);
begin
  undefine words[r];
  words[r].valid := false;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure push_queue(b : Beat);
begin
  queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

-- ==========================================================================
-- Reset state
-- ==========================================================================

startstate "reset"
begin
  for e : Entry do
    undefine entries[e];
    entries[e].wanted := false;
    entries[e].due := 0;
    for h : Half do
      entries[e].filled[h] := false;
    end;
  end;
  undefine content;
  undefine bank;
  bank.state := IDLE;
  fill_before := false;
  for r : 0..1 do
    clear_register(r);
  end;
  undefine queue;
  queue_count := 0;
  alloc_entry := 0;
  undefine ahead;
  ahead_count := 0;
  input_open := false;
  input_entry := ENTRY_COUNT - 1;
  undefine input_line;
  undefine input_word;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

ruleset fill : FillChoice; alloc : AllocChoice; arrival : BeatChoice;
        next_word : Word; last : boolean do
  rule "clock"
    (fill = ENTRY_COUNT | (!fill_before & entries[fill].due > 0))
    & (alloc = LINE_COUNT | (ahead_count < ENTRY_COUNT
                             & !entries[alloc_entry].wanted & entries[alloc_entry].due = 0))
    & (arrival != SAME_LINE
       | (input_open & next_word >= input_word & next_word <= input_word + 1))
    & (arrival != NEXT_LINE | (!input_open & ahead_count > 0))
    & (arrival != NO_BEAT | (next_word = 0 & !last))
  ==>
  var head     : Beat;
      target   : Beat;
      consumed : boolean;
      reading  : boolean;
      free     : 0..1;
      incoming : Beat;
      h        : Half;
  begin
    -- Compare: from the bank output after a read, else from a word register
    consumed := false;
    if queue_count > 0 then
      head := queue[0];
      if bank_holds(head) then
        assert !isundefined(bank.data) "compare uses an unknown bank word";
        assert bank.data = head.line "compare uses a stale bank word";
        cover "compare from the bank output" true;
        consumed := true;
      elsif register_holds(head) then
        assert register_data(head) = head.line "compare uses a stale register word";
        cover "compare from a word register" true;
        consumed := true;
      end;
    end;

    -- Capture the bank output into the register not needed next
    if bank.state = READ then
      free := 0;
      if words[0].valid then
        if queue_count > 1 & words[0].entry = queue[1].entry & words[0].word = queue[1].word then
          free := 1;
        elsif !consumed & queue_count > 0
              & words[0].entry = queue[0].entry & words[0].word = queue[0].word then
          free := 1;
        elsif !words[1].valid then
          free := 1;
        end;
      end;
      words[free].valid := true;
      words[free].entry := bank.entry;
      words[free].word := bank.word;
      words[free].data := bank.data;
    end;

    -- Release after the last beat checked in a line
    if consumed then
      if head.last then
        assert entries[head.entry].wanted "check releases an entry that is not wanted";
        cover "release with a beat still due" entries[head.entry].due > 0;
        entries[head.entry].wanted := false;
        if CLEAR_ON_RELEASE then
          for r : 0..1 do
            if words[r].valid & words[r].entry = head.entry then
              clear_register(r);
            end;
          end;
        end;
      end;
      pop_queue();
    end;

    -- Read: the head if it stalled, else one beat ahead, from a filled half only
    reading := false;
    if queue_count > 0 then
      target := queue[0];
      if register_holds(target) then
        if queue_count > 1 then
          target := queue[1];
        else
          undefine target;
        end;
      end;
      if !isundefined(target.entry) then
        reading := !register_holds(target) & lookup_hit(target);
      end;
    end;

    cover "read one beat ahead" reading & queue_count > 1 & target.entry = queue[1].entry
                                & target.word = queue[1].word & register_holds(queue[0]);
    cover "read lost to a fill" reading & fill < ENTRY_COUNT;

    -- Bank port: a fill always wins
    if fill < ENTRY_COUNT then
      bank.state := FILL;
      undefine bank.entry;
      undefine bank.word;
      undefine bank.data;
    elsif reading then
      bank.state := READ;
      bank.entry := target.entry;
      bank.word := target.word;
      bank.data := content[target.entry][half_of(target.word)];
    else
      undefine bank;
      bank.state := IDLE;
    end;

    -- Fill: the half follows from the beats still due
    fill_before := fill < ENTRY_COUNT;
    if fill < ENTRY_COUNT then
      if entries[fill].due = 2 then
        h := 0;
      else
        h := 1;
      end;
      entries[fill].due := entries[fill].due - 1;
      if entries[fill].wanted then
        content[fill][h] := entries[fill].line;
        entries[fill].filled[h] := true;
      end;
      if !entries[fill].wanted & entries[fill].due = 0 then
        undefine entries[fill].line;
      end;
    end;

    -- Allocation in ring order
    if alloc < LINE_COUNT then
      entries[alloc_entry].wanted := true;
      entries[alloc_entry].due := 2;
      entries[alloc_entry].line := alloc;
      for k : Half do
        entries[alloc_entry].filled[k] := false;
      end;
      ahead[ahead_count] := alloc;
      ahead_count := ahead_count + 1;
      alloc_entry := (alloc_entry + 1) % ENTRY_COUNT;
    end;

    -- Input beat
    if arrival != NO_BEAT & queue_count < QUEUE_DEPTH then
      if arrival = NEXT_LINE then
        input_entry := (input_entry + 1) % ENTRY_COUNT;
        input_line := ahead[0];
        for i : 0..ENTRY_COUNT-2 do
          if i + 1 < ahead_count then
            ahead[i] := ahead[i + 1];
          end;
        end;
        ahead_count := ahead_count - 1;
        undefine ahead[ahead_count];
      end;
      incoming.entry := input_entry;
      incoming.line := input_line;
      incoming.word := next_word;
      incoming.last := last;
      push_queue(incoming);
      input_open := !last;
      if last then
        undefine input_line;
        undefine input_word;
      else
        input_word := next_word;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a filled half of a wanted entry holds its line"
  forall e : Entry do forall k : Half do
    (entries[e].wanted & entries[e].filled[k]) -> content[e][k] = entries[e].line
  end end;

invariant "the input side never waits on a line that is not allocated"
  input_open -> entries[input_entry].wanted;

liveness "every queued beat is checked"
  queue_count = 0;
