// Slot table: ray state, generations, outstanding counts, retire and the result port.
module rtu_slot_table
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 8 - BANK_BITS;
  localparam int SOURCES = 2 * TILES + 2;             // arbiter decisions, feeder ends, alpha decrements
  localparam int LOOKUPS = 2 * TILES + 3;             // feeders, arbiter, pair port, alpha

  localparam logic [1:0] STATE_DONE = 2'd0;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_PENDING = 2'd2;
  localparam logic [1:0] STATE_SENDING = 2'd3;

  // Bits below each set bit, for a first-one pick
  function automatic logic [SOURCES-1:0] below_of(input logic [SOURCES-1:0] requests);
    for (int k = 0; k < SOURCES; k++) begin
      below_of[k] = (requests & ((SOURCES'(1) << k) - SOURCES'(1))) != '0;
    end
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0][1:0]                  slot_gen;
  logic [SLOTS-1:0][1:0]                  slot_state;
  logic [SLOTS-1:0]                       slot_end;
  logic [SLOTS-1:0]                       slot_incoming;
  logic [SLOTS-1:0][1:0]                  slot_outcome;
  logic [SLOTS-1:0][1:0][COUNT_BITS-1:0]  slot_count;     // [slot][gen parity]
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
  logic [SLOTS-1:0] live_now;                           // live after this cycle's kills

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
  assign live_now = slot_live & ~kill_any;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_gen <= '1;
      lookup_live <= '0;
      pq_lk_incoming <= 1'b0;
    end else begin
      for (int l = 0; l < LOOKUPS; l++) begin
        lookup_gen[l] <= slot_gen[lookup_slot[l]];
        lookup_live[l] <= live_now[lookup_slot[l]];
      end
      pq_lk_incoming <= slot_incoming[pq_lk_slot];
    end
  end

  // FREE CHECK
  // The entering ray takes the parity of the ray two gens back, whose count must be empty.
  logic [SLOTS-1:0][1:0] count_zero;
  logic [SLOTS-1:0]      slot_free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign count_zero[s][0] = slot_count[s][0] == '0;
    assign count_zero[s][1] = slot_count[s][1] == '0;
    assign slot_free[s] = result_done[s] && count_zero[s][~slot_gen[s][0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ok <= 1'b0;
    end else begin
      free_ok <= slot_free[free_slot];
    end
  end

  // PAIR ACCEPTANCE
  // One acceptance a cycle, taken by its bank in the next cycle ahead of every queued event.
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
  // Sources 0 to 7 are the arbiter's decisions, 8 to 15 the feeders' pair ends, 16 and 17 the alpha decrements.
  // Every step of a pair is decided in its own tile, so one queue keeps an alpha addition ahead of the end of
  // its pair. Decrements in other queues are held back by the alpha flag below.
  logic [SOURCES-1:0]       event_push;
  logic [SOURCES-1:0][7:0]  event_slot;
  logic [SOURCES-1:0]       event_parity;
  logic [SOURCES-1:0]       event_last;
  logic [SOURCES-1:0][1:0]  event_alpha;

  for (genvar f = 0; f < TILES; f++) begin : g_event_tile
    assign event_push[f] = ar_valid[f] && (ar_last[f] || ar_alpha[f] != 2'd0);
    assign event_slot[f] = ar_slot[f];
    assign event_parity[f] = ar_gen[f][0];
    assign event_last[f] = ar_last[f];
    assign event_alpha[f] = ar_alpha[f];
    assign event_push[TILES + f] = fd_end_valid[f];
    assign event_slot[TILES + f] = fd_end_slot[f];
    assign event_parity[TILES + f] = fd_end_gen[f][0];
    assign event_last[TILES + f] = 1'b1;
    assign event_alpha[TILES + f] = 2'd0;
  end

  for (genvar i = 0; i < 2; i++) begin : g_event_alpha
    assign event_push[2 * TILES + i] = al_dec_valid[i];
    assign event_slot[2 * TILES + i] = al_dec_slot[i];
    assign event_parity[2 * TILES + i] = al_dec_gen[i][0];
    assign event_last[2 * TILES + i] = 1'b1;
    assign event_alpha[2 * TILES + i] = 2'd0;
  end

  // Each queue is a head register in front of a small ring. A push goes into the ring whenever the head is
  // valid, and the late pop only selects what the head loads, which keeps it off the ring's write enables.
  localparam int RING = 8;                            // the feeders' rings use half of it

  logic [SOURCES-1:0][RING-1:0][7:0] ring_slot;
  logic [SOURCES-1:0][RING-1:0]      ring_parity;
  logic [SOURCES-1:0][RING-1:0]      ring_last;
  logic [SOURCES-1:0][RING-1:0][1:0] ring_alpha;
  logic [SOURCES-1:0][RING-1:0]      ring_valid;
  logic [SOURCES-1:0][2:0]           ring_read;
  logic [SOURCES-1:0][2:0]           ring_write;
  logic [SOURCES-1:0][3:0]           ring_count;
  logic [SOURCES-1:0]                queue_pop;
  logic [SOURCES-1:0]                queue_full;
  logic [SOURCES-1:0]                head_valid;
  logic [SOURCES-1:0][7:0]           head_slot;
  logic [SOURCES-1:0]                head_parity;
  logic [SOURCES-1:0]                head_last;
  logic [SOURCES-1:0][1:0]           head_alpha;

  for (genvar k = 0; k < SOURCES; k++) begin : g_queue
    localparam int SIZE = k >= TILES && k < 2 * TILES ? RING / 2 : RING;
    localparam logic [2:0] LAST = 3'(SIZE - 1);

    logic into_ring;
    logic take;
    logic [3:0] count_up;
    logic [3:0] count_down;

    assign count_up = ring_count[k] + 4'd1;
    assign count_down = ring_count[k] - 4'd1;

    assign into_ring = event_push[k] && head_valid[k];
    assign take = queue_pop[k] && (ring_count[k] != '0 || into_ring);
    assign queue_full[k] = ring_count[k] == 4'(SIZE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        ring_read[k] <= '0;
        ring_write[k] <= '0;
        ring_count[k] <= '0;
      end else begin
        if (!head_valid[k] || queue_pop[k]) begin
          head_valid[k] <= take || (!head_valid[k] && event_push[k]);
        end
        if (into_ring) begin
          ring_write[k] <= ring_write[k] == LAST ? 3'd0 : ring_write[k] + 3'd1;
        end
        if (take) begin
          ring_read[k] <= ring_read[k] == LAST ? 3'd0 : ring_read[k] + 3'd1;
        end
        // the late take only selects among counts formed ahead of it
        if (take) begin
          ring_count[k] <= into_ring ? ring_count[k] : count_down;
        end else if (into_ring) begin
          ring_count[k] <= count_up;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!head_valid[k]) begin
        head_slot[k] <= event_slot[k];
        head_parity[k] <= event_parity[k];
        head_last[k] <= event_last[k];
        head_alpha[k] <= event_alpha[k];
      end else if (queue_pop[k]) begin
        if (ring_count[k] != '0) begin
          head_slot[k] <= ring_slot[k][ring_read[k]];
          head_parity[k] <= ring_parity[k][ring_read[k]];
          head_last[k] <= ring_last[k][ring_read[k]];
          head_alpha[k] <= ring_alpha[k][ring_read[k]];
        end else begin
          head_slot[k] <= event_slot[k];
          head_parity[k] <= event_parity[k];
          head_last[k] <= event_last[k];
          head_alpha[k] <= event_alpha[k];
        end
      end
    end

    for (genvar e = 0; e < RING; e++) begin : g_entry
      if (e >= SIZE) begin : g_unused
        assign ring_slot[k][e] = '0;
        assign ring_parity[k][e] = 1'b0;
        assign ring_last[k][e] = 1'b0;
        assign ring_alpha[k][e] = '0;
        assign ring_valid[k][e] = 1'b0;
      end else begin : g_used
        always_ff @(posedge clk) begin
          if (into_ring && ring_write[k] == 3'(e)) begin
            ring_slot[k][e] <= event_slot[k];
            ring_parity[k][e] <= event_parity[k];
            ring_last[k][e] <= event_last[k];
            ring_alpha[k][e] <= event_alpha[k];
          end
        end

        // Entry e holds an event when it lies within the count from the read pointer
        assign ring_valid[k][e] = 4'((3'(e) - ring_read[k]) & LAST) < ring_count[k];
      end
    end
  end

  // Alpha additions still queued in a bank hold back that bank's feeder and alpha decrements, so that a
  // decrement never reaches a count before an addition that came ahead of it. The flag is registered from
  // the entries and the arriving events, so it may hold them one cycle longer than needed.
  logic [BANKS-1:0] alpha_queued;
  logic [BANKS-1:0] alpha_arriving;
  logic [BANKS-1:0] alpha_waiting;

  always_comb begin
    alpha_waiting = '0;
    alpha_arriving = '0;
    for (int k = 0; k < TILES; k++) begin
      if (head_valid[k] && head_alpha[k] != 2'd0) begin
        alpha_waiting[head_slot[k][BANK_BITS-1:0]] = 1'b1;
      end
      for (int e = 0; e < RING; e++) begin
        if (ring_valid[k][e] && ring_alpha[k][e] != 2'd0) begin
          alpha_waiting[ring_slot[k][e][BANK_BITS-1:0]] = 1'b1;
        end
      end
      if (event_push[k] && event_alpha[k] != 2'd0) begin
        alpha_arriving[event_slot[k][BANK_BITS-1:0]] = 1'b1;
      end
    end
  end

  // The merge stage keeps the flag that its pick saw, since a later alpha addition cannot be older than the
  // events picked under it. This keeps a stream of additions from cancelling picks at the merge.
  logic [BANKS-1:0] alpha_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_queued <= '0;
      alpha_held <= '0;
    end else begin
      alpha_queued <= alpha_waiting | alpha_arriving;
      alpha_held <= alpha_queued;
    end
  end

  // BANK ENGINES
  // Each bank owns the slots whose three low bits equal its index and applies one count update a cycle. The
  // first stage picks a counter, the second takes every queued event on it, the third reads the counter, the
  // fourth adds and the fifth writes back and makes the clear test.
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][7:0]            bank_slot;
  logic [BANKS-1:0]                 bank_parity;
  logic [BANKS-1:0][COUNT_BITS-1:0] bank_count;
  logic [BANKS-1:0]                 bank_end;
  logic [BANKS-1:0]                 bank_clear;
  logic [BANKS-1:0][SOURCES-1:0]    bank_take;
  logic [BANKS-1:0][SOURCES-1:0]    bank_served;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0]    eligible;
    logic [SOURCES-1:0]    chosen;
    logic [SOURCES-1:0]    candidate;
    logic [SOURCES-1:0]    last_pick;
    logic [SOURCES-1:0]    adding;
    logic [SOURCES-1:0]    upper;
    logic                  acc_here;
    logic [SOURCES-1:0]    pick_hot;
    logic                  picked;
    logic [ROW_BITS-1:0]   pick_row;
    logic                  pick_parity;
    logic                  merge_valid;           // second stage
    logic [ROW_BITS-1:0]   merge_row;
    logic                  merge_parity;
    logic                  merge_rows;
    logic                  merge_end;
    logic [1:0]            merge_gen;
    logic                  apply_valid;           // third stage
    logic [ROW_BITS-1:0]   apply_row;
    logic                  apply_parity;
    logic                  apply_rows;
    logic [SOURCES-1:0]    apply_chosen;
    logic [SOURCES-1:0]    apply_last;
    logic [TILES-1:0][1:0] apply_alpha;
    logic [4:0]            apply_added;
    logic [4:0]            apply_removed;
    logic                  apply_end;
    logic [1:0]            apply_gen;
    logic [7:0]            slot;
    logic [COUNT_BITS-1:0] early_count;
    logic [COUNT_BITS-1:0] apply_count;
    logic [COUNT_BITS-1:0] read_count;
    logic                  add_valid;             // fourth stage
    logic [ROW_BITS-1:0]   add_row;
    logic                  add_parity;
    logic                  add_end;
    logic [1:0]            add_gen;
    logic [4:0]            add_added;
    logic [4:0]            add_removed;
    logic [COUNT_BITS-1:0] old_count;
    logic [COUNT_BITS-1:0] new_count;
    logic [7:0]            add_slot;
    logic                  end_now;
    logic                  end_seen;
    logic                  live_current;
    logic                  write_valid;           // fifth stage
    logic [ROW_BITS-1:0]   write_row;
    logic                  write_parity;
    logic                  write_end;
    logic                  write_clear;
    logic [COUNT_BITS-1:0] write_count;

    assign acc_here = acc_valid && acc_slot[BANK_BITS-1:0] == BANK_BITS'(b);

    // The head picked last cycle is taken by the merge stage now, so the pick passes over it. Another head on
    // the same counter may still be picked, and the merge stage then finds nothing left for it.
    always_comb begin
      for (int k = 0; k < SOURCES; k++) begin
        eligible[k] = head_valid[k] && head_slot[k][BANK_BITS-1:0] == BANK_BITS'(b)
                      && (k < TILES || !alpha_queued[b]);
        chosen[k] = merge_valid && head_valid[k] && head_slot[k][BANK_BITS-1:0] == BANK_BITS'(b)
                    && (k < TILES || !alpha_held[b])
                    && head_slot[k][7:BANK_BITS] == merge_row && head_parity[k] == merge_parity;
        candidate[k] = eligible[k] && !last_pick[k];
        upper[k] = candidate[k] && !bank_served[b][k];
        adding[k] = k < TILES && candidate[k] && head_alpha[k] != 2'd0;
      end
    end

    // Round robin over the source heads, as a one-hot pick. A source is served once a round, and the round
    // ends when every waiting source has been served. Alpha additions go first, since they hold back the
    // feeder and alpha decrements of the bank. The three choices are formed side by side and selected last.
    always_comb begin
      logic [2:0][SOURCES-1:0] hot;
      logic [2:0][ROW_BITS-1:0] row;
      logic [2:0]              parity;
      hot[0] = adding & ~below_of(adding);
      hot[1] = upper & ~below_of(upper);
      hot[2] = candidate & ~below_of(candidate);
      for (int c = 0; c < 3; c++) begin
        row[c] = '0;
        parity[c] = 1'b0;
        for (int k = 0; k < SOURCES; k++) begin
          if (hot[c][k]) begin
            row[c] = row[c] | head_slot[k][7:BANK_BITS];
            parity[c] = parity[c] | head_parity[k];
          end
        end
      end
      if (adding != '0) begin
        pick_hot = hot[0];
        pick_row = row[0];
        pick_parity = parity[0];
      end else if (upper != '0) begin
        pick_hot = hot[1];
        pick_row = row[1];
        pick_parity = parity[1];
      end else begin
        pick_hot = hot[2];
        pick_row = row[2];
        pick_parity = parity[2];
      end
      picked = candidate != '0;
    end

    assign bank_take[b] = chosen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_served[b] <= '0;
        merge_valid <= 1'b0;
        apply_valid <= 1'b0;
      end else begin
        merge_valid <= acc_here || picked;
        apply_valid <= merge_valid && (merge_rows || merge_end || chosen != '0);
        last_pick <= acc_here ? '0 : pick_hot;
        if (!acc_here && picked) begin
          bank_served[b] <= (upper != '0 || adding != '0 ? bank_served[b] : '0) | pick_hot;
        end
      end
      merge_row <= acc_here ? acc_slot[7:BANK_BITS] : pick_row;
      merge_parity <= acc_here ? acc_gen[0] : pick_parity;
      merge_rows <= acc_here && acc_rows;
      merge_end <= acc_here && acc_end;
      merge_gen <= acc_gen;
      apply_row <= merge_row;
      apply_parity <= merge_parity;
      apply_rows <= merge_rows;
      apply_end <= merge_end;
      apply_gen <= merge_gen;
      apply_chosen <= chosen;
      for (int k = 0; k < SOURCES; k++) begin
        apply_last[k] <= head_last[k];
      end
      for (int k = 0; k < TILES; k++) begin
        apply_alpha[k] <= head_alpha[k];
      end
    end

    // Sums over the taken events, in a tree
    always_comb begin
      logic [SOURCES-1:0]        ends;
      logic [SOURCES/3-1:0][1:0] ends_by_three;
      logic [TILES/2-1:0][2:0]   alpha_by_two;
      ends = apply_chosen & apply_last;
      for (int g = 0; g < SOURCES / 3; g++) begin
        ends_by_three[g] = 2'(ends[3 * g]) + 2'(ends[3 * g + 1]) + 2'(ends[3 * g + 2]);
      end
      for (int g = 0; g < TILES / 2; g++) begin
        alpha_by_two[g] = (apply_chosen[2 * g] ? 3'(apply_alpha[2 * g]) : 3'd0)
                        + (apply_chosen[2 * g + 1] ? 3'(apply_alpha[2 * g + 1]) : 3'd0);
      end
      apply_removed = (5'(ends_by_three[0]) + 5'(ends_by_three[1]) + 5'(ends_by_three[2]))
                    + (5'(ends_by_three[3]) + 5'(ends_by_three[4]) + 5'(ends_by_three[5]));
      apply_added = (5'(alpha_by_two[0]) + 5'(alpha_by_two[1])) + (5'(alpha_by_two[2]) + 5'(alpha_by_two[3]))
                  + 5'(apply_rows);
    end

    // Read the counter during the merge stage, taking the values that the later stages have not yet written.
    // The update ahead of it is still being added when it reaches the third stage and is taken there.
    assign slot = {merge_row, BANK_BITS'(b)};

    always_comb begin
      if (add_valid && add_row == merge_row && add_parity == merge_parity) begin
        early_count = new_count;
      end else if (write_valid && write_row == merge_row && write_parity == merge_parity) begin
        early_count = write_count;
      end else begin
        early_count = slot_count[slot][merge_parity];
      end
    end

    always_ff @(posedge clk) begin
      apply_count <= early_count;
    end

    assign read_count = add_valid && add_row == apply_row && add_parity == apply_parity ? new_count : apply_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_valid <= 1'b0;
      end else begin
        add_valid <= apply_valid;
      end
      add_row <= apply_row;
      add_parity <= apply_parity;
      add_end <= apply_end;
      add_gen <= apply_gen;
      add_added <= apply_added;
      add_removed <= apply_removed;
      old_count <= read_count;
    end

    // Add, and read the slot for the clear test. END written by the fourth stage in this cycle is taken too.
    assign new_count = old_count + COUNT_BITS'(add_added) - COUNT_BITS'(add_removed);
    assign add_slot = {add_row, BANK_BITS'(b)};
    assign end_now = add_end && add_gen == slot_gen[add_slot];
    assign end_seen = slot_end[add_slot] || (bank_end[b] && write_row == add_row) || end_now;
    assign live_current = slot_live[add_slot] && add_parity == slot_gen[add_slot][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= add_valid;
      end
      write_row <= add_row;
      write_parity <= add_parity;
      write_count <= new_count;
      write_end <= end_now;
      write_clear <= live_current && end_seen && new_count == '0;
    end

    // Write back. A kill or a new ray in between leaves the slot not live, which ignores the clear.
    assign bank_write[b] = write_valid;
    assign bank_slot[b] = {write_row, BANK_BITS'(b)};
    assign bank_parity[b] = write_parity;
    assign bank_count[b] = write_count;
    assign bank_end[b] = write_valid && write_end;
    assign bank_clear[b] = write_valid && write_clear;

    // Counts stay within range and never run below zero
    always_ff @(posedge clk) begin
      if (rst_n && add_valid) begin
        assert ({1'b0, old_count} + 11'(add_added) >= 11'(add_removed))
          else $error("count of slot %0d parity %0d runs below zero", {add_row, BANK_BITS'(b)}, add_parity);
        assert ({1'b0, old_count} + 11'(add_added) - 11'(add_removed) < 11'(1 << COUNT_BITS));
      end
    end
  end

  // A head can only be taken by the bank of its own slot
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      queue_pop[k] = bank_take[head_slot[k][BANK_BITS-1:0]][k];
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
  logic [7:0]       pick_slot;
  logic             pick_found;
  logic             pick_fire;
  logic [SLOTS-1:0] pick_hit;
  logic [SLOTS-1:0] sent_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
    assign result_pending[s] = slot_state[s] == STATE_PENDING;
  end

  always_comb begin
    window = result_pending[16 * window_index +: 16];
    if (pick_fire && pick_slot[7:4] == window_index) begin
      window[pick_slot[3:0]] = 1'b0;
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
      pick_found <= 1'b0;
    end else begin
      pick_found <= window_any;
      if (!window_any) begin
        window_index <= window_index + 4'd1;
      end
    end
    pick_slot <= {window_index, window_first};
  end

  // PER SLOT UPDATE
  logic [SLOTS-1:0] setup_hit;
  logic [SLOTS-1:0] incoming_hit;
  logic [SLOTS-1:0] clear_hit;
  logic [SLOTS-1:0] end_hit;

  always_comb begin
    setup_hit = '0;
    incoming_hit = '0;
    clear_hit = '0;
    end_hit = '0;
    pick_hit = '0;
    sent_hit = '0;
    if (setup_wr_valid) begin
      setup_hit[setup_wr_slot] = 1'b1;
    end
    if (ray_acc_valid) begin
      incoming_hit[ray_acc_slot] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < SLOTS / BANKS; r++) begin
        if (bank_slot[b][7:BANK_BITS] == ROW_BITS'(r)) begin
          clear_hit[BANKS * r + b] = bank_clear[b];
          end_hit[BANKS * r + b] = bank_end[b];
        end
      end
    end
    if (pick_fire) begin
      pick_hit[pick_slot] = 1'b1;
    end
    if (result_valid && result_ready) begin
      sent_hit[result_data[7:0]] = 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [BANK_BITS-1:0] BANK = BANK_BITS'(s % BANKS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_gen[s] <= 2'd3;
        slot_state[s] <= STATE_DONE;
        slot_end[s] <= 1'b0;
        slot_incoming[s] <= 1'b0;
      end else begin
        if (setup_hit[s]) begin
          slot_gen[s] <= setup_wr_gen;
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
              if (pick_hit[s]) begin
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

    for (genvar p = 0; p < 2; p++) begin : g_count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_count[s][p] <= '0;
        end else if (bank_write[BANK] && bank_slot[BANK] == 8'(s) && bank_parity[BANK] == 1'(p)) begin
          slot_count[s][p] <= bank_count[BANK];
        end
      end
    end

    // A new ray starts with an empty count
    always_ff @(posedge clk) begin
      if (rst_n && setup_hit[s]) begin
        assert (slot_state[s] == STATE_DONE);
        assert (slot_count[s][setup_wr_gen[0]] == '0);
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
  assign pick_fire = pick_found && (!request_valid || tag_fire)
                     && (in_flight + buffer_count) < 3'(RESULT_ROOM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      tag_stage_valid <= '0;
    end else begin
      if (pick_fire) begin
        request_valid <= 1'b1;
      end else if (tag_fire) begin
        request_valid <= 1'b0;
      end
      tag_stage_valid <= {tag_stage_valid[0], tag_fire};
    end
    if (pick_fire) begin
      request_slot <= pick_slot;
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
        assert (!(event_push[k] && head_valid[k] && queue_full[k] && !(queue_pop[k] && ring_count[k] != '0)))
          else $error("event queue %0d overflows", k);
      end
      assert (!(push && spare_count == 2'd3));
    end
  end

endmodule
