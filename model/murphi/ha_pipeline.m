-- Ordering pipeline model

-- sizes
const
  ENTRIES : 3;
  STREAMS : 2;
  LINES : 2;
  WRITES : 5;

-- Holding w_cpl_ready high halves the choices each cycle.
const
  COMPLETION_PORT_STALLS : false;

-- Each switch breaks one rule. All must stay false except in the broken runs.
const
  ALLOCATION_COUNT_IGNORES_ACK : false;
  FREE_CHOICE_FROM_VALID_ONLY : false;
  PICK_BYPASS_MISSING : false;
  EMPTY_STREAM_BYPASS_MISSING : false;
  MATCH_KEEPS_TAIL : false;
  WAIT_FLAG_IGNORED : false;
  ACK_DECREMENTS_WHOLE_STREAM : false;
  COMPLETION_AT_PICK : false;
  COMPLETION_IGNORES_COUNT : false;
  NEWEST_FROM_RUN_START : false;
  READY_KEEPS_FREED_ENTRIES : false;
  CREDIT_RETURN_ONE_PER_COMPLETION : false;
  STRAY_ACK : false;

type
  entry_t : 0..ENTRIES-1;
  stream_t : 0..STREAMS-1;
  line_t : 0..LINES-1;
  write_t : 0..WRITES-1;
  write_count_t : 0..WRITES;
  older_t : 0..ENTRIES-1;
  credit_t : 0..ENTRIES;
  beats_t : 0..2;
  header_choice_t : 0..STREAMS*LINES;
  entry_choice_t : 0..ENTRIES;
  stall_choice_t : 0..(COMPLETION_PORT_STALLS ? 1 : 0);

  -- tracker entry
  Entry : record
    valid : boolean;
    line : line_t;
    tail : boolean;
    predecessor : entry_t;
    wait : boolean;
    picked : boolean;
    beats : beats_t;
    committed : boolean;
    stream : stream_t;
    next : entry_t;
    older : older_t;
    sequence : write_t;
    data : write_t;
    write : write_t;
  end;

  -- stream order list
  Stream : record
    head : entry_t;
    tail : entry_t;
    uncommitted : credit_t;
  end;

  Header : record
    valid : boolean;
    stream : stream_t;
    line : line_t;
    sequence : write_t;
    write : write_t;
  end;

  Completion : record
    valid : boolean;
    stream : stream_t;
    count : 1..ENTRIES;
    sequence : write_t;
  end;

  Slice : record
    entry : array[entry_t] of Entry;
    stream : array[stream_t] of Stream;
    header : Header;
    free_choice : entry_t;
    ack_tag : entry_t;
    beat_queue : array[entry_t] of entry_t;
    ready_order : array[stream_t] of stream_t;
    completion : Completion;
    credit_return : credit_t;
  end;

  Agent : record
    credits : credit_t;
    sent : write_count_t;
    sequence : array[stream_t] of write_count_t;
  end;

var
  slice : Slice;
  agent : Agent;

  -- memory controller
  outstanding : array[entry_t] of boolean;
  memory : array[line_t] of write_t;

  -- checker state
  acked : array[entry_t] of boolean;
  completed : array[stream_t] of write_count_t;
  beat_write : write_count_t;

function completable(s : Slice; e : entry_t) : boolean;
begin
  return s.entry[e].valid
         & (s.entry[e].committed | (COMPLETION_AT_PICK & s.entry[e].picked))
         & (s.entry[e].older = 0 | COMPLETION_IGNORES_COUNT);
end;

function eligible(e : entry_t) : boolean;
begin
  return slice.entry[e].valid & slice.entry[e].beats = 2
         & !slice.entry[e].picked & (!slice.entry[e].wait | WAIT_FLAG_IGNORED);
end;

-- check the choices against the flops
function legal(header : header_choice_t; beat : boolean; pick : entry_choice_t;
               ack : entry_choice_t; stall : stall_choice_t) : boolean;
begin
  if stall = 1 & !slice.completion.valid then return false; end;
  if ack != ENTRIES then
    if !outstanding[ack] & !STRAY_ACK then return false; end;
  end;
  if pick != ENTRIES then
    if !eligible(pick) then return false; end;
  end;
  if beat & isundefined(slice.beat_queue[0]) then return false; end;
  if header != 0 then
    if agent.sent = WRITES | agent.credits = 0 then return false; end;
    if slice.header.valid & isundefined(slice.free_choice) then return false; end;
  end;
  return true;
end;

