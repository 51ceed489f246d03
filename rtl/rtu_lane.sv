// Triangle lane: transforms one new vertex a cycle and tests one triangle of the strip row.
module rtu_lane
  import rtu_pkg::*;
#(
  parameter bit SHARE_PREVIOUS = 1'b0  // share vertex A with the neighbour lane, else vertex C
)
(
  input  logic                   clk,
  input  logic                   scan_en,

  // STAGE CONTROL
  input  logic [9:0]             stage_valid,     // step held in s0 to s9
  input  logic [8:0]             stage_first,     // that step is a row 0

  // STEP FROM THE TILE INPUT REGISTER
  input  logic [VERTEX_BITS-1:0] vertex,
  input  logic [2:0][6:0]        vertex_z_copy,   // vz[6:0] again, once per shear product part
  input  logic                   triangle_valid,
  input  logic [23:0]            ray_ox,
  input  logic [23:0]            ray_oy,
  input  logic [11:0]            ray_sx,
  input  logic [11:0]            ray_sy,
  input  logic [23:0]            ray_zlo,
  input  logic [23:0]            ray_zhi,
  input  logic                   ray_degenerate,

  // VERTEX B FROM THE NEIGHBOUR LANE, S2
  input  logic [1:0][13:0]       b_x,             // two copies
  input  logic [1:0][13:0]       b_y,
  input  logic                   b_saturated,
  input  logic [12:0]            b_z,

  // OWN VERTEX FOR THE NEIGHBOUR LANE, S2
  output logic [1:0][13:0]       share_x,
  output logic [1:0][13:0]       share_y,
  output logic                   share_saturated,
  output logic [12:0]            share_z,

  // EDGE W FROM THE NEIGHBOUR LANE
  input  logic [21:0]            w_high,          // s3, W = w_high * 128 + w_low
  input  logic [21:0]            w_low,
  input  logic [27:0]            w_s4,
  input  logic [27:0]            w_s5,
  input  logic [27:0]            w_s6,

  // OWN EDGE U
  output logic [21:0]            u_high,
  output logic [21:0]            u_low,
  output logic [27:0]            u_s4,
  output logic [27:0]            u_s5,
  output logic [27:0]            u_s6,
  output logic [27:0]            u_s7,

  // RESULT, S10
  output logic                   hit,
  output logic [27:0]            u,
  output logic [27:0]            v,
  output logic [28:0]            det
);

  // CLOCK GATES
  // Data of stage n loads with the step leaving stage n-1; ray constants load only with a row 0.
  logic [10:1] data_clk;
  logic [9:1]  const_clk;

  for (genvar n = 1; n <= 10; n++) begin : g_data_gate
    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[n-1]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[n])
    );
  end

  for (genvar n = 1; n <= 9; n++) begin : g_const_gate
    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[n-1] & stage_first[n-1]),
      .test_enable (scan_en),
      .gated_clk   (const_clk[n])
    );
  end

  // SPLIT PRODUCTS
  // The wide operand of each product is cut in parts of 7 to 11 bits, and each part reads its own copy
  // of the narrow operand, so that no register bit drives more than one short row of partial products.
  function automatic logic signed [19:0] shear_product(logic [11:0] shear, logic [7:0] piece_for_low, logic [7:0] piece_for_high);
    logic signed [14:0] low_part;
    logic signed [13:0] high_part;
    low_part = $signed({1'b0, shear[5:0]}) * $signed(piece_for_low);
    high_part = $signed(shear[11:6]) * $signed(piece_for_high);
    return 20'(low_part) + 20'($signed({high_part, 6'd0}));
  endfunction

  function automatic logic signed [21:0] vertex_product(logic [13:0] multiplicand, logic [7:0] piece_for_low, logic [7:0] piece_for_high);
    logic signed [15:0] low_part;
    logic signed [14:0] high_part;
    low_part = $signed({1'b0, multiplicand[6:0]}) * $signed(piece_for_low);
    high_part = $signed(multiplicand[13:7]) * $signed(piece_for_high);
    return 22'(low_part) + 22'($signed({high_part, 7'd0}));
  endfunction

  function automatic logic signed [33:0] edge_times_piece(logic [27:0] edge_value, logic [2:0][5:0] piece);
    logic signed [16:0] low_part;
    logic signed [15:0] middle_part;
    logic signed [14:0] high_part;
    low_part = $signed({1'b0, edge_value[9:0]}) * $signed(piece[0]);
    middle_part = $signed({1'b0, edge_value[18:10]}) * $signed(piece[1]);
    high_part = $signed(edge_value[27:19]) * $signed(piece[2]);
    return 34'(low_part) + 34'($signed({middle_part, 10'd0})) + 34'($signed({high_part, 19'd0}));
  endfunction

  function automatic logic signed [31:0] edge_times_small_piece(logic [27:0] edge_value, logic [2:0][3:0] piece);
    logic signed [14:0] low_part;
    logic signed [13:0] middle_part;
    logic signed [12:0] high_part;
    low_part = $signed({1'b0, edge_value[9:0]}) * $signed(piece[0]);
    middle_part = $signed({1'b0, edge_value[18:10]}) * $signed(piece[1]);
    high_part = $signed(edge_value[27:19]) * $signed(piece[2]);
    return 32'(low_part) + 32'($signed({middle_part, 10'd0})) + 32'($signed({high_part, 19'd0}));
  endfunction

  function automatic logic signed [29:0] bound_times_piece(logic [21:0] bound, logic [7:0] piece_for_low, logic [7:0] piece_for_high);
    logic signed [19:0] low_half;
    logic signed [18:0] high_half;
    low_half = $signed({1'b0, bound[10:0]}) * $signed(piece_for_low);
    high_half = $signed(bound[21:11]) * $signed(piece_for_high);
    return 30'(low_half) + 30'($signed({high_half, 11'd0}));
  endfunction

  // S1 TRANSFORM, LOW SHEAR PRODUCT
  // X + 1024 with X = 1024 * vx - 4 * ox - sx * vz, and vz[6:0] taken here.
  logic [11:0]        vertex_x;
  logic [11:0]        vertex_y;
  logic [12:0]        vertex_z;
  logic signed [19:0] shear_x_low;
  logic signed [19:0] shear_y_low;
  logic signed [27:0] x_partial;
  logic signed [27:0] y_partial;
  logic signed [21:0] zlo_clamped;
  logic signed [21:0] zhi_clamped;

  assign vertex_x = vertex[11:0];
  assign vertex_y = vertex[23:12];
  assign vertex_z = vertex[36:24];

  assign shear_x_low = shear_product(ray_sx, {1'b0, vertex_z[6:0]}, {1'b0, vertex_z_copy[0]});
  assign shear_y_low = shear_product(ray_sy, {1'b0, vertex_z_copy[1]}, {1'b0, vertex_z_copy[2]});
  assign x_partial = $signed({6'd0, vertex_x, 10'd0}) - $signed({ray_ox[23], ray_ox[23], ray_ox, 2'd0}) + 28'sd1024 - 28'(shear_x_low);
  assign y_partial = $signed({6'd0, vertex_y, 10'd0}) - $signed({ray_oy[23], ray_oy[23], ray_oy, 2'd0}) + 28'sd1024 - 28'(shear_y_low);

  // For every hit 256 * T / det lies between 256 times the least and the greatest vz of the triangle, so
  // within -2**20 to 2**20 - 256. Clamping zlo and zhi to just outside that range changes no comparison
  // and shortens the range products.
  always_comb begin
    if ($signed(ray_zlo) < -24'sd1048576) begin
      zlo_clamped = -22'sd1048576;
    end else if ($signed(ray_zlo) > 24'sd1048575) begin
      zlo_clamped = 22'sd1048575;
    end else begin
      zlo_clamped = ray_zlo[21:0];
    end
    if ($signed(ray_zhi) < -24'sd1048577) begin
      zhi_clamped = -22'sd1048577;
    end else if ($signed(ray_zhi) > 24'sd1048575) begin
      zhi_clamped = 22'sd1048575;
    end else begin
      zhi_clamped = ray_zhi[21:0];
    end
  end

  logic signed [27:0] s1_x_partial;
  logic signed [27:0] s1_y_partial;
  logic [12:0]        s1_z;
  logic [1:0][5:0]    s1_z_high_x;                 // z[12:7] for each shear product part
  logic [1:0][5:0]    s1_z_high_y;
  logic               s1_enabled;

  always_ff @(posedge data_clk[1]) begin
    s1_x_partial <= x_partial;
    s1_y_partial <= y_partial;
    s1_z <= vertex_z;
    s1_z_high_x <= {2{vertex_z[12:7]}};
    s1_z_high_y <= {2{vertex_z[12:7]}};
    s1_enabled <= triangle_valid & ~stage_first[0] & ~ray_degenerate;
  end

  logic signed [11:0] s1_sx;
  logic signed [11:0] s1_sy;
  logic signed [21:0] s1_zlo;
  logic signed [21:0] s1_zhi;

  always_ff @(posedge const_clk[1]) begin
    s1_sx <= ray_sx;
    s1_sy <= ray_sy;
    s1_zlo <= zlo_clamped;
    s1_zhi <= zhi_clamped;
  end

  // S2 TRANSFORM, HIGH SHEAR PRODUCT AND ROUNDING
  logic signed [19:0] shear_x_high;
  logic signed [19:0] shear_y_high;
  logic signed [27:0] x_biased;
  logic signed [27:0] y_biased;
  logic [13:0]        x_rounded;
  logic [13:0]        y_rounded;
  logic               x_saturated;
  logic               y_saturated;

  assign shear_x_high = shear_product(s1_sx, {{2{s1_z_high_x[0][5]}}, s1_z_high_x[0]}, {{2{s1_z_high_x[1][5]}}, s1_z_high_x[1]});
  assign shear_y_high = shear_product(s1_sy, {{2{s1_z_high_y[0][5]}}, s1_z_high_y[0]}, {{2{s1_z_high_y[1][5]}}, s1_z_high_y[1]});
  assign x_biased = s1_x_partial - 28'($signed({shear_x_high, 7'd0}));
  assign y_biased = s1_y_partial - 28'($signed({shear_y_high, 7'd0}));

  // A biased value with zero in its low 11 bits was a tie, which rounds to the even neighbour.
  assign x_rounded = {x_biased[24:12], x_biased[11] & (x_biased[10:0] != 11'd0)};
  assign y_rounded = {y_biased[24:12], y_biased[11] & (y_biased[10:0] != 11'd0)};
  assign x_saturated = (x_biased[27:24] != {4{x_biased[24]}});
  assign y_saturated = (y_biased[27:24] != {4{y_biased[24]}});

  // C feeds U, its copies feed V, and the share copies feed the neighbour lane. A is C of the step
  // before, so it survives gaps between the steps of a pair.
  logic signed [13:0] s2_c_x;
  logic signed [13:0] s2_c_y;
  logic               s2_c_saturated;
  logic signed [12:0] s2_c_z;
  logic [1:0][13:0]   s2_c_copy_x;
  logic [1:0][13:0]   s2_c_copy_y;
  logic signed [13:0] s2_a_x;
  logic signed [13:0] s2_a_y;
  logic               s2_a_saturated;
  logic signed [12:0] s2_a_z;
  logic [1:0][13:0]   s2_share_x;
  logic [1:0][13:0]   s2_share_y;
  logic               s2_enabled;

  always_ff @(posedge data_clk[2]) begin
    s2_c_x <= x_rounded;
    s2_c_y <= y_rounded;
    s2_c_saturated <= x_saturated | y_saturated;
    s2_c_z <= s1_z;
    s2_c_copy_x <= {2{x_rounded}};
    s2_c_copy_y <= {2{y_rounded}};
    s2_a_x <= s2_c_x;
    s2_a_y <= s2_c_y;
    s2_a_saturated <= s2_c_saturated;
    s2_a_z <= s2_c_z;
    s2_share_x <= {2{SHARE_PREVIOUS ? s2_c_x : x_rounded}};
    s2_share_y <= {2{SHARE_PREVIOUS ? s2_c_y : y_rounded}};
    s2_enabled <= s1_enabled;
  end

  logic signed [21:0] s2_zlo;
  logic signed [21:0] s2_zhi;

  always_ff @(posedge const_clk[2]) begin
    s2_zlo <= s1_zlo;
    s2_zhi <= s1_zhi;
  end

  assign share_x = s2_share_x;
  assign share_y = s2_share_y;
  assign share_saturated = SHARE_PREVIOUS ? s2_a_saturated : s2_c_saturated;
  assign share_z = SHARE_PREVIOUS ? s2_a_z : s2_c_z;

  // S3 EDGE PRODUCTS
  // U = Cx * By - Cy * Bx is split on B and V = Ax * Cy - Ay * Cx on C, into 7-bit halves.
  logic signed [21:0] u_high_next;
  logic signed [21:0] u_low_next;
  logic signed [21:0] v_high_next;
  logic signed [21:0] v_low_next;

  assign u_high_next = vertex_product(s2_c_x, {b_y[0][13], b_y[0][13:7]}, {b_y[1][13], b_y[1][13:7]}) - vertex_product(s2_c_y, {b_x[0][13], b_x[0][13:7]}, {b_x[1][13], b_x[1][13:7]});
  assign u_low_next = vertex_product(s2_c_x, {1'b0, b_y[0][6:0]}, {1'b0, b_y[1][6:0]}) - vertex_product(s2_c_y, {1'b0, b_x[0][6:0]}, {1'b0, b_x[1][6:0]});
  assign v_high_next = vertex_product(s2_a_x, {s2_c_copy_y[0][13], s2_c_copy_y[0][13:7]}, {s2_c_copy_y[1][13], s2_c_copy_y[1][13:7]}) - vertex_product(s2_a_y, {s2_c_copy_x[0][13], s2_c_copy_x[0][13:7]}, {s2_c_copy_x[1][13], s2_c_copy_x[1][13:7]});
  assign v_low_next = vertex_product(s2_a_x, {1'b0, s2_c_copy_y[0][6:0]}, {1'b0, s2_c_copy_y[1][6:0]}) - vertex_product(s2_a_y, {1'b0, s2_c_copy_x[0][6:0]}, {1'b0, s2_c_copy_x[1][6:0]});

  logic signed [21:0] s3_u_high;
  logic signed [21:0] s3_u_low;
  logic signed [21:0] s3_v_high;
  logic signed [21:0] s3_v_low;
  logic signed [12:0] s3_a_z;
  logic signed [12:0] s3_b_z;
  logic signed [12:0] s3_c_z;
  logic               s3_enabled;

  always_ff @(posedge data_clk[3]) begin
    s3_u_high <= u_high_next;
    s3_u_low <= u_low_next;
    s3_v_high <= v_high_next;
    s3_v_low <= v_low_next;
    s3_a_z <= s2_a_z;
    s3_b_z <= b_z;
    s3_c_z <= s2_c_z;
    s3_enabled <= s2_enabled & ~(s2_a_saturated | b_saturated | s2_c_saturated);
  end

  logic signed [21:0] s3_zlo;
  logic signed [21:0] s3_zhi;

  always_ff @(posedge const_clk[3]) begin
    s3_zlo <= s2_zlo;
    s3_zhi <= s2_zhi;
  end

  assign u_high = s3_u_high;
  assign u_low = s3_u_low;

  // S4 EDGE SUMS AND DETERMINANT
  logic signed [27:0] u_next;
  logic signed [27:0] v_next;
  logic signed [28:0] det_next;

  assign u_next = {s3_u_high[20:0], 7'd0} + 28'(s3_u_low);
  assign v_next = {s3_v_high[20:0], 7'd0} + 28'(s3_v_low);
  assign det_next = {s3_u_high, 7'd0} + 29'(s3_u_low) + {s3_v_high, 7'd0} + 29'(s3_v_low) + {$signed(w_high), 7'd0} + 29'($signed(w_low));

  logic signed [27:0] s4_u;
  logic signed [27:0] s4_v;
  logic signed [28:0] s4_det;
  logic [1:0]         s4_det_sign;                 // det[28] again, one per half of |det|
  logic signed [12:0] s4_a_z;
  logic signed [12:0] s4_b_z;
  logic signed [12:0] s4_c_z;
  logic [1:0][4:0]    s4_a_z_copy;
  logic [1:0][4:0]    s4_b_z_copy;
  logic [1:0][4:0]    s4_c_z_copy;
  logic               s4_enabled;

  always_ff @(posedge data_clk[4]) begin
    s4_u <= u_next;
    s4_v <= v_next;
    s4_det <= det_next;
    s4_det_sign <= {2{det_next[28]}};
    s4_a_z <= s3_a_z;
    s4_b_z <= s3_b_z;
    s4_c_z <= s3_c_z;
    s4_a_z_copy <= {2{s3_a_z[4:0]}};
    s4_b_z_copy <= {2{s3_b_z[4:0]}};
    s4_c_z_copy <= {2{s3_c_z[4:0]}};
    s4_enabled <= s3_enabled;
  end

  logic signed [21:0] s4_zlo;
  logic signed [21:0] s4_zhi;

  always_ff @(posedge const_clk[4]) begin
    s4_zlo <= s3_zlo;
    s4_zhi <= s3_zhi;
  end

  assign u_s4 = s4_u;

  // S5 INSIDE TEST AND FIRST DISTANCE PRODUCTS
  // T = U * Az + V * Bz + W * Cz is summed over s5 to s7 with z taken in pieces of 5, 4 and 4 bits. It is
  // exact modulo 2**41, which holds every T of a triangle that passes the inside test. Zero edges count
  // on both sides.
  logic               u_zero;
  logic               v_zero;
  logic               w_zero;
  logic               inside_edges;
  logic signed [33:0] t_u_5;
  logic signed [33:0] t_v_5;
  logic signed [33:0] t_w_5;
  logic signed [35:0] t_next_5;
  logic [27:0]        det_negated;
  logic [27:0]        det_magnitude;

  assign u_zero = (s4_u == 28'd0);
  assign v_zero = (s4_v == 28'd0);
  assign w_zero = (w_s4 == 28'd0);
  assign inside_edges = (~s4_u[27] & ~s4_v[27] & ~w_s4[27]) | ((s4_u[27] | u_zero) & (s4_v[27] | v_zero) & (w_s4[27] | w_zero));

  assign t_u_5 = edge_times_piece(s4_u, {{1'b0, s4_a_z_copy[1]}, {1'b0, s4_a_z_copy[0]}, {1'b0, s4_a_z[4:0]}});
  assign t_v_5 = edge_times_piece(s4_v, {{1'b0, s4_b_z_copy[1]}, {1'b0, s4_b_z_copy[0]}, {1'b0, s4_b_z[4:0]}});
  assign t_w_5 = edge_times_piece(w_s4, {{1'b0, s4_c_z_copy[1]}, {1'b0, s4_c_z_copy[0]}, {1'b0, s4_c_z[4:0]}});
  assign t_next_5 = 36'(t_u_5) + 36'(t_v_5) + 36'(t_w_5);

  // |det| is below 2**28 because det is twice the area of a triangle in the 14-bit square.
  assign det_negated = 28'(-s4_det);
  assign det_magnitude = {s4_det_sign[1] ? det_negated[27:14] : s4_det[27:14], s4_det_sign[0] ? det_negated[13:0] : s4_det[13:0]};

  logic signed [35:0] s5_t;
  logic signed [27:0] s5_u;
  logic signed [27:0] s5_v;
  logic signed [28:0] s5_det;
  logic signed [7:0]  s5_a_z;                      // z[12:5]
  logic signed [7:0]  s5_b_z;
  logic signed [7:0]  s5_c_z;
  logic [1:0][3:0]    s5_a_z_copy;                 // z[8:5]
  logic [1:0][3:0]    s5_b_z_copy;
  logic [1:0][3:0]    s5_c_z_copy;
  logic               s5_live;
  logic               s5_negative;
  logic [27:0]        s5_det_magnitude;

  always_ff @(posedge data_clk[5]) begin
    s5_t <= t_next_5;
    s5_u <= s4_u;
    s5_v <= s4_v;
    s5_det <= s4_det;
    s5_a_z <= s4_a_z[12:5];
    s5_b_z <= s4_b_z[12:5];
    s5_c_z <= s4_c_z[12:5];
    s5_a_z_copy <= {2{s4_a_z[8:5]}};
    s5_b_z_copy <= {2{s4_b_z[8:5]}};
    s5_c_z_copy <= {2{s4_c_z[8:5]}};
    s5_live <= s4_enabled & inside_edges & (s4_det != 29'd0);
    s5_negative <= s4_det[28];
    s5_det_magnitude <= det_magnitude;
  end

  logic signed [21:0] s5_zlo;
  logic signed [21:0] s5_zhi;

  always_ff @(posedge const_clk[5]) begin
    s5_zlo <= s4_zlo;
    s5_zhi <= s4_zhi;
  end

  assign u_s5 = s5_u;

  // S6 SECOND DISTANCE PRODUCTS
  // The 7-bit pieces of |det| read by s7 to s10 are kept in four copies, one per half product.
  logic signed [33:0] t_u_6;
  logic signed [33:0] t_v_6;
  logic signed [33:0] t_w_6;
  logic signed [40:0] t_next_6;

  assign t_u_6 = edge_times_piece(s5_u, {{2'd0, s5_a_z_copy[1]}, {2'd0, s5_a_z_copy[0]}, {2'd0, s5_a_z[3:0]}});
  assign t_v_6 = edge_times_piece(s5_v, {{2'd0, s5_b_z_copy[1]}, {2'd0, s5_b_z_copy[0]}, {2'd0, s5_b_z[3:0]}});
  assign t_w_6 = edge_times_piece(w_s5, {{2'd0, s5_c_z_copy[1]}, {2'd0, s5_c_z_copy[0]}, {2'd0, s5_c_z[3:0]}});
  assign t_next_6 = 41'(s5_t) + 41'($signed({t_u_6 + t_v_6 + t_w_6, 5'd0}));

  logic signed [40:0] s6_t;
  logic signed [27:0] s6_u;
  logic signed [27:0] s6_v;
  logic signed [28:0] s6_det;
  logic signed [3:0]  s6_a_z;                      // z[12:9]
  logic signed [3:0]  s6_b_z;
  logic signed [3:0]  s6_c_z;
  logic [1:0][3:0]    s6_a_z_copy;
  logic [1:0][3:0]    s6_b_z_copy;
  logic [1:0][3:0]    s6_c_z_copy;
  logic [3:0][6:0]    s6_piece;
  logic [20:0]        s6_det_magnitude;            // pieces still to come
  logic               s6_live;
  logic [1:0]         s6_negative;                 // one per half of T in s8

  always_ff @(posedge data_clk[6]) begin
    s6_t <= t_next_6;
    s6_u <= s5_u;
    s6_v <= s5_v;
    s6_det <= s5_det;
    s6_a_z <= s5_a_z[7:4];
    s6_b_z <= s5_b_z[7:4];
    s6_c_z <= s5_c_z[7:4];
    s6_a_z_copy <= {2{s5_a_z[7:4]}};
    s6_b_z_copy <= {2{s5_b_z[7:4]}};
    s6_c_z_copy <= {2{s5_c_z[7:4]}};
    s6_piece <= {4{s5_det_magnitude[6:0]}};
    s6_det_magnitude <= s5_det_magnitude[27:7];
    s6_live <= s5_live;
    s6_negative <= {2{s5_negative}};
  end

  logic signed [21:0] s6_zlo;
  logic signed [21:0] s6_zhi;

  always_ff @(posedge const_clk[6]) begin
    s6_zlo <= s5_zlo;
    s6_zhi <= s5_zhi;
  end

  assign u_s6 = s6_u;

  // S7 LAST DISTANCE PRODUCTS AND FIRST RANGE PRODUCTS
  // near = 256 * T' - zlo * |det| and far = zhi * |det| - 256 * T' with T' = sign * T, so a hit needs only
  // both signs clear. Each stage keeps the bits above the next piece, as the bits below it are final.
  // Sum bits below the next piece are dropped, and only the sign of the last sums is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] t_next_7;
  logic signed [31:0] t_u_7;
  logic signed [31:0] t_v_7;
  logic signed [31:0] t_w_7;
  logic signed [29:0] near_next_7;
  logic signed [29:0] far_next_7;
  logic signed [43:0] near_next_8;
  logic signed [43:0] far_next_8;
  logic signed [36:0] near_next_9;
  logic signed [36:0] far_next_9;
  logic signed [29:0] near_final;
  logic signed [29:0] far_final;
  /* verilator lint_on UNUSEDSIGNAL */

  assign t_u_7 = edge_times_small_piece(s6_u, {s6_a_z_copy[1], s6_a_z_copy[0], s6_a_z});
  assign t_v_7 = edge_times_small_piece(s6_v, {s6_b_z_copy[1], s6_b_z_copy[0], s6_b_z});
  assign t_w_7 = edge_times_small_piece(w_s6, {s6_c_z_copy[1], s6_c_z_copy[0], s6_c_z});
  assign t_next_7 = s6_t + {t_u_7 + t_v_7 + t_w_7, 9'd0};
  assign near_next_7 = -30'(bound_times_piece(s6_zlo, {1'b0, s6_piece[0]}, {1'b0, s6_piece[1]}));
  assign far_next_7 = 30'(bound_times_piece(s6_zhi, {1'b0, s6_piece[2]}, {1'b0, s6_piece[3]}));

  logic signed [40:0] s7_t;
  logic signed [22:0] s7_near;                     // near[29:7]
  logic signed [22:0] s7_far;
  logic signed [27:0] s7_u;
  logic signed [27:0] s7_v;
  logic signed [28:0] s7_det;
  logic [3:0][6:0]    s7_piece;
  logic [13:0]        s7_det_magnitude;
  logic               s7_live;
  logic [1:0]         s7_negative;                 // one per half of T

  always_ff @(posedge data_clk[7]) begin
    s7_t <= t_next_7;
    s7_near <= near_next_7[29:7];
    s7_far <= far_next_7[29:7];
    s7_u <= s6_u;
    s7_v <= s6_v;
    s7_det <= s6_det;
    s7_piece <= {4{s6_det_magnitude[6:0]}};
    s7_det_magnitude <= s6_det_magnitude[20:7];
    s7_live <= s6_live;
    s7_negative <= s6_negative;
  end

  logic signed [21:0] s7_zlo;
  logic signed [21:0] s7_zhi;

  always_ff @(posedge const_clk[7]) begin
    s7_zlo <= s6_zlo;
    s7_zhi <= s6_zhi;
  end

  assign u_s7 = s7_u;

  // S8 TO S10 RANGE PRODUCTS
  // In units of 2**7 here, 256 * T' = 2 * (T ^ sign) + 2 * sign.
  logic signed [43:0] t_scaled;

  assign t_scaled = 44'($signed({s7_t ^ {{21{s7_negative[1]}}, {20{s7_negative[0]}}}, 1'b0})) + {42'd0, s7_negative[0], 1'b0};
  assign near_next_8 = 44'(s7_near) + t_scaled - 44'(bound_times_piece(s7_zlo, {1'b0, s7_piece[0]}, {1'b0, s7_piece[1]}));
  assign far_next_8 = 44'(s7_far) - t_scaled + 44'(bound_times_piece(s7_zhi, {1'b0, s7_piece[2]}, {1'b0, s7_piece[3]}));

  logic signed [36:0] s8_near;                     // near[50:14]
  logic signed [36:0] s8_far;
  logic signed [27:0] s8_u;
  logic signed [27:0] s8_v;
  logic signed [28:0] s8_det;
  logic [3:0][6:0]    s8_piece;
  logic [6:0]         s8_det_magnitude;
  logic               s8_live;

  always_ff @(posedge data_clk[8]) begin
    s8_near <= near_next_8[43:7];
    s8_far <= far_next_8[43:7];
    s8_u <= s7_u;
    s8_v <= s7_v;
    s8_det <= s7_det;
    s8_piece <= {4{s7_det_magnitude[6:0]}};
    s8_det_magnitude <= s7_det_magnitude[13:7];
    s8_live <= s7_live;
  end

  logic signed [21:0] s8_zlo;
  logic signed [21:0] s8_zhi;

  always_ff @(posedge const_clk[8]) begin
    s8_zlo <= s7_zlo;
    s8_zhi <= s7_zhi;
  end

  assign near_next_9 = s8_near - 37'(bound_times_piece(s8_zlo, {1'b0, s8_piece[0]}, {1'b0, s8_piece[1]}));
  assign far_next_9 = s8_far + 37'(bound_times_piece(s8_zhi, {1'b0, s8_piece[2]}, {1'b0, s8_piece[3]}));

  logic signed [29:0] s9_near;                     // near[50:21]
  logic signed [29:0] s9_far;
  logic signed [27:0] s9_u;
  logic signed [27:0] s9_v;
  logic signed [28:0] s9_det;
  logic [3:0][6:0]    s9_piece;
  logic               s9_live;

  always_ff @(posedge data_clk[9]) begin
    s9_near <= near_next_9[36:7];
    s9_far <= far_next_9[36:7];
    s9_u <= s8_u;
    s9_v <= s8_v;
    s9_det <= s8_det;
    s9_piece <= {4{s8_det_magnitude}};
    s9_live <= s8_live;
  end

  logic signed [21:0] s9_zlo;
  logic signed [21:0] s9_zhi;

  always_ff @(posedge const_clk[9]) begin
    s9_zlo <= s8_zlo;
    s9_zhi <= s8_zhi;
  end

  // S10 SIGN TESTS AND HIT
  assign near_final = s9_near - bound_times_piece(s9_zlo, {1'b0, s9_piece[0]}, {1'b0, s9_piece[1]});
  assign far_final = s9_far + bound_times_piece(s9_zhi, {1'b0, s9_piece[2]}, {1'b0, s9_piece[3]});

  logic               s10_hit;
  logic signed [27:0] s10_u;
  logic signed [27:0] s10_v;
  logic signed [28:0] s10_det;

  always_ff @(posedge data_clk[10]) begin
    s10_hit <= s9_live & ~near_final[29] & ~far_final[29];
    s10_u <= s9_u;
    s10_v <= s9_v;
    s10_det <= s9_det;
  end

  assign hit = s10_hit;
  assign u = s10_u;
  assign v = s10_v;
  assign det = s10_det;

endmodule
