-- SIZE AND VARIANTS

const
  ENGINES : 2;
  COLUMNS : 3;              -- CTU columns, so luma ranges 0 to 2
  PICTURES : 2;             -- 2 to 4
  PICTURE_0_ROWS : 2;       -- CTU rows of each picture
  PICTURE_1_ROWS : 2;
  PICTURE_2_ROWS : 2;
  PICTURE_3_ROWS : 2;
  ROWS : PICTURE_0_ROWS + PICTURE_1_ROWS + (PICTURES > 2 ? PICTURE_2_ROWS : 0)
         + (PICTURES > 3 ? PICTURE_3_ROWS : 0);
  SLOTS : 4;                -- slot counter modulus
  WORD_SAMPLES : 12;
  RANGE_SAMPLES : 128;
  WINDOW_SAMPLES : 16;
  WINDOWS : RANGE_SAMPLES / WINDOW_SAMPLES;
  WORDS : (COLUMNS * RANGE_SAMPLES + WORD_SAMPLES - 1) / WORD_SAMPLES;

  -- HOLD_REQUESTS lets an engine keep a ready request back for any number of
  -- slots. Off, it issues in its first slot that the tracker allows.
  HOLD_REQUESTS : false;

  -- ABOVE_RIGHT_MERGE fills the next range's samples in the last word of a
  -- write-back from the gathered above-right range. Off, they are junk.
  ABOVE_RIGHT_MERGE : true;

  -- FAULT selects a deliberate error, so that each check can be seen to fail.
  -- 0 none (the rules of the specification)
  -- 1 the weaker write-back rule at a picture boundary (range c gathered)
  -- 2 gather without waiting for the write-back above
  -- 3 write-back without waiting for the predecessor's gathers
  -- 4 write-back rule without its "all gathers done" clause
  -- 5 write-back carries the row above instead of the engine's own row
  -- 6 engine reports its next row before its last write-back is issued
  -- 7 written count raised at the first word of a range instead of the last
  -- 8 engine acts one cycle after its slot
  -- 9 engine ignores its slot while it gathers
  -- 10 gather offset taken as if each range began on a word boundary
  -- 11 first word of a write-back not merged with the tail register
  -- 12 a first row reports all gathered at once
  -- 13 a predecessor on a later row ends the pass-through as all done
  -- 14 the pass-through stops one hop short of engine e
  -- 15 a predecessor on a later row reads as not started in the pass-through
  FAULT : 0;

  DONE : COLUMNS;           -- count value for "all done" (127 at the ports)
  INITIAL : ROWS * COLUMNS; -- tag of a sample never written
  JUNK : INITIAL + 1;       -- tag of a sample written without valid data
  MIXED : INITIAL + 2;      -- a window read back with more than one tag

type
  engine_t : 0 .. ENGINES - 1;
  picture_t : 0 .. PICTURES - 1;
  row_t : 0 .. ROWS - 1;
  height_t : 0 .. ROWS;
  column_t : 0 .. COLUMNS - 1;
  count_t : 0 .. COLUMNS;
  tag_t : 0 .. ROWS * COLUMNS + 2;        -- row and range that wrote a sample
  slot_t : 0 .. SLOTS - 1;
  word_t : 0 .. WORDS - 1;
  offset_t : 0 .. WORD_SAMPLES - 1;
  window_t : 0 .. WINDOWS - 1;
  window_count_t : 0 .. WINDOWS;
  outstanding_t : 0 .. 3;
  lane_t : 0 .. 2;                          -- the three words of a window

  word_r : record
    low : tag_t;                            -- samples below the range boundary
    high : tag_t;                           -- samples above it, shared words only
  end;

  request_r : record
    valid : boolean;
    write : boolean;
    owner : engine_t;
    row : row_t;
    column : column_t;                      -- range
    window : window_t;
    word : word_t;
    offset : offset_t;
    data : word_r;                          -- write data
  end;

  read_r : record                           -- read data after edge 2 and 3
    valid : boolean;
    owner : engine_t;
    column : column_t;
    window : window_t;
    word : word_t;
    offset : offset_t;
    words : array [lane_t] of word_r;
  end;

  window_r : record                         -- window after edge 4 and 5
    valid : boolean;
    owner : engine_t;
    column : column_t;
    window : window_t;
    tag : tag_t;
  end;

  phase_t : enum { IDLE, GATHER, DRAIN, RECONSTRUCT, WRITEBACK };

  engine_r : record
    phase : phase_t;
    row : row_t;
    first : boolean;
    last : boolean;
    column : column_t;
    gather_range : count_t;
    window : window_count_t;
    word : word_t;
    outstanding : outstanding_t;
    tail : tag_t;
    above_right : tag_t;
    request : request_r;                    -- edge 0
    trk_valid : boolean;
    trk_row : row_t;
    trk_first : boolean;
    trk_gathered : count_t;
    trk_written : count_t;
  end;

