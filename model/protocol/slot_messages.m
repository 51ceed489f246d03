-- Slot life cycle of the shadow tester as messages between its units.

const
  SLOTS: 2;
  RAYS: 3;                 -- rays of slot 0, two gens back from the last
  RAYS_OTHER: 1;           -- rays of the other slots
  BANKS: 2;
  QUEUE_DEPTH: 2;          -- pairs per bank queue
  HOLD_DEPTH: 2;           -- holding buffer of the ray port
  SETUP_DEPTH: 2;          -- rays between holding buffer and setup write
  PIPE_DEPTH: 2;           -- steps between feeder and decision, per bank
  TRAVERSAL_LAG: 2;        -- pairs of ray n may still arrive until ray n + TRAVERSAL_LAG + 1 is sent
  DROP_KEPT_ON_WRITE: true;  -- a setup write drops every kept setup record of its slot

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..RAYS-1;        -- ray number within its slot, seen only by the checks
  gen_t: 0..3;
  bank_t: scalarset(BANKS);
  pairs_t: 0..2;
  count_t: 0..3;
  kind_t: enum { OPAQUE, TRANSLUCENT };
  outcome_t: enum { MISSED, OPAQUE_HIT, ALPHA_HIT };
  result_t: enum { NO_RESULT, PENDING, SENT };
  entry_t: enum { FREE, WAITING, AT_SHADER };

  ray_t: record
    slot: slot_t;
    seq: seq_t;
  end;

  pair_t: record
    slot: slot_t;
    gen: gen_t;
    seq: seq_t;
    bank: bank_t;
    rows: boolean;         -- clear for a bare END
    last: boolean;         -- END flag
    kind: kind_t;
  end;

  step_t: record
    slot: slot_t;
    gen: gen_t;
    seq: seq_t;
    kind: kind_t;
  end;

  slot_state_t: record
    gen: gen_t;
    seq: seq_t;
    live: boolean;
    end_seen: boolean;
    result: result_t;
    outcome: outcome_t;
    incoming: boolean;
    pairs_current: count_t;
    pairs_previous: count_t;
    alpha_current: count_t;
    alpha_previous: count_t;
  end;

  alpha_entry_t: record
    state: entry_t;
    slot: slot_t;
    gen: gen_t;
    seq: seq_t;
  end;

  kept_t: record            -- setup record kept by a feeder, keyed by slot and gen
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    seq: seq_t;
  end;

  -- traversal's plan for one ray, and what the checks see of it
  ray_record_t: record
    dispatched: boolean;
    pairs: pairs_t;        -- pairs with rows
    bare_end: boolean;
    sent: count_t;         -- messages sent on the pair port
    ended: boolean;
    results: 0..2;
    decided: pairs_t;      -- steps decided while the ray was live
    alpha_open: count_t;
    opaque_hit: boolean;
    accepted: boolean;
    done: boolean;         -- nothing of the ray is left, fields reset
  end;

var
  -- OUTSIDE
  next_seq: array [slot_t] of 0..RAYS;
  awaiting: array [slot_t] of boolean;
  rays: array [slot_t] of array [seq_t] of ray_record_t;

  -- RAY PORT AND SETUP
  hold: array [0..HOLD_DEPTH-1] of ray_t;
  hold_count: 0..HOLD_DEPTH;
  setup: array [0..SETUP_DEPTH-1] of ray_t;
  setup_count: 0..SETUP_DEPTH;

  -- SLOT TABLE
  table: array [slot_t] of slot_state_t;

  -- PAIR PORT AND BANK QUEUES
  port: pair_t;
  port_full: boolean;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of pair_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;

  -- FEEDERS AND TILES
  active: array [bank_t] of pair_t;
  active_full: array [bank_t] of boolean;
  pipe: array [bank_t] of array [0..PIPE_DEPTH-1] of step_t;
  pipe_count: array [bank_t] of 0..PIPE_DEPTH;
  kept: array [bank_t] of kept_t;
  buffer_credit: array [bank_t] of 0..1;
  queue_credit: array [bank_t] of 0..1;

  -- ALPHA PATH
  hit_buffer: array [bank_t] of step_t;
  hit_buffer_full: array [bank_t] of boolean;
  alpha: array [bank_t] of alpha_entry_t;   -- entry index equals the bank

