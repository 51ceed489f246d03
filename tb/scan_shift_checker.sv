// Scan shift driver and checker: a pseudo-random stream into every chain, compared at its end.
module scan_shift_checker #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 2048;                // longest shift that the history holds

  // CHAIN TABLE
  // One hex word a chain: its length in flops times two, plus one where scan_out gives the complement of scan_in.
  logic [31:0] table_word [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  logic        history [CHAINS][DEPTH];
  int          compared [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  logic [31:0] lfsr [CHAINS];
  string       table_file;
  int          cycles;
  int          failed;

  function automatic logic [31:0] next_lfsr(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, table_word);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_word[chain] === 32'bx || table_word[chain] < 2) begin
        $fatal(1, "SCAN chain table has no entry for chain %0d", chain);
      end
      length[chain] = int'(table_word[chain] >> 1);
      invert[chain] = table_word[chain][0];
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      lfsr[chain] = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0f0f + 32'h1);
      if (length[chain] + 128 > cycles) begin
        cycles = length[chain] + 128;
      end
    end
    if (cycles > DEPTH) begin
      $fatal(1, "SCAN a chain of %0d flops is longer than the history", cycles - 128);
    end

    // SHIFT
    // New bits are applied and the outputs sampled on the falling edge, half a period away from the capture edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
        lfsr[chain] = next_lfsr(lfsr[chain]);
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d errors %0d first_error %0d", chain, length[chain],
               invert[chain], compared[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    $display("SCAN %0d of %0d chains shift wrong after %0d cycles", failed, CHAINS, cycles);
    $finish;
  end

endmodule
