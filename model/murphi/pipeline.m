-- One rule is one core_clk edge. The row contents are version tags rather
-- than bits. A tag names the stage that holds the record which wrote the
-- value, and falls back to COMMITTED once that record has left the write
-- register copy. The forwarding does not look at the data, so a record sees
-- every earlier write exactly when the tag it uses at X equals the in-order
-- reference for its row.
--
-- PENDING adds the acknowledgment pending bits, keyed by row and half (a half
-- stands for one path of its path SRAM). A record's path step is chosen when
-- it is taken. An advance makes an event that the merge buffer takes, which
-- clears the bit of its key from W. A report reads the bits of its row at R1
-- and makes an event for the lowest pending half at X. With DUPLICATE_REPORTED
-- (release 1.3) a path duplicate sets the bit of its key from W, and release
-- 1.2 sets nothing. A duplicate leaves its key owed until an event clears the
-- bit with a state read at X after the duplicate's, which the tag check shows
-- to be no older. Bits of different rows never meet, so one row is enough.
-- A report can enter at any time, and deferred events and closes are left out.
--
-- MUTATION selects a changed design, expected to fail:
--   0  as planned
--   1  no R1 merge of the record two ahead (write register)
--   2  no R1 merge of the record three ahead (write register copy)
--   3  no X select of the previous record
--   4  R1 merge oldest first
--   5  R1 merge ORs every matching row with the SRAM data
--   6  each record reads and writes only its own path SRAM, selected by connection
--   7  the pending clear comes from the write register copy and wins over a set

const
  MUTATION: 0;
  PENDING: false;
  DUPLICATE_REPORTED: true;
  ROWS: 2;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  table_t: enum { WINDOW0, WINDOW1, CONTEXT, PATH0, PATH1 };
  op_t: enum { RECORD_OP, SET_PATH_OP, REPORT_OP };
  tag_t: enum { COMMITTED, IN_W2, IN_W, MIXED };
  row_data_t: array [table_t] of tag_t;
  step_t: enum { ADVANCE, DUPLICATE, GAP };
  event_t: enum { NO_EVENT, SET_PENDING, CLEAR_PENDING };
  key_bits_t: array [half_t] of boolean;

  stage_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    half: half_t;
    forward_w: boolean;
    forward_w2: boolean;
    data: row_data_t;
    step: step_t;
    pending: key_bits_t;
    event: event_t;
    event_half: half_t;
    covers: boolean;
  end;

var
  sram: array [row_t] of row_data_t;
  reference: array [row_t] of row_data_t;
  r0: stage_t;
  r1: stage_t;
  x: stage_t;
  w: stage_t;
  w2: stage_t;
  pending: array [row_t] of key_bits_t;
  owed: array [row_t] of key_bits_t;

function path_table(half: half_t): table_t;
begin
  if half = 0 then
    return PATH0;
  else
    return PATH1;
  endif;
end;

function carried(s: stage_t; t: table_t): boolean;
begin
  if MUTATION = 6 & (t = PATH0 | t = PATH1) then
    return t = path_table(s.half);
  endif;
  return true;
end;

function writes(s: stage_t; t: table_t): boolean;
begin
  if !carried(s, t) then
    return false;
  endif;
  switch s.op
  case RECORD_OP:
    return true;
  case SET_PATH_OP:
    return t = PATH0 | t = PATH1;
  case REPORT_OP:
    return false;
  endswitch;
end;

function shift(tag: tag_t): tag_t;
begin
  switch tag
  case IN_W:
    return IN_W2;
  case IN_W2:
    return COMMITTED;
  else
    return tag;
  endswitch;
end;

-- forwarded word for one table
-- with MUTATION 6 a record takes the single path word of the source, whichever
-- path SRAM it came from
function source_word(source: stage_t; s: stage_t; t: table_t): tag_t;
begin
  if MUTATION = 6 & (t = PATH0 | t = PATH1) then
    return source.data[path_table(source.half)];
  endif;
  return source.data[t];
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.row;
  undefine s.half;
  undefine s.forward_w;
  undefine s.forward_w2;
  undefine s.data;
  undefine s.step;
  undefine s.pending;
  undefine s.event;
  undefine s.event_half;
  undefine s.covers;
