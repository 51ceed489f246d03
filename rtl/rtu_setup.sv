// Ray setup into the setup store, and the shared conversion of each pair's ray to its leaf grid.
module rtu_setup
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // RAY
  input  logic                    in_valid,
  input  logic [255:0]            in_ray,

  // WRITE NOTICE
  output logic                    setup_wr_valid,
  output logic [7:0]              setup_wr_slot,
  output logic [1:0]              setup_wr_gen,

  // CONVERSION REQUESTS
  input  logic [TILES-1:0]        cv_req,
  input  logic [TILES-1:0][7:0]   cv_slot,
  input  logic [TILES-1:0][103:0] cv_header,
  output logic [TILES-1:0]        cv_grant,
  output logic [TILES-1:0]        cv_valid,
  output logic [123:0]            cv_data
);

  // Quotient steps after the first: six radix-4 digits give 13 quotient bits.
  localparam int DIVIDE_STEPS = 6;

  // RAY FIELDS
  logic [2:0][31:0] origin;
  logic [2:0][31:0] direction;
  logic [31:0]      tmax;
  logic [2:0][30:0] magnitude;
  logic [2:0]       direction_zero;
  logic             any_infinite;
  logic             tmax_negative;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = in_ray[32*axis +: 32];
      direction[axis] = in_ray[96 + 32*axis +: 32];
      direction_zero[axis] = (direction[axis][30:23] == 8'd0);
      magnitude[axis] = direction_zero[axis] ? 31'd0 : direction[axis][30:0];
    end
    tmax = in_ray[223:192];
    any_infinite = (tmax[30:23] == 8'hff);
    for (int axis = 0; axis < 3; axis++) begin
      any_infinite = any_infinite | (origin[axis][30:23] == 8'hff) | (direction[axis][30:23] == 8'hff);
    end
    tmax_negative = tmax[31] & (tmax[30:23] != 8'd0);
  end

  // DOMINANT AXIS
  logic       z_over_x;
  logic       z_over_y;
  logic       y_over_x;
  logic [1:0] axis_z;
  logic [1:0] axis_x;
  logic [1:0] axis_y;

  assign z_over_x = (magnitude[2] >= magnitude[0]);
  assign z_over_y = (magnitude[2] >= magnitude[1]);
  assign y_over_x = (magnitude[1] >= magnitude[0]);

  always_comb begin
    if (z_over_x && z_over_y) begin
      axis_z = 2'd2;
      axis_x = 2'd0;
      axis_y = 2'd1;
    end else if (y_over_x) begin
      axis_z = 2'd1;
      axis_x = 2'd2;
      axis_y = 2'd0;
    end else begin
      axis_z = 2'd0;
      axis_x = 2'd1;
      axis_y = 2'd2;
    end
  end

  // STAGE 1: CLASSIFY
  logic        s1_valid;
  logic [95:0] s1_origin;
  logic [1:0]  s1_kz;
  logic        s1_sign;
  logic        s1_degenerate;
  logic [7:0]  s1_slot;
  logic [1:0]  s1_gen;
  logic [23:0] s1_mant_z;
  logic [7:0]  s1_exp_z;
  logic [23:0] s1_mant_x;
  logic [7:0]  s1_exp_x;
  logic        s1_sign_x;
  logic [23:0] s1_mant_y;
  logic [7:0]  s1_exp_y;
  logic        s1_sign_y;
  logic [23:0] s1_mant_t;
  logic [7:0]  s1_exp_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_origin <= {origin[axis_z], origin[axis_y], origin[axis_x]};
    s1_kz <= axis_z;
    s1_sign <= direction[axis_z][31];
    s1_degenerate <= any_infinite | tmax_negative | direction_zero[axis_z];
    s1_slot <= in_ray[231:224];
    s1_gen <= in_ray[233:232];
    s1_mant_z <= direction_zero[axis_z] ? 24'd0 : {1'b1, direction[axis_z][22:0]};
    s1_exp_z <= direction[axis_z][30:23];
    s1_mant_x <= direction_zero[axis_x] ? 24'd0 : {1'b1, direction[axis_x][22:0]};
    s1_exp_x <= direction[axis_x][30:23];
    s1_sign_x <= direction[axis_x][31];
    s1_mant_y <= direction_zero[axis_y] ? 24'd0 : {1'b1, direction[axis_y][22:0]};
    s1_exp_y <= direction[axis_y][30:23];
    s1_sign_y <= direction[axis_y][31];
    s1_mant_t <= (tmax[30:23] == 8'd0) ? 24'd0 : {1'b1, tmax[22:0]};
    s1_exp_t <= tmax[30:23];
  end

  // STAGE 2: FIRST QUOTIENT BIT
  logic [8:0] shift_x_wide;
  logic [8:0] shift_y_wide;

  assign shift_x_wide = {1'b0, s1_exp_z} - {1'b0, s1_exp_x};
  assign shift_y_wide = {1'b0, s1_exp_z} - {1'b0, s1_exp_y};

  logic        s2_valid;
  logic [95:0] s2_origin;
  logic [3:0]  s2_flags;                       // {degenerate, sign, kz}
  logic [9:0]  s2_name;                        // {gen, slot}
  logic [8:0]  s2_zlen_exp;
  logic [23:0] s2_mant_t;
  logic [23:0] s2_divisor;
  logic [25:0] s2_divisor_triple;
  logic [23:0] s2_rem_x;
  logic [23:0] s2_rem_y;
  logic        s2_quot_x;
  logic        s2_quot_y;
  logic [3:0]  s2_shift_x;                     // right shift of the quotient, clamped
  logic [3:0]  s2_shift_y;
  logic        s2_clear_x;                     // shear forced to zero
  logic        s2_clear_y;
  logic        s2_sign_x;
  logic        s2_sign_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_origin <= s1_origin;
    s2_flags <= {s1_degenerate, s1_sign, s1_kz};
    s2_name <= {s1_gen, s1_slot};
    s2_zlen_exp <= {1'b0, s1_exp_t} + {1'b0, s1_exp_z};
    s2_mant_t <= s1_mant_t;
    s2_divisor <= s1_mant_z;
    s2_divisor_triple <= {2'b00, s1_mant_z} + {1'b0, s1_mant_z, 1'b0};
    s2_quot_x <= (s1_mant_x >= s1_mant_z);
    s2_quot_y <= (s1_mant_y >= s1_mant_z);
    s2_rem_x <= (s1_mant_x >= s1_mant_z) ? (s1_mant_x - s1_mant_z) : s1_mant_x;
    s2_rem_y <= (s1_mant_y >= s1_mant_z) ? (s1_mant_y - s1_mant_z) : s1_mant_y;
    s2_shift_x <= (shift_x_wide > 9'd15) ? 4'd15 : shift_x_wide[3:0];
    s2_shift_y <= (shift_y_wide > 9'd15) ? 4'd15 : shift_y_wide[3:0];
    s2_clear_x <= (s1_mant_x == 24'd0) | s1_degenerate;
    s2_clear_y <= (s1_mant_y == 24'd0) | s1_degenerate;
    s2_sign_x <= s1_sign_x;
    s2_sign_y <= s1_sign_y;
  end

  // STAGES 3 TO 8: RADIX-4 DIVISION
  // Fields that are only copied ride along once. The divisor and the tmax significand also serve the segment
  // length product, which starts beside the last step.
  logic [DIVIDE_STEPS:0]             divide_valid;
  logic [DIVIDE_STEPS:0][95:0]       divide_origin;
  logic [DIVIDE_STEPS:0][3:0]        divide_flags;
  logic [DIVIDE_STEPS:0][9:0]        divide_name;
  logic [DIVIDE_STEPS:0][8:0]        divide_zlen_exp;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_mant_t;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_divisor;
  logic [DIVIDE_STEPS-1:0][25:0]     divide_divisor_triple;
  logic [DIVIDE_STEPS:0][23:0]       divide_rem_x;
  logic [DIVIDE_STEPS:0][23:0]       divide_rem_y;
  logic [DIVIDE_STEPS:0][12:0]       divide_quot_x;
  logic [DIVIDE_STEPS:0][12:0]       divide_quot_y;
  logic [DIVIDE_STEPS:0][3:0]        divide_shift_x;
  logic [DIVIDE_STEPS:0][3:0]        divide_shift_y;
  logic [DIVIDE_STEPS:0][1:0]        divide_clear;
  logic [DIVIDE_STEPS:0][1:0]        divide_sign;

  // entry 0 is stage 2
  always_comb begin
    divide_valid[0] = s2_valid;
    divide_origin[0] = s2_origin;
    divide_flags[0] = s2_flags;
    divide_name[0] = s2_name;
    divide_zlen_exp[0] = s2_zlen_exp;
    divide_mant_t[0] = s2_mant_t;
    divide_divisor[0] = s2_divisor;
    divide_divisor_triple[0] = s2_divisor_triple;
    divide_rem_x[0] = s2_rem_x;
    divide_rem_y[0] = s2_rem_y;
    divide_quot_x[0] = {12'd0, s2_quot_x};
    divide_quot_y[0] = {12'd0, s2_quot_y};
    divide_shift_x[0] = s2_shift_x;
    divide_shift_y[0] = s2_shift_y;
    divide_clear[0] = {s2_clear_y, s2_clear_x};
    divide_sign[0] = {s2_sign_y, s2_sign_x};
  end

  for (genvar step = 1; step <= DIVIDE_STEPS; step++) begin : g_divide
    logic [26:0] four_x;
    logic [26:0] four_y;
    logic [26:0] minus1_x;
    logic [26:0] minus2_x;
    logic [26:0] minus3_x;
    logic [26:0] minus1_y;
    logic [26:0] minus2_y;
    logic [26:0] minus3_y;
    logic        unused_difference;
    logic [1:0]  digit_x;
    logic [1:0]  digit_y;
    logic [23:0] next_x;
    logic [23:0] next_y;

    assign four_x = {1'b0, divide_rem_x[step-1], 2'b00};
    assign four_y = {1'b0, divide_rem_y[step-1], 2'b00};
    assign minus1_x = four_x - {3'd0, divide_divisor[step-1]};
    assign minus2_x = four_x - {2'd0, divide_divisor[step-1], 1'b0};
    assign minus3_x = four_x - {1'd0, divide_divisor_triple[step-1]};
    assign minus1_y = four_y - {3'd0, divide_divisor[step-1]};
    assign minus2_y = four_y - {2'd0, divide_divisor[step-1], 1'b0};
    assign minus3_y = four_y - {1'd0, divide_divisor_triple[step-1]};
    assign unused_difference = ^{minus1_x[25:24], minus2_x[25:24], minus3_x[25:24],
                                 minus1_y[25:24], minus2_y[25:24], minus3_y[25:24]};

    always_comb begin
      if (!minus3_x[26]) begin
        digit_x = 2'd3;
        next_x = minus3_x[23:0];
      end else if (!minus2_x[26]) begin
        digit_x = 2'd2;
        next_x = minus2_x[23:0];
      end else if (!minus1_x[26]) begin
        digit_x = 2'd1;
        next_x = minus1_x[23:0];
      end else begin
        digit_x = 2'd0;
        next_x = four_x[23:0];
      end
      if (!minus3_y[26]) begin
        digit_y = 2'd3;
        next_y = minus3_y[23:0];
      end else if (!minus2_y[26]) begin
        digit_y = 2'd2;
        next_y = minus2_y[23:0];
      end else if (!minus1_y[26]) begin
        digit_y = 2'd1;
        next_y = minus1_y[23:0];
      end else begin
        digit_y = 2'd0;
        next_y = four_y[23:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_valid[step] <= 1'b0;
      end else begin
        divide_valid[step] <= divide_valid[step-1];
      end
    end

    always_ff @(posedge clk) begin
      divide_origin[step] <= divide_origin[step-1];
      divide_flags[step] <= divide_flags[step-1];
      divide_name[step] <= divide_name[step-1];
      divide_zlen_exp[step] <= divide_zlen_exp[step-1];
      divide_rem_x[step] <= next_x;
      divide_rem_y[step] <= next_y;
      divide_quot_x[step] <= {divide_quot_x[step-1][10:0], digit_x};
      divide_quot_y[step] <= {divide_quot_y[step-1][10:0], digit_y};
      divide_shift_x[step] <= divide_shift_x[step-1];
      divide_shift_y[step] <= divide_shift_y[step-1];
      divide_clear[step] <= divide_clear[step-1];
      divide_sign[step] <= divide_sign[step-1];
    end

    // the last step keeps only the quotients
    if (step < DIVIDE_STEPS) begin : g_triple
      always_ff @(posedge clk) begin
        divide_mant_t[step] <= divide_mant_t[step-1];
        divide_divisor[step] <= divide_divisor[step-1];
        divide_divisor_triple[step] <= divide_divisor_triple[step-1];
      end
    end
  end

  // STAGE 8: SEGMENT LENGTH PARTIAL PRODUCTS
  // The divisor for the products is a copy of its own, loaded beside the one of the last divide step, so that
  // the step's subtractors keep their load. Each partial product takes six divisor bits.
  logic [23:0]      product_divisor;
  logic [3:0][29:0] s8_partial;

  always_ff @(posedge clk) begin
    product_divisor <= divide_divisor[DIVIDE_STEPS-2];
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      s8_partial[part] <= {6'd0, divide_mant_t[DIVIDE_STEPS-1]} * {24'd0, product_divisor[6*part +: 6]};
    end
  end

  // STAGE 9: ALIGN THE QUOTIENTS, SEGMENT LENGTH HALF PRODUCTS
  // The quotient is scaled by 2**-(shift + 2), giving the whole part and its rounding bits.
  function automatic logic [13:0] align_quotient(
    input logic [12:0] quotient,
    input logic        remainder_nonzero,
    input logic [3:0]  shift
  );
    logic [17:0] wide;
    logic [11:0] whole;
    logic [17:0] below;
    wide = {5'd0, quotient};
    whole = 12'(wide >> ({1'b0, shift} + 5'd2));
    below = wide & ((18'd1 << ({1'b0, shift} + 5'd1)) - 18'd1);
    align_quotient = {whole, wide[{1'b0, shift} + 5'd1], (below != 18'd0) | remainder_nonzero};
  endfunction

  logic        s9_valid;
  logic [95:0] s9_origin;
  logic [3:0]  s9_flags;
  logic [9:0]  s9_name;
  logic [8:0]  s9_zlen_exp;
  logic [35:0] s9_product_low;                 // tmax significand times the low half of the divisor
  logic [35:0] s9_product_high;
  logic [13:0] s9_align_x;                     // {whole, round, sticky}
  logic [13:0] s9_align_y;
  logic [1:0]  s9_clear;
  logic [1:0]  s9_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= divide_valid[DIVIDE_STEPS];
    end
  end

  always_ff @(posedge clk) begin
    s9_origin <= divide_origin[DIVIDE_STEPS];
    s9_flags <= divide_flags[DIVIDE_STEPS];
    s9_name <= divide_name[DIVIDE_STEPS];
    s9_zlen_exp <= divide_zlen_exp[DIVIDE_STEPS];
    s9_product_low <= {6'd0, s8_partial[0]} + {s8_partial[1], 6'd0};
    s9_product_high <= {6'd0, s8_partial[2]} + {s8_partial[3], 6'd0};
    s9_align_x <= align_quotient(divide_quot_x[DIVIDE_STEPS], divide_rem_x[DIVIDE_STEPS] != 24'd0,
                                 divide_shift_x[DIVIDE_STEPS]);
    s9_align_y <= align_quotient(divide_quot_y[DIVIDE_STEPS], divide_rem_y[DIVIDE_STEPS] != 24'd0,
                                 divide_shift_y[DIVIDE_STEPS]);
    s9_clear <= divide_clear[DIVIDE_STEPS];
    s9_sign <= divide_sign[DIVIDE_STEPS];
  end

  // STAGE 10: ROUND AND WRITE
  // A degenerate ray gets zero shear constants.
  function automatic logic [11:0] round_shear(
    input logic [13:0] align,
    input logic        clear,
    input logic        negative
  );
    logic [11:0] magnitude_out;
    magnitude_out = align[13:2] + {11'd0, align[1] & (align[0] | align[2])};
    if (clear) begin
      round_shear = 12'd0;
    end else if (negative) begin
      round_shear = 12'd0 - magnitude_out;
    end else begin
      round_shear = magnitude_out;
    end
  endfunction

  logic [47:0]  zlen_mant;
  logic [190:0] record;

  assign zlen_mant = {12'd0, s9_product_low} + {s9_product_high, 12'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_wr_valid <= 1'b0;
    end else begin
      setup_wr_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    setup_wr_slot <= s9_name[7:0];
    setup_wr_gen <= s9_name[9:8];
    record <= {s9_name, s9_zlen_exp, zlen_mant, s9_flags,
               round_shear(s9_align_y, s9_clear[1], s9_sign[1]),
               round_shear(s9_align_x, s9_clear[0], s9_sign[0]), s9_origin};
  end

  // CONVERSION GRANT
  // The macro inputs are registered and writes take the port first, so no request is granted in the cycle
  // before a write. Feeders take turns: the mask holds the feeders after the last one granted, and the
  // lowest requester within it wins, or else the lowest requester of all.
  logic [TILES-1:0] turn_mask;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] winner_hot;
  logic [2:0]       winner;
  logic             any_request;
  logic             granted;
  logic [7:0]       request_slot;

  always_comb begin
    candidates = ((cv_req & turn_mask) != '0) ? (cv_req & turn_mask) : cv_req;
    winner_hot = candidates & (~candidates + TILES'(1));
    any_request = (cv_req != '0);
    granted = any_request & ~s9_valid;
    cv_grant = granted ? winner_hot : '0;
    winner = 3'd0;
    request_slot = 8'd0;
    for (int f = 0; f < TILES; f++) begin
      if (winner_hot[f]) begin
        winner = 3'(f);
        request_slot = request_slot | cv_slot[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= '1;
    end else if (granted) begin
      turn_mask <= ~((winner_hot << 1) - TILES'(1));
    end
  end

  // SETUP STORE
  // The address register is placed beside the macro. The read data arrives late, so it is registered before
  // any logic.
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [255:0] store_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= s9_valid | granted;
      store_write <= s9_valid;
    end
    store_address <= s9_valid ? s9_name[7:0] : request_slot;
  end

  rtu_sram_256x256 u_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data ({65'd0, record}),
    .read_data  (store_read)
  );

  // STORE ACCESS
  logic         c0_valid;
  logic [2:0]   c0_feeder;
  logic         read_valid;
  logic [2:0]   read_feeder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      c0_valid <= granted;
      read_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_feeder <= winner;
    read_feeder <= c0_feeder;
  end

  // RECORD AND HEADER
  // The feeder holds its header through the second cycle after the grant, so it is taken here with the
  // record.
  logic              stored_valid;
  logic [2:0]        stored_feeder;
  logic [180:0]      stored_record;
  logic [103:0]      stored_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stored_feeder <= read_feeder;
    stored_record <= store_read[180:0];
    stored_header <= cv_header[read_feeder];
  end

  // CONVERSION STAGE 1: TERMS
  logic [1:0]       record_kz;
  logic [7:0]       grid_exp;
  logic [2:0][31:0] anchor_word;

  assign record_kz = stored_record[121:120];
  assign grid_exp = stored_header[103:96];

  // anchor permutation, the same as the one of the origin in the record
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      int source;
      source = (record_kz == 2'd2) ? axis : ((axis + 32'(record_kz) + 1) % 3);
      anchor_word[axis] = stored_header[32*source +: 32];
    end
  end

  // Terms 0 to 2 are the origin on x, y and z, terms 3 to 5 the anchor on the same axes.
  // The left shift that puts 2**(8-e) scaling at bit 25 is split: the low three bits here,
  // the byte shift in the next stage. Each term also keeps the OR of each byte of its
  // moved significand for the sticky bit.
  logic [5:0][31:0] term_word;
  logic [5:0][30:0] term_moved;
  logic [5:0][2:0]  term_bytes;
  logic [5:0][2:0]  term_sticky;
  logic [5:0]       term_negative;
  logic [5:0]       term_saturate;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      term_word[axis] = stored_record[32*axis +: 32];
      term_word[3 + axis] = anchor_word[axis];
    end
    for (int term = 0; term < 6; term++) begin
      logic [9:0]  amount;
      logic [7:0]  exponent;
      logic        zero;
      logic [23:0] mant;
      exponent = term_word[term][30:23];
      amount = {2'b00, exponent} - {{2{grid_exp[7]}}, grid_exp} - 10'd117;
      zero = (exponent == 8'd0) | ((exponent != 8'hff) & amount[9]);
      mant = zero ? 24'd0 : {1'b1, term_word[term][22:0]};
      term_moved[term] = {7'd0, mant} << amount[2:0];
      term_bytes[term] = amount[5:3];
      for (int part = 0; part < 3; part++) begin
        term_sticky[term][part] = (term_moved[term][8*part +: 8] != 8'd0);
      end
      term_negative[term] = ~zero & term_word[term][31];
      term_saturate[term] = (exponent == 8'hff) | ((exponent != 8'd0) & ~amount[9] & (amount > 10'd48));
    end
  end

  logic [47:0]  zlen_record;
  logic [10:0]  zlen_amount;

  assign zlen_record = stored_record[171:124];
  assign zlen_amount = {2'b00, stored_record[180:172]} - {{3{grid_exp[7]}}, grid_exp} - 11'd292;

  logic              c1_valid;
  logic [2:0]        c1_feeder;
  logic [5:0][30:0]  c1_moved;
  logic [5:0][2:0]   c1_bytes;
  logic [5:0][2:0]   c1_sticky;
  logic [5:0]        c1_negative;
  logic [5:0]        c1_saturate;
  logic [47:0]       c1_zlen_mant;
  logic [1:0]        c1_zlen_mode;             // 0 zero, 1 right shift, 2 left shift, 3 beyond range
  logic [5:0]        c1_zlen_shift;
  logic [5:0]        c1_zlen_zeros;            // trailing zeros of the significand, 48 when zero
  logic [27:0]       c1_ray;                   // {degenerate, s, kz, sy, sx}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_feeder <= stored_feeder;
    c1_moved <= term_moved;
    c1_bytes <= term_bytes;
    c1_sticky <= term_sticky;
    c1_negative <= term_negative;
    c1_saturate <= term_saturate;
    c1_ray <= stored_record[123:96];
    c1_zlen_mant <= zlen_record;
    if (zlen_record == 48'd0) begin
      c1_zlen_mode <= 2'd0;
    end else if (!zlen_amount[10] && zlen_amount > 11'd2) begin
      c1_zlen_mode <= 2'd3;
    end else if (!zlen_amount[10]) begin
      c1_zlen_mode <= 2'd2;
    end else if (zlen_amount < 11'h7ce) begin
      c1_zlen_mode <= 2'd0;
    end else begin
      c1_zlen_mode <= 2'd1;
    end
    // a right shift by d is kept as d - 1, the position of its rounding bit
    if (!zlen_amount[10]) begin
      c1_zlen_shift <= zlen_amount[5:0];
    end else begin
      c1_zlen_shift <= 6'd63 - zlen_amount[5:0];
    end
    c1_zlen_zeros <= 6'd48;
    for (int position = 47; position >= 0; position--) begin
      if (zlen_record[position]) begin
        c1_zlen_zeros <= 6'(position);
      end
    end
  end

  // CONVERSION STAGE 2: BYTE SHIFTS AND GRID DIFFERENCES
  // Each term is kept as its signed value base + carry, so that the two roundings and the
  // difference share one sum. A term that reads as zero has a zero significand and sign.
  function automatic logic [48:0] term_base(
    input logic [46:0] whole,
    input logic        saturate,
    input logic        negative
  );
    if (saturate) begin
      term_base = {{2{negative}}, {47{~negative}}};
    end else begin
      term_base = {{2{negative}}, whole ^ {47{negative}}};
    end
  endfunction

  logic [5:0][48:0] base;
  logic [5:0]       carry;

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      logic [47:0] shifted;                    // bits 71:24 of the moved significand
      logic        sticky;
      shifted = 48'(({41'd0, c1_moved[term]} << {c1_bytes[term], 3'b000}) >> 24);
      case (c1_bytes[term])
        3'd0: sticky = |c1_sticky[term];
        3'd1: sticky = |c1_sticky[term][1:0];
        3'd2: sticky = c1_sticky[term][0];
        default: sticky = 1'b0;
      endcase
      base[term] = term_base(shifted[47:1], c1_saturate[term], c1_negative[term]);
      carry[term] = ~c1_saturate[term] & ((shifted[0] & (sticky | shifted[1])) ^ c1_negative[term]);
    end
  end

  // segment length term
  logic [47:0] zlen_right;
  logic [49:0] zlen_left;
  logic        zlen_below;

  assign zlen_right = c1_zlen_mant >> c1_zlen_shift;
  assign zlen_left = {2'b00, c1_zlen_mant} << c1_zlen_shift[1:0];
  // bits below the rounding bit are nonzero when the lowest set bit lies below it
  assign zlen_below = (c1_zlen_zeros < c1_zlen_shift);

  logic             c2_valid;
  logic [2:0]       c2_feeder;
  logic [2:0][48:0] c2_difference;
  logic [50:0]      c2_zlen;                 // before rounding
  logic             c2_zlen_round;
  logic             c2_zlen_beyond;
  logic [27:0]      c2_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_feeder <= c1_feeder;
    c2_ray <= c1_ray;
    for (int axis = 0; axis < 3; axis++) begin
      c2_difference[axis] <= base[axis] + ~base[3 + axis] + {48'd0, carry[axis]} + {48'd0, ~carry[3 + axis]};
    end
    c2_zlen_beyond <= (c1_zlen_mode == 2'd3);
    // The rounding increment is added as the carry into the sum of stage 4, to take it off the shifter.
    c2_zlen_round <= (c1_zlen_mode == 2'd1) && zlen_right[0] && (zlen_below || zlen_right[1]);
    case (c1_zlen_mode)
      2'd1: c2_zlen <= {4'd0, zlen_right[47:1]};
      2'd2: c2_zlen <= {1'b0, zlen_left};
      default: c2_zlen <= 51'd0;
    endcase
  end

  // CONVERSION STAGE 3: SATURATE, MOVE TO THE MIDDLE PLANE
  localparam logic [48:0] MIDDLE = 49'd524288;        // 2048 grid units in 2**-8

  function automatic logic [47:0] saturate48(input logic [48:0] value);
    if (!value[48] && value[47]) begin
      saturate48 = {1'b0, {47{1'b1}}};
    end else if (value[48] && !value[47]) begin
      saturate48 = {1'b1, 47'd0};
    end else begin
      saturate48 = value[47:0];
    end
  endfunction

  // radix-4 digits of -shear: {negative, double, single} per digit
  function automatic logic [17:0] shear_digits(input logic [11:0] shear);
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] window;
      window = {shear[2*digit + 1], shear[2*digit], (digit == 0) ? 1'b0 : shear[2*digit - 1]};
      shear_digits[3*digit] = (window == 3'b001) | (window == 3'b010) | (window == 3'b101) | (window == 3'b110);
      shear_digits[3*digit + 1] = (window == 3'b011) | (window == 3'b100);
      shear_digits[3*digit + 2] = ~window[2] & (window != 3'b000);
    end
  endfunction

  logic [47:0] grid_z;
  logic [48:0] moved;

  assign grid_z = saturate48(c2_difference[2]);
  assign moved = c2_ray[26] ? (MIDDLE - {grid_z[47], grid_z}) : ({grid_z[47], grid_z} - MIDDLE);

  logic             c3_valid;
  logic [2:0]       c3_feeder;
  logic [1:0][47:0] c3_grid;                   // x and y
  logic [47:0]      c3_zlo_wide;
  logic [50:0]      c3_zlen;
  logic             c3_zlen_round;
  logic             c3_zlen_beyond;
  logic [1:0][17:0] c3_digits;
  logic [27:0]      c3_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_feeder <= c2_feeder;
    c3_ray <= c2_ray;
    c3_grid[0] <= saturate48(c2_difference[0]);
    c3_grid[1] <= saturate48(c2_difference[1]);
    c3_zlo_wide <= saturate48(moved);
    c3_zlen <= c2_zlen;
    c3_zlen_round <= c2_zlen_round;
    c3_zlen_beyond <= c2_zlen_beyond;
    c3_digits[0] <= shear_digits(c2_ray[11:0]);
    c3_digits[1] <= shear_digits(c2_ray[23:12]);
  end

  // CONVERSION STAGE 4: SHEAR PRODUCTS IN CARRY-SAVE FORM, SEGMENT
  function automatic logic [123:0] compress(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Sign extension is replaced by an inverted top bit and a constant, which keeps the upper
  // columns of the sum short. The constant also holds the rounding half at bit 9.
  localparam logic [61:0] SIGN_CONSTANT = 62'd0 - (62'd1 << 49) - (62'd1 << 51) - (62'd1 << 53) - (62'd1 << 55)
                                        - (62'd1 << 57) - (62'd1 << 59) - (62'd1 << 57);

  function automatic logic [61:0] saturate24_source(input logic [47:0] value);
    saturate24_source = {{14{value[47]}}, value};
  endfunction

  function automatic logic [23:0] saturate24(input logic [61:0] value);
    if (value[61] && (value[60:23] != {38{1'b1}})) begin
      saturate24 = 24'h800000;
    end else if (!value[61] && (value[60:23] != 38'd0)) begin
      saturate24 = 24'h7fffff;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  logic [1:0][61:0] sheared_sum;
  logic [1:0][61:0] sheared_carry;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [49:0]      single;
      logic [7:0][61:0] operand;
      logic [61:0]      correction;
      logic [123:0]     level1_a;
      logic [123:0]     level1_b;
      logic [123:0]     level2_a;
      logic [123:0]     level2_b;
      logic [123:0]     level3;
      logic [123:0]     level4;
      single = {{2{c3_zlo_wide[47]}}, c3_zlo_wide};
      correction = SIGN_CONSTANT | 62'd512;
      for (int digit = 0; digit < 6; digit++) begin
        logic [49:0] partial;
        logic        pick_single;
        logic        pick_double;
        logic        negative;
        pick_single = c3_digits[axis][3*digit];
        pick_double = c3_digits[axis][3*digit + 1];
        negative = c3_digits[axis][3*digit + 2];
        partial = ((pick_single ? single : 50'd0) | (pick_double ? {single[48:0], 1'b0} : 50'd0)) ^ {50{negative}};
        correction[2*digit] = negative;
        operand[digit] = 62'({~partial[49], partial[48:0]} << (2*digit));
      end
      operand[6] = {4'd0, ~c3_grid[axis][47], c3_grid[axis][46:0], 10'd0};
      operand[7] = correction;
      level1_a = compress(operand[0], operand[1], operand[2]);
      level1_b = compress(operand[3], operand[4], operand[5]);
      level2_a = compress(level1_a[123:62], level1_a[61:0], level1_b[123:62]);
      level2_b = compress(level1_b[61:0], operand[6], operand[7]);
      level3 = compress(level2_a[123:62], level2_a[61:0], level2_b[123:62]);
      level4 = compress(level3[123:62], level3[61:0], level2_b[61:0]);
      sheared_sum[axis] = level4[123:62];
      sheared_carry[axis] = level4[61:0];
    end
  end

  logic [61:0] zhi_sum;

  assign zhi_sum = saturate24_source(c3_zlo_wide) + {11'd0, c3_zlen} + {61'd0, c3_zlen_round};

  logic             c4_valid;
  logic [2:0]       c4_feeder;
  logic [1:0][61:0] c4_sum;
  logic [1:0][61:0] c4_carry;
  logic [23:0]      c4_zlo;
  logic [23:0]      c4_zhi;
  logic [27:0]      c4_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    c4_feeder <= c3_feeder;
    c4_ray <= c3_ray;
    c4_sum <= sheared_sum;
    c4_carry <= sheared_carry;
    c4_zlo <= saturate24(saturate24_source(c3_zlo_wide));
    c4_zhi <= c3_zlen_beyond ? 24'h7fffff : saturate24(zhi_sum);
  end

  // CONVERSION STAGE 5: ROUND THE SHEARED ORIGIN
  // The sum holds the rounding half, so an exact tie shows as zero low bits and clears the last bit.
  logic [1:0][23:0] sheared_rounded;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [61:0] total;
      total = c4_sum[axis] + c4_carry[axis];
      sheared_rounded[axis] = saturate24({{10{total[61]}}, total[61:11], total[10] & (total[9:0] != 10'd0)});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cv_valid <= '0;
    end else begin
      cv_valid <= '0;
      if (c4_valid) begin
        cv_valid[c4_feeder] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cv_data <= {c4_ray[27], c4_ray[25:24], c4_ray[26], c4_zhi, c4_zlo, c4_ray[23:0], sheared_rounded[1], sheared_rounded[0]};
  end

  // UNUSED FIELDS
  // the record's slot, gen and zero bits, and the header's reserved bits are not needed here
  logic unused_fields;
  assign unused_fields = ^{store_read[255:181]};

endmodule