-- HELPERS

function rays_of(s: slot_t): 0..RAYS;
begin
  if s = 0 then
    return RAYS;
  endif;
  return RAYS_OTHER;
end;

function gen_of(q: seq_t): gen_t;
begin
  return q % 4;
end;

function distance(pair_gen: gen_t; slot_gen: gen_t): gen_t;
begin
  return (pair_gen + 4 - slot_gen) % 4;
end;

function live_as(s: slot_t; g: gen_t): boolean;
begin
  return table[s].live & table[s].gen = g;
end;

function messages_of(s: slot_t; q: seq_t): count_t;
begin
  if rays[s][q].bare_end then
    return rays[s][q].pairs + 1;
  endif;
  return rays[s][q].pairs;
end;

-- A ray with nothing left in flight is reset to one record, so that histories merge.
function in_flight(s: slot_t; q: seq_t): boolean;
begin
  if port_full then
    if port.slot = s & port.seq = q then
      return true;
    endif;
  endif;
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count[b] then
        if queue[b][i].slot = s & queue[b][i].seq = q then
          return true;
        endif;
      endif;
    endfor;
    if active_full[b] then
      if active[b].slot = s & active[b].seq = q then
        return true;
      endif;
    endif;
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_count[b] then
        if pipe[b][i].slot = s & pipe[b][i].seq = q then
          return true;
        endif;
      endif;
    endfor;
    if hit_buffer_full[b] then
      if hit_buffer[b].slot = s & hit_buffer[b].seq = q then
        return true;
      endif;
    endif;
    if alpha[b].state != FREE then
      if alpha[b].slot = s & alpha[b].seq = q then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure tidy();
begin
  for s: slot_t do
    for q: seq_t do
      if !rays[s][q].done & rays[s][q].results = 1 & rays[s][q].sent = messages_of(s, q) &
         rays[s][q].alpha_open = 0 then
        if !in_flight(s, q) then
          rays[s][q].pairs := 0;
          rays[s][q].bare_end := false;
          rays[s][q].sent := 0;
          rays[s][q].decided := 0;
          rays[s][q].opaque_hit := false;
          rays[s][q].accepted := false;
          rays[s][q].done := true;
        endif;
      endif;
    endfor;
  endfor;
end;

-- SLOT TABLE UPDATES

procedure pair_end(s: slot_t; g: gen_t);
begin
  if g = table[s].gen then
    assert table[s].pairs_current > 0 "pair end with no current pair outstanding";
    table[s].pairs_current := table[s].pairs_current - 1;
  elsif g = (table[s].gen + 3) % 4 then
    assert table[s].pairs_previous > 0 "pair end with no previous pair outstanding";
    table[s].pairs_previous := table[s].pairs_previous - 1;
  else
    error "pair end for a gen that is neither current nor previous";
  endif;
end;

procedure alpha_end(s: slot_t; g: gen_t; q: seq_t);
begin
  if g = table[s].gen then
    assert table[s].alpha_current > 0 "alpha end with no current test outstanding";
    table[s].alpha_current := table[s].alpha_current - 1;
  elsif g = (table[s].gen + 3) % 4 then
    assert table[s].alpha_previous > 0 "alpha end with no previous test outstanding";
    table[s].alpha_previous := table[s].alpha_previous - 1;
  else
    error "alpha end for a gen that is neither current nor previous";
  endif;
  rays[s][q].alpha_open := rays[s][q].alpha_open - 1;
end;