end;

-- a clear is checked against the duplicates owed on its key
procedure clear_pending(s: stage_t);
begin
  assert !owed[s.row][s.event_half] | s.covers "duplicate's bit cleared without a newer word";
  pending[s.row][s.event_half] := false;
  if s.covers then
    owed[s.row][s.event_half] := false;
  endif;
end;

-- pending bits from the event of W, or of W2 with MUTATION 7
procedure update_pending();
begin
  if MUTATION != 7 & w.valid & w.event = CLEAR_PENDING then
    clear_pending(w);
  endif;
  if w.valid & w.event = SET_PENDING then
    pending[w.row][w.event_half] := true;
  endif;
  if MUTATION = 7 & w2.valid & w2.event = CLEAR_PENDING then
    clear_pending(w2);
  endif;
end;

procedure shift_stage(var s: stage_t);
begin
  if s.valid then
    for t: table_t do
      if !isundefined(s.data[t]) then
        s.data[t] := shift(s.data[t]);
      endif;
    endfor;
  endif;
end;

procedure clock(incoming: stage_t);
var
  next_r0: stage_t;
  next_r1: stage_t;
  next_x: stage_t;
  next_w: stage_t;
  next_w2: stage_t;
  used: row_data_t;
  merged: tag_t;
begin
  -- port register
  next_r0 := incoming;

  -- sram read at R0
  -- a read of the row that the write register copy writes in the same cycle
  -- returns garbage, modelled as undefined so that any use of it is an error
  clear_stage(next_r1);
  if r0.valid then
    next_r1 := r0;
    for t: table_t do
      if !carried(r0, t) then
        undefine next_r1.data[t];
      elsif w.valid & w.row = r0.row & writes(w, t) then
        undefine next_r1.data[t];
      else
        next_r1.data[t] := sram[r0.row][t];
      endif;
    endfor;
    next_r1.forward_w := x.valid & x.row = r0.row;
    next_r1.forward_w2 := w.valid & w.row = r0.row;
  endif;

  -- R1 merge, newest first
  clear_stage(next_x);
  if r1.valid then
    next_x := r1;
    undefine next_x.forward_w2;
    for t: table_t do
      if !carried(r1, t) then
        undefine next_x.data[t];
      elsif MUTATION = 5 then
        merged := r1.data[t];
        if r1.forward_w & source_word(w, r1, t) != merged then
          merged := MIXED;
        endif;
        if r1.forward_w2 & source_word(w2, r1, t) != merged then
          merged := MIXED;
        endif;
        next_x.data[t] := merged;
      elsif MUTATION = 4 & r1.forward_w2 then
        next_x.data[t] := source_word(w2, r1, t);
      elsif MUTATION != 1 & r1.forward_w then
        next_x.data[t] := source_word(w, r1, t);
      elsif MUTATION != 2 & r1.forward_w2 then
        next_x.data[t] := source_word(w2, r1, t);
      else
        next_x.data[t] := r1.data[t];
      endif;
    endfor;
    next_x.forward_w := x.valid & x.row = r1.row;
    if PENDING & r1.op = REPORT_OP then
      next_x.pending := pending[r1.row];
    endif;
  endif;

  -- X select and check against the in-order reference
  clear_stage(next_w);
  if x.valid then
    next_w := x;
    undefine next_w.forward_w;
    undefine next_w.forward_w2;
    for t: table_t do
      if !carried(x, t) then
        undefine used[t];
        undefine next_w.data[t];
      else
        if MUTATION != 3 & x.forward_w then
          used[t] := source_word(w, x, t);
        else
          used[t] := x.data[t];
        endif;
        assert used[t] = reference[x.row][t] "record misses an earlier write";
        next_w.data[t] := used[t];
      endif;
    endfor;

    -- acknowledgment event
    undefine next_w.step;
    undefine next_w.pending;
    if PENDING then
      next_w.event := NO_EVENT;
      if x.op = RECORD_OP & x.step = ADVANCE then
        next_w.event := CLEAR_PENDING;
        next_w.event_half := x.half;
      elsif x.op = RECORD_OP & x.step = DUPLICATE & DUPLICATE_REPORTED then
        next_w.event := SET_PENDING;
        next_w.event_half := x.half;
      elsif x.op = REPORT_OP then
        for h: half_t do
          if x.pending[h] & next_w.event = NO_EVENT then
            next_w.event := CLEAR_PENDING;
            next_w.event_half := h;
          endif;
        endfor;
      endif;
      if next_w.event = CLEAR_PENDING then
        next_w.covers := owed[x.row][next_w.event_half];
      endif;
    endif;
  endif;

  -- write register copy
  next_w2 := w;
  if w.valid then
    undefine next_w2.forward_w;
    undefine next_w2.forward_w2;
    if MUTATION != 7 then
      undefine next_w2.event;
      undefine next_w2.event_half;
      undefine next_w2.covers;
    endif;
  endif;

  -- sram write from W
  if w.valid then
    for t: table_t do
      if writes(w, t) then
        sram[w.row][t] := w.data[t];
      endif;
    endfor;
  endif;

  -- pending bits and owed keys
  -- a duplicate owes its key a word of its state or a newer one
  if PENDING then
    update_pending();
    if x.valid & x.op = RECORD_OP & x.step = DUPLICATE then
      owed[x.row][x.half] := true;
    endif;
  endif;

  -- tags move one stage on
  for r: row_t do
    for t: table_t do
      sram[r][t] := shift(sram[r][t]);
      reference[r][t] := shift(reference[r][t]);
    endfor;
  endfor;
  shift_stage(next_r1);
  shift_stage(next_x);
  shift_stage(next_w);
  shift_stage(next_w2);

  -- new results of the record leaving X
  if x.valid then
    for t: table_t do
      if writes(x, t) then
        next_w.data[t] := IN_W;
        reference[x.row][t] := IN_W;
      endif;
    endfor;
  endif;

  r0 := next_r0;
  r1 := next_r1;
  x := next_x;
  w := next_w;
  w2 := next_w2;
