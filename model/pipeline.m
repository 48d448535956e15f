-- SIZES
const
  SET_COUNT : 2;
  WAY_COUNT : 2;
  ENTRY_COUNT : 4;
  WRITEBACK_ENTRIES : 1;       -- entries only writebacks may take, eight in the slice
  LINE_COUNT : 4;              -- lines 0 to 2 map to set 0, line 3 to set 1
  UPDATE_DEPTH : 2;            -- update buffer, four in the slice
  LINK_DEPTH : 2;              -- link queue, four in the slice
  COMMAND_DEPTH : 4;           -- memory command queue
  BURST_LENGTH : 5;            -- requests from reset until the slice is idle again

-- Only line 0 carries a directory state. Lines 1 and 2 behave exactly like it, so a
-- stale word that any of them can get, line 0 can get too.
  TRACKED_LINE : 0;

-- DESIGN CHOICES UNDER TEST
-- Each is true in the design. Setting one false brings back a fault that the model finds.
  SAME_SET_HOLD : true;
  RESERVE_AT_COMPARE : true;   -- way reservations registered with the compare result (E2), not at E3
  JOIN_AT_RETIRE_AS_HEAD : true;
  DROP_LINK_AT_HANDOVER : true;

type
  SetIndex : 0..SET_COUNT-1;
  Way : 0..WAY_COUNT-1;
  EntryIndex : 0..ENTRY_COUNT-1;
  EntryCount : 0..ENTRY_COUNT;
  Line : 0..LINE_COUNT-1;
  UpdateIndex : 0..UPDATE_DEPTH-1;
  UpdateCount : 0..UPDATE_DEPTH;
  LinkIndex : 0..LINK_DEPTH-1;
  LinkCount : 0..LINK_DEPTH;
  CommandIndex : 0..COMMAND_DEPTH-1;
  CommandCount : 0..COMMAND_DEPTH;

  -- DIRECTORY WORD
  -- The protocol is abstract: every pass moves the tracked line on to the next state
  -- (I, S, M, I), so that a pass given a stale word is always seen.
  DirState : enum { DIR_I, DIR_S, DIR_M };

  Word : record
    free : boolean;                    -- state F, written by the sweep after reset
    line : Line;
    state : DirState;                  -- tracked line only
  end;

  Request : record
    valid : boolean;
    line : Line;
    writeback : boolean;
    answers : boolean;                 -- the pass sends forwards and waits for their answers
  end;

  -- PENDING TABLE
  -- WAIT_HEAD is a joined entry behind its line's head. READY_INFO has its directory
  -- word (from DRAM or from the head before it) and READY_COMPLETE its answers.
  Phase : enum { LOOKUP, COMPARE, WAIT_DRAM, READY_INFO, WAIT_ANSWER, READY_COMPLETE, WAIT_HEAD };

  Entry : record
    valid : boolean;
    line : Line;
    answers : boolean;
    head : boolean;
    tail : boolean;
    phase : Phase;
    state : DirState;                  -- word for the INFO pass, then the entry after the update
    holds_way : boolean;
    way : Way;
    victim : boolean;                  -- the way still holds the victim's word
    position : EntryCount;             -- older entries of the same line, checks only
  end;

  Link : record
    tail : EntryIndex;
    joined : EntryIndex;
  end;

  LookupStage : record
    valid : boolean;
    entry : EntryIndex;
    words : array [Way] of Word;       -- way macro outputs
  end;

  CompareStage : record
    valid : boolean;
    entry : EntryIndex;
    hit : boolean;
    way : Way;                         -- hit way or victim way
    word : Word;                       -- hit word or victim word
  end;

  UpdateSlot : record
    set : SetIndex;
    way : Way;
    word : Word;
  end;

  CommandKind : enum { WRITE_DIR, READ_DIR };

  Command : record
    kind : CommandKind;
    line : Line;
    state : DirState;                  -- WRITE_DIR
    entry : EntryIndex;                -- READ_DIR
  end;

  EdgeEvent : enum { NO_EVENT, JOIN_AT_RETIREMENT, HAND_OVER, SAME_SET_HELD };