procedure end_ray(s: slot_t; o: outcome_t);
var q: seq_t;
begin
  assert table[s].live "a ray ended twice";
  q := table[s].seq;
  table[s].live := false;
  table[s].result := PENDING;
  table[s].outcome := o;
  rays[s][q].ended := true;
  if o = MISSED then
    assert rays[s][q].sent = messages_of(s, q) "clear before every pair of the ray was sent";
    assert rays[s][q].decided = rays[s][q].pairs "clear before the last step of the ray was decided";
    assert rays[s][q].alpha_open = 0 "clear with an alpha test outstanding";
  endif;
end;

procedure give_back(b: bank_t; k: kind_t);
begin
  if k = TRANSLUCENT then
    buffer_credit[b] := buffer_credit[b] + 1;
    queue_credit[b] := queue_credit[b] + 1;
  endif;
end;

-- RAY PORT

rule "ray leaves the holding buffer"
  hold_count > 0 & setup_count < SETUP_DEPTH &
  table[hold[0].slot].result = SENT &
  table[hold[0].slot].pairs_previous = 0 & table[hold[0].slot].alpha_previous = 0
==>
var s: slot_t;
begin
  s := hold[0].slot;
  assert gen_of(hold[0].seq) = (table[s].gen + 1) % 4 "ray gen does not follow the slot gen";
  setup[setup_count] := hold[0];
  setup_count := setup_count + 1;
  for i: 0..HOLD_DEPTH-2 do
    hold[i] := hold[i + 1];
  endfor;
  undefine hold[HOLD_DEPTH - 1];
  hold_count := hold_count - 1;
  tidy();
end;

rule "setup record written"
  setup_count > 0
==>
var s: slot_t;
begin
  s := setup[0].slot;
  assert table[s].pairs_previous = 0 & table[s].alpha_previous = 0 "previous counts lost at setup write";
  table[s].pairs_previous := table[s].pairs_current;
  table[s].alpha_previous := table[s].alpha_current;
  table[s].pairs_current := 0;
  table[s].alpha_current := 0;
  table[s].gen := gen_of(setup[0].seq);
  table[s].seq := setup[0].seq;
  table[s].live := true;
  table[s].end_seen := false;
  table[s].result := NO_RESULT;
  undefine table[s].outcome;
  table[s].incoming := false;
  if DROP_KEPT_ON_WRITE then
    for b: bank_t do
      if kept[b].valid then
        if kept[b].slot = s then
          undefine kept[b];
          kept[b].valid := false;
        endif;
      endif;
    endfor;
  endif;
  for i: 0..SETUP_DEPTH-2 do
    setup[i] := setup[i + 1];
  endfor;
  undefine setup[SETUP_DEPTH - 1];
  setup_count := setup_count - 1;
  tidy();
end;

-- PAIR PORT

function port_blocked(): boolean;
begin
  return (distance(port.gen, table[port.slot].gen) = 1 & table[port.slot].incoming) |
         (distance(port.gen, table[port.slot].gen) = 0 & table[port.slot].live & port.rows &
          queue_count[port.bank] = QUEUE_DEPTH);
end;

procedure check_port();
var s: slot_t;
    d: gen_t;
begin
  s := port.slot;
  d := distance(port.gen, table[s].gen);
  if d = 0 & table[s].live then
    assert port.seq = table[s].seq "pair accepted for a newer ray of the same gen";
    if port.rows then
      queue[port.bank][queue_count[port.bank]] := port;
      queue_count[port.bank] := queue_count[port.bank] + 1;
      table[s].pairs_current := table[s].pairs_current + 1;
    endif;
    if port.last then
      table[s].end_seen := true;
    endif;
  elsif d = 1 then
    error "protocol error on legal traffic";
  else
    assert rays[s][port.seq].ended "pair of a live ray dropped at the port";
  endif;
  undefine port;
  port_full := false;
end;

-- A pair is checked in the cycle after it is taken, so the slot cannot move on in between.
-- Only a held pair or one waiting for queue space stays at the port.
rule "held pair retried"
  port_full & !port_blocked()
==>
begin
  check_port();
  tidy();
end;

-- DISPATCHER AND TRAVERSAL

