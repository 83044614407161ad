const
  -- runs: write staging and the pick, or the timers and the control tag
  TIMER_RUN: 0;

  MEM_TAGS: 2;
  CTL_TAG: MEM_TAGS;       -- the last tag is the control tag
  SLOTS: MEM_TAGS + 1;     -- every memory tag on a write, and one frame staging
  CHANNELS: 2;             -- requester CHANNELS is the control registers
  WRITES: 1 - TIMER_RUN;   -- channel 0 writes, channel 1 reads or writes
  CONTROL: TIMER_RUN;      -- the control registers request too
  GEN_CHANGES: 2;
  TIMEOUTS: 1 + TIMER_RUN;

  -- planted faults, 0 in the real model
  BUG_NO_BYPASS: 0;
  BUG_NO_SQUASH: 0;
  BUG_TAG_AT_STAGE: 0;
  BUG_PICK_WAITS_ON_READ: 0;
  BUG_OLD_FRAME_TAKES_TAG: 0;
  BUG_POSTED_SLOT_KEPT: 0;
  BUG_STAGE_NOT_MASKED: 0;
  BUG_READ_FIRST: 0;

type
  tag_t: 0..CTL_TAG;
  tag_pick_t: 0..CTL_TAG + 1;        -- CTL_TAG + 1 means none
  slot_t: 0..SLOTS - 1;
  slot_pick_t: 0..SLOTS;             -- SLOTS means none
  req_t: 0..CHANNELS;
  channel_t: 0..CHANNELS - 1;
  channel_pick_t: 0..CHANNELS;       -- CHANNELS means none
  gen_t: 0..GEN_CHANGES;
  frames_t: 0..MEM_TAGS + 1;

  state_t: enum { FREE, BUSY, RETIRED };
  action_t: enum { ACCEPT, DISCARD, RELEASE, RETIRE, CLEAR_FLAG, ALLOCATE, STAGE };
  engine_t: enum { E_IDLE, E_STAGING, E_TAG, E_RELEASE };

  commit_t: record
    valid: boolean;
    action: action_t;
    tag: tag_t;
    slot: slot_t;          -- STAGE, and ALLOCATE of a staged frame
    staged: boolean;       -- ALLOCATE of a staged write frame's tag
    read: boolean;         -- ALLOCATE of a read frame
    owner: req_t;
    legal: boolean;        -- response belongs to the live command of its tag
  end;

  ghost_t: record
    live: boolean;         -- issued and not yet completed
    owner: req_t;
  end;

  input_t: enum { NO_RESPONSE, CURRENT, STALE };

var
  -- TAG TABLE
  state: array [tag_t] of state_t;
  owner: array [tag_t] of req_t;
  write: array [tag_t] of boolean;
  tag_slot: array [tag_t] of slot_t;      -- slot of a write frame
  expired: array [tag_t] of boolean;
  gen: gen_t;

  commit: commit_t;
  request: array [req_t] of boolean;      -- level until granted
  read_request: array [channel_t] of boolean;
  rr_next: channel_t;
  reinit_pending: boolean;

  -- WRITE ENGINE
  engine: engine_t;
  engine_slot: slot_t;
  engine_owner: channel_t;
  engine_old: boolean;                    -- generation has changed since staging began

  -- POST QUEUE AND TX BUFFER SLOTS
  posted: array [tag_t] of boolean;       -- header waiting for the framer
  slot_posted: array [slot_t] of boolean;
  slot_held: array [slot_t] of boolean;   -- taken by the framer, not yet returned

  ghost: array [tag_t] of ghost_t;
  frames: array [channel_t] of frames_t;  -- issued and not yet ended
  timeouts: 0..TIMEOUTS;

procedure clear_commit();
begin
  undefine commit;
  commit.valid := false;
end;

procedure clear_engine();
begin
  engine := E_IDLE;
  undefine engine_slot;
  undefine engine_owner;
  undefine engine_old;
end;

procedure free_entry(t: tag_t);
begin
  state[t] := FREE;
  undefine owner[t];
  undefine write[t];
  undefine tag_slot[t];
  expired[t] := false;
  posted[t] := false;
