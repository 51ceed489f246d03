// Triangle tile: LANES lanes testing the triangles of one strip row per cycle.
module rtu_tile
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // STEP
  input  logic                        step_valid,
  input  logic                        step_first,
  input  logic [VERTEX_BITS-1:0]      step_va,
  input  logic [VERTEX_BITS-1:0]      step_vb,
  input  logic [META_BITS-1:0]        step_meta,

  // RAY CONSTANTS
  input  logic [23:0]                 ray_ox,
  input  logic [23:0]                 ray_oy,
  input  logic [11:0]                 ray_sx,
  input  logic [11:0]                 ray_sy,
  input  logic [23:0]                 ray_zlo,
  input  logic [23:0]                 ray_zhi,
  input  logic                        ray_degenerate,

  // RESULT
  output logic                        res_valid,
  output logic                        res_first,
  output logic [META_BITS-1:0]        res_meta,
  output logic [LANES-1:0]            res_hit,
  output logic [LANES*BARY_BITS-1:0]  res_u,
  output logic [LANES*BARY_BITS-1:0]  res_v,
  output logic [LANES*BARY_BITS-1:0]  res_det,

  // TEST
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_STAGES = 10;

  // INPUT REGISTER
  logic                          in_valid;
  logic                          in_first;
  logic [VERTEX_BITS-1:0]        in_va;
  logic [VERTEX_BITS-1:0]        in_vb;
  logic [2:0][6:0]               in_va_z_copy;          // vz[6:0] again, for the shear product parts
  logic [2:0][6:0]               in_vb_z_copy;
  logic [META_BITS-1:0]          in_meta;
  logic                          step_clk;
  logic                          ray_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= step_valid;
    end
  end

  rtu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    in_first <= step_first;
    in_va <= step_va;
    in_vb <= step_vb;
    in_va_z_copy <= {3{step_va[30:24]}};
    in_vb_z_copy <= {3{step_vb[30:24]}};
    in_meta <= step_meta;
  end

  // Each lane gets its own copy of the ray constants to keep their fanout low.
  rtu_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (step_valid & step_first),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  logic [LANES-1:0][23:0]        in_ray_ox;
  logic [LANES-1:0][23:0]        in_ray_oy;
  logic [LANES-1:0][11:0]        in_ray_sx;
  logic [LANES-1:0][11:0]        in_ray_sy;
  logic [LANES-1:0][23:0]        in_ray_zlo;
  logic [LANES-1:0][23:0]        in_ray_zhi;
  logic [LANES-1:0]              in_ray_degenerate;

  always_ff @(posedge ray_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_ray_ox[lane] <= ray_ox;
      in_ray_oy[lane] <= ray_oy;
      in_ray_sx[lane] <= ray_sx;
      in_ray_sy[lane] <= ray_sy;
      in_ray_zlo[lane] <= ray_zlo;
      in_ray_zhi[lane] <= ray_zhi;
      in_ray_degenerate[lane] <= ray_degenerate;
    end
  end

  // STEP PIPELINE
  logic [LANE_STAGES:0]          stage_valid;
  logic [LANE_STAGES:0]          stage_first;
  logic [LANE_STAGES:0][META_BITS-1:0] stage_meta;

  assign stage_valid[0] = in_valid;
  assign stage_first[0] = in_first;
  assign stage_meta[0] = in_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[LANE_STAGES:1] <= '0;
    end else begin
      stage_valid[LANE_STAGES:1] <= stage_valid[LANE_STAGES-1:0];
    end
  end

  for (genvar n = 1; n <= LANE_STAGES; n++) begin : g_stage
    logic                 stage_clk;
    logic                 first_q;
    logic [META_BITS-1:0] meta_q;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[n-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      first_q <= stage_first[n-1];
      meta_q <= stage_meta[n-1];
    end

    assign stage_first[n] = first_q;
    assign stage_meta[n] = meta_q;
  end

  // LANES
  // Lane 0 tests (v[2k-2], v[2k-1], v[2k]) and lane 1 tests (v[2k-1], v[2k], v[2k+1]). The edge
  // (v[2k-1], v[2k]) is U of lane 0 and W of lane 1. W of lane 0 is U of lane 1 one row earlier,
  // which lane 1 holds one stage further down.
  logic [1:0][13:0]        share0_x;
  logic [1:0][13:0]        share0_y;
  logic                    share0_saturated;
  logic [12:0]             share0_z;
  logic [1:0][13:0]        share1_x;
  logic [1:0][13:0]        share1_y;
  logic                    share1_saturated;
  logic [12:0]             share1_z;
  logic [21:0]             lane0_u_high;
  logic [21:0]             lane0_u_low;
  logic [27:0]             lane0_u_s4;
  logic [27:0]             lane0_u_s5;
  logic [27:0]             lane1_u_s4;
  logic [27:0]             lane1_u_s5;
  logic [27:0]             lane0_u_s6;
  logic [27:0]             lane1_u_s6;
  logic [27:0]             lane1_u_s7;
  logic [LANES-1:0]        lane_hit;
  logic [LANES-1:0][27:0]  lane_u;
  logic [LANES-1:0][27:0]  lane_v;
  logic [LANES-1:0][28:0]  lane_det;

  /* verilator lint_off PINCONNECTEMPTY */
  // Lane 1 reads U of lane 0 from s3 to s6, lane 0 reads U of lane 1 from s4 to s7.
  rtu_lane #(
    .SHARE_PREVIOUS (1'b0)
  ) u_lane0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid[LANE_STAGES-1:0]),
    .stage_first     (stage_first[LANE_STAGES-2:0]),
    .vertex          (in_va),
    .vertex_z_copy   (in_va_z_copy),
    .triangle_valid  (in_meta[43]),
    .ray_ox          (in_ray_ox[0]),
    .ray_oy          (in_ray_oy[0]),
    .ray_sx          (in_ray_sx[0]),
    .ray_sy          (in_ray_sy[0]),
    .ray_zlo         (in_ray_zlo[0]),
    .ray_zhi         (in_ray_zhi[0]),
    .ray_degenerate  (in_ray_degenerate[0]),
    .b_x             (share1_x),
    .b_y             (share1_y),
    .b_saturated     (share1_saturated),
    .b_z             (share1_z),
    .share_x         (share0_x),
    .share_y         (share0_y),
    .share_saturated (share0_saturated),
    .share_z         (share0_z),
    .w_high          ({lane1_u_s4[27], lane1_u_s4[27:7]}),
    .w_low           ({15'd0, lane1_u_s4[6:0]}),
    .w_s4            (lane1_u_s5),
    .w_s5            (lane1_u_s6),
    .w_s6            (lane1_u_s7),
    .u_high          (lane0_u_high),
    .u_low           (lane0_u_low),
    .u_s4            (lane0_u_s4),
    .u_s5            (lane0_u_s5),
    .u_s6            (lane0_u_s6),
    .u_s7            (),
    .hit             (lane_hit[0]),
    .u               (lane_u[0]),
    .v               (lane_v[0]),
    .det             (lane_det[0])
  );

  rtu_lane #(
    .SHARE_PREVIOUS (1'b1)
  ) u_lane1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid[LANE_STAGES-1:0]),
    .stage_first     (stage_first[LANE_STAGES-2:0]),
    .vertex          (in_vb),
    .vertex_z_copy   (in_vb_z_copy),
    .triangle_valid  (in_meta[45]),
    .ray_ox          (in_ray_ox[1]),
    .ray_oy          (in_ray_oy[1]),
    .ray_sx          (in_ray_sx[1]),
    .ray_sy          (in_ray_sy[1]),
    .ray_zlo         (in_ray_zlo[1]),
    .ray_zhi         (in_ray_zhi[1]),
    .ray_degenerate  (in_ray_degenerate[1]),
    .b_x             (share0_x),
    .b_y             (share0_y),
    .b_saturated     (share0_saturated),
    .b_z             (share0_z),
    .share_x         (share1_x),
    .share_y         (share1_y),
    .share_saturated (share1_saturated),
    .share_z         (share1_z),
    .w_high          (lane0_u_high),
    .w_low           (lane0_u_low),
    .w_s4            (lane0_u_s4),
    .w_s5            (lane0_u_s5),
    .w_s6            (lane0_u_s6),
    .u_high          (),
    .u_low           (),
    .u_s4            (lane1_u_s4),
    .u_s5            (lane1_u_s5),
    .u_s6            (lane1_u_s6),
    .u_s7            (lane1_u_s7),
    .hit             (lane_hit[1]),
    .u               (lane_u[1]),
    .v               (lane_v[1]),
    .det             (lane_det[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUT REGISTER
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[LANE_STAGES];
    end
  end

  rtu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[LANE_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_first <= stage_first[LANE_STAGES];
    res_meta <= stage_meta[LANE_STAGES];
    for (int lane = 0; lane < LANES; lane++) begin
      res_hit[lane] <= lane_hit[lane];
      res_u[lane*BARY_BITS +: BARY_BITS] <= lane_u[lane];
      res_v[lane*BARY_BITS +: BARY_BITS] <= lane_v[lane];
      res_det[lane*BARY_BITS +: BARY_BITS] <= lane_det[lane][BARY_BITS-1:0];
    end
  end

  // TEST
  // Scan chains are stitched in the layout flow, which replaces this tie.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
