// Feeder: takes pairs of one bank, converts each ray to its leaf's grid and issues strip steps to its tile.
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
  input  logic [1:0]                 lk_gen,
  input  logic                       lk_live,

  // PAIR END
  output logic                       end_valid,
  output logic [7:0]                 end_slot,
  output logic [1:0]                 end_gen,

  // SETUP STORE
  output logic                       sr_req,
  output logic [7:0]                 sr_slot,
  input  logic                       sr_grant,
  input  logic                       sr_data_valid,
  input  logic [255:0]               sr_data,
  input  logic                       setup_wr_valid,
  input  logic [7:0]                 setup_wr_slot,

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
  input  logic                       al_buf_credit,     // hit moved from the buffer to the queue
  input  logic [1:0]                 al_queue_credit,   // queue entries freed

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

  localparam int READ_SLOTS = 3;               // strip reads between launch and the step stage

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
  logic [7:0] look_slot;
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
                   & killed(kill_valid, kill_slot, kill_gen, look_slot, look_gen);
  assign look_free = ~look_valid | look_move | look_report;

  assign lk_slot = look_slot;

  // FETCH STAGE
  logic       fetch_valid;
  logic [7:0] fetch_slot;
  logic [1:0] fetch_gen;
  logic [7:0] fetch_slot_kill;                 // copies of fetch_slot and fetch_gen for the kill compare
  logic [1:0] fetch_gen_kill;
  logic [7:0] fetch_row;
  logic [4:0] fetch_rows;
  logic       fetch_dead;                      // killed, end not yet reported
  logic       fetch_header_ok;
  logic       fetch_header_busy;
  logic       kill_fetch;
  logic       fetch_report;
  logic       fetch_transfer;
  logic       fetch_free;

  assign kill_fetch = fetch_valid & ~fetch_dead
                    & killed(kill_valid, kill_slot, kill_gen, fetch_slot_kill, fetch_gen_kill);
  assign fetch_free = ~fetch_valid | fetch_transfer | fetch_report;
  assign look_move = look_valid & look_live & ~look_dead & fetch_free;

  // SETUP RECORD
  logic [190:0] record;
  logic [11:0][1:0] record_kz;                 // copies of kz for the anchor permutation, one per byte
  logic         record_valid;
  logic         record_match;
  logic         record_replaced;
  logic         sr_wait;                       // granted read not yet returned
  logic         sr_stale;                      // setup store rewrote the slot of that read
  logic         fetch_allowed;
  logic         sr_wait_next;
  logic         sr_want;

  assign record_match = record_valid & (record[188:181] == fetch_slot) & (record[190:189] == fetch_gen);

  // A record of the same slot with another gen means that the ray has been replaced, so its pair is dropped.
  assign record_replaced = fetch_valid & ~fetch_dead & sr_data_valid & ~sr_stale
                         & (sr_data[188:181] == fetch_slot) & (sr_data[190:189] != fetch_gen);
  assign fetch_allowed = fetch_valid & ~fetch_dead;
  assign sr_wait_next = (sr_wait & ~sr_data_valid) | (sr_req & sr_grant);
  assign sr_want = fetch_allowed & ~record_match & ~sr_wait_next & ~sr_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_req <= 1'b0;
      sr_wait <= 1'b0;
      sr_stale <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      sr_req <= sr_want;
      sr_wait <= sr_wait_next;
      if (sr_req & sr_grant) begin
        sr_stale <= 1'b0;
      end else if (setup_wr_valid && (setup_wr_slot == sr_slot)) begin
        sr_stale <= 1'b1;
      end
      if (sr_data_valid) begin
        record_valid <= ~sr_stale & ~(setup_wr_valid && (setup_wr_slot == sr_slot));
      end else if (setup_wr_valid && (setup_wr_slot == record[188:181])) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sr_want) begin
      sr_slot <= fetch_slot;
    end
    if (sr_data_valid) begin
      record <= sr_data[190:0];
      for (int copy = 0; copy < 12; copy++) begin
        record_kz[copy] <= sr_data[121:120];
      end
    end
  end

  // LEAF CACHE
  logic [1:0]        cache_valid;
  logic [1:0][7:0]   cache_row;
  logic [1:0][103:0] cache_header;
  logic [1:0]        cache_first_valid;
  logic [1:0][71:0]  cache_first;
  logic              cache_victim;

  logic [1:0]        fetch_hit_way;
  logic              fetch_hit;
  logic              fetch_hit_index;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fetch_hit_way[way] = cache_valid[way] & (cache_row[way] == fetch_row) & ~fill_wr_valid;
    end
  end

  assign fetch_hit = |fetch_hit_way;
  assign fetch_hit_index = fetch_hit_way[1];

  // HEADER
  logic [103:0] header;
  logic         header_copy;
  logic         header_request;

  assign header_copy = fetch_allowed & ~fetch_header_ok & ~fetch_header_busy & fetch_hit;
  assign header_request = fetch_allowed & ~fetch_header_ok & ~fetch_header_busy & ~fetch_hit & ~fill_wr_valid;

  // PREFETCHED PAIR AND CONVERSION TO THE LEAF GRID
  // Two entries in order, so that one pair is converted while the one before waits to start.
  logic [1:0]       prefetch_valid;
  logic [1:0]       prefetch_dead;
  logic [1:0]       prefetch_ready;
  logic [1:0][7:0]  prefetch_slot;
  logic [1:0][1:0]  prefetch_gen;
  logic [1:0][7:0]  prefetch_row;
  logic [1:0][4:0]  prefetch_rows;
  logic [1:0][1:0]  prefetch_kz;
  logic [1:0]       prefetch_sign;
  logic [1:0]       prefetch_degenerate;
  logic [1:0][11:0] prefetch_sx;
  logic [1:0][11:0] prefetch_sy;
  logic [1:0][23:0] prefetch_ox;
  logic [1:0][23:0] prefetch_oy;
  logic [1:0][23:0] prefetch_zlo;
  logic [1:0][23:0] prefetch_zhi;
  logic             prefetch_head;             // next entry to start
  logic             prefetch_tail;             // next entry to fill
  logic [7:1]       phase;                     // conversion steps in use, one pair each
  logic [7:1]       phase_entry;               // entry of the pair at each step
  logic [1:0]       kill_prefetch;
  logic             prefetch_start;
  logic             prefetch_report;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      kill_prefetch[entry] = prefetch_valid[entry] & ~prefetch_dead[entry]
                           & killed(kill_valid, kill_slot, kill_gen, prefetch_slot[entry], prefetch_gen[entry]);
    end
  end

  // A kill in the transfer cycle marks the prefetched pair dead instead of holding the transfer.
  assign fetch_transfer = fetch_valid & ~fetch_dead & record_match & ~sr_req & ~sr_wait
                        & fetch_header_ok & ~prefetch_valid[prefetch_tail] & ~phase[1] & ~phase[2];

  // STEP 0: SHIFT AMOUNTS
  // Terms 0 to 2 are the origin on z, x and y, terms 3 to 5 the anchor on the same axes.
  logic [5:0][31:0] term_word;
  logic [31:0]      anchor_x;
  logic [31:0]      anchor_y;
  logic [31:0]      anchor_z;
  logic [7:0]       grid_exp;

  assign grid_exp = header[103:96];

  // permutation of one anchor byte, each with its own copy of kz to bound the fanout
  function automatic logic [7:0] pick_anchor(input logic [95:0] anchor, input logic [1:0] kz,
                                             input int axis, input int part);
    int source;
    source = (kz == 2'd2) ? axis : ((axis + 32'(kz) + 1) % 3);
    pick_anchor = anchor[32*source + 8*part +: 8];
  endfunction

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      anchor_x[8*part +: 8] = pick_anchor(header[95:0], record_kz[part], 0, part);
      anchor_y[8*part +: 8] = pick_anchor(header[95:0], record_kz[4 + part], 1, part);
      anchor_z[8*part +: 8] = pick_anchor(header[95:0], record_kz[8 + part], 2, part);
    end
    term_word[0] = record[95:64];
    term_word[1] = record[31:0];
    term_word[2] = record[63:32];
    term_word[3] = anchor_z;
    term_word[4] = anchor_x;
    term_word[5] = anchor_y;
  end

  // Terms of z go straight to step 1; those of x and y wait here for their turn.
  logic [5:0][23:0] term_mant;                 // significand, zero for a term that reads as zero
  logic [5:0]       term_negative;
  logic [5:0][5:0]  term_shift;
  logic [5:0]       term_saturate;
  logic [3:0][23:0] c0_mant;                   // origin x, origin y, anchor x, anchor y
  logic [3:0]       c0_negative;
  logic [3:0][5:0]  c0_shift;
  logic [3:0]       c0_saturate;
  logic [47:0]      c0_zlen_mant;
  logic [1:0]       c0_zlen_mode;              // 0 zero, 1 right shift, 2 left shift, 3 beyond range
  logic [11:0][5:0] c0_zlen_shift;             // copies, one per four-bit slice of the shifter
  logic [5:0]       c0_zlen_shift_sticky;      // copy for the sticky compare
  logic [5:0]       c0_zlen_zeros;             // trailing zeros of the significand, 48 when zero

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      // left shift of the significand that puts 2**(8-e) scaling at bit 25
      logic [9:0] amount;
      logic [7:0] exponent;
      logic       zero;
      exponent = term_word[term][30:23];
      amount = {2'b00, exponent} - {{2{grid_exp[7]}}, grid_exp} - 10'd117;
      zero = (exponent == 8'd0) | ((exponent != 8'hff) & amount[9]);
      term_shift[term] = amount[5:0];
      term_mant[term] = zero ? 24'd0 : {1'b1, term_word[term][22:0]};
      term_negative[term] = ~zero & term_word[term][31];
      term_saturate[term] = (exponent == 8'hff) | ((exponent != 8'd0) & ~amount[9] & (amount > 10'd48));
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_transfer) begin
      for (int side = 0; side < 2; side++) begin
        for (int axis = 1; axis < 3; axis++) begin
          c0_mant[2 * side + axis - 1] <= term_mant[3 * side + axis];
          c0_negative[2 * side + axis - 1] <= term_negative[3 * side + axis];
          c0_shift[2 * side + axis - 1] <= term_shift[3 * side + axis];
          c0_saturate[2 * side + axis - 1] <= term_saturate[3 * side + axis];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_transfer) begin
      logic [10:0] zlen_amount;
      zlen_amount = {2'b00, record[180:172]} - {{3{grid_exp[7]}}, grid_exp} - 11'd292;
      c0_zlen_mant <= record[171:124];
      if (record[171:124] == 48'd0) begin
        c0_zlen_mode <= 2'd0;
      end else if (!zlen_amount[10] && zlen_amount > 11'd2) begin
        c0_zlen_mode <= 2'd3;
      end else if (!zlen_amount[10]) begin
        c0_zlen_mode <= 2'd2;
      end else if (zlen_amount < 11'h7ce) begin
        c0_zlen_mode <= 2'd0;
      end else begin
        c0_zlen_mode <= 2'd1;
      end
      // a right shift by d is kept as d - 1, the position of its rounding bit
      if (!zlen_amount[10]) begin
        c0_zlen_shift <= {12{zlen_amount[5:0]}};
        c0_zlen_shift_sticky <= zlen_amount[5:0];
      end else begin
        c0_zlen_shift <= {12{6'd63 - zlen_amount[5:0]}};
        c0_zlen_shift_sticky <= 6'd63 - zlen_amount[5:0];
      end
      c0_zlen_zeros <= 6'd48;
      for (int position = 47; position >= 0; position--) begin
        if (record[124 + position]) begin
          c0_zlen_zeros <= 6'(position);
        end
      end
    end
  end

  // STEP 1: SIGNIFICAND SHIFTS
  // The term of each step is registered ahead, with a copy of its shift per slice of the shifter.
  logic [1:0][30:0]      active_mant;          // origin, anchor, already moved by the low three shift bits
  logic [1:0][4:0]       active_negative;      // copies per slice of the base and for the carry
  logic [1:0][3:0]       active_saturate;      // copies per slice of the base
  logic [1:0][5:0][2:0]  active_shift;         // byte shift, copies per twelve output bits
  logic [7:0]            pick_y;               // copies of step 2, which loads the terms of y
  logic [1:0][71:0]      term_shifted;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic [23:0] mant;
      logic [5:0]  shift;
      if (fetch_transfer) begin
        mant = term_mant[3 * side];
        shift = term_shift[3 * side];
        active_negative[side] <= {5{term_negative[3 * side]}};
        active_saturate[side] <= {4{term_saturate[3 * side]}};
      end else begin
        mant[11:0] = pick_y[4 * side] ? c0_mant[2 * side + 1][11:0] : c0_mant[2 * side][11:0];
        mant[23:12] = pick_y[4 * side + 1] ? c0_mant[2 * side + 1][23:12] : c0_mant[2 * side][23:12];
        shift = pick_y[4 * side + 3] ? c0_shift[2 * side + 1] : c0_shift[2 * side];
        active_negative[side] <= {5{pick_y[4 * side + 2] ? c0_negative[2 * side + 1] : c0_negative[2 * side]}};
        active_saturate[side] <= {4{pick_y[4 * side + 2] ? c0_saturate[2 * side + 1] : c0_saturate[2 * side]}};
      end
      active_mant[side] <= {7'd0, mant} << shift[2:0];
      active_shift[side] <= {6{shift[5:3]}};
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int slice = 0; slice < 6; slice++) begin
        logic [71:0] moved_left;
        moved_left = {41'd0, active_mant[side]} << {active_shift[side][slice], 3'b000};
        term_shifted[side][12*slice +: 12] = moved_left[12*slice +: 12];
      end
    end
  end

  // Each term is kept as its signed value base + carry, so that the two roundings and the
  // difference share one three-operand sum in step 2.
  // A term that reads as zero has a zero significand and sign, so it needs no case of its own.
  function automatic logic [48:0] term_base(
    input logic [46:0] whole,
    input logic [3:0]  saturate,
    input logic [3:0]  negative
  );
    for (int part = 0; part < 4; part++) begin
      for (int position = 13 * part; position < 13 * part + 13 && position < 49; position++) begin
        if (saturate[part]) begin
          term_base[position] = (position >= 47) ? negative[part] : ~negative[part];
        end else if (position >= 47) begin
          term_base[position] = negative[part];
        end else begin
          term_base[position] = whole[position] ^ negative[part];
        end
      end
    end
  endfunction

  function automatic logic term_carry(
    input logic        whole_odd,
    input logic        round,
    input logic        sticky,
    input logic        saturate,
    input logic        negative
  );
    term_carry = ~saturate & ((round & (sticky | whole_odd)) ^ negative);
  endfunction

  logic [48:0] c1_origin_base;
  logic        c1_origin_carry;
  logic [48:0] c1_anchor_base;
  logic        c1_anchor_carry;

  always_ff @(posedge clk) begin
    c1_origin_base <= term_base(term_shifted[0][71:25], active_saturate[0], active_negative[0][3:0]);
    c1_origin_carry <= term_carry(term_shifted[0][25], term_shifted[0][24], term_shifted[0][23:0] != 24'd0,
                                  active_saturate[0][0], active_negative[0][4]);
    c1_anchor_base <= term_base(term_shifted[1][71:25], active_saturate[1], active_negative[1][3:0]);
    c1_anchor_carry <= term_carry(term_shifted[1][25], term_shifted[1][24], term_shifted[1][23:0] != 24'd0,
                                  active_saturate[1][0], active_negative[1][4]);
  end

  // segment length term, used on the z step only
  logic [47:0] zlen_right;
  logic [49:0] zlen_left;
  logic        zlen_below;
  logic [49:0] c1_zlen_whole;
  logic        c1_zlen_increment;
  logic [1:0]  c1_zlen_mode;

  always_comb begin
    for (int slice = 0; slice < 12; slice++) begin
      logic [47:0] shifted;
      logic [49:0] raised;
      shifted = c0_zlen_mant >> c0_zlen_shift[slice];
      raised = {2'b00, c0_zlen_mant} << c0_zlen_shift[slice][1:0];
      zlen_right[4*slice +: 4] = shifted[4*slice +: 4];
      zlen_left[4*slice +: 4] = raised[4*slice +: 4];
      if (slice == 11) begin
        zlen_left[49:48] = raised[49:48];
      end
    end
    // bits below the rounding bit are nonzero when the lowest set bit lies below it
    zlen_below = (c0_zlen_zeros < c0_zlen_shift_sticky);
  end

  always_ff @(posedge clk) begin
    c1_zlen_mode <= c0_zlen_mode;
    if (c0_zlen_mode == 2'd2) begin
      c1_zlen_whole <= zlen_left;
      c1_zlen_increment <= 1'b0;
    end else begin
      c1_zlen_whole <= {3'b000, zlen_right[47:1]};
      c1_zlen_increment <= zlen_right[0] & (zlen_below | zlen_right[1]);
    end
  end

  // STEP 2: DIFFERENCE
  logic [48:0] c2_difference;
  logic [50:0] c2_zlen;
  logic        c2_zlen_beyond;

  always_ff @(posedge clk) begin
    c2_difference <= c1_origin_base + ~c1_anchor_base + {48'd0, c1_origin_carry} + {48'd0, ~c1_anchor_carry};
    c2_zlen_beyond <= (c1_zlen_mode == 2'd3);
    if (c1_zlen_mode == 2'd0 || c1_zlen_mode == 2'd3) begin
      c2_zlen <= 51'd0;
    end else begin
      c2_zlen <= {1'b0, c1_zlen_whole} + {50'd0, c1_zlen_increment};
    end
  end

  // STEP 3: SATURATE, MOVE TO THE MIDDLE PLANE, CARRY-SAVE SHEAR SUM
  localparam logic [48:0] MAX48 = {2'b00, {47{1'b1}}};
  localparam logic [48:0] MIN48 = {2'b11, 47'd0};
  localparam logic [48:0] MIDDLE = 49'd524288;        // 2048 grid units in 2**-8

  function automatic logic [47:0] saturate48(input logic [48:0] value);
    if (!value[48] && value[47]) begin
      saturate48 = MAX48[47:0];
    end else if (value[48] && !value[47]) begin
      saturate48 = MIN48[47:0];
    end else begin
      saturate48 = value[47:0];
    end
  endfunction

  logic [47:0]      grid_value;
  logic [48:0]      moved;
  logic [47:0]      zlo_wide;                  // moved origin on the turned z axis
  logic [50:0]      c3_zlen;
  logic             c3_zlen_beyond;
  logic [11:0]      shear_next;                // sx for the x step, then sy
  logic [7:0][5:0]  digit_single;              // radix-4 digits of -shear, a copy per eighth of the products
  logic [7:0][5:0]  digit_double;
  logic [7:0][5:0]  digit_negative;
  logic [7:0]       zlo_load;                  // copies of step 3 for the zlo_wide enables
  logic [47:0]      zlo_copy;                  // zlo_wide for the segment
  logic             zlo_sign;                  // copy of the sign of zlo_wide for the extension
  logic [47:0]      zlo_next;
  logic [5:0][49:0] partial;                   // radix-4 digits of -shear times zlo_wide
  logic [5:0]       negate;

  assign grid_value = saturate48(c2_difference);
  assign shear_next = phase[3] ? prefetch_sx[phase_entry[3]] : prefetch_sy[phase_entry[4]];
  assign zlo_next = saturate48(moved);
  assign moved = prefetch_sign[phase_entry[3]] ? (MIDDLE - {grid_value[47], grid_value})
                                               : ({grid_value[47], grid_value} - MIDDLE);

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] window;
      window = {shear_next[2*digit + 1], shear_next[2*digit], (digit == 0) ? 1'b0 : shear_next[2*digit - 1]};
      for (int part = 0; part < 8; part++) begin
        digit_single[part][digit] <= (window == 3'b001) | (window == 3'b010) | (window == 3'b101) | (window == 3'b110);
        digit_double[part][digit] <= (window == 3'b011) | (window == 3'b100);
        // a positive shear digit gives a negative partial product
        digit_negative[part][digit] <= ~window[2] & (window != 3'b000);
      end
    end
    c3_zlen <= c2_zlen;
    c3_zlen_beyond <= c2_zlen_beyond;
    for (int part = 0; part < 8; part++) begin
      if (zlo_load[part]) begin
        zlo_wide[6*part +: 6] <= zlo_next[6*part +: 6];
        zlo_copy[6*part +: 6] <= zlo_next[6*part +: 6];
      end
    end
    if (zlo_load[7]) begin
      zlo_sign <= zlo_next[47];
    end
  end

  // the partial products add to -shear * zlo_wide
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      logic [49:0] single;
      single = {{2{zlo_sign}}, zlo_wide};
      for (int position = 0; position < 50; position++) begin
        logic picked;
        picked = (digit_single[position / 7][digit] & single[position])
               | (digit_double[position / 7][digit] & ((position == 0) ? 1'b0 : single[position - 1]));
        partial[digit][position] = picked ^ digit_negative[position / 7][digit];
      end
      negate[digit] = digit_negative[0][digit];
    end
  end

  function automatic logic [123:0] compress(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic [7:0][61:0] operand;
  logic [61:0]      correction;
  logic [123:0]     level1_a;
  logic [123:0]     level1_b;
  logic [123:0]     level2_a;
  logic [123:0]     level2_b;
  logic [123:0]     level3;
  logic [123:0]     level4;
  logic [61:0]      c3_sum;
  logic [61:0]      c3_carry;

  // Sign extension is replaced by an inverted top bit and a constant, which keeps the upper
  // columns of the sum short.
  localparam logic [61:0] SIGN_CONSTANT = 62'd0 - (62'd1 << 49) - (62'd1 << 51) - (62'd1 << 53) - (62'd1 << 55)
                                        - (62'd1 << 57) - (62'd1 << 59) - (62'd1 << 57);

  always_comb begin
    correction = SIGN_CONSTANT | 62'd512;
    for (int digit = 0; digit < 6; digit++) begin
      correction[2*digit] = negate[digit];
      operand[digit] = 62'({~partial[digit][49], partial[digit][48:0]} << (2*digit));
    end
    operand[6] = {4'd0, ~grid_value[47], grid_value[46:0], 10'd0};
    operand[7] = correction;
    level1_a = compress(operand[0], operand[1], operand[2]);
    level1_b = compress(operand[3], operand[4], operand[5]);
    level2_a = compress(level1_a[123:62], level1_a[61:0], level1_b[123:62]);
    level2_b = compress(level1_b[61:0], operand[6], operand[7]);
    level3 = compress(level2_a[123:62], level2_a[61:0], level2_b[123:62]);
    level4 = compress(level3[123:62], level3[61:0], level2_b[61:0]);
  end

  always_ff @(posedge clk) begin
    c3_sum <= level4[123:62];
    c3_carry <= level4[61:0];
  end

  // SEGMENT
  function automatic logic [23:0] saturate24(input logic [61:0] value);
    if (value[61] && (value[60:23] != {38{1'b1}})) begin
      saturate24 = 24'h800000;
    end else if (!value[61] && (value[60:23] != 38'd0)) begin
      saturate24 = 24'h7fffff;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  logic [61:0] zhi_sum;

  assign zhi_sum = {{14{zlo_copy[47]}}, zlo_copy} + {11'd0, c3_zlen};

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      prefetch_zlo[phase_entry[4]] <= saturate24({{14{zlo_copy[47]}}, zlo_copy});
      prefetch_zhi[phase_entry[4]] <= c3_zlen_beyond ? 24'h7fffff : saturate24(zhi_sum);
    end
  end

  // STEP 4: SHEARED ORIGIN SUM
  // The rounding half is in the correction operand, and step 5 clears the last bit on an exact tie.
  logic [61:0] c4_sheared;

  always_ff @(posedge clk) begin
    c4_sheared <= c3_sum + c3_carry;
  end

  // STEP 5: ROUND THE SHEARED ORIGIN
  logic [61:0] sheared_quotient;
  logic [23:0] sheared_rounded;

  assign sheared_quotient = {{10{c4_sheared[61]}}, c4_sheared[61:11],
                             c4_sheared[10] & (c4_sheared[9:0] != 10'd0)};
  assign sheared_rounded = saturate24(sheared_quotient);

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      prefetch_ox[phase_entry[6]] <= sheared_rounded;
    end
    if (phase[7]) begin
      prefetch_oy[phase_entry[7]] <= sheared_rounded;
    end
  end

  // STREAM CONTEXTS
  logic [1:0]      context_valid;
  logic [1:0]      context_dead;
  logic [1:0]      context_first_pending;
  logic [1:0][7:0] context_slot;
  logic [1:0][1:0] context_gen;
  logic [1:0][7:0] context_row;
  logic [1:0][4:0] context_rows;
  logic [1:0][4:0] context_next;
  logic [1:0][1:0] context_kz;
  logic [1:0]      context_sign;
  logic            current;                    // context of the newest pair
  logic [1:0]      kill_context;
  logic [1:0]      context_report;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      kill_context[index] = context_valid[index] & ~context_dead[index]
                          & killed(kill_valid, kill_slot, kill_gen, context_slot[index], context_gen[index]);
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
  logic        header_launch;
  logic        launch_done;
  logic [2:0]  read_count;
  logic        step_pop;

  // BANK PORT
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_write_data;
  logic [127:0] port_read_data;

  // LAUNCH TAGS
  logic         launch_item;                   // strip row or cache row on its way to the step stage
  logic         launch_live;
  logic         launch_cache;
  logic         launch_header;
  logic         launch_context;
  logic         launch_first;
  logic         launch_last;
  logic         launch_way;
  logic         launch_fresh;                  // no fill seen since the launch decision
  logic [7:0]   launch_row;

  // bank read of a pair and its ray, watched by the top's check that no row is read after a result
  /* verilator lint_off UNUSEDSIGNAL */
  logic         read_active;
  logic [7:0]   read_slot;
  logic [1:0]   read_gen;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_active = port_enable & ~port_write;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      first_hit_way[way] = cache_valid[way] & cache_first_valid[way]
                         & (cache_row[way] == context_row[current]) & ~fill_wr_valid;
    end
  end

  assign first_hit = |first_hit_way;
  assign launch_able = context_valid[current] & ~context_dead[current]
                     & (context_next[current] != context_rows[current])
                     & ((read_count - {2'b00, step_pop}) < 3'(READ_SLOTS));
  assign next_first = (context_next[current] == 5'd0);
  assign next_last = (context_next[current] == context_rows[current] - 5'd1);
  assign header_launch = header_request;
  assign cache_launch = launch_able & next_first & first_hit;
  assign strip_launch = launch_able & ~cache_launch & ~fill_wr_valid & ~header_launch;
  assign launch_done = ~context_valid[current] | context_dead[current]
                     | (context_next[current] == context_rows[current])
                     | ((cache_launch | strip_launch) & next_last);

  // START
  // A kill in the start cycle marks the new context dead instead of holding the start.
  assign prefetch_start = prefetch_valid[prefetch_head] & prefetch_ready[prefetch_head]
                        & ~prefetch_dead[prefetch_head] & launch_done
                  & ~context_valid[~current]
                  & ~(context_valid[current] & ~context_dead[current] & context_first_pending[current]);

  always_ff @(posedge clk) begin
    port_enable <= fill_wr_valid | (header_launch & ~kill_fetch) | (strip_launch & ~kill_context[current]);
    port_write <= fill_wr_valid;
    if (fill_wr_valid) begin
      port_address <= fill_wr_row;
      port_write_data <= fill_wr_data;
    end else if (header_launch) begin
      port_address <= fetch_row;
    end else begin
      port_address <= context_row[current] + 8'd1 + {3'd0, context_next[current]};
    end
    read_slot <= header_launch ? fetch_slot : context_slot[current];
    read_gen <= header_launch ? fetch_gen : context_gen[current];
    launch_context <= current;
    launch_first <= next_first;
    launch_last <= next_last;
    launch_way <= first_hit_way[1];
    launch_fresh <= ~fill_wr_valid & ~(header_launch & kill_fetch);
    launch_row <= header_launch ? fetch_row : context_row[current];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_item <= 1'b0;
      launch_live <= 1'b0;
      launch_cache <= 1'b0;
      launch_header <= 1'b0;
    end else begin
      launch_item <= cache_launch | strip_launch;
      launch_live <= (cache_launch | strip_launch) & ~kill_context[current];
      launch_cache <= cache_launch;
      launch_header <= header_launch;
    end
  end

  rtu_sram_256x128 u_bank (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .read_data  (port_read_data)
  );

  // LANDING TAGS
  logic       landing_item;
  logic       landing_live;
  logic       landing_cache;
  logic       landing_header;
  logic       landing_context;
  logic       landing_first;
  logic       landing_first_clear;             // copy of landing_first for the field clearing
  logic       landing_last;
  logic       landing_way;
  logic       landing_fresh;
  logic [7:0] landing_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_item <= 1'b0;
      landing_live <= 1'b0;
      landing_cache <= 1'b0;
      landing_header <= 1'b0;
    end else begin
      landing_item <= launch_item;
      landing_live <= launch_live & ~kill_context[launch_context];
      landing_cache <= launch_cache;
      landing_header <= launch_header;
    end
  end

  always_ff @(posedge clk) begin
    landing_context <= launch_context;
    landing_first <= launch_first;
    landing_first_clear <= launch_first;
    landing_last <= launch_last;
    landing_way <= launch_way;
    landing_fresh <= launch_fresh & ~fill_wr_valid;
    landing_row <= launch_row;
  end

  // READ DATA QUEUE
  logic [READ_SLOTS-1:0][107:0] queue_data;
  logic [READ_SLOTS-1:0]        queue_live;
  logic [READ_SLOTS-1:0]        queue_context;
  logic [READ_SLOTS-1:0]        queue_owner;   // copy of queue_context for the step fields
  logic [READ_SLOTS-1:0]        queue_first;
  logic [READ_SLOTS-1:0]        queue_last;
  logic [1:0]                   queue_count;
  logic [107:0]                 arriving;

  // row 0 carries vertices only, so its triangle fields enter the queue as zero
  assign arriving = (landing_cache | landing_first_clear)
                  ? {36'd0, landing_cache ? cache_first[landing_way] : port_read_data[71:0]}
                                              : port_read_data[107:0];
  assign read_count = {2'b00, launch_item} + {2'b00, landing_item} + {1'b0, queue_count};

  // STEP STAGE
  logic        head_item;
  logic        head_live;
  logic        head_context;
  logic [1:0]  need;
  logic        credit_ok;
  logic [5:0]  queue_credits;
  logic [2:0]  buffer_credits;
  logic        step_form;

  assign head_item = (queue_count != 2'd0);
  assign head_context = queue_context[0];
  assign head_live = head_item & queue_live[0];
  assign need = {1'b0, queue_data[0][88] & ~queue_data[0][89]} + {1'b0, queue_data[0][106] & ~queue_data[0][107]};
  assign credit_ok = ({4'd0, need} <= queue_credits) & ({1'b0, need} <= buffer_credits);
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
        for (int entry = 0; entry < READ_SLOTS - 1; entry++) begin
          queue_live[entry] <= queue_live[entry + 1] & ~kill_context[queue_context[entry + 1]];
        end
        queue_live[READ_SLOTS - 1] <= 1'b0;
        count = count - 2'd1;
      end else begin
        for (int entry = 0; entry < READ_SLOTS; entry++) begin
          queue_live[entry] <= queue_live[entry] & ~kill_context[queue_context[entry]];
        end
      end
      if (landing_item) begin
        queue_live[count] <= landing_live & ~kill_context[landing_context];
        count = count + 2'd1;
      end
      queue_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] count;
    count = queue_count;
    if (step_pop) begin
      for (int entry = 0; entry < READ_SLOTS - 1; entry++) begin
        queue_data[entry] <= queue_data[entry + 1];
        queue_context[entry] <= queue_context[entry + 1];
        queue_owner[entry] <= queue_owner[entry + 1];
        queue_first[entry] <= queue_first[entry + 1];
        queue_last[entry] <= queue_last[entry + 1];
      end
      count = count - 2'd1;
    end
    if (landing_item) begin
      queue_data[count] <= arriving;
      queue_context[count] <= landing_context;
      queue_owner[count] <= landing_context;
      queue_first[count] <= landing_first;
      queue_last[count] <= landing_last;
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

  assign head = queue_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed_valid <= 1'b0;
    end else begin
      formed_valid <= step_form & ~kill_context[head_context];
    end
  end

  always_ff @(posedge clk) begin
    if (step_form) begin
      formed_context <= queue_owner[0];
      formed_first <= queue_first[0];
      formed_last <= queue_last[0];
      formed_need <= need;
      formed_va <= place_vertex(head[35:0], context_kz[head_context], context_sign[head_context]);
      formed_vb <= place_vertex(head[71:36], context_kz[head_context], context_sign[head_context]);
      formed_meta <= {head[107], head[106], head[89], head[88], queue_last[0], head[105:90], head[87:72],
                 context_gen[queue_owner[0]], context_slot[queue_owner[0]]};
    end
  end

  // OUTPUT REGISTER
  logic       issue;
  logic [2:0] refund;                          // credits of killed steps, returned a cycle later

  assign issue = formed_valid & ~kill_context[formed_context];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      tests <= 2'd0;
    end else begin
      step_valid <= issue;
      tests <= issue ? ({1'b0, formed_meta[43]} + {1'b0, formed_meta[45]}) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (formed_valid) begin
      step_first <= formed_first;
      step_va <= formed_va;
      step_vb <= formed_vb;
      step_meta <= formed_meta;
    end
  end

  // ALPHA CREDITS
  // Credits are taken as a step is formed, before the kill check, and a step that a kill then
  // stops gives them back one cycle later. This keeps the kill compare out of the credit sums.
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
                     + {4'd0, ar_queue_credit} + {4'd0, al_queue_credit};
      buffer_credits <= buffer_credits - {1'b0, spent} + refund
                      + {1'b0, ar_buf_credit} + {2'b00, al_buf_credit};
    end
  end

  // RAY CONSTANTS
  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      ray_ox <= prefetch_ox[prefetch_head];
      ray_oy <= prefetch_oy[prefetch_head];
      ray_sx <= prefetch_sx[prefetch_head];
      ray_sy <= prefetch_sy[prefetch_head];
      ray_zlo <= prefetch_zlo[prefetch_head];
      ray_zhi <= prefetch_zhi[prefetch_head];
      ray_degenerate <= prefetch_degenerate[prefetch_head];
    end
  end

  // PAIR END REPORTS
  logic [1:0] context_report_any;

  always_comb begin
    context_report = 2'b00;
    if (context_valid[~current] & context_dead[~current]) begin
      context_report[~current] = 1'b1;
    end else if (context_valid[current] & context_dead[current]) begin
      context_report[current] = 1'b1;
    end
    context_report_any = context_report;
  end

  assign prefetch_report = (context_report_any == 2'b00)
                         & prefetch_valid[prefetch_head] & prefetch_dead[prefetch_head];
  assign fetch_report = (context_report_any == 2'b00) & ~prefetch_report
                      & fetch_valid & fetch_dead & ~fetch_header_busy;
  assign look_report = (context_report_any == 2'b00) & ~prefetch_report & ~fetch_report & look_valid & look_dead;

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
      end_slot <= prefetch_slot[prefetch_head];
      end_gen <= prefetch_gen[prefetch_head];
    end else if (fetch_report) begin
      end_slot <= fetch_slot;
      end_gen <= fetch_gen;
    end else begin
      end_slot <= look_slot;
      end_gen <= look_gen;
    end
  end

  // CONTROL STATE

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
      bq_pop <= look_free & ~take_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_slot <= 8'd0;
    end else if (look_free & take) begin
      look_slot <= bq_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (look_free & take) begin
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
    end else begin
      if (fetch_free) begin
        fetch_valid <= look_move;
        fetch_dead <= kill_look;
        fetch_header_ok <= 1'b0;
        fetch_header_busy <= 1'b0;
      end else begin
        if (kill_fetch | record_replaced) begin
          fetch_dead <= 1'b1;
        end
        if (header_copy) begin
          fetch_header_ok <= 1'b1;
        end else if (landing_header) begin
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
      fetch_gen <= look_gen;
      fetch_gen_kill <= look_gen;
      fetch_slot_kill <= look_slot;
      fetch_row <= look_row;
      fetch_rows <= look_rows;
    end
    if (header_copy) begin
      header <= cache_header[fetch_hit_index];
    end else if (landing_header) begin
      header <= port_read_data[103:0];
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
        cache_valid[cache_victim] <= landing_fresh;
        cache_first_valid[cache_victim] <= 1'b0;
        cache_victim <= ~cache_victim;
      end else if (header_copy) begin
        cache_victim <= ~fetch_hit_index;
      end
      if (landing_item & ~landing_cache & landing_first & landing_live & landing_fresh) begin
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
    if (landing_item & ~landing_cache & landing_first & landing_live & landing_fresh) begin
      for (int way = 0; way < 2; way++) begin
        if (cache_valid[way] && (cache_row[way] == landing_row)) begin
          cache_first[way] <= port_read_data[71:0];
        end
      end
    end
  end

  // PREFETCH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 2'b00;
      prefetch_dead <= 2'b00;
      prefetch_ready <= 2'b00;
      prefetch_head <= 1'b0;
      prefetch_tail <= 1'b0;
      phase <= '0;
    end else begin
      // a dead entry leaves the conversion at once
      phase[1] <= fetch_transfer;
      for (int step = 2; step <= 7; step++) begin
        phase[step] <= phase[step - 1] & ~prefetch_dead[phase_entry[step - 1]]
                     & ~kill_prefetch[phase_entry[step - 1]];
      end
      if (phase[7] & ~prefetch_dead[phase_entry[7]]) begin
        prefetch_ready[phase_entry[7]] <= 1'b1;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (kill_prefetch[entry]) begin
          prefetch_dead[entry] <= 1'b1;
        end
      end
      if (prefetch_start | prefetch_report) begin
        prefetch_valid[prefetch_head] <= 1'b0;
        prefetch_dead[prefetch_head] <= 1'b0;
        prefetch_ready[prefetch_head] <= 1'b0;
        prefetch_head <= ~prefetch_head;
      end
      if (fetch_transfer) begin
        prefetch_valid[prefetch_tail] <= 1'b1;
        prefetch_dead[prefetch_tail] <= kill_fetch;
        prefetch_ready[prefetch_tail] <= 1'b0;
        prefetch_tail <= ~prefetch_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_entry <= {phase_entry[6:1], prefetch_tail};
    zlo_load <= {8{phase[2]}};
    pick_y <= {8{phase[1]}};
    if (fetch_transfer) begin
      prefetch_slot[prefetch_tail] <= fetch_slot;
      prefetch_gen[prefetch_tail] <= fetch_gen;
      prefetch_row[prefetch_tail] <= fetch_row;
      prefetch_rows[prefetch_tail] <= fetch_rows;
      prefetch_kz[prefetch_tail] <= record[121:120];
      prefetch_sign[prefetch_tail] <= record[122];
      prefetch_degenerate[prefetch_tail] <= record[123];
      prefetch_sx[prefetch_tail] <= record[107:96];
      prefetch_sy[prefetch_tail] <= record[119:108];
    end
  end

  // STREAM CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 2'b00;
      context_dead <= 2'b00;
      context_first_pending <= 2'b00;
      current <= 1'b0;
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
        context_dead[~current] <= kill_prefetch[prefetch_head];
        context_first_pending[~current] <= 1'b1;
        current <= ~current;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_launch | strip_launch) begin
      context_next[current] <= context_next[current] + 5'd1;
    end
    if (prefetch_start) begin
      context_slot[~current] <= prefetch_slot[prefetch_head];
      context_gen[~current] <= prefetch_gen[prefetch_head];
      context_row[~current] <= prefetch_row[prefetch_head];
      context_rows[~current] <= prefetch_rows[prefetch_head];
      context_next[~current] <= 5'd0;
      context_kz[~current] <= prefetch_kz[prefetch_head];
      context_sign[~current] <= prefetch_sign[prefetch_head];
    end
  end

  // UNUSED FIELDS
  // pair bank, END and reserved bits, the record's zero bits and the row's reserved bits
  logic unused_fields;
  assign unused_fields = ^{bq_data[31:26], bq_data[12:10], sr_data[255:191], port_read_data[127:108]};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landing_item && queue_count == 2'(READ_SLOTS) && !step_pop))
        else $error("read data queue overflow");
      assert (queue_credits <= 6'(ALPHA_ENTRIES_PER_TILE))
        else $error("alpha queue credits above the tile's entries");
      assert (buffer_credits <= 3'(HIT_BUFFER))
        else $error("hit buffer credits above the buffer depth");
    end
  end

endmodule
