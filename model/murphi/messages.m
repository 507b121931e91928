-- The bank pipeline is a queue of operations in bank order. Each operation
-- reads and updates the connection atomically when it leaves the queue, so
-- forwarding is taken as correct here (see pipeline.m). A synchronizer is a
-- sample of its source taken at any time.
--
-- RESETS adds a reset of either domain alone at any time.
--
-- DUPLICATE_REPORTED selects the rule for a path duplicate. True is release
-- 1.3, in which it sets the pending bit of its key so that a report operation
-- makes the word again from the current state. False is release 1.2, in which
-- it makes nothing.
--
-- SENDER drives path 0 from a sender with a window of one record. Its words
-- leave ack_data into a network that can lose one word, and one of its own
-- records can be lost on the way in. It sends its oldest unacknowledged
-- sequence again on a timeout, which expires only once nothing of its path is
-- left in the pipeline, the merge buffer, the pending bits, the queue or the
-- network. The timeout is needed because the model has no fairness: a sender
-- that could retransmit at any time would pass any bound while a buffered word
-- is simply never taken. Under the 1.3 rule each loss costs one retransmission
-- (a lost record is sent again and advances the path, a lost word is made again
-- from the pending bit of the retransmission's duplicate), so a third
-- retransmission without an acknowledgment (RETRANSMISSIONS = 2) means that the
-- path has stalled. The count stops at RETRANSMISSION_CEILING, so a run with
-- the bound at the ceiling checks the other properties with a stalled path.
-- Path 1 then also repeats one of its records at any time, which meets the
-- entries, pending bits and reports of its key.
--
-- MUTATION selects a changed design, expected to fail:
--   0  as specified
--   1  a report operation decides what to make when it is inserted
--   2  close returns before the connection's words have left the outputs
--   3  after a reset the mailbox leaves busy on the idle flag alone
--   4  the core reset clears the mailbox result register
--   5  the mailbox keeps its request up across a core reset
--   6  an event with no entry of its key and no free entry is dropped
--   7  busy falls when the result is taken, before the acknowledge falls
--   8  an event of a report operation leaves the pending bit set
--   9  a report's acknowledgment carries the next_seq of the other path

const
  MUTATION: 0;
  RESETS: false;
  DUPLICATE_REPORTED: true;
  SENDER: false;
  RETRANSMISSIONS: 2;
  RETRANSMISSION_CEILING: 3;
  PATHS: 2;
  WINDOW: 2;
  SEQ_MOD: 8;
  HALF: 4;
  SEGMENTS: 3;
  PATH_SEQ_END: 2;
  OPEN_BASE: 6;
  CPL_ENTRIES: 1;
  ACK_ENTRIES: 1;
  PIPE_DEPTH: 2;
  QUEUE_DEPTH: 1;
  SESSIONS: 2;
  NO_COMMAND: 2;

type
  path_t: 0..PATHS-1;
  seq_t: 0..SEQ_MOD-1;
  bit_t: 0..WINDOW-1;
  offset_t: 0..SEGMENTS-1;
  path_seq_t: 0..PATH_SEQ_END;
  generation_t: 0..3;
  session_t: 0..SESSIONS;
  id_t: 0..NO_COMMAND;
  command_id_t: 0..NO_COMMAND-1;
  retransmission_t: 0..RETRANSMISSION_CEILING;

  op_kind_t: enum { RECORD_OP, REPORT_OP, OPEN_OP, CLOSE_OP, NONE_OP };
  core_state_t: enum { CORE_IDLE, CORE_EXECUTING, CORE_DRAINING, CORE_ACKING };

  operation_t: record
    kind: op_kind_t;
    path: path_t;
    segment: seq_t;
    path_seq: path_seq_t;
    base: seq_t;
    id: id_t;
    completion: boolean;
    acknowledgment: boolean;
  end;

  completion_t: record
    base: seq_t;
    generation: generation_t;
    session: session_t;
  end;

  acknowledgment_t: record
    path: path_t;
    next_seq: path_seq_t;
    generation: generation_t;
    session: session_t;
  end;

var
  -- connection
  open: boolean;
  base: seq_t;
  generation: generation_t;
  window: array [bit_t] of boolean;
  next_seq: array [path_t] of path_seq_t;

  -- bank
  pipe: array [0..PIPE_DEPTH-1] of operation_t;
  pipe_count: 0..PIPE_DEPTH;
  cpl_buffer: array [0..CPL_ENTRIES-1] of completion_t;
  cpl_count: 0..CPL_ENTRIES;
  ack_buffer: array [0..ACK_ENTRIES-1] of acknowledgment_t;
  ack_count: 0..ACK_ENTRIES;
  cpl_pending: boolean;
  ack_pending: array [path_t] of boolean;

  -- queues, whose heads are the output ports
  cpl_queue: array [0..QUEUE_DEPTH-1] of completion_t;
  cpl_queue_count: 0..QUEUE_DEPTH;
  ack_queue: array [0..QUEUE_DEPTH-1] of acknowledgment_t;
  ack_queue_count: 0..QUEUE_DEPTH;

  -- mailbox, core side
  core_in_reset: boolean;
  core_ready: boolean;
  core_request_sync: boolean;
  core_state: core_state_t;
  core_command: operation_t;
  result_id: id_t;

  -- mailbox, apb side
  apb_in_reset: boolean;
  apb_busy: boolean;
  apb_request: boolean;
  apb_wait_idle: boolean;
  apb_command: operation_t;
  apb_ack_sync: boolean;
  apb_idle_sync: boolean;
  apb_ready_sync: boolean;

  -- peer, consumer and software, not hardware
  session: session_t;
  arrived: array [offset_t] of boolean;
  peer_active: boolean;
  peer_sent: array [path_t] of path_seq_t;
  consumer_valid: boolean;
  consumer_generation: generation_t;
  consumer_base: seq_t;
  consumer_next_seq: array [path_t] of path_seq_t;
  next_id: command_id_t;
  executed: array [command_id_t] of boolean;
  stopped: boolean;

  -- sender of path 0 and its acknowledgment network
  network: acknowledgment_t;
  network_full: boolean;
  word_lost: boolean;
  record_lost: boolean;
  repeated: boolean;
  unacknowledged: path_seq_t;
  retransmissions: retransmission_t;

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function report_in_flight(): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = REPORT_OP then
      return true;
    endif;
  endfor;
  return false;
end;

function core_idle(): boolean;
begin
  return !core_in_reset & core_state = CORE_IDLE;
end;

function outputs_empty(): boolean;
begin
  return cpl_queue_count = 0 & ack_queue_count = 0;
end;

function bank_quiet(): boolean;
begin
  return pipe_count = 0 & cpl_count = 0 & ack_count = 0 & !cpl_pending
         & (forall p: path_t do !ack_pending[p] endforall)
         & outputs_empty();
end;

-- the sender's timeout
function sender_path_quiet(): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = RECORD_OP & pipe[i].path = 0 then
      return false;
    endif;
  endfor;
  for i: 0..ACK_ENTRIES-1 do
    if i < ack_count & ack_buffer[i].path = 0 then
      return false;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    if i < ack_queue_count & ack_queue[i].path = 0 then
      return false;
    endif;
  endfor;
  return !ack_pending[0] & !network_full;
end;

function mailbox_quiet(): boolean;
begin
  return !core_in_reset & !apb_in_reset & core_state = CORE_IDLE
         & !core_request_sync & !apb_busy & !apb_request
         & !apb_ack_sync & apb_idle_sync & apb_ready_sync;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op.path;
  undefine op.segment;
  undefine op.path_seq;
  undefine op.base;
  undefine op.id;
  undefine op.completion;
  undefine op.acknowledgment;
end;

procedure push(op: operation_t);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overrun";
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

-- merge buffers
procedure completion_event(from_report: boolean);
var
  word: completion_t;
begin
  assert open "event for a closed connection";
  word.base := base;
  word.generation := generation;
  word.session := session;

  -- one connection, so an occupied entry always has the key
  if cpl_count > 0 then
    cpl_buffer[0] := word;
    if !from_report | MUTATION != 8 then
      cpl_pending := false;
    endif;
  elsif from_report | !report_in_flight() | cpl_count < CPL_ENTRIES - 1 then
    cpl_buffer[cpl_count] := word;
    cpl_count := cpl_count + 1;
    if !from_report | MUTATION != 8 then
      cpl_pending := false;
    endif;
  elsif MUTATION != 6 then
    cpl_pending := true;
  endif;
end;

procedure acknowledgment_event(path: path_t; from_report: boolean);
var
  word: acknowledgment_t;
  found: boolean;
begin
  assert open "event for a closed connection";
  word.path := path;
  word.next_seq := next_seq[path];
  if from_report & MUTATION = 9 then
    word.next_seq := next_seq[(path + 1) % PATHS];
  endif;
  word.generation := generation;
  word.session := session;

  found := false;
  for i: 0..ACK_ENTRIES-1 do
    if !found & i < ack_count & ack_buffer[i].path = path then
      ack_buffer[i] := word;
      found := true;
    endif;
  endfor;
  if found then
    if !from_report | MUTATION != 8 then
      ack_pending[path] := false;
    endif;
  elsif ack_count < ACK_ENTRIES
        & (from_report | !report_in_flight() | ack_count < ACK_ENTRIES - 1) then
    ack_buffer[ack_count] := word;
    ack_count := ack_count + 1;
    if !from_report | MUTATION != 8 then
      ack_pending[path] := false;
    endif;
  elsif MUTATION != 6 then
    ack_pending[path] := true;
  endif;
end;

-- operations at X
procedure take_record(op: operation_t);
var
  offset: seq_t;
  run: 0..WINDOW;
  stop: boolean;
begin
  if !open then
    return;
  endif;

  -- a segment below the window still updates its path
  offset := distance(op.segment, base);
  if offset >= WINDOW & offset < HALF then
    return;
  endif;
  if offset < WINDOW then
    window[op.segment % WINDOW] := true;
    arrived[distance(op.segment, OPEN_BASE)] := true;
    run := 0;
    stop := false;
    for i: 0..WINDOW-1 do
      if !stop & window[(base + i) % WINDOW] then
        run := run + 1;
      else
        stop := true;
      endif;
    endfor;
    for i: 0..WINDOW-1 do
      if i < run then
        window[(base + i) % WINDOW] := false;
      endif;
    endfor;
    base := (base + run) % SEQ_MOD;
    if run > 0 then
      completion_event(false);
    endif;
  endif;

  -- no wrap in the model, so a path duplicate is a sequence below next_seq
  if op.path_seq = next_seq[op.path] then
    next_seq[op.path] := op.path_seq + 1;
    acknowledgment_event(op.path, false);
  elsif op.path_seq < next_seq[op.path] & DUPLICATE_REPORTED then
    ack_pending[op.path] := true;
  endif;
end;

procedure take_report(op: operation_t);
var
  make_completion: boolean;
  make_acknowledgment: boolean;
  path: path_t;
begin
  if MUTATION = 1 then
    make_completion := op.completion;
    make_acknowledgment := op.acknowledgment;
    if make_acknowledgment then
      path := op.path;
    endif;
  else
    make_completion := open & cpl_pending;
    make_acknowledgment := false;
    for p: path_t do
      if open & ack_pending[p] & !make_acknowledgment then
        make_acknowledgment := true;
        path := p;
      endif;
    endfor;
  endif;
  if make_completion then
    completion_event(true);
  endif;
  if make_acknowledgment then
    acknowledgment_event(path, true);
  endif;
end;

procedure take_command(op: operation_t);
begin
  assert core_state = CORE_EXECUTING "command with no mailbox request";
  assert !executed[op.id] "command executed twice";
  executed[op.id] := true;

  if op.kind = OPEN_OP then
    if !open then
      open := true;
      base := op.base;
      generation := (generation + 1) % 4;
      for b: bit_t do
        window[b] := false;
      endfor;
      for p: path_t do
        next_seq[p] := 0;
      endfor;

      session := session + 1;
      for o: offset_t do
        arrived[o] := false;
      endfor;
      peer_active := true;
      for p: path_t do
        peer_sent[p] := 0;
        consumer_next_seq[p] := 0;
      endfor;
      consumer_valid := true;
      consumer_generation := generation;
      consumer_base := base;
      unacknowledged := 0;
      retransmissions := 0;
    endif;
    result_id := op.id;
    core_state := CORE_ACKING;
  else
    if open then
      open := false;
      cpl_count := 0;
      undefine cpl_buffer;
      ack_count := 0;
      undefine ack_buffer;
      cpl_pending := false;
      for p: path_t do
        ack_pending[p] := false;
      endfor;
    endif;
    peer_active := false;
    core_state := CORE_DRAINING;
  endif;
end;

procedure core_reset();
begin
  open := false;
  base := 0;
  generation := 0;
  for p: path_t do
    next_seq[p] := 0;
  endfor;
  for b: bit_t do
    window[b] := false;
  endfor;
  pipe_count := 0;
  undefine pipe;
  cpl_count := 0;
  undefine cpl_buffer;
  ack_count := 0;
  undefine ack_buffer;
  cpl_pending := false;
  for p: path_t do
    ack_pending[p] := false;
  endfor;
  cpl_queue_count := 0;
  undefine cpl_queue;
  ack_queue_count := 0;
  undefine ack_queue;

  core_ready := false;
  core_request_sync := false;
  core_state := CORE_IDLE;
  undefine core_command;
  if MUTATION = 4 then
    undefine result_id;
  endif;

  peer_active := false;
  undefine peer_sent;
  undefine arrived;
  consumer_valid := false;
  undefine consumer_generation;
  undefine consumer_base;
  undefine consumer_next_seq;
end;

procedure write_command(kind: op_kind_t);
begin
  apb_command.kind := kind;
  clear_operation(apb_command);
  if kind = OPEN_OP then
    apb_command.base := OPEN_BASE;
  endif;
  apb_command.id := next_id;
  executed[next_id] := false;
  next_id := (next_id + 1) % NO_COMMAND;
  apb_request := true;
  apb_busy := true;
end;

startstate "after reset"
begin
  core_reset();
  core_in_reset := false;
  core_ready := true;
  result_id := NO_COMMAND;

  -- start three opens on, so that the first reopen wraps the generation
  generation := 3;

  apb_in_reset := false;
  apb_busy := false;
  apb_request := false;
  apb_wait_idle := false;
  apb_command.kind := NONE_OP;
  clear_operation(apb_command);
  apb_command.id := NO_COMMAND;
  apb_ack_sync := false;
  apb_idle_sync := true;
  apb_ready_sync := true;

  session := 0;
  next_id := 0;
  for i: command_id_t do
    executed[i] := false;
  endfor;
  stopped := false;

  undefine network;
  network_full := false;
  word_lost := false;
  record_lost := false;
  repeated := false;
  unacknowledged := 0;
  retransmissions := 0;
end;

-- peer and network

ruleset path: path_t; choice: 0..SEGMENTS do
  rule "record arrives"
    !stopped & peer_active & !core_in_reset & core_ready
    & peer_sent[path] < PATH_SEQ_END & pipe_count < PIPE_DEPTH
    & (!SENDER | path != 0)
  ==>
  var
    op: operation_t;
  begin
    op.kind := RECORD_OP;
    clear_operation(op);
    op.path := path;
    op.segment := (OPEN_BASE + choice + SEQ_MOD - 1) % SEQ_MOD;
    op.path_seq := peer_sent[path];
    push(op);
    peer_sent[path] := peer_sent[path] + 1;
  end;
endruleset;

ruleset path: path_t do
  rule "record lost"
    !stopped & peer_active & peer_sent[path] < PATH_SEQ_END
    & (!SENDER | path != 0)
  ==>
  begin
    peer_sent[path] := peer_sent[path] + 1;
  end;
endruleset;

-- the segment of a repeated record is below the window, as if delivered
ruleset path_seq: path_seq_t do
  rule "record repeated"
    SENDER & !stopped & peer_active & !core_in_reset & core_ready
    & !repeated & path_seq < peer_sent[1] & pipe_count < PIPE_DEPTH
  ==>
  var
    op: operation_t;
  begin
    op.kind := RECORD_OP;
    clear_operation(op);
    op.path := 1;
    op.segment := (OPEN_BASE + SEQ_MOD - 1) % SEQ_MOD;
    op.path_seq := path_seq;
    push(op);
    repeated := true;
  end;
endruleset;

-- sender of path 0
-- its segments stay below the end of the window, because a record above the
-- window reaches no path step under either rule

procedure sender_record(choice: offset_t; arrives: boolean);
var
  op: operation_t;
begin
  if arrives then
    op.kind := RECORD_OP;
    clear_operation(op);
    op.path := 0;
    op.segment := (OPEN_BASE + choice + SEQ_MOD - 1) % SEQ_MOD;
    op.path_seq := unacknowledged;
    push(op);
  else
    record_lost := true;
  endif;
end;

ruleset choice: offset_t; arrives: boolean do
  rule "sender sends"
    SENDER & !stopped & peer_active & !core_in_reset & core_ready
    & peer_sent[0] = unacknowledged & peer_sent[0] < PATH_SEQ_END
    & (arrives & pipe_count < PIPE_DEPTH | !arrives & !record_lost)
  ==>
  begin
    sender_record(choice, arrives);
    peer_sent[0] := peer_sent[0] + 1;
  end;

  rule "sender retransmits"
    SENDER & !stopped & peer_active & !core_in_reset & core_ready
    & peer_sent[0] != unacknowledged & sender_path_quiet()
    & (arrives & pipe_count < PIPE_DEPTH | !arrives & !record_lost)
  ==>
  begin
    sender_record(choice, arrives);
    if retransmissions < RETRANSMISSION_CEILING then
      retransmissions := retransmissions + 1;
    endif;
  end;
endruleset;

rule "network loses acknowledgment"
  network_full & !word_lost
==>
begin
  network_full := false;
  undefine network;
  word_lost := true;
end;

-- A word of an earlier connection is ignored. The session stands for what the
-- sender knows of its own connection, because the generation restarts after a
-- core reset and can repeat that of a word still in the network.
rule "sender takes acknowledgment"
  network_full
==>
begin
  if peer_active & network.session = session
     & network.next_seq > unacknowledged then
    unacknowledged := network.next_seq;
    retransmissions := 0;
  endif;
  network_full := false;
  undefine network;
end;

-- bank

rule "insert report operation"
  !core_in_reset & core_ready & pipe_count < PIPE_DEPTH
  & (cpl_pending | exists p: path_t do ack_pending[p] endexists)
==>
var
  op: operation_t;
begin
  op.kind := REPORT_OP;
  clear_operation(op);
  op.completion := open & cpl_pending;
  op.acknowledgment := false;
  for p: path_t do
    if open & ack_pending[p] & !op.acknowledgment then
      op.acknowledgment := true;
      op.path := p;
    endif;
  endfor;
  push(op);
end;

rule "operation leaves X"
  !core_in_reset & pipe_count > 0
==>
var
  op: operation_t;
begin
  op := pipe[0];
  for i: 0..PIPE_DEPTH-1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  switch op.kind
  case RECORD_OP:
    take_record(op);
  case REPORT_OP:
    take_report(op);
  else
    take_command(op);
  endswitch;
end;

rule "completion leaves merge buffer"
  !core_in_reset & cpl_count > 0 & cpl_queue_count < QUEUE_DEPTH
==>
begin
  cpl_queue[cpl_queue_count] := cpl_buffer[0];
  cpl_queue_count := cpl_queue_count + 1;
  for i: 0..CPL_ENTRIES-1 do
    if i + 1 < cpl_count then
      cpl_buffer[i] := cpl_buffer[i + 1];
    endif;
  endfor;
  cpl_count := cpl_count - 1;
  undefine cpl_buffer[cpl_count];
end;

rule "acknowledgment leaves merge buffer"
  !core_in_reset & ack_count > 0 & ack_queue_count < QUEUE_DEPTH
==>
begin
  ack_queue[ack_queue_count] := ack_buffer[0];
  ack_queue_count := ack_queue_count + 1;
  for i: 0..ACK_ENTRIES-1 do
    if i + 1 < ack_count then
      ack_buffer[i] := ack_buffer[i + 1];
    endif;
  endfor;
  ack_count := ack_count - 1;
  undefine ack_buffer[ack_count];
end;

-- consumer, ready when these fire

rule "consumer takes completion"
  cpl_queue_count > 0
==>
var
  word: completion_t;
  offset: seq_t;
begin
  word := cpl_queue[0];
  assert consumer_valid "completion with no open connection";
  assert word.session = session & word.generation = consumer_generation
    "completion of an earlier generation";
  offset := distance(word.base, OPEN_BASE);
  assert offset >= distance(consumer_base, OPEN_BASE) "base went backwards";
  for o: offset_t do
    assert o >= offset | arrived[o] "base covers a segment that did not arrive";
  endfor;
  consumer_base := word.base;

  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < cpl_queue_count then
      cpl_queue[i] := cpl_queue[i + 1];
    endif;
  endfor;
  cpl_queue_count := cpl_queue_count - 1;
  undefine cpl_queue[cpl_queue_count];
end;

rule "consumer takes acknowledgment"
  ack_queue_count > 0 & (!SENDER | ack_queue[0].path != 0 | !network_full)
==>
var
  word: acknowledgment_t;
begin
  word := ack_queue[0];
  assert consumer_valid "acknowledgment with no open connection";
  assert word.session = session & word.generation = consumer_generation
    "acknowledgment of an earlier generation";
  assert word.next_seq >= consumer_next_seq[word.path] "next_seq went backwards";
  assert word.next_seq <= peer_sent[word.path] "next_seq covers a record not sent";
  consumer_next_seq[word.path] := word.next_seq;

  -- only the sender of path 0 is modelled beyond the port
  if SENDER & word.path = 0 then
    network := word;
    network_full := true;
  endif;

  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < ack_queue_count then
      ack_queue[i] := ack_queue[i + 1];
    endif;
  endfor;
  ack_queue_count := ack_queue_count - 1;
  undefine ack_queue[ack_queue_count];
end;

-- mailbox, apb side

rule "software writes open"
  !stopped & !apb_in_reset & !apb_busy & session < SESSIONS
==>
begin
  write_command(OPEN_OP);
end;

rule "software writes close"
  !stopped & !apb_in_reset & !apb_busy
==>
begin
  write_command(CLOSE_OP);
end;

rule "mailbox takes result"
  !apb_in_reset & apb_request & apb_ack_sync & !apb_wait_idle
==>
begin
  assert result_id = apb_command.id "result of another command";
  apb_request := false;
  if MUTATION = 7 then
    apb_busy := false;
  endif;
end;

rule "mailbox sees acknowledge fall"
  !apb_in_reset & apb_busy & !apb_request & !apb_wait_idle & !apb_ack_sync
==>
begin
  apb_busy := false;
end;

rule "mailbox sees core idle"
  !apb_in_reset & apb_wait_idle & apb_idle_sync & apb_ready_sync
  & (MUTATION = 3 | !apb_ack_sync)
==>
begin
  apb_wait_idle := false;
  apb_busy := false;
end;

rule "acknowledge synchronizer"
  !apb_in_reset & apb_ack_sync != (core_state = CORE_ACKING)
==>
begin
  apb_ack_sync := core_state = CORE_ACKING;
end;

rule "idle synchronizer"
  !apb_in_reset & apb_idle_sync != core_idle()
==>
begin
  apb_idle_sync := core_idle();
end;

-- the request is cut off in the cycle in which the core is seen in reset, so
-- that the command cannot run again when the core comes back
rule "ready synchronizer"
  !apb_in_reset & apb_ready_sync != core_ready
==>
begin
  apb_ready_sync := core_ready;
  if !core_ready then
    if MUTATION != 5 then
      apb_request := false;
    endif;
    apb_busy := true;
    apb_wait_idle := true;
  endif;
end;

-- mailbox, core side

rule "request synchronizer"
  !core_in_reset & core_request_sync != apb_request
==>
begin
  core_request_sync := apb_request;
end;

rule "core takes command"
  !core_in_reset & core_ready & core_request_sync & core_state = CORE_IDLE
  & pipe_count < PIPE_DEPTH
==>
begin
  core_command := apb_command;
  if core_command.kind = NONE_OP then
    result_id := NO_COMMAND;
    core_state := CORE_ACKING;
  else
    core_state := CORE_EXECUTING;
    push(core_command);
  endif;
end;

rule "close drained"
  !core_in_reset & core_state = CORE_DRAINING & (MUTATION = 2 | outputs_empty())
==>
begin
  result_id := core_command.id;
  core_state := CORE_ACKING;
end;

rule "core drops acknowledge"
  !core_in_reset & core_state = CORE_ACKING & !core_request_sync
==>
begin
  undefine core_command;
  core_state := CORE_IDLE;
end;

-- one-domain resets
-- a reset is released only once the other domain has seen it, which stands
-- for the minimum reset length

rule "core reset asserted"
  RESETS & !stopped & !core_in_reset
==>
begin
  core_reset();
  core_in_reset := true;
end;

rule "core reset released"
  core_in_reset & !apb_ready_sync
==>
begin
  core_in_reset := false;
  core_ready := true;
end;

rule "apb reset asserted"
  RESETS & !stopped & !apb_in_reset
==>
begin
  apb_in_reset := true;
  apb_request := false;
  apb_busy := true;
  apb_wait_idle := true;
  apb_command.kind := NONE_OP;
  clear_operation(apb_command);
  apb_command.id := NO_COMMAND;
  apb_ack_sync := false;
  apb_idle_sync := false;
  apb_ready_sync := false;
end;

rule "apb reset released"
  apb_in_reset & !core_request_sync
==>
begin
  apb_in_reset := false;
end;

-- progress

rule "traffic and software stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "all quiet"
  stopped & bank_quiet() & mailbox_quiet()
==>
begin
end;

-- invariants

invariant "words in flight belong to the open generation"
  (forall i: 0..CPL_ENTRIES-1 do
     i >= cpl_count | cpl_buffer[i].session = session endforall)
  & (forall i: 0..ACK_ENTRIES-1 do
     i >= ack_count | ack_buffer[i].session = session endforall)
  & (forall i: 0..QUEUE_DEPTH-1 do
     (i >= cpl_queue_count | cpl_queue[i].session = session)
     & (i >= ack_queue_count | ack_queue[i].session = session) endforall);

invariant "final report equals final state"
  !(bank_quiet() & open & consumer_valid)
  | (consumer_base = base
     & forall p: path_t do consumer_next_seq[p] = next_seq[p] endforall);

invariant "sender retransmits a bounded number of times"
  retransmissions <= RETRANSMISSIONS;

liveness "every state can drain"
  stopped & bank_quiet() & mailbox_quiet();
