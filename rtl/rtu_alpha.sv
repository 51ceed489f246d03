// Alpha path: per-tile hit buffers, the alpha queue and the shader port.
module rtu_alpha
  import rtu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       scan_en,
  input  logic                                       hold,              // slot table event queues nearly full

  // HITS
  input  logic [TILES-1:0][LANES-1:0]                hit_capture,
  input  logic [TILES-1:0][LANES-1:0]                hit_valid,
  input  logic [TILES-1:0][7:0]                      hit_slot,
  input  logic [TILES-1:0][1:0]                      hit_gen,
  input  logic [TILES-1:0][LANES-1:0][15:0]          hit_tag,
  input  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_u,
  input  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_v,
  input  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_det,

  // KILL
  input  logic [TILES:0]                             kill_valid,
  input  logic [TILES:0][7:0]                        kill_slot,
  input  logic [TILES:0][1:0]                        kill_gen,

  // SLOT LOOKUP
  output logic [7:0]                                 lk_slot,
  input  logic [1:0]                                 lk_gen,
  input  logic                                       lk_live,

  // SLOT TABLE AND ARBITER
  output logic [1:0]                                 dec_valid,
  output logic [1:0][7:0]                            dec_slot,
  output logic [1:0][1:0]                            dec_gen,
  output logic                                       accept_valid,
  output logic [7:0]                                 accept_slot,
  output logic [1:0]                                 accept_gen,
  output logic                                       error,

  // CREDITS
  output logic [TILES-1:0][1:0]                      buf_credit,
  output logic [TILES-1:0][1:0]                      queue_credit,

  // SHADER
  output logic                                       shader_req_valid,
  input  logic                                       shader_req_ready,
  output logic [127:0]                               shader_req_data,
  input  logic                                       shader_rsp_valid,
  output logic                                       shader_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                shader_rsp_data     // bits 31:19 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int HIT_BITS = 26 + 3 * BARY_BITS;       // {det, v, u, tag, gen, slot}
  localparam int ENTRIES = TILES * ALPHA_ENTRIES_PER_TILE;
  localparam int REQUEST_ROOM = 3;

  // HIT BUFFERS
  // Each tile's buffer is a pool of HIT_BUFFER entries. Every valid non-opaque triangle is written into a free
  // entry when its result reaches the spine, three cycles ahead of its decision. The queue may take the entry in
  // the two cycles before the decision, which then frees it. An entry that the queue has not taken by then is
  // kept as a hit or freed. The buffer credit that the feeder took for the triangle keeps an entry free.
  localparam int STAGES = 3;                          // capture to decision

  logic [TILES-1:0]                               buffer_write;     // the queue takes the tile's write entry
  logic [TILES-1:0]                               buffer_ready;     // some entry the queue may take next cycle
  logic [TILES-1:0]                               buffer_ready_two; // two of them
  logic [TILES-1:0]                               buffer_any;       // some entry the queue may take now
  logic [TILES-1:0][HIT_BITS-1:0]                 buffer_head;
  logic [TILES-1:0]                               buffer_decided;   // the write entry is a kept hit
  logic [TILES-1:0]                               buffer_now;       // the write entry is decided in this cycle
  logic [TILES-1:0]                               buffer_lane;      // lane of the write entry's triangle
  logic [TILES-1:0]                               buffer_keep;      // its decision, when that is in this cycle
  logic [TILES-1:0][1:0]                          buffer_freed;     // kept hits that left the buffer

  for (genvar f = 0; f < TILES; f++) begin : g_buffer
    logic [HIT_BUFFER-1:0]                  held;     // waiting for its decision
    logic [HIT_BUFFER-1:0]                  full;     // a hit for the queue
    logic [HIT_BUFFER-1:0]                  queued;   // held and already in the queue
    logic [HIT_BUFFER-1:0]                  free;
    logic [HIT_BUFFER-1:0][HIT_BITS-1:0]    entry;
    logic [LANES-1:0][HIT_BITS-1:0]         lane_hit;
    logic [LANES-1:0][1:0]                  place;
    logic [1:0]                             head;
    logic [STAGES-1:0][LANES-1:0]           stage_valid;
    logic [STAGES-1:0][LANES-1:0][1:0]      stage_place;
    logic [STAGES-1:0][HIT_BUFFER-1:0]      in_stage;
    logic [HIT_BUFFER-1:0]                  takes;    // the queue may take it now
    logic [HIT_BUFFER-1:0]                  will_take;
    logic                                   lane_now;
    logic                                   lane_next;
    logic                                   ready_two;
    logic [1:0]                             freed;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_hit[l] = {hit_det[f][l], hit_v[f][l], hit_u[f][l], hit_tag[f][l], hit_gen[f], hit_slot[f]};
    end

    // Lane 0 takes the lowest free entry and lane 1 the highest, so they differ whenever both capture
    assign free = ~held & ~full;

    always_comb begin
      place[0] = '0;
      place[1] = '0;
      for (int e = HIT_BUFFER - 1; e >= 0; e--) begin
        if (free[e]) begin
          place[0] = 2'(e);
        end
      end
      for (int e = 0; e < HIT_BUFFER; e++) begin
        if (free[e]) begin
          place[1] = 2'(e);
        end
      end
    end

    always_comb begin
      in_stage = '0;
      for (int s = 0; s < STAGES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (stage_valid[s][l]) begin
            in_stage[s][stage_place[s][l]] = 1'b1;
          end
        end
      end
    end

    // A held entry is taken from the stage after its capture on, so that a write chosen for the next cycle
    // still comes no later than the decision.
    assign takes = full | (held & ~queued & ~in_stage[0]);
    assign will_take = full | (held & ~queued & ~in_stage[STAGES-1]);

    always_comb begin
      head = '0;
      for (int e = HIT_BUFFER - 1; e >= 0; e--) begin
        if (takes[e]) begin
          head = 2'(e);
        end
      end
    end

    always_comb begin
      ready_two = 1'b0;
      for (int e = 0; e < HIT_BUFFER; e++) begin
        for (int d = 0; d < e; d++) begin
          if (will_take[e] && will_take[d]) begin
            ready_two = 1'b1;
          end
        end
      end
    end

    assign buffer_ready_two[f] = ready_two;

    assign lane_now = stage_valid[STAGES-1][1] && stage_place[STAGES-1][1] == head;
    assign lane_next = stage_valid[STAGES-2][1] && stage_place[STAGES-2][1] == head;

    assign buffer_ready[f] = will_take != '0;
    assign buffer_any[f] = takes != '0;
    assign buffer_head[f] = entry[head];
    assign buffer_decided[f] = full[head];
    assign buffer_now[f] = in_stage[STAGES-1][head];
    assign buffer_lane[f] = buffer_now[f] ? lane_now : lane_next;
    assign buffer_keep[f] = hit_valid[f][lane_now];

    // Decision pipeline of the captured places
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[STAGES-2:0], hit_capture[f]};
      end
      stage_place <= {stage_place[STAGES-2:0], place};
    end

    // The decision comes after the write, so that it frees an entry taken in its own cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
        full <= '0;
        queued <= '0;
      end else begin
        for (int e = 0; e < HIT_BUFFER; e++) begin
          if (buffer_write[f] && head == 2'(e)) begin
            full[e] <= 1'b0;
            queued[e] <= !full[e];
          end
          for (int l = 0; l < LANES; l++) begin
            if (stage_valid[STAGES-1][l] && stage_place[STAGES-1][l] == 2'(e)) begin
              held[e] <= 1'b0;
              queued[e] <= 1'b0;
              full[e] <= hit_valid[f][l] && !queued[e] && !(buffer_write[f] && head == 2'(e));
            end
            if (hit_capture[f][l] && place[l] == 2'(e)) begin
              held[e] <= 1'b1;
            end
          end
        end
      end
    end

    // Kept hits leave the buffer by their write, or by their decision when the queue took them before it
    always_comb begin
      freed = 2'(buffer_write[f] && full[head]);
      for (int l = 0; l < LANES; l++) begin
        if (hit_valid[f][l] && (queued[stage_place[STAGES-1][l]]
                                || (buffer_write[f] && head == stage_place[STAGES-1][l]))) begin
          freed = freed + 2'd1;
        end
      end
    end

    assign buffer_freed[f] = freed;

    // Entries are written under their own clock gate, which saves a load mux on every bit
    for (genvar e = 0; e < HIT_BUFFER; e++) begin : g_entry
      logic [LANES-1:0] take;
      logic             entry_clk;

      for (genvar l = 0; l < LANES; l++) begin : g_take
        assign take[l] = hit_capture[f][l] && place[l] == 2'(e);
      end

      rtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (take != '0),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[e] <= take[1] ? lane_hit[1] : lane_hit[0];
      end
    end

    // Buffer credits keep a free entry for every capture
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!hit_capture[f][0] || free != '0)
          else $error("hit buffer %0d has no free entry", f);
        assert (!(hit_capture[f][0] && hit_capture[f][1]) || place[0] != place[1])
          else $error("hit buffer %0d has one free entry for two captures", f);
      end
      if (rst_n && hit_capture[f][1]) begin
        assert (free != '0)
          else $error("hit buffer %0d has no free entry", f);
      end
    end

    // A decision only keeps an entry that was captured for it, and the queue only takes a held or kept entry
    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int l = 0; l < LANES; l++) begin
          assert (!hit_valid[f][l] || stage_valid[STAGES-1][l])
            else $error("hit of tile %0d lane %0d was not captured", f, l);
        end
        assert (!buffer_write[f] || buffer_any[f])
          else $error("queue write from hit buffer %0d without an entry to take", f);
      end
    end
  end

  // ENTRY STATE
  logic [ENTRIES-1:0] entry_busy;                     // allocated to a hit
  logic [ENTRIES-1:0] entry_pending;                  // written, not yet read
  logic [ENTRIES-1:0] entry_sent;                     // request with the shader

  // QUEUE WRITE
  // One buffer a cycle moves an entry into a free entry of its own tile's 32.
  logic [2:0]  merge_pointer;
  logic [2:0]  merge_tile;
  logic [4:0]  free_index;
  logic        free_found;
  logic [7:0]  write_index;
  logic        want_write;
  logic        want_read;
  logic        do_write;
  logic        do_read;
  logic        read_turn;
  logic        read_spacing;                          // a read went out last cycle

  // The tile to write is chosen a cycle ahead, and the tile written in this cycle only stays a choice when it
  // holds a second entry to take.
  logic [TILES-1:0]      merge_ready;
  logic [2:0]            merge_next_pointer;
  logic [2:0]            merge_choice;
  logic                  merge_valid;
  logic [TILES-1:0]      merge_hot;
  logic [HIT_BITS-1:0]   merge_head;
  logic                  merge_decided;
  logic                  merge_now;
  logic                  merge_lane;
  logic                  merge_keep;
  logic [TILES-1:0][4:0] tile_free;                   // lowest free entry
  logic [TILES-1:0][4:0] tile_free_high;              // highest free entry
  logic [TILES-1:0]      tile_free_found;
  logic [TILES-1:0]      tile_free_taken;             // the lowest was written in the last cycle
  logic [TILES-1:0][4:0] tile_choice;
  logic                  written_valid;
  logic [7:0]            memory_address;

  always_comb begin
    merge_ready = buffer_ready;
    if (do_write) begin
      merge_ready[merge_tile] = buffer_ready_two[merge_tile];
    end
    merge_next_pointer = do_write ? merge_tile + 3'd1 : merge_pointer;
  end

  always_comb begin
    logic [TILES-1:0] ahead;
    logic [2:0]       skip;
    ahead = TILES'({merge_ready, merge_ready} >> merge_next_pointer);
    skip = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (ahead[i]) begin
        skip = 3'(i);
      end
    end
    merge_choice = merge_next_pointer + skip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_pointer <= '0;
    end else begin
      merge_valid <= merge_ready != '0;
      merge_pointer <= merge_next_pointer;
    end
    merge_tile <= merge_choice;
    merge_hot <= TILES'(1) << merge_choice;
  end

  // Write entry of the chosen buffer, selected by the one-hot copy of the choice
  always_comb begin
    merge_head = '0;
    merge_decided = 1'b0;
    merge_now = 1'b0;
    merge_lane = 1'b0;
    merge_keep = 1'b0;
    for (int f = 0; f < TILES; f++) begin
      if (merge_hot[f]) begin
        merge_head = merge_head | buffer_head[f];
        merge_decided = merge_decided | buffer_decided[f];
        merge_now = merge_now | buffer_now[f];
        merge_lane = merge_lane | buffer_lane[f];
        merge_keep = merge_keep | buffer_keep[f];
      end
    end
  end

  // The registered free entries do not yet show the write of the last cycle. When that write took a tile's
  // lowest free entry, the tile's highest is used, which differs because credits leave two free entries then.
  always_ff @(posedge clk) begin
    for (int f = 0; f < TILES; f++) begin
      tile_free[f] <= '0;
      tile_free_high[f] <= '0;
      tile_free_found[f] <= 1'b0;
      for (int i = ALPHA_ENTRIES_PER_TILE - 1; i >= 0; i--) begin
        if (!entry_busy[ALPHA_ENTRIES_PER_TILE * f + i]) begin
          tile_free[f] <= 5'(i);
          tile_free_found[f] <= 1'b1;
        end
      end
      for (int i = 0; i < ALPHA_ENTRIES_PER_TILE; i++) begin
        if (!entry_busy[ALPHA_ENTRIES_PER_TILE * f + i]) begin
          tile_free_high[f] <= 5'(i);
        end
      end
    end
  end

  // The memory's address register names the entry written in the last cycle
  for (genvar f = 0; f < TILES; f++) begin : g_choice
    assign tile_free_taken[f] = written_valid && memory_address == {3'(f), tile_free[f]};
    assign tile_choice[f] = tile_free_taken[f] ? tile_free_high[f] : tile_free[f];
  end

  // The entry that a write to each tile would take, as one bit of the 256
  logic [ENTRIES-1:0] free_entry;

  for (genvar f = 0; f < TILES; f++) begin : g_free
    for (genvar i = 0; i < ALPHA_ENTRIES_PER_TILE; i++) begin : g_entry
      assign free_entry[ALPHA_ENTRIES_PER_TILE * f + i] = tile_choice[f] == 5'(i);
    end
  end

  assign free_index = tile_choice[merge_tile];
  assign free_found = tile_free_found[merge_tile]
                      && !(tile_free_taken[merge_tile] && tile_free_high[merge_tile] == tile_free[merge_tile]);
  assign write_index = {merge_tile, free_index};
  assign want_write = merge_valid;

  always_comb begin
    buffer_write = do_write ? merge_hot : '0;
  end

  // PENDING PICK
  // A registered summary marks the windows of 16 entries that hold pending entries, and in every cycle the pick
  // moves to the next marked window after the one it looked at, so that marked windows are served in turn.
  // The summary is a cycle behind the entries, which at worst costs a visit to a window that has just emptied.
  // The first entry looked at inside a window moves by one each time the pick wraps. The window is registered,
  // rotated and with the entry read in that cycle masked out, and the pick from it is registered.
  logic [15:0] window_pending;                        // summary, one bit a window
  logic [15:0] window_hot;
  logic [15:0] window_above;                          // windows after the one looked at
  logic [15:0] window_next_hot;
  logic [15:0] window_next_above;
  logic        window_wrap;
  logic [3:0]  window_pointer;
  logic [3:0]  window_offset;
  logic [15:0] window;                                // rotated by the offset
  logic [15:0] window_capture;
  logic [3:0]  window_index;
  logic [3:0]  window_shift;
  logic [3:0]  window_first;
  logic [7:0]  pick_index;
  logic        pick_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        window_pending[g] <= entry_pending[16 * g +: 16] != '0;
      end
    end
  end

  // Next marked window above the current one, or the lowest marked window when none is above
  always_comb begin
    logic [15:0] ahead;
    logic [15:0] ahead_seen;
    logic [15:0] marked_seen;
    ahead = window_pending & window_above;
    ahead_seen[0] = ahead[0];
    marked_seen[0] = window_pending[0];
    for (int g = 1; g < 16; g++) begin
      ahead_seen[g] = ahead_seen[g-1] | ahead[g];
      marked_seen[g] = marked_seen[g-1] | window_pending[g];
    end
    window_wrap = !ahead_seen[15];
    if (window_wrap) begin
      window_next_above = {marked_seen[14:0], 1'b0};
      window_next_hot = window_pending & ~window_next_above;
    end else begin
      window_next_above = {ahead_seen[14:0], 1'b0};
      window_next_hot = ahead & ~window_next_above;
    end
  end

  always_comb begin
    window_pointer = '0;
    for (int g = 0; g < 16; g++) begin
      if (window_hot[g]) begin
        window_pointer = window_pointer | 4'(g);
      end
    end
  end

  always_comb begin
    window_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (window[i]) begin
        window_first = 4'(i);
      end
    end
  end

  // The window is selected by its one-hot pointer, which keeps the pointer's fanout low
  always_comb begin
    window_capture = '0;
    for (int g = 0; g < 16; g++) begin
      if (window_hot[g]) begin
        window_capture = window_capture | entry_pending[16 * g +: 16];
      end
    end
    if (do_read && pick_index[7:4] == window_pointer) begin
      window_capture[pick_index[3:0]] = 1'b0;
    end
  end

  // The pick is void in the cycle after a read, which the read spacing leaves idle anyway, so that it never
  // names the entry just read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_found <= 1'b0;
      window_hot <= '0;
      window_above <= '0;
      window_offset <= '0;
      window <= '0;
    end else begin
      pick_found <= window != '0 && !do_read;
      window_hot <= window_next_hot;
      window_above <= window_next_above;
      if (window_wrap) begin
        window_offset <= window_offset + 4'd1;
      end
      window <= 16'({window_capture, window_capture} >> window_offset);
    end
    window_index <= window_pointer;
    window_shift <= window_offset;
    pick_index <= {window_index, window_first + window_shift};
  end

  // PORT SHARING
  // The single port alternates between waiting writes and reads, and reads leave at most every other cycle so
  // that the read data register holds each entry for its lookup and its decision.
  logic [3:0] read_stage;                             // access, data out, lookup, decision
  logic [1:0] request_count;
  logic [2:0] reads_in_flight;

  assign reads_in_flight = 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(read_stage[2]) + 3'(read_stage[3]);
  assign want_read = pick_found && !read_spacing && !hold
                     && reads_in_flight + 3'(request_count) < 3'(REQUEST_ROOM);
  assign do_write = want_write && (!want_read || !read_turn);
  assign do_read = want_read && !do_write;

  logic         memory_enable;
  logic         memory_write;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      read_turn <= 1'b0;
      read_spacing <= 1'b0;
    end else begin
      memory_enable <= do_write || do_read;
      read_spacing <= do_read;
      if (want_write && want_read) begin
        read_turn <= !read_turn;
      end
    end
    memory_write <= do_write;
    memory_address <= do_write ? write_index : pick_index;
    memory_write_data <= {10'd0, merge_head[HIT_BITS-1:26], write_index, merge_head[25:0]};
  end

  assign written_valid = memory_enable && memory_write;

  rtu_sram_256x128 u_queue (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // COMMIT
  // A written entry turns pending two cycles after its write, or is freed again when the queue took a triangle
  // before its decision and the decision does not keep it. A triangle taken in the cycle before its decision
  // finds it on hit_valid in the next cycle.
  logic written_known;                                // the decision was known at the write
  logic written_keep;
  logic written_lane;
  logic commit_valid;
  logic [7:0] commit_index;
  logic commit_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= written_valid;
    end
    written_known <= merge_decided || merge_now;
    written_keep <= merge_decided || merge_keep;
    written_lane <= merge_lane;
    commit_index <= memory_address;
    commit_keep <= written_known ? written_keep : hit_valid[memory_address[7:5]][written_lane];
  end

  // READ CHECK
  logic [127:0] read_data;
  logic [9:0]   read_ray;                             // copy of the {gen, slot} of read_data
  logic         read_live;
  logic         request_push;
  logic         request_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:0], do_read};
    end
    if (read_stage[1]) begin
      read_data <= memory_read_data;
      read_ray <= memory_read_data[9:0];
    end
  end

  // The lookup answers for the cycle before, so a kill broadcast in the decision cycle is checked here.
  // The check and the drop notice take the ray from their own copy, because read_data also drives the lookup
  // and the request register on the far side of the spine.
  logic read_killed;

  always_comb begin
    read_killed = 1'b0;
    for (int k = 0; k <= TILES; k++) begin
      if (kill_valid[k] && kill_slot[k] == read_ray[7:0] && kill_gen[k] == read_ray[9:8]) begin
        read_killed = 1'b1;
      end
    end
  end

  assign lk_slot = read_data[7:0];
  assign read_live = lk_live && lk_gen == read_data[9:8] && !read_killed;

  // REQUEST REGISTER
  // A request is presented only straight after its check, since a valid request may not be withdrawn.
  // When the register is still taken, the entry goes back to pending and is read again later.
  logic         request_room;
  logic         request_retry;
  logic         request_take;

  assign request_room = !shader_req_valid || shader_req_ready;
  assign request_push = read_stage[3] && read_live && request_room;
  assign request_retry = read_stage[3] && read_live && !request_room;
  assign request_drop = read_stage[3] && !read_live;

  // A dropped or retried entry is written back one cycle later, from a register, to keep the kill check
  // off the entry decode. The drop's queue credit waits for the same cycle, so credits still cover the entries.
  logic       drop_late;
  logic       retry_late;
  logic [7:0] late_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_late <= 1'b0;
      retry_late <= 1'b0;
    end else begin
      drop_late <= request_drop;
      retry_late <= request_retry;
    end
    late_index <= read_data[33:26];
  end
  assign request_take = shader_req_valid && shader_req_ready;
  assign request_count = 2'(shader_req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shader_req_valid <= 1'b0;
    end else if (request_room) begin
      shader_req_valid <= request_push;
    end
    if (request_room) begin
      shader_req_data <= read_data;
    end
  end

  // RESPONSES
  logic       response_valid;
  logic [7:0] response_slot;
  logic [1:0] response_gen;
  logic [7:0] response_index;
  logic       response_accept;
  logic       response_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shader_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      shader_rsp_ready <= !hold;
      response_valid <= shader_rsp_valid && shader_rsp_ready;
    end
    response_slot <= shader_rsp_data[7:0];
    response_gen <= shader_rsp_data[9:8];
    response_index <= shader_rsp_data[17:10];
    response_accept <= shader_rsp_data[18];
  end

  // The lookup of the index is registered. A response that repeats the index of the one ahead of it finds
  // that entry already freed.
  logic       known_valid;
  logic       known;
  logic [7:0] known_slot;
  logic [1:0] known_gen;
  logic [7:0] known_index;
  logic       known_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known_valid <= 1'b0;
    end else begin
      known_valid <= response_valid;
    end
    known <= entry_sent[response_index] && !(response_known && known_index == response_index);
    known_slot <= response_slot;
    known_gen <= response_gen;
    known_index <= response_index;
    known_accept <= response_accept;
  end

  assign response_known = known_valid && known;

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_pending <= '0;
      entry_sent <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (do_write && merge_tile == 3'(e / ALPHA_ENTRIES_PER_TILE) && free_entry[e]) begin
          entry_busy[e] <= 1'b1;
        end
      end
      if (commit_valid && commit_keep) begin
        entry_pending[commit_index] <= 1'b1;
      end
      if (commit_valid && !commit_keep) begin
        entry_busy[commit_index] <= 1'b0;
      end
      if (do_read) begin
        entry_pending[pick_index] <= 1'b0;
      end
      if (retry_late) begin
        entry_pending[late_index] <= 1'b1;
      end
      if (drop_late) begin
        entry_busy[late_index] <= 1'b0;
      end
      if (request_take) begin
        entry_sent[shader_req_data[33:26]] <= 1'b1;
      end
      if (response_known) begin
        entry_busy[known_index] <= 1'b0;
        entry_sent[known_index] <= 1'b0;
      end
    end
  end

  // NOTICES AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
      accept_valid <= 1'b0;
      error <= 1'b0;
      buf_credit <= '0;
      queue_credit <= '0;
    end else begin
      dec_valid <= {response_known, request_drop};
      accept_valid <= response_known && known_accept;
      error <= known_valid && !known;
      for (int f = 0; f < TILES; f++) begin
        buf_credit[f] <= buffer_freed[f];
        queue_credit[f] <= 2'(drop_late && late_index[7:5] == 3'(f))
                           + 2'(response_known && known_index[7:5] == 3'(f));
      end
    end
    dec_slot[0] <= read_ray[7:0];
    dec_gen[0] <= read_ray[9:8];
    dec_slot[1] <= known_slot;
    dec_gen[1] <= known_gen;
    accept_slot <= known_slot;
    accept_gen <= known_gen;
  end

  // A waiting hit always finds a free entry of its tile, because queue credits cover buffer and queue, and a
  // commit always finds its entry written and not yet pending
  always_ff @(posedge clk) begin
    if (rst_n && want_write) begin
      assert (free_found);
    end
    if (rst_n && commit_valid) begin
      assert (entry_busy[commit_index] && !entry_pending[commit_index])
        else $error("commit of alpha queue entry %0d that is free or pending", commit_index);
    end
  end

endmodule
