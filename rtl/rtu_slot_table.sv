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
  input  logic [TILES-1:0][6:0]  fd_lk_high_slot,  // fd_lk_slot from a second register, for slots 128 to 255
  input  logic [TILES-1:0][7:0]  fd_lk_match_slot, // fd_lk_slot from a third register, for the kill compare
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
  output logic [TILES:0]         hold,             // entry TILES holds the alpha unit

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
  // while hold is being registered. Hold passes two registers, one beside the queues and one beside its
  // unit, and the late events include the cycle of the second.
  localparam int ARBITER_THRESHOLD = 3;
  localparam int ARBITER_LATE = 18;                   // step stage to decision register, with the hold registers
  localparam int FEEDER_THRESHOLD = 2;
  localparam int FEEDER_LATE = 7;                     // pairs held in a feeder, one pop in flight, hold register
  localparam int ALPHA_THRESHOLD = 2;
  localparam int ALPHA_LATE = 5;                      // alpha read and response pipelines, hold register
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
  logic [LOOKUPS-1:0][7:0] lookup_match_slot;
  logic [LOOKUPS-1:0][1:0] lookup_gen;
  logic [LOOKUPS-1:0]      lookup_live;

  for (genvar f = 0; f < TILES; f++) begin : g_lookup_feeder
    assign lookup_slot[f] = fd_lk_slot[f];
    assign lookup_match_slot[f] = fd_lk_match_slot[f];
    assign fd_lk_gen[f] = lookup_gen[f];
    assign fd_lk_live[f] = lookup_live[f];
  end

  for (genvar a = 0; a <= TILES; a++) begin : g_lookup_arbiter
    assign lookup_slot[TILES + a] = ar_lk_slot[a];
    assign lookup_match_slot[TILES + a] = ar_lk_slot[a];
    assign ar_lk_gen[a] = lookup_gen[TILES + a];
    assign ar_lk_live[a] = lookup_live[TILES + a];
  end

  assign lookup_slot[2 * TILES + 1] = pq_lk_slot;
  assign lookup_match_slot[2 * TILES + 1] = pq_lk_slot;
  assign pq_lk_gen = lookup_gen[2 * TILES + 1];
  assign pq_lk_live = lookup_live[2 * TILES + 1];
  assign lookup_slot[2 * TILES + 2] = al_lk_slot;
  assign lookup_match_slot[2 * TILES + 2] = al_lk_slot;
  assign al_lk_gen = lookup_gen[2 * TILES + 2];
  assign al_lk_live = lookup_live[2 * TILES + 2];

  // The pair port reads a ray as ended once its END is accepted, because a pair accepted behind the END could
  // reach the count only after the ray has ended clear. An END still in the count update is found by
  // end_ahead, and one taken in the pair port's own decision cycle by the port itself.
  logic [SLOTS-1:0] slot_open;                        // live and END not seen
  logic             end_ahead;                        // END of pq_lk_slot on its way to slot_end

  for (genvar s = 0; s < SLOTS; s++) begin : g_open
    assign slot_open[s] = slot_live[s] && !slot_end[s];
  end

  // Each lookup compares its slot with the kill broadcast itself, beside the read of the live flag, to
  // keep the kill decode off the lookup path. A feeder sends its slot from three registers, one for each
  // half of the read and one for this compare, so that none of them drives more than 32 sinks.
  logic [LOOKUPS-1:0] lookup_killed;

  always_comb begin
    for (int l = 0; l < LOOKUPS; l++) begin
      lookup_killed[l] = 1'b0;
      for (int k = 0; k <= TILES; k++) begin
        lookup_killed[l] = lookup_killed[l] || (kill_valid[k] && kill_slot[k] == lookup_match_slot[l]);
      end
    end
  end

  // READ BY HALVES
  logic [LOOKUPS-1:0]      read_live;
  logic [LOOKUPS-1:0][1:0] read_gen;

  for (genvar f = 0; f < TILES; f++) begin : g_read_feeder
    assign read_live[f] = lookup_slot[f][7] ? slot_live[{1'b1, fd_lk_high_slot[f]}] : slot_live[{1'b0, lookup_slot[f][6:0]}];
    assign read_gen[f] = lookup_slot[f][7] ? slot_gen[{1'b1, fd_lk_high_slot[f]}] : slot_gen[{1'b0, lookup_slot[f][6:0]}];
  end

  for (genvar l = TILES; l < LOOKUPS; l++) begin : g_read
    if (l == 2 * TILES + 1) begin : g_pair
      assign read_live[l] = slot_open[lookup_slot[l]];
    end else begin : g_other
      assign read_live[l] = slot_live[lookup_slot[l]];
    end
    assign read_gen[l] = slot_gen[lookup_slot[l]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_live <= '0;
      pq_lk_incoming <= 1'b0;
    end else begin
      for (int l = 0; l < LOOKUPS; l++) begin
        lookup_live[l] <= read_live[l] && !lookup_killed[l];
      end
      // pair port
      lookup_live[2 * TILES + 1] <= read_live[2 * TILES + 1] && !lookup_killed[2 * TILES + 1] && !end_ahead;
      pq_lk_incoming <= slot_incoming[pq_lk_slot];
    end
    lookup_gen <= read_gen;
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

  // Each entry loads through its own clock gate from the source's event, so only the read needs a mux. The
  // pick's choice uses registers only: a filled flag for each queue and, for the tagged queues, a copy of
  // the head's epoch bit, which a pop reloads from the entry behind.
  for (genvar k = 0; k < SOURCES; k++) begin : g_queue
    localparam bit ARBITER = k < TILES;
    localparam int DEPTH = ARBITER ? ARBITER_DEPTH : k < 2 * TILES ? FEEDER_DEPTH : ALPHA_DEPTH;
    localparam int THRESHOLD = ARBITER ? ARBITER_THRESHOLD : k < 2 * TILES ? FEEDER_THRESHOLD : ALPHA_THRESHOLD;
    localparam int WIDTH = ARBITER ? 12 : 10;

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [WIDTH-1:0]            arriving;
    logic                        filled;              // some event is queued
    logic [4:0]                  level;
    logic [4:0]                  level_kept;
    logic [4:0]                  level_popped;
    logic [4:0]                  read_pointer;
    logic [4:0]                  read_after;          // entry behind the head
    logic [4:0]                  write_pointer;

    if (ARBITER) begin : g_full
      assign arriving = event_data[k];
    end else begin : g_tagged
      assign arriving = {event_data[k][11:3], event_data[k][0]};
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_push[k] && write_pointer == 5'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= arriving;
      end

      assign entry[e] = value;
    end

    assign read_after = read_pointer == 5'(DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;

    // Both next levels are formed ahead of the pop, which arrives late from the pick
    assign level_kept = level + 5'(event_push[k]);
    assign level_popped = event_push[k] ? level : level - 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        level <= '0;
        filled <= 1'b0;
      end else begin
        if (event_push[k]) begin
          write_pointer <= write_pointer == 5'(DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
        end
        if (queue_pop[k]) begin
          read_pointer <= read_after;
        end
        level <= queue_pop[k] ? level_popped : level_kept;
        filled <= queue_pop[k] ? level > 5'd1 || event_push[k] : filled || event_push[k];
      end
    end

    assign head_valid[k] = filled;
    assign queue_full[k] = level == 5'(DEPTH);
    assign queue_near_full[k] = level >= 5'(THRESHOLD);

    if (ARBITER) begin : g_full_event
      assign head_data[k] = entry[read_pointer];
      assign head_epoch[k] = 1'b0;
    end else begin : g_end_event
      logic epoch_copy;
      logic epoch_popped;                             // next head epoch if this queue pops
      logic epoch_kept;

      // Both cases come from registers, so the late pop only picks between them
      assign epoch_popped = level > 5'd1 ? entry[read_after][0] : arriving[0];
      assign epoch_kept = filled ? epoch_copy : arriving[0];

      always_ff @(posedge clk) begin
        epoch_copy <= queue_pop[k] ? epoch_popped : epoch_kept;
      end

      assign head_data[k] = {entry[read_pointer][9:1], 3'b100};
      assign head_epoch[k] = epoch_copy;
    end
  end

  // Each feeder is held by its own decision and pair end queues, and the alpha unit by the decrement queues
  logic [TILES:0] hold_near;                          // first hold register, beside the queues

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_near <= '0;
      hold <= '0;
    end else begin
      for (int f = 0; f < TILES; f++) begin
        hold_near[f] <= queue_near_full[f] || queue_near_full[TILES + f];
      end
      hold_near[TILES] <= queue_near_full[2 * TILES] || queue_near_full[2 * TILES + 1];
      hold <= hold_near;
    end
  end

  // ALPHA ORDER
  // A decrement may never reach a count ahead of an alpha addition that the arbiter queued before it, or the
  // count could pass through zero early. Additions and decrements are therefore tagged with an epoch bit as
  // they are queued. The epoch turns once no addition of the older epoch is queued, and a decrement waits
  // while its own epoch, or an older one, still holds additions. Additions of one arbiter queue leave in
  // order, so an addition taken from a queue belongs to the older epoch while that epoch has any there.
  // The flag of a remaining addition is a register, and a pop only chooses between its precomputed cases.
  logic [TILES-1:0][1:0][4:0] adding_queued;          // [arbiter queue][epoch]
  logic [TILES-1:0][1:0]      adding_left;            // some addition of the epoch is still queued
  logic [TILES-1:0][1:0]      adding_left_next;
  logic [1:0]                 epoch_adding;           // some arbiter queue holds additions of the epoch
  logic [1:0]                 epoch_adding_next;
  logic [1:0]                 epoch_blocked;
  logic [TILES-1:0]           older_adding;

  for (genvar f = 0; f < TILES; f++) begin : g_adding
    logic push_adds;
    logic pop_adds;
    logic pop_epoch;

    assign push_adds = event_push[f] && ar_alpha[f] != 2'd0;
    assign pop_adds = queue_pop[f] && head_data[f][1:0] != 2'd0;
    assign older_adding[f] = adding_left[f][~epoch];
    assign pop_epoch = older_adding[f] ? ~epoch : epoch;

    for (genvar e = 0; e < 2; e++) begin : g_epoch
      logic add;
      logic remove;

      assign add = push_adds && epoch == 1'(e);
      assign remove = pop_adds && pop_epoch == 1'(e);
      assign adding_left_next[f][e] = add || (remove ? adding_queued[f][e] > 5'd1 : adding_left[f][e]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          adding_queued[f][e] <= '0;
          adding_left[f][e] <= 1'b0;
        end else begin
          if (remove) begin
            adding_queued[f][e] <= add ? adding_queued[f][e] : adding_queued[f][e] - 5'd1;
          end else begin
            adding_queued[f][e] <= add ? adding_queued[f][e] + 5'd1 : adding_queued[f][e];
          end
          adding_left[f][e] <= adding_left_next[f][e];
        end
      end
    end
  end

  // The OR over the queues is registered from the flags' next values, to keep it out of the pick
  always_comb begin
    epoch_adding_next = '0;
    for (int f = 0; f < TILES; f++) begin
      for (int e = 0; e < 2; e++) begin
        epoch_adding_next[e] = epoch_adding_next[e] || adding_left_next[f][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_adding <= '0;
    end else begin
      epoch_adding <= epoch_adding_next;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      epoch_blocked[e] = epoch_adding[e] || (epoch == 1'(e) && epoch_adding[1 - e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 2; e++) begin
        assert (epoch_adding[e] == ((adding_left & {TILES{2'(1 << e)}}) != '0));
      end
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
  // Round robin over the queue heads, one event a cycle into the pick register. Arbiter queues that hold
  // additions of the older epoch go first, so that the epoch drains soon. Both choices are made side by
  // side and the older one wins when it has a candidate. Each of the four possible grants also gathers its own
  // head data, so the late choice only selects the data at the end.
  logic [SOURCES-1:0]      eligible;
  logic [SOURCES-1:0]      older_first;
  logic [1:0][SOURCES-1:0] choice_set;                // [0] eligible, [1] older first
  logic [1:0][SOURCES-1:0] choice_grant;
  logic [1:0][SOURCES-1:0] choice_before;             // the grant lies below
  logic [1:0]              choice_upper;              // some candidate above the mask
  logic [1:0][1:0][11:0]   choice_data;               // [choice][0 lowest of all, 1 lowest above the mask]
  logic [SOURCES-1:0]      grant;
  logic [SOURCES-1:0]      grant_before;
  logic [SOURCES-1:0]      upper_mask;
  logic [SOURCES-1:0]      upper_set;
  logic [SOURCES-1:0]      upper_before;              // some candidate below, in the masked set
  logic [SOURCES-1:0]      all_before;
  logic                    older_any;
  logic [11:0]             grant_data;
  logic                    pick_load;
  logic                    apply_load;                // the apply stage takes the pick register
  logic                    apply_stall;
  logic                    pick_valid;
  logic [7:0]              pick_slot;
  logic                    pick_parity;
  logic                    pick_last;
  logic [1:0]              pick_alpha;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      eligible[k] = head_valid[k] && (k < TILES || !epoch_blocked[head_epoch[k]]);
      older_first[k] = k < TILES && head_valid[k] && older_adding[k];
    end
    choice_set[0] = eligible;
    choice_set[1] = older_first;
    older_any = older_first != '0;

    // Lowest candidate above the mask, else lowest of all, by prefix ORs of logarithmic depth
    for (int c = 0; c < 2; c++) begin
      upper_set = choice_set[c] & upper_mask;
      upper_before = upper_set << 1;
      all_before = choice_set[c] << 1;
      for (int step = 1; step < SOURCES; step = step * 2) begin
        upper_before = upper_before | (upper_before << step);
        all_before = all_before | (all_before << step);
      end
      choice_upper[c] = upper_set != '0;
      choice_data[c] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        choice_data[c][0] = choice_data[c][0] | (choice_set[c][k] && !all_before[k] ? head_data[k] : 12'd0);
        choice_data[c][1] = choice_data[c][1] | (upper_set[k] && !upper_before[k] ? head_data[k] : 12'd0);
      end
      if (choice_upper[c]) begin
        choice_grant[c] = upper_set & ~upper_before;
        choice_before[c] = upper_before;
      end else begin
        choice_grant[c] = choice_set[c] & ~all_before;
        choice_before[c] = all_before;
      end
    end
    grant = older_any ? choice_grant[1] : choice_grant[0];
    grant_before = older_any ? choice_before[1] : choice_before[0];
    grant_data = choice_data[older_any][choice_upper[older_any]];
  end

  assign pick_load = !pick_valid || apply_load;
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

  // APPLY STAGE
  // The picked event enters the count update from a register of its own, beside the pair acceptance. Its
  // slot is compared with the next acceptance one cycle ahead, so the wait below comes from registers.
  logic       apply_valid;
  logic [7:0] apply_slot;
  logic       apply_parity;
  logic       apply_last;
  logic [1:0] apply_alpha;
  logic       slot_match;                               // acc_slot equals apply_slot

  assign apply_load = !(apply_valid && apply_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else if (apply_load) begin
      apply_valid <= pick_valid;
    end
    if (apply_load) begin
      apply_slot <= pick_slot;
      apply_parity <= pick_parity;
      apply_last <= pick_last;
      apply_alpha <= pick_alpha;
    end
    slot_match <= pq_acc_slot == (apply_load ? pick_slot : apply_slot);
  end

  // COUNT UPDATE
  // Port A takes the pair acceptance and port B the applied event. A count is read in two steps, first
  // within its group of 32 slots and then across the groups, added in a third cycle and written back from a
  // register in a fourth. A count still being written is taken from the write register at each step. Both
  // ports on one count merge into port A. Both on one slot but different parities would need the slot's one
  // write bus twice, so port B then waits.
  localparam int GROUPS = 8;

  logic                              same_slot;
  logic                              merge;
  logic                              apply_write;
  logic [2:0]                        apply_delta;     // two's complement, -1 to 2
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_a;
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_b;
  logic                              caught_a;        // written while its group was read
  logic                              caught_b;
  logic [COUNT_BITS-1:0]             caught_a_count;
  logic [COUNT_BITS-1:0]             caught_b_count;
  logic                              read_a;
  logic [7:0]                        read_a_slot;
  logic [1:0]                        read_a_gen;
  logic                              read_a_end;
  logic [2:0]                        read_a_delta;    // two's complement, -1 to 3
  logic                              read_b;
  logic [7:0]                        read_b_slot;
  logic                              read_b_parity;
  logic [2:0]                        read_b_delta;
  logic [COUNT_BITS-1:0]             stored_a;
  logic [COUNT_BITS-1:0]             stored_b;
  logic                              add_a;
  logic [7:0]                        add_a_slot;
  logic [1:0]                        add_a_gen;
  logic                              add_a_end;
  logic [2:0]                        add_a_delta;
  logic [COUNT_BITS-1:0]             add_a_count;
  logic                              add_b;
  logic [7:0]                        add_b_slot;
  logic                              add_b_parity;
  logic [2:0]                        add_b_delta;
  logic [COUNT_BITS-1:0]             add_b_count;
  logic [COUNT_BITS-1:0]             count_a;
  logic [COUNT_BITS-1:0]             count_b;
  logic [COUNT_BITS-1:0]             new_a;
  logic [COUNT_BITS-1:0]             new_b;
  logic                              empty_a;
  logic                              empty_b;
  logic                              write_a;
  logic [7:0]                        write_a_slot;
  logic [1:0]                        write_a_gen;
  logic                              write_a_end;
  logic [COUNT_BITS:0]               write_a_data;    // {empty, count}
  logic                              write_b;
  logic [7:0]                        write_b_slot;
  logic                              write_b_parity;
  logic [COUNT_BITS:0]               write_b_data;
  logic [COUNT_BITS-1:0]             bus_b;

  assign same_slot = acc_valid && apply_valid && slot_match;
  assign merge = same_slot && acc_gen[0] == apply_parity;
  assign apply_stall = same_slot && acc_gen[0] != apply_parity;
  assign apply_write = apply_valid && !same_slot;
  assign apply_delta = 3'(apply_alpha) - 3'(apply_last);

  // Each step compares its count with the write stage of the same cycle through flags formed one cycle
  // earlier, against the add stage that becomes that write stage. Index 0 is port A's write, 1 port B's.
  logic [1:0] group_hit_a;
  logic [1:0] group_hit_b;
  logic [1:0] select_hit_a;
  logic [1:0] select_hit_b;
  logic [1:0] add_hit_a;
  logic [1:0] add_hit_b;
  logic [7:0] apply_next_slot;
  logic       apply_next_parity;

  assign apply_next_slot = apply_load ? pick_slot : apply_slot;
  assign apply_next_parity = apply_load ? pick_parity : apply_parity;

  always_ff @(posedge clk) begin
    group_hit_a[0] <= pq_acc_slot == add_a_slot && pq_acc_gen[0] == add_a_gen[0];
    group_hit_a[1] <= pq_acc_slot == add_b_slot && pq_acc_gen[0] == add_b_parity;
    group_hit_b[0] <= apply_next_slot == add_a_slot && apply_next_parity == add_a_gen[0];
    group_hit_b[1] <= apply_next_slot == add_b_slot && apply_next_parity == add_b_parity;
    select_hit_a[0] <= acc_slot == add_a_slot && acc_gen[0] == add_a_gen[0];
    select_hit_a[1] <= acc_slot == add_b_slot && acc_gen[0] == add_b_parity;
    select_hit_b[0] <= apply_slot == add_a_slot && apply_parity == add_a_gen[0];
    select_hit_b[1] <= apply_slot == add_b_slot && apply_parity == add_b_parity;
    add_hit_a[0] <= read_a_slot == add_a_slot && read_a_gen[0] == add_a_gen[0];
    add_hit_a[1] <= read_a_slot == add_b_slot && read_a_gen[0] == add_b_parity;
    add_hit_b[0] <= read_b_slot == add_a_slot && read_b_parity == add_a_gen[0];
    add_hit_b[1] <= read_b_slot == add_b_slot && read_b_parity == add_b_parity;
  end

  // Group read
  // Each group has its own copy of the slot and parity to read, loaded with acc_* and apply_*, so that
  // the selects spread from registers inside the group.
  logic [GROUPS-1:0][5:0] group_select_a;             // {parity, slot[4:0]}
  logic [GROUPS-1:0][5:0] group_select_b;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_select_a[g] <= {pq_acc_gen[0], pq_acc_slot[4:0]};
      group_select_b[g] <= {apply_next_parity, apply_next_slot[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_a[g] <= slot_count[{3'(g), group_select_a[g][4:0]}][group_select_a[g][5]];
      group_b[g] <= slot_count[{3'(g), group_select_b[g][4:0]}][group_select_b[g][5]];
    end
    caught_a <= (write_a && group_hit_a[0]) || (write_b && group_hit_a[1]);
    caught_b <= (write_a && group_hit_b[0]) || (write_b && group_hit_b[1]);
    if (write_a && group_hit_a[0]) begin
      caught_a_count <= write_a_data[COUNT_BITS-1:0];
    end else begin
      caught_a_count <= write_b_data[COUNT_BITS-1:0];
    end
    if (write_a && group_hit_b[0]) begin
      caught_b_count <= write_a_data[COUNT_BITS-1:0];
    end else begin
      caught_b_count <= write_b_data[COUNT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_a <= acc_valid;
      read_b <= apply_write;
    end
    read_a_slot <= acc_slot;
    read_a_gen <= acc_gen;
    read_a_end <= acc_end;
    read_a_delta <= 3'(acc_rows) + (merge ? apply_delta : 3'd0);
    read_b_slot <= apply_slot;
    read_b_parity <= apply_parity;
    read_b_delta <= apply_delta;
  end

  // Group select
  always_comb begin
    if (write_a && select_hit_a[0]) begin
      stored_a = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && select_hit_a[1]) begin
      stored_a = write_b_data[COUNT_BITS-1:0];
    end else if (caught_a) begin
      stored_a = caught_a_count;
    end else begin
      stored_a = group_a[read_a_slot[7:5]];
    end
    if (write_a && select_hit_b[0]) begin
      stored_b = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && select_hit_b[1]) begin
      stored_b = write_b_data[COUNT_BITS-1:0];
    end else if (caught_b) begin
      stored_b = caught_b_count;
    end else begin
      stored_b = group_b[read_b_slot[7:5]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_a <= 1'b0;
      add_b <= 1'b0;
    end else begin
      add_a <= read_a;
      add_b <= read_b;
    end
    add_a_slot <= read_a_slot;
    add_a_gen <= read_a_gen;
    add_a_end <= read_a_end;
    add_a_delta <= read_a_delta;
    add_a_count <= stored_a;
    add_b_slot <= read_b_slot;
    add_b_parity <= read_b_parity;
    add_b_delta <= read_b_delta;
    add_b_count <= stored_b;
  end

  // Add
  always_comb begin
    if (write_a && add_hit_a[0]) begin
      count_a = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && add_hit_a[1]) begin
      count_a = write_b_data[COUNT_BITS-1:0];
    end else begin
      count_a = add_a_count;
    end
    if (write_a && add_hit_b[0]) begin
      count_b = write_a_data[COUNT_BITS-1:0];
    end else if (write_b && add_hit_b[1]) begin
      count_b = write_b_data[COUNT_BITS-1:0];
    end else begin
      count_b = add_b_count;
    end
  end

  assign new_a = count_a + {{(COUNT_BITS - 3){add_a_delta[2]}}, add_a_delta};
  assign new_b = count_b + {{(COUNT_BITS - 3){add_b_delta[2]}}, add_b_delta};

  // The empty test compares the old count with the negated change, beside the adder
  assign empty_a = count_a == -{{(COUNT_BITS - 3){add_a_delta[2]}}, add_a_delta};
  assign empty_b = count_b == -{{(COUNT_BITS - 3){add_b_delta[2]}}, add_b_delta};

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= add_a;
      write_b <= add_b;
    end
    write_a_slot <= add_a_slot;
    write_a_gen <= add_a_gen;
    write_a_end <= add_a_end;
    write_a_data <= {empty_a, new_a};
    write_b_slot <= add_b_slot;
    write_b_parity <= add_b_parity;
    write_b_data <= {empty_b, new_b};
  end

  // END CHECK OF THE PAIR PORT
  // slot_end is written five cycles after the pair port takes the END, so the lookup compares its slot with
  // every stage on the way. Only an END of the slot's current ray can be there, because the next ray of a
  // slot is set up long after the last END of the one before is written.
  assign end_ahead = (pq_acc_valid && pq_acc_end && pq_acc_slot == pq_lk_slot)
                     || (acc_valid && acc_end && acc_slot == pq_lk_slot)
                     || (read_a && read_a_end && read_a_slot == pq_lk_slot)
                     || (add_a && add_a_end && add_a_slot == pq_lk_slot)
                     || (write_a && write_a_end && write_a_slot == pq_lk_slot);

  // Reset writes every count to zero through port B's bus
  assign bus_b = rst_n ? write_b_data[COUNT_BITS-1:0] : '0;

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
    logic [COUNT_BITS-1:0] count_data;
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

    assign count_data = write_a_hit[s] ? write_a_data[COUNT_BITS-1:0] : bus_b;

    for (genvar p = 0; p < 2; p++) begin : g_count
      logic count_clk;

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_a_hit[s] && write_a_gen[0] == 1'(p)) || (write_b_hit[s] && write_b_parity == 1'(p))),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      logic [COUNT_BITS-1:0] value;

      always_ff @(posedge count_clk) begin
        value <= count_data;
      end

      assign slot_count[s][p] = value;
      assign slot_empty[s][p] = value == '0;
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
        assert (slot_empty[s][setup_wr_gen[0]]);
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

  // The early compares and the select copies agree with the registers they stand for
  always_ff @(posedge clk) begin
    if (rst_n && acc_valid && apply_valid) begin
      assert (slot_match == (acc_slot == apply_slot));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (rst_n && acc_valid) begin
        assert (group_select_a[g] == {acc_gen[0], acc_slot[4:0]});
      end
      if (rst_n && apply_valid) begin
        assert (group_select_b[g] == {apply_parity, apply_slot[4:0]});
      end
    end
    if (rst_n && acc_valid && write_a) begin
      assert (group_hit_a[0] == (write_a_slot == acc_slot && write_a_gen[0] == acc_gen[0]));
    end
    if (rst_n && acc_valid && write_b) begin
      assert (group_hit_a[1] == (write_b_slot == acc_slot && write_b_parity == acc_gen[0]));
    end
    if (rst_n && apply_valid && write_a) begin
      assert (group_hit_b[0] == (write_a_slot == apply_slot && write_a_gen[0] == apply_parity));
    end
    if (rst_n && apply_valid && write_b) begin
      assert (group_hit_b[1] == (write_b_slot == apply_slot && write_b_parity == apply_parity));
    end
    if (rst_n && read_a && write_a) begin
      assert (select_hit_a[0] == (write_a_slot == read_a_slot && write_a_gen[0] == read_a_gen[0]));
    end
    if (rst_n && read_a && write_b) begin
      assert (select_hit_a[1] == (write_b_slot == read_a_slot && write_b_parity == read_a_gen[0]));
    end
    if (rst_n && read_b && write_a) begin
      assert (select_hit_b[0] == (write_a_slot == read_b_slot && write_a_gen[0] == read_b_parity));
    end
    if (rst_n && read_b && write_b) begin
      assert (select_hit_b[1] == (write_b_slot == read_b_slot && write_b_parity == read_b_parity));
    end
    if (rst_n && add_a && write_a) begin
      assert (add_hit_a[0] == (write_a_slot == add_a_slot && write_a_gen[0] == add_a_gen[0]));
    end
    if (rst_n && add_a && write_b) begin
      assert (add_hit_a[1] == (write_b_slot == add_a_slot && write_b_parity == add_a_gen[0]));
    end
    if (rst_n && add_b && write_a) begin
      assert (add_hit_b[0] == (write_a_slot == add_b_slot && write_a_gen[0] == add_b_parity));
    end
    if (rst_n && add_b && write_b) begin
      assert (add_hit_b[1] == (write_b_slot == add_b_slot && write_b_parity == add_b_parity));
    end
  end

  // No pair of a ray is counted after its END is written
  always_ff @(posedge clk) begin
    if (rst_n && write_a) begin
      assert (!(slot_end[write_a_slot] && write_a_gen == slot_gen[write_a_slot]))
        else $error("pair of slot %0d gen %0d counted after its END", write_a_slot, write_a_gen);
    end
  end

  // Counts stay within range and never run below zero
  logic [2:0] rise_a;
  logic [2:0] fall_a;
  logic [2:0] rise_b;
  logic [2:0] fall_b;

  assign rise_a = add_a_delta[2] ? 3'd0 : add_a_delta;
  assign fall_a = add_a_delta[2] ? -add_a_delta : 3'd0;
  assign rise_b = add_b_delta[2] ? 3'd0 : add_b_delta;
  assign fall_b = add_b_delta[2] ? -add_b_delta : 3'd0;

  always_ff @(posedge clk) begin
    if (rst_n && add_a) begin
      assert ({1'b0, count_a} + 11'(rise_a) >= 11'(fall_a))
        else $error("count of slot %0d parity %0d runs below zero", add_a_slot, add_a_gen[0]);
      assert ({1'b0, count_a} + 11'(rise_a) - 11'(fall_a) < 11'(1 << COUNT_BITS));
    end
    if (rst_n && add_b) begin
      assert ({1'b0, count_b} + 11'(rise_b) >= 11'(fall_b))
        else $error("count of slot %0d parity %0d runs below zero", add_b_slot, add_b_parity);
      assert ({1'b0, count_b} + 11'(rise_b) - 11'(fall_b) < 11'(1 << COUNT_BITS));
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
  // A picked result waits in the request register, then in two stages for the tag and two on its way to the
  // port, then in the result buffer. The pick holds one room for each result from its pick until the cycle
  // after it is taken, which the buffer's four places cover. The room is counted here rather than taken from
  // the buffer, so the buffer can sit at the result port.
  localparam int RESULT_ROOM = 4;

  logic       request_valid;
  logic [7:0] request_slot;
  logic [1:0] tag_stage_valid;
  logic [1:0][11:0] tag_stage;                          // {outcome, gen, slot}
  logic [15:0][3:0] tag_group;
  logic [1:0] carry_valid;
  logic [1:0][31:0] carry_data;
  logic [2:0] room;
  logic       tag_fire;

  assign tag_fire = request_valid && tag_rd_ready;
  assign tag_rd_valid = request_valid;
  assign tag_rd_slot = request_slot;
  assign result_pick_fire = result_pick_found && (!request_valid || tag_fire) && room != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 3'(RESULT_ROOM);
    end else begin
      room <= room - 3'(result_pick_fire) + 3'(result_sent);
    end
  end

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

  // The ray store sits at the dispatcher edge and the result port at the opposite one, so the result
  // crosses the spine in two registers of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[0], tag_stage_valid[1]};
    end
    carry_data[0] <= {4'd0, tag_stage[1][11:10], tag_rd_data, tag_stage[1][9:0]};
    carry_data[1] <= carry_data[0];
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

  assign push = carry_valid[1];
  assign push_data = carry_data[1];
  assign out_free = !result_valid || result_ready;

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
