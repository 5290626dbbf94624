-- Ordering message model

-- sizes
const
  ENTRIES : 3;
  STREAMS : 2;
  LINES : 2;
  WRITES : 6;

-- Each switch breaks one rule. All must stay false except in the broken runs.
const
  CREDIT_AT_COMMIT : false;
  CREDIT_FROM_FREE_COUNT : false;
  ENTRY_FREE_ONCE_SENT : false;
  MATCH_KEEPS_TAIL : false;
  WAIT_FLAG_IGNORED : false;
  ACK_DECREMENTS_WHOLE_STREAM : false;
  COMPLETION_AT_PICK : false;
  COMPLETION_IGNORES_COUNT : false;
  CREDIT_RETURN_ONE_PER_COMPLETION : false;
  STRAY_ACK : false;

type
  entry_t : scalarset(ENTRIES);
  stream_t : scalarset(STREAMS);
  line_t : scalarset(LINES);
  write_t : 0..WRITES-1;
  write_count_t : 0..WRITES;
  credit_t : 0..ENTRIES;
  older_t : 0..ENTRIES-1;
  slot_t : 0..ENTRIES-1;

  Phase : enum { FREE, READY, SENT, COMMITTED };

  Entry : record
    phase : Phase;
    line : line_t;
    tail : boolean;
    predecessor : entry_t;
    wait : boolean;
    stream : stream_t;
    next : entry_t;
    older : older_t;
    sequence : write_t;
    data : write_t;
  end;

  Stream : record
    head : entry_t;
    tail : entry_t;
    uncommitted : credit_t;
  end;

  -- header and both beats
  WriteMessage : record
    stream : stream_t;
    line : line_t;
    sequence : write_t;
    data : write_t;
  end;

  CompletionMessage : record
    stream : stream_t;
    count : 1..ENTRIES;
    sequence : write_t;
  end;

  RequestMessage : record
    tag : entry_t;
    line : line_t;
    data : write_t;
  end;

  WriteChannel : record
    count : credit_t;
    slot : array[slot_t] of WriteMessage;
  end;

  CreditChannel : record
    count : credit_t;
    slot : array[slot_t] of credit_t;
  end;

  CompletionChannel : record
    count : credit_t;
    slot : array[slot_t] of CompletionMessage;
  end;

  RequestChannel : record
    count : credit_t;
    slot : array[slot_t] of RequestMessage;
  end;

  AckChannel : record
    count : credit_t;
    slot : array[slot_t] of entry_t;
  end;

var
  -- slice
  entry : array[entry_t] of Entry;
  stream : array[stream_t] of Stream;

  -- channels
  write_channel : WriteChannel;
  credit_channel : CreditChannel;
  completion_channel : CompletionChannel;
  request_channel : RequestChannel;
  ack_channel : AckChannel;

  -- I/O agent
  credits : credit_t;
  sent : write_count_t;
  sent_sequence : array[stream_t] of write_count_t;
  completed_sequence : array[stream_t] of write_count_t;

  -- memory controller
  outstanding : array[entry_t] of boolean;
  owed_write : array[entry_t] of write_t;
  memory : array[line_t] of write_t;

  -- checker state
  write_stream : array[write_t] of stream_t;
  write_sequence : array[write_t] of write_t;
  committed_write : array[write_t] of boolean;

function free_for_allocation(e : entry_t) : boolean;
begin
  return entry[e].phase = FREE
         | (ENTRY_FREE_ONCE_SENT & (entry[e].phase = SENT | entry[e].phase = COMMITTED));
end;

function completable(e : entry_t) : boolean;
begin
  return (entry[e].phase = COMMITTED | (COMPLETION_AT_PICK & entry[e].phase = SENT))
         & (entry[e].older = 0 | COMPLETION_IGNORES_COUNT);
end;

function free_entries() : credit_t;
var n : credit_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].phase = FREE then n := n + 1; end;
  end;
  return n;
