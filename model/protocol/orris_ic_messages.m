-- Orris-IC bank protocol as messages between the lanes, the bank, its MSHRs and fill unit, and the L2,
-- with configuration packets, BIST start and rst_n. One bank at the smallest size where requests
-- collide: two lanes, one set of two ways, three lines that alias in it and two rows per line. Every
-- step is atomic, and cycle timing is left to the pipeline model. Data is a version number per line
-- that the L2 changes only across a reset. A message that the receiving state does not expect is an
-- error.
--
-- Left out to finish within five minutes: a second credit per lane, the register effects of WAY_MASK,
-- SLOT_TABLE and SCRUB_INTERVAL packets, single-bit errors, injection status codes, more than one reset
-- per run and bist_start while bist_busy is high. An injection flips two bits of a word of a valid line
-- in one step, the scrubber invalidates in one step, and one word of the set is damaged at a time.

const
  LANE_CREDITS: 1;

type
  lane_t: scalarset(2);
  way_t: scalarset(2);
  line_t: scalarset(3);
  row_t: 0..1;
  version_t: 0..1;
  count_t: 0..LANE_CREDITS;
  entry_t: 0..LANE_CREDITS-1;

  ecc_t: enum { CLEAN, DOUBLE };
  mode_t: enum { SWEEP, RUN, DRAIN, MARCH };
  mshr_state_t: enum { FREE, MISS_PENDING, FILL_PENDING, WRITING };
  buffer_state_t: enum { EMPTY, HAS_BEAT0, FULL, WRITING_LINE };

  request_t: record
    line: line_t;
    row: row_t;
  end;

  tag_word_t: record
    valid: boolean;
    line: line_t;
    ecc: ecc_t;
  end;

  data_word_t: record
    line: line_t;
    version: version_t;
    ecc: ecc_t;
  end;

  mshr_t: record
    state: mshr_state_t;
    line: line_t;
    row: row_t;
    victim: way_t;
  end;

  l2_miss_t: record
    lane: lane_t;
    line: line_t;
  end;

  fill_buffer_t: record
    state: buffer_state_t;
    lane: lane_t;
    line: line_t;
    version: version_t;
    bad: boolean;
    next_op: 0..2;
  end;

var
  mode: mode_t;
  resets_left: 0..1;

  -- top side of the lanes
  ports_open: boolean;
  top_sees_ready: boolean;

  -- bank lanes
  lane_count: array[lane_t] of count_t;
  lane_buffer: array[lane_t] of array[entry_t] of request_t;
  queue_count: array[lane_t] of count_t;

  -- one set of the cache
  tag: array[way_t] of tag_word_t;
  data: array[way_t] of array[row_t] of data_word_t;

  mshr: array[lane_t] of mshr_t;

  -- L2
  l2_version: array[line_t] of version_t;
  l2_miss: array[lane_t] of line_t;
  l2_second_beat: l2_miss_t;

  -- fill path
  fill_credit: boolean;
  fill_buffer: fill_buffer_t;


-- Functions

function usable(w: way_t): boolean;
begin
  return tag[w].valid & tag[w].ecc != DOUBLE;
end;

function lane_busy(l: lane_t): boolean;
begin
  return mshr[l].state = MISS_PENDING | mshr[l].state = FILL_PENDING;
end;

function line_in_flight(x: line_t): boolean;
begin
  return exists m: lane_t do mshr[m].state != FREE & mshr[m].line = x endexists;
end;

function outstanding(l: lane_t): count_t;
var n: 0..LANE_CREDITS+1;
begin
  n := lane_count[l] + queue_count[l];
  assert n <= LANE_CREDITS "credit overrun";
  return n;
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

procedure pop_lane(l: lane_t);
begin
  for e: entry_t do
    if e + 1 < lane_count[l] then
      lane_buffer[l][e] := lane_buffer[l][e + 1];
    endif;
  endfor;
  undefine lane_buffer[l][lane_count[l] - 1];
  lane_count[l] := lane_count[l] - 1;
end;

