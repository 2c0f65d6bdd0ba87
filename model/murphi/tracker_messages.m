-- ----------------------------------------------------------------------
-- tracker_messages.m  Tag tracker entry protocol, message level
-- ----------------------------------------------------------------------

-- Keys 0 and 1 collide on entry 0 (two requesters on one inbound entry,
-- or two outbound tags that differ only in bits 9 and 8). Key 2 owns
-- entry 1 and only adds traffic to the shared bank queue.

const
  KEYS          : 3;
  ENTRIES       : 2;
  QUEUE_DEPTH   : 2;
  GENERATIONS   : 2;
  STRAYS        : 1;
  REQUEST_BYTES : 2;
  MAX_BYTES     : 3;

  -- False sets a drop mark at the moment of the drop, which lets the mark
  -- overtake a queued operation of the same entry and fails the checks.
  MARKS_IN_ORDER : true;

type
  key_t        : 0..KEYS-1;
  entry_t      : 0..ENTRIES-1;
  generation_t : 0..GENERATIONS;
  bytes_t      : 0..MAX_BYTES;
  slot_t       : 0..QUEUE_DEPTH-1;
  count_t      : 0..QUEUE_DEPTH;
  stray_t      : 0..STRAYS;

  kind_t       : enum { ALLOCATION, COMPLETION };
  outcome_t    : enum { NO_RECORD, FREED, MISMATCH, UNEXPECTED, ABSORBED };

  message_t : record
    kind             : kind_t;
    key              : key_t;
    generation       : generation_t;
    byte_count       : bytes_t;
    contribution     : bytes_t;
    has_data         : boolean;
    successful       : boolean;
    mark_lookup      : boolean;
    mark_allocation  : boolean;
    erroneous        : boolean;
    expected         : bytes_t;
    owned            : boolean;
    affected         : boolean;
  end;

  entry_state_t : record
    valid           : boolean;
    lost_lookup     : boolean;
    lost_allocation : boolean;
    key             : key_t;
    remaining       : bytes_t;
  end;

  requester_t : record
    outstanding   : boolean;
    generation    : generation_t;
    remaining     : bytes_t;
    affected      : boolean;
    final_dropped : boolean;
  end;

  owner_t : record
    present    : boolean;
    key        : key_t;
    generation : generation_t;
  end;

var
  queue          : array [slot_t] of message_t;
  queue_count    : count_t;
  table          : array [entry_t] of entry_state_t;
  owner          : array [entry_t] of owner_t;
  requester      : array [key_t] of requester_t;
  strays_sent    : stray_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function entry_of(key : key_t) : entry_t;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

function generations(key : key_t) : generation_t;
begin
  if key = 2 then
    return 1;
  endif;
  return GENERATIONS;
end;

function header_last(m : message_t) : boolean;
begin
  return !m.has_data | !m.successful | m.contribution = m.byte_count;
end;

procedure clear_message(var m : message_t);
begin
  undefine m;
end;

procedure undefine_data(var e : entry_state_t);
begin
  undefine e.key;
  undefine e.remaining;
end;

-- ----------------------------------------------------------------------
-- Drop marks
-- ----------------------------------------------------------------------

procedure apply_mark(var e : entry_state_t; lookup : boolean; allocation : boolean);
begin
  if lookup then
    e.lost_lookup := true;
  endif;

  if allocation then
    e.valid           := true;
    e.lost_allocation := true;
    undefine_data(e);
  endif;
end;

procedure drop(m : message_t);
var
  target : 0..QUEUE_DEPTH;
  entry  : entry_t;
begin
  entry  := entry_of(m.key);
  target := QUEUE_DEPTH;

  if MARKS_IN_ORDER then
    for i : slot_t do
      if i < queue_count then
        if entry_of(queue[i].key) = entry then
          target := i;
        endif;
      endif;
    endfor;
  endif;

  if target < QUEUE_DEPTH then
    if m.kind = COMPLETION then
      queue[target].mark_lookup := true;
    else
      queue[target].mark_allocation := true;
    endif;
  else
    apply_mark(table[entry], m.kind = COMPLETION, m.kind = ALLOCATION);
  endif;
