-- SIZES
const
  AGENT_COUNT : 3;
  REVISION_COUNT : 2;      -- one bit, so the revision wraps after two grants
  VALUE_COUNT : 2;         -- enough, because every copy is compared with the last store in every state
  FORWARD_DEPTH : 2;

-- SLICE RESOURCES
  REQUEST_CREDITS : 1;     -- eight in the slice, also the depth of the writeback queue
  TABLE_ENTRIES : 3;       -- 32 in the slice
  WRITEBACK_ENTRIES : 1;   -- entries that only writebacks may take, eight in the slice

-- MEMORY
  READ_SLOTS : 1;          -- scoreboard slots that hold reads of the line, 32 in the slice

-- WRONG RULES
-- Each is false in the design. Setting one true brings back a fault that the model finds.
-- SPEC_READ_PASSES_WRITES lets the arbiter send a speculative read ahead of a queued line
-- write. CLEAN_USES_SQUASHED_FILL moves a slot to use on FWD_CLEAN after its first beat was
-- squashed. CLEAN_IGNORES_SLOT_STATE moves a slot whose first beat was not squashed to use on
-- FWD_CLEAN whatever state it is in, as the state table did before review finding S2.
  SPEC_READ_PASSES_WRITES : false;
  CLEAN_USES_SQUASHED_FILL : false;
  CLEAN_IGNORES_SLOT_STATE : false;

type
  Agent : scalarset(AGENT_COUNT);
  Revision : 0..REVISION_COUNT-1;
  Value : 0..VALUE_COUNT-1;
  QueueIndex : 0..AGENT_COUNT-1;
  QueueCount : 0..AGENT_COUNT;
  ForwardIndex : 0..FORWARD_DEPTH-1;
  ForwardCount : 0..FORWARD_DEPTH;
  AckCount : 0..AGENT_COUNT;
  FifoIndex : 0..REQUEST_CREDITS-1;
  FifoCount : 0..REQUEST_CREDITS;
  Count : 0..7;
  ReadIndex : scalarset(READ_SLOTS);

  -- DIRECTORY ENTRY
  -- The sharers are kept as a set, which the pointer and coarse formats of the slice encode.
  DirState : enum { DIR_I, DIR_S, DIR_M };

  Entry : record
    state : DirState;
    sharers : array [Agent] of boolean;   -- S
    owner : Agent;                        -- M
    revision : Revision;
  end;

  -- REQUESTS
  -- A request holds a request credit from its sending until it enters the table. Requests
  -- other than writebacks all wait for the same entries, so the order of the request queue
  -- does not matter and is left out. A writeback header joins the writeback queue as it is
  -- sent (IN_QUEUE) and keeps that order.
  RequestKind : enum { RD_SHARED, RD_OWN, UPGRADE, WRITEBACK, CLEAN_EVICT };
  RequestStage : enum { REQ_NONE, REQ_IN_FLIGHT, REQ_IN_QUEUE, REQ_QUEUED };

  -- WB_DATA is held by the agent until WB_GO arrives.
  DataStage : enum { DATA_HELD, DATA_IN };

  -- The value of a WRITEBACK is its WB_DATA, taken at the writeback.
  Request : record
    stage : RequestStage;
    kind : RequestKind;
    revision : Revision;                  -- WRITEBACK, CLEAN_EVICT
    value : Value;                        -- WRITEBACK
    data : DataStage;                     -- WRITEBACK
  end;

  -- WRITEBACK QUEUE
  Fifo : record
    count : FifoCount;
    slots : array [FifoIndex] of Agent;
  end;

  -- FORWARD CHANNEL, ORDERED PER AGENT
  ForwardKind : enum { INV, FWD_SHARED, FWD_OWN };

  Forward : record
    kind : ForwardKind;
    requester : Agent;                    -- FWD_SHARED, FWD_OWN
    revision : Revision;                  -- FWD_OWN
  end;

  ForwardQueue : record
    count : ForwardCount;
    slots : array [ForwardIndex] of Forward;
  end;

  -- REPLIES TO AN AGENT, UNORDERED
  -- PEER_SHARED and PEER_OWN are the line sent by an owner that answers a forward.
  ReplyKind : enum { GRANT, WB_ACK, EVICT_ACK, WB_GO, FILL_SHARED, FILL_OWN, PEER_SHARED, PEER_OWN };

  Reply : record
    present : boolean;
    kind : ReplyKind;
    value : Value;                        -- fills and peer data
    revision : Revision;                  -- GRANT, FILL_OWN, PEER_OWN
    dirty : boolean;                      -- PEER_OWN
  end;

  -- ANSWERS TO THE HOME, UNORDERED
  AnswerKind : enum { INV_ACK, FWD_ACK, DG_DATA, FWD_CLEAN };

  Answer : record
    present : boolean;
    kind : AnswerKind;
    value : Value;                        -- DG_DATA
  end;

  -- CACHING AGENT
  -- IS_DROP waits for a read fill after answering an INV. MI holds its writeback data,
  -- MC is an owner whose CLEAN_EVICT is outstanding and II has given its copy away.
  AgentState : enum { AG_I, AG_S, AG_M, AG_IS, AG_IS_DROP, AG_IM, AG_SM, AG_MI, AG_MC, AG_II };

  Cache : record
    state : AgentState;
    value : Value;
    dirty : boolean;
    revision : Revision;                  -- revision of the grant it holds
    evict_kind : RequestKind;             -- WRITEBACK or CLEAN_EVICT while one is outstanding
  end;

  -- HOME
  -- WAIT_WORD is a read that missed the directory cache, WAIT_FILL a request whose slot is in
  -- use and whose beats have not all been taken, and WAIT_READ the ordinary read that follows
  -- a FWD_CLEAN when no kept or unseen speculative beat is left.
  HomePhase : enum { HOME_IDLE, HOME_WAIT_WORD, HOME_WAIT_INV, HOME_WAIT_DATA, HOME_WAIT_ACK,
                     HOME_WAIT_WB_DATA, HOME_WAIT_FILL, HOME_WAIT_READ };

  Home : record
    phase : HomePhase;
    requester : Agent;
    acks_owed : AckCount;
    forwarded_to : Agent;                 -- owner that got FWD_SHARED or FWD_OWN
    grant_only : boolean;                 -- UPGRADE of a listed sharer, answered by GRANT
  end;

  -- SPECULATIVE READS
  -- A slot is busy from recording until its last beat and its fate are both settled. Beats are
  -- kept (open, hold), passed (use) or squashed (owner, drop) by the state that the first beat
  -- finds, and the last beat takes the first beat's action. KEPT stands for both beats written
  -- or passed, and FIRST_SQUASHED for a squashed first beat whose second is still to come.
  SlotState : enum { SLOT_OPEN, SLOT_OWNER, SLOT_HOLD, SLOT_USE, SLOT_DROP };
  ReadStage : enum { READ_WAITING, READ_SENT, READ_FIRST_SQUASHED, READ_KEPT };

  SpecRead : record
    busy : boolean;
    state : SlotState;
    stage : ReadStage;
    head : boolean;                       -- slot of the entry that heads the line's queue
    value : Value;                        -- memory's value as the read crossed the port
    dropped : boolean;                    -- checks only
  end;

  SlotChoice : enum { SLOT_FREE, SLOT_HELD_ELSEWHERE };

