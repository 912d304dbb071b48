-- SIZE AND VARIANTS

const
  ENGINES : 2;
  COLUMNS : 3;              -- CTU columns, so ranges 0 to 2 of the line buffer
  PICTURES : 2;             -- 2 to 4
  PICTURE_0_ROWS : 2;       -- CTU rows of each picture
  PICTURE_1_ROWS : 2;
  PICTURE_2_ROWS : 2;
  PICTURE_3_ROWS : 2;
  ROWS : PICTURE_0_ROWS + PICTURE_1_ROWS + (PICTURES > 2 ? PICTURE_2_ROWS : 0)
         + (PICTURES > 3 ? PICTURE_3_ROWS : 0);
  WORD_SAMPLES : 12;
  RANGE_SAMPLES : 128;

  -- FAULT selects a deliberate error, so that each check can be seen to fail.
  -- 0 none (the rules of the specification)
  -- 1 the weaker write-back rule at a picture boundary (range c gathered)
  -- 2 gather without waiting for the write-back above
  -- 3 write-back without waiting for the predecessor's gathers
  -- 4 write-back rule without its "all gathers done" clause
  -- 5 write-back carries the row above instead of the engine's own row
  -- 6 row finish reported while the last write-back is still to come
  -- 7 a first row reports all gathered at once
  -- 8 a predecessor on a later row ends the pass-through as all done
  -- 9 the pass-through stops one hop short of engine e
  FAULT : 0;

  DONE : COLUMNS;           -- count value for "all done" (127 at the ports)
  INITIAL : ROWS * COLUMNS; -- tag of a sample never written
  JUNK : INITIAL + 1;       -- tag of a sample written without valid data
  MIXED : INITIAL + 2;      -- a range read back with more than one tag

type
  engine_t : 0 .. ENGINES - 1;
  picture_t : 0 .. PICTURES - 1;
  row_t : 0 .. ROWS - 1;
  height_t : 0 .. ROWS;
  column_t : 0 .. COLUMNS - 1;
  count_t : 0 .. COLUMNS;
  tag_t : 0 .. ROWS * COLUMNS + 2;        -- row and range that wrote a sample
  stream_t : 0 .. PICTURES + ROWS;

  kind_t : enum {
    PICTURE_START, ROW_COMMAND,
    ROW_START, ROW_FINISH,
    GATHER_REQUEST, GATHER_GRANT, GATHER_DONE,
    WRITEBACK_REQUEST, WRITEBACK_GRANT, WRITEBACK_DONE,
    READ, READ_DATA, WRITE, WRITE_ACK
  };

  message_t : record
    valid : boolean;
    kind : kind_t;
    row : row_t;
    column : column_t;        -- CTU column or range
    first : boolean;          -- first row of its picture
    last : boolean;           -- last row of its picture
    height : height_t;        -- rows of the picture, PICTURE_START only
    tag : tag_t;              -- READ_DATA value, or WRITE tail register
    above_right : tag_t;      -- WRITE above-right register
  end;

  engine_state_t : enum {
    IDLE, ACTIVE, GATHER_GRANT_WAIT, READ_WAIT, RECONSTRUCTING,
    WRITEBACK_GRANT_WAIT, WRITE_WAIT, CLOSING
  };

  engine_r : record
    state : engine_state_t;
    row : row_t;
    first : boolean;
    last : boolean;
    column : column_t;
    next_gather : count_t;
    tail : tag_t;
    above_right : tag_t;
  end;

  request_state_t : enum { NONE, REQUESTED, GRANTED };

  tracker_r : record
    valid : boolean;
    row : row_t;
    first : boolean;
    last : boolean;
    finished : boolean;
    gathered : count_t;
    written : count_t;
    gather : request_state_t;
    gather_range : column_t;
    writeback : request_state_t;
    writeback_column : column_t;
  end;

var
  stream_next : stream_t;
  stream : message_t;                               -- command stream into dispatch
  dispatch_started : boolean;
  dispatch_base : row_t;
  dispatch_rows : height_t;
  dispatch_rows_left : height_t;

  command : array [engine_t] of message_t;          -- dispatch to engine
  to_tracker : array [engine_t] of message_t;
  from_tracker : array [engine_t] of message_t;
  to_buffer : array [engine_t] of message_t;
  from_buffer : array [engine_t] of message_t;

  engine : array [engine_t] of engine_r;
  tracker : array [engine_t] of tracker_r;
  rows_finished : 0 .. ROWS;

  -- line buffer, one tag per piece of a range
  body : array [column_t] of tag_t;
  low : array [column_t] of tag_t;      -- word shared by ranges k-1 and k, samples of k-1
  high : array [column_t] of tag_t;     -- the same word, samples of k

  -- history for the checks
  read_done : array [row_t] of array [column_t] of boolean;
  write_done : array [row_t] of array [column_t] of boolean;