var
  counter : slot_t;
  slot_of : array [engine_t] of slot_t;
  engine : array [engine_t] of engine_r;
  channel_request : request_r;              -- edge 1
  sram : array [word_t] of word_r;          -- edge 2
  sram_data : read_r;                       -- edge 2, macro output
  selected : read_r;                        -- edge 3
  window : window_r;                        -- edge 4
  channel_response : window_r;              -- edge 5
  rows_finished : 0 .. ROWS;

  -- history for the checks
  windows_read : array [row_t] of array [column_t] of window_count_t;
  write_done : array [row_t] of array [column_t] of boolean;

-- GEOMETRY AND ROWS

function first_word (c : column_t) : word_t;
begin
  return (c * RANGE_SAMPLES) / WORD_SAMPLES;
end;

function last_word (c : column_t) : word_t;
begin
  return (c * RANGE_SAMPLES + RANGE_SAMPLES - 1) / WORD_SAMPLES;
end;

-- Samples of word w below the range boundary inside it, or 12 for a word
-- that holds one range only.
function split (w : word_t) : 1 .. WORD_SAMPLES;
var boundary : 0 .. COLUMNS * RANGE_SAMPLES;
begin
  for k : column_t do
    boundary := k * RANGE_SAMPLES;
    if k > 0 & w * WORD_SAMPLES < boundary & boundary < w * WORD_SAMPLES + WORD_SAMPLES then
      return boundary - w * WORD_SAMPLES;
    endif;
  endfor;
  return WORD_SAMPLES;
end;

function shared (w : word_t) : boolean;
begin
  return split(w) < WORD_SAMPLES;
end;

function tag (g : row_t; k : column_t) : tag_t;
begin
  return g * COLUMNS + k;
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

function last_gather (c : column_t) : column_t;
begin
  return (c + 1 < COLUMNS) ? c + 1 : c;
end;

-- TRACKER

-- A first row passes on the gathered count of its own predecessor. Each hop
-- goes back one engine, and after ENGINES - 1 hops the walk is back at engine
-- e, whose earlier rows have all finished.
function predecessor_count (e : engine_t; gathered : boolean) : count_t;
var p : engine_t;
var g : row_t;
begin
  p := e;
  g := engine[e].trk_row;
  for hop : 1 .. ENGINES - 1 do
    if g = 0 | (FAULT = 14 & hop = ENGINES - 1) then
      return DONE;
    endif;
    p := (p + ENGINES - 1) % ENGINES;
    if !engine[p].trk_valid | engine[p].trk_row < g - 1 then
      return 0;
    endif;
    if engine[p].trk_row = g - 1 then
      if !gathered then
        return engine[p].trk_written;
      endif;
      if !engine[p].trk_first | FAULT = 12 then
        return engine[p].trk_gathered;
      endif;
    -- A predecessor on a later row may have finished a one-row picture, so the
    -- gathered count goes on past it to the engine before.
    elsif !gathered | FAULT = 13 then
      return DONE;
    elsif FAULT = 15 then
      return 0;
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
    if engine[e].first then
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

-- LINE BUFFER CHECKS

-- Samples are needed until the window that holds the last of them has
-- passed the SRAM for the row below.
function needed (t : tag_t; last_sample : 0 .. COLUMNS * RANGE_SAMPLES - 1) : boolean;
var k : column_t;
var g : row_t;
begin
  if t >= INITIAL then
    return false;
  endif;
  g := t / COLUMNS;
  if g + 1 >= ROWS | last_row(g) then
    return false;
  endif;
  k := last_sample / RANGE_SAMPLES;
  return windows_read[g + 1][k] <= (last_sample - k * RANGE_SAMPLES) / WINDOW_SAMPLES;
end;