var
  entry : Entry;
  home : Home;
  memory : Value;                         -- after every line write pushed into the command queue
  write_queued : boolean;                 -- a line write of the line waits in the command queue
  controller : Value;                     -- memory's value at the controller behind that write
  reads : array [ReadIndex] of SpecRead;
  latest : Value;                         -- value of the last store, checks only
  queue : array [QueueIndex] of Agent;
  queue_count : QueueCount;
  fresh_head : boolean;                   -- the unserved head entered an empty queue
  request : array [Agent] of Request;
  forwards : array [Agent] of ForwardQueue;
  reply : array [Agent] of Reply;
  answer : array [Agent] of Answer;
  cache : array [Agent] of Cache;
  writeback_queue : Fifo;

-- SHARER SET HELPERS

function is_sharer(agent : Agent) : boolean;
begin
  return entry.state = DIR_S & entry.sharers[agent];
end;

-- An agent is invalidated when it is a sharer other than the requester, whether it holds
-- the line or not.
function gets_inv(agent : Agent; requester : Agent) : boolean;
begin
  return agent != requester & is_sharer(agent);
end;

procedure set_sharers(first : Agent; second : Agent);
begin
  entry.state := DIR_S;
  undefine entry.owner;
  for agent : Agent do
    entry.sharers[agent] := agent = first | agent = second;
  endfor;
end;

procedure set_invalid();
begin
  entry.state := DIR_I;
  undefine entry.owner;
  undefine entry.sharers;
end;

procedure add_sharer(agent : Agent);
begin
  if entry.state = DIR_I then
    set_sharers(agent, agent);
  else
    entry.sharers[agent] := true;
  endif;
end;

procedure remove_sharer(agent : Agent);
begin
  entry.sharers[agent] := false;
  if forall other_agent : Agent do !entry.sharers[other_agent] endforall then
    set_invalid();
  endif;
end;

function owner() : Agent;
begin
  assert entry.state = DIR_M "owner read from an entry not in M";
  return entry.owner;
end;

procedure grant_ownership(agent : Agent);
begin
  entry.state := DIR_M;
  entry.revision := (entry.revision + 1) % REVISION_COUNT;
  entry.owner := agent;
  undefine entry.sharers;
end;

-- CHANNEL HELPERS

procedure send_forward(agent : Agent; kind : ForwardKind; requester : Agent; revision : Revision);
begin
  alias queue_of : forwards[agent] do
    assert queue_of.count < FORWARD_DEPTH "forward queue overflow";
    queue_of.slots[queue_of.count].kind := kind;
    if kind != INV then
      queue_of.slots[queue_of.count].requester := requester;
    endif;
    if kind = FWD_OWN then
      queue_of.slots[queue_of.count].revision := revision;
    endif;
    queue_of.count := queue_of.count + 1;
  endalias;
end;

procedure pop_forward(agent : Agent);
begin
  alias queue_of : forwards[agent] do
    for index : ForwardIndex do
      if index + 1 < queue_of.count then
        queue_of.slots[index] := queue_of.slots[index + 1];
      endif;
    endfor;
    queue_of.count := queue_of.count - 1;
    undefine queue_of.slots[queue_of.count];
  endalias;
end;

procedure send_reply(agent : Agent; kind : ReplyKind);
begin
  assert !reply[agent].present "second reply to one agent";
  undefine reply[agent];
  reply[agent].present := true;
  reply[agent].kind := kind;
end;

procedure send_answer(agent : Agent; kind : AnswerKind);
begin
  assert !answer[agent].present "second answer from one agent";
  undefine answer[agent];
  answer[agent].present := true;
  answer[agent].kind := kind;
end;

procedure clear_reply(agent : Agent);
begin
  undefine reply[agent];
  reply[agent].present := false;
end;

procedure clear_answer(agent : Agent);
begin
  undefine answer[agent];
  answer[agent].present := false;
end;

-- An ordinary line read follows every line write queued before it, so it returns the value
-- that the command queue will leave in memory.
procedure fill_from_memory(agent : Agent; kind : ReplyKind);
begin
  assert memory = latest "memory read while it is not current";
  send_reply(agent, kind);
  reply[agent].value := memory;
  if kind = FILL_OWN then
    reply[agent].revision := entry.revision;
  endif;
end;

-- MEMORY HELPERS

-- One line write of the line is queued at a time. A second waits for the first to leave.
procedure write_line(value : Value);
begin
  assert !write_queued "second line write queued";
  controller := memory;
  memory := value;
  write_queued := true;
end;

function write_room() : boolean;
begin
  return !write_queued;
end;

-- The controller returns the two beats of one read together.
function beat_pending() : boolean;
begin
  return exists slot : ReadIndex do
    reads[slot].busy & reads[slot].stage = READ_FIRST_SQUASHED
  endexists;
end;

function slot_free() : boolean;
begin
  return exists slot : ReadIndex do
    !reads[slot].busy
  endexists;
end;

function head_slot_busy() : boolean;
begin
  return exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head
  endexists;
end;

procedure free_slot(slot : ReadIndex);
begin
  undefine reads[slot];
  reads[slot].busy := false;
end;

-- SLICE RESOURCE HELPERS

function request_credits_used() : Count;
var
  count : Count;
begin
  count := 0;
  for agent : Agent do
    if request[agent].stage = REQ_IN_FLIGHT | request[agent].stage = REQ_IN_QUEUE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function request_credit_free() : boolean;
