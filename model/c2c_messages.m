-- Message model of the remote-memory protocol between two sides.

-- Side 0 (A) writes and reads the one address of B's memory on two tags and
-- also has the control tag. Side 1 (B) reads A's memory on B_TAGS tags.
-- Direction d carries frames and pattern flag changes from side d to side
-- 1-d. Faults draw on a budget so that generations and write versions stay
-- bounded, and each host sets its pattern request PATTERN_SETS times.

const
  -- runs: faults alone, pattern mode on both sides, pattern mode on A with faults
  PATTERN_RUN: 0;
  PATTERN_FAULT_RUN: 0;

  MEM_TAGS: 2;
  CTL_TAG: 2;              -- tags 0..1 memory, tag 2 control
  UNUSED_TAG: CTL_TAG + 1; -- a tag field value that is never sent
  VERSIONS: 2 - PATTERN_RUN - PATTERN_FAULT_RUN;   -- writes by side A
  B_TAGS: 1;               -- side B reads A's memory on this many tags
  FAULTS: 1 - PATTERN_RUN;
  LINK_DEPTH: 2 - PATTERN_RUN - PATTERN_FAULT_RUN; -- frames in flight on one direction
  WIRE_DEPTH: LINK_DEPTH + 2;                      -- and a flagged and an unflagged marker row
  PATTERN_SETS: PATTERN_RUN + PATTERN_FAULT_RUN;   -- pattern requests of each host
  PATTERN_SIDES: 2 - PATTERN_FAULT_RUN;
  QUEUE_DEPTH: 4;          -- request and response queues of the TX arbiter

  -- planted faults, 0 in the real model
  BUG_NO_GEN_CHECK: 0;
  BUG_FREE_ON_TIMEOUT: 0;
  BUG_RESPONSE_PRIORITY: 0;
  BUG_PEER_KEEPS_LINK: 0;
  BUG_REQUEST_NOT_HELD: 0;
  BUG_ABORT_OWN_REQUEST_ONLY: 0;

type
  side_t: 0..1;
  tag_t: 0..CTL_TAG;
  tag_field_t: 0..UNUSED_TAG;
  ver_t: 0..VERSIONS;
  count_t: 0..WIRE_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  fault_t: 0..FAULTS;

  kind_t: enum { REQ_WRITE, REQ_READ, REQ_CTL, RSP_WRITE_ACK, RSP_READ_REPLY, RSP_CTL,
                 MARKER_FLAGGED, MARKER_UNFLAGGED };
  status_t: enum { ST_OK, ST_ERROR };
  ending_t: enum { ENDED, ABORTED, LEFT_OPEN };  -- END, ABORT, or cut with neither

  frame_t: record
    kind: kind_t;
    tag: tag_field_t;
    stale: boolean;        -- the initiator's generation has advanced since issue
    value: ver_t;          -- write version, or read data
    status: status_t;
    ending: ending_t;
  end;

  tag_state_t: enum { TAG_FREE, TAG_BUSY, TAG_RETIRED };
  op_t: enum { OP_WRITE, OP_READ, OP_CTL };

  tag_rec_t: record
    state: tag_state_t;
    op: op_t;
    version: ver_t;        -- version a write carries
    floor: ver_t;          -- last acknowledged version when a read was issued
    passed: boolean;       -- a later command has already been answered
  end;

  link_t: record
    count: count_t;
    slot: array [count_t] of frame_t;
  end;

  queue_t: record
    count: queue_count_t;
    slot: array [queue_count_t] of frame_t;
  end;

  last_t: enum { SENT_REQUEST, SENT_RESPONSE };
  outcome_t: enum { DONE, ABORTED_UNWRITTEN, ABORTED_WRITTEN };

