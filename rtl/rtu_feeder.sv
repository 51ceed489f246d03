// Feeder: takes pairs of one bank, has each ray converted to its leaf's grid and issues strip steps to its tile.
module rtu_feeder
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // BANK QUEUE
  input  logic                       bq_valid,
  input  logic [31:0]                bq_data,
  output logic                       bq_pop,

  // SLOT LOOKUP
  output logic [7:0]                 lk_slot,
  output logic [6:0]                 lk_high_slot,      // lk_slot again, for the table's slots 128 to 255
  output logic [7:0]                 lk_match_slot,     // lk_slot again, for the table's kill compare
  input  logic [1:0]                 lk_gen,
  input  logic                       lk_live,

  // PAIR END
  output logic                       end_valid,
  output logic [7:0]                 end_slot,
  output logic [1:0]                 end_gen,

  // CONVERSION
  output logic                       cv_req,
  output logic [7:0]                 cv_slot,
  output logic [103:0]               cv_header,
  input  logic                       cv_grant,
  input  logic                       cv_valid,
  input  logic [123:0]               cv_data,

  // FILL
  input  logic                       fill_wr_valid,
  input  logic [7:0]                 fill_wr_row,
  input  logic [127:0]               fill_wr_data,

  // KILL
  input  logic [8:0]                 kill_valid,
  input  logic [8:0][7:0]            kill_slot,
  input  logic [8:0][1:0]            kill_gen,

  // CREDITS
  input  logic [1:0]                 ar_buf_credit,     // misses and ignored hits, from the arbiter
  input  logic [1:0]                 ar_queue_credit,
  input  logic [1:0]                 al_buf_credit,     // hits that left the buffer for the queue
  input  logic [1:0]                 al_queue_credit,   // queue entries freed

  // EVENT BACK-PRESSURE
  input  logic                       hold,

  // TEST COUNT
  output logic [1:0]                 tests,

  // STEP
  output logic                       step_valid,
  output logic                       step_first,
  output logic [VERTEX_BITS-1:0]     step_va,
  output logic [VERTEX_BITS-1:0]     step_vb,
  output logic [META_BITS-1:0]       step_meta,
  output logic [23:0]                ray_ox,
  output logic [23:0]                ray_oy,
  output logic [11:0]                ray_sx,
  output logic [11:0]                ray_sy,
  output logic [23:0]                ray_zlo,
  output logic [23:0]                ray_zhi,
  output logic                       ray_degenerate
);

  localparam int READ_SLOTS = 2;               // strip rows between the macro and the step stage
  localparam int PREFETCH = 3;                 // granted pairs waiting for their constants or their start

  // KILL MATCH
  function automatic logic killed(
    input logic [8:0]      valid,
    input logic [8:0][7:0] slots,
    input logic [8:0][1:0] gens,
    input logic [7:0]      slot,
    input logic [1:0]      gen
  );
    killed = 1'b0;
    for (int entry = 0; entry < 9; entry++) begin
      killed = killed | (valid[entry] & (slots[entry] == slot) & (gens[entry] == gen));
    end
  endfunction

  // LOOKUP STAGE
  logic       look_valid;
  logic [7:0] look_slot;                       // table read of slots 0 to 127, moves to the next stage
  logic [6:0] look_high_slot;                  // table read of slots 128 to 255
  logic [7:0] look_match_slot;                 // table kill compare
  logic [7:0] look_slot_local;                 // own kill compare
  logic [1:0] look_gen;
  logic [7:0] look_row;
  logic [4:0] look_rows;
  logic       look_asked;                      // lookup presented in this cycle
  logic       look_answer;                     // lookup answer arrives in this cycle
  logic       look_live;
  logic       look_dead;                       // dropped or killed, end not yet reported

  logic       take;
  logic       take_rows;
  logic       answer_live;
  logic       kill_look;
  logic       look_move;
  logic       look_report;
  logic       look_free;

  assign take = bq_valid & bq_pop;
  assign take_rows = take & (bq_data[25:21] != 5'd0);
  assign answer_live = lk_live & (lk_gen == look_gen);
  assign kill_look = look_valid & (look_answer | look_live) & ~look_dead
                   & killed(kill_valid, kill_slot, kill_gen, look_slot_local, look_gen);
  assign look_free = ~look_valid | look_move | look_report;

  assign lk_slot = look_slot;
  assign lk_high_slot = look_high_slot;
  assign lk_match_slot = look_match_slot;

  // FETCH STAGE
  // The pair waits here for its header and its conversion grant.
  logic       fetch_valid;
  logic [7:0] fetch_slot;
  logic [7:0] fetch_match_slot;                // copy of fetch_slot for the kill compare
  logic [1:0] fetch_gen;
  logic [7:0] fetch_row;
  logic [4:0] fetch_rows;
  logic       fetch_dead;                      // killed, end not yet reported
  logic       fetch_header_ok;                 // header held in cache way fetch_way
  logic       fetch_header_busy;               // header read in flight
  logic       fetch_way;
  logic       kill_fetch;
  logic       fetch_allowed;
  logic       fetch_report;
  logic       fetch_granted;
  logic       fetch_free;

  assign fetch_allowed = fetch_valid & ~fetch_dead;
  assign kill_fetch = fetch_allowed & killed(kill_valid, kill_slot, kill_gen, fetch_match_slot, fetch_gen);
  assign fetch_granted = cv_req & cv_grant;
  assign fetch_free = ~fetch_valid | fetch_granted | fetch_report;
  assign look_move = look_valid & look_live & ~look_dead & fetch_free;

  // LEAF CACHE
  logic [1:0]        cache_valid;
  logic [1:0][7:0]   cache_row;
  logic [1:0][103:0] cache_header;
  logic [1:0]        cache_first_valid;
  logic [1:0][71:0]  cache_first;
  logic              cache_victim;

  logic [1:0]        fetch_hit_way;
  logic              fetch_hit;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fetch_hit_way[way] = cache_valid[way] & (cache_row[way] == fetch_row) & ~fill_wr_valid;
    end
  end

  assign fetch_hit = |fetch_hit_way;

  // HEADER
  logic header_copy;
  logic header_launch;

  assign header_copy = fetch_allowed & ~fetch_header_ok & ~fetch_header_busy & fetch_hit;
  assign header_launch = fetch_allowed & ~fetch_header_ok & ~fetch_header_busy & ~fetch_hit & ~fill_wr_valid;

  // CONVERSION REQUEST
  // The conversion reads the header in the second cycle after the grant, from the way kept for
  // it. The next pair enters the fetch stage in the cycle after the grant, and no header read
  // of a later pair lands in that way before the conversion has read it. A request goes out as
  // the header reaches the cache, since it is read two cycles on.
  logic [PREFETCH-1:0] prefetch_valid;         // entry 0 starts next
  logic [PREFETCH-1:0] prefetch_dead;
  logic [PREFETCH-1:0] prefetch_loaded;        // constants back
  logic       prefetch_start;
  logic       prefetch_report;
  logic       prefetch_taken;                  // entry 0 leaves in this cycle
  logic       ray_holds_next;                  // the ray registers hold the constants of entry 0
  logic       ray_free;                        // no pair waits for its first step
  logic       ray_load;
  logic       landing_header;
  logic       request_want;

  logic fetch_way_next;
  logic conversion_way;

  assign cv_slot = fetch_slot;
  assign cv_header = cache_header[conversion_way];
  assign prefetch_taken = prefetch_start | prefetch_report;

  // STREAM CONTEXTS
  logic [1:0]      context_valid;
  logic [1:0]      context_dead;
  logic [1:0]      context_first_pending;
  logic [1:0][7:0] context_slot;
  logic [1:0][7:0] context_match_slot;         // copies of context_slot for the kill compare
  logic [1:0][1:0] context_gen;
  logic [1:0][7:0] context_row;
  logic [1:0][4:0] context_rows;
  logic [1:0][4:0] context_next;
  logic [1:0][1:0] context_kz;
  logic [1:0]      context_sign;
  logic            current;                    // context of the newest pair
  logic            launch_context;             // copies of current for the launch and the bank port
  logic            row_context;
  logic            count_context;
  logic            read_context;
  logic [1:0]      kill_context;
  logic [1:0]      context_report;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      kill_context[index] = context_valid[index] & ~context_dead[index]
                          & killed(kill_valid, kill_slot, kill_gen, context_match_slot[index], context_gen[index]);
    end
  end

  // A pair is granted only while a prefetch entry is free and the constants store has room for every
  // entry whose constants are not yet in the ray registers. The grant comes a cycle after the request
  // at the earliest, so an entry or a stored constant that leaves in this cycle already counts as room.
  logic [1:0] prefetch_count;
  logic       store_leaving;                   // constants leave the store in this cycle
  logic       store_room;

  always_comb begin
    prefetch_count = 2'd0;
    for (int index = 0; index < PREFETCH; index++) begin
      prefetch_count = prefetch_count + 2'(prefetch_valid[index]);
    end
  end

  assign store_leaving = ray_load | (prefetch_report & ~ray_holds_next);
  assign store_room = (prefetch_count - 2'(ray_holds_next) - 2'(store_leaving)) < 2'd2;
  assign request_want = fetch_allowed & (fetch_header_ok | header_copy | landing_header) & ~fetch_granted
                      & (~prefetch_valid[PREFETCH-1] | prefetch_taken) & store_room;

  // PREFETCHED PAIRS
  // Granted pairs wait here in order for their constants and for the start.
  logic [PREFETCH-1:0][7:0]   prefetch_slot;
  logic [PREFETCH-1:0][7:0]   prefetch_match_slot;  // copies of prefetch_slot for the kill compare
  logic [PREFETCH-1:0][1:0]   prefetch_gen;
  logic [PREFETCH-1:0][7:0]   prefetch_row;
  logic [PREFETCH-1:0][4:0]   prefetch_rows;
  logic [PREFETCH-1:0]        kill_prefetch;

  always_comb begin
    for (int index = 0; index < PREFETCH; index++) begin
      kill_prefetch[index] = prefetch_valid[index] & ~prefetch_dead[index]
                           & killed(kill_valid, kill_slot, kill_gen, prefetch_match_slot[index], prefetch_gen[index]);
    end
  end

  // LAUNCH
  logic        launch_able;
  logic        next_first;
  logic        next_last;
  logic [1:0]  first_hit_way;
  logic        first_hit;
  logic        cache_launch;
  logic        strip_launch;
  logic        launch_done;
  logic [1:0]  read_count;
  logic        step_pop;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      first_hit_way[way] = cache_valid[way] & cache_first_valid[way]
                         & (cache_row[way] == context_row[row_context]) & ~fill_wr_valid;
    end
  end

  assign first_hit = |first_hit_way;
  assign launch_able = context_valid[launch_context] & ~context_dead[launch_context]
                     & (context_next[launch_context] != context_rows[launch_context])
                     & ((read_count - {1'b0, step_pop}) < 2'(READ_SLOTS));
  assign next_first = (context_next[count_context] == 5'd0);
  assign next_last = (context_next[count_context] == context_rows[count_context] - 5'd1);
  assign cache_launch = launch_able & next_first & first_hit;
  assign strip_launch = launch_able & ~cache_launch & ~fill_wr_valid & ~header_launch;
  assign launch_done = ~context_valid[launch_context] | context_dead[launch_context]
                     | (context_next[launch_context] == context_rows[launch_context])
                     | ((cache_launch | strip_launch) & next_last);

  // START
  // A kill in the start cycle marks the new context dead instead of holding the start.
  // The ray registers must be free at the start, so the pair before must have issued its first step.
  assign prefetch_start = prefetch_valid[0] & prefetch_loaded[0] & ~prefetch_dead[0] & launch_done & ~context_valid[~current]
                        & ray_free;

  // BANK PORT
  // A fill from the fill unit's register is written in the cycle it is presented, ahead of any read.
  logic         port_enable;
  logic [7:0]   port_address;
  logic [127:0] port_read_data;

  // bank read of a pair and its ray, watched by the top's check that no row is read after a result
  /* verilator lint_off UNUSEDSIGNAL */
  logic         read_active;
  logic [7:0]   read_slot;
  logic [1:0]   read_gen;
  /* verilator lint_on UNUSEDSIGNAL */

  assign port_enable = fill_wr_valid | header_launch | strip_launch;
  assign read_active = port_enable & ~fill_wr_valid;
  assign read_slot = header_launch ? fetch_slot : context_slot[read_context];
  assign read_gen = header_launch ? fetch_gen : context_gen[read_context];

  always_comb begin
    if (fill_wr_valid) begin
      port_address = fill_wr_row;
    end else if (header_launch) begin
      port_address = fetch_row;
    end else begin
      port_address = context_row[read_context] + 8'd1 + {3'd0, context_next[read_context]};
    end
  end

  rtu_sram_256x128 u_bank (
    .clk        (clk),
    .enable     (port_enable),
    .write      (fill_wr_valid),
    .address    (port_address),
    .write_data (fill_wr_data),
    .read_data  (port_read_data)
  );

  // LANDING TAGS
  logic       landing_item;                    // strip row or cache row in the macro output cycle
  logic       landing_live;
  logic       landing_cache;
  logic       landing_context;
  logic       landing_first;
  logic       landing_last;
  logic       landing_way;
  logic [7:0] landing_row;
  logic       landing_fresh;                   // no fill since the read
  logic [2:0] landing_vertices_only;           // copies of landing_cache | landing_first
  logic [4:0] landing_from_cache;              // copies of landing_cache

  assign landing_fresh = ~fill_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_item <= 1'b0;
      landing_live <= 1'b0;
      landing_cache <= 1'b0;
      landing_header <= 1'b0;
    end else begin
      landing_item <= cache_launch | strip_launch;
      landing_live <= (cache_launch | strip_launch) & ~kill_context[read_context];
      landing_cache <= cache_launch;
      landing_header <= header_launch;
    end
  end

  // The row selects drive the whole read data width, so each copy takes one part of it.
  always_ff @(posedge clk) begin
    landing_vertices_only <= {3{cache_launch | next_first}};
    landing_from_cache <= {5{cache_launch}};
  end

  always_ff @(posedge clk) begin
    landing_context <= read_context;
    landing_first <= next_first;
    landing_last <= next_last;
    landing_way <= first_hit_way[1];
    landing_row <= header_launch ? fetch_row : context_row[read_context];
  end

  // READ DATA QUEUE
  logic [READ_SLOTS-1:0][107:0] queue_data;
  logic [READ_SLOTS-1:0]        queue_live;
  logic [READ_SLOTS-1:0]        queue_context;
  logic [READ_SLOTS-1:0]        queue_vertex_context;  // copies of queue_context for the step fields
  logic [READ_SLOTS-1:0]        queue_meta_context;
  logic [READ_SLOTS-1:0]        queue_first;
  logic [READ_SLOTS-1:0]        queue_last;
  logic [1:0]                   queue_count;
  logic [107:0]                 arriving;
  logic                         first_store;   // first strip row read from the bank, kept in the cache

  // row 0 carries vertices only, so its triangle fields enter the queue as zero
  always_comb begin
    arriving[71:0] = port_read_data[71:0];
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      if (landing_from_cache[bit_index / 15]) begin
        arriving[bit_index] = cache_first[landing_way][bit_index];
      end
    end
    for (int part = 0; part < 3; part++) begin
      arriving[72 + 12*part +: 12] = landing_vertices_only[part] ? 12'd0 : port_read_data[72 + 12*part +: 12];
    end
  end
  assign read_count = {1'b0, landing_item} + queue_count;
  assign first_store = landing_item & ~landing_cache & landing_first & landing_live & landing_fresh;

  // STEP STAGE
  logic        head_item;
  logic        head_live;
  logic        head_context;
  logic [1:0]  need;
  logic        credit_ok;
  logic [5:0]  queue_credits;
  logic [2:0]  buffer_credits;
  logic [1:0]  alpha_buf_return;
  logic        step_form;

  assign head_item = (queue_count != 2'd0);
  assign head_context = queue_context[0];
  assign head_live = head_item & queue_live[0];
  assign need = {1'b0, queue_data[0][88] & ~queue_data[0][89]} + {1'b0, queue_data[0][106] & ~queue_data[0][107]};
  // A hold from the slot table stops steps like a lack of credits, so the count events in flight stay bounded.
  // Buffer credits that the alpha unit returned in the last cycle already count here, since their register
  // is local, so that the register on their way across the spine costs no cycle of the credit loop.
  assign credit_ok = ({4'd0, need} <= queue_credits) & ({1'b0, need} <= buffer_credits + {1'b0, alpha_buf_return})
                     & ~hold;
  assign step_form = head_live & credit_ok;
  assign step_pop = head_item & (~head_live | credit_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_live <= '0;
    end else begin
      logic [1:0] count;
      count = queue_count;
      if (step_pop) begin
        queue_live[0] <= queue_live[1] & ~kill_context[queue_context[1]];
        queue_live[1] <= 1'b0;
        count = count - 2'd1;
      end else begin
        for (int entry = 0; entry < READ_SLOTS; entry++) begin
          queue_live[entry] <= queue_live[entry] & ~kill_context[queue_context[entry]];
        end
      end
      if (landing_item) begin
        queue_live[count[0]] <= landing_live & ~kill_context[landing_context];
        count = count + 2'd1;
      end
      queue_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] count;
    count = queue_count;
    if (step_pop) begin
      queue_data[0] <= queue_data[1];
      queue_context[0] <= queue_context[1];
      queue_vertex_context[0] <= queue_vertex_context[1];
      queue_meta_context[0] <= queue_meta_context[1];
      queue_first[0] <= queue_first[1];
      queue_last[0] <= queue_last[1];
      count = count - 2'd1;
    end
    if (landing_item) begin
      queue_data[count[0]] <= arriving;
      queue_context[count[0]] <= landing_context;
      queue_vertex_context[count[0]] <= landing_context;
      queue_meta_context[count[0]] <= landing_context;
      queue_first[count[0]] <= landing_first;
      queue_last[count[0]] <= landing_last;
    end
  end

  // PERMUTE AND TURN THE VERTICES
  function automatic logic [36:0] place_vertex(
    input logic [35:0] vertex,
    input logic [1:0]  kz,
    input logic        sign
  );
    logic [11:0] along_x;
    logic [11:0] along_y;
    logic [11:0] along_z;
    logic [12:0] turned;
    case (kz)
      2'd0: begin
        along_x = vertex[23:12];
        along_y = vertex[35:24];
        along_z = vertex[11:0];
      end
      2'd1: begin
        along_x = vertex[35:24];
        along_y = vertex[11:0];
        along_z = vertex[23:12];
      end
      default: begin
        along_x = vertex[11:0];
        along_y = vertex[23:12];
        along_z = vertex[35:24];
      end
    endcase
    turned = sign ? (13'd2048 - {1'b0, along_z}) : ({1'b0, along_z} - 13'd2048);
    place_vertex = {turned, along_y, along_x};
  endfunction

  logic                   formed_valid;
  logic                   formed_context;
  logic                   formed_first;
  logic                   formed_last;
  logic [1:0]             formed_need;
  logic [VERTEX_BITS-1:0] formed_va;
  logic [VERTEX_BITS-1:0] formed_vb;
  logic [META_BITS-1:0]   formed_meta;
  logic [107:0]           head;
  logic                   vertex_context;
  logic                   meta_context;

  assign head = queue_data[0];
  assign vertex_context = queue_vertex_context[0];
  assign meta_context = queue_meta_context[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed_valid <= 1'b0;
    end else begin
      formed_valid <= step_form & ~kill_context[head_context];
    end
  end

  always_ff @(posedge clk) begin
    formed_context <= head_context;
    formed_first <= queue_first[0];
    formed_last <= queue_last[0];
    formed_need <= need;
    formed_va <= place_vertex(head[35:0], context_kz[vertex_context], context_sign[vertex_context]);
    formed_vb <= place_vertex(head[71:36], context_kz[vertex_context], context_sign[vertex_context]);
    formed_meta <= {head[107], head[106], head[89], head[88], queue_last[0], head[105:90], head[87:72],
                    context_gen[meta_context], context_slot[meta_context]};
  end

  // OUTPUT REGISTER
  logic       issue;
  logic [2:0] refund;                          // credits of killed steps, returned a cycle later

  assign issue = formed_valid & ~kill_context[formed_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= formed_first;
    step_va <= formed_va;
    step_vb <= formed_vb;
    step_meta <= formed_meta;
  end

  // The count is taken from the output register, a cycle after the step, to keep the kill check
  // off the long way to the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tests <= 2'd0;
    end else begin
      tests <= step_valid ? ({1'b0, step_meta[43]} + {1'b0, step_meta[45]}) : 2'd0;
    end
  end

  // ALPHA CREDITS
  // Credits are taken as a step is formed, before the kill check, and a step that a kill then
  // stops gives them back one cycle later. This keeps the kill compare out of the credit sums.
  // Credits from the alpha unit come from across the spine, so they are registered here first.
  logic [1:0] alpha_queue_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_buf_return <= 2'd0;
      alpha_queue_return <= 2'd0;
    end else begin
      alpha_buf_return <= al_buf_credit;
      alpha_queue_return <= al_queue_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credits <= 6'(ALPHA_ENTRIES_PER_TILE);
      buffer_credits <= 3'(HIT_BUFFER);
      refund <= 3'd0;
    end else begin
      logic [1:0] spent;
      spent = step_form ? need : 2'd0;
      refund <= ((step_form & kill_context[head_context]) ? {1'b0, need} : 3'd0)
              + ((formed_valid & kill_context[formed_context]) ? {1'b0, formed_need} : 3'd0);
      queue_credits <= queue_credits - {4'd0, spent} + {3'd0, refund}
                     + {4'd0, ar_queue_credit} + {4'd0, alpha_queue_return};
      buffer_credits <= buffer_credits - {1'b0, spent} + refund
                      + {1'b0, ar_buf_credit} + {1'b0, alpha_buf_return};
    end
  end

  // RAY CONSTANTS
  // Constants wait in a store of two, oldest in entry 0. The tile takes the ray registers with the
  // first step of a pair, so from then on they are free, and the constants of prefetch entry 0 are
  // moved into them ahead of its start. This keeps three pairs in prefetch with the storage of two.
  logic [1:0][123:0] constants;                // {degenerate, kz, s, zhi, zlo, sy, sx, oy, ox}
  logic [1:0]        constants_count;
  logic [1:0]        constants_kept;           // left after this cycle's move to the ray registers
  logic [1:0]        ray_kz;                   // kz and sign of the constants in the ray registers
  logic              ray_sign;

  assign ray_free = ~(context_valid[current] & ~context_dead[current] & context_first_pending[current]);
  assign ray_load = prefetch_valid[0] & prefetch_loaded[0] & ~prefetch_dead[0] & ~ray_holds_next & ray_free;
  assign constants_kept = constants_count - 2'(store_leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      constants_count <= 2'd0;
      ray_holds_next <= 1'b0;
    end else begin
      constants_count <= constants_kept + 2'(cv_valid);
      ray_holds_next <= ~prefetch_taken & (ray_holds_next | ray_load);
    end
  end

  always_ff @(posedge clk) begin
    if (store_leaving) begin
      constants[0] <= constants[1];
    end
    if (cv_valid) begin
      constants[constants_kept[0]] <= cv_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ray_load) begin
      {ray_degenerate, ray_zhi, ray_zlo, ray_sy, ray_sx, ray_oy, ray_ox} <=
        {constants[0][123], constants[0][119:0]};
      {ray_kz, ray_sign} <= constants[0][122:120];
    end
  end

  // PAIR END REPORTS
  always_comb begin
    context_report = 2'b00;
    if (context_valid[~current] & context_dead[~current]) begin
      context_report[~current] = 1'b1;
    end else if (context_valid[current] & context_dead[current]) begin
      context_report[current] = 1'b1;
    end
  end

  // a dead pair waits for its header read or conversion to come back before it reports
  assign prefetch_report = (context_report == 2'b00) & prefetch_valid[0] & prefetch_loaded[0] & prefetch_dead[0];
  assign fetch_report = (context_report == 2'b00) & ~prefetch_report & fetch_valid & fetch_dead
                      & ~fetch_header_busy & ~cv_req;
  assign look_report = (context_report == 2'b00) & ~prefetch_report & ~fetch_report & look_valid & look_dead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= (context_report != 2'b00) | prefetch_report | fetch_report | look_report;
    end
  end

  always_ff @(posedge clk) begin
    if (context_report[0]) begin
      end_slot <= context_slot[0];
      end_gen <= context_gen[0];
    end else if (context_report[1]) begin
      end_slot <= context_slot[1];
      end_gen <= context_gen[1];
    end else if (prefetch_report) begin
      end_slot <= prefetch_slot[0];
      end_gen <= prefetch_gen[0];
    end else if (fetch_report) begin
      end_slot <= fetch_slot;
      end_gen <= fetch_gen;
    end else begin
      end_slot <= look_slot;
      end_gen <= look_gen;
    end
  end

  // LOOKUP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_asked <= 1'b0;
      look_answer <= 1'b0;
      look_live <= 1'b0;
      look_dead <= 1'b0;
      bq_pop <= 1'b0;
    end else begin
      look_asked <= 1'b0;
      look_answer <= look_asked;
      if (look_free) begin
        look_valid <= take_rows;
        look_asked <= take_rows;
        look_live <= 1'b0;
        look_dead <= 1'b0;
      end else if (look_answer & ~look_dead) begin
        look_live <= answer_live & ~kill_look;
        look_dead <= ~answer_live | kill_look;
      end else if (kill_look) begin
        look_live <= 1'b0;
        look_dead <= 1'b1;
      end
      bq_pop <= look_free & ~take_rows & ~hold;
    end
  end

  // The slot goes to each half of the table's read mux, the table's kill compare and the feeder's own kill
  // compare from separate registers, since together they load each bit with about 80 pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_slot <= 8'd0;
      look_high_slot <= 7'd0;
      look_match_slot <= 8'd0;
    end else if (look_free & take) begin
      look_slot <= bq_data[7:0];
      look_high_slot <= bq_data[6:0];
      look_match_slot <= bq_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (look_free & take) begin
      look_slot_local <= bq_data[7:0];
      look_gen <= bq_data[9:8];
      look_row <= bq_data[20:13];
      look_rows <= bq_data[25:21];
    end
  end

  // FETCH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_dead <= 1'b0;
      fetch_header_ok <= 1'b0;
      fetch_header_busy <= 1'b0;
      cv_req <= 1'b0;
    end else begin
      cv_req <= request_want;
      if (fetch_free) begin
        fetch_valid <= look_move;
        fetch_dead <= kill_look;
        fetch_header_ok <= 1'b0;
        fetch_header_busy <= 1'b0;
      end else begin
        if (kill_fetch) begin
          fetch_dead <= 1'b1;
        end
        if (header_copy | landing_header) begin
          fetch_header_ok <= 1'b1;
          fetch_header_busy <= 1'b0;
        end else if (header_launch) begin
          fetch_header_busy <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_move) begin
      fetch_slot <= look_slot;
      fetch_match_slot <= look_slot;
      fetch_gen <= look_gen;
      fetch_row <= look_row;
      fetch_rows <= look_rows;
    end
    fetch_way <= fetch_way_next;
    if (fetch_granted) begin
      conversion_way <= fetch_way_next;
    end
  end

  always_comb begin
    if (header_copy) begin
      fetch_way_next = fetch_hit_way[1];
    end else if (landing_header) begin
      fetch_way_next = cache_victim;
    end else begin
      fetch_way_next = fetch_way;
    end
  end

  // LEAF CACHE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 2'b00;
      cache_first_valid <= 2'b00;
      cache_victim <= 1'b0;
    end else if (fill_wr_valid) begin
      cache_valid <= 2'b00;
      cache_first_valid <= 2'b00;
    end else begin
      if (landing_header) begin
        cache_valid[cache_victim] <= 1'b1;
        cache_first_valid[cache_victim] <= 1'b0;
        cache_victim <= ~cache_victim;
      end else if (header_copy) begin
        cache_victim <= ~fetch_hit_way[1];
      end
      if (first_store) begin
        for (int way = 0; way < 2; way++) begin
          if (cache_valid[way] && (cache_row[way] == landing_row)
              && !(landing_header && cache_victim == 1'(way))) begin
            cache_first_valid[way] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing_header) begin
      cache_row[cache_victim] <= landing_row;
      cache_header[cache_victim] <= port_read_data[103:0];
    end
    if (first_store) begin
      for (int way = 0; way < 2; way++) begin
        if (cache_valid[way] && (cache_row[way] == landing_row)) begin
          cache_first[way] <= port_read_data[71:0];
        end
      end
    end
  end

  // PREFETCH STATE
  // Entries shift down as entry 0 leaves. Constants come back in grant order, so they belong
  // to the oldest entry still without them. Valid and loaded entries each form a run from entry 0.
  logic [PREFETCH-1:0] shifted_valid;
  logic [PREFETCH-1:0] shifted_dead;
  logic [PREFETCH-1:0] shifted_loaded;
  logic [1:0]          load_index;
  logic [1:0]          grant_index;

  always_comb begin
    if (prefetch_taken) begin
      shifted_valid = {1'b0, prefetch_valid[PREFETCH-1:1]};
      shifted_dead = {1'b0, prefetch_dead[PREFETCH-1:1] | kill_prefetch[PREFETCH-1:1]};
      shifted_loaded = {1'b0, prefetch_loaded[PREFETCH-1:1]};
    end else begin
      shifted_valid = prefetch_valid;
      shifted_dead = prefetch_dead | kill_prefetch;
      shifted_loaded = prefetch_loaded;
    end
    load_index = 2'd0;
    grant_index = 2'd0;
    for (int index = 0; index < PREFETCH; index++) begin
      load_index = load_index + 2'(shifted_valid[index] & shifted_loaded[index]);
      grant_index = grant_index + 2'(shifted_valid[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
      prefetch_dead <= '0;
      prefetch_loaded <= '0;
    end else begin
      logic [PREFETCH-1:0] valid;
      logic [PREFETCH-1:0] dead;
      logic [PREFETCH-1:0] loaded;
      valid = shifted_valid;
      dead = shifted_dead;
      loaded = shifted_loaded;
      if (cv_valid) begin
        loaded[load_index] = 1'b1;
      end
      if (fetch_granted) begin
        valid[grant_index] = 1'b1;
        dead[grant_index] = fetch_dead | kill_fetch;
        loaded[grant_index] = 1'b0;
      end
      prefetch_valid <= valid;
      prefetch_dead <= dead;
      prefetch_loaded <= loaded;
    end
  end

  // A granted pair goes to the first free entry. Both cases of the late start are found from registers, so
  // prefetch_taken and the grant only steer the last muxes.
  logic [PREFETCH-1:0]      free_kept;         // first free entry if entry 0 stays
  logic [PREFETCH-1:0]      free_shifted;      // first free entry if entry 0 leaves
  logic [PREFETCH-1:0]      take_fetch;
  logic [PREFETCH-1:0][7:0] moved_slot;
  logic [PREFETCH-1:0][7:0] moved_match_slot;
  logic [PREFETCH-1:0][1:0] moved_gen;
  logic [PREFETCH-1:0][7:0] moved_row;
  logic [PREFETCH-1:0][4:0] moved_rows;

  assign free_kept = ~prefetch_valid & {prefetch_valid[PREFETCH-2:0], 1'b1};
  assign free_shifted = ~{1'b0, prefetch_valid[PREFETCH-1:1]} & {prefetch_valid[PREFETCH-1:1], 1'b1};
  assign take_fetch = fetch_granted ? (prefetch_taken ? free_shifted : free_kept) : '0;

  // the last entry keeps its fields on a shift
  always_comb begin
    if (prefetch_taken) begin
      moved_slot = {prefetch_slot[PREFETCH-1], prefetch_slot[PREFETCH-1:1]};
      moved_match_slot = {prefetch_match_slot[PREFETCH-1], prefetch_slot[PREFETCH-1:1]};
      moved_gen = {prefetch_gen[PREFETCH-1], prefetch_gen[PREFETCH-1:1]};
      moved_row = {prefetch_row[PREFETCH-1], prefetch_row[PREFETCH-1:1]};
      moved_rows = {prefetch_rows[PREFETCH-1], prefetch_rows[PREFETCH-1:1]};
    end else begin
      moved_slot = prefetch_slot;
      moved_match_slot = prefetch_match_slot;
      moved_gen = prefetch_gen;
      moved_row = prefetch_row;
      moved_rows = prefetch_rows;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < PREFETCH; index++) begin
      prefetch_slot[index] <= take_fetch[index] ? fetch_slot : moved_slot[index];
      prefetch_match_slot[index] <= take_fetch[index] ? fetch_slot : moved_match_slot[index];
      prefetch_gen[index] <= take_fetch[index] ? fetch_gen : moved_gen[index];
      prefetch_row[index] <= take_fetch[index] ? fetch_row : moved_row[index];
      prefetch_rows[index] <= take_fetch[index] ? fetch_rows : moved_rows[index];
    end
  end

  // STREAM CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 2'b00;
      context_dead <= 2'b00;
      context_first_pending <= 2'b00;
      current <= 1'b0;
      launch_context <= 1'b0;
      row_context <= 1'b0;
      count_context <= 1'b0;
      read_context <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (kill_context[index]) begin
          context_dead[index] <= 1'b1;
        end
        if (context_report[index]) begin
          context_valid[index] <= 1'b0;
          context_dead[index] <= 1'b0;
        end
        if (issue && formed_context == 1'(index) && formed_first) begin
          context_first_pending[index] <= 1'b0;
        end
        if (issue && formed_context == 1'(index) && formed_last) begin
          context_valid[index] <= 1'b0;
        end
      end
      if (prefetch_start) begin
        context_valid[~current] <= 1'b1;
        context_dead[~current] <= kill_prefetch[0];
        context_first_pending[~current] <= 1'b1;
        current <= ~current;
        launch_context <= ~current;
        row_context <= ~current;
        count_context <= ~current;
        read_context <= ~current;
      end
    end
  end

  // kz and sign enter a context only at its start. The ray registers are loaded early once the newest
  // pair has died before its first step, and the older context can then still be forming steps.
  always_ff @(posedge clk) begin
    if (cache_launch | strip_launch) begin
      context_next[launch_context] <= context_next[launch_context] + 5'd1;
    end
    if (prefetch_start) begin
      context_slot[~current] <= prefetch_slot[0];
      context_match_slot[~current] <= prefetch_slot[0];
      context_gen[~current] <= prefetch_gen[0];
      context_row[~current] <= prefetch_row[0];
      context_rows[~current] <= prefetch_rows[0];
      context_next[~current] <= 5'd0;
      context_kz[~current] <= ray_holds_next ? ray_kz : constants[0][122:121];
      context_sign[~current] <= ray_holds_next ? ray_sign : constants[0][120];
    end
  end

  // UNUSED FIELDS
  // pair bank, END and reserved bits, and the row's reserved bits
  logic unused_fields;
  assign unused_fields = ^{bq_data[31:26], bq_data[12:10], port_read_data[127:108]};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landing_item && queue_count == 2'(READ_SLOTS) && !step_pop))
        else $error("read data queue overflow");
      assert (!(cv_valid && (shifted_valid & ~shifted_loaded) == '0))
        else $error("conversion result without a request");
      assert (!(cv_valid && constants_kept == 2'd2))
        else $error("ray constants with the constants store full");
      assert (queue_credits <= 6'(ALPHA_ENTRIES_PER_TILE))
        else $error("alpha queue credits above the tile's entries");
      assert (buffer_credits <= 3'(HIT_BUFFER))
        else $error("hit buffer credits above the buffer depth");
      assert (!(context_valid[0] && $past(context_valid[0] && !context_dead[0])
                && {context_kz[0], context_sign[0]} != $past({context_kz[0], context_sign[0]})))
        else $error("kz or sign of live stream context 0 changed");
      assert (!(context_valid[1] && $past(context_valid[1] && !context_dead[1])
                && {context_kz[1], context_sign[1]} != $past({context_kz[1], context_sign[1]})))
        else $error("kz or sign of live stream context 1 changed");
    end
  end

endmodule
