// Slot table: ray state, generations, outstanding counts, retire and the result port.
module rtu_slot_table
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RAY PORT
  input  logic                   ray_acc_valid,
  input  logic [7:0]             ray_acc_slot,
  input  logic [7:0]             free_slot,
  output logic                   free_ok,

  // SETUP WRITE
  input  logic                   setup_wr_valid,
  input  logic [7:0]             setup_wr_slot,
  input  logic [1:0]             setup_wr_gen,

  // PAIR PORT
  input  logic [7:0]             pq_lk_slot,
  output logic [1:0]             pq_lk_gen,
  output logic                   pq_lk_live,
  output logic                   pq_lk_incoming,
  input  logic                   pq_acc_valid,
  input  logic [7:0]             pq_acc_slot,
  input  logic [1:0]             pq_acc_gen,
  input  logic                   pq_acc_rows,
  input  logic                   pq_acc_end,

  // FEEDERS
  input  logic [TILES-1:0][7:0]  fd_lk_slot,
  output logic [TILES-1:0][1:0]  fd_lk_gen,
  output logic [TILES-1:0]       fd_lk_live,
  input  logic [TILES-1:0]       fd_end_valid,
  input  logic [TILES-1:0][7:0]  fd_end_slot,
  input  logic [TILES-1:0][1:0]  fd_end_gen,

  // ARBITER
  input  logic [TILES:0][7:0]    ar_lk_slot,       // entry TILES looks up the alpha accept
  output logic [TILES:0][1:0]    ar_lk_gen,
  output logic [TILES:0]         ar_lk_live,
  input  logic [TILES-1:0]       ar_valid,
  input  logic [TILES-1:0][7:0]  ar_slot,
  input  logic [TILES-1:0][1:0]  ar_gen,
  input  logic [TILES-1:0]       ar_last,
  input  logic [TILES-1:0][1:0]  ar_alpha,
  input  logic [TILES:0]         kill_valid,
  input  logic [TILES:0][7:0]    kill_slot,
  input  logic [TILES:0][1:0]    kill_gen,

  // ALPHA
  input  logic [7:0]             al_lk_slot,
  output logic [1:0]             al_lk_gen,
  output logic                   al_lk_live,
  input  logic [1:0]             al_dec_valid,
  input  logic [1:0][7:0]        al_dec_slot,
  input  logic [1:0][1:0]        al_dec_gen,

  // EVENT BACK-PRESSURE
  output logic                   hold,

  // TAG READ
  output logic                   tag_rd_valid,
  output logic [7:0]             tag_rd_slot,
  input  logic                   tag_rd_ready,
  input  logic [15:0]            tag_rd_data,

  // RESULTS
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [31:0]            result_data,
  output logic                   result_sent
);

  // Counts are kept per slot and gen parity, so the current and the previous ray of a slot never share one.
  // A count holds outstanding pairs plus outstanding alpha tests of one ray. Ten bits hold the 512 places of
  // the bank queues, the pairs inside the feeders and tiles, and the 256 alpha entries.
  localparam int COUNT_BITS = 10;
  localparam int SOURCES = 2 * TILES + 2;             // arbiter decisions, feeder ends, alpha decrements
  localparam int LOOKUPS = 2 * TILES + 3;             // feeders, arbiter, pair port, alpha

  // Event queue sizes. Hold rises once a queue reaches its threshold, and every source may still deliver its
  // late events after that, so each depth is the threshold plus the late events plus the one that arrives
  // while hold is being registered.
  localparam int ARBITER_THRESHOLD = 4;
  localparam int ARBITER_LATE = 17;                   // step stage to decision register, with the hold register
  localparam int FEEDER_THRESHOLD = 2;
  localparam int FEEDER_LATE = 6;                     // pairs held in a feeder, and one pop in flight
  localparam int ALPHA_THRESHOLD = 3;
  localparam int ALPHA_LATE = 4;                      // alpha read and response pipelines
  localparam int ARBITER_DEPTH = ARBITER_THRESHOLD + ARBITER_LATE + 1;
  localparam int FEEDER_DEPTH = FEEDER_THRESHOLD + FEEDER_LATE + 1;
  localparam int ALPHA_DEPTH = ALPHA_THRESHOLD + ALPHA_LATE + 1;

  localparam logic [1:0] STATE_DONE = 2'd0;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_PENDING = 2'd2;
  localparam logic [1:0] STATE_SENDING = 2'd3;

  // SLOT STATE
  logic [SLOTS-1:0][1:0]                  slot_gen;
  logic [SLOTS-1:0][1:0]                  slot_state;
  logic [SLOTS-1:0]                       slot_end;
  logic [SLOTS-1:0]                       slot_incoming;
  logic [SLOTS-1:0][1:0]                  slot_outcome;
  logic [SLOTS-1:0][1:0][COUNT_BITS-1:0]  slot_count;     // [slot][gen parity]
  logic [SLOTS-1:0][1:0]                  slot_empty;     // count is zero
  logic [SLOTS-1:0]                       result_done;
  logic [SLOTS-1:0]                       slot_live;

  for (genvar s = 0; s < SLOTS; s++) begin : g_flags
    assign result_done[s] = slot_state[s] == STATE_DONE;
    assign slot_live[s] = slot_state[s] == STATE_LIVE;
  end

  // KILL DECODE
  logic [SLOTS-1:0] kill_opaque;
  logic [SLOTS-1:0] kill_alpha;
  logic [SLOTS-1:0] kill_any;

  always_comb begin
    kill_opaque = '0;
    kill_alpha = '0;
    for (int k = 0; k < TILES; k++) begin
      if (kill_valid[k]) begin
        kill_opaque[kill_slot[k]] = 1'b1;
      end
    end
    if (kill_valid[TILES]) begin
      kill_alpha[kill_slot[TILES]] = 1'b1;
    end
  end

  assign kill_any = kill_opaque | kill_alpha;

  // LOOKUPS
  logic [LOOKUPS-1:0][7:0] lookup_slot;
  logic [LOOKUPS-1:0][1:0] lookup_gen;
  logic [LOOKUPS-1:0]      lookup_live;

  for (genvar f = 0; f < TILES; f++) begin : g_lookup_feeder
    assign lookup_slot[f] = fd_lk_slot[f];
    assign fd_lk_gen[f] = lookup_gen[f];
    assign fd_lk_live[f] = lookup_live[f];
  end

  for (genvar a = 0; a <= TILES; a++) begin : g_lookup_arbiter
    assign lookup_slot[TILES + a] = ar_lk_slot[a];
    assign ar_lk_gen[a] = lookup_gen[TILES + a];
    assign ar_lk_live[a] = lookup_live[TILES + a];
  end

  assign lookup_slot[2 * TILES + 1] = pq_lk_slot;
  assign pq_lk_gen = lookup_gen[2 * TILES + 1];
  assign pq_lk_live = lookup_live[2 * TILES + 1];
  assign lookup_slot[2 * TILES + 2] = al_lk_slot;
  assign al_lk_gen = lookup_gen[2 * TILES + 2];
  assign al_lk_live = lookup_live[2 * TILES + 2];

  // Each lookup compares its slot with the kill broadcast itself, beside the read of the live flag, to
  // keep the kill decode off the lookup path.
  logic [LOOKUPS-1:0] lookup_killed;

  always_comb begin
    for (int l = 0; l < LOOKUPS; l++) begin
      lookup_killed[l] = 1'b0;
      for (int k = 0; k <= TILES; k++) begin
        lookup_killed[l] = lookup_killed[l] || (kill_valid[k] && kill_slot[k] == lookup_slot[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_gen <= '1;
      lookup_live <= '0;
      pq_lk_incoming <= 1'b0;
    end else begin
      for (int l = 0; l < LOOKUPS; l++) begin
        lookup_gen[l] <= slot_gen[lookup_slot[l]];
        lookup_live[l] <= slot_live[lookup_slot[l]] && !lookup_killed[l];
      end
      pq_lk_incoming <= slot_incoming[pq_lk_slot];
    end
  end

  // FREE CHECK
  // The entering ray takes the parity of the ray two gens back, whose count must be empty.
  logic [SLOTS-1:0] slot_free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign slot_free[s] = result_done[s] && slot_empty[s][~slot_gen[s][0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ok <= 1'b0;
    end else begin
      free_ok <= slot_free[free_slot];
    end
  end

  // PAIR ACCEPTANCE
  logic       acc_valid;
  logic [7:0] acc_slot;
  logic [1:0] acc_gen;
  logic       acc_rows;
  logic       acc_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= pq_acc_valid && (pq_acc_rows || pq_acc_end);
    end
    acc_slot <= pq_acc_slot;
    acc_gen <= pq_acc_gen;
    acc_rows <= pq_acc_rows;
    acc_end <= pq_acc_end;
  end

  // EVENT QUEUES
  // Sources 0 to 7 are the arbiter's decisions, 8 to 15 the feeders' pair ends, 16 and 17 the alpha
  // decrements. An event is {slot, parity, last, alpha}. The feeder and alpha queues store the slot, the
  // parity and the epoch in its place, since their events always remove exactly one.
  logic [SOURCES-1:0]       event_push;
  logic [SOURCES-1:0][11:0] event_data;
  logic [SOURCES-1:0]       queue_pop;
  logic [SOURCES-1:0][4:0]  queue_level;
  logic [SOURCES-1:0]       queue_full;
  logic [SOURCES-1:0]       queue_near_full;
  logic [SOURCES-1:0]       head_valid;
  logic [SOURCES-1:0][11:0] head_data;
  logic [SOURCES-1:0]       head_epoch;
  logic                     epoch;                    // tag of the alpha order, below
  logic                     epoch_tag;                // copy of epoch for the queue entries

  for (genvar f = 0; f < TILES; f++) begin : g_event_source
    assign event_push[f] = ar_valid[f] && (ar_last[f] || ar_alpha[f] != 2'd0);
    assign event_data[f] = {ar_slot[f], ar_gen[f][0], ar_last[f], ar_alpha[f]};
    assign event_push[TILES + f] = fd_end_valid[f];
    assign event_data[TILES + f] = {fd_end_slot[f], fd_end_gen[f][0], 2'b00, epoch_tag};
  end

  for (genvar i = 0; i < 2; i++) begin : g_event_alpha
    assign event_push[2 * TILES + i] = al_dec_valid[i];
    assign event_data[2 * TILES + i] = {al_dec_slot[i], al_dec_gen[i][0], 2'b00, epoch_tag};
  end

  // Each entry loads through its own clock gate from the source's event, so only the read needs a mux.
  for (genvar k = 0; k < SOURCES; k++) begin : g_queue
    localparam bit ARBITER = k < TILES;
    localparam int DEPTH = ARBITER ? ARBITER_DEPTH : k < 2 * TILES ? FEEDER_DEPTH : ALPHA_DEPTH;
    localparam int THRESHOLD = ARBITER ? ARBITER_THRESHOLD : k < 2 * TILES ? FEEDER_THRESHOLD : ALPHA_THRESHOLD;
    localparam int WIDTH = ARBITER ? 12 : 10;

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [4:0]                  read_pointer;
    logic [4:0]                  write_pointer;
    logic [4:0]                  push_count;          // modulo 32, above any depth
    logic [4:0]                  pop_count;

    // The level is the difference of two counts, so a pop only enables its own count
    assign queue_level[k] = push_count - pop_count;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_push[k] && write_pointer == 5'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (ARBITER) begin : g_full
        always_ff @(posedge entry_clk) begin
          value <= event_data[k];
        end
      end else begin : g_tagged
        always_ff @(posedge entry_clk) begin
          value <= {event_data[k][11:3], event_data[k][0]};
        end
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        push_count <= '0;
        pop_count <= '0;
      end else begin
        if (event_push[k]) begin
          write_pointer <= write_pointer == 5'(DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
          push_count <= push_count + 5'd1;
        end
        if (queue_pop[k]) begin
          read_pointer <= read_pointer == 5'(DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
          pop_count <= pop_count + 5'd1;
        end
      end
    end

    assign head_valid[k] = push_count != pop_count;
    assign queue_full[k] = queue_level[k] == 5'(DEPTH);
    assign queue_near_full[k] = queue_level[k] >= 5'(THRESHOLD);

    if (ARBITER) begin : g_full_event
      assign head_data[k] = entry[read_pointer];
      assign head_epoch[k] = 1'b0;
    end else begin : g_end_event
      assign head_data[k] = {entry[read_pointer][9:1], 3'b100};
      assign head_epoch[k] = entry[read_pointer][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= queue_near_full != '0;
    end
  end

  // ALPHA ORDER
  // A decrement may never reach a count ahead of an alpha addition that the arbiter queued before it, or the
  // count could pass through zero early. Additions and decrements are therefore tagged with an epoch bit as
  // they are queued. The epoch turns once no addition of the older epoch is queued, and a decrement waits
  // while its own epoch, or an older one, still holds additions. Additions of one arbiter queue leave in
  // order, so an addition taken from a queue belongs to the older epoch while that epoch has any there.
  // An addition leaves its count one cycle after its pop, from a register, so the pick does not wait for the
  // count's adder. The count less that pending decrement is the number still queued.
  logic [TILES-1:0][1:0][4:0] adding_queued;          // [arbiter queue][epoch]
  logic [TILES-1:0][1:0]      adding_left;            // some addition of the epoch is still queued
  logic [TILES-1:0]           popped_adds;            // pending decrement
  logic [TILES-1:0]           popped_epoch;
  logic [1:0]                 epoch_adding;
  logic [1:0]                 epoch_blocked;
  logic [TILES-1:0]           older_adding;

  for (genvar f = 0; f < TILES; f++) begin : g_adding
    logic push_adds;
    logic pop_adds;
    logic pop_older;

    assign push_adds = event_push[f] && ar_alpha[f] != 2'd0;
    assign pop_adds = queue_pop[f] && head_data[f][1:0] != 2'd0;
    assign pop_older = adding_left[f][~epoch];
    assign older_adding[f] = pop_older;

    for (genvar e = 0; e < 2; e++) begin : g_left
      assign adding_left[f][e] = adding_queued[f][e] > 5'(popped_adds[f] && popped_epoch[f] == 1'(e));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        adding_queued[f] <= '0;
        popped_adds[f] <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          adding_queued[f][e] <= adding_queued[f][e]
                               + 5'(push_adds && epoch == 1'(e))
                               - 5'(popped_adds[f] && popped_epoch[f] == 1'(e));
        end
        popped_adds[f] <= pop_adds;
      end
      popped_epoch[f] <= pop_older ? ~epoch : epoch;
    end
  end

  always_comb begin
    epoch_adding = '0;
    for (int f = 0; f < TILES; f++) begin
      for (int e = 0; e < 2; e++) begin
        epoch_adding[e] = epoch_adding[e] || adding_left[f][e];
      end
    end
    for (int e = 0; e < 2; e++) begin
      epoch_blocked[e] = epoch_adding[e] || (epoch == 1'(e) && epoch_adding[1 - e]);
    end
  end

  // The copy spares the pick logic the load of every queue entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      epoch_tag <= 1'b0;
    end else if (!epoch_adding[~epoch]) begin
      epoch <= ~epoch;
      epoch_tag <= ~epoch;
    end
  end

  // EVENT PICK
  // Round robin over the queue heads, one event a cycle into the pick register.
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] eligible_upper;
  logic [SOURCES-1:0] older_first;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] upper_mask;
  logic [SOURCES-1:0] upper_before;                   // some candidate below, in the masked set
  logic [SOURCES-1:0] all_before;
  logic [SOURCES-1:0] grant_before;                   // the grant lies below
  logic [11:0]        grant_data;
  logic               pick_load;
  logic               pick_stall;
  logic               pick_valid;
  logic [7:0]         pick_slot;
  logic               pick_parity;
  logic               pick_last;
  logic [1:0]         pick_alpha;

  // Arbiter queues that hold additions of the older epoch go first, so that the epoch drains soon
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      eligible[k] = head_valid[k] && (k < TILES || !epoch_blocked[head_epoch[k]]);
      older_first[k] = k < TILES && head_valid[k] && older_adding[k];
    end
    candidates = older_first != '0 ? older_first : eligible;
    eligible_upper = candidates & upper_mask;

    // Lowest candidate by prefix ORs of logarithmic depth
    upper_before = eligible_upper << 1;
    all_before = candidates << 1;
    for (int step = 1; step < SOURCES; step = step * 2) begin
      upper_before = upper_before | (upper_before << step);
      all_before = all_before | (all_before << step);
    end
    if (eligible_upper != '0) begin
      grant = eligible_upper & ~upper_before;
    end else begin
      grant = candidates & ~all_before;
    end
    grant_before = eligible_upper != '0 ? upper_before : all_before;
    grant_data = '0;
    for (int k = 0; k < SOURCES; k++) begin
      grant_data = grant_data | (grant[k] ? head_data[k] : 12'd0);
    end
  end

  assign pick_load = !(pick_valid && pick_stall);
  assign queue_pop = pick_load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      upper_mask <= '0;
    end else if (pick_load) begin
      pick_valid <= eligible != '0;
      if (eligible != '0) begin
        upper_mask <= grant_before;
      end
    end
    if (pick_load) begin
      {pick_slot, pick_parity, pick_last, pick_alpha} <= grant_data;
    end
  end

  // COUNT UPDATE
  // Port A applies the pair acceptance and port B the picked event. Each reads and adds in one cycle and
  // writes back from a register in the next, and a read of a count still being written takes the register.
  // Both ports on one count merge into port A. Both on one slot but different parities would need the
  // slot's one write bus twice, so port B then waits a cycle.
  logic                  same_slot;
  logic                  merge;
  logic                  pick_write;
  logic [2:0]            pick_delta;                    // two's complement, -1 to 2
  logic [2:0]            acc_delta;                     // two's complement, -1 to 3
  logic [COUNT_BITS-1:0] count_a;
  logic [COUNT_BITS-1:0] count_b;
  logic [COUNT_BITS-1:0] new_a;
  logic [COUNT_BITS-1:0] new_b;
  logic                  empty_a;
  logic                  empty_b;
  logic                  write_a;
  logic [7:0]            write_a_slot;
  logic [1:0]            write_a_gen;
  logic                  write_a_end;
  logic [COUNT_BITS:0]   write_a_data;                  // {empty, count}
  logic                  write_b;
  logic [7:0]            write_b_slot;
  logic                  write_b_parity;
  logic [COUNT_BITS:0]   write_b_data;
  logic [COUNT_BITS:0]   bus_b;

  assign same_slot = acc_valid && pick_valid && acc_slot == pick_slot;
  assign merge = same_slot && acc_gen[0] == pick_parity;
  assign pick_stall = same_slot && acc_gen[0] != pick_parity;
  assign pick_write = pick_valid && !same_slot;

  assign pick_delta = 3'(pick_alpha) - 3'(pick_last);
  assign acc_delta = 3'(acc_rows) + (merge ? pick_delta : 3'd0);

  // Read with bypass of the write stage
  always_comb begin
    if (write_a && write_a_slot == acc_slot && write_a_gen[0] == acc_gen[0]) begin
      count_a = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && write_b_slot == acc_slot && write_b_parity == acc_gen[0]) begin
      count_a = write_b_data[COUNT_BITS-1:0];
    end else begin
      count_a = slot_count[acc_slot][acc_gen[0]];
    end
    if (write_a && write_a_slot == pick_slot && write_a_gen[0] == pick_parity) begin
      count_b = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && write_b_slot == pick_slot && write_b_parity == pick_parity) begin
      count_b = write_b_data[COUNT_BITS-1:0];
    end else begin
      count_b = slot_count[pick_slot][pick_parity];
    end
  end

  assign new_a = count_a + {{(COUNT_BITS - 3){acc_delta[2]}}, acc_delta};
  assign new_b = count_b + {{(COUNT_BITS - 3){pick_delta[2]}}, pick_delta};

  // The empty test compares the old count with the negated change, beside the adder
  assign empty_a = count_a == -{{(COUNT_BITS - 3){acc_delta[2]}}, acc_delta};
  assign empty_b = count_b == -{{(COUNT_BITS - 3){pick_delta[2]}}, pick_delta};

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= acc_valid;
      write_b <= pick_write;
    end
    write_a_slot <= acc_slot;
    write_a_gen <= acc_gen;
    write_a_end <= acc_end;
    write_a_data <= {empty_a, new_a};
    write_b_slot <= pick_slot;
    write_b_parity <= pick_parity;
    write_b_data <= {empty_b, new_b};
  end

  // Reset writes every count to zero through port B's bus
  assign bus_b = rst_n ? write_b_data : {1'b1, COUNT_BITS'(0)};

  // PER SLOT UPDATE
  logic [SLOTS-1:0] setup_hit;
  logic [SLOTS-1:0] incoming_hit;
  logic [SLOTS-1:0] write_a_hit;
  logic [SLOTS-1:0] write_b_hit;
  logic [SLOTS-1:0] result_pick_hit;
  logic [SLOTS-1:0] sent_hit;
  logic [SLOTS-1:0] clear_hit;
  logic [SLOTS-1:0] end_hit;
  logic [1:0]       gen_bus;
  logic [7:0]       sent_slot;                          // slot of the result taken in the cycle before
  logic             result_pick_fire;
  logic [7:0]       result_pick_slot;

  always_comb begin
    setup_hit = '0;
    incoming_hit = '0;
    write_a_hit = '0;
    write_b_hit = '0;
    result_pick_hit = '0;
    sent_hit = '0;
    if (setup_wr_valid) begin
      setup_hit[setup_wr_slot] = 1'b1;
    end
    if (ray_acc_valid) begin
      incoming_hit[ray_acc_slot] = 1'b1;
    end
    if (write_a) begin
      write_a_hit[write_a_slot] = 1'b1;
    end
    if (write_b) begin
      write_b_hit[write_b_slot] = 1'b1;
    end
    if (result_pick_fire) begin
      result_pick_hit[result_pick_slot] = 1'b1;
    end
    if (result_sent) begin
      sent_hit[sent_slot] = 1'b1;
    end
  end

  assign gen_bus = rst_n ? setup_wr_gen : 2'd3;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [COUNT_BITS:0] count_data;
    logic                gen_clk;
    logic [1:0]          gen_value;
    logic                clear_a;
    logic                clear_b;

    // A ray ends clear when a write leaves its own count empty after its END
    assign clear_a = write_a_hit[s] && write_a_data[COUNT_BITS] && write_a_gen == slot_gen[s]
                     && (slot_end[s] || write_a_end);
    assign clear_b = write_b_hit[s] && write_b_data[COUNT_BITS] && write_b_parity == slot_gen[s][0] && slot_end[s];
    assign clear_hit[s] = slot_live[s] && (clear_a || clear_b);
    assign end_hit[s] = write_a_hit[s] && write_a_end && write_a_gen == slot_gen[s];

    assign count_data = write_a_hit[s] ? write_a_data : bus_b;

    for (genvar p = 0; p < 2; p++) begin : g_count
      logic count_clk;

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_a_hit[s] && write_a_gen[0] == 1'(p)) || (write_b_hit[s] && write_b_parity == 1'(p))),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      logic [COUNT_BITS:0] value;

      always_ff @(posedge count_clk) begin
        value <= count_data;
      end

      assign {slot_empty[s][p], slot_count[s][p]} = value;
    end

    rtu_clock_gate u_gen_gate (
      .clk         (clk),
      .enable      (!rst_n || setup_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (gen_clk)
    );

    always_ff @(posedge gen_clk) begin
      gen_value <= gen_bus;
    end

    assign slot_gen[s] = gen_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= STATE_DONE;
        slot_end[s] <= 1'b0;
        slot_incoming[s] <= 1'b0;
      end else begin
        if (setup_hit[s]) begin
          slot_state[s] <= STATE_LIVE;
          slot_end[s] <= 1'b0;
          slot_incoming[s] <= 1'b0;
        end else begin
          if (end_hit[s]) begin
            slot_end[s] <= 1'b1;
          end
          if (incoming_hit[s]) begin
            slot_incoming[s] <= 1'b1;
          end
          case (slot_state[s])
            STATE_LIVE: begin
              if (kill_any[s] || clear_hit[s]) begin
                slot_state[s] <= STATE_PENDING;
              end
            end
            STATE_PENDING: begin
              if (result_pick_hit[s]) begin
                slot_state[s] <= STATE_SENDING;
              end
            end
            STATE_SENDING: begin
              if (sent_hit[s]) begin
                slot_state[s] <= STATE_DONE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    // Outcome of the ray that ends; a kill in the same cycle as a clear wins
    always_ff @(posedge clk) begin
      if (slot_live[s]) begin
        if (kill_opaque[s]) begin
          slot_outcome[s] <= OUTCOME_OPAQUE;
        end else if (kill_alpha[s]) begin
          slot_outcome[s] <= OUTCOME_ALPHA;
        end else begin
          slot_outcome[s] <= OUTCOME_CLEAR;
        end
      end
    end

    // A new ray starts with an empty count
    always_ff @(posedge clk) begin
      if (rst_n && setup_hit[s]) begin
        assert (slot_state[s] == STATE_DONE);
        assert (slot_count[s][setup_wr_gen[0]] == '0 && slot_empty[s][setup_wr_gen[0]]);
      end
    end

    // A kill names the live ray of its slot
    always_ff @(posedge clk) begin
      for (int k = 0; k <= TILES; k++) begin
        if (rst_n && kill_valid[k] && kill_slot[k] == 8'(s)) begin
          assert (slot_live[s] && kill_gen[k] == slot_gen[s]);
        end
      end
    end
  end

  // Counts stay within range and never run below zero
  always_ff @(posedge clk) begin
    if (rst_n && acc_valid) begin
      assert ({1'b0, count_a} + 11'(acc_rows) + (merge ? 11'(pick_alpha) : 11'd0)
              >= (merge ? 11'(pick_last) : 11'd0))
        else $error("count of slot %0d parity %0d runs below zero", acc_slot, acc_gen[0]);
      assert ({1'b0, count_a} + 11'(acc_rows) + (merge ? 11'(pick_alpha) : 11'd0)
              - (merge ? 11'(pick_last) : 11'd0) < 11'(1 << COUNT_BITS));
    end
    if (rst_n && pick_write) begin
      assert ({1'b0, count_b} + 11'(pick_alpha) >= 11'(pick_last))
        else $error("count of slot %0d parity %0d runs below zero", pick_slot, pick_parity);
      assert ({1'b0, count_b} + 11'(pick_alpha) - 11'(pick_last) < 11'(1 << COUNT_BITS));
    end
  end

  // RESULT PICK
  // The pick looks at one window of 16 slots and moves to the next window once this one has nothing pending.
  // It is registered, and a slot taken from the register is masked out of the window in that cycle.
  logic [SLOTS-1:0] result_pending;
  logic [15:0]      window;
  logic [3:0]       window_index;
  logic [3:0]       window_first;
  logic             window_any;
  logic             result_pick_found;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
    assign result_pending[s] = slot_state[s] == STATE_PENDING;
  end

  always_comb begin
    window = result_pending[16 * window_index +: 16];
    if (result_pick_fire && result_pick_slot[7:4] == window_index) begin
      window[result_pick_slot[3:0]] = 1'b0;
    end
  end

  assign window_any = window != '0;

  always_comb begin
    window_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (window[i]) begin
        window_first = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_index <= '0;
      result_pick_found <= 1'b0;
    end else begin
      result_pick_found <= window_any;
      if (!window_any) begin
        window_index <= window_index + 4'd1;
      end
    end
    result_pick_slot <= {window_index, window_first};
  end

  // TAG READ
  // A picked result waits in the request register, then in two stages for the tag, then in the result buffer.
  localparam int RESULT_ROOM = 4;

  logic       request_valid;
  logic [7:0] request_slot;
  logic [1:0] tag_stage_valid;
  logic [1:0][11:0] tag_stage;                          // {outcome, gen, slot}
  logic [15:0][3:0] tag_group;
  logic [2:0] buffer_count;
  logic [2:0] in_flight;
  logic       tag_fire;

  assign tag_fire = request_valid && tag_rd_ready;
  assign tag_rd_valid = request_valid;
  assign tag_rd_slot = request_slot;
  assign in_flight = 3'(request_valid) + 3'(tag_stage_valid[0]) + 3'(tag_stage_valid[1]);
  assign result_pick_fire = result_pick_found && (!request_valid || tag_fire)
                            && (in_flight + buffer_count) < 3'(RESULT_ROOM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      tag_stage_valid <= '0;
    end else begin
      if (result_pick_fire) begin
        request_valid <= 1'b1;
      end else if (tag_fire) begin
        request_valid <= 1'b0;
      end
      tag_stage_valid <= {tag_stage_valid[0], tag_fire};
    end
    if (result_pick_fire) begin
      request_slot <= result_pick_slot;
    end
    // Gen and outcome hold while the result is being sent. They are read in two steps of 16.
    for (int i = 0; i < 16; i++) begin
      tag_group[i] <= {slot_outcome[{request_slot[7:4], 4'(i)}], slot_gen[{request_slot[7:4], 4'(i)}]};
    end
    tag_stage[0] <= {4'd0, request_slot};
    tag_stage[1] <= {tag_group[tag_stage[0][3:0]], tag_stage[0][7:0]};
  end

  // RESULT BUFFER
  // The output register is followed by a three-entry queue, so result_ready may fall in any cycle.
  logic        push;
  logic [31:0] push_data;
  logic        out_free;
  logic [2:0][31:0] spare;
  logic [1:0]  spare_read;
  logic [1:0]  spare_write;
  logic [1:0]  spare_count;

  assign push = tag_stage_valid[1];
  assign push_data = {4'd0, tag_stage[1][11:10], tag_rd_data, tag_stage[1][9:0]};
  assign out_free = !result_valid || result_ready;
  assign buffer_count = 3'(result_valid) + 3'(spare_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
      result_sent <= 1'b0;
    end else begin
      result_sent <= result_valid && result_ready;
      if (out_free) begin
        if (spare_count != 2'd0) begin
          result_valid <= 1'b1;
          spare_read <= spare_read == 2'd2 ? 2'd0 : spare_read + 2'd1;
        end else begin
          result_valid <= push;
        end
      end
      if (push && !(out_free && spare_count == 2'd0)) begin
        spare_write <= spare_write == 2'd2 ? 2'd0 : spare_write + 2'd1;
      end
      spare_count <= spare_count + 2'(push && !(out_free && spare_count == 2'd0)) - 2'(out_free && spare_count != 2'd0);
    end
    // A slot leaves SENDING one cycle after its result is taken, so that result_ready only meets a register
    sent_slot <= result_data[7:0];
    if (out_free) begin
      if (spare_count != 2'd0) begin
        result_data <= spare[spare_read];
      end else begin
        result_data <= push_data;
      end
    end
    if (push && !(out_free && spare_count == 2'd0)) begin
      spare[spare_write] <= push_data;
    end
  end

  // Queues never overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SOURCES; k++) begin
        assert (!(event_push[k] && queue_full[k] && !queue_pop[k]))
          else $error("event queue %0d overflows", k);
      end
      assert (!(push && spare_count == 2'd3));
    end
  end

endmodule