-- GEOMETRY AND ROWS

function shared (k : column_t) : boolean;
begin
  return k > 0 & (k * RANGE_SAMPLES) % WORD_SAMPLES != 0;
end;

function picture_rows (p : picture_t) : height_t;
begin
  if p = 0 then
    return PICTURE_0_ROWS;
  elsif p = 1 then
    return PICTURE_1_ROWS;
  elsif p = 2 then
    return PICTURE_2_ROWS;
  endif;
  return PICTURE_3_ROWS;
end;

function picture_top (p : picture_t) : row_t;
var top : height_t;
begin
  top := 0;
  for q : picture_t do
    if q < p then
      top := top + picture_rows(q);
    endif;
  endfor;
  return top;
end;

function first_row (g : row_t) : boolean;
begin
  for p : picture_t do
    if picture_top(p) = g then
      return true;
    endif;
  endfor;
  return false;
end;

function last_row (g : row_t) : boolean;
begin
  for p : picture_t do
    if picture_top(p) + picture_rows(p) - 1 = g then
      return true;
    endif;
  endfor;
  return false;
end;

function tag (g : row_t; k : column_t) : tag_t;
begin
  return g * COLUMNS + k;
end;

function predecessor (e : engine_t) : engine_t;
begin
  return (e + ENGINES - 1) % ENGINES;
end;

-- CHANNELS

procedure empty (var m : message_t);
begin
  undefine m;
  m.valid := false;
end;

procedure post (var m : message_t; kind : kind_t; g : row_t; c : column_t);
begin
  assert !m.valid "channel overrun";
  undefine m;
  m.valid := true;
  m.kind := kind;
  m.row := g;
  m.column := c;
end;

-- TRACKER VIEW OF THE PREDECESSOR

-- A first row gathers nothing, so the gathered count that it passes on is the
-- one that its own predecessor passes to it. The walk goes back one engine a
-- hop and reaches engine e itself after ENGINES - 1 hops, when every earlier
-- row has finished.
function predecessor_count (e : engine_t; gathered : boolean) : count_t;
var p : engine_t;
var g : row_t;
begin
  p := e;
  g := tracker[e].row;
  for hop : 1 .. ENGINES - 1 do
    if g = 0 | (FAULT = 9 & hop = ENGINES - 1) then
      return DONE;
    endif;
    p := predecessor(p);
    if !tracker[p].valid | tracker[p].row < g - 1 then
      return 0;
    endif;
    if tracker[p].row = g - 1 then
      if !gathered then
        return tracker[p].written;
      endif;
      if !tracker[p].first | FAULT = 7 then
        return tracker[p].gathered;
      endif;
    -- A predecessor on a later row may have finished a one-row picture, so the
    -- gathered count goes on past it to the engine before.
    elsif !gathered | FAULT = 8 then
      return DONE;
    endif;
    g := g - 1;
  endfor;
  return DONE;
end;

function gather_allowed (e : engine_t; k : column_t) : boolean;
begin
  if FAULT = 2 then
    return true;
  endif;
  return predecessor_count(e, false) >= k + 1;
end;

function writeback_allowed (e : engine_t; c : column_t) : boolean;
var gathered : count_t;
begin
  gathered := predecessor_count(e, true);
  if FAULT = 1 then
    if tracker[e].first then
      return gathered = DONE | gathered >= c + 1;
    else
      return true;
    endif;
  endif;
  if FAULT = 3 then
    return true;
  endif;
  if FAULT = 4 then
    return gathered >= c + 2;
  endif;
  return gathered = DONE | gathered >= c + 2;
end;

-- LINE BUFFER

function range_tag (k : column_t) : tag_t;
var t : tag_t;
begin
  t := body[k];
  if shared(k) & high[k] != t then
    return MIXED;
  endif;
  if k + 1 < COLUMNS then
    if shared(k + 1) & low[k + 1] != t then
      return MIXED;
    endif;
  endif;
  return t;