ruleset s: slot_t; n: 1..2; bare: boolean do
  rule "dispatcher sends a ray"
    next_seq[s] < rays_of(s) & !awaiting[s] & hold_count < HOLD_DEPTH & !(n = 2 & bare) &
    (s = 0 | (n = 1 & !bare)) &
    (next_seq[s] <= TRAVERSAL_LAG |
     rays[s][next_seq[s] - TRAVERSAL_LAG - 1].sent = messages_of(s, next_seq[s] - TRAVERSAL_LAG - 1))
  ==>
  var q: seq_t;
  begin
    q := next_seq[s];
    hold[hold_count].slot := s;
    hold[hold_count].seq := q;
    hold_count := hold_count + 1;
    table[s].incoming := true;
    awaiting[s] := true;
    next_seq[s] := q + 1;
    rays[s][q].dispatched := true;
    rays[s][q].pairs := n;
    rays[s][q].bare_end := bare;
    tidy();
  end;
end;

procedure send_pair(s: slot_t; q: seq_t; rows: boolean);
begin
  port.slot := s;
  port.gen := gen_of(q);
  port.seq := q;
  port.rows := rows;
  port.last := rays[s][q].sent + 1 = messages_of(s, q);
  port_full := true;
  rays[s][q].sent := rays[s][q].sent + 1;
  if !port_blocked() then
    check_port();
  endif;
end;

ruleset s: slot_t; q: seq_t; b: bank_t; k: kind_t do
  rule "traversal sends a pair"
    !port_full & q < rays_of(s) & rays[s][q].dispatched & rays[s][q].sent < rays[s][q].pairs
  ==>
  begin
    port.bank := b;
    port.kind := k;
    send_pair(s, q, true);
    tidy();
  end;
end;

ruleset s: slot_t; q: seq_t do
  rule "traversal sends a bare END"
    !port_full & q < rays_of(s) & rays[s][q].dispatched & rays[s][q].bare_end &
    rays[s][q].sent = rays[s][q].pairs
  ==>
  begin
    send_pair(s, q, false);
    tidy();
  end;
end;

-- FEEDERS

ruleset b: bank_t do
  rule "feeder pops a pair"
    queue_count[b] > 0 & !active_full[b]
  ==>
  var p: pair_t;
  begin
    p := queue[b][0];
    for i: 0..QUEUE_DEPTH-2 do
      queue[b][i] := queue[b][i + 1];
    endfor;
    undefine queue[b][QUEUE_DEPTH - 1];
    queue_count[b] := queue_count[b] - 1;
    if live_as(p.slot, p.gen) then
      assert p.seq = table[p.slot].seq "pair taken for a newer ray of the same gen";
      if kept[b].valid & kept[b].slot = p.slot & kept[b].gen = p.gen then
        assert kept[b].seq = p.seq "setup record of another ray used";
      else
        kept[b].valid := true;
        kept[b].slot := p.slot;
        kept[b].gen := p.gen;
        kept[b].seq := table[p.slot].seq;
      endif;
      active[b] := p;
      active_full[b] := true;
    else
      assert rays[p.slot][p.seq].ended "pair of a live ray dropped at pop";
      pair_end(p.slot, p.gen);
    endif;
    tidy();
  end;

  rule "feeder issues or stops its pair"
    active_full[b] &
    (!live_as(active[b].slot, active[b].gen) | active[b].kind = OPAQUE |
     (buffer_credit[b] > 0 & queue_credit[b] > 0)) &
    (!live_as(active[b].slot, active[b].gen) | pipe_count[b] < PIPE_DEPTH)
  ==>
  begin
    if live_as(active[b].slot, active[b].gen) then
      assert table[active[b].slot].result = NO_RESULT "leaf row read after the result";
      if active[b].kind = TRANSLUCENT then
        buffer_credit[b] := buffer_credit[b] - 1;
        queue_credit[b] := queue_credit[b] - 1;
      endif;
      pipe[b][pipe_count[b]].slot := active[b].slot;
      pipe[b][pipe_count[b]].gen := active[b].gen;
      pipe[b][pipe_count[b]].seq := active[b].seq;
      pipe[b][pipe_count[b]].kind := active[b].kind;
      pipe_count[b] := pipe_count[b] + 1;
    else
      pair_end(active[b].slot, active[b].gen);
    endif;
    undefine active[b];
    active_full[b] := false;
    tidy();
  end;
