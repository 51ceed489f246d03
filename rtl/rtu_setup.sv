// Ray setup: dominant axis, shear constants and segment length, written into the setup store.
module rtu_setup
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // RAY
  input  logic                  in_valid,
  input  logic [255:0]          in_ray,

  // WRITE NOTICE
  output logic                  setup_wr_valid,
  output logic [7:0]            setup_wr_slot,
  output logic [1:0]            setup_wr_gen,

  // FEEDER READS
  input  logic [TILES-1:0]      sr_req,
  input  logic [TILES-1:0][7:0] sr_slot,
  output logic [TILES-1:0]      sr_grant,
  output logic [TILES-1:0]      sr_data_valid,
  output logic [255:0]          sr_data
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
  logic [1:0]  s2_kz;
  logic        s2_sign;
  logic        s2_degenerate;
  logic [7:0]  s2_slot;
  logic [1:0]  s2_gen;
  logic [8:0]  s2_zlen_exp;
  logic [23:0] s2_mant_t;
  logic [23:0] s2_divisor_x;                   // copies of the divisor for each quotient and the product
  logic [23:0] s2_divisor_y;
  logic [23:0] s2_multiplier;
  logic [25:0] s2_divisor_triple;
  logic [23:0] s2_rem_x;
  logic [23:0] s2_rem_y;
  logic        s2_quot_x;
  logic        s2_quot_y;
  logic [3:0]  s2_shift_x;                     // right shift of the quotient, clamped
  logic [3:0]  s2_shift_y;
  logic        s2_zero_x;
  logic        s2_zero_y;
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
    s2_kz <= s1_kz;
    s2_sign <= s1_sign;
    s2_degenerate <= s1_degenerate;
    s2_slot <= s1_slot;
    s2_gen <= s1_gen;
    s2_zlen_exp <= {1'b0, s1_exp_t} + {1'b0, s1_exp_z};
    s2_mant_t <= s1_mant_t;
    s2_divisor_x <= s1_mant_z;
    s2_divisor_y <= s1_mant_z;
    s2_multiplier <= s1_mant_z;
    s2_divisor_triple <= {2'b00, s1_mant_z} + {1'b0, s1_mant_z, 1'b0};
    s2_quot_x <= (s1_mant_x >= s1_mant_z);
    s2_quot_y <= (s1_mant_y >= s1_mant_z);
    s2_rem_x <= (s1_mant_x >= s1_mant_z) ? (s1_mant_x - s1_mant_z) : s1_mant_x;
    s2_rem_y <= (s1_mant_y >= s1_mant_z) ? (s1_mant_y - s1_mant_z) : s1_mant_y;
    s2_shift_x <= (shift_x_wide > 9'd15) ? 4'd15 : shift_x_wide[3:0];
    s2_shift_y <= (shift_y_wide > 9'd15) ? 4'd15 : shift_y_wide[3:0];
    s2_zero_x <= (s1_mant_x == 24'd0);
    s2_zero_y <= (s1_mant_y == 24'd0);
    s2_sign_x <= s1_sign_x;
    s2_sign_y <= s1_sign_y;
  end

  // STAGES 3 TO 8: RADIX-4 DIVISION AND SEGMENT LENGTH PRODUCT
  logic [DIVIDE_STEPS:0]             divide_valid;
  logic [DIVIDE_STEPS:0][95:0]       divide_origin;
  logic [DIVIDE_STEPS:0][1:0]        divide_kz;
  logic [DIVIDE_STEPS:0]             divide_sign;
  logic [DIVIDE_STEPS:0]             divide_degenerate;
  logic [DIVIDE_STEPS:0][7:0]        divide_slot;
  logic [DIVIDE_STEPS:0][1:0]        divide_gen;
  logic [DIVIDE_STEPS:0][8:0]        divide_zlen_exp;
  // product so far in carry-save form, four multiplier bits a step
  logic [DIVIDE_STEPS:0][47:0]       divide_zlen_sum;
  logic [DIVIDE_STEPS:0][47:0]       divide_zlen_carry;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_mant_t;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_divisor_x;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_divisor_y;
  logic [DIVIDE_STEPS-1:0][23:0]     divide_multiplier;
  logic [DIVIDE_STEPS-1:0][25:0]     divide_divisor_triple;
  logic [DIVIDE_STEPS:0][23:0]       divide_rem_x;
  logic [DIVIDE_STEPS:0][23:0]       divide_rem_y;
  logic [DIVIDE_STEPS:0][12:0]       divide_quot_x;
  logic [DIVIDE_STEPS:0][12:0]       divide_quot_y;
  logic [DIVIDE_STEPS:0][3:0]        divide_shift_x;
  logic [DIVIDE_STEPS:0][3:0]        divide_shift_y;
  logic [DIVIDE_STEPS:0]             divide_zero_x;
  logic [DIVIDE_STEPS:0]             divide_zero_y;
  logic [DIVIDE_STEPS:0]             divide_sign_x;
  logic [DIVIDE_STEPS:0]             divide_sign_y;

  // entry 0 is stage 2
  always_comb begin
    divide_valid[0] = s2_valid;
    divide_origin[0] = s2_origin;
    divide_kz[0] = s2_kz;
    divide_sign[0] = s2_sign;
    divide_degenerate[0] = s2_degenerate;
    divide_slot[0] = s2_slot;
    divide_gen[0] = s2_gen;
    divide_zlen_exp[0] = s2_zlen_exp;
    divide_zlen_sum[0] = 48'd0;
    divide_zlen_carry[0] = 48'd0;
    divide_mant_t[0] = s2_mant_t;
    divide_divisor_x[0] = s2_divisor_x;
    divide_divisor_y[0] = s2_divisor_y;
    divide_multiplier[0] = s2_multiplier;
    divide_divisor_triple[0] = s2_divisor_triple;
    divide_rem_x[0] = s2_rem_x;
    divide_rem_y[0] = s2_rem_y;
    divide_quot_x[0] = {12'd0, s2_quot_x};
    divide_quot_y[0] = {12'd0, s2_quot_y};
    divide_shift_x[0] = s2_shift_x;
    divide_shift_y[0] = s2_shift_y;
    divide_zero_x[0] = s2_zero_x;
    divide_zero_y[0] = s2_zero_y;
    divide_sign_x[0] = s2_sign_x;
    divide_sign_y[0] = s2_sign_y;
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
    assign minus1_x = four_x - {3'd0, divide_divisor_x[step-1]};
    assign minus2_x = four_x - {2'd0, divide_divisor_x[step-1], 1'b0};
    assign minus3_x = four_x - {1'd0, divide_divisor_triple[step-1]};
    assign minus1_y = four_y - {3'd0, divide_divisor_y[step-1]};
    assign minus2_y = four_y - {2'd0, divide_divisor_y[step-1], 1'b0};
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
      divide_kz[step] <= divide_kz[step-1];
      divide_sign[step] <= divide_sign[step-1];
      divide_degenerate[step] <= divide_degenerate[step-1];
      divide_slot[step] <= divide_slot[step-1];
      divide_gen[step] <= divide_gen[step-1];
      divide_zlen_exp[step] <= divide_zlen_exp[step-1];
      divide_rem_x[step] <= next_x;
      divide_rem_y[step] <= next_y;
      divide_quot_x[step] <= {divide_quot_x[step-1][10:0], digit_x};
      divide_quot_y[step] <= {divide_quot_y[step-1][10:0], digit_y};
      divide_shift_x[step] <= divide_shift_x[step-1];
      divide_shift_y[step] <= divide_shift_y[step-1];
      divide_zero_x[step] <= divide_zero_x[step-1];
      divide_zero_y[step] <= divide_zero_y[step-1];
      divide_sign_x[step] <= divide_sign_x[step-1];
      divide_sign_y[step] <= divide_sign_y[step-1];
    end

    // four rows of the product and the running sum, reduced to two rows
    logic [5:0][47:0] row;
    logic [47:0]      first_sum;
    logic [47:0]      first_carry;
    logic [47:0]      second_sum;
    logic [47:0]      second_carry;
    logic [47:0]      third_sum;
    logic [47:0]      third_carry;

    always_comb begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        row[bit_index] = divide_multiplier[step-1][4*(step-1) + bit_index]
                       ? ({24'd0, divide_mant_t[step-1]} << (4*(step-1) + bit_index)) : 48'd0;
      end
      row[4] = divide_zlen_sum[step-1];
      row[5] = divide_zlen_carry[step-1];
      first_sum = row[0] ^ row[1] ^ row[2];
      first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      second_sum = row[3] ^ row[4] ^ row[5];
      second_carry = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
      third_sum = first_sum ^ first_carry ^ second_sum;
      third_carry = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
    end

    always_ff @(posedge clk) begin
      divide_zlen_sum[step] <= third_sum ^ third_carry ^ second_carry;
      divide_zlen_carry[step] <= ((third_sum & third_carry) | (third_sum & second_carry)
                                  | (third_carry & second_carry)) << 1;
    end

    // the last step keeps only the quotients and the product
    if (step < DIVIDE_STEPS) begin : g_operands
      always_ff @(posedge clk) begin
        divide_mant_t[step] <= divide_mant_t[step-1];
        divide_divisor_x[step] <= divide_divisor_x[step-1];
        divide_divisor_y[step] <= divide_divisor_y[step-1];
        divide_multiplier[step] <= divide_multiplier[step-1];
        divide_divisor_triple[step] <= divide_divisor_triple[step-1];
      end
    end
  end

  // STAGE 9: ALIGN THE QUOTIENTS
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
  logic [1:0]  s9_kz;
  logic        s9_sign;
  logic        s9_degenerate;
  logic [7:0]  s9_slot;
  logic [1:0]  s9_gen;
  logic [8:0]  s9_zlen_exp;
  logic [47:0] s9_zlen_mant;
  logic [13:0] s9_align_x;                     // {whole, round, sticky}
  logic [13:0] s9_align_y;
  logic        s9_clear_x;
  logic        s9_clear_y;
  logic        s9_sign_x;
  logic        s9_sign_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= divide_valid[DIVIDE_STEPS];
    end
  end

  always_ff @(posedge clk) begin
    s9_origin <= divide_origin[DIVIDE_STEPS];
    s9_kz <= divide_kz[DIVIDE_STEPS];
    s9_sign <= divide_sign[DIVIDE_STEPS];
    s9_degenerate <= divide_degenerate[DIVIDE_STEPS];
    s9_slot <= divide_slot[DIVIDE_STEPS];
    s9_gen <= divide_gen[DIVIDE_STEPS];
    s9_zlen_exp <= divide_zlen_exp[DIVIDE_STEPS];
    s9_zlen_mant <= divide_zlen_sum[DIVIDE_STEPS] + divide_zlen_carry[DIVIDE_STEPS];
    s9_align_x <= align_quotient(divide_quot_x[DIVIDE_STEPS], divide_rem_x[DIVIDE_STEPS] != 24'd0,
                                 divide_shift_x[DIVIDE_STEPS]);
    s9_align_y <= align_quotient(divide_quot_y[DIVIDE_STEPS], divide_rem_y[DIVIDE_STEPS] != 24'd0,
                                 divide_shift_y[DIVIDE_STEPS]);
    s9_clear_x <= divide_zero_x[DIVIDE_STEPS] | divide_degenerate[DIVIDE_STEPS];
    s9_clear_y <= divide_zero_y[DIVIDE_STEPS] | divide_degenerate[DIVIDE_STEPS];
    s9_sign_x <= divide_sign_x[DIVIDE_STEPS];
    s9_sign_y <= divide_sign_y[DIVIDE_STEPS];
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

  logic [190:0] record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_wr_valid <= 1'b0;
    end else begin
      setup_wr_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    setup_wr_slot <= s9_slot;
    setup_wr_gen <= s9_gen;
    record <= {s9_gen, s9_slot, s9_zlen_exp, s9_zlen_mant, s9_degenerate, s9_sign, s9_kz,
               round_shear(s9_align_y, s9_clear_y, s9_sign_y),
               round_shear(s9_align_x, s9_clear_x, s9_sign_x), s9_origin};
  end

  // READ ARBITRATION
  // Writes take the port first. A read is granted in the cycle of its request and drives the
  // macro directly, so that the registered data comes back two cycles after the grant.
  logic [2:0]       next_feeder;
  logic [2:0]       winner;
  logic             any_request;
  logic [TILES-1:0] grant;

  always_comb begin
    winner = next_feeder;
    any_request = 1'b0;
    for (int offset = TILES - 1; offset >= 0; offset--) begin
      if (sr_req[3'(next_feeder + 3'(offset))]) begin
        winner = 3'(next_feeder + 3'(offset));
        any_request = 1'b1;
      end
    end
    grant = '0;
    if (any_request && !setup_wr_valid) begin
      grant[winner] = 1'b1;
    end
  end

  assign sr_grant = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_feeder <= 3'd0;
    end else if (any_request && !setup_wr_valid) begin
      next_feeder <= winner + 3'd1;
    end
  end

  // SETUP STORE
  logic [255:0] store_read;

  rtu_sram_256x256 u_store (
    .clk        (clk),
    .enable     (setup_wr_valid | any_request),
    .write      (setup_wr_valid),
    .address    (setup_wr_valid ? setup_wr_slot : sr_slot[winner]),
    .write_data ({65'd0, record}),
    .read_data  (store_read)
  );

  // READ DATA
  logic [TILES-1:0] read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      sr_data_valid <= '0;
    end else begin
      read_pending <= grant;
      sr_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending != '0) begin
      sr_data <= store_read;
    end
  end

endmodule