end;

function needed (t : tag_t; k : column_t) : boolean;
var g : row_t;
begin
  if t >= INITIAL then
    return false;
  endif;
  g := t / COLUMNS;
  if g + 1 >= ROWS | last_row(g) then
    return false;
  endif;
  return !read_done[g + 1][k];
end;

procedure overwrite (var place : tag_t; value : tag_t; k : column_t);
begin
  if place < INITIAL & value < INITIAL & value / COLUMNS < place / COLUMNS then
    error "ownership: a write-back puts an older row over a newer row";
  endif;
  if place != value & needed(place, k) then
    error "ownership: a write-back destroys samples that the next row has not gathered";
  endif;
  place := value;
end;

-- The last row before g that gathers must have read range c.
procedure check_write_order (g : row_t; c : column_t);
var h : height_t;
begin
  h := g;
  while h > 0 & first_row(h - 1) do
    h := h - 1;
  endwhile;
  if h > 0 then
    assert read_done[h - 1][c] "order: write-back before the predecessor gathered the range";
  endif;
end;

-- START

startstate "reset"
begin
  stream_next := 0;
  empty(stream);
  dispatch_started := false;
  dispatch_base := 0;
  dispatch_rows := 0;
  dispatch_rows_left := 0;
  for e : engine_t do
    empty(command[e]);
    empty(to_tracker[e]);
    empty(from_tracker[e]);
    empty(to_buffer[e]);
    empty(from_buffer[e]);
    undefine engine[e];
    engine[e].state := IDLE;
    undefine tracker[e];
    tracker[e].valid := false;
    tracker[e].gather := NONE;
    tracker[e].writeback := NONE;
  endfor;
  rows_finished := 0;
  for k : column_t do
    body[k] := INITIAL;
    if shared(k) then
      low[k] := INITIAL;
      high[k] := INITIAL;
    else
      undefine low[k];
      undefine high[k];
    endif;
  endfor;
  for g : row_t do
    for k : column_t do
      read_done[g][k] := false;
      write_done[g][k] := false;
    endfor;
  endfor;
end;

-- COMMAND STREAM AND DISPATCH

rule "stream sends the next command"
  stream_next < PICTURES + ROWS & !stream.valid
==>
var start : stream_t;
begin
  for p : picture_t do
    start := picture_top(p) + p;
    if stream_next = start then
      post(stream, PICTURE_START, 0, 0);
      stream.height := picture_rows(p);
    elsif stream_next > start & stream_next <= start + picture_rows(p) then
      post(stream, ROW_COMMAND, stream_next - start - 1, 0);
    endif;
  endfor;
  stream_next := stream_next + 1;
end;

function dispatch_ready () : boolean;
begin
  if stream.kind = ROW_COMMAND & dispatch_rows_left > 0 then
    return !command[(dispatch_base + stream.row) % ENGINES].valid;
  endif;
  return true;
end;

rule "dispatch takes a command"
  stream.valid & dispatch_ready()
==>
var g : row_t;
begin
  switch stream.kind
  case PICTURE_START:
    if dispatch_rows_left != 0 then
      error "unexpected picture start in dispatch";
    endif;
    if dispatch_started then
      dispatch_base := dispatch_base + dispatch_rows;
    endif;
    dispatch_started := true;
    dispatch_rows := stream.height;
    dispatch_rows_left := stream.height;
  case ROW_COMMAND:
    if dispatch_rows_left = 0 then
      error "unexpected row command in dispatch";
    endif;
    g := dispatch_base + stream.row;
    post(command[g % ENGINES], ROW_COMMAND, g, 0);
    command[g % ENGINES].first := stream.row = 0;
    command[g % ENGINES].last := stream.row = dispatch_rows - 1;
    dispatch_rows_left := dispatch_rows_left - 1;
  else
    error "unexpected message in dispatch";
  endswitch;
  empty(stream);
end;

-- ENGINES

