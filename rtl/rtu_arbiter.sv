// Hit arbiter: decides the tile results, broadcasts kills and passes non-opaque hits on.
module rtu_arbiter
  import rtu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // TILE RESULTS
  input  logic [TILES-1:0]                    res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Row 0 results come with both triangle valid bits clear, so the first flag is not needed here.
  input  logic [TILES-1:0]                    res_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TILES-1:0][META_BITS-1:0]     res_meta,
  input  logic [TILES-1:0][LANES-1:0]         res_hit,
  input  logic [TILES-1:0][LANES*BARY_BITS-1:0] res_u,
  input  logic [TILES-1:0][LANES*BARY_BITS-1:0] res_v,
  input  logic [TILES-1:0][LANES*BARY_BITS-1:0] res_det,

  // ALPHA ACCEPT
  input  logic                                al_accept_valid,
  input  logic [7:0]                          al_accept_slot,
  input  logic [1:0]                          al_accept_gen,

  // SLOT LOOKUP
  output logic [TILES:0][7:0]                 lk_slot,
  input  logic [TILES:0][1:0]                 lk_gen,
  input  logic [TILES:0]                      lk_live,

  // DECISIONS
  output logic [TILES-1:0]                    ar_valid,
  output logic [TILES-1:0][7:0]               ar_slot,
  output logic [TILES-1:0][1:0]               ar_gen,
  output logic [TILES-1:0]                    ar_last,
  output logic [TILES-1:0][1:0]               ar_alpha,
  output logic [TILES:0]                      kill_valid,
  output logic [TILES:0][7:0]                 kill_slot,
  output logic [TILES:0][1:0]                 kill_gen,
  output logic [1:0][TILES:0]                 feeder_kill_valid,    // one copy for each half of the spine
  output logic [1:0][TILES:0][7:0]            feeder_kill_slot,
  output logic [1:0][TILES:0][1:0]            feeder_kill_gen,
  output logic [TILES:0]                      alpha_kill_valid,     // copy for the alpha queue
  output logic [TILES:0][7:0]                 alpha_kill_slot,
  output logic [TILES:0][1:0]                 alpha_kill_gen,

  // HITS TO THE ALPHA QUEUE
  output logic [TILES-1:0][LANES-1:0]         hit_capture,
  output logic [TILES-1:0][LANES-1:0]         hit_valid,
  output logic [TILES-1:0][7:0]               hit_slot,
  output logic [TILES-1:0][1:0]               hit_gen,
  output logic [TILES-1:0][LANES-1:0][15:0]   hit_tag,
  output logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_u,
  output logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_v,
  output logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_det,

  // CREDITS
  output logic [TILES-1:0][1:0]               buf_credit,
  output logic [TILES-1:0][1:0]               queue_credit
);

  // Meta fields: {opaque1, valid1, opaque0, valid0, last, tag1, tag0, gen, slot}
  localparam int META_LAST = 42;
  localparam int META_VALID = 43;                     // valid of triangle l at META_VALID + 2 * l
  localparam int META_OPAQUE = 44;

  // HOP REGISTER
  logic [TILES-1:0]                      hop_valid;
  logic [TILES-1:0][META_BITS-1:0]       hop_meta;
  logic [TILES-1:0][LANES-1:0]           hop_hit;
  logic                                  hop_accept_valid;
  logic [7:0]                            hop_accept_slot;
  logic [1:0]                            hop_accept_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= '0;
      hop_accept_valid <= 1'b0;
    end else begin
      hop_valid <= res_valid;
      hop_accept_valid <= al_accept_valid;
    end
    hop_meta <= res_meta;
    hop_hit <= res_hit;
    hop_accept_slot <= al_accept_slot;
    hop_accept_gen <= al_accept_gen;
  end

  for (genvar f = 0; f < TILES; f++) begin : g_lookup
    assign lk_slot[f] = hop_meta[f][7:0];
  end
  assign lk_slot[TILES] = hop_accept_slot;

  // ALIGN REGISTER
  // The lookups answer one cycle after the hop register, so the results wait here for them.
  logic [TILES-1:0]                      align_valid;
  logic [TILES-1:0][META_BITS-1:0]       align_meta;
  logic [TILES-1:0][LANES-1:0]           align_hit;
  logic                                  align_accept_valid;
  logic [7:0]                            align_accept_slot;
  logic [1:0]                            align_accept_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
      align_accept_valid <= 1'b0;
    end else begin
      align_valid <= hop_valid;
      align_accept_valid <= hop_accept_valid;
    end
    align_meta <= hop_meta;
    align_hit <= hop_hit;
    align_accept_slot <= hop_accept_slot;
    align_accept_gen <= hop_accept_gen;
  end

  // DECISION
  logic [TILES:0][9:0]            ray;                 // {gen, slot} of each candidate
  logic [TILES:0]                 named;               // named by the broadcast of this cycle
  logic [TILES:0]                 live;
  logic [TILES-1:0]               opaque_hit;
  logic [TILES-1:0][LANES-1:0]    alpha_hit;
  logic [TILES-1:0][1:0]          alpha_count;
  logic [TILES-1:0][1:0]          credit;
  logic [TILES:0]                 kill_wanted;
  logic [TILES:0]                 kill_next;

  for (genvar f = 0; f < TILES; f++) begin : g_ray
    assign ray[f] = align_meta[f][9:0];
  end
  assign ray[TILES] = {align_accept_gen, align_accept_slot};

  always_comb begin
    for (int c = 0; c <= TILES; c++) begin
      named[c] = 1'b0;
      for (int k = 0; k <= TILES; k++) begin
        if (kill_valid[k] && {kill_gen[k], kill_slot[k]} == ray[c]) begin
          named[c] = 1'b1;
        end
      end
      live[c] = lk_live[c] && lk_gen[c] == ray[c][9:8] && !named[c];
    end
    live[TILES] = live[TILES] && align_accept_valid;
  end

  always_comb begin
    for (int f = 0; f < TILES; f++) begin
      opaque_hit[f] = 1'b0;
      alpha_count[f] = 2'd0;
      credit[f] = 2'd0;
      for (int l = 0; l < LANES; l++) begin
        alpha_hit[f][l] = 1'b0;
        if (align_valid[f] && align_meta[f][META_VALID + 2 * l]) begin
          if (align_meta[f][META_OPAQUE + 2 * l]) begin
            opaque_hit[f] = opaque_hit[f] || align_hit[f][l];
          end else if (align_hit[f][l] && live[f]) begin
            alpha_hit[f][l] = 1'b1;
            alpha_count[f] = alpha_count[f] + 2'd1;
          end else begin
            credit[f] = credit[f] + 2'd1;
          end
        end
      end
      kill_wanted[f] = live[f] && opaque_hit[f];
    end
    kill_wanted[TILES] = live[TILES];
  end

  // One entry per ray: the lowest tile keeps it, and the alpha accept yields to any tile
  always_comb begin
    for (int c = 0; c <= TILES; c++) begin
      kill_next[c] = kill_wanted[c];
      for (int g = 0; g < TILES; g++) begin
        if (g < c && kill_wanted[g] && ray[g] == ray[c]) begin
          kill_next[c] = 1'b0;
        end
      end
    end
  end

  // DECISION REGISTER
  // The kill broadcast is registered once for each far receiver, so each copy can stand beside its
  // receiver along the spine. Feeders 0 to 3 and 4 to 7 share a copy on their half of the spine, which
  // keeps the top's flops within its scan chains. Every copy loads the same decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeder_kill_valid <= '0;
      alpha_kill_valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        feeder_kill_valid[half] <= kill_next;
      end
      alpha_kill_valid <= kill_next;
    end
    for (int c = 0; c <= TILES; c++) begin
      for (int half = 0; half < 2; half++) begin
        feeder_kill_slot[half][c] <= ray[c][7:0];
        feeder_kill_gen[half][c] <= ray[c][9:8];
      end
      alpha_kill_slot[c] <= ray[c][7:0];
      alpha_kill_gen[c] <= ray[c][9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_valid <= '0;
      ar_valid <= '0;
      hit_valid <= '0;
      buf_credit <= '0;
      queue_credit <= '0;
    end else begin
      kill_valid <= kill_next;
      ar_valid <= align_valid;
      hit_valid <= alpha_hit;
      buf_credit <= credit;
      queue_credit <= credit;
    end
    for (int c = 0; c <= TILES; c++) begin
      kill_slot[c] <= ray[c][7:0];
      kill_gen[c] <= ray[c][9:8];
    end
    for (int f = 0; f < TILES; f++) begin
      ar_slot[f] <= ray[f][7:0];
      ar_gen[f] <= ray[f][9:8];
      ar_last[f] <= align_meta[f][META_LAST];
      ar_alpha[f] <= alpha_count[f];
    end
  end

  // HIT CAPTURE
  // The fields of every valid non-opaque triangle go straight from the tile result to a hit buffer entry of
  // the alpha unit, which is the hop register for them. The decision register then keeps or frees the entry.
  for (genvar f = 0; f < TILES; f++) begin : g_hit
    assign hit_slot[f] = res_meta[f][7:0];
    assign hit_gen[f] = res_meta[f][9:8];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign hit_capture[f][l] = res_valid[f] && res_meta[f][META_VALID + 2 * l] && !res_meta[f][META_OPAQUE + 2 * l];
      assign hit_tag[f][l] = res_meta[f][10 + 16 * l +: 16];
      assign hit_u[f][l] = res_u[f][BARY_BITS * l +: BARY_BITS];
      assign hit_v[f][l] = res_v[f][BARY_BITS * l +: BARY_BITS];
      assign hit_det[f][l] = res_det[f][BARY_BITS * l +: BARY_BITS];
    end
  end

  // Every ray named in one decision is live and named once
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c <= TILES; c++) begin
        for (int d = 0; d < c; d++) begin
          assert (!(kill_valid[c] && kill_valid[d] && {kill_gen[c], kill_slot[c]} == {kill_gen[d], kill_slot[d]}));
        end
      end
    end
  end

endmodule
