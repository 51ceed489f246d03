// Scan shift of the tile netlist through all of its chains.
module scan_shift_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;       // 100 MHz

  logic                        clk;
  logic                        rst_n;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  assign rst_n = 1'b1;

  // DUT
  // Functional inputs are held at zero, since shifting must not depend on them.
  // The functional outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  rtu_tile u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_valid     (1'b0),
    .step_first     (1'b0),
    .step_va        ('0),
    .step_vb        ('0),
    .step_meta      ('0),
    .ray_ox         ('0),
    .ray_oy         ('0),
    .ray_sx         ('0),
    .ray_sy         ('0),
    .ray_zlo        ('0),
    .ray_zhi        ('0),
    .ray_degenerate (1'b0),
    .res_valid      (),
    .res_first      (),
    .res_meta       (),
    .res_hit        (),
    .res_u          (),
    .res_v          (),
    .res_det        (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  scan_shift_checker #(
    .CHAINS (TILE_SCAN_CHAINS)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
