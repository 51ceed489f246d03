// AHB-Lite registers on the fabric clock, with a handshake crossing to the core counters.
module rtu_regs
  import rtu_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,      // fabric reset, released on hclk
  input  logic                  clk,
  input  logic                  rst_n,        // synchronized core reset

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // CORE EVENTS
  input  logic                  pair_error,
  input  logic                  alpha_error,
  input  logic                  result_sent,
  input  logic [TILES-1:0][1:0] tests
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_PAIR_ERRORS = 10'd2;
  localparam logic [9:0] WORD_TESTS = 10'd3;
  localparam logic [9:0] WORD_RESULTS = 10'd4;
  localparam logic [9:0] WORD_CONTROL = 10'd5;

  // RESET VIEWS ACROSS THE DOMAINS
  logic        core_running;              // on hclk
  logic        fabric_released;           // hresetn taken on hclk
  logic        fabric_running;            // on clk
  logic        fabric_half_rst_n;
  logic        core_half_rst_n;

  // FABRIC HALF
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ignored_inputs;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        address_phase;
  logic        address_write;
  logic [9:0]  word;
  logic        core_word;
  logic        waiting;                   // a core access waits for the crossing
  logic        write_capture;             // first data phase cycle of a core write
  logic        error_first;
  logic        request;
  logic [2:0]  request_word;
  logic        request_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_data;              // the registers take bits 1:0 only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        acknowledge_seen;

  // CORE HALF
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        access;
  logic        clear;
  logic [1:0]  status_clear;

  // CORE COUNTERS
  logic        pair_error_event;
  logic        alpha_error_event;
  logic        result_event;
  logic [4:0]  tests_sum;
  logic [4:0]  tests_event;
  logic [1:0]  status;
  logic [31:0] pair_errors;
  logic [31:0] test_count;
  logic [31:0] result_count;
  logic [3:0]  pair_ones;                 // per byte, the byte is all ones
  logic [3:0]  test_ones;
  logic [3:0]  result_ones;
  logic        pair_saturated;
  logic [35:0] pair_next;                 // {ones, count}
  logic [35:0] test_next;
  logic [35:0] result_next;

  // RESET VIEWS ACROSS THE DOMAINS
  // Either reset clears both halves of the crossing, and the fabric answers core accesses
  // with ERROR while it sees the core in reset. These two synchronizers carry resets and are
  // not reset themselves, so a reset of one domain alone is not stretched in the other.
  // hresetn is released synchronously to hclk, so its own flop is the fabric side of its crossing.
  always_ff @(posedge hclk) begin
    fabric_released <= hresetn;
  end

  rtu_sync u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  rtu_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_released),
    .sync_out (fabric_running)
  );

  assign fabric_half_rst_n = hresetn && core_running;
  assign core_half_rst_n = rst_n && fabric_running;

  // ADDRESS DECODE
  // Every transfer is taken as a word transfer at its word address.
  assign ignored_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hsize};

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_write = address_phase && ahb_hwrite;
  assign word = ahb_haddr[11:2];
  assign core_word = (word >= WORD_STATUS) && (word <= WORD_CONTROL);

  // FABRIC HALF
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      waiting <= 1'b0;
      write_capture <= 1'b0;
      error_first <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (waiting) begin
      write_capture <= 1'b0;
      if (!core_running) begin
        ahb_hresp <= 1'b1;
        waiting <= 1'b0;
        error_first <= 1'b1;
      end else if (request && acknowledge_seen) begin
        ahb_hreadyout <= 1'b1;
        waiting <= 1'b0;
      end
    end else if (address_phase && core_word && !core_running) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      error_first <= 1'b1;
    end else if (address_phase && core_word) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      waiting <= 1'b1;
      write_capture <= address_write;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!fabric_half_rst_n) begin
      request <= 1'b0;
    end else if (waiting && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && !waiting && !error_first && address_phase) begin
      request_word <= word[2:0];
      request_write <= address_write;
      if (word == WORD_ID) begin
        ahb_hrdata <= ID_VALUE;
      end else begin
        ahb_hrdata <= '0;
      end
    end
    if (write_capture) begin
      request_data <= ahb_hwdata;
    end
    if (waiting && request && acknowledge_seen) begin
      ahb_hrdata <= response_data;
    end
  end

  rtu_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_half_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // CORE HALF
  // The request fields are stable while the request is high, and the response while the
  // acknowledge is high, so they cross without synchronizers.
  rtu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_half_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign access = request_seen && !acknowledge;
  assign clear = access && request_write && (request_word == WORD_CONTROL[2:0]) && request_data[0];
  assign status_clear = (access && request_write && (request_word == WORD_STATUS[2:0])) ? request_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!core_half_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      case (request_word)
        WORD_STATUS[2:0]: response_data <= {30'd0, status};
        WORD_PAIR_ERRORS[2:0]: response_data <= pair_errors;
        WORD_TESTS[2:0]: response_data <= test_count;
        WORD_RESULTS[2:0]: response_data <= result_count;
        default: response_data <= '0;
      endcase
    end
  end

  // CORE EVENTS
  always_comb begin
    tests_sum = '0;
    for (int f = 0; f < TILES; f++) begin
      tests_sum = tests_sum + 5'(tests[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_error_event <= 1'b0;
      alpha_error_event <= 1'b0;
      result_event <= 1'b0;
      tests_event <= '0;
    end else begin
      pair_error_event <= pair_error;
      alpha_error_event <= alpha_error;
      result_event <= result_sent;
      tests_event <= tests_sum;
    end
  end

  // CORE COUNTERS AND STATUS
  // The counts are kept in bytes, each with a registered flag that it is all ones. A carry into an upper byte
  // is then the low byte's carry ANDed with flags, which avoids a 32-bit carry chain on every count.
  function automatic logic [35:0] count_step(input logic [31:0] value, input logic [3:0] ones, input logic [4:0] step);
    logic [8:0]  low;
    logic        carry;
    logic [31:0] next;
    logic [3:0]  next_ones;
    low = {1'b0, value[7:0]} + 9'(step);
    next[7:0] = low[7:0];
    next_ones[0] = low[7:0] == 8'hFF;
    carry = low[8];
    for (int b = 1; b < 4; b++) begin
      next[8 * b +: 8] = value[8 * b +: 8] + 8'(carry);
      next_ones[b] = carry ? value[8 * b +: 8] == 8'hFE : ones[b];
      carry = carry && ones[b];
    end
    return {next_ones, next};
  endfunction

  assign pair_saturated = pair_ones == 4'hF;
  assign pair_next = count_step(pair_errors, pair_ones, 5'(pair_error_event && !pair_saturated));
  assign test_next = count_step(test_count, test_ones, tests_event);
  assign result_next = count_step(result_count, result_ones, 5'(result_event));

  // An event in the cycle of a clear is kept, and a flag raised in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 2'b00;
      pair_errors <= '0;
      test_count <= '0;
      result_count <= '0;
      pair_ones <= '0;
      test_ones <= '0;
      result_ones <= '0;
    end else begin
      status <= (status & ~status_clear) | {alpha_error_event, pair_error_event};
      if (clear) begin
        pair_errors <= 32'(pair_error_event);
        test_count <= 32'(tests_event);
        result_count <= 32'(result_event);
        pair_ones <= '0;
        test_ones <= '0;
        result_ones <= '0;
      end else begin
        {pair_ones, pair_errors} <= pair_next;
        {test_ones, test_count} <= test_next;
        {result_ones, result_count} <= result_next;
      end
    end
  end

  // The byte flags follow their counts
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (pair_ones[b] == (pair_errors[8 * b +: 8] == 8'hFF));
        assert (test_ones[b] == (test_count[8 * b +: 8] == 8'hFF));
        assert (result_ones[b] == (result_count[8 * b +: 8] == 8'hFF));
      end
    end
  end

endmodule
