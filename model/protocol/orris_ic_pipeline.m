-- Orris-IC bank pipeline, one clock per rule firing, from slot arbitration (cycle 3) to the lane output
-- queue (cycle 7). Every slot user reaches the tags in its cycle 3 and the data rows three cycles
-- later. The sizes are the smallest at which requests collide: two lanes, one set of two ways, three
-- lines that alias in it and two rows per line, and a four-slot rotation (scrubber, domain 0, fill,
-- domain 1) in place of the sixteen-slot table. Lane l belongs to domain l.
--
-- Left out to finish within five minutes: a second credit for lane 1, row 1 reads by lane 0, bad
-- fills, empty way masks, reset, BIST and configuration (the message model has them), and L2 latency,
-- so a fill may arrive in the cycle after its miss. The top takes every response in the cycle after it
-- is queued. The scrubber uses slot 0 only when a word is damaged and goes straight to that word. An
-- injection flips one bit of a valid tag or two bits of row 0 of a valid line, and one word of the set
-- is damaged at a time.

const
  LANE_CREDITS: 2;
  SLOTS: 4;

type
  lane_t: 0..1;
  way_t: scalarset(2);
  line_t: scalarset(3);
  row_t: 0..1;
  entry_t: 0..LANE_CREDITS-1;
  count_t: 0..LANE_CREDITS;
  slot_t: 0..SLOTS-1;
  stage_t: 3..7;

  ecc_t: enum { CLEAN, SINGLE, DOUBLE };
  slot_use_t: enum { SCRUB_SLOT, DOMAIN_SLOT, FILL_SLOT };
  op_kind_t: enum { NO_OP, LOOKUP, FILL_WRITE, RMW_READ, RMW_WRITE };
  mshr_state_t: enum { FREE, MISS, WRITING };
  fill_state_t: enum { NO_FILL, ARRIVED, WRITING_LINE };
  rmw_state_t: enum { RMW_IDLE, INJECT_REQUESTED, RMW_READING, RMW_WRITE_PENDING, RMW_WRITING };
  tag_write_t: enum { KEEP_TAG, FIX_TAG, INVALIDATE_TAG };

  request_t: record
    line: line_t;
    row: row_t;
  end;

  lane_state_t: record
    count: count_t;
    entry: array[entry_t] of request_t;
    issue: count_t;
    wait_on: lane_t;
    queued: 0..1;
  end;

  tag_word_t: record
    valid: boolean;
    line: line_t;
    ecc: ecc_t;
  end;

  data_word_t: record
    line: line_t;
    ecc: ecc_t;
  end;

  -- slot user in flight
  op_t: record
    kind: op_kind_t;
    lane: lane_t;
    entry: entry_t;
    line: line_t;
    hit: boolean;
    way: way_t;
    data_ok: boolean;
    data_bad: boolean;
    step: 0..2;
  end;

  mshr_t: record
    state: mshr_state_t;
    line: line_t;
    row: row_t;
    victim: way_t;
  end;

  fill_t: record
    state: fill_state_t;
    lane: lane_t;
    line: line_t;
    way: way_t;
    step: 0..2;
  end;

  -- slot-0 read-modify-write
  rmw_t: record
    state: rmw_state_t;
    scrub: boolean;
    on_tag: boolean;
    way: way_t;
    row: row_t;
    two: boolean;
    cancelled: boolean;
    tag_word: tag_word_t;
    row_word: data_word_t;
    tag_write: tag_write_t;
    row_write: boolean;
  end;

var
  slot: slot_t;
  lane: array[lane_t] of lane_state_t;
  stage: array[stage_t] of op_t;
  tag: array[way_t] of tag_word_t;
  data: array[way_t] of array[row_t] of data_word_t;
  mshr: array[lane_t] of mshr_t;
  fill: fill_t;
  rmw: rmw_t;


-- Slot table

function slot_use(s: slot_t): slot_use_t;
begin
  switch s
  case 0: return SCRUB_SLOT;
  case 2: return FILL_SLOT;
  else return DOMAIN_SLOT;
  endswitch;
end;

function slot_owner(s: slot_t): lane_t;
begin
  return s = 1 ? 0 : 1;
end;


-- Functions

function usable(w: way_t): boolean;
begin
  return tag[w].valid & tag[w].ecc != DOUBLE;
end;

function hits(x: line_t): boolean;
begin
  return exists w: way_t do usable(w) & tag[w].line = x endexists;
end;

function hit_way_of(x: line_t): way_t;
begin
  for w: way_t do
    if usable(w) & tag[w].line = x then
      return w;
    endif;
  endfor;
  error "no hit way";
