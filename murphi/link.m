const
  RING_SIZE: 3;
  GROUP_COUNT: 3;
  CHUNK_BEATS: 3;
  RX_DEPTH: 2;

  -- rejected rules, each turned on by the makefile in a copy of this file
  OWN_CHUNK_FIRST: false;
  CREDIT_ONLY_FOR_BUFFERED: false;
  LONE_RESET: false;
  RESET_SHORTER_THAN_FLIGHT: false;
  BEATS_DROPPED_BEFORE_START: false;
  BYPASS_PAST_BUFFERED_BEATS: false;

  PHASES: 2 * GROUP_COUNT;

type
  engine_t: 0..RING_SIZE-1;
  chunk_t: 0..RING_SIZE-1;
  beat_t: 0..CHUNK_BEATS-1;
  phase_t: 0..PHASES-1;
  group_t: 0..GROUP_COUNT-1;
  count_t: 0..RX_DEPTH;
  slot_t: 0..RX_DEPTH-1;
  run_t: 0..1;

  mode_t: enum { IN_RESET, IDLE, RUNNING, DONE };
  role_t: enum { START, STORE, FORWARD, RESCALE, LAST_HOP, CUT_THROUGH };

  beat_label: record
    run: run_t;
    phase: phase_t;
    chunk: chunk_t;
    beat: beat_t;
  end;

  engine_state: record
    mode: mode_t;
    run: run_t;
    phase: phase_t;
    step: chunk_t;
    beat: beat_t;
    credits: count_t;
    buffer: array [slot_t] of beat_label;
    buffered: count_t;
  end;

  -- link e carries beats from engine e to engine e+1 and credits back
  link_state: record
    wire: array [slot_t] of beat_label;
    in_flight: count_t;
    credits_back: count_t;
  end;

var
  engines: array [engine_t] of engine_state;
  links: array [engine_t] of link_state;
  resets_left: 0..1;

-- schedule tables

function upstream(e: engine_t): engine_t;
begin
  return (e + RING_SIZE - 1) % RING_SIZE;
end;

function downstream(e: engine_t): engine_t;
begin
  return (e + 1) % RING_SIZE;
end;

-- phase order rs0, rs1, ag0, rs2, ag1, ..., ag(g-1)
function is_reduce_scatter(k: phase_t): boolean;
begin
  if k = 0 then
    return true;
  elsif k = PHASES - 1 then
    return false;
  else
    return k % 2 = 1;
  end;
end;

function chunk_at(e: engine_t; k: phase_t; step: chunk_t): chunk_t;
var own: chunk_t;
begin
  if OWN_CHUNK_FIRST then
    if is_reduce_scatter(k) then
      own := e;
    else
      own := (e + 1) % RING_SIZE;
    end;
    return (own + RING_SIZE - step) % RING_SIZE;
  else
    return step;
  end;
end;

function role_of(e: engine_t; k: phase_t; q: chunk_t): role_t;
begin
  if is_reduce_scatter(k) then
    if q = e then
      return START;
    elsif q = (e + 1) % RING_SIZE then
      return STORE;
    else
      return FORWARD;
    end;
  else
    if q = (e + 1) % RING_SIZE then
      return RESCALE;
    elsif q = (e + 2) % RING_SIZE then
      return LAST_HOP;
    else
      return CUT_THROUGH;
    end;
  end;
end;

function receives(r: role_t): boolean;
begin
  return r = STORE | r = FORWARD | r = LAST_HOP | r = CUT_THROUGH;
end;

function transmits(r: role_t): boolean;
begin
  return r = START | r = FORWARD | r = RESCALE | r = CUT_THROUGH;
end;

function current_chunk(e: engine_t): chunk_t;
begin
  return chunk_at(e, engines[e].phase, engines[e].step);
end;

function current_role(e: engine_t): role_t;
begin
  return role_of(e, engines[e].phase, current_chunk(e));
end;

