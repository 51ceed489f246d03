-- Slot life cycle of the shadow tester, cycle by cycle, for one slot and one feeder.

const
  RAYS: 5;                 -- the 2-bit gen wraps once
  QUEUE_DEPTH: 2;
  SETUP_DELAY: 2;          -- holding buffer exit to setup write
  MAX_PAIRS: 3;            -- pairs a ray, all in the one bank
  END_QUEUE: 5;            -- pair ends a feeder holds until it reports them, one a cycle
  ACCEPT_ENDS_AT_DECISION: true;  -- an accepted test leaves the alpha count with its kill

type
  seq_t: 0..RAYS-1;        -- ray number, seen only by the checks
  gen_t: 0..3;
  kind_t: enum { MISS, OPAQUE, ALPHA_ACCEPT, ALPHA_REJECT };
  outcome_t: enum { MISSED, OPAQUE_HIT, ALPHA_HIT };
  result_t: enum { NO_RESULT, PENDING, SENT };
  entry_t: enum { FREE, WAITING, ASKED, AT_SHADER };

  answer_t: record         -- slot table lookup answer
    gen: gen_t;
    live: boolean;
    incoming: boolean;
  end;

  pair_t: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
    kind: kind_t;
    last: boolean;         -- END flag
  end;

  step_t: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
    last: boolean;         -- row 1, the step with the triangles
    kind: kind_t;
  end;

  ray_event_t: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
  end;

  ray_record_t: record
    dispatched: boolean;
    pairs: 0..MAX_PAIRS;
    ended: boolean;
    result_sent: boolean;
    results: 0..2;
    decided: 0..MAX_PAIRS; -- last steps decided while live
    opaque_hit: boolean;
    accepted: boolean;
    accept_pending: boolean;
    done: boolean;
  end;

var
  -- OUTSIDE
  next_seq: 0..RAYS;
  awaiting: boolean;
  traversal_seq: 0..RAYS;
  traversal_sent: 0..MAX_PAIRS;
  rays: array [seq_t] of ray_record_t;

  -- SLOT TABLE
  gen: gen_t;
  current: seq_t;
  live: boolean;
  end_seen: boolean;
  result: result_t;
  outcome: outcome_t;
  incoming: boolean;
  pairs_current: 0..3;
  pairs_previous: 0..3;
  alpha_current: 0..2;
  alpha_previous: 0..2;
  result_valid: boolean;

  -- RAY PORT AND SETUP
  hold: ray_event_t;
  hold_asked: boolean;
  free_answer: boolean;
  setup: array [0..SETUP_DELAY-1] of ray_event_t;
  stored: seq_t;           -- ray whose record the setup store holds

  -- PAIR PORT AND QUEUE
  port: pair_t;
  port_asked: boolean;
  port_answer: answer_t;
  queue: array [0..QUEUE_DEPTH-1] of pair_t;
  queue_count: 0..QUEUE_DEPTH;

  -- FEEDER
  prefetch: pair_t;
  prefetch_answer: answer_t;
  kept: ray_event_t;       -- kept setup record: key gen, contents seq
  read1: ray_event_t;
  read2: ray_event_t;
  active: pair_t;
  launched: 0..2;
  s0: step_t;              -- bank read launched
  s1: step_t;              -- read data registered
  s2: step_t;              -- step formed, kill checked
  s3: step_t;              -- feeder output register
  buffer_credit: 0..1;
  queue_credit: 0..1;
  end_queue: array [0..END_QUEUE-1] of gen_t;
  end_count: 0..END_QUEUE;

  -- TILE AND ARBITER
  tile: step_t;
  hop: step_t;
  decide: step_t;
  decide_answer: answer_t;
  accept_decide: ray_event_t;
  accept_answer: answer_t;
  kill_tile: ray_event_t;  -- decision register, seen as the kill broadcast
  kill_alpha: ray_event_t;
  decided_end: ray_event_t;
  decided_alpha: ray_event_t;
  decided_free: boolean;   -- credits of an ignored or missed non-opaque step
  decided_hit: step_t;
  decided_accept: ray_event_t;  -- alpha test of an accepted response ended by the decision

  -- ALPHA PATH
  hit_buffer: step_t;
  entry: entry_t;
  entry_ray: step_t;
  entry_answer: answer_t;
  response: step_t;