procedure overwrite (var place : tag_t; value : tag_t; last_sample : 0 .. COLUMNS * RANGE_SAMPLES - 1);
begin
  if place < INITIAL & value < INITIAL & value / COLUMNS < place / COLUMNS then
    error "ownership: a write puts an older row over a newer row";
  endif;
  if place != value & needed(place, last_sample) then
    error "ownership: a write destroys samples that the next row has not gathered";
  endif;
  place := value;
end;

procedure sram_write (r : request_r);
var w : word_t;
var h : height_t;
begin
  w := r.word;

  -- the last row before this one that gathers
  h := r.row;
  while h > 0 & first_row(h - 1) do
    h := h - 1;
  endwhile;
  if h > 0 then
    assert windows_read[h - 1][r.column] = WINDOWS "order: write-back before the predecessor gathered the range";
  endif;

  if shared(w) then
    overwrite(sram[w].low, r.data.low, w * WORD_SAMPLES + split(w) - 1);
    overwrite(sram[w].high, r.data.high, w * WORD_SAMPLES + WORD_SAMPLES - 1);
  elsif w = WORDS - 1 then
    overwrite(sram[w].low, r.data.low, COLUMNS * RANGE_SAMPLES - 1);
  else
    overwrite(sram[w].low, r.data.low, w * WORD_SAMPLES + WORD_SAMPLES - 1);
  endif;
  if r.word = last_word(r.column) then
    write_done[r.row][r.column] := true;
  endif;
end;

procedure sram_read (r : request_r);
begin
  assert !first_row(r.row) "read from a first row";
  assert write_done[r.row - 1][r.column] "order: gather before the write-back of the row above";
  sram_data.valid := true;
  sram_data.owner := r.owner;
  sram_data.column := r.column;
  sram_data.window := r.window;
  sram_data.word := r.word;
  sram_data.offset := r.offset;
  for lane : lane_t do
    if r.word + lane < WORDS then
      sram_data.words[lane].low := sram[r.word + lane].low;
      if shared(r.word + lane) then
        sram_data.words[lane].high := sram[r.word + lane].high;
      else
        undefine sram_data.words[lane].high;
      endif;
    else
      undefine sram_data.words[lane];
    endif;
  endfor;
  windows_read[r.row][r.column] := r.window + 1;
end;

-- Rotate: the 16 samples from the offset, reduced to one tag.
function rotate (d : read_r) : tag_t;
var tag : tag_t;
var position : 0 .. 2 * WORD_SAMPLES + WINDOW_SAMPLES;
var lane : lane_t;
var sample_tag : tag_t;
begin
  for j : 0 .. WINDOW_SAMPLES - 1 do
    position := d.offset + j;
    lane := position / WORD_SAMPLES;
    if position % WORD_SAMPLES < split(d.word + lane) then
      sample_tag := d.words[lane].low;
    else
      sample_tag := d.words[lane].high;
    endif;
    if j = 0 then
      tag := sample_tag;
    elsif tag != sample_tag then
      tag := MIXED;
    endif;
  endfor;
  return tag;
end;

-- ENGINE

procedure finish_row (e : engine_t);
begin
  alias en : engine[e] do
    en.trk_gathered := DONE;
    en.trk_written := DONE;
    en.phase := IDLE;
    undefine en.column;
    undefine en.gather_range;
    undefine en.window;
    undefine en.word;
    undefine en.tail;
    undefine en.above_right;
    rows_finished := rows_finished + 1;
  end;
end;

procedure next_column (e : engine_t);
begin
  alias en : engine[e] do
    if en.column = COLUMNS - 1 then
      finish_row(e);
    else
      en.column := en.column + 1;
      if en.first | en.gather_range > last_gather(en.column) then
        en.phase := RECONSTRUCT;
      else
        en.phase := GATHER;
        en.window := 0;
      endif;
    endif;
  end;
end;

procedure start_row (e : engine_t; g : row_t);
begin
  alias en : engine[e] do
    en.row := g;
    en.first := first_row(g);
    en.last := last_row(g);
    en.column := 0;
    en.gather_range := 0;
    en.window := 0;
    undefine en.word;
    undefine en.tail;
    en.above_right := JUNK;
    en.phase := en.first ? RECONSTRUCT : GATHER;
    if !(FAULT = 6 & en.trk_valid & en.trk_row = g) then
      en.trk_valid := true;
      en.trk_row := g;
      en.trk_first := en.first;
      en.trk_gathered := en.first ? DONE : 0;
      en.trk_written := 0;
    endif;
  end;
