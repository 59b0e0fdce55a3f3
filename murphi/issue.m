const
  RING_SIZE: 3;
  MAX_GROUPS: 3;
  CHUNK_BEATS: 3;
  RX_DEPTH: 2;
  STAGE_DEPTH: 2;
  OUT_DEPTH: 2;
  LANE_LATENCY: 4;
  MAX_CUT_LATENCY: 2;
  MAX_RESCALE_INTERVAL: 4;

  RESCALE_READ_STAGE: 1;
  MULTIPLY_STAGE: 2;
  STORE_WRITE_STAGE: 3;

  -- rejected rules, each turned on by the makefile in a copy of this file
  NO_TURN_WAIT: false;
  ONE_SCALE_REGISTER: false;
  FLIP_ONLY_AT_REDUCE_SCATTER: false;
  LIVE_PHASE: false;
  LIVE_SCALE: false;

  MAX_PHASES: 2 * MAX_GROUPS;
  MAX_BEATS: MAX_PHASES * RING_SIZE * CHUNK_BEATS;

type
  position_t: 0..RING_SIZE-1;
  chunk_t: 0..RING_SIZE-1;
  beat_t: 0..CHUNK_BEATS-1;
  group_t: 0..MAX_GROUPS-1;
  group_count_t: 1..MAX_GROUPS;
  phase_t: 0..MAX_PHASES-1;
  half_t: 0..1;
  stage_t: 1..LANE_LATENCY;
  cut_stage_t: 1..MAX_CUT_LATENCY;
  interval_t: 1..MAX_RESCALE_INTERVAL;
  index_t: 0..MAX_BEATS;
  count_t: 0..RX_DEPTH;

  role_t: enum { START, STORE, FORWARD, RESCALE, LAST_HOP, CUT_THROUGH };
  op_t: enum { OP_START, OP_FORWARD, OP_STORE, OP_RESCALE, OP_PASS };
  sum_t: enum { NO_SUM, SUM_SENT };
  stream_t: enum { RECEIVE, LOCAL, TRANSMIT, CLIPPED };

  beat_label: record
    phase: phase_t;
    chunk: chunk_t;
    beat: beat_t;
  end;

  lane_command: record
    valid: boolean;
    op: op_t;
    to_tx: boolean;
    to_out: boolean;
    label: beat_label;
    half: half_t;
    scale: group_t;
  end;

  memory_word: record
    group: group_t;
    rescaled: boolean;
  end;

var
  -- configuration snapshot
  position: position_t;
  groups: group_count_t;
  cut_latency: cut_stage_t;
  rescale_interval: interval_t;

  -- issue stage
  issue_phase: phase_t;
  issue_chunk: chunk_t;
  issue_beat: beat_t;
  issue_done: boolean;
  phase: half_t;
  scale_ready: boolean;
  rescale_wait: 0..MAX_RESCALE_INTERVAL-1;

  -- lanes and cut-through
  lane: array [stage_t] of lane_command;
  cut: array [cut_stage_t] of lane_command;
  lane_phase: half_t;
  lane_scale: group_t;
  memory: array [half_t] of array [beat_t] of memory_word;

  -- link receive
  capture: boolean;
  buffered: count_t;
  received: index_t;

  -- local gradient staging
  staged: 0..STAGE_DEPTH;
  local_taken: index_t;
  local_arrived: index_t;

  -- link transmit
  credits: count_t;
  downstream_held: count_t;
  transmitted: index_t;

  -- clipped output
  out_held: 0..OUT_DEPTH;
  out_written: index_t;

  -- scalar
  sum: array [half_t] of sum_t;
  sum_group: array [half_t] of group_t;
  scale: array [half_t] of group_t;
  scale_valid: array [half_t] of boolean;

-- schedule tables

function phases(): phase_t;
begin
  return 2 * groups - 1;
end;

-- phase order rs0, rs1, ag0, rs2, ag1, ..., ag(g-1)
function is_reduce_scatter(k: phase_t): boolean;
begin
  if k = 0 then
    return true;
  elsif k = phases() then
    return false;
  else
    return k % 2 = 1;
  end;
end;

function group_of(k: phase_t): group_t;
begin
  if k = 0 then
    return 0;
  elsif k = phases() then
    return groups - 1;
  elsif k % 2 = 1 then
    return (k + 1) / 2;
  else
    return (k - 2) / 2;
  end;