-- Response with order and data checks
procedure respond(l: lane_t; line: line_t; row: row_t; word: data_word_t; bad: boolean);
begin
  assert lane_count[l] > 0 "response without a request";
  assert lane_buffer[l][0].line = line & lane_buffer[l][0].row = row "response out of lane order";
  assert queue_count[l] < LANE_CREDITS "lane output queue overrun";
  if !bad then
    assert !isundefined(word.line) "response carries data never filled";
    assert word.line = line & word.version = l2_version[line] "response data is not the L2 data";
  endif;
  queue_count[l] := queue_count[l] + 1;
  pop_lane(l);
end;

procedure free_mshr(l: lane_t);
begin
  undefine mshr[l];
  mshr[l].state := FREE;
end;

procedure free_fill_buffer();
begin
  undefine fill_buffer;
  fill_buffer.state := EMPTY;
  fill_credit := true;
end;

procedure clear_bank();
begin
  for l: lane_t do
    lane_count[l] := 0;
    undefine lane_buffer[l];
    queue_count[l] := 0;
    free_mshr(l);
  endfor;
  free_fill_buffer();
  ports_open := false;
  top_sees_ready := false;
  mode := SWEEP;
end;

procedure clear_l2();
begin
  undefine l2_miss;
  undefine l2_second_beat;
end;

-- The rows of an invalid way are forgotten to keep the state space small. They are read again only
-- after a fill has rewritten them, so only a fill that is writing the way keeps them.
procedure invalidate_tag(w: way_t);
begin
  tag[w].valid := false;
  undefine tag[w].line;
  tag[w].ecc := CLEAN;
  if fill_buffer.state != WRITING_LINE | mshr[fill_buffer.lane].victim != w then
    for r: row_t do
      undefine data[w][r];
      data[w][r].ecc := CLEAN;
    endfor;
  endif;
end;

procedure invalidate_all_tags();
begin
  for w: way_t do
    invalidate_tag(w);
  endfor;
end;


startstate "power-up"
begin
  clear_bank();
  clear_l2();
  for x: line_t do
    l2_version[x] := 0;
  endfor;
  -- junk until the sweep
  for w: way_t do
    undefine tag[w];
    tag[w].valid := false;
    tag[w].ecc := CLEAN;
    for r: row_t do
      undefine data[w][r];
      data[w][r].ecc := CLEAN;
    endfor;
  endfor;
  resets_left := 1;
end;


-- Reset and mode changes

-- The L2 is reset with rst_n and may return new data for a line afterwards.
ruleset x: line_t do
  rule "rst_n"
    resets_left > 0
  ==>
  begin
    clear_bank();
    clear_l2();
    l2_version[x] := 1 - l2_version[x];
    resets_left := resets_left - 1;
  endrule;
endruleset;

rule "tag sweep ends"
  mode = SWEEP
==>
begin
  invalidate_all_tags();
  mode := RUN;
  ports_open := true;
endrule;

rule "lane_req_ready reaches the top"
  top_sees_ready != (mode = RUN)
==>
begin
  top_sees_ready := (mode = RUN);
endrule;

rule "bist_start"
  mode = RUN
==>
begin
  mode := DRAIN;
endrule;

-- The drain waits until no request issued against the old lane_req_ready can still arrive.
rule "drain ends, March C- starts"
  mode = DRAIN
  & !top_sees_ready
  & forall l: lane_t do
      lane_count[l] = 0 & queue_count[l] = 0 & mshr[l].state = FREE
    endforall
  & fill_buffer.state = EMPTY
==>
begin
  mode := MARCH;
endrule;

rule "March C- and sweep end"
  mode = MARCH
==>
begin
  invalidate_all_tags();
  mode := RUN;
endrule;


-- Requests and responses

-- The top issues against its registered copy of lane_req_ready, so a request can arrive after the bank
-- has dropped it.
ruleset l: lane_t; x: line_t; r: row_t do
  rule "request reaches the lane buffer"
    ports_open
    & top_sees_ready
    & outstanding(l) < LANE_CREDITS
  ==>
  begin
    if mode != RUN & mode != DRAIN then
      error "request arrives while the bank cannot take it";
    endif;
    lane_buffer[l][lane_count[l]].line := x;
    lane_buffer[l][lane_count[l]].row := r;
    lane_count[l] := lane_count[l] + 1;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "top takes a response"
    queue_count[l] > 0
  ==>
  begin
    queue_count[l] := queue_count[l] - 1;
  endrule;