end;

-- ----------------------------------------------------------------------
-- Arrival at the bank queue
-- ----------------------------------------------------------------------

procedure arrive(m : message_t);
var
  entry : entry_t;
  local : message_t;
begin
  local := m;
  entry := entry_of(m.key);

  -- Ghost: sequential owner, in arrival order
  if m.kind = ALLOCATION then
    owner[entry].present    := true;
    owner[entry].key        := m.key;
    owner[entry].generation := m.generation;
  else
    local.owned := m.generation != 0
                 & owner[entry].present
                 & owner[entry].key = m.key
                 & owner[entry].generation = m.generation;
    if m.generation != 0 then
      local.affected := requester[m.key].affected;
    else
      local.affected := true;
    endif;
  endif;

  if queue_count < QUEUE_DEPTH then
    queue[queue_count] := local;
    queue_count        := queue_count + 1;
  else
    drop(local);
    if m.generation != 0 then
      requester[m.key].affected := true;
      if m.kind = COMPLETION then
        if header_last(m) then
          requester[m.key].final_dropped := true;
        endif;
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------
-- Tracker, one operation from the queue head
-- ----------------------------------------------------------------------

procedure process_allocation(m : message_t);
var
  entry : entry_t;
begin
  entry := entry_of(m.key);

  table[entry].valid           := true;
  table[entry].lost_lookup     := false;
  table[entry].lost_allocation := false;
  table[entry].key             := m.key;
  table[entry].remaining       := m.expected;
end;

procedure process_completion(m : message_t);
var
  entry      : entry_t;
  mismatch   : boolean;
  outcome    : outcome_t;
  superseded : boolean;
begin
  entry := entry_of(m.key);
  alias e : table[entry] do

    -- Ownership and data against the requester
    if m.owned & !m.affected then
      assert e.valid & !e.lost_allocation & e.key = m.key
        "completion of the owning request found no entry";
      if !e.lost_lookup then
        assert e.remaining = m.expected
          "remaining count differs from the requester";
      endif;
    endif;
    superseded := !m.owned & e.valid & !e.lost_lookup & !e.lost_allocation;

    if !e.valid then
      outcome := UNEXPECTED;

    elsif e.lost_allocation then
      outcome := ABSORBED;
      if header_last(m) then
        e.valid := false;
        undefine_data(e);
      endif;

    elsif e.key != m.key then
      outcome := UNEXPECTED;

    else
      mismatch := !e.lost_lookup & e.remaining != m.byte_count;
      assert !mismatch | m.erroneous "false byte error";
      if header_last(m) then
        e.valid := false;
        undefine_data(e);
        outcome := FREED;
      else
        e.remaining := m.byte_count - m.contribution;
        if mismatch then
          outcome := MISMATCH;
        else
          outcome := NO_RECORD;
        endif;
      endif;
    endif;

    assert !superseded | outcome = UNEXPECTED
      "completion of a superseded request changed the entry";

  endalias;
end;

procedure process_head();
var
  m     : message_t;
  entry : entry_t;
begin
  m     := queue[0];
  entry := entry_of(m.key);

  switch m.kind
  case ALLOCATION:
    process_allocation(m);
  case COMPLETION:
    process_completion(m);
  else
    error "message that no state expects";
  endswitch;

  apply_mark(table[entry], m.mark_lookup, m.mark_allocation);

  for i : slot_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  clear_message(queue[queue_count]);
end;

-- ----------------------------------------------------------------------
-- Requesters and completers
-- ----------------------------------------------------------------------

procedure send_completion(key : key_t; byte_count : bytes_t; contribution : bytes_t;
                          has_data : boolean; successful : boolean; erroneous : boolean);
var
  m : message_t;
begin
  clear_message(m);
  m.kind            := COMPLETION;
  m.key             := key;
  m.generation      := requester[key].generation;
  m.byte_count      := byte_count;
  m.contribution    := contribution;
  m.has_data        := has_data;
  m.successful      := successful;
  m.mark_lookup     := false;
  m.mark_allocation := false;
  m.erroneous       := erroneous;
  m.expected        := requester[key].remaining;
  m.owned           := false;
  m.affected        := false;
  arrive(m);