-- Memory takes a line in arrival order when no older write to it waits to be picked.
function in_arrival_order(s : Slice; l : line_t; data : write_t) : boolean;
begin
  if !isundefined(memory[l]) then
    if memory[l] >= data then return false; end;
  end;
  for e : entry_t do
    if s.entry[e].valid then
      if s.entry[e].line = l & s.entry[e].write < data & !s.entry[e].picked then
        return false;
      end;
    end;
  end;
  return true;
end;

function live_entries() : credit_t;
var n : credit_t;
begin
  n := 0;
  for e : entry_t do
    if slice.entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

function quiescent() : boolean;
begin
  return agent.sent = WRITES & agent.credits = ENTRIES & live_entries() = 0
         & !slice.header.valid & !slice.completion.valid
         & slice.credit_return = 0 & isundefined(slice.ack_tag);
end;

-- walk a stream list against the live entries
function list_intact(s : stream_t) : boolean;
var members : credit_t;
    visited : credit_t;
    e : entry_t;
    done : boolean;
begin
  members := 0;
  for x : entry_t do
    if slice.entry[x].valid & slice.entry[x].stream = s then members := members + 1; end;
  end;
  if isundefined(slice.stream[s].head) | isundefined(slice.stream[s].tail) then
    return members = 0 & isundefined(slice.stream[s].head)
           & isundefined(slice.stream[s].tail);
  end;

  e := slice.stream[s].head;
  visited := 0;
  done := false;
  while !done do
    if !slice.entry[e].valid then return false; end;
    if slice.entry[e].stream != s then return false; end;
    if visited = members then return false; end;
    visited := visited + 1;
    if isundefined(slice.entry[e].next) then
      done := true;
    else
      if slice.entry[slice.entry[e].next].sequence <= slice.entry[e].sequence then
        return false;
      end;
      e := slice.entry[e].next;
    end;
  end;
  return e = slice.stream[s].tail & visited = members;
end;

procedure reset();
begin
  undefine slice;
  for e : entry_t do
    slice.entry[e].valid := false;
    outstanding[e] := false;
    acked[e] := false;
  end;
  for s : stream_t do
    slice.stream[s].uncommitted := 0;
    agent.sequence[s] := 0;
    completed[s] := 0;
  end;
  slice.header.valid := false;
  slice.free_choice := 0;
  slice.completion.valid := false;
  slice.credit_return := 0;
  agent.credits := ENTRIES;
  agent.sent := 0;
  undefine memory;
  beat_write := 0;
end;

startstate "reset"
begin
  reset();
end;

ruleset header : header_choice_t; beat : boolean; pick : entry_choice_t;
        ack : entry_choice_t; stall : stall_choice_t do
rule "cycle"
  legal(header, beat, pick, ack, stall)
==>
var
  accept : boolean;
  old : Slice;
  completing : boolean;
  done_stream : stream_t;
  freeing : array[entry_t] of boolean;
  freed : credit_t;
  run_end : entry_t;
  reported : entry_t;
  committing : boolean;
  commit_stream : stream_t;
  acked_entry : entry_t;
  allocating : boolean;
  new_entry : entry_t;
  new_stream : stream_t;
  match : entry_t;
  matches : credit_t;
  older : credit_t;
  target : entry_t;
  line : line_t;
  queued : credit_t;
  ready_next : array[stream_t] of boolean;
  kept : array[stream_t] of stream_t;
  kept_count : credit_t;
  found : boolean;