end;

startstate "reset"
begin
  for r: row_t do
    for t: table_t do
      sram[r][t] := COMMITTED;
      reference[r][t] := COMMITTED;
    endfor;
  endfor;
  clear_stage(r0);
  clear_stage(r1);
  clear_stage(x);
  clear_stage(w);
  clear_stage(w2);
  for r: row_t do
    for h: half_t do
      pending[r][h] := false;
      owed[r][h] := false;
    endfor;
  endfor;
end;

rule "bubble"
  true
==>
var
  incoming: stage_t;
begin
  clear_stage(incoming);
  clock(incoming);
end;

ruleset op: op_t; row: row_t; half: half_t; step: step_t do
  rule "take"
    PENDING & op = RECORD_OP | step = ADVANCE
  ==>
  var
    incoming: stage_t;
  begin
    clear_stage(incoming);
    incoming.valid := true;
    incoming.op := op;
    incoming.row := row;
    incoming.half := half;
    if PENDING & op = RECORD_OP then
      incoming.step := step;
    endif;
    clock(incoming);
  end;
endruleset;

invariant "idle pipeline holds the reference"
  (r0.valid | r1.valid | x.valid | w.valid | w2.valid)
  | forall r: row_t do
      forall t: table_t do
        sram[r][t] = reference[r][t]
      endforall
    endforall;

invariant "a duplicate's key stays pending until a newer state is reported"
  forall r: row_t do
    forall h: half_t do
      !owed[r][h] | pending[r][h]
      | (w.valid & w.event = SET_PENDING & w.row = r & w.event_half = h)
    endforall
  endforall;
