// Self-checking testbench of one tile alone, driven by the model's tile case set.
module rtu_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int TILE_LATENCY = 12;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_STEPS = 8192;
  localparam int MAX_ERRORS = 10;
  localparam int SCAN_CHAINS = rtu_pkg::TILE_SCAN_CHAINS;

  // DUT PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   step_valid;
  logic                   step_first;
  logic [36:0]            step_va;
  logic [36:0]            step_vb;
  logic [46:0]            step_meta;
  logic [23:0]            ray_ox;
  logic [23:0]            ray_oy;
  logic [11:0]            ray_sx;
  logic [11:0]            ray_sy;
  logic [23:0]            ray_zlo;
  logic [23:0]            ray_zhi;
  logic                   ray_degenerate;
  logic                   res_valid;
  logic                   res_first;
  logic [46:0]            res_meta;
  logic [1:0]             res_hit;
  logic [55:0]            res_u;
  logic [55:0]            res_v;
  logic [55:0]            res_det;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_va        (step_va),
    .step_vb        (step_vb),
    .step_meta      (step_meta),
    .ray_ox         (ray_ox),
    .ray_oy         (ray_oy),
    .ray_sx         (ray_sx),
    .ray_sy         (ray_sy),
    .ray_zlo        (ray_zlo),
    .ray_zhi        (ray_zhi),
    .ray_degenerate (ray_degenerate),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_meta       (res_meta),
    .res_hit        (res_hit),
    .res_u          (res_u),
    .res_v          (res_v),
    .res_det        (res_det),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "tile";
  string case_name = "";
  string case_dir = "tests/cases";
  real   period_ns = 0.709;

  // CASE SET
  logic [31:0]  case_count [0:1];
  logic [247:0] step_word [0:MAX_CYCLES-1];
  logic [255:0] result_word [0:MAX_STEPS-1];
  int           cycles = 0;
  int           steps = 0;

  // BENCH STATE
  int errors = 0;
  int cycle = 0;
  int step_next = 0;
  int step_cycle [MAX_STEPS];
  int flight [TILE_LATENCY];       // step presented in each of the last cycles, newest first, or -1
  bit reset_seen = 1'b0;
  int results_seen = 0;
  int results_dropped = 0;
  int hits_seen = 0;
  int fields_checked = 0;

  task automatic finish_fail();
    $display("BENCH FAIL");
    $fatal(1, "%0d checks failed in run %s", errors, test_name);
  endtask

  task automatic fail(string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_fail();
    end
  endtask

  function automatic string step_name(int step);
    logic [255:0] word;
    word = result_word[step];
    return $sformatf("step %0d (pair %0d row %0d, presented in cycle %0d)", step, word[255:240], word[239:232], step_cycle[step]);
  endfunction

  // CASE LOADING

  task automatic load_case();
    string base;
    base = {case_dir, "/", case_name};
    $readmemh({base, ".count.hex"}, case_count);
    cycles = int'(case_count[0]);
    steps = int'(case_count[1]);
    if ($isunknown(case_count[0]) || $isunknown(case_count[1]) || cycles <= 0 || steps <= 0) begin
      fail($sformatf("case set %s not read", base));
      finish_fail();
    end
    if (cycles > MAX_CYCLES || steps > MAX_STEPS) begin
      fail($sformatf("case set %s has %0d cycles and %0d steps, more than the bench holds", base, cycles, steps));
      finish_fail();
    end
    $readmemh({base, ".step.hex"}, step_word, 0, cycles - 1);
    $readmemh({base, ".result.hex"}, result_word, 0, steps - 1);
  endtask

  // INPUTS OF ONE CYCLE
  // Lines past the end of the step file are idle.

  task automatic drive(int line);
    logic [247:0] word;
    word = line < cycles ? step_word[line] : '0;
    rst_n = ~word[244];
    step_valid = word[243];
    step_first = word[242];
    step_va = word[241:205];
    step_vb = word[204:168];
    step_meta = word[167:121];
    ray_ox = word[120:97];
    ray_oy = word[96:73];
    ray_sx = word[72:61];
    ray_sy = word[60:49];
    ray_zlo = word[48:25];
    ray_zhi = word[24:1];
    ray_degenerate = word[0];
  endtask

  // Moves the steps in flight on by the clock edge that ends the cycle. A reset at that edge clears every
  // step still in the pipeline, including the one whose result would be presented in the next cycle.
  task automatic advance();
    if (!rst_n) begin
      for (int k = 0; k < TILE_LATENCY - 1; k++) begin
        if (flight[k] >= 0) begin
          results_dropped = results_dropped + 1;
        end
      end
      for (int k = 0; k < TILE_LATENCY; k++) begin
        flight[k] = -1;
      end
      reset_seen = 1'b1;
      return;
    end
    for (int k = TILE_LATENCY - 1; k > 0; k--) begin
      flight[k] = flight[k - 1];
    end
    flight[0] = -1;
    if (step_valid) begin
      if (step_next >= steps) begin
        fail("the step file holds more steps than the result file");
        finish_fail();
      end
      step_cycle[step_next] = cycle;
      flight[0] = step_next;
      step_next = step_next + 1;
    end
  endtask

  // RESULT CHECK
  // U, V and det are compared only where the mask of the result file marks them as defined.

  task automatic check_field(int step, string name, logic [27:0] got, logic [27:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: %s %07h, expected %07h", step_name(step), name, got, expected));
    end
    fields_checked = fields_checked + 1;
  endtask

  task automatic check_result(int step);
    logic [255:0] word;
    logic [7:0]   mask;
    word = result_word[step];
    mask = word[231:224];
    if (res_first !== word[217]) begin
      fail($sformatf("%s: res_first %b, expected %b", step_name(step), res_first, word[217]));
    end
    if (res_meta !== word[216:170]) begin
      fail($sformatf("%s: res_meta %012h, expected %012h", step_name(step), res_meta, word[216:170]));
    end
    if (res_hit !== word[169:168]) begin
      fail($sformatf("%s: res_hit %b, expected %b", step_name(step), res_hit, word[169:168]));
    end
    for (int t = 0; t < 2; t++) begin
      if (mask[3 * t]) begin
        check_field(step, $sformatf("U of triangle %0d", t), res_u[28 * t +: 28], word[112 + 28 * t +: 28]);
      end
      if (mask[3 * t + 1]) begin
        check_field(step, $sformatf("V of triangle %0d", t), res_v[28 * t +: 28], word[56 + 28 * t +: 28]);
      end
      if (mask[3 * t + 2]) begin
        check_field(step, $sformatf("det of triangle %0d", t), res_det[28 * t +: 28], word[28 * t +: 28]);
      end
    end
    results_seen = results_seen + 1;
    hits_seen = hits_seen + int'(res_hit[0] === 1'b1) + int'(res_hit[1] === 1'b1);
  endtask

  // Outputs of the current cycle. Nothing is judged before the first reset edge.
  task automatic check_cycle();
    int step;
    if (!reset_seen) begin
      return;
    end
    step = flight[TILE_LATENCY - 1];
    if (step < 0) begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid %b with no step presented %0d cycles before", res_valid, TILE_LATENCY));
      end
      return;
    end
    if (res_valid !== 1'b1) begin
      fail($sformatf("res_valid %b, expected the result of %s", res_valid, step_name(step)));
      return;
    end
    check_result(step);
  endtask

  // MAIN
  initial begin : main
    realtime high;
    realtime low;

    // SETTINGS
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("cases=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < TILE_LATENCY; k++) begin
      flight[k] = -1;
    end
    load_case();
    $display("run %s on case %s: clk %0.3f ns, %0d cycles, %0d steps", test_name, case_name, period_ns, cycles, steps);

    // TEST INPUTS AT REST
    scan_en = 1'b0;
    scan_in = '0;

    // CLOCK AND WATCHDOG
    clk = 1'b0;
    high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    fork
      begin : core_clock
        forever begin
          #(low * 1ns);
          clk = 1'b1;
          #(high * 1ns);
          clk = 1'b0;
        end
      end
      begin : watchdog
        #(real'(cycles + 4 * TILE_LATENCY) * period_ns * 1ns);
        fail($sformatf("watchdog: the run has not ended after %0d cycles", cycles + 4 * TILE_LATENCY));
        finish_fail();
      end
    join_none

    // CYCLES
    // Inputs change and outputs are read at the falling edge, half a period away from the tile's edges.
    for (cycle = 0; cycle < cycles + TILE_LATENCY + 1; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      check_cycle();
      drive(cycle);
      advance();
    end

    // TOTALS
    if (step_next != steps) begin
      fail($sformatf("%0d steps presented, the result file holds %0d", step_next, steps));
    end
    if (results_seen + results_dropped != steps) begin
      fail($sformatf("%0d results seen and %0d dropped by resets, for %0d steps", results_seen, results_dropped, steps));
    end
    $display("results %0d, dropped by resets %0d, hits %0d, U, V and det fields %0d", results_seen, results_dropped, hits_seen, fields_checked);
    if (errors > 0) begin
      finish_fail();
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