ruleset e : engine_t do

  rule "engine takes a row"
    engine[e].state = IDLE & command[e].valid & !to_tracker[e].valid
  ==>
  begin
    alias en : engine[e]; m : command[e] do
      if m.kind != ROW_COMMAND then
        error "unexpected command in an idle engine";
      endif;
      en.state := ACTIVE;
      en.row := m.row;
      en.first := m.first;
      en.last := m.last;
      en.column := 0;
      en.next_gather := 0;
      undefine en.tail;
      en.above_right := JUNK;
      post(to_tracker[e], ROW_START, m.row, 0);
      to_tracker[e].first := m.first;
      to_tracker[e].last := m.last;
      empty(m);
    end;
  end;

  -- Before CTU c the engine holds ranges up to c+1 of the row above.
  rule "engine requests a gather"
    engine[e].state = ACTIVE & !engine[e].first
    & engine[e].next_gather <= engine[e].column + 1
    & engine[e].next_gather < COLUMNS
    & !to_tracker[e].valid
  ==>
  begin
    alias en : engine[e] do
      post(to_tracker[e], GATHER_REQUEST, en.row, en.next_gather);
      en.state := GATHER_GRANT_WAIT;
    end;
  end;

  rule "engine starts a CTU"
    engine[e].state = ACTIVE
    & (engine[e].first | engine[e].next_gather > engine[e].column + 1
       | engine[e].next_gather = COLUMNS)
  ==>
  begin
    engine[e].state := RECONSTRUCTING;
  end;

  rule "engine finishes a CTU"
    engine[e].state = RECONSTRUCTING & !to_tracker[e].valid
  ==>
  begin
    alias en : engine[e] do
      if en.last | (FAULT = 6 & en.column = COLUMNS - 1) then
        if en.column = COLUMNS - 1 then
          en.state := CLOSING;
        else
          en.column := en.column + 1;
          en.state := ACTIVE;
        endif;
      else
        post(to_tracker[e], WRITEBACK_REQUEST, en.row, en.column);
        en.state := WRITEBACK_GRANT_WAIT;
      endif;
    end;
  end;

  rule "engine reports row finish"
    engine[e].state = CLOSING & !to_tracker[e].valid
  ==>
  begin
    alias en : engine[e] do
      post(to_tracker[e], ROW_FINISH, en.row, 0);
      undefine en;
      en.state := IDLE;
    end;
  end;

  rule "engine receives from the tracker"
    from_tracker[e].valid
  ==>
  begin
    alias en : engine[e]; m : from_tracker[e] do
      switch m.kind
      case GATHER_GRANT:
        if en.state != GATHER_GRANT_WAIT | m.column != en.next_gather then
          error "unexpected gather grant";
        endif;
        post(to_buffer[e], READ, en.row, m.column);
        en.state := READ_WAIT;
      case WRITEBACK_GRANT:
        if en.state != WRITEBACK_GRANT_WAIT | m.column != en.column then
          error "unexpected write-back grant";
        endif;
        post(to_buffer[e], WRITE, en.row, en.column);
        if en.column > 0 then
          to_buffer[e].tag := en.tail;
        endif;
        to_buffer[e].above_right := en.above_right;
        en.state := WRITE_WAIT;
      else
        error "unexpected message from the tracker";
      endswitch;
      empty(m);
    end;
  end;

  rule "engine receives from the line buffer"
    from_buffer[e].valid & !to_tracker[e].valid
  ==>
  begin
    alias en : engine[e]; m : from_buffer[e] do
      switch m.kind
      case READ_DATA:
        if en.state != READ_WAIT | m.column != en.next_gather then
          error "unexpected read data";
        endif;
        if m.tag != tag(en.row - 1, m.column) then
          error "data: a gathered range does not hold the row above";
        endif;
        if m.column > 0 then
          en.above_right := m.tag;
        endif;
        post(to_tracker[e], GATHER_DONE, en.row, m.column);
        en.next_gather := en.next_gather + 1;
        en.state := ACTIVE;
      case WRITE_ACK:
        if en.state != WRITE_WAIT | m.column != en.column then
          error "unexpected write acknowledge";
        endif;
        en.tail := tag(en.row, en.column);
        post(to_tracker[e], WRITEBACK_DONE, en.row, m.column);
        if en.column = COLUMNS - 1 then
          en.state := CLOSING;
        else
          en.column := en.column + 1;
          en.state := ACTIVE;
        endif;
      else
        error "unexpected message from the line buffer";
      endswitch;
      empty(m);
    end;
  end;

end;

-- TRACKER