-- HELPERS

function gen_of(q: seq_t): gen_t;
begin
  return q % 4;
end;

function distance(a: gen_t; b: gen_t): gen_t;
begin
  return (a + 4 - b) % 4;
end;

function named(g: gen_t): boolean;
begin
  return (kill_tile.valid & kill_tile.gen = g) | (kill_alpha.valid & kill_alpha.gen = g);
end;

function translucent(k: kind_t): boolean;
begin
  return k = ALPHA_ACCEPT | k = ALPHA_REJECT;
end;

-- A lookup presented now is answered next cycle and sees this cycle's kill broadcast.
function lookup(): answer_t;
var a: answer_t;
begin
  a.gen := gen;
  a.live := live & !named(gen);
  a.incoming := incoming;
  return a;
end;

procedure bad_step(var s: step_t);
begin
  undefine s;
  s.valid := false;
end;

procedure no_event(var e: ray_event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure no_pair(var p: pair_t);
begin
  undefine p;
  p.valid := false;
end;

-- SLOT TABLE COUNTS

procedure count_pair_end(g: gen_t; var current_count: 0..3; var previous_count: 0..3);
begin
  if g = gen then
    assert current_count > 0 "pair end with no current pair outstanding";
    current_count := current_count - 1;
  elsif g = (gen + 3) % 4 then
    assert previous_count > 0 "pair end with no previous pair outstanding";
    previous_count := previous_count - 1;
  else
    error "pair end for a gen that is neither current nor previous";
  endif;
end;

procedure count_alpha_end(g: gen_t; var current_count: 0..2; var previous_count: 0..2);
begin
  if g = gen then
    assert current_count > 0 "alpha end with no current test outstanding";
    current_count := current_count - 1;
  elsif g = (gen + 3) % 4 then
    assert previous_count > 0 "alpha end with no previous test outstanding";
    previous_count := previous_count - 1;
  else
    error "alpha end for a gen that is neither current nor previous";
  endif;
end;

-- A ray with nothing left in flight is reset to one record, so that histories merge.
procedure tidy();
begin
  for q: seq_t do
    if !rays[q].done & rays[q].result_sent & !rays[q].accept_pending & traversal_seq > q &
       !(port.valid & port.seq = q) & !(prefetch.valid & prefetch.seq = q) & !(active.valid & active.seq = q) &
       !(s0.valid & s0.seq = q) & !(s1.valid & s1.seq = q) & !(s2.valid & s2.seq = q) &
       !(s3.valid & s3.seq = q) & !(tile.valid & tile.seq = q) & !(hop.valid & hop.seq = q) &
       !(decide.valid & decide.seq = q) & !(hit_buffer.valid & hit_buffer.seq = q) &
       !(entry != FREE & entry_ray.seq = q) & !(response.valid & response.seq = q) &
       !(kill_tile.valid & kill_tile.seq = q) & !(kill_alpha.valid & kill_alpha.seq = q) &
       !(decided_end.valid & decided_end.seq = q) & !(decided_alpha.valid & decided_alpha.seq = q) &
       !(decided_hit.valid & decided_hit.seq = q) & !(accept_decide.valid & accept_decide.seq = q) &
       !(decided_accept.valid & decided_accept.seq = q) then
      if forall i: 0..QUEUE_DEPTH-1 do !(i < queue_count & queue[i].seq = q) end then
        rays[q].pairs := 0;
        rays[q].decided := 0;
        rays[q].opaque_hit := false;
        rays[q].accepted := false;
        rays[q].done := true;
      endif;
    endif;
  endfor;
end;

-- ONE CLOCK CYCLE

-- ray_choice: 0 no ray offered, else a ray with that many pairs
-- pair_choice: 0 no pair offered, else the pair's kind plus one
ruleset ray_choice: 0..MAX_PAIRS; pair_choice: 0..4; answer: boolean do
  rule "clock"
    !(ray_choice > 0 & (next_seq = RAYS | awaiting | hold.valid | traversal_seq + 3 <= next_seq)) &
    !(pair_choice > 0 & (port.valid | traversal_seq = RAYS)) &
    !(pair_choice > 0 & traversal_seq < RAYS & !rays[traversal_seq].dispatched) &
    !(answer & entry != AT_SHADER)
  ==>
  var
    -- slot table events of this cycle
    ends: 0..6;
    end_gens: array [0..5] of gen_t;
    feeder_ends: 0..5;
    feeder_gens: array [0..4] of gen_t;
    setup_write: ray_event_t;
    entry_was: entry_t;
    next_accept: ray_event_t;
    next_accept_answer: answer_t;
    next_accept_end: ray_event_t;
    alpha_end: ray_event_t;
    accepted_pair: pair_t;
    clear_now: boolean;
    ray_taken: boolean;
    -- next values
    next_port: pair_t;
    next_port_asked: boolean;
    next_port_answer: answer_t;
    next_prefetch: pair_t;
    next_prefetch_answer: answer_t;
    next_active: pair_t;
    next_launched: 0..2;
    next_s0: step_t;
    next_s1: step_t;
    next_s2: step_t;
    next_s3: step_t;
    stall: boolean;
    next_kill_tile: ray_event_t;
    next_kill_alpha: ray_event_t;
    next_end: ray_event_t;
    next_alpha: ray_event_t;
    next_free: boolean;
    next_hit: step_t;
    tile_live: boolean;
    accept_live: boolean;
    pop: boolean;
    popped: pair_t;
    read_now: boolean;
    new_pairs_current: 0..3;
    new_pairs_previous: 0..3;
    new_alpha_current: 0..2;
    new_alpha_previous: 0..2;
  begin
    ends := 0;
    undefine end_gens;
    feeder_ends := 0;
    undefine feeder_gens;
    no_event(alpha_end);
    no_pair(accepted_pair);
    ray_taken := false;
    setup_write := setup[SETUP_DELAY - 1];

    -- CLEAR TEST
    clear_now := live & end_seen & pairs_current = 0 & alpha_current = 0 & !named(gen);
    if clear_now then
      assert rays[current].decided = rays[current].pairs "clear before the last step of the ray was decided";
      assert !rays[current].accept_pending "clear while an accepted alpha test is on its way to the arbiter";
    endif;
    no_event(next_accept);
    undefine next_accept_answer;
    no_event(next_accept_end);

    -- RESULT PORT
    if result_valid then
      assert !rays[current].result_sent "second result for a ray";
      rays[current].results := rays[current].results + 1;
      rays[current].result_sent := true;
      if outcome = OPAQUE_HIT then
        assert rays[current].opaque_hit "opaque result without an opaque hit";
      elsif outcome = ALPHA_HIT then
        assert rays[current].accepted "alpha result without an accepted test";
      endif;
      awaiting := false;
    endif;

    -- CHECKS ON THE FEEDER OUTPUTS
    if s0.valid then
      assert !rays[s0.seq].result_sent "leaf row read for a ray whose result has left";
    endif;
    if s3.valid then
      assert !rays[s3.seq].ended "step issued after the cycle of its kill";
    endif;

    -- ARBITER DECISION
    no_event(next_kill_tile);
    no_event(next_kill_alpha);
    no_event(next_end);
    no_event(next_alpha);
    next_free := false;
    bad_step(next_hit);
    tile_live := false;
    if decide.valid then
      tile_live := decide_answer.live & decide_answer.gen = decide.gen & !named(decide.gen);
      if decide.last then
        next_end.valid := true;
        next_end.gen := decide.gen;
        next_end.seq := decide.seq;
        if tile_live then
          assert decide.seq = current "step decided for a newer ray of the same gen";
          rays[decide.seq].decided := rays[decide.seq].decided + 1;
          if decide.kind = OPAQUE then
            rays[decide.seq].opaque_hit := true;
            next_kill_tile.valid := true;
            next_kill_tile.gen := decide.gen;
            next_kill_tile.seq := decide.seq;
          elsif translucent(decide.kind) then
            next_alpha.valid := true;
            next_alpha.gen := decide.gen;
            next_alpha.seq := decide.seq;
            next_hit := decide;
          endif;
        elsif translucent(decide.kind) then
          next_free := true;
        endif;
      endif;
    endif;
    if accept_decide.valid then
      accept_live := accept_answer.live & accept_answer.gen = accept_decide.gen & !named(accept_decide.gen) &
                     !(next_kill_tile.valid & next_kill_tile.gen = accept_decide.gen);
      if accept_live then
        assert accept_decide.seq = current "a stale response ends a newer ray";
        rays[accept_decide.seq].accepted := true;
        next_kill_alpha := accept_decide;
      endif;
      rays[accept_decide.seq].accept_pending := false;
      if ACCEPT_ENDS_AT_DECISION then
        next_accept_end := accept_decide;
      endif;
    endif;

    -- DECISION REGISTER OUTPUTS
    if decided_end.valid then
      ends := ends + 1;
      end_gens[ends - 1] := decided_end.gen;
    endif;
    if decided_free then
      buffer_credit := buffer_credit + 1;
      queue_credit := queue_credit + 1;
    endif;

    -- ALPHA PATH
    if decided_accept.valid then
      alpha_end := decided_accept;
    endif;
    if response.valid then
      if response.kind = ALPHA_ACCEPT then
        next_accept.valid := true;
        next_accept.gen := response.gen;
        next_accept.seq := response.seq;
        next_accept_answer := lookup();
        rays[response.seq].accept_pending := true;
      endif;
      if response.kind = ALPHA_REJECT | !ACCEPT_ENDS_AT_DECISION then
        assert !alpha_end.valid "two alpha ends in one cycle";
        alpha_end.valid := true;
        alpha_end.gen := response.gen;
        alpha_end.seq := response.seq;
      endif;
    endif;
    bad_step(response);
    entry_was := entry;
    if entry_was = AT_SHADER & answer then
      response := entry_ray;
      entry := FREE;
      undefine entry_ray;
      undefine entry_answer;
      queue_credit := queue_credit + 1;
    elsif entry_was = ASKED then
      if entry_answer.live & entry_answer.gen = entry_ray.gen & !named(entry_ray.gen) then
        entry := AT_SHADER;
        undefine entry_answer;
      else
        assert !alpha_end.valid "two alpha ends in one cycle";
        alpha_end.valid := true;
        alpha_end.gen := entry_ray.gen;
        alpha_end.seq := entry_ray.seq;
        entry := FREE;
        undefine entry_ray;
        undefine entry_answer;
        queue_credit := queue_credit + 1;
      endif;
    elsif entry_was = WAITING then
      entry_answer := lookup();
      entry := ASKED;
    endif;
    if hit_buffer.valid & entry_was = FREE then
      entry := WAITING;
      entry_ray := hit_buffer;
      bad_step(hit_buffer);
      buffer_credit := buffer_credit + 1;
    endif;
    if decided_hit.valid then
      assert !hit_buffer.valid "hit buffer overwritten";
      hit_buffer := decided_hit;
    endif;

    -- FEEDER STEP PIPELINE
    next_s2 := s2;
    next_s1 := s1;
    next_s0 := s0;
    if s2.valid then
      if named(s2.gen) then
        if s2.last then
          feeder_ends := feeder_ends + 1;
          feeder_gens[feeder_ends - 1] := s2.gen;
        endif;
        bad_step(next_s2);
      endif;
    endif;
    if s1.valid then
      if named(s1.gen) then
        if s1.last then
          feeder_ends := feeder_ends + 1;
          feeder_gens[feeder_ends - 1] := s1.gen;
        endif;
        bad_step(next_s1);
      endif;
    endif;
    if s0.valid then
      if named(s0.gen) then
        if s0.last then
          feeder_ends := feeder_ends + 1;
          feeder_gens[feeder_ends - 1] := s0.gen;
        endif;
        bad_step(next_s0);
      endif;
    endif;

    -- a non-opaque step waits in the step stage for its credits, and the stages behind it wait too
    stall := next_s2.valid & next_s2.last & translucent(next_s2.kind) & (buffer_credit = 0 | queue_credit = 0);
    if stall then
      bad_step(next_s3);
    else
      next_s3 := next_s2;
      if next_s3.valid & next_s3.last & translucent(next_s3.kind) then
        buffer_credit := buffer_credit - 1;
        queue_credit := queue_credit - 1;
      endif;
      next_s2 := next_s1;
      next_s1 := next_s0;
      bad_step(next_s0);
    endif;

    -- FEEDER ACTIVE AND PREFETCHED PAIRS
    next_active := active;
    next_launched := launched;
    if active.valid then
      if named(active.gen) then
        if launched < 2 then
          feeder_ends := feeder_ends + 1;
          feeder_gens[feeder_ends - 1] := active.gen;
        endif;
        no_pair(next_active);
        next_launched := 0;
      elsif !stall then
        next_s0.valid := true;
        next_s0.gen := active.gen;
        next_s0.seq := active.seq;
        next_s0.last := launched = 1;
        next_s0.kind := active.kind;
        next_launched := launched + 1;
        if next_launched = 2 then
          no_pair(next_active);
          next_launched := 0;
        endif;
      endif;
    endif;

    next_prefetch := prefetch;
    next_prefetch_answer := prefetch_answer;
    read_now := false;
    if prefetch.valid then
      if !prefetch_answer.live | prefetch_answer.gen != prefetch.gen | named(prefetch.gen) then
        assert rays[prefetch.seq].ended | named(prefetch.gen) "pair of a live ray dropped at pop";
        feeder_ends := feeder_ends + 1;
        feeder_gens[feeder_ends - 1] := prefetch.gen;
        no_pair(next_prefetch);
        undefine next_prefetch_answer;
      elsif kept.valid & kept.gen = prefetch.gen then
        if !next_active.valid then
          assert kept.seq = prefetch.seq "setup record of another ray used";
          next_active := prefetch;
          next_launched := 0;
          no_pair(next_prefetch);
          undefine next_prefetch_answer;
        endif;
      elsif !read1.valid & !read2.valid & !setup_write.valid then
        read_now := true;
      endif;
    endif;

    -- SETUP STORE READ
    if read2.valid then
      kept := read2;
    endif;
    read2 := read1;
    if read_now then
      read1.valid := true;
      read1.gen := prefetch.gen;
      read1.seq := stored;
    else
      no_event(read1);
    endif;

    pop := !next_prefetch.valid & queue_count > 0;
    if pop then
      popped := queue[0];
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i + 1];
      endfor;
      no_pair(queue[QUEUE_DEPTH - 1]);
      queue_count := queue_count - 1;
      next_prefetch := popped;
      next_prefetch_answer := lookup();
    endif;

    -- PAIR PORT
    next_port := port;
    next_port_asked := port_asked;
    next_port_answer := port_answer;
    if port.valid then
      if !port_asked then
        next_port_asked := true;
        next_port_answer := lookup();
      elsif distance(port.gen, port_answer.gen) = 0 & port_answer.live then
        if queue_count < QUEUE_DEPTH then
          assert port.seq = current "pair accepted for a newer ray of the same gen";
          accepted_pair := port;
          queue[queue_count] := port;
          queue_count := queue_count + 1;
          no_pair(next_port);
          next_port_asked := false;
          undefine next_port_answer;
        else
          next_port_answer := lookup();
        endif;
      elsif distance(port.gen, port_answer.gen) = 1 & port_answer.incoming then
        next_port_answer := lookup();
      elsif distance(port.gen, port_answer.gen) = 1 then
        error "protocol error on legal traffic";
      else
        assert rays[port.seq].ended "pair of a live ray dropped at the port";
        no_pair(next_port);
        next_port_asked := false;
        undefine next_port_answer;
      endif;
    elsif pair_choice > 0 then
      next_port.valid := true;
      next_port.seq := traversal_seq;
      next_port.gen := gen_of(traversal_seq);
      if pair_choice = 1 then
        next_port.kind := MISS;
      elsif pair_choice = 2 then
        next_port.kind := OPAQUE;
      elsif pair_choice = 3 then
        next_port.kind := ALPHA_ACCEPT;
      else
        next_port.kind := ALPHA_REJECT;
      endif;
      next_port.last := traversal_sent + 1 = rays[traversal_seq].pairs;
      next_port_asked := false;
      undefine next_port_answer;
      if traversal_sent + 1 = rays[traversal_seq].pairs then
        traversal_seq := traversal_seq + 1;
        traversal_sent := 0;
      else
        traversal_sent := traversal_sent + 1;
      endif;
    endif;

    -- RAY PORT AND SETUP PIPELINE
    if hold.valid & hold_asked & free_answer then
      for i: 0..SETUP_DELAY-2 do
        setup[SETUP_DELAY - 1 - i] := setup[SETUP_DELAY - 2 - i];
      endfor;
      setup[0] := hold;
      no_event(hold);
      hold_asked := false;
      free_answer := false;
    else
      for i: 0..SETUP_DELAY-2 do
        setup[SETUP_DELAY - 1 - i] := setup[SETUP_DELAY - 2 - i];
      endfor;
      no_event(setup[0]);
      if hold.valid then
        hold_asked := true;
        free_answer := result = SENT & pairs_previous = 0 & alpha_previous = 0;
      endif;
    endif;
    if ray_choice > 0 then
      hold.valid := true;
      hold.seq := next_seq;
      hold.gen := gen_of(next_seq);
      hold_asked := false;
      free_answer := false;
      rays[next_seq].dispatched := true;
      rays[next_seq].pairs := ray_choice;
      next_seq := next_seq + 1;
      awaiting := true;
      ray_taken := true;
    endif;

    -- FEEDER PAIR ENDS
    -- The feeder can end several pairs in one cycle but reports one, so the rest wait in a queue.
    for i: 0..4 do
      if i < feeder_ends then
        assert end_count < END_QUEUE "pair end queue of the feeder overflows";
        end_queue[end_count] := feeder_gens[i];
        end_count := end_count + 1;
      endif;
    endfor;
    if end_count > 0 then
      ends := ends + 1;
      end_gens[ends - 1] := end_queue[0];
      for i: 0..END_QUEUE-2 do
        if i + 1 < end_count then
          end_queue[i] := end_queue[i + 1];
        endif;
      endfor;
      undefine end_queue[end_count - 1];
      end_count := end_count - 1;
    endif;

    -- SLOT TABLE UPDATE
    if kill_tile.valid | kill_alpha.valid then
      assert live & named(gen) "kill names a ray that is not live";
    endif;
    new_pairs_current := pairs_current;
    new_pairs_previous := pairs_previous;
    new_alpha_current := alpha_current;
    new_alpha_previous := alpha_previous;
    for i: 0..5 do
      if i < ends then
        count_pair_end(end_gens[i], new_pairs_current, new_pairs_previous);
      endif;
    endfor;
    if alpha_end.valid then
      count_alpha_end(alpha_end.gen, new_alpha_current, new_alpha_previous);
    endif;
    if decided_alpha.valid then
      assert decided_alpha.gen = gen "alpha test added for a ray that is not current";
      new_alpha_current := new_alpha_current + 1;
    endif;
    if accepted_pair.valid then
      new_pairs_current := new_pairs_current + 1;
      if accepted_pair.last then
        end_seen := true;
      endif;
    endif;
    pairs_current := new_pairs_current;
    pairs_previous := new_pairs_previous;
    alpha_current := new_alpha_current;
    alpha_previous := new_alpha_previous;

    if result_valid then
      result := SENT;
      undefine outcome;
      result_valid := false;
    endif;
    if live & named(gen) then
      live := false;
      result := PENDING;
      result_valid := true;
      rays[current].ended := true;
      if kill_tile.valid then
        outcome := OPAQUE_HIT;
      else
        outcome := ALPHA_HIT;
      endif;
    elsif clear_now then
      live := false;
      result := PENDING;
      result_valid := true;
      rays[current].ended := true;
      outcome := MISSED;
    endif;

    if ray_taken then
      incoming := true;
    endif;
    if setup_write.valid then
      assert pairs_previous = 0 & alpha_previous = 0 "previous counts lost at setup write";
      pairs_previous := pairs_current;
      alpha_previous := alpha_current;
      pairs_current := 0;
      alpha_current := 0;
      gen := setup_write.gen;
      current := setup_write.seq;
      stored := setup_write.seq;
      live := true;
      end_seen := false;
      result := NO_RESULT;
      incoming := false;
      no_event(kept);
    endif;

    -- TILE AND ARBITER REGISTERS
    accept_decide := next_accept;
    accept_answer := next_accept_answer;
    decided_accept := next_accept_end;
    decide := hop;
    if hop.valid then
      decide_answer := lookup();
    else
      undefine decide_answer;
    endif;
    hop := tile;
    tile := s3;
    kill_tile := next_kill_tile;
    kill_alpha := next_kill_alpha;
    decided_end := next_end;
    decided_alpha := next_alpha;
    decided_free := next_free;
    decided_hit := next_hit;

    -- FEEDER REGISTERS
    s3 := next_s3;
    s2 := next_s2;
    s1 := next_s1;
    s0 := next_s0;
    active := next_active;
    launched := next_launched;
    prefetch := next_prefetch;
    prefetch_answer := next_prefetch_answer;
    port := next_port;
    port_asked := next_port_asked;
    port_answer := next_port_answer;

    tidy();
  end;