end;

function quiescent() : boolean;
begin
  return sent = WRITES & credits = ENTRIES
         & (forall e : entry_t do entry[e].phase = FREE end)
         & write_channel.count = 0 & credit_channel.count = 0
         & completion_channel.count = 0 & request_channel.count = 0
         & ack_channel.count = 0;
end;

-- Memory takes a line in arrival order when no older write to it waits to be picked.
function in_arrival_order(l : line_t; data : write_t) : boolean;
begin
  if !isundefined(memory[l]) then
    if memory[l] >= data then return false; end;
  end;
  for e : entry_t do
    if entry[e].phase = READY then
      if entry[e].line = l & entry[e].data < data then return false; end;
    end;
  end;
  return true;
end;

procedure send_credit(count : credit_t);
begin
  credit_channel.slot[credit_channel.count] := count;
  credit_channel.count := credit_channel.count + 1;
end;

procedure reset();
begin
  undefine entry;
  for e : entry_t do
    entry[e].phase := FREE;
    outstanding[e] := false;
  end;
  undefine stream;
  for s : stream_t do
    stream[s].uncommitted := 0;
    sent_sequence[s] := 0;
    completed_sequence[s] := 0;
  end;
  undefine write_channel;
  write_channel.count := 0;
  undefine credit_channel;
  credit_channel.count := 0;
  undefine completion_channel;
  completion_channel.count := 0;
  undefine request_channel;
  request_channel.count := 0;
  undefine ack_channel;
  ack_channel.count := 0;
  credits := ENTRIES;
  sent := 0;
  undefine owed_write;
  undefine memory;
  undefine write_stream;
  undefine write_sequence;
  for w : write_t do committed_write[w] := false; end;
end;

startstate "reset"
begin
  reset();
end;

-- send a write from the I/O agent
ruleset s : stream_t; l : line_t do
rule "agent sends a write"
  sent < WRITES & credits > 0
==>
begin
  write_channel.slot[write_channel.count].stream := s;
  write_channel.slot[write_channel.count].line := l;
  write_channel.slot[write_channel.count].sequence := sent_sequence[s];
  write_channel.slot[write_channel.count].data := sent;
  write_channel.count := write_channel.count + 1;
  write_stream[sent] := s;
  write_sequence[sent] := sent_sequence[s];
  sent_sequence[s] := sent_sequence[s] + 1;
  sent := sent + 1;
  credits := credits - 1;
end;
end;

-- take a credit return
rule "agent takes a credit return"
  credit_channel.count > 0
==>
begin
  assert credits + credit_channel.slot[0] <= ENTRIES "credit beyond the entry count";
  credits := credits + credit_channel.slot[0];
  for i : slot_t do
    if i < ENTRIES - 1 & credit_channel.count > i + 1 then
      credit_channel.slot[i] := credit_channel.slot[i + 1];
    else
      undefine credit_channel.slot[i];
    end;
  end;
  credit_channel.count := credit_channel.count - 1;
end;

-- take a completion and check its order
rule "agent takes a completion"
  completion_channel.count > 0
==>
var message : CompletionMessage;
begin
  message := completion_channel.slot[0];
  assert message.sequence = completed_sequence[message.stream] + message.count - 1
         "completion out of stream order";
  for w : write_t do
    if !isundefined(write_stream[w]) then
      if write_stream[w] = message.stream & write_sequence[w] <= message.sequence then
        assert committed_write[w] "completion before its write was committed";
        undefine write_stream[w];
        undefine write_sequence[w];
        committed_write[w] := false;
      end;
    end;
  end;
  completed_sequence[message.stream] := message.sequence + 1;

  for i : slot_t do
    if i < ENTRIES - 1 & completion_channel.count > i + 1 then
      completion_channel.slot[i] := completion_channel.slot[i + 1];
    else
      undefine completion_channel.slot[i];
    end;
  end;
  completion_channel.count := completion_channel.count - 1;