end;

function lane_ready(l: lane_t): boolean;
begin
  return lane[l].issue < lane[l].count
    & mshr[l].state != MISS
    & isundefined(lane[l].wait_on);
end;

function dirty_words(): 0..6;
var n: 0..6;
begin
  n := 0;
  for w: way_t do
    if tag[w].ecc != CLEAN then n := n + 1; endif;
    for r: row_t do
      if data[w][r].ecc != CLEAN then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_op(s: stage_t);
begin
  undefine stage[s];
  stage[s].kind := NO_OP;
end;

procedure clear_rmw();
begin
  undefine rmw;
  rmw.state := RMW_IDLE;
end;

-- Write-back cancel
procedure note_write(w: way_t);
begin
  if (rmw.state = RMW_READING | rmw.state = RMW_WRITE_PENDING) & rmw.way = w then
    if rmw.state = RMW_WRITE_PENDING then
      clear_rmw();
    else
      rmw.cancelled := true;
    endif;
  endif;
end;

-- Cancel lookups of lane l younger than entry after, up to stage last, and rewind
procedure cancel_lookups(l: lane_t; after: -1..LANE_CREDITS; last: stage_t);
begin
  for s: stage_t do
    if s <= last & stage[s].kind = LOOKUP then
      if stage[s].lane = l & stage[s].entry > after then
        if stage[s].entry < lane[l].issue then
          lane[l].issue := stage[s].entry;
        endif;
        clear_op(s);
      endif;
    endif;
  endfor;
end;

-- Response with order check
procedure respond(l: lane_t; e: entry_t; var responded: boolean);
begin
  assert !responded "two responses into one lane output queue in a cycle";
  assert e = 0 "response out of lane order";
  assert lane[l].queued = 0 "lane output queue overrun";
  responded := true;
  lane[l].queued := 1;
  for k: entry_t do
    if k + 1 < lane[l].count then
      lane[l].entry[k] := lane[l].entry[k + 1];
    endif;
  endfor;
  undefine lane[l].entry[lane[l].count - 1];
  lane[l].count := lane[l].count - 1;
  assert lane[l].issue > 0 "issue pointer behind a response";
  lane[l].issue := lane[l].issue - 1;
  for s: stage_t do
    if stage[s].kind = LOOKUP then
      if stage[s].lane = l then
        assert stage[s].entry > 0 "lookup of an entry that has left";
        stage[s].entry := stage[s].entry - 1;
      endif;
    endif;
  endfor;
end;

procedure allocate(l: lane_t; e: entry_t);
begin
  assert mshr[l].state = FREE "miss finds its lane's MSHR busy";
  mshr[l].state := MISS;
  mshr[l].line := lane[l].entry[e].line;
  mshr[l].row := lane[l].entry[e].row;
end;


-- Cycle 3: the slot's user and its tag access

procedure issue_lookup(l: lane_t);
var
  e: entry_t;
  x: line_t;
begin
  e := lane[l].issue;
  x := lane[l].entry[e].line;
  stage[3].kind := LOOKUP;
  stage[3].lane := l;
  stage[3].entry := e;
  stage[3].hit := hits(x);
  if hits(x) then
    stage[3].way := hit_way_of(x);
  endif;
  lane[l].issue := e + 1;
end;

-- Invalid tag and row 0, row 1, valid tag
procedure issue_fill_write();
var
  l: lane_t;
  w: way_t;
begin
  l := fill.lane;
  w := fill.way;
  stage[3].kind := FILL_WRITE;
  stage[3].lane := l;
  stage[3].line := fill.line;
  stage[3].way := w;
  stage[3].step := fill.step;
  note_write(w);
  if fill.step = 0 then
    tag[w].valid := false;
    undefine tag[w].line;
    tag[w].ecc := CLEAN;
  endif;
  if fill.step = 2 then
    tag[w].valid := true;
    tag[w].line := fill.line;
    tag[w].ecc := CLEAN;
    -- buffer free
    undefine fill;
    fill.state := NO_FILL;
  else
    fill.step := fill.step + 1;
  endif;
end;

procedure issue_scrub_read();
begin
  -- the damaged word
  for w: way_t do
    for r: row_t do
      if tag[w].ecc != CLEAN | data[w][r].ecc != CLEAN then
        rmw.way := w;
        rmw.row := r;
      endif;
    endfor;
  endfor;
  rmw.scrub := true;
  rmw.state := RMW_READING;
  rmw.cancelled := false;
  rmw.tag_word := tag[rmw.way];
  stage[3].kind := RMW_READ;