function group_of(k: phase_t): group_t;
begin
  if k = 0 then
    return 0;
  elsif k = PHASES - 1 then
    return GROUP_COUNT - 1;
  elsif k % 2 = 1 then
    return (k + 1) / 2;
  else
    return (k - 2) / 2;
  end;
end;

function reduce_scatter_phase(g: group_t): phase_t;
begin
  if g = 0 then
    return 0;
  else
    return 2 * g - 1;
  end;
end;

-- the store chunk of group g is behind engine e in run r
function stored(e: engine_t; g: group_t; r: run_t): boolean;
var k: phase_t;
begin
  if engines[e].mode = IN_RESET then
    return false;
  end;
  -- an engine of another run has finished this one
  if engines[e].run != r then
    return true;
  end;
  if engines[e].mode = IDLE then
    return false;
  end;
  if engines[e].mode = DONE then
    return true;
  end;
  k := reduce_scatter_phase(g);
  if engines[e].phase != k then
    return engines[e].phase > k;
  end;
  for step: chunk_t do
    if role_of(e, k, chunk_at(e, k, step)) = STORE then
      return engines[e].step > step;
    end;
  end;
  return false;
end;

-- an all-gather waits for its group's global sum, which returns once every
-- engine has sent its local sum
function scale_ready(e: engine_t): boolean;
begin
  if is_reduce_scatter(engines[e].phase) then
    return true;
  end;
  for other: engine_t do
    if !stored(other, group_of(engines[e].phase), engines[e].run) then
      return false;
    end;
  end;
  return true;
end;

function can_take_now(e: engine_t): boolean;
begin
  if engines[e].mode != RUNNING then
    return false;
  end;
  return receives(current_role(e)) & (!transmits(current_role(e)) | engines[e].credits > 0);
end;

function needs_credit(e: engine_t): boolean;
begin
  return transmits(current_role(e)) & engines[e].credits = 0;
end;

-- engine actions

procedure clear_buffer(var s: engine_state);
begin
  s.buffered := 0;
  for i: slot_t do
    undefine s.buffer[i];
  end;
end;

procedure clear_progress(var s: engine_state);
begin
  undefine s.phase;
  undefine s.step;
  undefine s.beat;
end;

procedure check_label(e: engine_t; m: beat_label);
begin
  assert m.run = engines[e].run "beat of another run";
  assert m.phase = engines[e].phase "beat of the wrong phase";
  assert m.chunk = current_chunk(e) "beat of the wrong chunk";
  assert m.beat = engines[e].beat "beat out of order";
end;

procedure return_credit(e: engine_t);
var u: engine_t;
begin
  u := upstream(e);
  assert links[u].credits_back < RX_DEPTH "credit with no beat behind it";
  links[u].credits_back := links[u].credits_back + 1;
end;

procedure send_beat(e: engine_t);
var n: count_t;
begin
  assert engines[e].credits > 0 "beat with no credit";
  n := links[e].in_flight;
  assert n < RX_DEPTH "more beats in flight than credits";
  links[e].wire[n].run := engines[e].run;
  links[e].wire[n].phase := engines[e].phase;
  links[e].wire[n].chunk := current_chunk(e);
  links[e].wire[n].beat := engines[e].beat;
  links[e].in_flight := n + 1;
  engines[e].credits := engines[e].credits - 1;
end;

procedure advance(e: engine_t);
begin
  if engines[e].beat < CHUNK_BEATS - 1 then
    engines[e].beat := engines[e].beat + 1;
  else
    engines[e].beat := 0;
    if engines[e].step < RING_SIZE - 1 then
      engines[e].step := engines[e].step + 1;
    elsif engines[e].phase < PHASES - 1 then
      engines[e].step := 0;
      engines[e].phase := engines[e].phase + 1;
    else
      engines[e].mode := DONE;
      clear_progress(engines[e]);
    end;
  end;
end;

-- one beat of the current chunk, its received beat already checked
procedure handle_beat(e: engine_t);
begin
  if transmits(current_role(e)) then
    send_beat(e);
  end;
  advance(e);