end;

-- allocate an entry
ruleset e : entry_t do
rule "slice allocates a write"
  write_channel.count > 0 & free_for_allocation(e)
==>
var
  message : WriteMessage;
  match : entry_t;
  matches : credit_t;
  s : stream_t;
  tail : entry_t;
begin
  message := write_channel.slot[0];
  s := message.stream;

  -- search the line tails
  matches := 0;
  for j : entry_t do
    if entry[j].phase != FREE & j != e then
      if entry[j].tail & entry[j].line = message.line then
        matches := matches + 1;
        match := j;
      end;
    end;
  end;
  assert matches <= 1 "two tails for one line";

  undefine entry[e];
  entry[e].phase := READY;
  entry[e].line := message.line;
  entry[e].tail := true;
  entry[e].wait := false;
  entry[e].stream := s;
  entry[e].sequence := message.sequence;
  entry[e].data := message.data;
  if matches = 1 then
    entry[e].predecessor := match;
    if !MATCH_KEEPS_TAIL then entry[match].tail := false; end;
    entry[e].wait := entry[match].phase = READY;
  end;

  -- append to the stream list
  entry[e].older := stream[s].uncommitted;
  stream[s].uncommitted := stream[s].uncommitted + 1;
  if isundefined(stream[s].tail) then
    stream[s].head := e;
  else
    tail := stream[s].tail;
    entry[tail].next := e;
  end;
  stream[s].tail := e;

  for i : slot_t do
    if i < ENTRIES - 1 & write_channel.count > i + 1 then
      write_channel.slot[i] := write_channel.slot[i + 1];
    else
      undefine write_channel.slot[i];
    end;
  end;
  write_channel.count := write_channel.count - 1;
end;
end;

-- A write that finds no free entry means a credit came back too early.
rule "slice finds the tracker full"
  write_channel.count > 0 & !(exists e : entry_t do free_for_allocation(e) end)
==>
begin
  assert false "write arrived with the tracker full";
end;

-- send a write east
ruleset e : entry_t do
rule "slice sends a write east"
  entry[e].phase = READY & (!entry[e].wait | WAIT_FLAG_IGNORED)
  & request_channel.count < ENTRIES
==>
begin
  request_channel.slot[request_channel.count].tag := e;
  request_channel.slot[request_channel.count].line := entry[e].line;
  request_channel.slot[request_channel.count].data := entry[e].data;
  request_channel.count := request_channel.count + 1;
  entry[e].phase := SENT;

  -- release the successor
  for j : entry_t do
    if entry[j].phase != FREE & !isundefined(entry[j].predecessor) then
      if entry[j].predecessor = e then entry[j].wait := false; end;
    end;
  end;
end;
end;

-- apply a commit ack
rule "slice takes an ack"
  ack_channel.count > 0
  & (credit_channel.count < ENTRIES | !CREDIT_AT_COMMIT)
==>
var
  t : entry_t;
  s : stream_t;
begin
  t := ack_channel.slot[0];
  assert entry[t].phase = SENT "ack for an entry never sent east";
  entry[t].phase := COMMITTED;
  s := entry[t].stream;
  stream[s].uncommitted := stream[s].uncommitted - 1;

  -- A younger write of the stream always counts more older writes than the acked one.
  for j : entry_t do
    if j != t & entry[j].phase != FREE then
      if entry[j].stream = s
         & (entry[j].older > entry[t].older | ACK_DECREMENTS_WHOLE_STREAM) then
        assert entry[j].older > 0 "older count underflow";
        entry[j].older := entry[j].older - 1;
      end;
    end;
  end;

  if CREDIT_AT_COMMIT then send_credit(1); end;

  for i : slot_t do
    if i < ENTRIES - 1 & ack_channel.count > i + 1 then
      ack_channel.slot[i] := ack_channel.slot[i + 1];
    else
      undefine ack_channel.slot[i];
    end;
  end;
  ack_channel.count := ack_channel.count - 1;