end;

-- END OF TRAFFIC

function finished(): boolean;
begin
  return next_seq = RAYS & !awaiting & traversal_seq = RAYS & !result_valid &
         pairs_current = 0 & pairs_previous = 0 & alpha_current = 0 & alpha_previous = 0 &
         (forall q: seq_t do rays[q].results = 1 end);
end;

-- STATE AFTER RESET

startstate
begin
  next_seq := 0;
  awaiting := false;
  traversal_seq := 0;
  traversal_sent := 0;
  for q: seq_t do
    rays[q].dispatched := false;
    rays[q].pairs := 0;
    rays[q].ended := false;
    rays[q].result_sent := false;
    rays[q].results := 0;
    rays[q].decided := 0;
    rays[q].opaque_hit := false;
    rays[q].accepted := false;
    rays[q].accept_pending := false;
    rays[q].done := false;
  endfor;

  gen := 3;
  undefine current;
  live := false;
  end_seen := false;
  result := SENT;
  undefine outcome;
  incoming := false;
  pairs_current := 0;
  pairs_previous := 0;
  alpha_current := 0;
  alpha_previous := 0;
  result_valid := false;

  no_event(hold);
  hold_asked := false;
  free_answer := false;
  for i: 0..SETUP_DELAY-1 do
    no_event(setup[i]);
  endfor;
  undefine stored;

  no_pair(port);
  port_asked := false;
  undefine port_answer;
  for i: 0..QUEUE_DEPTH-1 do
    no_pair(queue[i]);
  endfor;
  queue_count := 0;

  no_pair(prefetch);
  undefine prefetch_answer;
  no_event(kept);
  no_event(read1);
  no_event(read2);
  no_pair(active);
  launched := 0;
  bad_step(s0);
  bad_step(s1);
  bad_step(s2);
  bad_step(s3);
  buffer_credit := 1;
  queue_credit := 1;
  undefine end_queue;
  end_count := 0;

  bad_step(tile);
  bad_step(hop);
  bad_step(decide);
  undefine decide_answer;
  no_event(accept_decide);
  no_event(decided_accept);
  undefine accept_answer;
  no_event(kill_tile);
  no_event(kill_alpha);
  no_event(decided_end);
  no_event(decided_alpha);
  decided_free := false;
  bad_step(decided_hit);

  bad_step(hit_buffer);
  entry := FREE;
  undefine entry_ray;
  undefine entry_answer;
  bad_step(response);
end;

-- CHECKS

invariant "no ray has two results"
  forall q: seq_t do rays[q].results <= 1 end;

liveness "every ray gets its result"
  finished();