endruleset;

-- Lookup of the oldest request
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

function answered_by_hit(l: lane_t): boolean;
var x: line_t;
begin
  x := lane_buffer[l][0].line;
  return hits(x) & data[hit_way_of(x)][lane_buffer[l][0].row].ecc != DOUBLE;
end;

ruleset l: lane_t; victim: way_t do
  rule "lookup"
    (mode = RUN | mode = DRAIN)
    & lane_count[l] > 0
    & !lane_busy(l)
    -- a line with a live MSHR waits, and so does a miss while its lane's MSHR still writes
    & !line_in_flight(lane_buffer[l][0].line)
    & (answered_by_hit(l) | mshr[l].state = FREE)
  ==>
  var
    x: line_t;
    r: row_t;
  begin
    x := lane_buffer[l][0].line;
    r := lane_buffer[l][0].row;
    if answered_by_hit(l) then
      respond(l, x, r, data[hit_way_of(x)][r], false);
    else
      mshr[l].state := MISS_PENDING;
      mshr[l].line := x;
      mshr[l].row := r;
      if hits(x) then
        -- uncorrectable row
        mshr[l].victim := hit_way_of(x);
      else
        mshr[l].victim := victim;
      endif;
    endif;
  endrule;
endruleset;


-- Misses and the L2

ruleset l: lane_t do
  rule "miss taken by the top and the L2"
    mshr[l].state = MISS_PENDING
  ==>
  begin
    if !isundefined(l2_miss[l]) then
      error "second miss for an id that the L2 has not answered";
    endif;
    l2_miss[l] := mshr[l].line;
    mshr[l].state := FILL_PENDING;
  endrule;
endruleset;

-- Fill port transfers to the bank
procedure deliver_beat(l: lane_t; x: line_t; beat: row_t; bad: boolean);
begin
  if mode = SWEEP then
    error "fill beat during the reset sweep";
  endif;
  if mode = MARCH then
    error "fill beat while March C- owns the SRAMs";
  endif;
  if beat = 0 then
    if fill_buffer.state != EMPTY then
      error "beat 0 arrives at a busy fill buffer";
    endif;
    fill_buffer.state := HAS_BEAT0;
    fill_buffer.lane := l;
    fill_buffer.line := x;
    fill_buffer.version := l2_version[x];
    fill_buffer.bad := bad;
  else
    if fill_buffer.state != HAS_BEAT0 then
      error "beat 1 arrives without its beat 0";
    endif;
    if fill_buffer.lane != l then
      error "beat 1 belongs to another id than beat 0";
    endif;
    fill_buffer.state := FULL;
    fill_buffer.bad := fill_buffer.bad | bad;
    fill_credit := false;
  endif;
end;

procedure check_packet_room();
begin
  if mode = SWEEP then
    error "configuration packet during the reset sweep";
  endif;
  if fill_buffer.state != EMPTY then
    error "configuration packet arrives at a busy fill buffer";
  endif;
end;

-- L2 fills, beat 0 then beat 1 of one id
ruleset l: lane_t; bad: boolean do
  rule "L2 sends beat 0"
    ports_open
    & !isundefined(l2_miss[l])
    & isundefined(l2_second_beat.line)
    & fill_credit
  ==>
  begin
    deliver_beat(l, l2_miss[l], 0, bad);
    l2_second_beat.lane := l;
    l2_second_beat.line := l2_miss[l];
    undefine l2_miss[l];
  endrule;
endruleset;

ruleset bad: boolean do
  rule "L2 sends beat 1"
    ports_open
    & !isundefined(l2_second_beat.line)
    & fill_credit
  ==>
  begin
    deliver_beat(l2_second_beat.lane, l2_second_beat.line, 1, bad);
    undefine l2_second_beat;
  endrule;