var
  -- LINK
  lanes_up: array [side_t] of boolean;     -- direction d physically working
  rx_bonded: array [side_t] of boolean;
  tx_up: array [side_t] of boolean;
  link_up: array [side_t] of boolean;
  wire: array [side_t] of link_t;          -- frames in flight on direction d

  -- PATTERN MODE
  pattern_request: array [side_t] of boolean;  -- PATTERN_CTRL bit 0
  request_held: array [side_t] of boolean;     -- no flagged marker row written yet
  tx_pattern: array [side_t] of boolean;
  rx_pattern: array [side_t] of boolean;
  pattern_sets: array [side_t] of 0..PATTERN_SETS;
  cut_open: array [side_t] of boolean;         -- the frame in progress may still be cut

  -- FRAMER RX
  rx_open: array [side_t] of boolean;          -- a frame without END or ABORT is held open

  -- INITIATOR
  tags: array [side_t] of array [tag_t] of tag_rec_t;
  older: array [side_t] of array [tag_t] of array [tag_t] of boolean;  -- [u][t]: u issued first
  writes_issued: array [side_t] of ver_t;
  last_acked: array [side_t] of ver_t;     -- highest acknowledged version
  reinit_pending: array [side_t] of boolean;

  -- TX ARBITER
  request_queue: array [side_t] of queue_t;
  response_queue: array [side_t] of queue_t;
  last_sent: array [side_t] of last_t;
  passed_over: array [side_t] of 0..2;     -- responses sent while a request waited

  -- TARGET
  memory: array [side_t] of ver_t;         -- the one address, written by the peer

  faults: fault_t;

-- QUEUE HELPERS