var
  ways : array [SetIndex] of array [Way] of Word;
  updates : array [UpdateIndex] of UpdateSlot;
  update_count : UpdateCount;
  table : array [EntryIndex] of Entry;
  links : array [EntryIndex] of EntryIndex;     -- link field of the payload macro
  link_queue : array [LinkIndex] of Link;
  link_count : LinkCount;
  lookup : LookupStage;
  compare : CompareStage;
  commands : array [CommandIndex] of Command;
  command_count : CommandCount;
  dram : DirState;                              -- DRAM word of the tracked line
  request_head : Request;
  writeback_head : Request;
  truth : DirState;                             -- last state a pass wrote for the tracked line, checks only
  edge_event : EdgeEvent;                       -- what the last edge did, checks only
  burst_left : 0..BURST_LENGTH;

-- ADDRESS MAP AND PROTOCOL

function set_of(line : Line) : SetIndex;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  endif;
  return 0;
end;

function next_state(state : DirState) : DirState;
begin
  switch state
  case DIR_I:
    return DIR_S;
  case DIR_S:
    return DIR_M;
  else
    return DIR_I;
  endswitch;
end;

function ready(entry : EntryIndex) : boolean;
begin
  return table[entry].valid & (table[entry].phase = READY_INFO | table[entry].phase = READY_COMPLETE);
end;

-- WAY HELPERS

function way_reserved(set : SetIndex; way : Way; except : EntryIndex) : boolean;
begin
  for entry : EntryIndex do
    if entry != except & table[entry].valid & table[entry].holds_way &
       set_of(table[entry].line) = set & table[entry].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

function heads_holding_ways(set : SetIndex) : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for entry : EntryIndex do
    if table[entry].valid & table[entry].holds_way & set_of(table[entry].line) = set then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function valid_count() : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for entry : EntryIndex do
    if table[entry].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A buffered update replaces the macro word of its way.
function buffered(set : SetIndex; way : Way) : boolean;
begin
  for slot : UpdateIndex do
    if slot < update_count & updates[slot].set = set & updates[slot].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

function buffered_word(set : SetIndex; way : Way) : Word;
begin
  for slot : UpdateIndex do
    if slot < update_count & updates[slot].set = set & updates[slot].way = way then
      return updates[slot].word;
    endif;
  endfor;
  error "no buffered word";
end;

function current_word(set : SetIndex; way : Way) : Word;
begin
  if buffered(set, way) then
    return buffered_word(set, way);
  endif;
  return ways[set][way];
end;

-- COMPARE HELPERS, FOR THE ENTRY IN THE LOOKUP STAGE

function lookup_set() : SetIndex;
begin
  return set_of(table[lookup.entry].line);
end;

function compare_word(way : Way) : Word;
begin
  if buffered(lookup_set(), way) then
    return buffered_word(lookup_set(), way);
  endif;
  return lookup.words[way];
end;

-- Hits on ways reserved by other entries are masked.
function compare_hit(way : Way) : boolean;
var
  word : Word;
begin
  word := compare_word(way);
  return !word.free & word.line = table[lookup.entry].line &
         !way_reserved(lookup_set(), way, lookup.entry);
end;

function compare_hits() : boolean;
begin
  return exists way : Way do compare_hit(way) endexists;
end;

function victim_allowed(way : Way) : boolean;
begin
  return !way_reserved(lookup_set(), way, lookup.entry);
end;

-- LINK HELPERS

-- Successor of a retiring head: the link queue is searched, then the macro's link field.
function successor(entry : EntryIndex) : EntryIndex;
var
  found : boolean;
  result : EntryIndex;
begin
  found := false;
  for slot : LinkIndex do
    if slot < link_count & link_queue[slot].tail = entry then
      assert !found "link queue holds two links from one entry";
      found := true;
      result := link_queue[slot].joined;
    endif;
  endfor;
  if found then
    return result;
  endif;
  return links[entry];