begin
  return request_credits_used() < REQUEST_CREDITS;
end;

function ordinary_used() : Count;
var
  count : Count;
begin
  count := 0;
  for index : QueueIndex do
    if index < queue_count then
      if request[queue[index]].kind != WRITEBACK then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure push(var fifo : Fifo; agent : Agent);
begin
  assert fifo.count < REQUEST_CREDITS "ingress queue overflow";
  fifo.slots[fifo.count] := agent;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo : Fifo);
begin
  for index : FifoIndex do
    if index + 1 < fifo.count then
      fifo.slots[index] := fifo.slots[index + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.slots[fifo.count];
end;

-- The writeback queue goes ahead of the request queue. A writeback may take any entry.
function writeback_head_ready() : boolean;
begin
  return writeback_queue.count > 0 & queue_count < TABLE_ENTRIES;
end;

function request_waits() : boolean;
begin
  return exists agent : Agent do
    request[agent].stage = REQ_IN_FLIGHT & request[agent].kind != WRITEBACK
  endexists;
end;

function request_entry_free() : boolean;
begin
  return !writeback_head_ready() & queue_count < TABLE_ENTRIES &
         ordinary_used() < TABLE_ENTRIES - WRITEBACK_ENTRIES;
end;

procedure enter_table(agent : Agent);
begin
  if queue_count = 0 then
    fresh_head := true;
  endif;
  request[agent].stage := REQ_QUEUED;
  queue[queue_count] := agent;
  queue_count := queue_count + 1;
end;

-- HOME HELPERS

-- An entry may retire with its slot busy only in drop. The slot then stays busy until its
-- last beat, and a later request in the same entry finds it so.
procedure retire();
begin
  for slot : ReadIndex do
    if reads[slot].busy & reads[slot].head then
      assert reads[slot].state = SLOT_DROP "entry retires with its slot busy outside drop";
      reads[slot].head := false;
    endif;
  endfor;
  request[queue[0]].stage := REQ_NONE;
  undefine request[queue[0]].kind;
  undefine request[queue[0]].revision;
  undefine request[queue[0]].value;
  undefine request[queue[0]].data;
  for index : QueueIndex do
    if index + 1 < queue_count then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  undefine home;
  home.phase := HOME_IDLE;
end;

-- SLOT EVENTS

function moves_from(slot : ReadIndex; state : SlotState) : boolean;
begin
  return reads[slot].busy & reads[slot].head & reads[slot].state = state;
end;

-- A dropped read's data, beat action and wait for a line write no longer matter.
procedure enter_state(slot : ReadIndex; state : SlotState);
begin
  reads[slot].state := state;
  if state = SLOT_DROP then
    reads[slot].dropped := true;
    undefine reads[slot].value;
    if reads[slot].stage = READ_WAITING then
      reads[slot].stage := READ_SENT;
    elsif reads[slot].stage = READ_KEPT then
      free_slot(slot);
    endif;
  endif;
end;

procedure move_head_slot(old_state : SlotState; new_state : SlotState);
begin
  for slot : ReadIndex do
    if moves_from(slot, old_state) then
      enter_state(slot, new_state);
    endif;
  endfor;
end;

-- A read recorded with no line write of the line queued is taken as sent at once. It returns
-- memory's present value whenever the arbiter sends it, because the line's next write can only
-- come from the downgrade of the same request, which drops the read first. Only a read held by
-- a queued write waits.
procedure record_read(state : SlotState);
var
  placed : boolean;
begin
  placed := false;
  for slot : ReadIndex do
    if !placed & !reads[slot].busy then
      reads[slot].busy := true;
      reads[slot].state := state;
      reads[slot].head := true;
      reads[slot].dropped := false;
      if write_queued then
        reads[slot].stage := READ_WAITING;
      else
        reads[slot].stage := READ_SENT;
        reads[slot].value := memory;
      endif;
      placed := true;
    endif;
  endfor;
  assert placed "no free slot";
end;

function fill_kind(requester : Agent) : ReplyKind;
begin
  if request[requester].kind = RD_SHARED then
    return FILL_SHARED;
  endif;
  return FILL_OWN;
end;

-- The fill leaves once both beats are in, and its entry retires as fill_done reports it.
procedure send_slot_fill(slot : ReadIndex);
var
  requester : Agent;
begin
  assert home.phase = HOME_WAIT_FILL & reads[slot].head "slot fill used outside its request";
  assert !reads[slot].dropped "dropped fill delivered";
  assert reads[slot].stage != READ_FIRST_SQUASHED "fill sent with a squashed beat";
  requester := home.requester;
  send_reply(requester, fill_kind(requester));
  reply[requester].value := reads[slot].value;
  if fill_kind(requester) = FILL_OWN then
    reply[requester].revision := entry.revision;
  endif;
  free_slot(slot);
  retire();
end;

-- The fill comes from the head's slot when an event moved it to use, else from memory.
procedure finish_fill(requester : Agent);
var
  used : boolean;
begin
  used := false;
  for slot : ReadIndex do
    if reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_USE then
      used := true;
    endif;
  endfor;

  if !used then
    fill_from_memory(requester, fill_kind(requester));
    retire();
    return;
  endif;

  undefine home;
  home.phase := HOME_WAIT_FILL;
  home.requester := requester;
  for slot : ReadIndex do
    if reads[slot].busy & reads[slot].head & reads[slot].stage = READ_KEPT then
      send_slot_fill(slot);
    endif;
  endfor;
end;

-- RD_OWN, and an UPGRADE that cannot be granted without data
procedure serve_read_own(requester : Agent);
var
  count : AckCount;
begin
  switch entry.state
  case DIR_I:
    grant_ownership(requester);
    move_head_slot(SLOT_OPEN, SLOT_USE);
    finish_fill(requester);

  case DIR_S:
    count := 0;
    for agent : Agent do
      if gets_inv(agent, requester) then
        send_forward(agent, INV, requester, 0);
        count := count + 1;
      endif;
    endfor;
    if count = 0 then
      grant_ownership(requester);
      move_head_slot(SLOT_OPEN, SLOT_USE);
      finish_fill(requester);
    else
      move_head_slot(SLOT_OPEN, SLOT_HOLD);
      home.phase := HOME_WAIT_INV;
      home.requester := requester;
      home.acks_owed := count;
      home.grant_only := false;
    endif;

  case DIR_M:
    if owner() = requester then
      error "read for ownership from the owner";
    endif;
    move_head_slot(SLOT_OPEN, SLOT_OWNER);
    home.phase := HOME_WAIT_ACK;
    home.requester := requester;
    home.forwarded_to := owner();
    send_forward(owner(), FWD_OWN, requester, (entry.revision + 1) % REVISION_COUNT);
  endswitch;
end;

procedure complete_invalidation();
begin
  grant_ownership(home.requester);
  if home.grant_only then
    send_reply(home.requester, GRANT);
    reply[home.requester].revision := entry.revision;
    retire();
  else
    move_head_slot(SLOT_HOLD, SLOT_USE);
    finish_fill(home.requester);
  endif;
end;

-- The pass with the directory state: a hit, or the DRAM word of a read that missed.
procedure serve(requester : Agent);
begin
  alias head : request[requester] do
    switch head.kind
    case RD_SHARED:
      if entry.state = DIR_M then
        if owner() = requester then
          error "RD_SHARED from the owner";
        endif;
        move_head_slot(SLOT_OPEN, SLOT_OWNER);
        home.phase := HOME_WAIT_DATA;
        home.requester := requester;
        home.forwarded_to := owner();
        send_forward(owner(), FWD_SHARED, requester, 0);
      else
        add_sharer(requester);
        move_head_slot(SLOT_OPEN, SLOT_USE);
        finish_fill(requester);
      endif;

    case RD_OWN:
      serve_read_own(requester);

    case UPGRADE:
      if is_sharer(requester) then
        home.requester := requester;
        home.grant_only := true;
        home.acks_owed := 0;
        for agent : Agent do
          if gets_inv(agent, requester) then
            send_forward(agent, INV, requester, 0);
            home.acks_owed := home.acks_owed + 1;
          endif;
        endfor;
        if home.acks_owed = 0 then
          complete_invalidation();
        else
          home.phase := HOME_WAIT_INV;
        endif;
      else
        serve_read_own(requester);
      endif;

    case WRITEBACK:
      if entry.state = DIR_M & owner() = requester & entry.revision = head.revision then
        home.phase := HOME_WAIT_WB_DATA;
        home.requester := requester;
        send_reply(requester, WB_GO);
      else
        -- the owner compare alone decides every stale writeback under the agent rules
        assert !(entry.state = DIR_M & owner() = requester) "stale only by its revision";
        send_reply(requester, WB_ACK);
        retire();
      endif;

    case CLEAN_EVICT:
      if entry.state = DIR_S then
        remove_sharer(requester);
      elsif entry.state = DIR_M & owner() = requester & entry.revision = head.revision then
        assert memory = latest "clean evict of a line that memory does not hold";
        set_invalid();
      endif;
      send_reply(requester, EVICT_ACK);
      retire();
    endswitch;
  endalias;
end;

-- CHECK HELPERS

-- An evicting owner's copy stops counting once the home has served its eviction.
function holds_ownership(agent : Agent) : boolean;
begin
  switch cache[agent].state
  case AG_M:
    return true;
  case AG_MI, AG_MC:
    return request[agent].stage != REQ_NONE;
  else
    return false;
  endswitch;
end;

function holds_copy(agent : Agent) : boolean;
begin
  return cache[agent].state = AG_S | cache[agent].state = AG_SM | holds_ownership(agent);
end;

function waits_for_answer(agent : Agent) : boolean;
begin
  switch cache[agent].state
  case AG_IS, AG_IS_DROP, AG_IM, AG_SM:
    return true;
  else
    return false;
  endswitch;
end;

-- An agent holds FWD_SHARED and FWD_OWN behind the answer to its own request, and answers an
-- INV at once.
function forward_held(agent : Agent) : boolean;
begin
  if forwards[agent].count = 0 then
    return false;
  endif;
  if forwards[agent].slots[0].kind = INV then
    return false;
  endif;
  return waits_for_answer(agent);
end;

-- A copy equals memory under the condition that allows CLEAN_EVICT.
function answers_clean(agent : Agent) : boolean;
begin
  return (cache[agent].state = AG_M & !cache[agent].dirty) | cache[agent].state = AG_MC;
end;

-- START

startstate "reset"
begin
  undefine entry;
  entry.state := DIR_I;
  entry.revision := 0;
  undefine home;
  home.phase := HOME_IDLE;
  memory := 0;
  write_queued := false;
  undefine controller;
  for slot : ReadIndex do
    free_slot(slot);
  endfor;
  latest := 0;
  undefine queue;
  queue_count := 0;
  fresh_head := false;
  undefine writeback_queue;
  writeback_queue.count := 0;
  for agent : Agent do
    undefine request[agent];
    request[agent].stage := REQ_NONE;
    undefine forwards[agent];
    forwards[agent].count := 0;
    clear_reply(agent);
    clear_answer(agent);
    undefine cache[agent];
    cache[agent].state := AG_I;
  endfor;
end;

-- AGENTS

ruleset agent : Agent do

  rule "agent sends RD_SHARED"
    cache[agent].state = AG_I & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_FLIGHT;
    request[agent].kind := RD_SHARED;
    cache[agent].state := AG_IS;
  end;

  rule "agent sends RD_OWN"
    cache[agent].state = AG_I & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_FLIGHT;
    request[agent].kind := RD_OWN;
    cache[agent].state := AG_IM;
  end;

  rule "agent sends UPGRADE"
    cache[agent].state = AG_S & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_FLIGHT;
    request[agent].kind := UPGRADE;
    cache[agent].state := AG_SM;
  end;

  rule "agent evicts a shared copy"
    cache[agent].state = AG_S & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_FLIGHT;
    request[agent].kind := CLEAN_EVICT;
    cache[agent].state := AG_II;
    cache[agent].evict_kind := CLEAN_EVICT;
    undefine cache[agent].value;
  end;

  rule "agent stores"
    cache[agent].state = AG_M
  ==>
  begin
    latest := (latest + 1) % VALUE_COUNT;
    cache[agent].value := latest;
    cache[agent].dirty := true;
  end;

  rule "agent writes back"
    cache[agent].state = AG_M & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_QUEUE;
    push(writeback_queue, agent);
    request[agent].kind := WRITEBACK;
    request[agent].revision := cache[agent].revision;
    request[agent].value := cache[agent].value;
    request[agent].data := DATA_HELD;
    cache[agent].state := AG_MI;
    cache[agent].evict_kind := WRITEBACK;
  end;

  -- A clean owner keeps its copy until EVICT_ACK, because a forward that was sent
  -- before the evict is served must still be answered.
  rule "agent evicts a clean owned copy"
    cache[agent].state = AG_M & !cache[agent].dirty & request[agent].stage = REQ_NONE & request_credit_free()
  ==>
  begin
    request[agent].stage := REQ_IN_FLIGHT;
    request[agent].kind := CLEAN_EVICT;
    request[agent].revision := cache[agent].revision;
    cache[agent].state := AG_MC;
    cache[agent].evict_kind := CLEAN_EVICT;
  end;

  -- FORWARDS AT THE AGENT
  rule "agent takes INV"
    forwards[agent].count > 0 & forwards[agent].slots[0].kind = INV
  ==>
  begin
    alias line : cache[agent] do
      switch line.state
      case AG_S:
        undefine line;
        line.state := AG_I;
      case AG_SM:
        line.state := AG_IM;
        undefine line.value;
        undefine line.dirty;
      case AG_IS:
        line.state := AG_IS_DROP;
      case AG_I, AG_IM, AG_IS_DROP, AG_II:
      else
        error "INV reaches an agent that owns the line";
      endswitch;
    endalias;
    send_answer(agent, INV_ACK);
    pop_forward(agent);
  end;

  rule "agent takes FWD_SHARED"
    forwards[agent].count > 0 & forwards[agent].slots[0].kind = FWD_SHARED & !forward_held(agent)
  ==>
  var
    requester : Agent;
  begin
    requester := forwards[agent].slots[0].requester;
    alias line : cache[agent] do
      if !holds_ownership(agent) then
        error "FWD_SHARED reaches an agent that does not own the line";
      endif;
      assert line.value = latest "owner answers with a stale line";
      send_reply(requester, PEER_SHARED);
      reply[requester].value := line.value;
      send_answer(agent, DG_DATA);
      answer[agent].value := line.value;
      if line.state = AG_M then
        line.state := AG_S;
        undefine line.dirty;
        undefine line.revision;
      else
        line.state := AG_II;
        undefine line.value;
        undefine line.dirty;
        undefine line.revision;
      endif;
    endalias;
    pop_forward(agent);
  end;

  rule "agent takes FWD_OWN"
    forwards[agent].count > 0 & forwards[agent].slots[0].kind = FWD_OWN & !forward_held(agent)
  ==>
  var
    requester : Agent;
  begin
    requester := forwards[agent].slots[0].requester;
    alias line : cache[agent] do
      if !holds_ownership(agent) then
        error "FWD_OWN reaches an agent that does not own the line";
      endif;
      assert line.value = latest "owner answers with a stale line";
      send_reply(requester, PEER_OWN);
      reply[requester].value := line.value;
      reply[requester].revision := forwards[agent].slots[0].revision;
      reply[requester].dirty := line.dirty;
      send_answer(agent, FWD_ACK);
      if line.state = AG_M then
        undefine line;
        line.state := AG_I;
      else
        line.state := AG_II;
        undefine line.value;
        undefine line.dirty;
        undefine line.revision;
      endif;
    endalias;
    pop_forward(agent);
  end;

  -- A clean owner may answer either forward without data. After FWD_SHARED it keeps a shared
  -- copy, unless its CLEAN_EVICT is outstanding, and then it keeps none.
  rule "agent answers a forward with FWD_CLEAN"
    forwards[agent].count > 0 & forwards[agent].slots[0].kind != INV & !forward_held(agent) &
    answers_clean(agent)
  ==>
  begin
    alias line : cache[agent] do
      if !holds_ownership(agent) then
        error "forward reaches an agent that does not own the line";
      endif;
      send_answer(agent, FWD_CLEAN);
      if line.state = AG_M & forwards[agent].slots[0].kind = FWD_SHARED then
        line.state := AG_S;
        undefine line.dirty;
        undefine line.revision;
      elsif line.state = AG_M then
        undefine line;
        line.state := AG_I;
      else
        line.state := AG_II;
        undefine line.value;
        undefine line.dirty;
        undefine line.revision;
      endif;
    endalias;
    pop_forward(agent);
  end;

  -- REPLIES AT THE AGENT
  -- WB_DATA is sent as WB_GO is taken.
  rule "agent takes a reply"
    reply[agent].present
  ==>
  begin
    alias line : cache[agent] do
    alias message : reply[agent] do
      switch message.kind
      case FILL_SHARED, PEER_SHARED:
        if line.state = AG_IS then
          assert message.value = latest "read fill is stale";
          line.state := AG_S;
          line.value := message.value;
        elsif line.state = AG_IS_DROP then
          undefine line;
          line.state := AG_I;
        else
          error "shared fill reaches an agent that did not ask for it";
        endif;

      case FILL_OWN, PEER_OWN:
        if line.state = AG_IM | line.state = AG_SM then
          assert message.value = latest "ownership fill is stale";
          line.state := AG_M;
          line.value := message.value;
          line.revision := message.revision;
          line.dirty := (message.kind = PEER_OWN & message.dirty);
        else
          error "ownership fill reaches an agent that did not ask for it";
        endif;

      case GRANT:
        if line.state = AG_SM then
          line.state := AG_M;
          line.revision := message.revision;
          line.dirty := false;
        else
          error "GRANT reaches an agent without a copy";
        endif;

      case WB_GO:
        if (line.state = AG_MI | line.state = AG_II) & line.evict_kind = WRITEBACK &
           request[agent].data = DATA_HELD then
          request[agent].data := DATA_IN;
        else
          error "WB_GO reaches an agent without a writeback";
        endif;

      case WB_ACK, EVICT_ACK:
        if (line.state = AG_MI | line.state = AG_MC | line.state = AG_II) &
           ((message.kind = WB_ACK & line.evict_kind = WRITEBACK) |
            (message.kind = EVICT_ACK & line.evict_kind = CLEAN_EVICT)) then
          undefine line;
          line.state := AG_I;
        else
          error "acknowledgement reaches an agent that did not evict";
        endif;
      endswitch;
    endalias;
    endalias;
    clear_reply(agent);
  end;

  -- SLICE INGRESS
  rule "home accepts a request"
    request[agent].stage = REQ_IN_FLIGHT & request[agent].kind != WRITEBACK & request_entry_free()
  ==>
  begin
    enter_table(agent);
  end;

  -- ANSWERS AT THE HOME
  -- Downgrade data waits for room in the command queue for its line write.
  rule "home takes an answer"
    answer[agent].present & (answer[agent].kind != DG_DATA | write_room())
  ==>
  var
    requester : Agent;
    used : boolean;
  begin
    switch answer[agent].kind
    case INV_ACK:
      if home.phase != HOME_WAIT_INV then
        error "INV_ACK while no invalidation is outstanding";
      endif;
      home.acks_owed := home.acks_owed - 1;
      clear_answer(agent);
      if home.acks_owed = 0 then
        complete_invalidation();
      endif;

    case DG_DATA:
      if home.phase != HOME_WAIT_DATA | home.forwarded_to != agent then
        error "DG_DATA that the home does not wait for";
      endif;
      move_head_slot(SLOT_OWNER, SLOT_DROP);
      write_line(answer[agent].value);
      clear_answer(agent);
      set_sharers(agent, home.requester);
      retire();

    case FWD_ACK:
      if home.phase != HOME_WAIT_ACK | home.forwarded_to != agent then
        error "FWD_ACK that the home does not wait for";
      endif;
      move_head_slot(SLOT_OWNER, SLOT_DROP);
      clear_answer(agent);
      grant_ownership(home.requester);
      retire();

    -- The fill comes from the slot when its first beat has not been squashed, and from an
    -- ordinary read otherwise. Nothing is written to memory.
    case FWD_CLEAN:
      if (home.phase != HOME_WAIT_DATA & home.phase != HOME_WAIT_ACK) | home.forwarded_to != agent then
        error "FWD_CLEAN that the home does not wait for";
      endif;
      clear_answer(agent);
      requester := home.requester;
      if home.phase = HOME_WAIT_DATA then
        set_sharers(agent, requester);
      else
        grant_ownership(requester);
      endif;

      used := false;
      for slot : ReadIndex do
        if moves_from(slot, SLOT_OWNER) |
           (CLEAN_IGNORES_SLOT_STATE & reads[slot].busy & reads[slot].head) then
          if reads[slot].stage != READ_FIRST_SQUASHED | CLEAN_USES_SQUASHED_FILL then
            enter_state(slot, SLOT_USE);
            used := true;
          endif;
        endif;
      endfor;

      if used then
        finish_fill(requester);
      else
        undefine home;
        home.phase := HOME_WAIT_READ;
        home.requester := requester;
      endif;

    endswitch;
  end;

end;

-- SLICE INGRESS

rule "home accepts the writeback queue's head"
  writeback_head_ready()
==>
var
  agent : Agent;
begin
  agent := writeback_queue.slots[0];
  pop(writeback_queue);
  enter_table(agent);
end;

-- HOME SERVES THE HEAD OF THE LINE QUEUE

function is_read(requester : Agent) : boolean;
begin
  return request[requester].kind = RD_SHARED | request[requester].kind = RD_OWN;
end;

-- A RD_SHARED or RD_OWN that misses, or that finds an owner other than itself, records a
-- speculative read when its entry's slot is free.
function records_read(requester : Agent; miss : boolean) : boolean;
begin
  return is_read(requester) & (miss | (entry.state = DIR_M & owner() != requester));
end;

-- The first pass of a request that found no other request of its line in the table may miss
-- the directory cache, because the entry can have been evicted while the line was idle. A
-- head that got the entry by hand-over always hits. A miss waits for the DRAM word, which
-- holds the entry. A slot held elsewhere stands for one that a read of another line left
-- behind in the request's entry.
ruleset miss : boolean; choice : SlotChoice do
  rule "home serves the head"
    home.phase = HOME_IDLE & queue_count > 0 & (miss -> (fresh_head & is_read(queue[0]))) &
    (choice = SLOT_FREE -> (!records_read(queue[0], miss) | slot_free())) &
    (choice = SLOT_HELD_ELSEWHERE -> records_read(queue[0], miss))
  ==>
  var
    requester : Agent;
  begin
    requester := queue[0];
    fresh_head := false;
    if records_read(requester, miss) & choice = SLOT_FREE then
      if miss then
        record_read(SLOT_OPEN);
      else
        record_read(SLOT_OWNER);
      endif;
    endif;

    if miss then
      home.phase := HOME_WAIT_WORD;
      home.requester := requester;
    else
      serve(requester);
    endif;
  end;
end;

-- The entry's slot still holds a dropped read of this line from the entry's last request.
ruleset miss : boolean; slot : ReadIndex do
  rule "home serves the head with its slot held by a dropped read of the line"
    home.phase = HOME_IDLE & queue_count > 0 & (miss -> fresh_head) & records_read(queue[0], miss) &
    reads[slot].busy & !reads[slot].head
  ==>
  var
    requester : Agent;
  begin
    requester := queue[0];
    fresh_head := false;
    reads[slot].head := true;
    if miss then
      home.phase := HOME_WAIT_WORD;
      home.requester := requester;
    else
      serve(requester);
    endif;
  end;
end;

rule "home takes the DRAM word"
  home.phase = HOME_WAIT_WORD
==>
var
  requester : Agent;
begin
  requester := home.requester;
  undefine home;
  home.phase := HOME_IDLE;
  serve(requester);
end;

rule "home takes WB_DATA"
  home.phase = HOME_WAIT_WB_DATA & request[home.requester].data = DATA_IN & write_room()
==>
begin
  assert request[home.requester].value = latest "writeback data is not the last store";
  write_line(request[home.requester].value);
  set_invalid();
  send_reply(home.requester, WB_ACK);
  retire();
end;

-- MEMORY

-- Line commands to one address take effect in the order in which they cross the port, so a
-- read returns the value of the last line write sent before it.
rule "controller takes a line write"
  write_queued
==>
begin
  write_queued := false;
  undefine controller;
end;

ruleset slot : ReadIndex do

  rule "arbiter sends a speculative read"
    reads[slot].busy & reads[slot].stage = READ_WAITING &
    (!write_queued | SPEC_READ_PASSES_WRITES)
  ==>
  begin
    reads[slot].stage := READ_SENT;
    if write_queued then
      reads[slot].value := controller;
    else
      reads[slot].value := memory;
    endif;
  end;

  -- The two beats of a read come together. Kept, passed and dropped beats are taken in one
  -- step, and only a squashed first beat is seen on its own, because FWD_CLEAN can be taken
  -- before the second.
  rule "memory returns a speculative read's first beat"
    reads[slot].busy & reads[slot].stage = READ_SENT & !beat_pending()
  ==>
  begin
    switch reads[slot].state
    case SLOT_OWNER:
      reads[slot].stage := READ_FIRST_SQUASHED;
    case SLOT_DROP:
      free_slot(slot);
    case SLOT_USE:
      reads[slot].stage := READ_KEPT;
      send_slot_fill(slot);
    else
      reads[slot].stage := READ_KEPT;
    endswitch;
  end;

  -- A slot squashed in owner frees at its last beat, and a later FWD_CLEAN finds no slot.
  rule "memory returns a squashed read's last beat"
    reads[slot].busy & reads[slot].stage = READ_FIRST_SQUASHED
  ==>
  begin
    if reads[slot].state = SLOT_USE then
      send_slot_fill(slot);
    else
      free_slot(slot);
    endif;
  end;

end;

rule "memory returns the ordinary read"
  home.phase = HOME_WAIT_READ & !beat_pending()
==>
begin
  fill_from_memory(home.requester, fill_kind(home.requester));
  retire();
end;

-- OWNERSHIP

invariant "at most one owner"
  forall first : Agent do
    forall second : Agent do
      first = second | !(holds_ownership(first) & holds_ownership(second))
    endforall
  endforall;

invariant "no shared copy beside an owner in M"
  forall first : Agent do
    forall second : Agent do
      !(cache[first].state = AG_M & (cache[second].state = AG_S | cache[second].state = AG_SM))
    endforall
  endforall;

-- A shared copy may run ahead of the directory while DG_DATA or FWD_CLEAN is on its way home.
invariant "directory lists every shared copy"
  forall agent : Agent do
    (cache[agent].state = AG_S | (cache[agent].state = AG_SM & request[agent].stage != REQ_NONE))
      -> (entry.state = DIR_S & is_sharer(agent))
       | (home.phase = HOME_WAIT_DATA & (home.forwarded_to = agent | home.requester = agent))
  endforall;

invariant "a granted upgrade is the owner"
  forall agent : Agent do
    (cache[agent].state = AG_SM & request[agent].stage = REQ_NONE)
      -> (entry.state = DIR_M & owner() = agent)
  endforall;

invariant "directory names the owner"
  forall agent : Agent do
    holds_ownership(agent)
      -> (entry.state = DIR_M & owner() = agent)
       | (home.phase = HOME_WAIT_ACK & home.requester = agent)
  endforall;

-- DATA

invariant "every copy holds the last store"
  forall agent : Agent do
    holds_copy(agent) -> cache[agent].value = latest
  endforall;

invariant "every line in flight to a reader that keeps it holds the last store"
  forall agent : Agent do
    (reply[agent].present & !isundefined(reply[agent].value) & cache[agent].state != AG_IS_DROP)
      -> reply[agent].value = latest
  endforall;

invariant "downgrade data in flight holds the last store"
  forall agent : Agent do
    (answer[agent].present & answer[agent].kind = DG_DATA) -> answer[agent].value = latest
  endforall;

invariant "a clean owner matches memory"
  forall agent : Agent do
    holds_ownership(agent) & cache[agent].state != AG_MI & !cache[agent].dirty
      -> cache[agent].value = memory
  endforall;

invariant "memory is current when no agent owns the line"
  (home.phase = HOME_IDLE & entry.state != DIR_M) -> memory = latest;

invariant "a speculative fill that the slice will use holds the last store"
  forall slot : ReadIndex do
    (reads[slot].busy & !reads[slot].dropped &
     (reads[slot].state = SLOT_HOLD | reads[slot].state = SLOT_USE) & reads[slot].stage != READ_WAITING)
      -> reads[slot].value = latest
  endforall;

-- SCOREBOARD

invariant "drop is final"
  forall slot : ReadIndex do
    (reads[slot].busy & reads[slot].dropped) -> reads[slot].state = SLOT_DROP
  endforall;

invariant "a slot left by a retired request is in drop"
  forall slot : ReadIndex do
    (reads[slot].busy & !reads[slot].head) -> reads[slot].state = SLOT_DROP
  endforall;

invariant "one slot for the head"
  forall first : ReadIndex do
    forall second : ReadIndex do
      first = second | !(reads[first].busy & reads[first].head & reads[second].busy & reads[second].head)
    endforall
  endforall;

invariant "a head's slot belongs to a request being served"
  head_slot_busy() -> home.phase != HOME_IDLE;

-- ORDER AND PROGRESS

-- Every forward is answered before the line's next request is served, so one line
-- never has two forwards queued for one agent.
invariant "one forward per agent"
  forall agent : Agent do
    forwards[agent].count <= 1
  endforall;

function invs_in_flight() : AckCount;
var
  count : AckCount;
begin
  count := 0;
  for agent : Agent do
    if forwards[agent].count > 0 & forwards[agent].slots[0].kind = INV then
      count := count + 1;
    endif;
    if answer[agent].present & answer[agent].kind = INV_ACK then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "acknowledgement count matches the INVs in flight"
  home.phase = HOME_WAIT_INV -> home.acks_owed = invs_in_flight();

invariant "no INV outside an invalidation"
  home.phase != HOME_WAIT_INV -> invs_in_flight() = 0;

-- An agent holds a forward only behind the answer to its own request, and that answer
-- is on its way once the home has retired the request. A forward held in front of a
-- request that the home has not yet served can never be answered.
invariant "a held forward waits only for an answer in flight"
  forall agent : Agent do
    forward_held(agent) -> request[agent].stage = REQ_NONE
  endforall;

-- The home always returns to idle with every agent stable and memory traffic drained, so no
-- request is left unserved.
liveness "the line drains"
  home.phase = HOME_IDLE & queue_count = 0 & !write_queued &
  (forall slot : ReadIndex do !reads[slot].busy endforall) &
  forall agent : Agent do
    !waits_for_answer(agent) & request[agent].stage = REQ_NONE
  endforall;

invariant "writeback data in the slice is awaited"
  forall agent : Agent do
    (request[agent].stage != REQ_NONE & request[agent].kind = WRITEBACK & request[agent].data = DATA_IN)
      -> (home.phase = HOME_WAIT_WB_DATA & home.requester = agent)
  endforall;

-- CASES THAT MUST BE REACHED

function head_slot_in(state : SlotState) : boolean;
begin
  return exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = state
  endexists;
end;

function clean_answer_in_flight() : boolean;
begin
  return exists agent : Agent do
    answer[agent].present & answer[agent].kind = FWD_CLEAN
  endexists;
end;

cover "FWD_CLEAN on its way before the first beat"
  clean_answer_in_flight() &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_OWNER &
    reads[slot].stage = READ_SENT
  endexists;

cover "FWD_CLEAN on its way before the read is sent"
  clean_answer_in_flight() &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_OWNER &
    reads[slot].stage = READ_WAITING
  endexists;

cover "FWD_CLEAN on its way between squashed beats"
  clean_answer_in_flight() &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_OWNER &
    reads[slot].stage = READ_FIRST_SQUASHED
  endexists;

cover "FWD_CLEAN on its way after kept beats"
  clean_answer_in_flight() &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_OWNER &
    reads[slot].stage = READ_KEPT
  endexists;

cover "ordinary read after FWD_CLEAN"
  home.phase = HOME_WAIT_READ & request[home.requester].kind != UPGRADE;

cover "ordinary read after FWD_CLEAN waits for a squashed last beat"
  home.phase = HOME_WAIT_READ & beat_pending();

cover "ordinary read after FWD_CLEAN for an UPGRADE"
  home.phase = HOME_WAIT_READ & request[home.requester].kind = UPGRADE;

cover "owner data on its way while the slot drops"
  exists agent : Agent do
    (reply[agent].present & (reply[agent].kind = PEER_SHARED | reply[agent].kind = PEER_OWN))
  endexists &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].dropped & reads[slot].stage = READ_SENT
  endexists;