endruleset;

-- A configuration packet is never sent between the two beats of a fill, because beat 0 does not spend
-- the bank's fill credit. Only INJECT has an effect here, since an empty way mask stops the line write
-- just as a bad fill does.
rule "L2 sends a configuration packet"
  ports_open
  & isundefined(l2_second_beat.line)
  & fill_credit
==>
begin
  check_packet_room();
endrule;

-- Injection taken in functional mode only
ruleset inject_tag: boolean; w: way_t; r: row_t do
  rule "L2 sends INJECT"
    ports_open
    & isundefined(l2_second_beat.line)
    & fill_credit
    & mode = RUN
    & usable(w)
    & dirty_words() = 0
    & (inject_tag -> r = 0)
  ==>
  begin
    check_packet_room();
    if inject_tag then
      tag[w].ecc := DOUBLE;
    else
      data[w][r].ecc := DOUBLE;
    endif;
  endrule;
endruleset;


-- Fill answers the miss
rule "fill buffer answers the miss"
  fill_buffer.state = FULL
==>
var
  l: lane_t;
  word: data_word_t;
begin
  l := fill_buffer.lane;
  if mshr[l].state != FILL_PENDING then
    free_fill_buffer();
  else
    word.line := fill_buffer.line;
    word.version := fill_buffer.version;
    word.ecc := CLEAN;
    respond(l, mshr[l].line, mshr[l].row, word, fill_buffer.bad);
    if fill_buffer.bad then
      free_mshr(l);
      free_fill_buffer();
    else
      mshr[l].state := WRITING;
      fill_buffer.state := WRITING_LINE;
      fill_buffer.next_op := 0;
    endif;
  endif;
endrule;

-- Invalid tag and row 0, row 1, valid tag
rule "fill writes the line"
  fill_buffer.state = WRITING_LINE
==>
var
  l: lane_t;
  w: way_t;
begin
  if mode = MARCH then
    error "fill writes the SRAMs during March C-";
  endif;
  l := fill_buffer.lane;
  w := mshr[l].victim;
  switch fill_buffer.next_op
  case 0:
    invalidate_tag(w);
    data[w][0].line := fill_buffer.line;
    data[w][0].version := fill_buffer.version;
    data[w][0].ecc := CLEAN;
    fill_buffer.next_op := 1;
  case 1:
    data[w][1].line := fill_buffer.line;
    data[w][1].version := fill_buffer.version;
    data[w][1].ecc := CLEAN;
    fill_buffer.next_op := 2;
  else
    tag[w].valid := true;
    tag[w].line := mshr[l].line;
    tag[w].ecc := CLEAN;
    free_mshr(l);
    free_fill_buffer();
  endswitch;
endrule;


-- Scrubber

ruleset w: way_t; r: row_t do
  rule "scrubber invalidates"
    mode = RUN
    & (tag[w].ecc = DOUBLE | (usable(w) & data[w][r].ecc = DOUBLE))
  ==>
  begin
    invalidate_tag(w);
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
  forall k: lane_t do
    forall m: lane_t do
      (k != m & mshr[k].state != FREE & mshr[m].state != FREE) -> mshr[k].line != mshr[m].line
    endforall
  endforall;

invariant "a missed request is the oldest of its lane"
  forall l: lane_t do
    lane_busy(l) ->
      (lane_count[l] > 0 & lane_buffer[l][0].line = mshr[l].line & lane_buffer[l][0].row = mshr[l].row)
  endforall;

-- From every state the bank must reach an idle state in functional mode without a reset, since a reset
-- would make this trivial. States before the one reset pass through it, but each of them is repeated
-- after the reset with only the L2 data changed, and there it is checked.
liveness "every request is answered"
  resets_left = 0
  & mode = RUN
  & fill_buffer.state = EMPTY
  & isundefined(l2_second_beat.line)
  & forall l: lane_t do
      isundefined(l2_miss[l]) & lane_count[l] = 0 & queue_count[l] = 0 & mshr[l].state = FREE
    endforall;