end;

procedure launch (e : engine_t; write : boolean);
begin
  alias en : engine[e]; r : engine[e].request do
    assert !r.valid "request register overrun";
    undefine r;
    r.valid := true;
    r.write := write;
    r.owner := e;
    r.row := en.row;
    r.column := en.column;
  end;
end;

procedure issue_read (e : engine_t);
var start : 0 .. COLUMNS * RANGE_SAMPLES - 1;
begin
  alias en : engine[e]; r : engine[e].request do
    launch(e, false);
    r.column := en.gather_range;
    r.window := en.window;
    start := en.gather_range * RANGE_SAMPLES + en.window * WINDOW_SAMPLES;
    if FAULT = 10 then
      start := first_word(en.gather_range) * WORD_SAMPLES + en.window * WINDOW_SAMPLES;
    endif;
    r.word := start / WORD_SAMPLES;
    r.offset := start % WORD_SAMPLES;
    en.outstanding := en.outstanding + 1;
    if en.window = WINDOWS - 1 then
      en.trk_gathered := en.gather_range + 1;
      en.gather_range := en.gather_range + 1;
      en.window := 0;
      if en.gather_range > last_gather(en.column) then
        en.phase := DRAIN;
      endif;
    else
      en.window := en.window + 1;
    endif;
  end;
end;

procedure issue_write (e : engine_t);
var own : tag_t;
var c : column_t;
var w : word_t;
begin
  alias en : engine[e]; r : engine[e].request do
    c := en.column;
    w := en.word;
    own := tag((FAULT = 5 & en.row > 0) ? en.row - 1 : en.row, c);
    launch(e, true);
    r.word := w;
    r.data.low := own;
    if shared(w) then
      if w = first_word(c) then
        r.data.low := (FAULT = 11) ? JUNK : en.tail;
        r.data.high := own;
      else
        r.data.high := (en.first | !ABOVE_RIGHT_MERGE) ? JUNK : en.above_right;
      endif;
    else
      undefine r.data.high;
    endif;
    if FAULT = 7 & w = first_word(c) then
      en.trk_written := c + 1;
    endif;
    if w = last_word(c) then
      en.trk_written := c + 1;
      en.tail := tag(en.row, c);
      undefine en.word;
      next_column(e);
    else
      en.word := w + 1;
    endif;
  end;
end;

-- The engine acts only at its slot edge, and hold chooses between waiting
-- and going on where it has a choice.
function may_hold (e : engine_t) : boolean;
begin
  switch engine[e].phase
  case IDLE:
    return engine[e].trk_valid ? engine[e].trk_row + ENGINES < ROWS : true;
  case RECONSTRUCT:
    return true;
  case GATHER, WRITEBACK:
    return HOLD_REQUESTS;
  else
    return false;
  endswitch;
end;

procedure engine_edge (e : engine_t; hold : boolean);
var g : 0 .. ROWS + ENGINES;
begin
  alias en : engine[e] do
    switch en.phase
    case IDLE:
      g := en.trk_valid ? en.row + ENGINES : e;
      if FAULT = 6 & en.trk_valid & en.trk_row != en.row then
        g := en.trk_row;
      endif;
      if g < ROWS & !hold then
        start_row(e, g);
      endif;
    case GATHER:
      if !hold & gather_allowed(e, en.gather_range) then
        issue_read(e);
      endif;
    case DRAIN:
      if en.outstanding = 0 then
        en.phase := RECONSTRUCT;
      endif;
    case RECONSTRUCT:
      if !hold then
        if en.last then
          next_column(e);
        else
          if FAULT = 6 & en.column = COLUMNS - 1 & en.row + ENGINES < ROWS then
            en.trk_row := en.row + ENGINES;
            en.trk_first := first_row(en.row + ENGINES);
            en.trk_gathered := en.trk_first ? DONE : 0;
            en.trk_written := 0;
          endif;
          en.phase := WRITEBACK;
          en.word := first_word(en.column);
        endif;
      endif;
    case WRITEBACK:
      if !hold & writeback_allowed(e, en.column) then
        issue_write(e);
      endif;
    endswitch;
  end;