cover "dropped read outlives its request"
  exists slot : ReadIndex do
    reads[slot].busy & !reads[slot].head
  endexists;

cover "DRAM word shows I with a read open"
  home.phase = HOME_WAIT_WORD & head_slot_in(SLOT_OPEN) & entry.state = DIR_I;

cover "DRAM word shows S with a read open"
  home.phase = HOME_WAIT_WORD & head_slot_in(SLOT_OPEN) & entry.state = DIR_S;

cover "DRAM word shows M with a read open"
  home.phase = HOME_WAIT_WORD & head_slot_in(SLOT_OPEN) & entry.state = DIR_M;

cover "both beats kept before the DRAM word names an owner"
  home.phase = HOME_WAIT_WORD & entry.state = DIR_M &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_OPEN &
    reads[slot].stage = READ_KEPT
  endexists;

cover "RD_OWN holds its fill for invalidations"
  home.phase = HOME_WAIT_INV & head_slot_in(SLOT_HOLD);

cover "held fill in before the last INV_ACK"
  home.phase = HOME_WAIT_INV &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].state = SLOT_HOLD &
    reads[slot].stage = READ_KEPT
  endexists;

cover "writeback behind the read"
  (home.phase = HOME_WAIT_DATA | home.phase = HOME_WAIT_ACK) & head_slot_in(SLOT_OWNER) &
  exists agent : Agent do
    home.forwarded_to = agent & cache[agent].state = AG_MI & forwards[agent].count > 0
  endexists;

