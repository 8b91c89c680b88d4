module imr_top
  import imr_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // west: reconstruction
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [159:0] rec_data,
  input  logic [15:0]  rec_pos,

  // north: parser
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [153:0] cand_modes,
  input  logic [25:0]  cand_geom,
  output logic         sort_valid,
  input  logic         sort_ready,
  output logic [153:0] sort_modes,

  // south: register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // south: test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  imr_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  imr_rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // configuration and status
  logic                 core_enable;
  logic                 core_configured;
  logic [X4_BITS-1:0]   pic_width4;
  logic [Y4_BITS-1:0]   pic_height4;
  logic                 ev_geom;
  logic                 ev_mode;
  logic                 ev_order;
  logic                 ev_lost;
  logic                 ev_rec;
  logic                 cu_done;
  logic [MACROS-1:0]    bist_fail;
  logic                 bist_done;
  logic                 control_start_req;
  logic                 pic_start_done;
  logic                 traffic_en;
  logic                 regs_cfg_ack;

  imr_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (regs_cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_enable     (core_enable),
    .core_configured (core_configured),
    .pic_width4      (pic_width4),
    .pic_height4     (pic_height4),
    .control_start_req (control_start_req),
    .pic_start_done  (pic_start_done),
    .ev_geom         (ev_geom),
    .ev_mode         (ev_mode),
    .ev_order        (ev_order),
    .ev_lost         (ev_lost),
    .ev_rec          (ev_rec),
    .cu_done         (cu_done),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done)
  );

  assign traffic_en = core_enable & core_configured & ~mbist_en & ~control_start_req;

  // writer and loader interface
  logic                         pic_start_req;
  logic [32*36-1:0]             written;
  logic [5:0]                   wr_ctu_col;
  logic [6:0]                   wr_ctu_row;
  logic                         lb_valid;
  logic [6:0]                   lb_row;
  logic [12:0]                  lb_front;
  logic                         ld_store_req;
  logic [STORE_BANKS*8-1:0]     ld_store_addr;
  logic                         ld_lb_req;
  logic [LB_BANKS_PER_ROW*8-1:0] ld_lb_addr;

  // functional memory ports
  logic [STORE_BANKS-1:0]       store_ce;
  logic [STORE_BANKS-1:0]       store_we;
  logic [STORE_BANKS*8-1:0]     store_addr;
  logic [STORE_BANKS*128-1:0]   store_wdata;
  logic [STORE_BANKS*128-1:0]   store_rdata;
  logic [LB_BANKS-1:0]          lb_ce;
  logic [LB_BANKS-1:0]          lb_we;
  logic [LB_BANKS*8-1:0]        lb_addr;
  logic [LB_BANKS*64-1:0]       lb_wdata;
  logic [LB_BANKS*64-1:0]       lb_rdata;
  logic                         tpl_we;
  logic [5:0]                   tpl_waddr;
  logic [63:0]                  tpl_wdata;
  logic                         tpl_re;
  logic [5:0]                   tpl_raddr;
  logic [63:0]                  tpl_rdata;
  logic                         writer_rec_ready;

  imr_writer u_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .enable         (traffic_en),
    .pic_width4     (pic_width4),
    .pic_height4    (pic_height4),
    .rec_valid      (rec_valid),
    .rec_ready      (writer_rec_ready),
    .rec_data       (rec_data),
    .rec_pos        (rec_pos),
    .ev_rec         (ev_rec),
    .pic_start_req  (pic_start_req),
    .control_start_req (control_start_req),
    .pic_start_done (pic_start_done),
    .written        (written),
    .wr_ctu_col     (wr_ctu_col),
    .wr_ctu_row     (wr_ctu_row),
    .lb_valid       (lb_valid),
    .lb_row         (lb_row),
    .lb_front       (lb_front),
    .ld_store_req   (ld_store_req),
    .ld_store_addr  (ld_store_addr),
    .ld_lb_req      (ld_lb_req),
    .ld_lb_addr     (ld_lb_addr),
    .store_ce       (store_ce),
    .store_we       (store_we),
    .store_addr     (store_addr),
    .store_wdata    (store_wdata),
    .store_rdata    (store_rdata),
    .lb_ce          (lb_ce),
    .lb_we          (lb_we),
    .lb_addr        (lb_addr),
    .lb_wdata       (lb_wdata),
    .lb_rdata       (lb_rdata)
  );

  // sequencer and loader interface
  logic                 cu_valid;
  logic                 cu_ready;
  logic [X4_BITS-1:0]   cu_x4;
  logic [Y4_BITS-1:0]   cu_y4;
  logic [1:0]           cu_wcode;
  logic [1:0]           cu_hcode;
  logic                 cu_half;
  logic                 ld_ready;
  logic                 ld_order_err;
  logic [4:0]           ld_tpl_blocks;
  logic                 ref_swap;
  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_top;
  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_left;
  logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_top;
  logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_left;
  logic [5:0]           shadow_wt;
  logic [5:0]           shadow_ht;

  imr_loader u_loader (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .pic_width4     (pic_width4),
    .pic_height4    (pic_height4),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_x4          (cu_x4),
    .cu_y4          (cu_y4),
    .cu_wcode       (cu_wcode),
    .cu_hcode       (cu_hcode),
    .cu_half        (cu_half),
    .ld_ready       (ld_ready),
    .ld_order_err   (ld_order_err),
    .ld_tpl_blocks  (ld_tpl_blocks),
    .ref_swap       (ref_swap),
    .ref_top        (ref_top),
    .ref_left       (ref_left),
    .shadow_top     (shadow_top),
    .shadow_left    (shadow_left),
    .shadow_wt      (shadow_wt),
    .shadow_ht      (shadow_ht),
    .pic_start_req  (pic_start_req),
    .pic_start_done (pic_start_done),
    .written        (written),
    .wr_ctu_col     (wr_ctu_col),
    .wr_ctu_row     (wr_ctu_row),
    .lb_valid       (lb_valid),
    .lb_row         (lb_row),
    .lb_front       (lb_front),
    .ld_store_req   (ld_store_req),
    .ld_store_addr  (ld_store_addr),
    .ld_lb_req      (ld_lb_req),
    .ld_lb_addr     (ld_lb_addr),
    .store_rdata    (store_rdata),
    .lb_rdata       (lb_rdata),
    .tpl_we         (tpl_we),
    .tpl_waddr      (tpl_waddr),
    .tpl_wdata      (tpl_wdata)
  );

  // round control and scoring
  logic                         seq_cand_ready;
  logic                         seq_sort_valid;
  logic                         rnd_start;
  logic [LANES-1:0]             lane_active;
  logic [LANES*MODE_BITS-1:0]   lane_mode;
  logic                         step_valid;
  logic                         step_first;
  logic                         step_last;
  logic [5:0]                   step_bx;
  logic [5:0]                   step_by;
  logic [1:0]                   step_s;
  logic                         step_half;
  logic [16*SAMPLE_BITS-1:0]    step_tpl;
  logic [5:0]                   cu_wt;
  logic [5:0]                   cu_ht;
  logic                         dc_ready;
  logic [LANES-1:0]             cost_valid;
  logic [LANES*COST_BITS-1:0]   cost;
  logic [4*SAMPLE_BITS-1:0]     flat_planar;
  logic [SAMPLE_BITS-1:0]       flat_dc;
  logic                         srt_clear;
  logic                         srt_load_order;
  logic [NUM_CANDS*MODE_BITS-1:0] srt_order_modes;
  logic [LANES-1:0]             srt_ins_valid;
  logic [LANES*COST_BITS-1:0]   srt_ins_cost;
  logic [LANES*CAND_BITS-1:0]   srt_ins_index;
  logic [LANES*MODE_BITS-1:0]   srt_ins_mode;
  logic                         srt_done;
  logic                         srt_take;
  logic [NUM_CANDS*MODE_BITS-1:0] srt_modes;

  imr_seq u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .enable          (traffic_en),
    .control_start_req (control_start_req),
    .pic_width4      (pic_width4),
    .pic_height4     (pic_height4),
    .cand_valid      (cand_valid),
    .cand_ready      (seq_cand_ready),
    .cand_modes      (cand_modes),
    .cand_geom       (cand_geom),
    .sort_valid      (seq_sort_valid),
    .sort_ready      (sort_ready),
    .sort_modes      (sort_modes),
    .ev_geom         (ev_geom),
    .ev_mode         (ev_mode),
    .ev_order        (ev_order),
    .ev_lost         (ev_lost),
    .cu_done         (cu_done),
    .cu_valid        (cu_valid),
    .cu_ready        (cu_ready),
    .cu_x4           (cu_x4),
    .cu_y4           (cu_y4),
    .cu_wcode        (cu_wcode),
    .cu_hcode        (cu_hcode),
    .cu_half         (cu_half),
    .ld_ready        (ld_ready),
    .ld_order_err    (ld_order_err),
    .ld_tpl_blocks   (ld_tpl_blocks),
    .ref_swap        (ref_swap),
    .dc_ready        (dc_ready),
    .tpl_re          (tpl_re),
    .tpl_raddr       (tpl_raddr),
    .tpl_rdata       (tpl_rdata),
    .rnd_start       (rnd_start),
    .lane_active     (lane_active),
    .lane_mode       (lane_mode),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_bx         (step_bx),
    .step_by         (step_by),
    .step_s          (step_s),
    .step_half       (step_half),
    .step_tpl        (step_tpl),
    .cu_wt           (cu_wt),
    .cu_ht           (cu_ht),
    .cost_valid      (cost_valid),
    .cost            (cost),
    .srt_clear       (srt_clear),
    .srt_load_order  (srt_load_order),
    .srt_order_modes (srt_order_modes),
    .srt_ins_valid   (srt_ins_valid),
    .srt_ins_cost    (srt_ins_cost),
    .srt_ins_index   (srt_ins_index),
    .srt_ins_mode    (srt_ins_mode),
    .srt_done        (srt_done),
    .srt_take        (srt_take),
    .srt_modes       (srt_modes)
  );

  imr_flatpred u_flatpred (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .ld_ready    (ld_ready),
    .ref_swap    (ref_swap),
    .shadow_top  (shadow_top),
    .shadow_left (shadow_left),
    .shadow_wt   (shadow_wt),
    .shadow_ht   (shadow_ht),
    .ref_top     (ref_top),
    .ref_left    (ref_left),
    .cu_wt       (cu_wt),
    .cu_ht       (cu_ht),
    .dc_ready    (dc_ready),
    .step_valid  (step_valid),
    .step_bx     (step_bx),
    .step_by     (step_by),
    .step_s      (step_s),
    .flat_planar (flat_planar),
    .flat_dc     (flat_dc)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    imr_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .test_mode   (test_mode),
      .rnd_start   (rnd_start),
      .active      (lane_active[lane]),
      .mode        (lane_mode[lane*MODE_BITS +: MODE_BITS]),
      .step_valid  (step_valid),
      .step_first  (step_first),
      .step_last   (step_last),
      .step_bx     (step_bx),
      .step_by     (step_by),
      .step_s      (step_s),
      .step_half   (step_half),
      .step_tpl    (step_tpl),
      .ref_top     (ref_top),
      .ref_left    (ref_left),
      .flat_planar (flat_planar),
      .flat_dc     (flat_dc),
      .cost_valid  (cost_valid[lane]),
      .cost        (cost[lane*COST_BITS +: COST_BITS])
    );
  end

  imr_sorter u_sorter (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (srt_clear),
    .load_order  (srt_load_order),
    .order_modes (srt_order_modes),
    .ins_valid   (srt_ins_valid),
    .ins_cost    (srt_ins_cost),
    .ins_index   (srt_ins_index),
    .ins_mode    (srt_ins_mode),
    .done        (srt_done),
    .take        (srt_take),
    .modes       (srt_modes)
  );

  // memories behind their test collars
  imr_memories u_memories (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_fail   (bist_fail),
    .bist_done   (bist_done),
    .store_ce    (store_ce),
    .store_we    (store_we),
    .store_addr  (store_addr),
    .store_wdata (store_wdata),
    .store_rdata (store_rdata),
    .lb_ce       (lb_ce),
    .lb_we       (lb_we),
    .lb_addr     (lb_addr),
    .lb_wdata    (lb_wdata),
    .lb_rdata    (lb_rdata),
    .tpl_we      (tpl_we),
    .tpl_waddr   (tpl_waddr),
    .tpl_wdata   (tpl_wdata),
    .tpl_re      (tpl_re),
    .tpl_raddr   (tpl_raddr),
    .tpl_rdata   (tpl_rdata)
  );

  // Handshake outputs fall with the raw reset, before any clock edge. The flops
  // behind them reset only at the next edge, so after a pulse shorter than a
  // cycle the synchronized reset keeps the outputs low until the core is out of reset.
  assign rec_ready = writer_rec_ready & core_rst_n & core_rst_sync_n;
  assign cand_ready = seq_cand_ready & core_rst_n & core_rst_sync_n;
  assign sort_valid = seq_sort_valid & core_rst_n & core_rst_sync_n;

  // The ack flop clears only at the next cfg_clk edge, so after a pulse shorter than a cycle
  // the synchronized reset keeps cfg_ack low until the register port is out of reset.
  assign cfg_ack = regs_cfg_ack & cfg_rst_n & cfg_rst_sync_n;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
