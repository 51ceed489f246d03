// Four-state reset check of Breda-RTU: no one-bit output of rtu_top is unknown after a reset.
module rtu_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam real CLK_NS = 0.709;
  localparam real HCLK_NS = 2.5;
  localparam real RESET_NS = 10.0;             // longer of 8 clk and 4 hclk cycles
  localparam int  WATCH_CYCLES = 64;           // clk cycles checked after each release

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   hclk = 1'b0;
  logic                   hresetn;
  logic                   ray_valid;
  logic                   ray_ready;
  logic [255:0]           ray_data;
  logic                   pair_valid;
  logic                   pair_ready;
  logic [31:0]            pair_data;
  logic                   fill_valid;
  logic                   fill_ready;
  logic [10:0]            fill_addr;
  logic [127:0]           fill_data;
  logic                   shader_req_valid;
  logic                   shader_req_ready;
  logic [127:0]           shader_req_data;
  logic                   shader_rsp_valid;
  logic                   shader_rsp_ready;
  logic [31:0]            shader_rsp_data;
  logic                   result_valid;
  logic                   result_ready;
  logic [31:0]            result_data;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_data         (ray_data),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_data        (pair_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .shader_req_valid (shader_req_valid),
    .shader_req_ready (shader_req_ready),
    .shader_req_data  (shader_req_data),
    .shader_rsp_valid (shader_rsp_valid),
    .shader_rsp_ready (shader_rsp_ready),
    .shader_rsp_data  (shader_rsp_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #0.13;
    forever #(HCLK_NS / 2.0) hclk = !hclk;
  end

  // WATCHES
  bit     core_watch = 1'b0;
  bit     fabric_watch = 1'b0;
  string  phase = "start";
  int     unknowns = 0;

  always @(posedge clk) begin
    if (core_watch && $isunknown({ray_ready, pair_ready, fill_ready, shader_req_valid, shader_rsp_ready, result_valid, scan_out})) begin
      unknowns = unknowns + 1;
      $error("%s: unknown core output: ray_ready %b pair_ready %b fill_ready %b shader_req_valid %b shader_rsp_ready %b result_valid %b",
             phase, ray_ready, pair_ready, fill_ready, shader_req_valid, shader_rsp_ready, result_valid);
    end
  end

  always @(posedge hclk) begin
    if (fabric_watch && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknowns = unknowns + 1;
      $error("%s: unknown bus output: hreadyout %b hresp %b", phase, ahb_hreadyout, ahb_hresp);
    end
  end

  // SEQUENCES
  task automatic ahb_read_id();
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  task automatic reset(bit core, bit fabric, string name);
    phase = name;
    if (core) begin
      rst_n = 1'b0;
    end
    if (fabric) begin
      hresetn = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    core_watch = 1'b1;
    fabric_watch = 1'b1;
    ahb_read_id();
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
    end
  endtask

  initial begin
    // Control inputs are idle from the start, and data inputs stay unknown throughout.
    rst_n = 1'b0;
    hresetn = 1'b0;
    ray_valid = 1'b0;
    pair_valid = 1'b0;
    fill_valid = 1'b0;
    shader_req_ready = 1'b0;
    shader_rsp_valid = 1'b0;
    result_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ray_data = 'x;
    pair_data = 'x;
    fill_addr = 'x;
    fill_data = 'x;
    shader_rsp_data = 'x;
    ahb_haddr = 'x;
    ahb_hwdata = 'x;

    reset(1'b1, 1'b1, "power-up reset");
    reset(1'b1, 1'b0, "core reset");
    reset(1'b0, 1'b1, "fabric reset");
    reset(1'b1, 1'b1, "both resets");

    if (unknowns > 0) begin
      $display("RESET X FAIL: %0d unknown samples", unknowns);
      $fatal(1, "unknown outputs after reset");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
