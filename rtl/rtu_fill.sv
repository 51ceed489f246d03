// L1 fill port: leaf rows into the eight banks.
module rtu_fill
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // L1 FILL
  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [10:0]         fill_addr,
  input  logic [127:0]        fill_data,

  // BANK WRITES
  output logic [TILES-1:0]    wr_valid,
  output logic [7:0]          wr_row,
  output logic [127:0]        wr_data
);

  logic take;

  // Bank writes take priority over feeder reads, so the port never pushes back.
  assign take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      wr_valid <= '0;
    end else begin
      fill_ready <= 1'b1;
      for (int f = 0; f < TILES; f++) begin
        wr_valid[f] <= take && (fill_addr[10:8] == 3'(f));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_row <= fill_addr[7:0];
      wr_data <= fill_data;
    end
  end

endmodule