begin
  -- Every register below is computed from this copy of the flops at the clock edge.
  accept := stall = 0;
  old := slice;

  -- pick a completion and find its run
  completing := !isundefined(old.ready_order[0])
                & (!old.completion.valid | accept);
  freed := 0;
  for e : entry_t do freeing[e] := false; end;
  if completing then
    done_stream := old.ready_order[0];
    for e : entry_t do
      if completable(old, e) & old.entry[e].stream = done_stream then
        freeing[e] := true;
        freed := freed + 1;
      end;
    end;
    assert freed > 0 "completion without a write";

    for e : entry_t do
      if freeing[e] then
        if isundefined(old.entry[e].next) then
          run_end := e;
        elsif !freeing[old.entry[e].next] then
          run_end := e;
        end;
      end;
    end;

    -- check stream order of the run
    for e : entry_t do
      if freeing[e] then
        assert acked[e] "completion before its write was committed";
        assert old.entry[e].sequence >= completed[done_stream]
               & old.entry[e].sequence < completed[done_stream] + freed
               "completion out of stream order";
      end;
    end;
    reported := run_end;
    if NEWEST_FROM_RUN_START then reported := old.stream[done_stream].head; end;
    assert old.entry[reported].sequence = completed[done_stream] + freed - 1
           "completion reports the wrong newest write";
    completed[done_stream] := completed[done_stream] + freed;
  end;

  -- apply the registered ack
  committing := !isundefined(old.ack_tag);
  if committing then
    acked_entry := old.ack_tag;
    assert old.entry[acked_entry].valid & old.entry[acked_entry].picked
           & !old.entry[acked_entry].committed
           "ack for an entry never sent east";
    commit_stream := old.entry[acked_entry].stream;
    slice.entry[acked_entry].committed := true;
    slice.stream[commit_stream].uncommitted := old.stream[commit_stream].uncommitted - 1;
    -- A younger write of the stream always counts more older writes than the acked one.
    for j : entry_t do
      if j != acked_entry & old.entry[j].valid & old.entry[j].stream = commit_stream then
        if old.entry[j].older > old.entry[acked_entry].older | ACK_DECREMENTS_WHOLE_STREAM then
          assert old.entry[j].older > 0 "older count underflow";
          slice.entry[j].older := old.entry[j].older - 1;
        end;
      end;
    end;
  end;

  -- register an ack from memory
  if ack != ENTRIES then
    slice.ack_tag := ack;
    outstanding[ack] := false;
    acked[ack] := true;
  else
    undefine slice.ack_tag;
  end;

  -- send the picked entry east
  if pick != ENTRIES then
    slice.entry[pick].picked := true;
    for j : entry_t do
      if old.entry[j].valid & !isundefined(old.entry[j].predecessor) then
        if old.entry[j].predecessor = pick then
          slice.entry[j].wait := false;
        end;
      end;
    end;
    outstanding[pick] := true;
    line := old.entry[pick].line;
    assert in_arrival_order(old, line, old.entry[pick].data) "memory write out of arrival order";
    memory[line] := old.entry[pick].data;
  end;

  -- write one beat
  if beat then
    target := old.beat_queue[0];
    if old.entry[target].beats = 0 then
      slice.entry[target].beats := 1;
    else
      slice.entry[target].beats := 2;
      slice.entry[target].data := beat_write;
      beat_write := beat_write + 1;
      undefine slice.beat_queue;
      for i : entry_t do
        if i > 0 & !isundefined(old.beat_queue[i]) then
          slice.beat_queue[i - 1] := old.beat_queue[i];
        end;
      end;
    end;
  end;

  -- search and allocate
  allocating := old.header.valid & !isundefined(old.free_choice);
  if allocating then
    new_entry := old.free_choice;
    new_stream := old.header.stream;
    assert !old.entry[new_entry].valid "entry allocated while owned by another write";

    matches := 0;
    for e : entry_t do
      if old.entry[e].valid & old.entry[e].tail & old.entry[e].line = old.header.line then
        matches := matches + 1;
        match := e;
      end;
    end;
    assert matches <= 1 "two tails for one line";

    undefine slice.entry[new_entry];
    slice.entry[new_entry].valid := true;
    slice.entry[new_entry].line := old.header.line;
    slice.entry[new_entry].tail := true;
    slice.entry[new_entry].wait := false;
    slice.entry[new_entry].picked := false;
    slice.entry[new_entry].beats := 0;
    slice.entry[new_entry].committed := false;
    slice.entry[new_entry].stream := new_stream;
    slice.entry[new_entry].sequence := old.header.sequence;
    slice.entry[new_entry].write := old.header.write;
    acked[new_entry] := false;

    -- link the predecessor
    if matches = 1 then
      slice.entry[new_entry].predecessor := match;
      if !MATCH_KEEPS_TAIL then slice.entry[match].tail := false; end;
      if !old.entry[match].picked then
        if pick = match & !PICK_BYPASS_MISSING then
          slice.entry[new_entry].wait := false;
        else
          slice.entry[new_entry].wait := true;
        end;
      end;
      cover "predecessor picked in the search cycle" pick = match;
      cover "predecessor freed in the search cycle" freeing[match];
    end;

    -- count older uncommitted writes
    older := old.stream[new_stream].uncommitted;
    if committing then
      if commit_stream = new_stream then
        if !ALLOCATION_COUNT_IGNORES_ACK then older := older - 1; end;
      end;
      cover "ack of the same stream in the allocation cycle" commit_stream = new_stream;
    end;
    slice.entry[new_entry].older := older;
    slice.stream[new_stream].uncommitted := slice.stream[new_stream].uncommitted + 1;

    -- queue the line for its beats
    queued := 0;
    for i : entry_t do
      if !isundefined(slice.beat_queue[i]) then queued := queued + 1; end;
    end;
    slice.beat_queue[queued] := new_entry;

    cover "back-to-back headers" header != 0;
  end;

  -- register the next header
  if header != 0 then
    slice.header.valid := true;
    slice.header.stream := (header - 1) / LINES;
    slice.header.line := (header - 1) % LINES;
    slice.header.sequence := agent.sequence[slice.header.stream];
    slice.header.write := agent.sent;
    agent.sequence[slice.header.stream] := agent.sequence[slice.header.stream] + 1;
    agent.sent := agent.sent + 1;
  elsif allocating then
    undefine slice.header;
    slice.header.valid := false;
  end;

  -- return credits
  agent.credits := agent.credits + old.credit_return;
  if header != 0 then agent.credits := agent.credits - 1; end;
  slice.credit_return := freed;
  if CREDIT_RETURN_ONE_PER_COMPLETION & completing then slice.credit_return := 1; end;

  -- choose the next free entry
  undefine slice.free_choice;
  for e : entry_t do
    if isundefined(slice.free_choice) & !old.entry[e].valid then
      if !allocating | e != new_entry | FREE_CHOICE_FROM_VALID_ONLY then
        slice.free_choice := e;
      end;
    end;
  end;

  -- register the completion
  if completing then
    slice.completion.valid := true;
    slice.completion.stream := done_stream;
    slice.completion.count := freed;
    slice.completion.sequence := old.entry[reported].sequence;
  elsif accept then
    undefine slice.completion;
    slice.completion.valid := false;
  end;

  -- unlink the completed run
  if completing then
    if old.stream[done_stream].tail = run_end then
      undefine slice.stream[done_stream].head;
      undefine slice.stream[done_stream].tail;
    elsif isundefined(old.entry[run_end].next) then
      undefine slice.stream[done_stream].head;
    else
      slice.stream[done_stream].head := old.entry[run_end].next;
    end;
  end;

  -- append the new entry to its stream
  if allocating then
    if EMPTY_STREAM_BYPASS_MISSING then
      if isundefined(old.stream[new_stream].tail) then
        slice.stream[new_stream].head := new_entry;
      else
        slice.entry[old.stream[new_stream].tail].next := new_entry;
      end;
    else
      if completing then
        cover "stream emptied in its allocation cycle"
          done_stream = new_stream & isundefined(slice.stream[new_stream].tail);
      end;
      if isundefined(slice.stream[new_stream].tail) then
        slice.stream[new_stream].head := new_entry;
      else
        slice.entry[slice.stream[new_stream].tail].next := new_entry;
      end;
    end;
    slice.stream[new_stream].tail := new_entry;
  end;

  -- free the run
  for e : entry_t do
    if freeing[e] then
      undefine slice.entry[e];
      slice.entry[e].valid := false;
      acked[e] := false;
    end;
  end;

  -- register the streams with a run end
  for s : stream_t do ready_next[s] := false; end;
  for e : entry_t do
    if completable(old, e) & (!freeing[e] | READY_KEEPS_FREED_ENTRIES) then
      if isundefined(old.entry[e].next) then
        ready_next[old.entry[e].stream] := true;
      elsif !old.entry[old.entry[e].next].committed then
        ready_next[old.entry[e].stream] := true;
      end;
    end;
  end;

  -- keep ready streams oldest first
  undefine kept;
  kept_count := 0;
  for i : stream_t do
    if !isundefined(old.ready_order[i]) then
      if !(completing & i = 0) & ready_next[old.ready_order[i]] then
        kept[kept_count] := old.ready_order[i];
        kept_count := kept_count + 1;
      end;
    end;
  end;
  for s : stream_t do
    if ready_next[s] then
      found := false;
      for i : stream_t do
        if !isundefined(kept[i]) then
          if kept[i] = s then found := true; end;
        end;
      end;
      if !found then
        kept[kept_count] := s;
        kept_count := kept_count + 1;
      end;
    end;
  end;
  slice.ready_order := kept;
end;
end;

-- Leave the final state by a new run so that the stuttering check flags every other dead end.
rule "restart after the last completion"
  quiescent()
==>
begin
  reset();
end;

invariant "credits conserved"
  agent.credits + slice.credit_return + live_entries()
  + (slice.header.valid ? 1 : 0) = ENTRIES;

invariant "stream lists intact"
  forall s : stream_t do list_intact(s) end;

cover "tracker full" live_entries() = ENTRIES;
-- With one ack a cycle, only a completion stall can leave two streams waiting.
cover "both streams ready" !COMPLETION_PORT_STALLS | !isundefined(slice.ready_order[1]);
