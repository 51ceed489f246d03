// Shared sizes and field positions of Breda-RTU.
package rtu_pkg;

  // SIZING
  localparam int LANES = 2;
  localparam int TILES = 8;
  localparam int SLOTS = 256;

  // LATENCIES
  localparam int TILE_LATENCY = 12;      // tile step input to tile result output
  localparam int SETUP_LATENCY = 10;     // holding buffer exit to setup store write
  localparam int FILL_LATENCY = 3;
  localparam int CONVERT_LATENCY = 8;    // conversion grant to ray constants

  // QUEUES AND CREDITS
  localparam int BANK_QUEUE_DEPTH = 64;
  localparam int HIT_BUFFER = 4;
  localparam int ALPHA_ENTRIES_PER_TILE = 32;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 80;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // STEP FIELDS
  localparam int VERTEX_BITS = 37;       // {vz[12:0], y[11:0], x[11:0]}
  localparam int META_BITS = 47;         // {opaque1, valid1, opaque0, valid0, last, tag1, tag0, gen, slot}
  localparam int BARY_BITS = 28;

  // OUTCOMES
  localparam logic [1:0] OUTCOME_CLEAR = 2'd0;
  localparam logic [1:0] OUTCOME_OPAQUE = 2'd1;
  localparam logic [1:0] OUTCOME_ALPHA = 2'd2;

endpackage
