-- One rule is one core_clk edge. The row contents are version tags rather
-- than bits. A tag names the stage that holds the record which wrote the
-- value, and falls back to COMMITTED once that record has left the write
-- register copy. The forwarding does not look at the data, so a record sees
-- every earlier write exactly when the tag it uses at X equals the in-order
-- reference for its row.
--
-- MUTATION selects a changed design, expected to fail:
--   0  as planned
--   1  no R1 merge of the record two ahead (write register)
--   2  no R1 merge of the record three ahead (write register copy)
--   3  no X select of the previous record
--   4  R1 merge oldest first
--   5  R1 merge ORs every matching row with the SRAM data
--   6  each record reads and writes only its own path SRAM, selected by connection

const
  MUTATION: 0;
  ROWS: 2;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  table_t: enum { WINDOW0, WINDOW1, CONTEXT, PATH0, PATH1 };
  op_t: enum { RECORD_OP, SET_PATH_OP, REPORT_OP };
  tag_t: enum { COMMITTED, IN_W2, IN_W, MIXED };
  row_data_t: array [table_t] of tag_t;

  stage_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    half: half_t;
    forward_w: boolean;
    forward_w2: boolean;
    data: row_data_t;
  end;

var
  sram: array [row_t] of row_data_t;
  reference: array [row_t] of row_data_t;
  r0: stage_t;
  r1: stage_t;
  x: stage_t;
  w: stage_t;
  w2: stage_t;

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
  endif;

  -- write register copy
  next_w2 := w;
  if w.valid then
    undefine next_w2.forward_w;
    undefine next_w2.forward_w2;
  endif;

  -- sram write from W
  if w.valid then
    for t: table_t do
      if writes(w, t) then
        sram[w.row][t] := w.data[t];
      endif;
    endfor;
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

ruleset op: op_t; row: row_t; half: half_t do
  rule "take"
    true
  ==>
  var
    incoming: stage_t;
  begin
    clear_stage(incoming);
    incoming.valid := true;
    incoming.op := op;
    incoming.row := row;
    incoming.half := half;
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