cover "clean evict behind the read"
  head_slot_in(SLOT_OWNER) &
  exists agent : Agent do
    answer[agent].present & answer[agent].kind = FWD_CLEAN &
    cache[agent].state = AG_II & cache[agent].evict_kind = CLEAN_EVICT
  endexists;

cover "speculative read held by a queued line write"
  write_queued &
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].stage = READ_WAITING
  endexists;

cover "dropped read in memory while the next request's fill is on its way"
  exists slot : ReadIndex do
    reads[slot].busy & !reads[slot].head & reads[slot].stage = READ_SENT
  endexists &
  exists agent : Agent do
    reply[agent].present & (reply[agent].kind = FILL_SHARED | reply[agent].kind = FILL_OWN)
  endexists;

cover "request on an entry whose slot holds a dropped read"
  exists slot : ReadIndex do
    reads[slot].busy & reads[slot].head & reads[slot].dropped
  endexists;

cover "FWD_CLEAN for a request without a slot"
  clean_answer_in_flight() & !head_slot_busy();

cover "UPGRADE granted after invalidations"
  home.phase = HOME_WAIT_INV & home.grant_only;

cover "revision wraps"
  entry.state = DIR_M & entry.revision = 0;

cover "stale writeback served"
  home.phase = HOME_IDLE & queue_count > 0 & request[queue[0]].kind = WRITEBACK &
  !(entry.state = DIR_M & owner() = queue[0]);