ruleset e : engine_t do

  rule "tracker receives from an engine"
    to_tracker[e].valid
  ==>
  begin
    alias t : tracker[e]; m : to_tracker[e] do
      switch m.kind
      case ROW_START:
        if t.valid then
          if !t.finished | m.row != t.row + ENGINES then
            error "unexpected row start";
          endif;
        elsif m.row != e then
          error "unexpected row start";
        endif;
        t.valid := true;
        t.row := m.row;
        t.first := m.first;
        t.last := m.last;
        t.finished := false;
        t.gathered := m.first ? DONE : 0;
        t.written := 0;
        t.gather := NONE;
        undefine t.gather_range;
        t.writeback := NONE;
        undefine t.writeback_column;
      case GATHER_REQUEST:
        if !t.valid | t.finished | t.first | t.gather != NONE
           | t.writeback != NONE | m.column != t.gathered then
          error "unexpected gather request";
        endif;
        t.gather := REQUESTED;
        t.gather_range := m.column;
      case GATHER_DONE:
        if !t.valid | t.gather != GRANTED | m.column != t.gather_range then
          error "unexpected gather done";
        endif;
        t.gathered := m.column + 1;
        t.gather := NONE;
        undefine t.gather_range;
      case WRITEBACK_REQUEST:
        if !t.valid | t.finished | t.last | t.writeback != NONE
           | t.gather != NONE | m.column != t.written then
          error "unexpected write-back request";
        endif;
        t.writeback := REQUESTED;
        t.writeback_column := m.column;
      case WRITEBACK_DONE:
        if !t.valid | t.writeback != GRANTED | m.column != t.writeback_column then
          error "unexpected write-back done";
        endif;
        t.written := m.column + 1;
        t.writeback := NONE;
        undefine t.writeback_column;
      case ROW_FINISH:
        if !t.valid | t.finished | t.gather != NONE | t.writeback != NONE
           | t.gathered != DONE | (!t.last & t.written != DONE) then
          error "unexpected row finish";
        endif;
        t.finished := true;
        t.written := DONE;
        rows_finished := rows_finished + 1;
      else
        error "unexpected message in the tracker";
      endswitch;
      empty(m);
    end;
  end;

  rule "tracker grants a gather"
    tracker[e].gather = REQUESTED & !from_tracker[e].valid
    & gather_allowed(e, tracker[e].gather_range)
  ==>
  begin
    post(from_tracker[e], GATHER_GRANT, tracker[e].row, tracker[e].gather_range);
    tracker[e].gather := GRANTED;
  end;

  rule "tracker grants a write-back"
    tracker[e].writeback = REQUESTED & !from_tracker[e].valid
    & writeback_allowed(e, tracker[e].writeback_column)
  ==>
  begin
    post(from_tracker[e], WRITEBACK_GRANT, tracker[e].row, tracker[e].writeback_column);
    tracker[e].writeback := GRANTED;
  end;

end;

-- LINE BUFFER

ruleset e : engine_t do

  rule "line buffer serves an engine"
    to_buffer[e].valid & !from_buffer[e].valid
  ==>
  var g : row_t;
  var c : column_t;
  var own : 0 .. ROWS;
  begin
    alias m : to_buffer[e] do
      g := m.row;
      c := m.column;
      switch m.kind
      case READ:
        if first_row(g) then
          error "unexpected read from a first row";
        endif;
        assert write_done[g - 1][c] "order: gather before the write-back of the row above";
        post(from_buffer[e], READ_DATA, g, c);
        from_buffer[e].tag := range_tag(c);
        read_done[g][c] := true;
      case WRITE:
        if last_row(g) then
          error "unexpected write from a last row";
        endif;
        own := (FAULT = 5 & g > 0) ? g - 1 : g;
        check_write_order(g, c);
        if shared(c) then
          overwrite(low[c], m.tag, c - 1);
          overwrite(high[c], tag(own, c), c);
        endif;
        overwrite(body[c], tag(own, c), c);
        if c + 1 < COLUMNS then
          if shared(c + 1) then
            overwrite(low[c + 1], tag(own, c), c);
            overwrite(high[c + 1], m.above_right, c + 1);
          endif;
        endif;
        post(from_buffer[e], WRITE_ACK, g, c);
        write_done[g][c] := true;
      else
        error "unexpected message in the line buffer";
      endswitch;
      empty(m);
    end;
  end;

end;

-- END OF THE STREAM

rule "all rows finished"
  rows_finished = ROWS
==>
begin
end;

liveness "every row finishes" rows_finished = ROWS;