end;

-- ARBITER

ruleset b: bank_t; hit: boolean do
  rule "arbiter decides a step"
    pipe_count[b] > 0 & !(hit & pipe[b][0].kind = TRANSLUCENT & hit_buffer_full[b])
  ==>
  var t: step_t;
  begin
    t := pipe[b][0];
    for i: 0..PIPE_DEPTH-2 do
      pipe[b][i] := pipe[b][i + 1];
    endfor;
    undefine pipe[b][PIPE_DEPTH - 1];
    pipe_count[b] := pipe_count[b] - 1;

    if !live_as(t.slot, t.gen) | !hit then
      if live_as(t.slot, t.gen) then
        rays[t.slot][t.seq].decided := rays[t.slot][t.seq].decided + 1;
      endif;
      give_back(b, t.kind);
      pair_end(t.slot, t.gen);
    else
      assert t.seq = table[t.slot].seq "step decided for a newer ray of the same gen";
      rays[t.slot][t.seq].decided := rays[t.slot][t.seq].decided + 1;
      pair_end(t.slot, t.gen);
      if t.kind = OPAQUE then
        rays[t.slot][t.seq].opaque_hit := true;
        end_ray(t.slot, OPAQUE_HIT);
      else
        hit_buffer[b] := t;
        hit_buffer_full[b] := true;
        if t.gen = table[t.slot].gen then
          table[t.slot].alpha_current := table[t.slot].alpha_current + 1;
        else
          error "non-opaque hit for a ray that is not current";
        endif;
        rays[t.slot][t.seq].alpha_open := rays[t.slot][t.seq].alpha_open + 1;
      endif;
    endif;
    tidy();
  end;
end;

-- ALPHA PATH

ruleset b: bank_t do
  rule "hit buffer writes the alpha queue"
    hit_buffer_full[b]
  ==>
  begin
    assert alpha[b].state = FREE "alpha queue entry overwritten";
    alpha[b].state := WAITING;
    alpha[b].slot := hit_buffer[b].slot;
    alpha[b].gen := hit_buffer[b].gen;
    alpha[b].seq := hit_buffer[b].seq;
    undefine hit_buffer[b];
    hit_buffer_full[b] := false;
    buffer_credit[b] := buffer_credit[b] + 1;
    tidy();
  end;

  rule "alpha request leaves or is dropped"
    alpha[b].state = WAITING
  ==>
  begin
    if live_as(alpha[b].slot, alpha[b].gen) then
      assert alpha[b].seq = table[alpha[b].slot].seq "request sent for a newer ray of the same gen";
      alpha[b].state := AT_SHADER;
    else
      alpha_end(alpha[b].slot, alpha[b].gen, alpha[b].seq);
      undefine alpha[b];
      alpha[b].state := FREE;
      queue_credit[b] := queue_credit[b] + 1;
    endif;
    tidy();
  end;
end;

ruleset b: bank_t; accept: boolean do
  rule "shader answers a request"
    alpha[b].state = AT_SHADER
  ==>
  var s: slot_t;
      g: gen_t;
      q: seq_t;
  begin
    s := alpha[b].slot;
    g := alpha[b].gen;
    q := alpha[b].seq;
    alpha_end(s, g, q);
    if accept & live_as(s, g) then
      assert q = table[s].seq "a stale response ends a newer ray";
      rays[s][q].accepted := true;
      end_ray(s, ALPHA_HIT);
    endif;
    undefine alpha[b];
    alpha[b].state := FREE;
    queue_credit[b] := queue_credit[b] + 1;
    tidy();
  end;
end;

