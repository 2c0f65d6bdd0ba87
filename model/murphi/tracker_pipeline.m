-- ----------------------------------------------------------------------
-- tracker_pipeline.m  Tag tracker bank pipeline, cycle by cycle
-- ----------------------------------------------------------------------

const
  ROWS          : 2;
  KEYS          : 2;
  QUEUE_DEPTH   : 2;
  ALLOCATIONS   : 3;
  COMPLETIONS   : 3;
  REQUEST_BYTES : 3;
  ARRIVALS      : 4;

type
  row_t       : scalarset(ROWS);
  key_t       : scalarset(KEYS);
  bytes_t     : 0..REQUEST_BYTES;
  slot_t      : 0..QUEUE_DEPTH-1;
  count_t     : 0..QUEUE_DEPTH;
  arrival_t   : 0..ARRIVALS-1;
  arrivals_t  : 0..ARRIVALS;
  candidate_t : 0..QUEUE_DEPTH+ARRIVALS-1;
  issued_t    : 0..3;

  kind_t      : enum { LOOKUP, ALLOCATION };

  -- Completions of a three-byte request, one byte each
  piece_t : enum { NONE, FIRST, SECOND, LAST };

  data_t : record
    key       : key_t;
    remaining : bytes_t;
  end;

  view_t : record
    valid           : boolean;
    lost_lookup     : boolean;
    lost_allocation : boolean;
    data            : data_t;
  end;

  op_t : record
    present         : boolean;
    kind            : kind_t;
    row             : row_t;
    key             : key_t;
    first           : piece_t;
    second          : piece_t;
    mark_lookup     : boolean;
    mark_allocation : boolean;
    expected        : view_t;
    issued_after    : issued_t;
  end;

var
  queue              : array [slot_t] of op_t;
  queue_count        : count_t;
  arrivals           : array [arrival_t] of op_t;
  arrival_count      : arrivals_t;

  t1                 : op_t;
  t1_read            : data_t;
  t2                 : op_t;
  t2_view            : view_t;
  t2_killed          : boolean;
  t3_wrote           : boolean;
  t3_row             : row_t;
  t3_data            : data_t;

  macro              : array [row_t] of data_t;
  valid              : array [row_t] of boolean;
  lost_lookup        : array [row_t] of boolean;
  lost_allocation    : array [row_t] of boolean;

  reference          : array [row_t] of view_t;
  issued_allocations : array [row_t] of issued_t;
  allocations_left   : 0..ALLOCATIONS;
  completions_left   : 0..COMPLETIONS;
  head_wait          : 0..2;

-- ----------------------------------------------------------------------
-- Completion arithmetic, shared by the pipeline and the reference
-- ----------------------------------------------------------------------

function byte_count(piece : piece_t) : bytes_t;
begin
  switch piece
  case FIRST:
    return 3;
  case SECOND:
    return 2;
  else
    return 1;
  endswitch;
end;

function contribution(piece : piece_t) : bytes_t;
begin
  return 1;
end;

function header_last(piece : piece_t) : boolean;
begin
  return contribution(piece) = byte_count(piece);
end;

procedure normalize(var v : view_t);
begin
  if !v.valid then
    v.lost_lookup     := false;
    v.lost_allocation := false;
  endif;
  if !v.valid | v.lost_allocation then
    undefine v.data;
  endif;
end;

procedure complete(var v : view_t; key : key_t; piece : piece_t);
begin
  if !v.valid then
    return;
  endif;

  if v.lost_allocation then
    if header_last(piece) then
      v.valid := false;
    endif;
  elsif v.data.key = key then
    if header_last(piece) then
      v.valid := false;
    else
      v.data.remaining := byte_count(piece) - contribution(piece);
    endif;
  endif;

  normalize(v);
end;

procedure apply_marks(var v : view_t; lookup : boolean; allocation : boolean);
begin
  if lookup & v.valid then
    v.lost_lookup := true;
  endif;
  if allocation then
    v.valid           := true;
    v.lost_allocation := true;
  endif;
  normalize(v);
end;

procedure allocate(var v : view_t; key : key_t);
begin
  v.valid           := true;
  v.lost_lookup     := false;
  v.lost_allocation := false;
  v.data.key       := key;
  v.data.remaining := REQUEST_BYTES;
end;