end;

-- complete the run at a stream head
ruleset s : stream_t do
rule "slice completes a run"
  (exists e : entry_t do entry[e].phase != FREE & entry[e].stream = s & completable(e) end)
  & completion_channel.count < ENTRIES
  & credit_channel.count < ENTRIES
==>
var
  freeing : array[entry_t] of boolean;
  freed : credit_t;
  run_end : entry_t;
begin
  freed := 0;
  for e : entry_t do
    freeing[e] := false;
    if entry[e].phase != FREE then
      if entry[e].stream = s & completable(e) then
        freeing[e] := true;
        freed := freed + 1;
      end;
    end;
  end;
  for e : entry_t do
    if freeing[e] then
      if isundefined(entry[e].next) then
        run_end := e;
      elsif !freeing[entry[e].next] then
        run_end := e;
      end;
    end;
  end;

  completion_channel.slot[completion_channel.count].stream := s;
  completion_channel.slot[completion_channel.count].count := freed;
  completion_channel.slot[completion_channel.count].sequence := entry[run_end].sequence;
  completion_channel.count := completion_channel.count + 1;

  -- unlink the run
  if stream[s].tail = run_end then
    undefine stream[s].head;
    undefine stream[s].tail;
  elsif isundefined(entry[run_end].next) then
    undefine stream[s].head;
  else
    stream[s].head := entry[run_end].next;
  end;

  for e : entry_t do
    if freeing[e] then
      undefine entry[e];
      entry[e].phase := FREE;
    end;
  end;

  if CREDIT_FROM_FREE_COUNT then
    send_credit(free_entries());
  elsif CREDIT_RETURN_ONE_PER_COMPLETION then
    send_credit(1);
  elsif !CREDIT_AT_COMMIT then
    send_credit(freed);
  end;
end;
end;

-- write memory
rule "memory takes a request"
  request_channel.count > 0
==>
var message : RequestMessage;
begin
  message := request_channel.slot[0];
  assert !outstanding[message.tag] "tag reused while owed an ack";
  assert in_arrival_order(message.line, message.data) "memory write out of arrival order";
  memory[message.line] := message.data;
  outstanding[message.tag] := true;
  owed_write[message.tag] := message.data;

  for i : slot_t do
    if i < ENTRIES - 1 & request_channel.count > i + 1 then
      request_channel.slot[i] := request_channel.slot[i + 1];
    else
      undefine request_channel.slot[i];
    end;
  end;
  request_channel.count := request_channel.count - 1;
end;

-- return an ack in any order
ruleset e : entry_t do
rule "memory returns an ack"
  outstanding[e] & ack_channel.count < ENTRIES
==>
begin
  ack_channel.slot[ack_channel.count] := e;
  ack_channel.count := ack_channel.count + 1;
  committed_write[owed_write[e]] := true;
  outstanding[e] := false;
  undefine owed_write[e];
end;
end;

-- A stray ack is what a reset of the slice alone would leave behind.
ruleset e : entry_t do
rule "memory returns a stray ack"
  STRAY_ACK & !outstanding[e] & ack_channel.count < ENTRIES
==>
begin
  ack_channel.slot[ack_channel.count] := e;
  ack_channel.count := ack_channel.count + 1;
end;
end;

-- Leave the final state by a new run so that the stuttering check flags every other dead end.
rule "restart after the last completion"
  quiescent()
==>
begin
  reset();
end;

cover "tracker full" forall e : entry_t do entry[e].phase != FREE end;
cover "run of more than one write completed" exists s : stream_t do
  exists e : entry_t do
    entry[e].phase = COMMITTED & entry[e].stream = s & entry[e].older = 0
    & !isundefined(entry[e].next) & entry[entry[e].next].phase = COMMITTED
  end
end;
cover "successor waits for its predecessor" exists e : entry_t do
  entry[e].phase = READY & entry[e].wait
end;