end;

procedure issue_inject_read();
begin
  rmw.state := RMW_READING;
  rmw.cancelled := false;
  if rmw.on_tag then
    rmw.tag_word := tag[rmw.way];
  endif;
  stage[3].kind := RMW_READ;
end;

procedure issue_rmw_write();
var
  w: way_t;
begin
  w := rmw.way;
  rmw.state := RMW_WRITING;
  stage[3].kind := RMW_WRITE;
  if rmw.scrub then
    if rmw.tag_write = FIX_TAG then
      tag[w] := rmw.tag_word;
      tag[w].ecc := CLEAN;
    elsif rmw.tag_write = INVALIDATE_TAG then
      tag[w].valid := false;
      undefine tag[w].line;
      tag[w].ecc := CLEAN;
    endif;
  elsif rmw.on_tag then
    tag[w] := rmw.tag_word;
    tag[w].ecc := rmw.two ? DOUBLE : SINGLE;
  endif;
end;

procedure issue_any_lane(pick: lane_t);
begin
  if lane_ready(0) & lane_ready(1) then
    issue_lookup(pick);
  elsif lane_ready(0) then
    issue_lookup(0);
  elsif lane_ready(1) then
    issue_lookup(1);
  endif;
end;

procedure arbitrate(pick: lane_t);
var
  owner: lane_t;
  writing: boolean;
begin
  writing := fill.state = WRITING_LINE;
  switch slot_use(slot)
  case SCRUB_SLOT:
    if rmw.state = RMW_WRITE_PENDING then
      issue_rmw_write();
    elsif rmw.state = INJECT_REQUESTED then
      issue_inject_read();
    elsif rmw.state = RMW_IDLE & dirty_words() > 0 then
      issue_scrub_read();
    elsif lane_ready(0) | lane_ready(1) then
      issue_any_lane(pick);
    elsif writing then
      issue_fill_write();
    endif;
  case DOMAIN_SLOT:
    owner := slot_owner(slot);
    if lane_ready(owner) then
      issue_lookup(owner);
    elsif lane_ready(1 - owner) then
      issue_lookup(1 - owner);
    elsif writing then
      issue_fill_write();
    endif;
  case FILL_SLOT:
    if writing then
      issue_fill_write();
    else
      issue_any_lane(pick);
    endif;
  endswitch;
end;


-- Cycle 7: response, or conversion of uncorrectable data to a miss

procedure finish_rmw_read();
var
  valid_line: boolean;
begin
  if rmw.cancelled then
    clear_rmw();
    return;
  endif;
  if !rmw.scrub then
    rmw.state := RMW_WRITE_PENDING;
    return;
  endif;

  valid_line := rmw.tag_word.valid & rmw.tag_word.ecc != DOUBLE;
  rmw.tag_write := KEEP_TAG;
  rmw.row_write := false;
  if rmw.tag_word.ecc = SINGLE then
    rmw.tag_write := FIX_TAG;
  elsif rmw.tag_word.ecc = DOUBLE then
    rmw.tag_write := INVALIDATE_TAG;
  endif;
  if valid_line & rmw.row_word.ecc = DOUBLE then
    rmw.tag_write := INVALIDATE_TAG;
  elsif valid_line & rmw.row_word.ecc = SINGLE then
    rmw.row_write := true;
  endif;

  if rmw.tag_write = KEEP_TAG & !rmw.row_write then
    clear_rmw();
  else
    rmw.state := RMW_WRITE_PENDING;
  endif;
end;

procedure cycle_7(var responded: array[lane_t] of boolean);
var
  l: lane_t;
  e: entry_t;
begin
  switch stage[7].kind
  case LOOKUP:
    l := stage[7].lane;
    e := stage[7].entry;
    if stage[7].data_bad & mshr[l].state != FREE then
      -- The lane's MSHR still writes the previous line, so the conversion waits and replays.
      lane[l].wait_on := l;
      cancel_lookups(l, e - 1, 7);
    elsif stage[7].data_bad then
      -- refetch into the bad way, replay the lane and the set
      allocate(l, e);
      mshr[l].victim := stage[7].way;
      cancel_lookups(l, e, 6);
      lane[l].issue := e + 1;
      cancel_lookups(1 - l, -1, 6);
    else
      assert stage[7].data_ok "response data is not the line's data";
      clear_op(7);
      respond(l, e, responded[l]);
    endif;
  case RMW_READ:
    finish_rmw_read();
  endswitch;
  clear_op(7);