-- RETIRE AND RESULTS

ruleset s: slot_t do
  rule "ray ends clear"
    table[s].live & table[s].end_seen & table[s].pairs_current = 0 & table[s].alpha_current = 0
  ==>
  begin
    end_ray(s, MISSED);
    tidy();
  end;

  rule "result taken"
    table[s].result = PENDING
  ==>
  var q: seq_t;
  begin
    q := table[s].seq;
    assert awaiting[s] "result for a slot that the dispatcher is not waiting on";
    assert rays[s][q].results = 0 "second result for a ray";
    rays[s][q].results := rays[s][q].results + 1;
    if table[s].outcome = OPAQUE_HIT then
      assert rays[s][q].opaque_hit "opaque result without an opaque hit";
    elsif table[s].outcome = ALPHA_HIT then
      assert rays[s][q].accepted "alpha result without an accepted test";
    endif;
    table[s].result := SENT;
    undefine table[s].outcome;
    awaiting[s] := false;
    tidy();
  end;
end;

-- END OF TRAFFIC

function finished(): boolean;
begin
  for s: slot_t do
    if next_seq[s] < rays_of(s) | awaiting[s] | table[s].pairs_current > 0 | table[s].pairs_previous > 0 |
       table[s].alpha_current > 0 | table[s].alpha_previous > 0 then
      return false;
    endif;
    for q: seq_t do
      if q < rays_of(s) & (rays[s][q].results != 1 | rays[s][q].sent != messages_of(s, q)) then
        return false;
      endif;
    endfor;
  endfor;
  return !port_full;
end;

rule "traffic finished"
  finished()
==>
begin
  tidy();
end;

-- STATE AFTER RESET

startstate
begin
  for s: slot_t do
    next_seq[s] := 0;
    awaiting[s] := false;
    for q: seq_t do
      rays[s][q].dispatched := false;
      rays[s][q].pairs := 0;
      rays[s][q].bare_end := false;
      rays[s][q].sent := 0;
      rays[s][q].ended := false;
      rays[s][q].results := 0;
      rays[s][q].decided := 0;
      rays[s][q].alpha_open := 0;
      rays[s][q].opaque_hit := false;
      rays[s][q].accepted := false;
      rays[s][q].done := false;
    endfor;
    table[s].gen := 3;
    undefine table[s].seq;
    table[s].live := false;
    table[s].end_seen := false;
    table[s].result := SENT;
    undefine table[s].outcome;
    table[s].incoming := false;
    table[s].pairs_current := 0;
    table[s].pairs_previous := 0;
    table[s].alpha_current := 0;
    table[s].alpha_previous := 0;
  endfor;
  undefine hold;
  hold_count := 0;
  undefine setup;
  setup_count := 0;
  undefine port;
  port_full := false;
  for b: bank_t do
    undefine queue[b];
    queue_count[b] := 0;
    undefine active[b];
    active_full[b] := false;
    undefine pipe[b];
    pipe_count[b] := 0;
    buffer_credit[b] := 1;
    queue_credit[b] := 1;
    undefine kept[b];
    kept[b].valid := false;
    undefine hit_buffer[b];
    hit_buffer_full[b] := false;
    undefine alpha[b];
    alpha[b].state := FREE;
  endfor;
end;

-- CHECKS

function pairs_in_flight(s: slot_t): 0..12;
var n: 0..12;
begin
  n := 0;
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count[b] then
        if queue[b][i].slot = s then
          n := n + 1;
        endif;
      endif;
    endfor;
    if active_full[b] then
      if active[b].slot = s then
        n := n + 1;
      endif;
    endif;
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_count[b] then
        if pipe[b][i].slot = s then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "pair counts match the pairs in flight"
  forall s: slot_t do
    table[s].pairs_current + table[s].pairs_previous = pairs_in_flight(s)
  end;

invariant "no ray has two results"
  forall s: slot_t do forall q: seq_t do rays[s][q].results <= 1 end end;

liveness "every ray gets its result"
  finished();