end;

procedure end_frame(r: req_t);
begin
  if r < CHANNELS then
    assert frames[r] > 0 "a frame ended twice";
    frames[r] := frames[r] - 1;
  endif;
end;

procedure complete(t: tag_t);
begin
  assert ghost[t].live "command completed twice";
  end_frame(ghost[t].owner);
  ghost[t].live := false;
  undefine ghost[t].owner;
end;

-- The commit stage holds an action on tag t.
function commit_on(t: tag_t): boolean;
begin
  if !commit.valid | commit.action = STAGE | commit.action = RELEASE then return false; endif;
  return commit.tag = t;
end;

-- TABLE AS THE LOOKUP STAGE SEES IT
function seen_state(t: tag_t): state_t;
begin
  if BUG_NO_BYPASS = 0 & commit_on(t) then
    switch commit.action
    case ACCEPT:   return FREE;
    case RETIRE:   return RETIRED;
    case ALLOCATE: return BUSY;
    else           return state[t];
    endswitch;
  endif;
  return state[t];
end;

function slot_busy(s: slot_t): boolean;
begin
  return slot_held[s] | slot_posted[s] |
         (engine != E_IDLE & engine_slot = s) |
         (commit.valid & commit.action = STAGE & commit.slot = s);
end;

function slot_holders(s: slot_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if slot_held[s] then n := n + 1; endif;
  if slot_posted[s] then n := n + 1; endif;
  if engine != E_IDLE then
    if engine_slot = s then n := n + 1; endif;
  endif;
  if commit.valid then
    if commit.action = STAGE & commit.slot = s then n := n + 1; endif;
  endif;
  return n;
end;

function first_free_tag(): tag_pick_t;
var pick: tag_pick_t;
begin
  pick := CTL_TAG + 1;
  for t: tag_t do
    if pick = CTL_TAG + 1 & t < MEM_TAGS & seen_state(t) = FREE then pick := t; endif;
  endfor;
  return pick;
end;

function first_free_slot(): slot_pick_t;
var pick: slot_pick_t;
begin
  pick := SLOTS;
  for s: slot_t do
    if pick = SLOTS & !slot_busy(s) then pick := s; endif;
  endfor;
  return pick;
end;

function staging_blocked(): boolean;
begin
  return engine != E_IDLE | (BUG_STAGE_NOT_MASKED = 0 & commit.valid & commit.action = STAGE);
end;

function masked(c: channel_t): boolean;
begin
  return commit.valid & (commit.action = ALLOCATE | commit.action = STAGE) & commit.owner = c;
end;

-- A channel can act now: a read with a free tag, or a write with a free
-- slot and the staging engine idle.
function can_act(c: channel_t; tag_pick: tag_pick_t; slot_pick: slot_pick_t): boolean;
begin
  if !request[c] | masked(c) then return false; endif;
  if read_request[c] then return tag_pick <= CTL_TAG; endif;
  if BUG_TAG_AT_STAGE = 1 & tag_pick > CTL_TAG then return false; endif;
  return !staging_blocked() & slot_pick < SLOTS;
end;

-- The pick of BUG_PICK_WAITS_ON_READ, which checks the tag or slot only
-- after it has chosen the channel.
function wants(c: channel_t): boolean;
begin
  return request[c] & !masked(c) & (read_request[c] | !staging_blocked());
end;

function may_raise(r: req_t; read: boolean): boolean;
begin
  if r = CHANNELS then return CONTROL = 1 & !read; endif;
  if WRITES = 0 then return read; endif;
  return r > 0 | !read;
end;

-- Frames that the table and the engine hold for channel c. A read frame
-- ends here when its response is accepted, because the local write of the
-- reply is not modelled.
function frames_held(c: channel_t): frames_t;
var n: frames_t;
begin
  n := 0;
  for t: tag_t do
    if state[t] = BUSY then
      if owner[t] = c then n := n + 1; endif;
    endif;
  endfor;
  if engine != E_IDLE then
    if engine_owner = c & !engine_old then n := n + 1; endif;
  endif;
  return n;
end;

startstate "idle"
begin
  for t: tag_t do
    free_entry(t);
    undefine ghost[t];
    ghost[t].live := false;
  endfor;
  for r: req_t do
    request[r] := false;
  endfor;
  for c: channel_t do
    undefine read_request[c];
    frames[c] := 0;
  endfor;
  for s: slot_t do
    slot_posted[s] := false;
    slot_held[s] := false;
  endfor;
  gen := 0;
  clear_commit();
  clear_engine();
  rr_next := 0;
  reinit_pending := false;
  timeouts := 0;
end;

-- INPUTS
-- These rules fire between two clock rules, which is the same as an input
-- that changes at the earlier clock edge. Only inputs that the pipeline
-- reads in the same cycle as they change are parameters of the clock rule.

ruleset r: req_t; read: boolean do
  rule "request raised"
    !request[r] & may_raise(r, read)
  ==>
  begin
    request[r] := true;
    if r < CHANNELS then read_request[r] := read; endif;
  end;
endruleset;

ruleset t: tag_t do
  -- The framer sends the header, and a write's slot passes to the framer.
  rule "header taken by the framer"
    posted[t]
  ==>
  begin
    posted[t] := false;
    if write[t] then
      assert slot_posted[tag_slot[t]] "posted write without its slot";
      slot_posted[tag_slot[t]] := false;
      slot_held[tag_slot[t]] := true;
      undefine tag_slot[t];
    endif;
  end;
endruleset;

ruleset s: slot_t do
  rule "slot returned by the framer"
    slot_held[s]
  ==>
  begin
    slot_held[s] := false;
  end;
endruleset;

-- A read error or a memory port abort sends the frame to release.
ruleset good: boolean do
  rule "staging read ends"
    engine = E_STAGING
  ==>
  begin
    if good then engine := E_TAG; else engine := E_RELEASE; endif;
  end;
endruleset;

-- CLOCK

ruleset response: input_t; response_tag: tag_t; expire: tag_pick_t; gen_change: boolean do
rule "clock"
  (response = NO_RESPONSE -> response_tag = 0) &
  (response = CURRENT -> (state[response_tag] != FREE & !posted[response_tag])) &
  (response = STALE -> gen > 0) &
  (response != NO_RESPONSE -> !(commit.valid & (commit.action = ACCEPT | commit.action = DISCARD))) &
  (expire <= CTL_TAG -> (state[expire] = BUSY & timeouts < TIMEOUTS & gen < GEN_CHANGES)) &
  (gen_change -> gen < GEN_CHANGES)
==>
var next: commit_t;
var tag_pick: tag_pick_t;
var slot_pick: slot_pick_t;
var channel_pick: channel_pick_t;
var expired_pick: tag_pick_t;
var release_request: boolean;
var tag_request: boolean;
var c: channel_t;
var able: array [channel_t] of boolean;
begin
  -- GENERATION CHANGE
  -- Both stages are squashed, every busy command and the frame in the
  -- engine end with an error, and the post queue is flushed.
  if gen_change then
    if BUG_NO_SQUASH = 1 & commit.valid then
      if commit.action = ACCEPT then complete(commit.tag); endif;
    endif;
    for t: tag_t do
      if state[t] = BUSY & !(BUG_NO_SQUASH = 1 & commit.valid & commit.tag = t & commit.action = ACCEPT) then
        complete(t);
      endif;
      free_entry(t);
    endfor;
    if BUG_NO_SQUASH = 1 & commit.valid & commit.action = ALLOCATE then
      -- a late allocation lands in the new generation without a command
      state[commit.tag] := BUSY;
      owner[commit.tag] := commit.owner;
      write[commit.tag] := false;
    endif;

    if engine != E_IDLE then
      if !engine_old then
        end_frame(engine_owner);
        engine_old := true;
      elsif engine = E_RELEASE | (engine = E_TAG & BUG_OLD_FRAME_TAKES_TAG = 0) then
        clear_engine();
      endif;
    endif;

    if BUG_POSTED_SLOT_KEPT = 0 then
      for s: slot_t do slot_posted[s] := false; endfor;
    endif;

    gen := gen + 1;
    clear_commit();
    reinit_pending := false;
  else

  -- LOOKUP STAGE
  -- One event a cycle: response, release, timeout, a staged frame's tag,
  -- then issue with the control registers ahead of the channels.
  undefine next;
  next.valid := false;
  tag_pick := first_free_tag();
  slot_pick := first_free_slot();

  release_request := engine = E_RELEASE & !engine_old &
                     !(commit.valid & commit.action = RELEASE);
  tag_request := engine = E_TAG & (!engine_old | BUG_OLD_FRAME_TAKES_TAG = 1) &
                 !(commit.valid & commit.action = ALLOCATE & commit.staged);
  expired_pick := CTL_TAG + 1;
  for t: tag_t do
    if expired[t] & expired_pick = CTL_TAG + 1 then expired_pick := t; endif;
  endfor;

  for i: channel_t do
    able[i] := can_act(i, tag_pick, slot_pick);
  endfor;
  channel_pick := CHANNELS;
  for i: channel_t do
    c := (rr_next + i) % CHANNELS;
    if channel_pick = CHANNELS &
       ((BUG_PICK_WAITS_ON_READ = 0 & able[c]) | (BUG_PICK_WAITS_ON_READ = 1 & wants(c))) then
      channel_pick := c;
    endif;
  endfor;

  if response != NO_RESPONSE then
    next.valid := true;
    next.tag := response_tag;
    next.legal := response = CURRENT;
    if response = CURRENT & seen_state(response_tag) = BUSY then
      next.action := ACCEPT;
    else
      next.action := DISCARD;
    endif;

  elsif release_request then
    next.valid := true;
    next.action := RELEASE;
    next.owner := engine_owner;

  elsif expired_pick <= CTL_TAG then
    next.valid := true;
    next.tag := expired_pick;
    if seen_state(expired_pick) = BUSY then
      next.action := RETIRE;
    else
      next.action := CLEAR_FLAG;
    endif;

  elsif tag_request & tag_pick <= CTL_TAG &
        !(BUG_READ_FIRST = 1 & channel_pick < CHANNELS) then
    next.valid := true;
    next.action := ALLOCATE;
    next.staged := true;
    next.read := false;
    next.tag := tag_pick;
    next.slot := engine_slot;
    next.owner := engine_owner;

  elsif request[CHANNELS] & seen_state(CTL_TAG) = FREE &
        !(commit.valid & commit.action = ALLOCATE & commit.owner = CHANNELS) then
    next.valid := true;
    next.action := ALLOCATE;
    next.staged := false;
    next.read := false;
    next.tag := CTL_TAG;
    next.owner := CHANNELS;
    request[CHANNELS] := false;

  elsif channel_pick < CHANNELS then
    if read_request[channel_pick] & tag_pick <= CTL_TAG then
      assert !tag_request "a read took the tag that a staged frame waited for";
      next.valid := true;
      next.action := ALLOCATE;
      next.staged := false;
      next.read := true;
      next.tag := tag_pick;
    elsif !read_request[channel_pick] & slot_pick < SLOTS then
      next.valid := true;
      next.action := STAGE;
      next.slot := slot_pick;
      if BUG_TAG_AT_STAGE = 1 then next.tag := tag_pick; endif;
    endif;
    if next.valid then
      next.owner := channel_pick;
      request[channel_pick] := false;
      undefine read_request[channel_pick];
      rr_next := (channel_pick + 1) % CHANNELS;
    endif;
  endif;

  -- PICK RULE
  -- A cycle without an event must not pass over a channel that can act.
  if !next.valid then
    for i: channel_t do
      assert !able[i] "a channel that could act was passed over";
    endfor;
  endif;

  -- TIMER
  -- It sees the registered state; a commit to the same tag wins.
  if expire <= CTL_TAG then
    if !commit_on(expire) then
      expired[expire] := true;
      timeouts := timeouts + 1;
    endif;
  endif;

  -- COMMIT STAGE
  if commit.valid then
    switch commit.action
    case ACCEPT:
      assert commit.legal "a stale or unexpected response was accepted";
      assert state[commit.tag] = BUSY "accepted a response for a tag that is not busy";
      complete(commit.tag);
      free_entry(commit.tag);
    case DISCARD:
    case RELEASE:
      end_frame(commit.owner);
    case RETIRE:
      assert state[commit.tag] = BUSY "retired a tag that is not busy";
      complete(commit.tag);
      state[commit.tag] := RETIRED;
      expired[commit.tag] := false;
      reinit_pending := true;
    case CLEAR_FLAG:
      expired[commit.tag] := false;
    case ALLOCATE:
      assert state[commit.tag] = FREE "allocated a tag that is not free";
      assert !ghost[commit.tag].live "tag owned twice";
      state[commit.tag] := BUSY;
      owner[commit.tag] := commit.owner;
      write[commit.tag] := commit.staged;
      expired[commit.tag] := false;
      posted[commit.tag] := true;
      ghost[commit.tag].live := true;
      ghost[commit.tag].owner := commit.owner;
      if commit.staged then
        assert engine = E_TAG & !engine_old "a frame of an old generation took a tag";
        tag_slot[commit.tag] := commit.slot;
        slot_posted[commit.slot] := true;
      elsif commit.read then
        frames[commit.owner] := frames[commit.owner] + 1;
      endif;
    case STAGE:
      frames[commit.owner] := frames[commit.owner] + 1;
      if BUG_TAG_AT_STAGE = 1 then
        -- release 1.3: the tag is taken with the slot at issue
        assert state[commit.tag] = FREE "allocated a tag that is not free";
        state[commit.tag] := BUSY;
        owner[commit.tag] := commit.owner;
        write[commit.tag] := true;
        tag_slot[commit.tag] := commit.slot;
        ghost[commit.tag].live := true;
        ghost[commit.tag].owner := commit.owner;
      endif;
    endswitch;
  endif;

  -- WRITE ENGINE
  switch engine
  case E_IDLE:
    if commit.valid & commit.action = STAGE then
      engine := E_STAGING;
      engine_slot := commit.slot;
      engine_owner := commit.owner;
      engine_old := false;
    endif;
  case E_TAG:
    if (commit.valid & commit.action = ALLOCATE & commit.staged) |
       (engine_old & BUG_OLD_FRAME_TAKES_TAG = 0) then
      clear_engine();
    endif;
  case E_RELEASE:
    if (commit.valid & commit.action = RELEASE) | engine_old then
      clear_engine();
    endif;
  endswitch;

  commit := next;
  if !commit.valid then clear_commit(); endif;
  endif;
end;
endruleset;

-- PROPERTIES

invariant "a busy tag has one live command"
  forall t: tag_t do
    (state[t] = BUSY -> (ghost[t].live & ghost[t].owner = owner[t])) &
    (ghost[t].live -> (state[t] = BUSY | commit_on(t)))
  endforall;

invariant "an expired flag belongs to a busy tag or is about to clear"
  forall t: tag_t do
    expired[t] -> (state[t] = BUSY | commit_on(t))
  endforall;

invariant "a slot has one holder"
  forall s: slot_t do slot_holders(s) <= 1 endforall;

invariant "two write tags never share a slot"
  forall t: tag_t do forall u: tag_t do
    (t != u & posted[t] & posted[u] & write[t] & write[u]) -> tag_slot[t] != tag_slot[u]
  endforall endforall;

invariant "a posted slot belongs to a posted write with a tag"
  forall s: slot_t do
    slot_posted[s] ->
      exists t: tag_t do posted[t] & state[t] != FREE & write[t] & tag_slot[t] = s endexists
  endforall;

invariant "a write holds a tag only from its posted header on"
  forall t: tag_t do
    (state[t] = BUSY & write[t] & !posted[t]) -> isundefined(tag_slot[t])
  endforall;

invariant "every frame of a channel is counted once"
  forall c: channel_t do frames[c] = frames_held(c) endforall;

liveness "every request can be granted"
  forall r: req_t do !request[r] endforall;

liveness "every command can complete"
  forall t: tag_t do !ghost[t].live endforall;

liveness "every slot can be free again"
  forall s: slot_t do !slot_busy(s) endforall;

liveness "every channel's frames can end"
  forall c: channel_t do frames[c] = 0 endforall;