end;

function pop_buffer(e: engine_t): beat_label;
var m: beat_label;
begin
  m := engines[e].buffer[0];
  for i: slot_t do
    if i < RX_DEPTH - 1 then
      engines[e].buffer[i] := engines[e].buffer[i + 1];
    end;
  end;
  undefine engines[e].buffer[RX_DEPTH - 1];
  engines[e].buffered := engines[e].buffered - 1;
  return m;
end;

function pop_wire(l: engine_t): beat_label;
var m: beat_label;
begin
  m := links[l].wire[0];
  for i: slot_t do
    if i < RX_DEPTH - 1 then
      links[l].wire[i] := links[l].wire[i + 1];
    end;
  end;
  undefine links[l].wire[RX_DEPTH - 1];
  links[l].in_flight := links[l].in_flight - 1;
  return m;
end;

procedure enter_reset(e: engine_t);
begin
  engines[e].mode := IN_RESET;
  engines[e].run := 0;
  engines[e].credits := RX_DEPTH;
  clear_progress(engines[e]);
  clear_buffer(engines[e]);
end;

function all_out_of_reset(): boolean;
begin
  for e: engine_t do
    if engines[e].mode = IN_RESET then
      return false;
    end;
  end;
  return true;
end;

startstate "ring in reset"
begin
  for e: engine_t do
    enter_reset(e);
    undefine links[e].wire;
    links[e].in_flight := 0;
    links[e].credits_back := 0;
  end;
  resets_left := 1;
end;

-- reset and start

rule "ring reset"
  resets_left > 0 & !LONE_RESET
==>
begin
  for e: engine_t do
    enter_reset(e);
  end;
  resets_left := 0;
end;

ruleset e: engine_t do

  rule "lone reset"
    resets_left > 0 & LONE_RESET & engines[e].mode != IN_RESET
  ==>
  begin
    enter_reset(e);
    resets_left := 0;
  end;

  -- the reset lasts until nothing sent before it is still on its way in
  rule "reset release"
    engines[e].mode = IN_RESET
    & (RESET_SHORTER_THAN_FLIGHT
       | (links[upstream(e)].in_flight = 0 & links[e].credits_back = 0))
  ==>
  begin
    engines[e].mode := IDLE;
  end;

  rule "software start"
    engines[e].mode = IDLE & all_out_of_reset()
  ==>
  begin
    engines[e].mode := RUNNING;
    engines[e].phase := 0;
    engines[e].step := 0;
    engines[e].beat := 0;
  end;

  rule "next run"
    engines[e].mode = DONE
  ==>
  begin
    engines[e].mode := IDLE;
    engines[e].run := 1 - engines[e].run;
  end;

end;

-- engine issue from the buffer head, or with no received beat

ruleset e: engine_t do
  rule "issue"
    engines[e].mode = RUNNING
    & (!receives(current_role(e)) | engines[e].buffered > 0)
    & (!transmits(current_role(e)) | engines[e].credits > 0)
    & scale_ready(e)
  ==>
  var m: beat_label;
  begin
    if receives(current_role(e)) then
      m := pop_buffer(e);
      check_label(e, m);
      return_credit(e);
    end;
    handle_beat(e);
  end;
end;

-- link delivery