procedure push(var q: queue_t; f: frame_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: queue_count_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure clear_queue(var q: queue_t);
begin
  undefine q;
  q.count := 0;
end;

procedure clear_wire(d: side_t);
begin
  undefine wire[d];
  wire[d].count := 0;
  cut_open[d] := false;
end;

procedure push_wire(d: side_t; f: frame_t);
begin
  assert wire[d].count < WIRE_DEPTH "wire overflow";
  wire[d].slot[wire[d].count] := f;
  wire[d].count := wire[d].count + 1;
end;

procedure push_marker(d: side_t; k: kind_t);
var f: frame_t;
begin
  undefine f;
  f.kind := k;
  push_wire(d, f);
end;

procedure pop_wire(d: side_t);
begin
  for i: count_t do
    if i + 1 < wire[d].count then
      wire[d].slot[i] := wire[d].slot[i + 1];
    endif;
  endfor;
  wire[d].count := wire[d].count - 1;
  undefine wire[d].slot[wire[d].count];
  if wire[d].count = 0 then
    cut_open[d] := false;
  endif;
end;

procedure free_tag(s: side_t; t: tag_t);
begin
  undefine tags[s][t];
  tags[s][t].state := TAG_FREE;
  for u: tag_t do
    undefine older[s][t][u];
    undefine older[s][u][t];
  endfor;
end;

procedure claim_tag(s: side_t; t: tag_t; op: op_t);
begin
  for u: tag_t do
    if u != t & tags[s][u].state != TAG_FREE then
      older[s][u][t] := true;
      older[s][t][u] := false;
    endif;
  endfor;
  tags[s][t].state := TAG_BUSY;
  tags[s][t].op := op;
  tags[s][t].passed := false;
end;

function is_request(f: frame_t): boolean;
begin
  return f.kind = REQ_WRITE | f.kind = REQ_READ | f.kind = REQ_CTL;
end;

function is_marker(f: frame_t): boolean;
begin
  return f.kind = MARKER_FLAGGED | f.kind = MARKER_UNFLAGGED;
end;

function is_discarded(f: frame_t): boolean;
begin
  return !is_request(f) & !is_marker(f) & f.stale & BUG_NO_GEN_CHECK = 0;
end;

-- The header of the frame implies data beats.
function has_beats(f: frame_t): boolean;
begin
  return f.kind = REQ_WRITE | (f.kind = RSP_READ_REPLY & f.status = ST_OK);
end;

-- The last frame sent on direction d is still on the wire, has not been
-- closed by an earlier cut, and a cut of it could change what the peer does
-- with it.
function cut_candidate(d: side_t): boolean;
var last: count_t;
begin
  if wire[d].count = 0 then return false; endif;
  last := wire[d].count - 1;
  if is_marker(wire[d].slot[last]) then return false; endif;
  if wire[d].slot[last].ending != ENDED then return false; endif;
  return !is_discarded(wire[d].slot[last]) | BUG_ABORT_OWN_REQUEST_ONLY = 1;
end;

function frames_on_wire(d: side_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: count_t do
    if i < wire[d].count then
      if !is_marker(wire[d].slot[i]) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- The peer's flagged marker row is on its way and will take our link_up
-- down well inside the response timeout.
function flag_pending(s: side_t): boolean;
begin
  if !link_up[s] then return false; endif;
  if request_held[1 - s] then return true; endif;
  for i: count_t do
    if i < wire[1 - s].count then
      if wire[1 - s].slot[i].kind = MARKER_FLAGGED then return true; endif;
    endif;
  endfor;
  return false;
end;

function pattern_hold(s: side_t): boolean;
begin
  return pattern_request[s] | request_held[s] | tx_pattern[s] |
         (rx_pattern[s] & BUG_PEER_KEEPS_LINK = 0);
end;

-- LINK EVENTS

-- The generation is kept as a stale flag on each frame, set on every frame
-- of side s's commands when its generation advances. It never wraps. A
-- stale response is discarded whatever it holds, so its fields are dropped.
procedure make_stale(var f: frame_t);
begin
  f.stale := true;
  if !is_request(f) & BUG_NO_GEN_CHECK = 0 then
    undefine f.tag;
    undefine f.value;
    undefine f.status;
    if f.ending != LEFT_OPEN then
      f.ending := ENDED;
    endif;
    f.kind := RSP_CTL;
  endif;
end;

procedure advance_generation(s: side_t);
begin
  for i: queue_count_t do
    if i < request_queue[s].count then make_stale(request_queue[s].slot[i]); endif;
    if i < response_queue[1 - s].count then make_stale(response_queue[1 - s].slot[i]); endif;
  endfor;
  for i: count_t do
    if i < wire[s].count then
      if is_request(wire[s].slot[i]) then make_stale(wire[s].slot[i]); endif;
    endif;
    if i < wire[1 - s].count then
      if !is_request(wire[1 - s].slot[i]) & !is_marker(wire[1 - s].slot[i]) then
        make_stale(wire[1 - s].slot[i]);
      endif;
    endif;
  endfor;
end;

-- Leaving link_up ends every command with an error, advances the
-- generation and drops the target's queue and every unsent frame.
procedure link_down(s: side_t);
begin
  advance_generation(s);
  for t: tag_t do
    free_tag(s, t);
  endfor;
  clear_queue(request_queue[s]);
  clear_queue(response_queue[s]);
  passed_over[s] := 0;
end;

-- link_up rises only once the peer has seen our bond state too. Frames we
-- send after link_up follow our bond state on the wire, so the peer never
-- meets them before its own link_up.
procedure update_links();
begin
  for s: side_t do
    if link_up[s] & !(rx_bonded[s] & tx_up[s] & !pattern_hold(s)) then
      link_up[s] := false;
      rx_open[s] := false;
      link_down(s);
      cut_open[s] := cut_candidate(s);
    endif;
  endfor;
  for s: side_t do
    if !link_up[s] & rx_bonded[s] & tx_up[s] & tx_up[1 - s] & !pattern_hold(s) then
      link_up[s] := true;
      cut_open[s] := false;
    endif;
  endfor;
end;

-- Losing the receive bond drops every frame in flight towards this side.
procedure lose_rx_bond(s: side_t);
begin
  rx_bonded[s] := false;
  tx_up[s] := false;
  rx_pattern[s] := false;
  rx_open[s] := false;
  clear_wire(1 - s);
  update_links();
end;

-- A re-init or a core reset restarts every TX lane of side s together, so
-- the peer loses its receive bond and our own bond is rebuilt.
-- The first row after the restart is a flagged marker row if the pattern
-- request is still set.
procedure restart_tx(s: side_t);
begin
  clear_wire(s);
  tx_pattern[s] := pattern_request[s] | request_held[s];
  request_held[s] := false;
  lose_rx_bond(1 - s);
  lose_rx_bond(s);
end;

-- TARGET RESPONSES
-- The framer TX discards whatever is offered while link_up is low.
procedure respond(s: side_t; f: frame_t);
begin
  if link_up[s] then
    push(response_queue[s], f);
  endif;
end;

-- LIVE FRAMES OF ONE TAG
function live_copies(s: side_t; t: tag_t): 0..20;
var n: 0..20;
begin
  n := 0;
  for i: queue_count_t do
    if i < request_queue[s].count then
      if !request_queue[s].slot[i].stale & request_queue[s].slot[i].tag = t then n := n + 1; endif;
    endif;
    if i < response_queue[1 - s].count then
      if !response_queue[1 - s].slot[i].stale & response_queue[1 - s].slot[i].tag = t then n := n + 1; endif;
    endif;
  endfor;
  for i: count_t do
    if i < wire[s].count then
      if is_request(wire[s].slot[i]) & !wire[s].slot[i].stale & wire[s].slot[i].tag = t then n := n + 1; endif;
    endif;
    if i < wire[1 - s].count then
      if !is_request(wire[1 - s].slot[i]) & !is_marker(wire[1 - s].slot[i]) then
        if !wire[1 - s].slot[i].stale & wire[1 - s].slot[i].tag = t then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

-- FRAME ARRIVAL AT THE INITIATOR
procedure take_response(s: side_t; f: frame_t);
var expect: kind_t;
begin
  if f.stale & BUG_NO_GEN_CHECK = 0 then
    return;                                  -- stale, discarded and counted
  endif;
  if f.tag = UNUSED_TAG then
    return;                                  -- no such tag, discarded and counted
  endif;

  switch tags[s][f.tag].state
  case TAG_RETIRED:
    return;                                  -- timed out, discarded
  case TAG_FREE:
    error "response for a tag that is not outstanding";
  case TAG_BUSY:
    switch tags[s][f.tag].op
    case OP_WRITE: expect := RSP_WRITE_ACK;
    case OP_READ:  expect := RSP_READ_REPLY;
    case OP_CTL:   expect := RSP_CTL;
    endswitch;
    assert f.kind = expect "response kind does not match the outstanding command";
    assert !tags[s][f.tag].passed "responses out of order";
    for u: tag_t do
      if u != f.tag & tags[s][u].state = TAG_BUSY then
        if older[s][u][f.tag] then
          tags[s][u].passed := true;
        endif;
      endif;
    endfor;

    if f.status = ST_OK then
      if f.kind = RSP_WRITE_ACK & tags[s][f.tag].version > last_acked[s] then
        last_acked[s] := tags[s][f.tag].version;
      endif;
      if f.kind = RSP_READ_REPLY then
        assert f.value >= tags[s][f.tag].floor "read returned data older than the last acknowledged write";
      endif;
    endif;
    free_tag(s, f.tag);
  endswitch;
end;

-- The target executes a request as it arrives, so arrival order is
-- execution order and the response queue keeps it. A request released while
-- link_up is low is dropped because its response could not be sent.
procedure take_request(s: side_t; f: frame_t; outcome: outcome_t);
var r: frame_t;
begin
  if !link_up[s] then
    return;
  endif;

  r.tag := f.tag; r.stale := f.stale; r.status := ST_OK; r.ending := ENDED;
  undefine r.value;
  switch f.kind
  case REQ_WRITE:
    r.kind := RSP_WRITE_ACK;
    if outcome != ABORTED_UNWRITTEN then
      memory[s] := f.value;
    endif;
  case REQ_READ:
    r.kind := RSP_READ_REPLY;
    if outcome = DONE then
      r.value := memory[s];
    endif;
  case REQ_CTL:
    r.kind := RSP_CTL;
  endswitch;
  if outcome != DONE then
    r.status := ST_ERROR;
  endif;
  if r.stale then
    make_stale(r);
  endif;
  respond(s, r);
end;

-- MARKER ROW AT THE BOND OUTPUT
procedure take_marker(s: side_t; f: frame_t);
begin
  if f.kind = MARKER_FLAGGED then
    assert !rx_pattern[s] "flagged marker row while already in pattern mode";
    rx_pattern[s] := true;
  else
    assert rx_pattern[s] "unflagged marker row outside pattern mode";
    rx_pattern[s] := false;
  endif;
  update_links();
end;

-- STARTUP
startstate "both links up"
begin
  for s: side_t do
    lanes_up[s] := true;
    rx_bonded[s] := true;
    tx_up[s] := true;
    link_up[s] := true;
    clear_wire(s);
    pattern_request[s] := false;
    request_held[s] := false;
    tx_pattern[s] := false;
    rx_pattern[s] := false;
    pattern_sets[s] := 0;
    cut_open[s] := false;
    rx_open[s] := false;
    for t: tag_t do
      free_tag(s, t);
    endfor;
    writes_issued[s] := 0;
    last_acked[s] := 0;
    reinit_pending[s] := false;
    clear_queue(request_queue[s]);
    clear_queue(response_queue[s]);
    last_sent[s] := SENT_RESPONSE;
    passed_over[s] := 0;
    memory[s] := 0;
    endfor;
  faults := 0;
end;

ruleset s: side_t do

  -- ISSUE
  -- Commands start only while link_up; otherwise they end at once with an error.
  ruleset t: 0..MEM_TAGS - 1 do
    rule "issue write"
      s = 0 & link_up[s] & tags[s][t].state = TAG_FREE & writes_issued[s] < VERSIONS
    ==>
    var f: frame_t;
    begin
      writes_issued[s] := writes_issued[s] + 1;
      claim_tag(s, t, OP_WRITE);
      tags[s][t].version := writes_issued[s];
      f.kind := REQ_WRITE; f.tag := t; f.stale := false;
      f.value := writes_issued[s]; f.status := ST_OK; f.ending := ENDED;
      push(request_queue[s], f);
    end;

    rule "issue read"
      (s = 0 | t < B_TAGS) & link_up[s] & tags[s][t].state = TAG_FREE
    ==>
    var f: frame_t;
    begin
      claim_tag(s, t, OP_READ);
      tags[s][t].floor := last_acked[s];
      f.kind := REQ_READ; f.tag := t; f.stale := false;
      undefine f.value; f.status := ST_OK; f.ending := ENDED;
      push(request_queue[s], f);
    end;
  endruleset;

  rule "issue control request"
    s = 0 & link_up[s] & tags[s][CTL_TAG].state = TAG_FREE
  ==>
  var f: frame_t;
  begin
    claim_tag(s, CTL_TAG, OP_CTL);
    f.kind := REQ_CTL; f.tag := CTL_TAG; f.stale := false;
    undefine f.value; f.status := ST_OK; f.ending := ENDED;
    push(request_queue[s], f);
  end;

  -- PATTERN REQUEST
  -- Either host sets and clears its own direction's request at any time.
  -- Once taken, the request is held until a flagged marker row is written.
  rule "pattern request set"
    !pattern_request[s] & pattern_sets[s] < PATTERN_SETS & s < PATTERN_SIDES
  ==>
  begin
    pattern_sets[s] := pattern_sets[s] + 1;
    pattern_request[s] := true;
    request_held[s] := true;
    update_links();
  end;

  rule "pattern request cleared"
    pattern_request[s]
  ==>
  begin
    pattern_request[s] := false;
    if BUG_REQUEST_NOT_HELD = 1 then
      request_held[s] := false;
    endif;
    update_links();
  end;

  -- The frame in progress when link_up fell is closed with ABORT in the next
  -- row, ahead of any marker row, whatever took link_up down. The framer TX
  -- has dropped the rest of it. A TX restart flushes the frame instead.
  rule "frame in progress cut"
    cut_open[s] & wire[s].count > 0
  ==>
  var last: count_t;
  begin
    cut_open[s] := false;
    last := wire[s].count - 1;
    if BUG_ABORT_OWN_REQUEST_ONLY = 1 & !request_held[s] then
      wire[s].slot[last].ending := LEFT_OPEN;
    elsif !is_discarded(wire[s].slot[last]) then
      wire[s].slot[last].ending := ABORTED;
    endif;
  end;

  -- A fall between START and the header beat leaves ABORT before the header,
  -- which is malformed at the peer whatever the header would have said. The
  -- peer drops the frame, so it leaves the wire here. Only a frame with data
  -- beats fares differently from the rule above.
  rule "frame in progress cut before its header beat"
    cut_open[s] & wire[s].count > 0 &
    !is_discarded(wire[s].slot[wire[s].count - 1]) &
    has_beats(wire[s].slot[wire[s].count - 1])
  ==>
  begin
    cut_open[s] := false;
    if BUG_ABORT_OWN_REQUEST_ONLY = 1 & !request_held[s] then
      wire[s].slot[wire[s].count - 1].ending := LEFT_OPEN;
    else
      wire[s].count := wire[s].count - 1;
      undefine wire[s].slot[wire[s].count];
    endif;
  end;

  rule "flagged marker row written"
    request_held[s]
  ==>
  begin
    request_held[s] := false;
    cut_open[s] := false;
    if !tx_pattern[s] then
      tx_pattern[s] := true;
      if lanes_up[s] then
        push_marker(s, MARKER_FLAGGED);
      endif;
    endif;
  end;

  rule "unflagged marker row written"
    tx_pattern[s] & !pattern_request[s] & !request_held[s]
  ==>
  begin
    tx_pattern[s] := false;
    if lanes_up[s] then
      push_marker(s, MARKER_UNFLAGGED);
    endif;
    update_links();
  end;

  -- TX ARBITER
  -- Request and response frames alternate when both wait.
  -- A full direction holds the arbiter, as the TX lane FIFO fill limit does.
  rule "send frame"
    link_up[s] & (request_queue[s].count > 0 | response_queue[s].count > 0) &
    frames_on_wire(s) < LINK_DEPTH
  ==>
  var f: frame_t;
  var pick_request: boolean;
  begin
    if BUG_RESPONSE_PRIORITY = 1 then
      pick_request := response_queue[s].count = 0;
    else
      pick_request := request_queue[s].count > 0 &
                      (response_queue[s].count = 0 | last_sent[s] = SENT_RESPONSE);
    endif;

    if pick_request then
      f := request_queue[s].slot[0];
      pop(request_queue[s]);
      last_sent[s] := SENT_REQUEST;
      passed_over[s] := 0;
    else
      f := response_queue[s].slot[0];
      pop(response_queue[s]);
      last_sent[s] := SENT_RESPONSE;
      if request_queue[s].count > 0 then
        passed_over[s] := passed_over[s] + 1;
      endif;
    endif;

    if lanes_up[s] then
      push_wire(s, f);
    endif;
  end;

  -- DELIVERY
  -- Direction s delivers its oldest frame to side 1-s. The memory port of
  -- the target may abort (mem_active falls), and an aborted write may or
  -- may not have reached the SDRAM.
  ruleset outcome: outcome_t do
    rule "deliver frame"
      wire[s].count > 0 & response_queue[1 - s].count < QUEUE_DEPTH &
      (outcome != DONE -> (faults < FAULTS & wire[s].slot[0].kind != REQ_CTL &
                           is_request(wire[s].slot[0]) & wire[s].slot[0].ending = ENDED)) &
      (outcome = ABORTED_WRITTEN -> wire[s].slot[0].kind = REQ_WRITE)
    ==>
    var f: frame_t;
    begin
      if outcome != DONE then
        faults := faults + 1;
      endif;
      f := wire[s].slot[0];
      pop_wire(s);
      if rx_bonded[1 - s] then
        if is_marker(f) then
          take_marker(1 - s, f);
        else
          assert !rx_pattern[1 - s] "frame inside a pattern period";
          assert !rx_open[1 - s] "START inside a frame that a link_up fall left open";
          if f.ending = LEFT_OPEN then
            rx_open[1 - s] := true;      -- no END or ABORT, held open
          elsif is_discarded(f) then
            -- stale, discarded and counted
          elsif f.ending = ABORTED & !has_beats(f) then
            -- ABORT in a frame without data beats is malformed
          elsif is_request(f) then
            if f.ending = ABORTED then
              take_request(1 - s, f, ABORTED_UNWRITTEN);
            else
              take_request(1 - s, f, outcome);
            endif;
          else
            if f.ending = ABORTED then
              f.status := ST_ERROR;
              undefine f.value;
            endif;
            take_response(1 - s, f);
          endif;
        endif;
      endif;
    end;
  endruleset;

  -- A frame released by the flagged marker row but not yet accepted when
  -- link_up falls one cycle later is dropped.
  rule "frame dropped at the pattern fall"
    wire[s].count > 1 & !is_marker(wire[s].slot[0]) &
    wire[s].slot[1].kind = MARKER_FLAGGED
  ==>
  begin
    pop_wire(s);
  end;

  -- A bit error in the tag field of a response header can give a tag that
  -- is never sent (9 to 15 on the link).
  ruleset i: count_t do
    rule "response tag corrupted"
      faults < FAULTS & i < wire[s].count & !is_request(wire[s].slot[i]) &
      !is_marker(wire[s].slot[i]) & !wire[s].slot[i].stale
    ==>
    begin
      faults := faults + 1;
      wire[s].slot[i].tag := UNUSED_TAG;
    end;
  endruleset;

  rule "malformed frame dropped"
    wire[s].count > 0 & faults < FAULTS & !is_marker(wire[s].slot[0])
  ==>
  begin
    faults := faults + 1;
    pop_wire(s);
  end;

  -- TIMEOUT
  -- A timed-out tag is retired until the generation advances and a re-init
  -- is requested. A command whose frames are all gone times out unless the
  -- peer's flagged marker row is on its way, which ends it far sooner. One
  -- that is merely slow times out only inside the fault budget.
  ruleset t: tag_t do
    rule "response timeout"
      tags[s][t].state = TAG_BUSY &
      (live_copies(s, t) = 0 -> !flag_pending(s)) &
      (faults < FAULTS | live_copies(s, t) = 0)
    ==>
    begin
      if live_copies(s, t) = 0 then
        assert faults > 0 "command timed out with no fault";
      elsif faults < FAULTS then
        faults := faults + 1;
      endif;
      if BUG_FREE_ON_TIMEOUT = 1 then
        free_tag(s, t);
      else
        undefine tags[s][t];
        tags[s][t].state := TAG_RETIRED;
      endif;
      reinit_pending[s] := true;
    end;
  endruleset;

  rule "re-init"
    reinit_pending[s]
  ==>
  begin
    reinit_pending[s] := false;
    restart_tx(s);
  end;

  -- CORE RESET
  -- The whole core of side s restarts. Crossing FIFOs are reset as a unit,
  -- so both directions lose their frames; the generation register survives.
  rule "core reset"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    pattern_request[s] := false;
    request_held[s] := false;
    restart_tx(s);
    for t: tag_t do
      free_tag(s, t);
    endfor;
    clear_queue(request_queue[s]);
    clear_queue(response_queue[s]);
    reinit_pending[s] := false;
    last_sent[s] := SENT_RESPONSE;
    passed_over[s] := 0;
    if !link_up[s] then
      -- the generation advances when the reset ends
      advance_generation(s);
    endif;
  end;

  -- LANE LOSS AND RETURN ON DIRECTION s
  rule "lanes lost"
    lanes_up[s] & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    lanes_up[s] := false;
    lose_rx_bond(1 - s);
  end;

  -- Lanes return and relock in one step. Relock takes longer than the
  -- peer needs to see our bond state drop, so the bond forms only after the
  -- peer has cleared its tx_up, and whatever it sent meanwhile has been lost.
  -- The marker row that forms the bond carries the peer's pattern flag.
  rule "receive bond forms"
    !rx_bonded[s] & !tx_up[1 - s]
  ==>
  begin
    lanes_up[1 - s] := true;
    rx_bonded[s] := true;
    clear_wire(1 - s);
    rx_pattern[s] := tx_pattern[1 - s];
    update_links();
  end;

  -- The peer's bond state arrives in IDLE and MARKER blocks.
  rule "peer bond state seen"
    rx_bonded[s] & tx_up[s] != rx_bonded[1 - s]
  ==>
  begin
    tx_up[s] := rx_bonded[1 - s];
    update_links();
  end;

endruleset;

-- PROPERTIES

invariant "a tag is outstanding at most once"
  forall s: side_t do forall t: tag_t do
    (tags[s][t].state = TAG_FREE -> live_copies(s, t) = 0) &
    live_copies(s, t) <= 1
  endforall endforall;

invariant "no acknowledged write is overwritten by an older one"
  forall s: side_t do memory[1 - s] >= last_acked[s] endforall;

invariant "a waiting request is passed over by one response at most"
  forall s: side_t do passed_over[s] <= 1 endforall;

invariant "link_up only outside pattern mode"
  forall s: side_t do
    link_up[s] -> !(pattern_request[s] | request_held[s] | tx_pattern[s])
  endforall;

invariant "pattern mode keeps the bond"
  faults = 0 ->
  forall s: side_t do rx_bonded[s] & tx_up[s] & !reinit_pending[s] endforall;

liveness "both sides can return to link-up"
  link_up[0] & link_up[1];

liveness "side A's tags can all be free again"
  forall t: tag_t do tags[0][t].state = TAG_FREE endforall;

liveness "side B's tags can all be free again"
  forall t: tag_t do tags[1][t].state = TAG_FREE endforall;

liveness "side A's waiting requests can leave"
  request_queue[0].count = 0;