end;

function role_of(p: position_t; k: phase_t; q: chunk_t): role_t;
begin
  if is_reduce_scatter(k) then
    if q = p then
      return START;
    elsif q = (p + 1) % RING_SIZE then
      return STORE;
    else
      return FORWARD;
    end;
  else
    if q = (p + 1) % RING_SIZE then
      return RESCALE;
    elsif q = (p + 2) % RING_SIZE then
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

function takes_local(r: role_t): boolean;
begin
  return r = START | r = STORE | r = FORWARD;
end;

-- the streams at the ports, in the order that the schedule puts them

function stream_member(stream: stream_t; k: phase_t; q: chunk_t): boolean;
begin
  switch stream
  case RECEIVE:
    return transmits(role_of((position + RING_SIZE - 1) % RING_SIZE, k, q));
  case LOCAL:
    return is_reduce_scatter(k);
  case TRANSMIT:
    return transmits(role_of(position, k, q));
  else
    return !is_reduce_scatter(k);
  end;
end;

function stream_label(stream: stream_t; i: index_t): beat_label;
var l: beat_label;
    n: index_t;
begin
  n := 0;
  for k: phase_t do
    if k <= phases() then
      for q: chunk_t do
        if stream_member(stream, k, q) then
          if i < n + CHUNK_BEATS then
            l.phase := k;
            l.chunk := q;
            l.beat := i - n;
            return l;
          end;
          n := n + CHUNK_BEATS;
        end;
      end;
    end;
  end;
  error "beat past the end of its stream";
  return l;
end;

-- every phase has one chunk that this engine does not receive, and one
-- that it does not transmit
function stream_length(stream: stream_t): index_t;
begin
  if stream = RECEIVE | stream = TRANSMIT then
    return 2 * groups * (RING_SIZE - 1) * CHUNK_BEATS;
  else
    return groups * RING_SIZE * CHUNK_BEATS;
  end;
end;

function same_label(a: beat_label; b: beat_label): boolean;
begin
  return a.phase = b.phase & a.chunk = b.chunk & a.beat = b.beat;
end;

-- pipeline contents

function lane_beats_to_tx(): 0..LANE_LATENCY;
var n: 0..LANE_LATENCY;
begin
  n := 0;
  for s: stage_t do
    if lane[s].valid & lane[s].to_tx then
      n := n + 1;
    end;
  end;
  return n;
end;