end;

procedure remove_link(entry : EntryIndex);
var
  kept : LinkCount;
begin
  kept := 0;
  for slot : LinkIndex do
    if slot < link_count & link_queue[slot].tail != entry then
      link_queue[kept] := link_queue[slot];
      kept := kept + 1;
    endif;
  endfor;
  for slot : LinkIndex do
    if slot >= kept then
      undefine link_queue[slot];
    endif;
  endfor;
  link_count := kept;
end;

-- UPDATE BUFFER AND MEMORY COMMANDS

-- A second update of a buffered way replaces the buffered word, so a lookup always
-- takes the newest word.
procedure write_update(set : SetIndex; way : Way; word : Word);
var
  placed : boolean;
begin
  placed := false;
  for slot : UpdateIndex do
    if slot < update_count & updates[slot].set = set & updates[slot].way = way then
      updates[slot].word := word;
      placed := true;
    endif;
  endfor;
  if !placed then
    assert update_count < UPDATE_DEPTH "update buffer overflow";
    updates[update_count].set := set;
    updates[update_count].way := way;
    updates[update_count].word := word;
    update_count := update_count + 1;
  endif;
end;

procedure drain_update();
begin
  ways[updates[0].set][updates[0].way] := updates[0].word;
  for slot : UpdateIndex do
    if slot + 1 < update_count then
      updates[slot] := updates[slot + 1];
    endif;
  endfor;
  update_count := update_count - 1;
  undefine updates[update_count];
end;

procedure push_write(word : Word);
begin
  assert command_count < COMMAND_DEPTH "command queue overflow";
  undefine commands[command_count];
  commands[command_count].kind := WRITE_DIR;
  commands[command_count].line := word.line;
  if word.line = TRACKED_LINE then
    commands[command_count].state := word.state;
  endif;
  command_count := command_count + 1;
end;