end;


-- Cycle 6: data and check row access of the hit way or the writer

procedure cycle_6();
var
  l: lane_t;
  w: way_t;
  r: row_t;
begin
  switch stage[6].kind
  case LOOKUP:
    if stage[6].hit then
      l := stage[6].lane;
      w := stage[6].way;
      r := lane[l].entry[stage[6].entry].row;
      stage[6].data_ok := !isundefined(data[w][r].line)
        & data[w][r].line = lane[l].entry[stage[6].entry].line;
      stage[6].data_bad := data[w][r].ecc = DOUBLE;
    endif;
  case FILL_WRITE:
    if stage[6].step < 2 then
      w := stage[6].way;
      data[w][stage[6].step].line := stage[6].line;
      data[w][stage[6].step].ecc := CLEAN;
    endif;
  case RMW_READ:
    if rmw.scrub | !rmw.on_tag then
      rmw.row_word := data[rmw.way][rmw.row];
    endif;
  case RMW_WRITE:
    w := rmw.way;
    if rmw.scrub then
      if rmw.row_write & rmw.tag_write != INVALIDATE_TAG then
        data[w][rmw.row] := rmw.row_word;
        data[w][rmw.row].ecc := CLEAN;
      endif;
    elsif !rmw.on_tag then
      data[w][rmw.row] := rmw.row_word;
      data[w][rmw.row].ecc := rmw.two ? DOUBLE : SINGLE;
    endif;
    clear_rmw();
  endswitch;
end;


-- Cycle 5: hit, MSHR match or miss

procedure cycle_5();
var
  l: lane_t;
  e: entry_t;
  x: line_t;
begin
  switch stage[5].kind
  case LOOKUP:
    l := stage[5].lane;
    e := stage[5].entry;
    x := lane[l].entry[e].line;
    if exists m: lane_t do mshr[m].state != FREE & mshr[m].line = x endexists then
      -- MSHR match
      for m: lane_t do
        if mshr[m].state != FREE & mshr[m].line = x then
          lane[l].wait_on := m;
        endif;
      endfor;
      cancel_lookups(l, e - 1, 5);
    elsif stage[5].hit then
      -- hit
    elsif mshr[l].state != FREE then
      -- own MSHR still writing
      lane[l].wait_on := l;
      cancel_lookups(l, e - 1, 5);
    elsif e > 0 then
      -- An older lookup of the lane is in cycle 6 or 7 and may still convert, which needs the lane's
      -- MSHR, so this miss replays instead of allocating.
      cancel_lookups(l, e - 1, 5);
    else
      allocate(l, e);
      cancel_lookups(l, e, 4);
      lane[l].issue := e + 1;
      clear_op(5);
    endif;
  case FILL_WRITE:
    -- retire after the tag write
    if stage[5].step = 2 then
      undefine mshr[stage[5].lane];
      mshr[stage[5].lane].state := FREE;
    endif;
  endswitch;
end;


-- Fill answers the miss

procedure answer_fill(var responded: array[lane_t] of boolean);
var
  l: lane_t;
begin
  if fill.state != ARRIVED then
    return;
  endif;
  l := fill.lane;
  assert mshr[l].state = MISS "fill for a lane with no miss";
  assert lane[l].count > 0
    & lane[l].entry[0].line = mshr[l].line
    & lane[l].entry[0].row = mshr[l].row "fill answers a request that is not the lane's oldest";
  respond(l, 0, responded[l]);
  mshr[l].state := WRITING;
  fill.state := WRITING_LINE;
  fill.step := 0;
end;


-- End of the cycle

procedure shift();
begin
  stage[7] := stage[6];
  stage[6] := stage[5];
  stage[5] := stage[4];
  stage[4] := stage[3];
  clear_op(3);
end;

-- The rows of an invalid way that nothing in flight refers to are forgotten to keep the state space
-- small. They are read again only after a fill has rewritten them.
procedure forget_idle_rows();
var
  referenced: boolean;
begin
  for w: way_t do
    referenced := tag[w].valid
      | (rmw.state != RMW_IDLE & rmw.state != INJECT_REQUESTED & rmw.way = w)
      | (fill.state = WRITING_LINE & fill.way = w);
    for s: stage_t do
      if stage[s].kind = LOOKUP then
        if stage[s].hit & stage[s].way = w then
          referenced := true;
        endif;
      elsif stage[s].kind = FILL_WRITE then
        if stage[s].way = w then
          referenced := true;
        endif;
      endif;
    endfor;
    if !referenced then
      for r: row_t do
        undefine data[w][r];
        data[w][r].ecc := CLEAN;
      endfor;
    endif;
  endfor;
