// Breda-RTU: eight triangle tiles around the memory and feeder spine.
module rtu_top
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // DISPATCHER
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [255:0]           ray_data,

  // TRAVERSAL
  input  logic                   pair_valid,
  output logic                   pair_ready,
  input  logic [31:0]            pair_data,

  // L1 FILL
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [10:0]            fill_addr,
  input  logic [127:0]           fill_data,

  // SHADER
  output logic                   shader_req_valid,
  input  logic                   shader_req_ready,
  output logic [127:0]           shader_req_data,
  input  logic                   shader_rsp_valid,
  output logic                   shader_rsp_ready,
  input  logic [31:0]            shader_rsp_data,

  // RESULTS
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [31:0]            result_data,

  // REGISTERS
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic                                       core_rst_n;
  logic                                       west_rst_n;
  logic                                       north_rst_n;
  logic                                       east_rst_n;
  logic [TILES:0]                             event_hold;             // entry TILES holds the alpha unit
  logic [TILES-1:0][LANES-1:0]                hit_capture;

  // RAY PORT AND SETUP
  logic                                       ray_ready_q;
  logic                                       ray_acc_valid;
  logic [7:0]                                 ray_acc_slot;
  logic [7:0]                                 free_slot;
  logic                                       free_ok;
  logic                                       setup_in_valid;
  logic [255:0]                               setup_in_ray;
  logic                                       tag_rd_valid;
  logic [7:0]                                 tag_rd_slot;
  logic                                       tag_rd_ready;
  logic [15:0]                                tag_rd_data;
  logic                                       setup_wr_valid;
  logic [7:0]                                 setup_wr_slot;
  logic [1:0]                                 setup_wr_gen;
  logic [TILES-1:0]                           cv_req;
  logic [TILES-1:0][7:0]                      cv_slot;
  logic [TILES-1:0][103:0]                    cv_header;
  logic [TILES-1:0]                           cv_grant;
  logic [TILES-1:0]                           cv_valid;
  logic [123:0]                               cv_data;

  // PAIR PORT
  logic                                       pair_ready_q;
  logic [7:0]                                 pq_lk_slot;
  logic [1:0]                                 pq_lk_gen;
  logic                                       pq_lk_live;
  logic                                       pq_lk_incoming;
  logic                                       pq_acc_valid;
  logic [7:0]                                 pq_acc_slot;
  logic [1:0]                                 pq_acc_gen;
  logic                                       pq_acc_rows;
  logic                                       pq_acc_end;
  logic                                       pq_error;
  logic [TILES-1:0]                           bq_valid;
  logic [TILES-1:0][31:0]                     bq_data;
  logic [TILES-1:0]                           bq_pop;

  // FILL PORT
  logic                                       fill_ready_q;
  logic [TILES-1:0]                           fill_wr_valid;
  logic [7:0]                                 fill_wr_row;
  logic [127:0]                               fill_wr_data;

  // FEEDERS
  logic [TILES-1:0][7:0]                      fd_lk_slot;
  logic [TILES-1:0][6:0]                      fd_lk_high_slot;
  logic [TILES-1:0][7:0]                      fd_lk_match_slot;
  logic [TILES-1:0][1:0]                      fd_lk_gen;
  logic [TILES-1:0]                           fd_lk_live;
  logic [TILES-1:0]                           fd_end_valid;
  logic [TILES-1:0][7:0]                      fd_end_slot;
  logic [TILES-1:0][1:0]                      fd_end_gen;
  logic [TILES-1:0][1:0]                      fd_tests;

  // TILE STEPS
  logic [TILES-1:0]                           step_valid;
  logic [TILES-1:0]                           step_first;
  logic [TILES-1:0][VERTEX_BITS-1:0]          step_va;
  logic [TILES-1:0][VERTEX_BITS-1:0]          step_vb;
  logic [TILES-1:0][META_BITS-1:0]            step_meta;
  logic [TILES-1:0][23:0]                     step_ox;
  logic [TILES-1:0][23:0]                     step_oy;
  logic [TILES-1:0][11:0]                     step_sx;
  logic [TILES-1:0][11:0]                     step_sy;
  logic [TILES-1:0][23:0]                     step_zlo;
  logic [TILES-1:0][23:0]                     step_zhi;
  logic [TILES-1:0]                           step_degenerate;

  // TILE RESULTS
  logic [TILES-1:0]                           res_valid;
  logic [TILES-1:0]                           res_first;
  logic [TILES-1:0][META_BITS-1:0]            res_meta;
  logic [TILES-1:0][LANES-1:0]                res_hit;
  logic [TILES-1:0][LANES*BARY_BITS-1:0]      res_u;
  logic [TILES-1:0][LANES*BARY_BITS-1:0]      res_v;
  logic [TILES-1:0][LANES*BARY_BITS-1:0]      res_det;

  // ARBITER
  logic [TILES:0][7:0]                        ar_lk_slot;
  logic [TILES:0][1:0]                        ar_lk_gen;
  logic [TILES:0]                             ar_lk_live;
  logic [TILES-1:0]                           ar_valid;
  logic [TILES-1:0][7:0]                      ar_slot;
  logic [TILES-1:0][1:0]                      ar_gen;
  logic [TILES-1:0]                           ar_last;
  logic [TILES-1:0][1:0]                      ar_alpha;
  logic [TILES:0]                             kill_valid;
  logic [TILES:0][7:0]                        kill_slot;
  logic [TILES:0][1:0]                        kill_gen;
  logic [1:0][TILES:0]                        feeder_kill_valid;    // one copy for each half of the spine
  logic [1:0][TILES:0][7:0]                   feeder_kill_slot;
  logic [1:0][TILES:0][1:0]                   feeder_kill_gen;
  logic [TILES:0]                             alpha_kill_valid;
  logic [TILES:0][7:0]                        alpha_kill_slot;
  logic [TILES:0][1:0]                        alpha_kill_gen;
  logic [TILES-1:0][LANES-1:0]                hit_valid;
  logic [TILES-1:0][7:0]                      hit_slot;
  logic [TILES-1:0][1:0]                      hit_gen;
  logic [TILES-1:0][LANES-1:0][15:0]          hit_tag;
  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_u;
  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_v;
  logic [TILES-1:0][LANES-1:0][BARY_BITS-1:0] hit_det;
  logic [TILES-1:0][1:0]                      ar_buf_credit;
  logic [TILES-1:0][1:0]                      ar_queue_credit;

  // ALPHA
  logic [7:0]                                 al_lk_slot;
  logic [1:0]                                 al_lk_gen;
  logic                                       al_lk_live;
  logic [1:0]                                 al_dec_valid;
  logic [1:0][7:0]                            al_dec_slot;
  logic [1:0][1:0]                            al_dec_gen;
  logic                                       al_accept_valid;
  logic [7:0]                                 al_accept_slot;
  logic [1:0]                                 al_accept_gen;
  logic                                       al_error;
  logic [TILES-1:0][1:0]                      al_buf_credit;
  logic [TILES-1:0][1:0]                      al_queue_credit;
  logic                                       shader_req_valid_q;
  logic                                       shader_rsp_ready_q;

  // RESULTS
  logic                                       st_result_valid;
  logic                                       st_result_ready;
  logic [31:0]                                st_result_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                       st_result_sent;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                       result_valid_q;
  logic                                       result_spare_valid;
  logic [31:0]                                result_spare;
  logic                                       result_push;
  logic                                       result_pop;
  logic                                       result_sent;

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                       top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE RESET SYNCHRONIZER
  rtu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // PORT RESET SYNCHRONIZERS
  // Each port edge has its own synchronizer beside its pins, so that the gated handshakes stay short.
  // Their asynchronous clear drops the handshakes as soon as rst_n falls. They reset no register, so scan
  // needs no bypass, and without its mux the gating has no input from the south pins.
  rtu_reset_sync u_west_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (west_rst_n)
  );

  rtu_reset_sync u_north_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (north_rst_n)
  );

  rtu_reset_sync u_east_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (east_rst_n)
  );

  // PORT HANDSHAKES
  assign ray_ready = ray_ready_q && west_rst_n;
  assign pair_ready = pair_ready_q && west_rst_n;
  assign fill_ready = fill_ready_q && north_rst_n;
  assign shader_rsp_ready = shader_rsp_ready_q && east_rst_n;
  assign shader_req_valid = shader_req_valid_q && east_rst_n;
  assign result_valid = result_valid_q && east_rst_n;

  // RAY PORT
  rtu_ray_in u_ray_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready_q),
    .ray_data       (ray_data),
    .ray_acc_valid  (ray_acc_valid),
    .ray_acc_slot   (ray_acc_slot),
    .free_slot      (free_slot),
    .free_ok        (free_ok),
    .setup_in_valid (setup_in_valid),
    .setup_in_ray   (setup_in_ray),
    .tag_rd_valid   (tag_rd_valid),
    .tag_rd_slot    (tag_rd_slot),
    .tag_rd_ready   (tag_rd_ready),
    .tag_rd_data    (tag_rd_data),
    .cv_req         (cv_req)
  );

  // SETUP
  rtu_setup u_setup (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (setup_in_valid),
    .in_ray         (setup_in_ray),
    .setup_wr_valid (setup_wr_valid),
    .setup_wr_slot  (setup_wr_slot),
    .setup_wr_gen   (setup_wr_gen),
    .cv_req         (cv_req),
    .cv_slot        (cv_slot),
    .cv_header      (cv_header),
    .cv_grant       (cv_grant),
    .cv_valid       (cv_valid),
    .cv_data        (cv_data)
  );

  // PAIR PORT
  rtu_pair_queue u_pair_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready_q),
    .pair_data   (pair_data),
    .lk_slot     (pq_lk_slot),
    .lk_gen      (pq_lk_gen),
    .lk_live     (pq_lk_live),
    .lk_incoming (pq_lk_incoming),
    .acc_valid   (pq_acc_valid),
    .acc_slot    (pq_acc_slot),
    .acc_gen     (pq_acc_gen),
    .acc_rows    (pq_acc_rows),
    .acc_end     (pq_acc_end),
    .error       (pq_error),
    .bq_valid    (bq_valid),
    .bq_data     (bq_data),
    .bq_pop      (bq_pop)
  );

  // FILL PORT
  rtu_fill u_fill (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready_q),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .wr_valid   (fill_wr_valid),
    .wr_row     (fill_wr_row),
    .wr_data    (fill_wr_data)
  );

  // FEEDERS
  rtu_feeder u_feeder0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[0]),
    .bq_valid        (bq_valid[0]),
    .bq_data         (bq_data[0]),
    .bq_pop          (bq_pop[0]),
    .lk_slot         (fd_lk_slot[0]),
    .lk_high_slot    (fd_lk_high_slot[0]),
    .lk_match_slot   (fd_lk_match_slot[0]),
    .lk_gen          (fd_lk_gen[0]),
    .lk_live         (fd_lk_live[0]),
    .end_valid       (fd_end_valid[0]),
    .end_slot        (fd_end_slot[0]),
    .end_gen         (fd_end_gen[0]),
    .cv_req          (cv_req[0]),
    .cv_slot         (cv_slot[0]),
    .cv_header       (cv_header[0]),
    .cv_grant        (cv_grant[0]),
    .cv_valid        (cv_valid[0]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[0]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[0]),
    .kill_slot       (feeder_kill_slot[0]),
    .kill_gen        (feeder_kill_gen[0]),
    .ar_buf_credit   (ar_buf_credit[0]),
    .ar_queue_credit (ar_queue_credit[0]),
    .al_buf_credit   (al_buf_credit[0]),
    .al_queue_credit (al_queue_credit[0]),
    .tests           (fd_tests[0]),
    .step_valid      (step_valid[0]),
    .step_first      (step_first[0]),
    .step_va         (step_va[0]),
    .step_vb         (step_vb[0]),
    .step_meta       (step_meta[0]),
    .ray_ox          (step_ox[0]),
    .ray_oy          (step_oy[0]),
    .ray_sx          (step_sx[0]),
    .ray_sy          (step_sy[0]),
    .ray_zlo         (step_zlo[0]),
    .ray_zhi         (step_zhi[0]),
    .ray_degenerate  (step_degenerate[0])
  );

  rtu_feeder u_feeder1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[1]),
    .bq_valid        (bq_valid[1]),
    .bq_data         (bq_data[1]),
    .bq_pop          (bq_pop[1]),
    .lk_slot         (fd_lk_slot[1]),
    .lk_high_slot    (fd_lk_high_slot[1]),
    .lk_match_slot   (fd_lk_match_slot[1]),
    .lk_gen          (fd_lk_gen[1]),
    .lk_live         (fd_lk_live[1]),
    .end_valid       (fd_end_valid[1]),
    .end_slot        (fd_end_slot[1]),
    .end_gen         (fd_end_gen[1]),
    .cv_req          (cv_req[1]),
    .cv_slot         (cv_slot[1]),
    .cv_header       (cv_header[1]),
    .cv_grant        (cv_grant[1]),
    .cv_valid        (cv_valid[1]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[1]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[0]),
    .kill_slot       (feeder_kill_slot[0]),
    .kill_gen        (feeder_kill_gen[0]),
    .ar_buf_credit   (ar_buf_credit[1]),
    .ar_queue_credit (ar_queue_credit[1]),
    .al_buf_credit   (al_buf_credit[1]),
    .al_queue_credit (al_queue_credit[1]),
    .tests           (fd_tests[1]),
    .step_valid      (step_valid[1]),
    .step_first      (step_first[1]),
    .step_va         (step_va[1]),
    .step_vb         (step_vb[1]),
    .step_meta       (step_meta[1]),
    .ray_ox          (step_ox[1]),
    .ray_oy          (step_oy[1]),
    .ray_sx          (step_sx[1]),
    .ray_sy          (step_sy[1]),
    .ray_zlo         (step_zlo[1]),
    .ray_zhi         (step_zhi[1]),
    .ray_degenerate  (step_degenerate[1])
  );

  rtu_feeder u_feeder2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[2]),
    .bq_valid        (bq_valid[2]),
    .bq_data         (bq_data[2]),
    .bq_pop          (bq_pop[2]),
    .lk_slot         (fd_lk_slot[2]),
    .lk_high_slot    (fd_lk_high_slot[2]),
    .lk_match_slot   (fd_lk_match_slot[2]),
    .lk_gen          (fd_lk_gen[2]),
    .lk_live         (fd_lk_live[2]),
    .end_valid       (fd_end_valid[2]),
    .end_slot        (fd_end_slot[2]),
    .end_gen         (fd_end_gen[2]),
    .cv_req          (cv_req[2]),
    .cv_slot         (cv_slot[2]),
    .cv_header       (cv_header[2]),
    .cv_grant        (cv_grant[2]),
    .cv_valid        (cv_valid[2]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[2]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[0]),
    .kill_slot       (feeder_kill_slot[0]),
    .kill_gen        (feeder_kill_gen[0]),
    .ar_buf_credit   (ar_buf_credit[2]),
    .ar_queue_credit (ar_queue_credit[2]),
    .al_buf_credit   (al_buf_credit[2]),
    .al_queue_credit (al_queue_credit[2]),
    .tests           (fd_tests[2]),
    .step_valid      (step_valid[2]),
    .step_first      (step_first[2]),
    .step_va         (step_va[2]),
    .step_vb         (step_vb[2]),
    .step_meta       (step_meta[2]),
    .ray_ox          (step_ox[2]),
    .ray_oy          (step_oy[2]),
    .ray_sx          (step_sx[2]),
    .ray_sy          (step_sy[2]),
    .ray_zlo         (step_zlo[2]),
    .ray_zhi         (step_zhi[2]),
    .ray_degenerate  (step_degenerate[2])
  );

  rtu_feeder u_feeder3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[3]),
    .bq_valid        (bq_valid[3]),
    .bq_data         (bq_data[3]),
    .bq_pop          (bq_pop[3]),
    .lk_slot         (fd_lk_slot[3]),
    .lk_high_slot    (fd_lk_high_slot[3]),
    .lk_match_slot   (fd_lk_match_slot[3]),
    .lk_gen          (fd_lk_gen[3]),
    .lk_live         (fd_lk_live[3]),
    .end_valid       (fd_end_valid[3]),
    .end_slot        (fd_end_slot[3]),
    .end_gen         (fd_end_gen[3]),
    .cv_req          (cv_req[3]),
    .cv_slot         (cv_slot[3]),
    .cv_header       (cv_header[3]),
    .cv_grant        (cv_grant[3]),
    .cv_valid        (cv_valid[3]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[3]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[0]),
    .kill_slot       (feeder_kill_slot[0]),
    .kill_gen        (feeder_kill_gen[0]),
    .ar_buf_credit   (ar_buf_credit[3]),
    .ar_queue_credit (ar_queue_credit[3]),
    .al_buf_credit   (al_buf_credit[3]),
    .al_queue_credit (al_queue_credit[3]),
    .tests           (fd_tests[3]),
    .step_valid      (step_valid[3]),
    .step_first      (step_first[3]),
    .step_va         (step_va[3]),
    .step_vb         (step_vb[3]),
    .step_meta       (step_meta[3]),
    .ray_ox          (step_ox[3]),
    .ray_oy          (step_oy[3]),
    .ray_sx          (step_sx[3]),
    .ray_sy          (step_sy[3]),
    .ray_zlo         (step_zlo[3]),
    .ray_zhi         (step_zhi[3]),
    .ray_degenerate  (step_degenerate[3])
  );

  rtu_feeder u_feeder4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[4]),
    .bq_valid        (bq_valid[4]),
    .bq_data         (bq_data[4]),
    .bq_pop          (bq_pop[4]),
    .lk_slot         (fd_lk_slot[4]),
    .lk_high_slot    (fd_lk_high_slot[4]),
    .lk_match_slot   (fd_lk_match_slot[4]),
    .lk_gen          (fd_lk_gen[4]),
    .lk_live         (fd_lk_live[4]),
    .end_valid       (fd_end_valid[4]),
    .end_slot        (fd_end_slot[4]),
    .end_gen         (fd_end_gen[4]),
    .cv_req          (cv_req[4]),
    .cv_slot         (cv_slot[4]),
    .cv_header       (cv_header[4]),
    .cv_grant        (cv_grant[4]),
    .cv_valid        (cv_valid[4]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[4]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[1]),
    .kill_slot       (feeder_kill_slot[1]),
    .kill_gen        (feeder_kill_gen[1]),
    .ar_buf_credit   (ar_buf_credit[4]),
    .ar_queue_credit (ar_queue_credit[4]),
    .al_buf_credit   (al_buf_credit[4]),
    .al_queue_credit (al_queue_credit[4]),
    .tests           (fd_tests[4]),
    .step_valid      (step_valid[4]),
    .step_first      (step_first[4]),
    .step_va         (step_va[4]),
    .step_vb         (step_vb[4]),
    .step_meta       (step_meta[4]),
    .ray_ox          (step_ox[4]),
    .ray_oy          (step_oy[4]),
    .ray_sx          (step_sx[4]),
    .ray_sy          (step_sy[4]),
    .ray_zlo         (step_zlo[4]),
    .ray_zhi         (step_zhi[4]),
    .ray_degenerate  (step_degenerate[4])
  );

  rtu_feeder u_feeder5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[5]),
    .bq_valid        (bq_valid[5]),
    .bq_data         (bq_data[5]),
    .bq_pop          (bq_pop[5]),
    .lk_slot         (fd_lk_slot[5]),
    .lk_high_slot    (fd_lk_high_slot[5]),
    .lk_match_slot   (fd_lk_match_slot[5]),
    .lk_gen          (fd_lk_gen[5]),
    .lk_live         (fd_lk_live[5]),
    .end_valid       (fd_end_valid[5]),
    .end_slot        (fd_end_slot[5]),
    .end_gen         (fd_end_gen[5]),
    .cv_req          (cv_req[5]),
    .cv_slot         (cv_slot[5]),
    .cv_header       (cv_header[5]),
    .cv_grant        (cv_grant[5]),
    .cv_valid        (cv_valid[5]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[5]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[1]),
    .kill_slot       (feeder_kill_slot[1]),
    .kill_gen        (feeder_kill_gen[1]),
    .ar_buf_credit   (ar_buf_credit[5]),
    .ar_queue_credit (ar_queue_credit[5]),
    .al_buf_credit   (al_buf_credit[5]),
    .al_queue_credit (al_queue_credit[5]),
    .tests           (fd_tests[5]),
    .step_valid      (step_valid[5]),
    .step_first      (step_first[5]),
    .step_va         (step_va[5]),
    .step_vb         (step_vb[5]),
    .step_meta       (step_meta[5]),
    .ray_ox          (step_ox[5]),
    .ray_oy          (step_oy[5]),
    .ray_sx          (step_sx[5]),
    .ray_sy          (step_sy[5]),
    .ray_zlo         (step_zlo[5]),
    .ray_zhi         (step_zhi[5]),
    .ray_degenerate  (step_degenerate[5])
  );

  rtu_feeder u_feeder6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[6]),
    .bq_valid        (bq_valid[6]),
    .bq_data         (bq_data[6]),
    .bq_pop          (bq_pop[6]),
    .lk_slot         (fd_lk_slot[6]),
    .lk_high_slot    (fd_lk_high_slot[6]),
    .lk_match_slot   (fd_lk_match_slot[6]),
    .lk_gen          (fd_lk_gen[6]),
    .lk_live         (fd_lk_live[6]),
    .end_valid       (fd_end_valid[6]),
    .end_slot        (fd_end_slot[6]),
    .end_gen         (fd_end_gen[6]),
    .cv_req          (cv_req[6]),
    .cv_slot         (cv_slot[6]),
    .cv_header       (cv_header[6]),
    .cv_grant        (cv_grant[6]),
    .cv_valid        (cv_valid[6]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[6]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[1]),
    .kill_slot       (feeder_kill_slot[1]),
    .kill_gen        (feeder_kill_gen[1]),
    .ar_buf_credit   (ar_buf_credit[6]),
    .ar_queue_credit (ar_queue_credit[6]),
    .al_buf_credit   (al_buf_credit[6]),
    .al_queue_credit (al_queue_credit[6]),
    .tests           (fd_tests[6]),
    .step_valid      (step_valid[6]),
    .step_first      (step_first[6]),
    .step_va         (step_va[6]),
    .step_vb         (step_vb[6]),
    .step_meta       (step_meta[6]),
    .ray_ox          (step_ox[6]),
    .ray_oy          (step_oy[6]),
    .ray_sx          (step_sx[6]),
    .ray_sy          (step_sy[6]),
    .ray_zlo         (step_zlo[6]),
    .ray_zhi         (step_zhi[6]),
    .ray_degenerate  (step_degenerate[6])
  );

  rtu_feeder u_feeder7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (event_hold[7]),
    .bq_valid        (bq_valid[7]),
    .bq_data         (bq_data[7]),
    .bq_pop          (bq_pop[7]),
    .lk_slot         (fd_lk_slot[7]),
    .lk_high_slot    (fd_lk_high_slot[7]),
    .lk_match_slot   (fd_lk_match_slot[7]),
    .lk_gen          (fd_lk_gen[7]),
    .lk_live         (fd_lk_live[7]),
    .end_valid       (fd_end_valid[7]),
    .end_slot        (fd_end_slot[7]),
    .end_gen         (fd_end_gen[7]),
    .cv_req          (cv_req[7]),
    .cv_slot         (cv_slot[7]),
    .cv_header       (cv_header[7]),
    .cv_grant        (cv_grant[7]),
    .cv_valid        (cv_valid[7]),
    .cv_data         (cv_data),
    .fill_wr_valid   (fill_wr_valid[7]),
    .fill_wr_row     (fill_wr_row),
    .fill_wr_data    (fill_wr_data),
    .kill_valid      (feeder_kill_valid[1]),
    .kill_slot       (feeder_kill_slot[1]),
    .kill_gen        (feeder_kill_gen[1]),
    .ar_buf_credit   (ar_buf_credit[7]),
    .ar_queue_credit (ar_queue_credit[7]),
    .al_buf_credit   (al_buf_credit[7]),
    .al_queue_credit (al_queue_credit[7]),
    .tests           (fd_tests[7]),
    .step_valid      (step_valid[7]),
    .step_first      (step_first[7]),
    .step_va         (step_va[7]),
    .step_vb         (step_vb[7]),
    .step_meta       (step_meta[7]),
    .ray_ox          (step_ox[7]),
    .ray_oy          (step_oy[7]),
    .ray_sx          (step_sx[7]),
    .ray_sy          (step_sy[7]),
    .ray_zlo         (step_zlo[7]),
    .ray_zhi         (step_zhi[7]),
    .ray_degenerate  (step_degenerate[7])
  );

  // TILES
  // Each tile owns TILE_SCAN_CHAINS chains of the top ports, in tile order.
  rtu_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[0]),
    .step_first     (step_first[0]),
    .step_va        (step_va[0]),
    .step_vb        (step_vb[0]),
    .step_meta      (step_meta[0]),
    .ray_ox         (step_ox[0]),
    .ray_oy         (step_oy[0]),
    .ray_sx         (step_sx[0]),
    .ray_sy         (step_sy[0]),
    .ray_zlo        (step_zlo[0]),
    .ray_zhi        (step_zhi[0]),
    .ray_degenerate (step_degenerate[0]),
    .res_valid      (res_valid[0]),
    .res_first      (res_first[0]),
    .res_meta       (res_meta[0]),
    .res_hit        (res_hit[0]),
    .res_u          (res_u[0]),
    .res_v          (res_v[0]),
    .res_det        (res_det[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 0 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 0 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[1]),
    .step_first     (step_first[1]),
    .step_va        (step_va[1]),
    .step_vb        (step_vb[1]),
    .step_meta      (step_meta[1]),
    .ray_ox         (step_ox[1]),
    .ray_oy         (step_oy[1]),
    .ray_sx         (step_sx[1]),
    .ray_sy         (step_sy[1]),
    .ray_zlo        (step_zlo[1]),
    .ray_zhi        (step_zhi[1]),
    .ray_degenerate (step_degenerate[1]),
    .res_valid      (res_valid[1]),
    .res_first      (res_first[1]),
    .res_meta       (res_meta[1]),
    .res_hit        (res_hit[1]),
    .res_u          (res_u[1]),
    .res_v          (res_v[1]),
    .res_det        (res_det[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 1 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 1 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[2]),
    .step_first     (step_first[2]),
    .step_va        (step_va[2]),
    .step_vb        (step_vb[2]),
    .step_meta      (step_meta[2]),
    .ray_ox         (step_ox[2]),
    .ray_oy         (step_oy[2]),
    .ray_sx         (step_sx[2]),
    .ray_sy         (step_sy[2]),
    .ray_zlo        (step_zlo[2]),
    .ray_zhi        (step_zhi[2]),
    .ray_degenerate (step_degenerate[2]),
    .res_valid      (res_valid[2]),
    .res_first      (res_first[2]),
    .res_meta       (res_meta[2]),
    .res_hit        (res_hit[2]),
    .res_u          (res_u[2]),
    .res_v          (res_v[2]),
    .res_det        (res_det[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 2 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 2 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[3]),
    .step_first     (step_first[3]),
    .step_va        (step_va[3]),
    .step_vb        (step_vb[3]),
    .step_meta      (step_meta[3]),
    .ray_ox         (step_ox[3]),
    .ray_oy         (step_oy[3]),
    .ray_sx         (step_sx[3]),
    .ray_sy         (step_sy[3]),
    .ray_zlo        (step_zlo[3]),
    .ray_zhi        (step_zhi[3]),
    .ray_degenerate (step_degenerate[3]),
    .res_valid      (res_valid[3]),
    .res_first      (res_first[3]),
    .res_meta       (res_meta[3]),
    .res_hit        (res_hit[3]),
    .res_u          (res_u[3]),
    .res_v          (res_v[3]),
    .res_det        (res_det[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 3 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 3 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[4]),
    .step_first     (step_first[4]),
    .step_va        (step_va[4]),
    .step_vb        (step_vb[4]),
    .step_meta      (step_meta[4]),
    .ray_ox         (step_ox[4]),
    .ray_oy         (step_oy[4]),
    .ray_sx         (step_sx[4]),
    .ray_sy         (step_sy[4]),
    .ray_zlo        (step_zlo[4]),
    .ray_zhi        (step_zhi[4]),
    .ray_degenerate (step_degenerate[4]),
    .res_valid      (res_valid[4]),
    .res_first      (res_first[4]),
    .res_meta       (res_meta[4]),
    .res_hit        (res_hit[4]),
    .res_u          (res_u[4]),
    .res_v          (res_v[4]),
    .res_det        (res_det[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 4 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 4 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[5]),
    .step_first     (step_first[5]),
    .step_va        (step_va[5]),
    .step_vb        (step_vb[5]),
    .step_meta      (step_meta[5]),
    .ray_ox         (step_ox[5]),
    .ray_oy         (step_oy[5]),
    .ray_sx         (step_sx[5]),
    .ray_sy         (step_sy[5]),
    .ray_zlo        (step_zlo[5]),
    .ray_zhi        (step_zhi[5]),
    .ray_degenerate (step_degenerate[5]),
    .res_valid      (res_valid[5]),
    .res_first      (res_first[5]),
    .res_meta       (res_meta[5]),
    .res_hit        (res_hit[5]),
    .res_u          (res_u[5]),
    .res_v          (res_v[5]),
    .res_det        (res_det[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 5 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 5 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[6]),
    .step_first     (step_first[6]),
    .step_va        (step_va[6]),
    .step_vb        (step_vb[6]),
    .step_meta      (step_meta[6]),
    .ray_ox         (step_ox[6]),
    .ray_oy         (step_oy[6]),
    .ray_sx         (step_sx[6]),
    .ray_sy         (step_sy[6]),
    .ray_zlo        (step_zlo[6]),
    .ray_zhi        (step_zhi[6]),
    .ray_degenerate (step_degenerate[6]),
    .res_valid      (res_valid[6]),
    .res_first      (res_first[6]),
    .res_meta       (res_meta[6]),
    .res_hit        (res_hit[6]),
    .res_u          (res_u[6]),
    .res_v          (res_v[6]),
    .res_det        (res_det[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 6 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 6 +: TILE_SCAN_CHAINS])
  );

  rtu_tile u_tile7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step_valid     (step_valid[7]),
    .step_first     (step_first[7]),
    .step_va        (step_va[7]),
    .step_vb        (step_vb[7]),
    .step_meta      (step_meta[7]),
    .ray_ox         (step_ox[7]),
    .ray_oy         (step_oy[7]),
    .ray_sx         (step_sx[7]),
    .ray_sy         (step_sy[7]),
    .ray_zlo        (step_zlo[7]),
    .ray_zhi        (step_zhi[7]),
    .ray_degenerate (step_degenerate[7]),
    .res_valid      (res_valid[7]),
    .res_first      (res_first[7]),
    .res_meta       (res_meta[7]),
    .res_hit        (res_hit[7]),
    .res_u          (res_u[7]),
    .res_v          (res_v[7]),
    .res_det        (res_det[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TILE_SCAN_CHAINS * 7 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[TILE_SCAN_CHAINS * 7 +: TILE_SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout flow, so here their inputs are unused
  // and their outputs tied low.
  assign top_scan_in = ^scan_in[SCAN_CHAINS-1:TILES * TILE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:TILES * TILE_SCAN_CHAINS] = '0;

  // ARBITER
  rtu_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hit_capture     (hit_capture),
    .res_valid       (res_valid),
    .res_first       (res_first),
    .res_meta        (res_meta),
    .res_hit         (res_hit),
    .res_u           (res_u),
    .res_v           (res_v),
    .res_det         (res_det),
    .al_accept_valid (al_accept_valid),
    .al_accept_slot  (al_accept_slot),
    .al_accept_gen   (al_accept_gen),
    .lk_slot         (ar_lk_slot),
    .lk_gen          (ar_lk_gen),
    .lk_live         (ar_lk_live),
    .ar_valid        (ar_valid),
    .ar_slot         (ar_slot),
    .ar_gen          (ar_gen),
    .ar_last         (ar_last),
    .ar_alpha        (ar_alpha),
    .kill_valid      (kill_valid),
    .kill_slot       (kill_slot),
    .kill_gen        (kill_gen),
    .feeder_kill_valid (feeder_kill_valid),
    .feeder_kill_slot  (feeder_kill_slot),
    .feeder_kill_gen   (feeder_kill_gen),
    .alpha_kill_valid  (alpha_kill_valid),
    .alpha_kill_slot   (alpha_kill_slot),
    .alpha_kill_gen    (alpha_kill_gen),
    .hit_valid       (hit_valid),
    .hit_slot        (hit_slot),
    .hit_gen         (hit_gen),
    .hit_tag         (hit_tag),
    .hit_u           (hit_u),
    .hit_v           (hit_v),
    .hit_det         (hit_det),
    .buf_credit      (ar_buf_credit),
    .queue_credit    (ar_queue_credit)
  );

  // SLOT TABLE
  rtu_slot_table u_slot_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hold           (event_hold),
    .ray_acc_valid  (ray_acc_valid),
    .ray_acc_slot   (ray_acc_slot),
    .free_slot      (free_slot),
    .free_ok        (free_ok),
    .setup_wr_valid (setup_wr_valid),
    .setup_wr_slot  (setup_wr_slot),
    .setup_wr_gen   (setup_wr_gen),
    .pq_lk_slot     (pq_lk_slot),
    .pq_lk_gen      (pq_lk_gen),
    .pq_lk_live     (pq_lk_live),
    .pq_lk_incoming (pq_lk_incoming),
    .pq_acc_valid   (pq_acc_valid),
    .pq_acc_slot    (pq_acc_slot),
    .pq_acc_gen     (pq_acc_gen),
    .pq_acc_rows    (pq_acc_rows),
    .pq_acc_end     (pq_acc_end),
    .fd_lk_slot     (fd_lk_slot),
    .fd_lk_high_slot  (fd_lk_high_slot),
    .fd_lk_match_slot (fd_lk_match_slot),
    .fd_lk_gen      (fd_lk_gen),
    .fd_lk_live     (fd_lk_live),
    .fd_end_valid   (fd_end_valid),
    .fd_end_slot    (fd_end_slot),
    .fd_end_gen     (fd_end_gen),
    .ar_lk_slot     (ar_lk_slot),
    .ar_lk_gen      (ar_lk_gen),
    .ar_lk_live     (ar_lk_live),
    .ar_valid       (ar_valid),
    .ar_slot        (ar_slot),
    .ar_gen         (ar_gen),
    .ar_last        (ar_last),
    .ar_alpha       (ar_alpha),
    .kill_valid     (kill_valid),
    .kill_slot      (kill_slot),
    .kill_gen       (kill_gen),
    .al_lk_slot     (al_lk_slot),
    .al_lk_gen      (al_lk_gen),
    .al_lk_live     (al_lk_live),
    .al_dec_valid   (al_dec_valid),
    .al_dec_slot    (al_dec_slot),
    .al_dec_gen     (al_dec_gen),
    .tag_rd_valid   (tag_rd_valid),
    .tag_rd_slot    (tag_rd_slot),
    .tag_rd_ready   (tag_rd_ready),
    .tag_rd_data    (tag_rd_data),
    .result_valid   (st_result_valid),
    .result_ready   (st_result_ready),
    .result_data    (st_result_data),
    .result_sent    (st_result_sent)
  );

  // RESULT PORT
  // An output register and a spare beside the east pins drive the port from registers there, and
  // result_ready reaches only them. The slot table counts a result as sent when it enters, which the outside
  // cannot tell apart, because it may reuse a slot only after taking the result.
  assign st_result_ready = !result_spare_valid;
  assign result_push = st_result_valid && st_result_ready;
  assign result_pop = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid_q <= 1'b0;
      result_spare_valid <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      if (!result_valid_q || result_pop) begin
        result_valid_q <= result_spare_valid || result_push;
        result_spare_valid <= 1'b0;
      end else if (result_push) begin
        result_spare_valid <= 1'b1;
      end
      result_sent <= result_pop;
    end
  end

  always_ff @(posedge clk) begin
    if ((!result_valid_q || result_pop) && (result_spare_valid || result_push)) begin
      result_data <= result_spare_valid ? result_spare : st_result_data;
    end
    if (result_push && result_valid_q && !result_pop) begin
      result_spare <= st_result_data;
    end
  end

  // ALPHA PATH
  rtu_alpha u_alpha (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (event_hold[TILES]),
    .hit_capture      (hit_capture),
    .kill_valid       (alpha_kill_valid),
    .kill_slot        (alpha_kill_slot),
    .kill_gen         (alpha_kill_gen),
    .hit_valid        (hit_valid),
    .hit_slot         (hit_slot),
    .hit_gen          (hit_gen),
    .hit_tag          (hit_tag),
    .hit_u            (hit_u),
    .hit_v            (hit_v),
    .hit_det          (hit_det),
    .lk_slot          (al_lk_slot),
    .lk_gen           (al_lk_gen),
    .lk_live          (al_lk_live),
    .dec_valid        (al_dec_valid),
    .dec_slot         (al_dec_slot),
    .dec_gen          (al_dec_gen),
    .accept_valid     (al_accept_valid),
    .accept_slot      (al_accept_slot),
    .accept_gen       (al_accept_gen),
    .error            (al_error),
    .buf_credit       (al_buf_credit),
    .queue_credit     (al_queue_credit),
    .shader_req_valid (shader_req_valid_q),
    .shader_req_ready (shader_req_ready),
    .shader_req_data  (shader_req_data),
    .shader_rsp_valid (shader_rsp_valid),
    .shader_rsp_ready (shader_rsp_ready_q),
    .shader_rsp_data  (shader_rsp_data)
  );

  // REGISTERS
  // hresetn is released synchronously to hclk, as on an AHB-Lite bus, so the register block takes it
  // without a synchronizer and can take an access at the first hclk edge after its release.
  rtu_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pair_error    (pq_error),
    .alpha_error   (al_error),
    .result_sent   (result_sent),
    .tests         (fd_tests)
  );

  // NO BANK READ AFTER A RESULT
  // The references into the feeders and the slot table serve these assertions only.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(u_feeder0.read_active && u_slot_table.result_done[u_feeder0.read_slot] && (u_slot_table.slot_gen[u_feeder0.read_slot] == u_feeder0.read_gen)))
        else $error("bank 0 read for slot %0d gen %0d after its result", u_feeder0.read_slot, u_feeder0.read_gen);
      assert (!(u_feeder1.read_active && u_slot_table.result_done[u_feeder1.read_slot] && (u_slot_table.slot_gen[u_feeder1.read_slot] == u_feeder1.read_gen)))
        else $error("bank 1 read for slot %0d gen %0d after its result", u_feeder1.read_slot, u_feeder1.read_gen);
      assert (!(u_feeder2.read_active && u_slot_table.result_done[u_feeder2.read_slot] && (u_slot_table.slot_gen[u_feeder2.read_slot] == u_feeder2.read_gen)))
        else $error("bank 2 read for slot %0d gen %0d after its result", u_feeder2.read_slot, u_feeder2.read_gen);
      assert (!(u_feeder3.read_active && u_slot_table.result_done[u_feeder3.read_slot] && (u_slot_table.slot_gen[u_feeder3.read_slot] == u_feeder3.read_gen)))
        else $error("bank 3 read for slot %0d gen %0d after its result", u_feeder3.read_slot, u_feeder3.read_gen);
      assert (!(u_feeder4.read_active && u_slot_table.result_done[u_feeder4.read_slot] && (u_slot_table.slot_gen[u_feeder4.read_slot] == u_feeder4.read_gen)))
        else $error("bank 4 read for slot %0d gen %0d after its result", u_feeder4.read_slot, u_feeder4.read_gen);
      assert (!(u_feeder5.read_active && u_slot_table.result_done[u_feeder5.read_slot] && (u_slot_table.slot_gen[u_feeder5.read_slot] == u_feeder5.read_gen)))
        else $error("bank 5 read for slot %0d gen %0d after its result", u_feeder5.read_slot, u_feeder5.read_gen);
      assert (!(u_feeder6.read_active && u_slot_table.result_done[u_feeder6.read_slot] && (u_slot_table.slot_gen[u_feeder6.read_slot] == u_feeder6.read_gen)))
        else $error("bank 6 read for slot %0d gen %0d after its result", u_feeder6.read_slot, u_feeder6.read_gen);
      assert (!(u_feeder7.read_active && u_slot_table.result_done[u_feeder7.read_slot] && (u_slot_table.slot_gen[u_feeder7.read_slot] == u_feeder7.read_gen)))
        else $error("bank 7 read for slot %0d gen %0d after its result", u_feeder7.read_slot, u_feeder7.read_gen);
    end
  end

  // CHECKS
  // The references into the feeders serve these assertions only. A core reset lasts at least eight
  // cycles, so samples of core_rst_n eight cycles apart find any reset inside a window.
  /* verilator lint_off TICKCOUNT */
  localparam int DECISION_DELAY = TILE_LATENCY + 3;  // feeder output register to decision register
  localparam int READ_LIMIT = 23;                    // bank read to decision
  localparam int KILL_WATCH = READ_LIMIT + 1;        // cycles after a kill in which its ray is watched

  let bank_rows = {u_feeder7.u_bank.read_data[107:72], u_feeder6.u_bank.read_data[107:72],
                   u_feeder5.u_bank.read_data[107:72], u_feeder4.u_bank.read_data[107:72],
                   u_feeder3.u_bank.read_data[107:72], u_feeder2.u_bank.read_data[107:72],
                   u_feeder1.u_bank.read_data[107:72], u_feeder0.u_bank.read_data[107:72]};
  let bank_writes = {u_feeder7.u_bank.write, u_feeder6.u_bank.write, u_feeder5.u_bank.write, u_feeder4.u_bank.write,
                     u_feeder3.u_bank.write, u_feeder2.u_bank.write, u_feeder1.u_bank.write, u_feeder0.u_bank.write};
  let bank_addresses = {u_feeder7.u_bank.address, u_feeder6.u_bank.address, u_feeder5.u_bank.address,
                        u_feeder4.u_bank.address, u_feeder3.u_bank.address, u_feeder2.u_bank.address,
                        u_feeder1.u_bank.address, u_feeder0.u_bank.address};
  let bank_data = {u_feeder7.u_bank.write_data, u_feeder6.u_bank.write_data, u_feeder5.u_bank.write_data,
                   u_feeder4.u_bank.write_data, u_feeder3.u_bank.write_data, u_feeder2.u_bank.write_data,
                   u_feeder1.u_bank.write_data, u_feeder0.u_bank.write_data};
  let feeder_holds = {u_feeder7.hold, u_feeder6.hold, u_feeder5.hold, u_feeder4.hold,
                      u_feeder3.hold, u_feeder2.hold, u_feeder1.hold, u_feeder0.hold};
  let step_flags = {step_meta[7][46:43], step_meta[6][46:43], step_meta[5][46:43], step_meta[4][46:43],
                    step_meta[3][46:43], step_meta[2][46:43], step_meta[1][46:43], step_meta[0][46:43]};

  // Triangle fields of a step in the bit order of its strip row
  function automatic logic [35:0] step_row(input logic [3:0] flags, input logic [31:0] tags);
    step_row = {flags[3:2], tags[31:16], flags[1:0], tags[15:0]};
  endfunction

  // flags are {opaque1, valid1, opaque0, valid0}
  function automatic logic needs_credit(input logic [3:0] flags);
    needs_credit = (flags[0] & ~flags[1]) | (flags[2] & ~flags[3]);
  endfunction

  function automatic logic row_seen(
    input logic [5:0][TILES-1:0][35:0] rows,
    input int                          bank,
    input logic [35:0]                 row
  );
    row_seen = 1'b0;
    for (int age = 0; age < 6; age++) begin
      row_seen = row_seen | (rows[age][bank] == row);
    end
  endfunction

  // The bank write of one fill, or no write where no fill was taken
  function automatic logic fill_written(
    input logic [TILES-1:0]        writes,
    input logic [TILES-1:0][7:0]   addresses,
    input logic [TILES-1:0][127:0] data,
    input int                      bank,
    input logic                    taken,
    input logic [10:0]             address,
    input logic [127:0]            value
  );
    fill_written = (writes[bank] == (taken && (address[10:8] == 3'(bank))))
                 && (!writes[bank] || ({addresses[bank], data[bank]} == {address[7:0], value}));
  endfunction

  // Steps that waited for alpha credits, for a hold or behind a row that a kill removed are not timed
  function automatic logic timed(
    input int                    bank,
    input logic [TILES-1:0]      valid,
    input logic [TILES-1:0]      first,
    input logic [TILES-1:0][3:0] flags,
    input logic [TILES-1:0]      previous_valid,
    input logic [TILES-1:0][3:0] previous_flags,
    input logic [5:0][TILES-1:0] holds,
    input logic [4:0][TILES:0]   kills
  );
    timed = valid[bank] & ~first[bank] & ~needs_credit(flags[bank])
          & ~(previous_valid[bank] & needs_credit(previous_flags[bank]));
    for (int age = 0; age < 6; age++) begin
      timed = timed & ~holds[age][bank];
    end
    for (int age = 0; age < 5; age++) begin
      timed = timed & ~(|kills[age]);
    end
  endfunction

  // {last, gen, slot} of the step of one tile
  function automatic logic [10:0] step_ray(input logic [TILES-1:0][META_BITS-1:0] meta, input int tile);
    step_ray = {meta[tile][42], meta[tile][9:0]};
  endfunction

  function automatic logic named(input logic [11*(TILES+1)-1:0] kills, input logic [9:0] ray);
    logic [TILES:0][1:0] gen;
    logic [TILES:0][7:0] slot;
    logic [TILES:0]      valid;
    {gen, slot, valid} = kills;
    named = 1'b0;
    for (int entry = 0; entry <= TILES; entry++) begin
      named = named | (valid[entry] & ({gen[entry], slot[entry]} == ray));
    end
  endfunction

  function automatic logic same_kills(
    input logic [TILES:0]      valid,
    input logic [TILES:0][7:0] slot,
    input logic [TILES:0][1:0] gen,
    input logic [TILES:0]      copy_valid,
    input logic [TILES:0][7:0] copy_slot,
    input logic [TILES:0][1:0] copy_gen
  );
    same_kills = (valid == copy_valid);
    for (int entry = 0; entry <= TILES; entry++) begin
      same_kills = same_kills & ~(valid[entry] & ({gen[entry], slot[entry]} != {copy_gen[entry], copy_slot[entry]}));
    end
  endfunction

  // STEP TO DECISION
  always_ff @(posedge clk) begin
    if (core_rst_n && $past(core_rst_n, 8) && $past(core_rst_n, DECISION_DELAY)) begin
      assert (ar_valid == $past(step_valid, DECISION_DELAY))
        else $error("decisions %b, steps %0d cycles before %b", ar_valid, DECISION_DELAY, $past(step_valid, DECISION_DELAY));
      for (int f = 0; f < TILES; f++) begin
        assert (!ar_valid[f] || {ar_last[f], ar_gen[f], ar_slot[f]} == step_ray($past(step_meta, DECISION_DELAY), f))
          else $error("tile %0d: decision of slot %0d gen %0d last %b is not that of the step %0d cycles before", f, ar_slot[f], ar_gen[f], ar_last[f], DECISION_DELAY);
      end
    end
  end

  // FILL TO BANK WRITE
  // Fills never wait, so each one is written at the end of its FILL_LATENCY-th cycle, counting the
  // transfer cycle as the first.
  always_ff @(posedge clk) begin
    if (core_rst_n && $past(core_rst_n) && $past(core_rst_n, FILL_LATENCY - 1)) begin
      for (int f = 0; f < TILES; f++) begin
        assert (fill_written(bank_writes, bank_addresses, bank_data, f, $past(fill_valid && fill_ready, FILL_LATENCY - 1),
                             $past(fill_addr, FILL_LATENCY - 1), $past(fill_data, FILL_LATENCY - 1)))
          else $error("bank %0d: write differs from the fill of address %h taken %0d cycles before (taken %b)", f, $past(fill_addr, FILL_LATENCY - 1), FILL_LATENCY - 1, $past(fill_valid && fill_ready, FILL_LATENCY - 1));
      end
    end
  end

  // BANK READ TO FEEDER OUTPUT
  // A row read in cycle 0 is on the bank output in cycle 1 and leaves the feeder no earlier than cycle 3.
  // To be decided by READ_LIMIT it must leave by READ_LIMIT - DECISION_DELAY, so a step finds its row on
  // the bank output 2 to 7 cycles before it leaves.
  always_ff @(posedge clk) begin
    if (core_rst_n && $past(core_rst_n, 8)) begin
      for (int f = 0; f < TILES; f++) begin
        assert (!timed(f, step_valid, step_first, step_flags, $past(step_valid), $past(step_flags),
                       {$past(feeder_holds, 5), $past(feeder_holds, 4), $past(feeder_holds, 3), $past(feeder_holds, 2),
                        $past(feeder_holds, 1), feeder_holds},
                       {$past(kill_valid, 5), $past(kill_valid, 4), $past(kill_valid, 3), $past(kill_valid, 2),
                        $past(kill_valid, 1)})
                || row_seen({$past(bank_rows, 7), $past(bank_rows, 6), $past(bank_rows, 5), $past(bank_rows, 4),
                             $past(bank_rows, 3), $past(bank_rows, 2)}, f, step_row(step_meta[f][46:43], step_meta[f][41:10])))
          else $error("feeder %0d: step of slot %0d gen %0d leaves more than %0d cycles after its bank read", f, step_meta[f][7:0], step_meta[f][9:8], READ_LIMIT - DECISION_DELAY);
      end
    end
  end

  // KILL BROADCAST
  // Every feeder sees the decision register in the cycle it is loaded.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder0.kill_valid, u_feeder0.kill_slot, u_feeder0.kill_gen))
        else $error("feeder 0 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder1.kill_valid, u_feeder1.kill_slot, u_feeder1.kill_gen))
        else $error("feeder 1 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder2.kill_valid, u_feeder2.kill_slot, u_feeder2.kill_gen))
        else $error("feeder 2 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder3.kill_valid, u_feeder3.kill_slot, u_feeder3.kill_gen))
        else $error("feeder 3 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder4.kill_valid, u_feeder4.kill_slot, u_feeder4.kill_gen))
        else $error("feeder 4 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder5.kill_valid, u_feeder5.kill_slot, u_feeder5.kill_gen))
        else $error("feeder 5 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder6.kill_valid, u_feeder6.kill_slot, u_feeder6.kill_gen))
        else $error("feeder 6 kill inputs differ from the decision register");
      assert (same_kills(kill_valid, kill_slot, kill_gen, u_feeder7.kill_valid, u_feeder7.kill_slot, u_feeder7.kill_gen))
        else $error("feeder 7 kill inputs differ from the decision register");
    end
  end

  // NO STEP AFTER A KILL
  // A ray accepted after a core reset takes longer than KILL_WATCH cycles to its first step, so a kill from
  // before the reset cannot name it.
  for (genvar age = 1; age <= KILL_WATCH; age++) begin : g_killed
    always_ff @(posedge clk) begin
      if (core_rst_n && step_valid != '0) begin
        for (int f = 0; f < TILES; f++) begin
          assert (!(step_valid[f] && named($past({kill_gen, kill_slot, kill_valid}, age), step_meta[f][9:0])))
            else $error("feeder %0d: step of slot %0d gen %0d %0d cycles after its kill", f, step_meta[f][7:0], step_meta[f][9:8], age);
        end
      end
    end
  end
  /* verilator lint_on TICKCOUNT */

endmodule