end;

ruleset key : key_t do

  rule "request"
    !requester[key].outstanding & requester[key].generation < generations(key)
  ==>
  var
    m : message_t;
  begin
    requester[key].outstanding   := true;
    requester[key].generation    := requester[key].generation + 1;
    requester[key].remaining     := REQUEST_BYTES;
    requester[key].affected      := false;
    requester[key].final_dropped := false;

    clear_message(m);
    m.kind            := ALLOCATION;
    m.key             := key;
    m.generation      := requester[key].generation;
    m.expected        := REQUEST_BYTES;
    m.mark_lookup     := false;
    m.mark_allocation := false;
    arrive(m);
  end;

  rule "partial completion"
    requester[key].outstanding & requester[key].remaining >= 2
  ==>
  var
    remaining : bytes_t;
  begin
    remaining := requester[key].remaining;
    send_completion(key, remaining, 1, true, true, false);
    requester[key].remaining := remaining - 1;
  end;

  rule "last completion"
    requester[key].outstanding
  ==>
  begin
    send_completion(key, requester[key].remaining, requester[key].remaining, true, true, false);
    requester[key].outstanding := false;
    undefine requester[key].remaining;
  end;

  rule "unsuccessful completion"
    requester[key].outstanding & key != 2
  ==>
  begin
    send_completion(key, requester[key].remaining, 0, false, false, false);
    requester[key].outstanding := false;
    undefine requester[key].remaining;
  end;

  rule "wrong byte count"
    requester[key].outstanding & key != 2 & requester[key].remaining < MAX_BYTES
  ==>
  begin
    send_completion(key, requester[key].remaining + 1, requester[key].remaining + 1,
                    true, true, true);
    requester[key].outstanding := false;
    undefine requester[key].remaining;
  end;

  rule "stray completion"
    !requester[key].outstanding & key = 1 & strays_sent < STRAYS
  ==>
  var
    m : message_t;
  begin
    strays_sent := strays_sent + 1;

    clear_message(m);
    m.kind            := COMPLETION;
    m.key             := key;
    m.generation      := 0;
    m.byte_count      := 1;
    m.contribution    := 1;
    m.has_data        := true;
    m.successful      := true;
    m.mark_lookup     := false;
    m.mark_allocation := false;
    m.erroneous       := true;
    m.expected        := 0;
    m.owned           := false;
    m.affected        := true;
    arrive(m);
  end;

endruleset;

rule "tracker"
  queue_count > 0
==>
begin
  process_head();
end;

-- ----------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------

function quiescent() : boolean;
begin
  return queue_count = 0
       & forall k : key_t do !requester[k].outstanding endforall;
end;

function finished() : boolean;
begin
  return quiescent()
       & strays_sent = STRAYS
       & forall k : key_t do requester[k].generation = generations(k) endforall;
end;

rule "finished"
  finished()
==>
begin
end;

-- An entry outlives its traffic only when its owner's last completion was
-- itself dropped.
invariant "entry held after its traffic"
  quiescent() ->
    forall e : entry_t do
      table[e].valid ->
        (owner[e].present & requester[owner[e].key].final_dropped)
    endforall;

invariant "key and count defined on a live entry"
  forall e : entry_t do
    (table[e].valid & !table[e].lost_allocation) ->
      (!isundefined(table[e].key) & !isundefined(table[e].remaining))
  endforall;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for i : slot_t do
    clear_message(queue[i]);
  endfor;
  queue_count := 0;

  for e : entry_t do
    table[e].valid           := false;
    table[e].lost_lookup     := false;
    table[e].lost_allocation := false;
    undefine_data(table[e]);
    owner[e].present := false;
    undefine owner[e].key;
    undefine owner[e].generation;
  endfor;

  for k : key_t do
    requester[k].outstanding   := false;
    requester[k].generation    := 0;
    requester[k].affected      := false;
    requester[k].final_dropped := false;
    undefine requester[k].remaining;
  endfor;

  strays_sent := 0;
end;