end;


startstate "after the reset sweep"
begin
  slot := 0;
  for l: lane_t do
    undefine lane[l];
    lane[l].count := 0;
    lane[l].issue := 0;
    lane[l].queued := 0;
    undefine mshr[l];
    mshr[l].state := FREE;
  endfor;
  for s: stage_t do
    clear_op(s);
  endfor;
  for w: way_t do
    undefine tag[w];
    tag[w].valid := false;
    tag[w].ecc := CLEAN;
    for r: row_t do
      undefine data[w][r];
      data[w][r].ecc := CLEAN;
    endfor;
  endfor;
  undefine fill;
  fill.state := NO_FILL;
  clear_rmw();
end;


-- Clock

ruleset pick: lane_t do
  rule "clock"
    pick = 1 -> (lane_ready(0) & lane_ready(1))
  ==>
  var
    responded: array[lane_t] of boolean;
  begin
    for l: lane_t do
      responded[l] := false;
      -- take and credit return
      lane[l].queued := 0;
    endfor;

    arbitrate(pick);
    cycle_7(responded);
    cycle_6();
    cycle_5();
    answer_fill(responded);
    shift();

    for l: lane_t do
      if !isundefined(lane[l].wait_on) then
        if mshr[lane[l].wait_on].state = FREE then
          undefine lane[l].wait_on;
        endif;
      endif;
    endfor;
    forget_idle_rows();
    slot := (slot + 1) % SLOTS;
  endrule;
endruleset;


-- Environment between clocks

-- Lane 0 has LANE_CREDITS credits and reads row 0, and lane 1 has one credit and reads either row.
function credits(l: lane_t): count_t;
begin
  return l = 0 ? LANE_CREDITS : 1;
end;

ruleset l: lane_t; x: line_t; r: row_t do
  rule "request arrives"
    lane[l].count + lane[l].queued < credits(l)
    & (l = 0 -> r = 0)
  ==>
  begin
    lane[l].entry[lane[l].count].line := x;
    lane[l].entry[lane[l].count].row := r;
    lane[l].count := lane[l].count + 1;
  endrule;
endruleset;

-- The victim way is chosen when the fill arrives rather than at allocation. Nothing reads it before the
-- fill's first write, so every choice is still covered, with fewer states.
ruleset l: lane_t; victim: way_t do
  rule "fill arrives"
    fill.state = NO_FILL
    & mshr[l].state = MISS
  ==>
  begin
    fill.state := ARRIVED;
    fill.lane := l;
    fill.line := mshr[l].line;
    if isundefined(mshr[l].victim) then
      mshr[l].victim := victim;
    endif;
    fill.way := mshr[l].victim;
  endrule;
endruleset;

-- An INJECT packet is applied just before a slot 0, since the wait for that slot changes nothing.
ruleset on_tag: boolean; w: way_t do
  rule "INJECT applied"
    slot = 0
    & rmw.state = RMW_IDLE
    & dirty_words() = 0
    & usable(w)
  ==>
  begin
    rmw.state := INJECT_REQUESTED;
    rmw.scrub := false;
    rmw.on_tag := on_tag;
    rmw.way := w;
    rmw.row := 0;
    rmw.two := !on_tag;
  endrule;
endruleset;


-- Properties

invariant "a line is valid in at most one way"
  forall v: way_t do
    forall w: way_t do
      (v != w & usable(v) & usable(w)) -> tag[v].line != tag[w].line
    endforall
  endforall;

invariant "one live MSHR per line"
  (mshr[0].state != FREE & mshr[1].state != FREE) -> mshr[0].line != mshr[1].line;

invariant "a missed request is the oldest of its lane"
  forall l: lane_t do
    mshr[l].state = MISS ->
      (lane[l].count > 0 & lane[l].entry[0].line = mshr[l].line & lane[l].entry[0].row = mshr[l].row)
  endforall;

-- Each lane must always be able to reach a state in which it is empty or its oldest request is about
-- to be answered (a clean lookup in cycle 7, or its fill in the buffer).
function about_to_answer(l: lane_t): boolean;
begin
  return lane[l].count = 0
    | (stage[7].kind = LOOKUP & stage[7].lane = l & !stage[7].data_bad)
    | (fill.state = ARRIVED & fill.lane = l);
end;

liveness "lane 0 answers its oldest request"
  about_to_answer(0);

liveness "lane 1 answers its oldest request"
  about_to_answer(1);
