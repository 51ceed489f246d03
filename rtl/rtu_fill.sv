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

  // PORT CAPTURE
  // The port is registered as it stands, and the decode and the write enables act one cycle later, because
  // the fill inputs arrive too late in the cycle to enable the wide write data register.
  logic         capture_valid;
  logic [10:0]  capture_addr;
  logic [127:0] capture_data;

  // Bank writes take priority over feeder reads, so the port never pushes back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      capture_valid <= fill_valid && fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_addr <= fill_addr;
    capture_data <= fill_data;
  end

  // BANK WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int f = 0; f < TILES; f++) begin
        wr_valid[f] <= capture_valid && (capture_addr[10:8] == 3'(f));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      wr_row <= capture_addr[7:0];
      wr_data <= capture_data;
    end
  end

endmodule