function beats_to_tx(): 0..LANE_LATENCY+MAX_CUT_LATENCY;
var n: 0..LANE_LATENCY+MAX_CUT_LATENCY;
begin
  n := lane_beats_to_tx();
  for s: cut_stage_t do
    if cut[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function beats_to_out(): 0..LANE_LATENCY;
var n: 0..LANE_LATENCY;
begin
  n := 0;
  for s: stage_t do
    if lane[s].valid & lane[s].to_out then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return forall s: stage_t do !lane[s].valid end
         & forall s: cut_stage_t do !cut[s].valid end;
end;

procedure clear_command(var c: lane_command);
begin
  undefine c;
  c.valid := false;
end;

-- issue stage

function current_role(): role_t;
begin
  return role_of(position, issue_phase, issue_chunk);
end;

function current_label(): beat_label;
var l: beat_label;
begin
  l.phase := issue_phase;
  l.chunk := issue_chunk;
  l.beat := issue_beat;
  return l;
end;

function scale_half(g: group_t): half_t;
begin
  if ONE_SCALE_REGISTER then
    return 0;
  else
    return g % 2;
  end;
end;

function out_space(): boolean;
begin
  return out_held + beats_to_out() < OUT_DEPTH;
end;

function receive_ready(): boolean;
begin
  return buffered > 0 | capture;
end;

function can_issue(): boolean;
var r: role_t;
begin
  if issue_done then
    return false;
  end;
  r := current_role();
  if receives(r) & !receive_ready() then
    return false;
  end;
  if takes_local(r) & staged = 0 then
    return false;
  end;
  if transmits(r) & credits = 0 then
    return false;
  end;
  if (r = RESCALE | r = LAST_HOP | r = CUT_THROUGH) & !out_space() then
    return false;
  end;
  if !is_reduce_scatter(issue_phase) & !scale_ready then
    return false;
  end;
  if r = RESCALE & rescale_wait > 0 then
    return false;
  end;
  -- no cut-through beat while a lane beat for link transmit is in the lanes
  if r = CUT_THROUGH & !NO_TURN_WAIT & lane_beats_to_tx() > 0 then
    return false;
  end;
  return true;
end;

procedure advance_issue();
begin
  if issue_beat < CHUNK_BEATS - 1 then
    issue_beat := issue_beat + 1;
  elsif issue_chunk < RING_SIZE - 1 then
    issue_beat := 0;
    issue_chunk := issue_chunk + 1;
  elsif issue_phase < phases() then
    issue_beat := 0;
    issue_chunk := 0;
    issue_phase := issue_phase + 1;
    -- the phase bit flips at every group boundary and before the last all-gather
    if is_reduce_scatter(issue_phase) then
      phase := 1 - phase;
    elsif issue_phase = phases() & !FLIP_ONLY_AT_REDUCE_SCATTER then
      phase := 1 - phase;
    end;
  else
    issue_done := true;
    undefine issue_phase;
    undefine issue_chunk;
    undefine issue_beat;
  end;
end;

-- builds the command of this cycle and takes what it consumes
procedure issue(var c: lane_command; var t: lane_command; var bypass: boolean);
var r: role_t;
    g: group_t;
begin
  r := current_role();
  g := group_of(issue_phase);
  c.valid := true;
  c.label := current_label();
  c.to_tx := false;
  c.to_out := false;

  if receives(r) then
    assert same_label(stream_label(RECEIVE, received), c.label) "beat of the wrong chunk on link receive";
    if buffered > 0 then
      buffered := buffered - 1;
    else
      bypass := true;
    end;
    received := received + 1;
  end;
  if takes_local(r) then
    assert same_label(stream_label(LOCAL, local_taken), c.label) "local beat of the wrong chunk";
    staged := staged - 1;
    local_taken := local_taken + 1;
  end;
  if transmits(r) then
    credits := credits - 1;
  end;

  switch r
  case START:
    c.op := OP_START;
    c.to_tx := true;
  case FORWARD:
    c.op := OP_FORWARD;
    c.to_tx := true;
  case STORE:
    c.op := OP_STORE;
    c.half := phase;
  case RESCALE:
    c.op := OP_RESCALE;
    c.to_tx := true;
    c.to_out := true;
    c.half := 1 - phase;
    c.scale := scale[scale_half(g)];
    rescale_wait := rescale_interval - 1;
    if issue_beat = CHUNK_BEATS - 1 then
      scale_valid[scale_half(g)] := false;
    end;
  case LAST_HOP:
    c.op := OP_PASS;
    c.to_out := true;
  case CUT_THROUGH:
    c.op := OP_PASS;
    c.to_out := true;
    t.valid := true;
    t.op := OP_PASS;
    t.to_tx := true;
    t.to_out := false;
    t.label := c.label;
  end;

  advance_issue();
end;

-- lane stages

procedure lane_stages(var tx_written: boolean);
var c: lane_command;
    h: half_t;
    g: group_t;
    written: array [half_t] of boolean;
    read: array [half_t] of boolean;
begin
  for i: half_t do
    written[i] := false;
    read[i] := false;
  end;
  for s: stage_t do
    c := lane[s];
    if c.valid then
      g := group_of(c.label.phase);

      if c.op = OP_STORE & s = STORE_WRITE_STAGE then
        if LIVE_PHASE then
          h := lane_phase;
        else
          h := c.half;
        end;
        assert isundefined(memory[h][c.label.beat].group) | memory[h][c.label.beat].rescaled
          "half written while it holds a group not yet rescaled";
        memory[h][c.label.beat].group := g;
        memory[h][c.label.beat].rescaled := false;
        written[h] := true;
      end;

      if c.op = OP_RESCALE & s = RESCALE_READ_STAGE then
        if LIVE_PHASE then
          h := 1 - lane_phase;
        else
          h := c.half;
        end;
        assert !isundefined(memory[h][c.label.beat].group) "rescale reads a word never stored";
        assert memory[h][c.label.beat].group = g "rescale reads another group's store";
        assert !memory[h][c.label.beat].rescaled "word rescaled twice";
        memory[h][c.label.beat].rescaled := true;
        read[h] := true;
      end;

      if c.op = OP_RESCALE & s = MULTIPLY_STAGE then
        if LIVE_SCALE then
          assert !isundefined(lane_scale) & lane_scale = g "rescale with another group's scale";
        else
          assert !isundefined(c.scale) & c.scale = g "rescale with another group's scale";
        end;
      end;

      if s = LANE_LATENCY then
        if c.to_tx then
          assert same_label(stream_label(TRANSMIT, transmitted), c.label) "beat overtaken on link transmit";
          tx_written := true;
          transmitted := transmitted + 1;
          downstream_held := downstream_held + 1;
        end;
        if c.to_out then
          assert same_label(stream_label(CLIPPED, out_written), c.label) "clipped output out of order";
          assert out_held < OUT_DEPTH "clipped output overflow";
          out_held := out_held + 1;
          out_written := out_written + 1;
        end;
        -- partial sum of squares of the chunk just stored
        if c.op = OP_STORE & c.label.beat = CHUNK_BEATS - 1 then
          assert sum[g % 2] = NO_SUM & !scale_valid[g % 2] "half already holds a group in flight";
          sum[g % 2] := SUM_SENT;
          sum_group[g % 2] := g;
        end;
      end;
    end;
  end;
  for i: half_t do
    assert !(written[i] & read[i]) "half read and written in one cycle";
  end;
end;

-- one core clock cycle. a command issued in cycle t is in lane stage s in
-- cycle t+s and reaches the transmit register at the end of cycle
-- t+LANE_LATENCY, a cut-through beat at the end of cycle t+cut_latency.

procedure clock(rx_in: boolean; local_in: boolean; credit_in: boolean;
                out_taken: boolean; sum_in: 0..2);
var command: lane_command;
    through: lane_command;
    bypass: boolean;
    tx_written: boolean;
    issuing: boolean;
    phase_out: half_t;
    phase_index: phase_t;
    opening: boolean;
    h: half_t;
begin
  clear_command(command);
  clear_command(through);
  bypass := false;
  tx_written := false;

  lane_stages(tx_written);

  -- one beat a cycle on link transmit
  if cut[cut_latency].valid then
    assert !tx_written "two beats on link transmit in one cycle";
    assert same_label(stream_label(TRANSMIT, transmitted), cut[cut_latency].label) "beat overtaken on link transmit";
    transmitted := transmitted + 1;
    downstream_held := downstream_held + 1;
  end;

  issuing := can_issue();
  phase_out := phase;
  opening := !issue_done;
  if opening then
    phase_index := issue_phase;
    opening := !is_reduce_scatter(phase_index) & scale_valid[scale_half(group_of(phase_index))];
  end;
  if rescale_wait > 0 then
    rescale_wait := rescale_wait - 1;
  end;
  if issuing then
    issue(command, through, bypass);
  end;

  -- an all-gather opens once the scale of its group is valid, and stays open
  if issue_done then
    scale_ready := false;
  elsif issue_phase != phase_index then
    scale_ready := false;
  elsif opening then
    scale_ready := true;
  end;

  -- the lane input registers follow the top's phase and scale outputs
  lane_phase := phase_out;
  h := scale_half(1 - phase_out);
  if isundefined(scale[h]) then
    undefine lane_scale;
  else
    lane_scale := scale[h];
  end;

  -- shift from the last stage down
  for i: stage_t do
    if i < LANE_LATENCY then
      lane[LANE_LATENCY + 1 - i] := lane[LANE_LATENCY - i];
    end;
  end;
  lane[1] := command;
  for i: cut_stage_t do
    if i < cut_latency then
      cut[cut_latency + 1 - i] := cut[cut_latency - i];
    end;
  end;
  cut[1] := through;

  -- link receive: a beat not taken from the capture register is buffered
  if capture & !bypass then
    assert buffered < RX_DEPTH "receive buffer overflow";
    buffered := buffered + 1;
  end;
  capture := rx_in;

  if local_in then
    staged := staged + 1;
    local_arrived := local_arrived + 1;
  end;

  if credit_in then
    assert credits < RX_DEPTH "credit overflows the counter";
    credits := credits + 1;
    downstream_held := downstream_held - 1;
  end;

  if out_taken then
    out_held := out_held - 1;
  end;

  -- global sum back from the scalar network
  if sum_in > 0 then
    h := sum_in - 1;
    scale[scale_half(sum_group[h])] := sum_group[h];
    scale_valid[scale_half(sum_group[h])] := true;
    sum[h] := NO_SUM;
    undefine sum_group[h];
  end;
end;

-- run start

procedure start_run(p: position_t; g: group_count_t; k: cut_stage_t; i: interval_t);
begin
  position := p;
  groups := g;
  cut_latency := k;
  rescale_interval := i;

  issue_phase := 0;
  issue_chunk := 0;
  issue_beat := 0;
  issue_done := false;
  phase := 0;
  scale_ready := false;
  rescale_wait := 0;

  for s: stage_t do
    clear_command(lane[s]);
  end;
  for s: cut_stage_t do
    clear_command(cut[s]);
  end;
  lane_phase := 0;
  undefine lane_scale;
  undefine memory;

  capture := false;
  buffered := 0;
  received := 0;
  staged := 0;
  local_taken := 0;
  local_arrived := 0;
  credits := RX_DEPTH;
  downstream_held := 0;
  transmitted := 0;
  out_held := 0;
  out_written := 0;

  for h: half_t do
    sum[h] := NO_SUM;
    undefine sum_group[h];
    undefine scale[h];
    scale_valid[h] := false;
  end;
end;

ruleset p: position_t; g: group_count_t; k: cut_stage_t; i: interval_t do
  startstate "run start"
  begin
    start_run(p, g, k, i);
  end;
end;

-- one rescale beat every 4 / RESCALE_MULS cycles, with 1, 2 or 4 multipliers
assume "no three-multiplier rate" rescale_interval != 3;

-- inputs of a cycle

function receive_held(): count_t;
begin
  if capture then
    return buffered + 1;
  else
    return buffered;
  end;
end;

-- the upstream sends only with a credit, returned when a beat leaves the receive path
function upstream_can_send(): boolean;
begin
  return receive_held() < RX_DEPTH
         & received + receive_held() < stream_length(RECEIVE);
end;

function finished(): boolean;
begin
  return issue_done & pipeline_empty() & out_held = 0;
end;

ruleset rx_in: boolean; local_in: boolean; credit_in: boolean;
        out_taken: boolean; sum_in: 0..2 do
  rule "cycle"
    !finished()
    & (!rx_in | upstream_can_send())
    & (!local_in | (staged < STAGE_DEPTH & local_arrived < stream_length(LOCAL)))
    & (!credit_in | downstream_held > 0)
    & (!out_taken | out_held > 0)
    & (sum_in = 0 | sum[sum_in - 1] = SUM_SENT)
  ==>
  begin
    clock(rx_in, local_in, credit_in, out_taken, sum_in);
  end;
end;

rule "next run"
  finished()
==>
begin
  start_run(position, groups, cut_latency, rescale_interval);
end;

-- properties

invariant "no credit lost or doubled"
  credits + beats_to_tx() + downstream_held = RX_DEPTH;

invariant "clipped output within its reservation"
  out_held + beats_to_out() <= OUT_DEPTH;

invariant "every stream complete at the end of a run"
  !finished()
  | (received = stream_length(RECEIVE) & local_taken = stream_length(LOCAL)
     & transmitted = stream_length(TRANSMIT) & out_written = stream_length(CLIPPED)
     & forall h: half_t do sum[h] = NO_SUM & !scale_valid[h] end);

-- situations the checks above must meet. a ring of 2 has no cut-through chunk.
cover "cut-through beat waits for lane beats"
  RING_SIZE = 2
  | (!issue_done & current_role() = CUT_THROUGH & receive_ready() & credits > 0
     & out_space() & lane_beats_to_tx() > 0);

cover "beat bypasses the receive buffer"
  can_issue() & receives(current_role()) & buffered = 0 & capture;

cover "receive buffer full"
  buffered = RX_DEPTH;

cover "next group's scale back before the rescale"
  scale_valid[0] & scale_valid[1];

cover "phase flipped with a store in the lanes"
  exists s: stage_t do lane[s].valid & lane[s].op = OP_STORE & lane[s].half != phase end;

cover "read half changed with a rescale in the lanes"
  exists s: stage_t do lane[s].valid & lane[s].op = OP_RESCALE & lane[s].half = phase end;