procedure push_read(line : Line; entry : EntryIndex);
begin
  assert command_count < COMMAND_DEPTH "command queue overflow";
  undefine commands[command_count];
  commands[command_count].kind := READ_DIR;
  commands[command_count].line := line;
  commands[command_count].entry := entry;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for slot : CommandIndex do
    if slot + 1 < command_count then
      commands[slot] := commands[slot + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

-- The pass that reads an entry must see the last state any pass wrote for the line,
-- and only the oldest request of the line may be served.
procedure check_served(entry : EntryIndex);
begin
  if table[entry].line = TRACKED_LINE then
    assert table[entry].state = truth "protocol pass sees a stale directory entry";
  endif;
  assert table[entry].head & table[entry].position = 0 "request served ahead of an older one";
end;

-- START

procedure sweep();
begin
  for set : SetIndex do
    for way : Way do
      undefine ways[set][way];
      ways[set][way].free := true;
    endfor;
  endfor;
  undefine updates;
  update_count := 0;
  for entry : EntryIndex do
    undefine table[entry];
    table[entry].valid := false;
  endfor;
  undefine links;
  undefine link_queue;
  link_count := 0;
  undefine lookup;
  lookup.valid := false;
  undefine compare;
  compare.valid := false;
  undefine commands;
  command_count := 0;
  dram := DIR_I;
  truth := DIR_I;
  undefine request_head;
  request_head.valid := false;
  undefine writeback_head;
  writeback_head.valid := false;
  edge_event := NO_EVENT;
  burst_left := BURST_LENGTH;
end;

function idle() : boolean;
begin
  return !request_head.valid & !writeback_head.valid & !lookup.valid & !compare.valid &
         update_count = 0 & link_count = 0 & command_count = 0 &
         forall entry : EntryIndex do !table[entry].valid endforall;
end;

startstate "sweep done"
begin
  sweep();
end;

-- Once every request of the burst has retired, the run starts again from reset. A run
-- that cannot get there stops with no rule left to change the state, which the deadlock
-- check reports.
rule "burst done"
  burst_left = 0 & idle()
==>
begin
  sweep();
end;

-- MESH AND MEMORY, BETWEEN CLOCK EDGES

-- Only the tracked line takes writebacks and requests that wait for answers, to keep
-- the number of request mixes down.
ruleset line : Line; answers : boolean do
  rule "request reaches the ingress head"
    !request_head.valid & burst_left > 0 & (!answers | line = TRACKED_LINE)
  ==>
  begin
    burst_left := burst_left - 1;
    request_head.valid := true;
    request_head.line := line;
    request_head.writeback := false;
    request_head.answers := answers;
  end;
end;

rule "writeback with its data reaches the writeback queue head"
  !writeback_head.valid & burst_left > 0
==>
begin
  burst_left := burst_left - 1;
  writeback_head.valid := true;
  writeback_head.line := TRACKED_LINE;
  writeback_head.writeback := true;
  writeback_head.answers := false;
end;

rule "memory takes a directory command"
  command_count > 0
==>
begin
  alias command : commands[0] do
    if command.kind = WRITE_DIR then
      if command.line = TRACKED_LINE then
        dram := command.state;
      endif;
    else
      assert table[command.entry].valid & table[command.entry].phase = WAIT_DRAM &
             table[command.entry].line = command.line "directory word for an entry that does not wait for it";
      if command.line = TRACKED_LINE then
        table[command.entry].state := dram;
      endif;
      table[command.entry].phase := READY_INFO;
    endif;
  endalias;
  pop_command();
end;

ruleset entry : EntryIndex do
  rule "answers for an entry arrive"
    table[entry].valid & table[entry].phase = WAIT_ANSWER
  ==>
  begin
    table[entry].phase := READY_COMPLETE;
  end;
end;

-- CLOCK EDGE
-- Every register is computed from the state before the edge, so the rule decides the
-- pass, the compare and the accept first, and only then writes them.

ruleset victim_way : Way do
  rule "clock edge"
    -- the victim choice only matters for a miss at the compare
    (victim_way = 0 & (!lookup.valid | compare_hits() |
                       !(exists way : Way do victim_allowed(way) endexists))) |
    (lookup.valid & !compare_hits() & victim_allowed(victim_way))
  ==>
  var
    scheduled : EntryIndex;
    pass_valid : boolean;
    pass_entry : EntryIndex;
    fresh_miss : boolean;
    retiring : boolean;
    retiring_tail : boolean;
    retired_line : Line;
    word : Word;
    compare_next : CompareStage;
    lookup_next : LookupStage;
    candidate : Request;
    candidate_set : SetIndex;
    port_to_lookup : boolean;
    matched : boolean;
    tail : EntryIndex;
    join : boolean;
    new_head : boolean;
    held : boolean;
    room : boolean;
    free_found : boolean;
    allocated : EntryIndex;
    older : EntryCount;
    following : EntryIndex;
  begin
    edge_event := NO_EVENT;

    -- DECIDE THE PROTOCOL PASS (E3)
    -- A lookup result takes the pass, else the ready entry of lowest index.
    scheduled := 0;
    for entry : EntryIndex do
      if ready(entry) & !ready(scheduled) then
        scheduled := entry;
      endif;
    endfor;
    pass_valid := false;
    fresh_miss := false;
    retiring := false;
    if compare.valid then
      pass_valid := true;
      pass_entry := compare.entry;
      fresh_miss := !compare.hit;
    elsif ready(scheduled) then
      pass_valid := true;
      pass_entry := scheduled;
    endif;
    if pass_valid & !fresh_miss then
      retiring := table[pass_entry].phase = READY_COMPLETE | !table[pass_entry].answers;
      retiring_tail := table[pass_entry].tail;
    endif;

    -- DECIDE THE COMPARE (E2)
    undefine compare_next;
    compare_next.valid := false;
    if lookup.valid then
      compare_next.valid := true;
      compare_next.entry := lookup.entry;
      compare_next.hit := compare_hits();
      if compare_next.hit then
        for way : Way do
          if compare_hit(way) then
            assert isundefined(compare_next.way) "two ways hold one line";
            compare_next.way := way;
            compare_next.word := compare_word(way);
          endif;
        endfor;
      else
        if !victim_allowed(victim_way) then
          error "no way left to replace";
        endif;
        compare_next.way := victim_way;
        compare_next.word := compare_word(victim_way);
      endif;
    endif;

    -- DECIDE THE ACCEPT (E1)
    -- Writeback heads go first. The single way port goes to the candidate's lookup
    -- unless the update buffer is full.
    undefine candidate;
    candidate.valid := false;
    if writeback_head.valid then
      candidate := writeback_head;
    elsif request_head.valid then
      candidate := request_head;
    endif;
    port_to_lookup := candidate.valid & update_count < UPDATE_DEPTH;

    join := false;
    new_head := false;
    if candidate.valid then
      candidate_set := set_of(candidate.line);

      matched := false;
      older := 0;
      for entry : EntryIndex do
        if table[entry].valid & table[entry].line = candidate.line then
          older := older + 1;
          if table[entry].tail then
            matched := true;
            tail := entry;
          endif;
        endif;
      endfor;

      free_found := false;
      for entry : EntryIndex do
        if !free_found & !table[entry].valid then
          free_found := true;
          allocated := entry;
        endif;
      endfor;
      if !candidate.writeback & valid_count() >= ENTRY_COUNT - WRITEBACK_ENTRIES then
        free_found := false;
      endif;

      if matched & !(JOIN_AT_RETIRE_AS_HEAD & retiring & pass_entry = tail) then
        join := free_found & link_count < LINK_DEPTH;
      else
        if matched then
          edge_event := JOIN_AT_RETIREMENT;
        endif;
        -- room downstream for the victim write and directory read of every new head in flight
        room := command_count + 2 * ((lookup.valid ? 1 : 0) + (compare.valid ? 1 : 0) + 1) <= COMMAND_DEPTH;
        held := SAME_SET_HOLD & lookup.valid & lookup_set() = candidate_set;
        new_head := free_found & port_to_lookup & room & !held &
                    heads_holding_ways(candidate_set) < WAY_COUNT;
        if held & !matched then
          edge_event := SAME_SET_HELD;
        endif;
      endif;
    endif;

    -- UPDATE DRAIN
    -- The way port drains the oldest update when no lookup takes it. A full buffer
    -- drains at the edge where a pass adds to it.
    if !port_to_lookup & update_count > 0 then
      drain_update();
    endif;

    -- REGISTER THE PASS
    if pass_valid then
      alias passed : table[pass_entry] do
        if fresh_miss then
          -- victim word to DRAM ahead of the read of the line
          if !RESERVE_AT_COMPARE then
            passed.holds_way := true;
            passed.way := compare.way;
            passed.victim := true;
          endif;
          if !compare.word.free then
            push_write(compare.word);
          endif;
          push_read(passed.line, pass_entry);
          passed.phase := WAIT_DRAM;

        elsif passed.phase != READY_COMPLETE then
          -- lookup hit, DRAM word or hand-over: the request's one update
          if passed.phase = COMPARE then
            if !RESERVE_AT_COMPARE then
              passed.holds_way := true;
              passed.way := compare.way;
            endif;
            if passed.line = TRACKED_LINE then
              passed.state := compare.word.state;
            endif;
          endif;
          check_served(pass_entry);
          undefine word;
          word.free := false;
          word.line := passed.line;
          if passed.line = TRACKED_LINE then
            word.state := next_state(passed.state);
            truth := word.state;
            passed.state := word.state;
          endif;
          write_update(set_of(passed.line), passed.way, word);
          passed.victim := false;
          if !retiring then
            passed.phase := WAIT_ANSWER;
          endif;
        endif;
      endalias;
    endif;

    -- REGISTER THE COMPARE
    if compare_next.valid then
      table[compare_next.entry].phase := COMPARE;
      if RESERVE_AT_COMPARE then
        table[compare_next.entry].holds_way := true;
        table[compare_next.entry].way := compare_next.way;
        table[compare_next.entry].victim := !compare_next.hit;
      endif;
    endif;

    -- REGISTER THE ACCEPT
    undefine lookup_next;
    lookup_next.valid := false;
    if join | new_head then
      alias accepted : table[allocated] do
        accepted.valid := true;
        accepted.line := candidate.line;
        accepted.answers := candidate.answers;
        accepted.tail := true;
        accepted.holds_way := false;
        accepted.position := older;
        if join then
          accepted.head := false;
          accepted.phase := WAIT_HEAD;
          link_queue[link_count].tail := tail;
          link_queue[link_count].joined := allocated;
          link_count := link_count + 1;
          table[tail].tail := false;
        else
          accepted.head := true;
          accepted.phase := LOOKUP;
          lookup_next.valid := true;
          lookup_next.entry := allocated;
          lookup_next.words := ways[candidate_set];
        endif;
      endalias;
      if candidate.writeback then
        undefine writeback_head;
        writeback_head.valid := false;
      else
        undefine request_head;
        request_head.valid := false;
      endif;
    endif;

    -- REGISTER THE RETIREMENT
    -- A retiring head hands its entry and way to its successor. The tail flag is the
    -- one before the edge, so a join at this edge is not seen here.
    if retiring then
      retired_line := table[pass_entry].line;
      if !retiring_tail then
        following := successor(pass_entry);
        alias next_head : table[following] do
          assert next_head.valid & !next_head.head & next_head.phase = WAIT_HEAD &
                 next_head.line = retired_line "hand-over to an entry that does not wait for it";
          next_head.head := true;
          if retired_line = TRACKED_LINE then
            next_head.state := table[pass_entry].state;
          endif;
          next_head.holds_way := true;
          next_head.way := table[pass_entry].way;
          next_head.victim := false;
          next_head.phase := READY_INFO;
        endalias;
        if DROP_LINK_AT_HANDOVER then
          remove_link(pass_entry);
        endif;
        edge_event := HAND_OVER;
      endif;
      undefine table[pass_entry];
      table[pass_entry].valid := false;
      undefine links[pass_entry];
      for entry : EntryIndex do
        if table[entry].valid & table[entry].line = retired_line then
          table[entry].position := table[entry].position - 1;
        endif;
      endfor;
    endif;

    -- LINK WRITE
    -- The payload macro's write port writes one queued link when no request is accepted.
    if !(join | new_head) & link_count > 0 then
      links[link_queue[0].tail] := link_queue[0].joined;
      for slot : LinkIndex do
        if slot + 1 < link_count then
          link_queue[slot] := link_queue[slot + 1];
        endif;
      endfor;
      link_count := link_count - 1;
      undefine link_queue[link_count];
    endif;

    compare := compare_next;
    lookup := lookup_next;
  end;
end;

-- CHECK HELPERS

function victim_held(set : SetIndex; way : Way) : boolean;
begin
  for entry : EntryIndex do
    if table[entry].valid & table[entry].holds_way & table[entry].victim &
       set_of(table[entry].line) = set & table[entry].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

function word_of_line(set : SetIndex; way : Way; line : Line) : boolean;
var
  word : Word;
begin
  word := current_word(set, way);
  return !word.free & word.line = line;
end;

function word_current(set : SetIndex; way : Way) : boolean;
var
  word : Word;
begin
  word := current_word(set, way);
  return word.state = truth;
end;

-- A victim's word stays in its way, masked, until the new line's update replaces it.
function holds_line(set : SetIndex; way : Way; line : Line) : boolean;
begin
  return word_of_line(set, way, line) & !victim_held(set, way);
end;

function ways_holding(line : Line) : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for way : Way do
    if holds_line(set_of(line), way, line) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- DRAM word once every write already decided has been done.
function dram_current() : boolean;
var
  state : DirState;
begin
  state := dram;
  for slot : CommandIndex do
    if slot < command_count & commands[slot].kind = WRITE_DIR & commands[slot].line = TRACKED_LINE then
      state := commands[slot].state;
    endif;
  endfor;
  if compare.valid & !compare.hit & !compare.word.free & compare.word.line = TRACKED_LINE then
    state := compare.word.state;
  endif;
  return state = truth;
end;

function has_predecessor(entry : EntryIndex) : boolean;
begin
  for other : EntryIndex do
    if table[other].valid & other != entry & table[other].line = table[entry].line &
       !table[other].tail & successor(other) = entry then
      return true;
    endif;
  endfor;
  return false;
end;

-- DIRECTORY ENTRIES

invariant "at most one way holds a line"
  forall line : Line do
    ways_holding(line) <= 1
  endforall;

invariant "a cached entry is current"
  forall way : Way do
    holds_line(set_of(TRACKED_LINE), way, TRACKED_LINE) -> word_current(set_of(TRACKED_LINE), way)
  endforall;

invariant "DRAM is current when no way holds the line"
  ways_holding(TRACKED_LINE) = 0 -> dram_current();

invariant "no way is held twice"
  forall first : EntryIndex do
    forall second : EntryIndex do
      first = second | !table[first].valid | !table[second].valid |
      !table[first].holds_way | !table[second].holds_way |
      set_of(table[first].line) != set_of(table[second].line) | table[first].way != table[second].way
    endforall
  endforall;

-- ORDER

invariant "the head of a line is its oldest entry"
  forall entry : EntryIndex do
    table[entry].valid -> (table[entry].head = (table[entry].position = 0))
  endforall;

invariant "entries of a line keep distinct places"
  forall first : EntryIndex do
    forall second : EntryIndex do
      first = second | !table[first].valid | !table[second].valid |
      table[first].line != table[second].line | table[first].position != table[second].position
    endforall
  endforall;

invariant "a line has one tail"
  forall first : EntryIndex do
    forall second : EntryIndex do
      first = second | !table[first].valid | !table[second].valid |
      table[first].line != table[second].line | !(table[first].tail & table[second].tail)
    endforall
  endforall;

-- PROGRESS

invariant "a waiting entry has a predecessor"
  forall entry : EntryIndex do
    (table[entry].valid & !table[entry].head) -> has_predecessor(entry)
  endforall;

-- CASES THAT MUST BE REACHED

cover "a miss evicts a line"
  compare.valid & !compare.hit & !compare.word.free;

cover "a request for a line being evicted misses"
  compare.valid & !compare.hit &
  exists way : Way do
    victim_held(set_of(table[compare.entry].line), way) &
    word_of_line(set_of(table[compare.entry].line), way, table[compare.entry].line)
  endexists;

cover "a directory read queued behind the victim write of its line"
  exists first : CommandIndex do
    exists second : CommandIndex do
      first < second & second < command_count &
      commands[first].kind = WRITE_DIR & commands[first].line = TRACKED_LINE &
      commands[second].kind = READ_DIR & commands[second].line = TRACKED_LINE
    endexists
  endexists;

cover "a lookup takes a buffered word"
  lookup.valid &
  exists way : Way do
    buffered(lookup_set(), way)
  endexists;

cover "a join meets its head's retirement"
  edge_event = JOIN_AT_RETIREMENT;

cover "a head hands over to its successor"
  edge_event = HAND_OVER;

cover "a new head held by the same-set hold"
  edge_event = SAME_SET_HELD;

cover "every way of a set is held"
  heads_holding_ways(0) = WAY_COUNT;

cover "update buffer full"
  update_count = UPDATE_DEPTH;

cover "link queue full"
  link_count = LINK_DEPTH;

cover "table full"
  valid_count() = ENTRY_COUNT;