function same_view(a : view_t; b : view_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  if a.lost_allocation != b.lost_allocation then
    return false;
  endif;
  if a.lost_allocation then
    return true;
  endif;
  return a.data.key = b.data.key
       & a.data.remaining = b.data.remaining
       & a.lost_lookup = b.lost_lookup;
end;

function matches(v : view_t; key : key_t) : boolean;
begin
  if !v.valid | v.lost_allocation then
    return false;
  endif;
  return v.data.key = key;
end;

-- The write port is held by every lookup in T2 whose header does not end
-- it, so allocation issue never waits on the T2 check result.
function reserves_write_port(op : op_t) : boolean;
begin
  if !op.present then
    return false;
  endif;
  if op.kind != LOOKUP then
    return false;
  endif;
  if header_last(op.first) then
    return false;
  endif;
  return op.second = NONE | !header_last(op.second);
end;

function entry_view(row : row_t) : view_t;
var
  v : view_t;
begin
  v.valid           := valid[row];
  v.lost_lookup     := lost_lookup[row];
  v.lost_allocation := lost_allocation[row];
  v.data            := macro[row];
  normalize(v);
  return v;
end;

procedure store_view(row : row_t; v : view_t);
begin
  valid[row]           := v.valid;
  lost_lookup[row]     := v.lost_lookup;
  lost_allocation[row] := v.lost_allocation;
  if !v.valid | v.lost_allocation then
    undefine macro[row];
  endif;
end;

-- ----------------------------------------------------------------------
-- Arrivals of one cycle: completions first, then requests
-- ----------------------------------------------------------------------

function lookups_arrived() : arrivals_t;
var
  n : arrivals_t;
begin
  n := 0;
  for i : arrival_t do
    if i < arrival_count then
      if arrivals[i].kind = LOOKUP then
        n := n + 1;
        if arrivals[i].second != NONE then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function allocations_arrived() : arrivals_t;
var
  n : arrivals_t;
begin
  n := 0;
  for i : arrival_t do
    if i < arrival_count then
      if arrivals[i].kind = ALLOCATION then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Two completions of one entry in one cycle carry one key here
function completion_allowed(row : row_t; key : key_t) : boolean;
begin
  if completions_left = 0 | allocations_arrived() > 0 | lookups_arrived() >= 2 then
    return false;
  endif;
  if arrival_count > 0 then
    if arrivals[arrival_count - 1].row = row then
      return arrivals[arrival_count - 1].key = key;
    endif;
  endif;
  return true;
end;

ruleset row : row_t; key : key_t; piece : piece_t do

  rule "completion"
    piece != NONE & completion_allowed(row, key)
  ==>
  var
    merge : boolean;
  begin
    merge := false;
    if arrival_count > 0 then
      merge := arrivals[arrival_count - 1].row = row;
    endif;

    if merge then
      -- Two completions of one cycle to one entry form one lookup
      arrivals[arrival_count - 1].second := piece;
      completions_left := completions_left - 1;
    else
      undefine arrivals[arrival_count];
      arrivals[arrival_count].present         := true;
      arrivals[arrival_count].kind            := LOOKUP;
      arrivals[arrival_count].row             := row;
      arrivals[arrival_count].key             := key;
      arrivals[arrival_count].first           := piece;
      arrivals[arrival_count].second          := NONE;
      arrivals[arrival_count].mark_lookup     := false;
      arrivals[arrival_count].mark_allocation := false;
      arrival_count    := arrival_count + 1;
      completions_left := completions_left - 1;
    endif;
  end;

endruleset;

ruleset row : row_t; key : key_t do

  rule "request"
    allocations_left > 0 & allocations_arrived() < 2 & arrival_count < ARRIVALS
  ==>
  begin
    undefine arrivals[arrival_count];
    arrivals[arrival_count].present         := true;
    arrivals[arrival_count].kind            := ALLOCATION;
    arrivals[arrival_count].row             := row;
    arrivals[arrival_count].key             := key;
    arrivals[arrival_count].mark_lookup     := false;
    arrivals[arrival_count].mark_allocation := false;
    arrival_count    := arrival_count + 1;
    allocations_left := allocations_left - 1;
  end;

endruleset;

-- ----------------------------------------------------------------------
-- One core cycle of the bank
-- ----------------------------------------------------------------------

rule "clock"
  true
==>
var
  candidates      : array [candidate_t] of op_t;
  candidate_count : 0..QUEUE_DEPTH+ARRIVALS;
  old_count       : count_t;
  first_kept      : 0..1;
  kept_end        : 0..QUEUE_DEPTH+ARRIVALS;
  issue           : boolean;
  t0              : op_t;
  read_data       : data_t;
  target          : -1..QUEUE_DEPTH+ARRIVALS;
  at_once_lookup  : array [row_t] of boolean;
  at_once_alloc   : array [row_t] of boolean;
  before          : view_t;
  after           : view_t;
  live            : view_t;
  killed          : boolean;
  write_back      : boolean;
  freed           : boolean;
  next_t2         : op_t;
  next_view       : view_t;
  next_killed     : boolean;
  v               : view_t;
begin
  -- Candidates in arrival order
  old_count       := queue_count;
  candidate_count := 0;
  for i : slot_t do
    if i < queue_count then
      candidates[candidate_count] := queue[i];
      candidate_count := candidate_count + 1;
    endif;
  endfor;
  for i : arrival_t do
    if i < arrival_count then
      candidates[candidate_count] := arrivals[i];
      candidate_count := candidate_count + 1;
    endif;
  endfor;

  -- T0 arbitration; a write-back takes the port before an allocation
  issue := false;
  if candidate_count > 0 then
    issue := !(candidates[0].kind = ALLOCATION & reserves_write_port(t2));
  endif;
  if candidate_count > 0 & !issue then
    assert head_wait < 2 "queue head starved";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  endif;

  first_kept := 0;
  if issue then
    first_kept := 1;
  endif;
  kept_end := candidate_count;
  if kept_end > first_kept + QUEUE_DEPTH then
    kept_end := first_kept + QUEUE_DEPTH;
  endif;

  -- Sequential reference, one operation at a time in arrival order
  for i : candidate_t do
    if i >= old_count & i < candidate_count then
      alias c : candidates[i] do
        if i < kept_end then
          if c.kind = LOOKUP then
            c.expected := reference[c.row];
            complete(reference[c.row], c.key, c.first);
            if c.second != NONE then
              complete(reference[c.row], c.key, c.second);
            endif;
          else
            allocate(reference[c.row], c.key);
          endif;
        else
          apply_marks(reference[c.row], c.kind = LOOKUP, c.kind = ALLOCATION);
        endif;
      endalias;
    endif;
  endfor;

  -- Drop marks go to the youngest older operation of the same row
  for r : row_t do
    at_once_lookup[r] := false;
    at_once_alloc[r]  := false;
  endfor;
  for i : candidate_t do
    if i >= kept_end & i < candidate_count then
      target := -1;
      for j : candidate_t do
        if j < kept_end then
          if candidates[j].row = candidates[i].row then
            target := j;
          endif;
        endif;
      endfor;
      if target >= 0 then
        if candidates[i].kind = LOOKUP then
          candidates[target].mark_lookup := true;
        else
          candidates[target].mark_allocation := true;
        endif;
      elsif t1.present & t1.row = candidates[i].row then
        if candidates[i].kind = LOOKUP then
          t1.mark_lookup := true;
        else
          t1.mark_allocation := true;
        endif;
      elsif candidates[i].kind = LOOKUP then
        at_once_lookup[candidates[i].row] := true;
      else
        at_once_alloc[candidates[i].row] := true;
      endif;
    endif;
  endfor;

  undefine t0;
  t0.present := false;
  if issue then
    t0 := candidates[0];
  endif;

  -- T2: check, subtract, write back
  killed     := false;
  write_back := false;
  freed      := false;
  if t2.present & t2.kind = LOOKUP then
    before := t2_view;
    assert same_view(before, t2.expected)
      "lookup saw another entry state than the sequential reference";

    after := before;
    complete(after, t2.key, t2.first);
    if t2.second != NONE then
      complete(after, t2.key, t2.second);
    endif;
    write_back := matches(before, t2.key) & after.valid & !after.lost_allocation;
    freed      := before.valid & !after.valid;

    live := after;
    apply_marks(live, t2.mark_lookup, t2.mark_allocation);

    killed := t2_killed;
    if t0.present & t0.kind = ALLOCATION & t0.row = t2.row then
      killed := true;
    endif;

    if !killed & (write_back | freed) then
      assert issued_allocations[t2.row] = t2.issued_after
        "write-back or valid clear after a younger allocation";
    endif;
    if !killed & write_back then
      assert !(t0.present & t0.kind = ALLOCATION) "two writes on one port";
    endif;
  endif;

  -- T1: read registers take the live T2 result, else the written-back
  -- value, else the macro data
  undefine next_t2;
  next_t2.present := false;
  undefine next_view;
  next_killed := false;
  if t1.present & t1.kind = LOOKUP then
    next_t2                   := t1;
    next_view.valid           := valid[t1.row];
    next_view.lost_lookup     := lost_lookup[t1.row];
    next_view.lost_allocation := lost_allocation[t1.row];
    next_view.data            := t1_read;
    if t3_wrote & t3_row = t1.row then
      next_view.data := t3_data;
    endif;
    if t2.present & t2.kind = LOOKUP & t2.row = t1.row then
      next_view := live;
    endif;
    normalize(next_view);
    if t0.present & t0.kind = ALLOCATION & t0.row = t1.row then
      next_killed := true;
    endif;
  endif;

  -- A read in the cycle of a write returns the old data
  undefine read_data;
  if t0.present & t0.kind = LOOKUP then
    read_data       := macro[t0.row];
    t0.issued_after := issued_allocations[t0.row];
  endif;

  -- End of cycle: T2 update, then the T0 allocation, then marks at once
  t3_wrote := false;
  undefine t3_row;
  undefine t3_data;
  if t2.present & t2.kind = LOOKUP & !killed then
    if write_back then
      macro[t2.row] := after.data;
      t3_wrote      := true;
      t3_row        := t2.row;
      t3_data       := after.data;
    endif;
    if freed then
      valid[t2.row]           := false;
      lost_lookup[t2.row]     := false;
      lost_allocation[t2.row] := false;
      undefine macro[t2.row];
    endif;
    if t2.mark_lookup | t2.mark_allocation then
      v := entry_view(t2.row);
      apply_marks(v, t2.mark_lookup, t2.mark_allocation);
      store_view(t2.row, v);
    endif;
  endif;

  if t0.present & t0.kind = ALLOCATION then
    v := entry_view(t0.row);
    allocate(v, t0.key);
    macro[t0.row] := v.data;
    apply_marks(v, t0.mark_lookup, t0.mark_allocation);
    store_view(t0.row, v);
    issued_allocations[t0.row] := (issued_allocations[t0.row] + 1) % 4;
    undefine t0;
    t0.present := false;
  endif;

  for r : row_t do
    if at_once_lookup[r] | at_once_alloc[r] then
      v := entry_view(r);
      apply_marks(v, at_once_lookup[r], at_once_alloc[r]);
      store_view(r, v);
    endif;
  endfor;

  -- Stage registers
  t2        := next_t2;
  t2_view   := next_view;
  t2_killed := next_killed;
  t1        := t0;
  t1_read   := read_data;

  for i : slot_t do
    undefine queue[i];
  endfor;
  queue_count := kept_end - first_kept;
  for i : slot_t do
    if i < queue_count then
      queue[i] := candidates[first_kept + i];
    endif;
  endfor;

  for i : arrival_t do
    undefine arrivals[i];
  endfor;
  arrival_count := 0;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function row_busy(row : row_t) : boolean;
begin
  if t1.present then
    if t1.row = row then
      return true;
    endif;
  endif;
  if t2.present then
    if t2.row = row then
      return true;
    endif;
  endif;
  for i : slot_t do
    if i < queue_count then
      if queue[i].row = row then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function row_matches(row : row_t) : boolean;
var
  v : view_t;
begin
  v := entry_view(row);
  return same_view(v, reference[row]);
end;

invariant "idle row matches the sequential reference"
  arrival_count = 0 ->
    forall r : row_t do
      row_busy(r) | row_matches(r)
    endforall;

liveness "bank drains"
  queue_count = 0 & !t1.present & !t2.present;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for i : slot_t do
    undefine queue[i];
  endfor;
  queue_count := 0;
  for i : arrival_t do
    undefine arrivals[i];
  endfor;
  arrival_count := 0;

  undefine t1;
  t1.present := false;
  undefine t1_read;
  undefine t2;
  t2.present := false;
  undefine t2_view;
  t2_killed := false;
  t3_wrote  := false;
  undefine t3_row;
  undefine t3_data;

  for r : row_t do
    undefine macro[r];
    valid[r]              := false;
    lost_lookup[r]        := false;
    lost_allocation[r]    := false;
    undefine reference[r];
    reference[r].valid    := false;
    normalize(reference[r]);
    issued_allocations[r] := 0;
  endfor;

  allocations_left := ALLOCATIONS;
  completions_left := COMPLETIONS;
  head_wait        := 0;
end;
