// Scan shift of the top netlist with its tiles through all of the top's chains.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;       // 100 MHz on both clocks

  logic                   clk;
  logic                   hclk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  // The last chain runs on the fabric clock, which shifts in step with the core clock.
  assign hclk = clk;

  // DUT
  // Resets are held inactive and the functional inputs at zero, since shifting must not depend on them.
  // The functional outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rtu_top u_dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (hclk),
    .hresetn          (1'b1),
    .ray_valid        (1'b0),
    .ray_ready        (),
    .ray_data         ('0),
    .pair_valid       (1'b0),
    .pair_ready       (),
    .pair_data        ('0),
    .fill_valid       (1'b0),
    .fill_ready       (),
    .fill_addr        ('0),
    .fill_data        ('0),
    .shader_req_valid (),
    .shader_req_ready (1'b0),
    .shader_req_data  (),
    .shader_rsp_valid (1'b0),
    .shader_rsp_ready (),
    .shader_rsp_data  ('0),
    .result_valid     (),
    .result_ready     (1'b0),
    .result_data      (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  scan_shift_checker #(
    .CHAINS (SCAN_CHAINS)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