cover "stale writeback with a matching revision"
  exists agent : Agent do
    request[agent].stage != REQ_NONE & request[agent].kind = WRITEBACK &
    entry.state = DIR_M & entry.revision = request[agent].revision & owner() != agent
  endexists;

cover "forward held behind a fill"
  exists agent : Agent do
    forward_held(agent)
  endexists;

cover "INV answered while a read waits"
  exists agent : Agent do
    cache[agent].state = AG_IS_DROP
  endexists;

cover "INV to an agent without the line"
  exists agent : Agent do
    forwards[agent].count > 0 & forwards[agent].slots[0].kind = INV & cache[agent].state = AG_I
  endexists;

cover "forward answered from the writeback buffer"
  exists agent : Agent do
    cache[agent].state = AG_II & cache[agent].evict_kind = WRITEBACK
  endexists;

cover "forward to an owner whose clean evict is outstanding"
  exists agent : Agent do
    cache[agent].state = AG_MC & forwards[agent].count > 0
  endexists;

cover "three requests queued"
  queue_count = AGENT_COUNT;

cover "writeback waits for its data with requests queued behind"
  home.phase = HOME_WAIT_WB_DATA & queue_count > 1;

cover "writeback queued behind a downgrade"
  home.phase = HOME_WAIT_DATA &
  exists agent : Agent do
    request[agent].stage = REQ_QUEUED & request[agent].kind = WRITEBACK
  endexists;

cover "ordinary entries full with a request waiting"
  ordinary_used() = TABLE_ENTRIES - WRITEBACK_ENTRIES & request_waits();