end;

-- START

ruleset spacing : 1 .. SLOTS - ENGINES + 1 do
  startstate "reset"
  begin
    counter := 0;
    for e : engine_t do
      slot_of[e] := (e = 0) ? 0 : e - 1 + spacing;
      undefine engine[e];
      engine[e].phase := IDLE;
      engine[e].outstanding := 0;
      engine[e].trk_valid := false;
      engine[e].request.valid := false;
    endfor;
    undefine channel_request;
    channel_request.valid := false;
    for w : word_t do
      sram[w].low := INITIAL;
      if shared(w) then
        sram[w].high := INITIAL;
      else
        undefine sram[w].high;
      endif;
    endfor;
    undefine sram_data;
    sram_data.valid := false;
    undefine selected;
    selected.valid := false;
    undefine window;
    window.valid := false;
    undefine channel_response;
    channel_response.valid := false;
    rows_finished := 0;
    for g : row_t do
      for k : column_t do
        windows_read[g][k] := 0;
        write_done[g][k] := false;
      endfor;
    endfor;
  end;
end;

-- CLOCK EDGE

function slot_engine_may_hold () : boolean;
begin
  for e : engine_t do
    if (FAULT = 8 ? (slot_of[e] + 1) % SLOTS : slot_of[e]) = counter then
      return may_hold(e);
    endif;
  endfor;
  return false;
end;

ruleset hold : boolean do
  rule "clock edge"
    !hold | slot_engine_may_hold()
  ==>
  var launched : request_r;
  var view : array [engine_t] of record
    valid : boolean;
    row : row_t;
    gathered : count_t;
  end;
  begin
    -- tracker view before the edge
    for e : engine_t do
      undefine view[e];
      view[e].valid := engine[e].trk_valid;
      if engine[e].trk_valid then
        view[e].row := engine[e].trk_row;
        view[e].gathered := predecessor_count(e, true);
      endif;
    endfor;

    -- request register sampled by the channel
    undefine launched;
    launched.valid := false;
    for e : engine_t do
      if engine[e].request.valid then
        assert !launched.valid "two requests in one cycle";
        launched := engine[e].request;
        undefine engine[e].request;
        engine[e].request.valid := false;
      endif;
    endfor;

    -- engines at their slot
    for e : engine_t do
      if FAULT = 8 then
        if (slot_of[e] + 1) % SLOTS = counter then
          engine_edge(e, hold);
        endif;
      elsif slot_of[e] = counter then
        engine_edge(e, hold);
      elsif FAULT = 9 & engine[e].phase = GATHER then
        engine_edge(e, hold);
      endif;
    endfor;

    -- edge 6: engine response register
    if channel_response.valid then
      alias en : engine[channel_response.owner]; resp : channel_response do
        if resp.tag != tag(en.row - 1, resp.column) then
          error "data: a gathered window does not hold the row above";
        endif;
        if resp.window = 0 & resp.column > 0 then
          en.above_right := resp.tag;
        endif;
        en.outstanding := en.outstanding - 1;
      end;
    endif;

    -- edge 5: top channel response
    channel_response := window;

    -- edge 4: rotate
    if selected.valid then
      window.valid := true;
      window.owner := selected.owner;
      window.column := selected.column;
      window.window := selected.window;
      window.tag := rotate(selected);
    else
      undefine window;
      window.valid := false;
    endif;

    -- edge 3: bank select
    selected := sram_data;

    -- edge 2: SRAM access
    undefine sram_data;
    sram_data.valid := false;
    if channel_request.valid then
      if channel_request.write then
        sram_write(channel_request);
      else
        sram_read(channel_request);
      endif;
    endif;

    -- edge 1: top channel request, owner from the slot counter
    if launched.valid then
      assert slot_of[launched.owner] = (counter + SLOTS - 1) % SLOTS "request outside the slot of its engine";
    endif;
    channel_request := launched;

    counter := (counter + 1) % SLOTS;

    -- A view that never falls within a row lets pred_* lag behind it safely.
    for e : engine_t do
      if view[e].valid & engine[e].trk_valid & engine[e].trk_row = view[e].row then
        assert predecessor_count(e, true) >= view[e].gathered "tracker view: the gathered count falls within a row";
      endif;
    endfor;
  end;
end;

liveness "every row finishes" rows_finished = ROWS;