ruleset l: engine_t do

  rule "beat arrives in reset"
    links[l].in_flight > 0
    & (engines[downstream(l)].mode = IN_RESET
       | (BEATS_DROPPED_BEFORE_START & engines[downstream(l)].mode = IDLE))
  ==>
  var m: beat_label;
  begin
    -- dropped, and no credit returns
    m := pop_wire(l);
  end;

  rule "beat bypasses the buffer"
    links[l].in_flight > 0
    & (engines[downstream(l)].buffered = 0 | BYPASS_PAST_BUFFERED_BEATS)
    & can_take_now(downstream(l))
  ==>
  var m: beat_label;
      r: engine_t;
  begin
    r := downstream(l);
    m := pop_wire(l);
    check_label(r, m);
    if !CREDIT_ONLY_FOR_BUFFERED then
      return_credit(r);
    end;
    handle_beat(r);
  end;

  -- also taken when the engine could take the beat but for a stalled local
  -- stream or a full clipped output, which the model leaves free
  rule "beat enters the buffer"
    links[l].in_flight > 0 & engines[downstream(l)].mode != IN_RESET
    & !(BEATS_DROPPED_BEFORE_START & engines[downstream(l)].mode = IDLE)
  ==>
  var m: beat_label;
      r: engine_t;
  begin
    r := downstream(l);
    m := pop_wire(l);
    assert engines[r].buffered < RX_DEPTH "receive buffer overflow";
    engines[r].buffer[engines[r].buffered] := m;
    engines[r].buffered := engines[r].buffered + 1;
  end;

  rule "credit arrives"
    links[l].credits_back > 0
  ==>
  begin
    links[l].credits_back := links[l].credits_back - 1;
    if engines[l].mode != IN_RESET then
      assert engines[l].credits < RX_DEPTH "credit overflows the counter";
      engines[l].credits := engines[l].credits + 1;
    end;
  end;

end;

-- properties

invariant "no credit lost or doubled"
  forall l: engine_t do
    (engines[l].mode = IN_RESET | engines[downstream(l)].mode = IN_RESET)
    | engines[l].credits + links[l].in_flight + engines[downstream(l)].buffered
      + links[l].credits_back = RX_DEPTH
  end;

-- credits may still be on their way home, which conservation covers
invariant "no beat left after a run"
  (exists e: engine_t do engines[e].mode != DONE | engines[e].run != engines[0].run end)
  | forall e: engine_t do engines[e].buffered = 0 & links[e].in_flight = 0 end;

-- of the engines in the oldest chunk some can move at once, or a beat or
-- credit it waits for is on its way. engines of two runs at once are left
-- out, as is the variant whose chunk order differs between engines.
function earliest_can_move(): boolean;
var first: phase_t;
    step: chunk_t;
    found: boolean;
begin
  found := false;
  for e: engine_t do
    if engines[e].mode = IN_RESET then
      return true;
    end;
    if engines[e].run != engines[0].run then
      return true;
    end;
    if engines[e].mode = IDLE then
      return true;
    end;
    if engines[e].mode = RUNNING then
      if !found
         | engines[e].phase < first
         | (engines[e].phase = first & engines[e].step < step) then
        first := engines[e].phase;
        step := engines[e].step;
        found := true;
      end;
    end;
  end;
  if !found then
    return true;
  end;
  for e: engine_t do
    if engines[e].mode = RUNNING
       & engines[e].phase = first & engines[e].step = step then
      if receives(current_role(e))
         & engines[e].buffered = 0 & links[upstream(e)].in_flight > 0 then
        return true;
      end;
      if needs_credit(e) & links[e].credits_back > 0 then
        return true;
      end;
      if (!receives(current_role(e)) | engines[e].buffered > 0)
         & !needs_credit(e) & scale_ready(e) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "earliest chunk can always move"
  OWN_CHUNK_FIRST | earliest_can_move();

liveness "every engine completes the run"
  forall e: engine_t do engines[e].mode = DONE end;

-- situations the checks above must meet
cover "receive buffer full"
  exists e: engine_t do engines[e].buffered = RX_DEPTH end;

cover "transmit waits with the downstream buffer full"
  exists e: engine_t do
    engines[e].mode = RUNNING & needs_credit(e)
    & engines[downstream(e)].buffered = RX_DEPTH
  end;

cover "run in flight after a ring reset"
  resets_left = 0 & exists e: engine_t do engines[e].mode = RUNNING end;

cover "engines in two runs at once"
  exists e: engine_t do
    exists f: engine_t do
      engines[e].mode = RUNNING & engines[f].mode = RUNNING
      & engines[e].run != engines[f].run
    end
  end;
