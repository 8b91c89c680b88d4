module imr_seq
  import imr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,
  input  logic                           control_start_req,
  input  logic [X4_BITS-1:0]             pic_width4,
  input  logic [Y4_BITS-1:0]             pic_height4,

  // parser
  input  logic                           cand_valid,
  output logic                           cand_ready,
  input  logic [NUM_CANDS*MODE_BITS-1:0] cand_modes,
  input  logic [25:0]                    cand_geom,
  output logic                           sort_valid,
  input  logic                           sort_ready,
  output logic [NUM_CANDS*MODE_BITS-1:0] sort_modes,

  // status events
  output logic                           ev_geom,
  output logic                           ev_mode,
  output logic                           ev_order,
  output logic                           ev_lost,
  output logic                           cu_done,

  // loader
  output logic                           cu_valid,
  input  logic                           cu_ready,
  output logic [X4_BITS-1:0]             cu_x4,
  output logic [Y4_BITS-1:0]             cu_y4,
  output logic [1:0]                     cu_wcode,
  output logic [1:0]                     cu_hcode,
  output logic                           cu_half,
  input  logic                           ld_ready,
  input  logic                           ld_order_err,
  input  logic [4:0]                     ld_tpl_blocks,
  output logic                           ref_swap,
  input  logic                           dc_ready,

  // template RAM read port
  output logic                           tpl_re,
  output logic [5:0]                     tpl_raddr,
  input  logic [63:0]                    tpl_rdata,

  // lanes
  output logic                           rnd_start,
  output logic [LANES-1:0]               lane_active,
  output logic [LANES*MODE_BITS-1:0]     lane_mode,
  output logic                           step_valid,
  output logic                           step_first,
  output logic                           step_last,
  output logic [5:0]                     step_bx,
  output logic [5:0]                     step_by,
  output logic [1:0]                     step_s,
  output logic                           step_half,
  output logic [16*SAMPLE_BITS-1:0]      step_tpl,
  output logic [5:0]                     cu_wt,
  output logic [5:0]                     cu_ht,
  input  logic [LANES-1:0]               cost_valid,
  input  logic [LANES*COST_BITS-1:0]     cost,

  // sorter
  output logic                           srt_clear,
  output logic                           srt_load_order,
  output logic [NUM_CANDS*MODE_BITS-1:0] srt_order_modes,
  output logic [LANES-1:0]               srt_ins_valid,
  output logic [LANES*COST_BITS-1:0]     srt_ins_cost,
  output logic [LANES*CAND_BITS-1:0]     srt_ins_index,
  output logic [LANES*MODE_BITS-1:0]     srt_ins_mode,
  input  logic                           srt_done,
  output logic                           srt_take,
  input  logic [NUM_CANDS*MODE_BITS-1:0] srt_modes
);

  localparam int LIST_BITS = NUM_CANDS * MODE_BITS;
  localparam int ROW_BITS = 4 * SAMPLE_BITS;
  localparam int LANE_MODE_BITS = LANES * MODE_BITS;
  localparam logic [2:0] LAST_ROUND = 3'(ROUNDS - 1);

  typedef enum logic [2:0] {
    HEAD_NEW,
    HEAD_CHECK,
    HEAD_BYPASS,
    HEAD_DISPATCH,
    HEAD_OFFER,
    HEAD_LOAD,
    HEAD_FLUSH
  } head_state_t;

  // one template read, followed through to its step
  typedef struct packed {
    logic       valid;
    logic       cu_first;
    logic       first;
    logic       last;
    logic [2:0] round;
    logic [5:0] bx;
    logic [5:0] by;
    logic [1:0] s;
    logic       half;
  } step_t;

  typedef struct packed {
    logic [CAND_BITS-1:0]      base;
    logic [LANE_MODE_BITS-1:0] modes;
    logic [LANES-1:0]          active;
  } round_info_t;

  // candidate queue, two lists
  logic [1:0]           queue_valid;
  logic [LIST_BITS-1:0] queue_modes [2];
  logic [25:0]          queue_geom [2];
  logic                 write_slot;
  logic                 head_slot;
  logic                 accept;
  logic                 pop;

  assign cand_ready = enable && !queue_valid[write_slot];
  assign accept = cand_valid && cand_ready;

  // the free slot takes the input whenever it is offered, and counts only on a transfer
  always_ff @(posedge clk) begin
    if (cand_ready) begin
      queue_modes[write_slot] <= cand_modes;
      queue_geom[write_slot] <= cand_geom;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      if (accept) begin
        queue_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (pop) begin
        queue_valid[head_slot] <= 1'b0;
        head_slot <= !head_slot;
      end
    end
  end

  // head list
  logic                 head_valid;
  logic [LIST_BITS-1:0] head_modes;
  logic [25:0]          head_geom;
  logic [10:0]          head_x4;
  logic [10:0]          head_y4;
  logic [1:0]           head_wcode;
  logic [1:0]           head_hcode;

  assign head_valid = queue_valid[head_slot];
  assign head_modes = queue_modes[head_slot];
  assign head_geom = queue_geom[head_slot];
  assign head_x4 = head_geom[25:15];
  assign head_y4 = head_geom[14:4];
  assign head_wcode = head_geom[3:2];
  assign head_hcode = head_geom[1:0];

  // head checks
  logic [4:0]  size_w4;
  logic [4:0]  size_h4;
  logic        bad_code;
  logic        cross_ctu;
  logic        cross_picture;
  logic        geom_error;
  logic        at_origin;
  logic        lost_error;
  logic        mode_error;
  logic [3:0]  above_blocks;
  logic [4:0]  all_blocks;
  logic        two_row;

  always_comb begin
    case (head_wcode)
      2'd0:    size_w4 = 5'd2;
      2'd1:    size_w4 = 5'd4;
      default: size_w4 = 5'd8;
    endcase
    case (head_hcode)
      2'd0:    size_h4 = 5'd2;
      2'd1:    size_h4 = 5'd4;
      default: size_h4 = 5'd8;
    endcase
  end

  assign bad_code = (head_wcode == 2'd3) || (head_hcode == 2'd3);
  assign cross_ctu = ({1'b0, head_x4[4:0]} + {1'b0, size_w4} > 6'd32) || ({1'b0, head_y4[4:0]} + {1'b0, size_h4} > 6'd32);
  assign cross_picture = ({1'b0, head_x4} + 12'(size_w4) > {1'b0, pic_width4}) || ({1'b0, head_y4} + 12'(size_h4) > {1'b0, pic_height4});
  assign geom_error = bad_code || cross_ctu || cross_picture;
  assign at_origin = (head_x4 == 11'd0) && (head_y4 == 11'd0);

  always_comb begin
    mode_error = 1'b0;
    for (int c = 0; c < NUM_CANDS; c++) begin
      if (head_modes[c*MODE_BITS +: MODE_BITS] > 7'd66) begin
        mode_error = 1'b1;
      end
    end
  end

  // template blocks, the above part first
  assign above_blocks = (head_y4 != 11'd0) ? size_w4[3:0] : 4'd0;
  assign all_blocks = {1'b0, above_blocks} + ((head_x4 != 11'd0) ? size_h4 : 5'd0);
  assign two_row = head_y4[4:0] == 5'd0;

  // sorter jobs
  logic [1:0]  job_valid;
  logic [1:0]  job_scored;
  logic        job_active;
  logic        take;

  // head state
  head_state_t head_state;
  logic        lost;
  logic        head_error;
  logic        head_start_picture;
  logic        head_zero;
  logic        head_both;
  logic        head_half;
  logic [4:0]  head_blocks;
  logic [3:0]  head_above;
  logic        head_two_row;
  logic [5:0]  head_wt;
  logic [5:0]  head_ht;
  logic [1:0]  half_busy;
  logic [1:0]  head_halves;
  logic        half_ok;
  logic        half_pick;
  logic        swap_pending;
  logic        handoff;
  logic        order_error;
  logic        loaded;
  logic        fetch_free;
  logic        sorter_free;
  logic        sorter_room;
  logic        start;
  logic        flush;
  logic        flush_go;
  logic        flush_swap;

  assign handoff = cu_valid && cu_ready;
  assign order_error = ld_order_err && ((head_state == HEAD_LOAD) || (head_state == HEAD_OFFER && cu_ready));
  assign loaded = (head_state == HEAD_LOAD) && ld_ready && !ld_order_err;
  assign head_halves = head_zero ? 2'b00 : (head_both ? 2'b11 : (head_half ? 2'b10 : 2'b01));

  // the loader takes a CU only after the previous one's ref_swap
  assign half_ok = !swap_pending && (head_zero || (head_both ? (half_busy == 2'b00) : (half_busy != 2'b11)));
  assign half_pick = half_busy[0];

  // a new CU starts scoring when its result has room in the sorter or the output register
  assign sorter_room = !job_valid[0] || (!job_valid[1] && !sort_valid);
  assign sorter_free = !job_valid[0];
  assign start = loaded && !head_zero && fetch_free && sorter_room;
  assign flush_go = ((head_state == HEAD_BYPASS) || (loaded && head_zero)) && sorter_free;
  assign flush = head_state == HEAD_FLUSH;
  assign pop = start || flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b1;
    end else if (control_start_req || (head_valid && (head_state == HEAD_CHECK) && head_start_picture)) begin
      lost <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_NEW;
    end else if (pop) begin
      head_state <= HEAD_NEW;
    end else if (head_valid) begin
      case (head_state)
        HEAD_NEW: begin
          head_state <= HEAD_CHECK;
        end
        HEAD_CHECK: begin
          if (head_error) begin
            head_state <= HEAD_BYPASS;
          end else begin
            head_state <= HEAD_DISPATCH;
          end
        end
        HEAD_DISPATCH: begin
          if (half_ok) begin
            head_state <= HEAD_OFFER;
          end
        end
        HEAD_OFFER: begin
          if (order_error) begin
            head_state <= HEAD_BYPASS;
          end else if (cu_ready) begin
            head_state <= HEAD_LOAD;
          end
        end
        HEAD_LOAD: begin
          if (order_error) begin
            head_state <= HEAD_BYPASS;
          end else if (flush_go) begin
            head_state <= HEAD_FLUSH;
          end
        end
        HEAD_BYPASS: begin
          if (flush_go) begin
            head_state <= HEAD_FLUSH;
          end
        end
        default: begin
          head_state <= HEAD_NEW;
        end
      endcase
    end
  end

  // a CU without template parts still frees the loader with its ref_swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_swap <= 1'b0;
    end else if (flush_go) begin
      flush_swap <= head_state == HEAD_LOAD;
    end
  end

  // head facts, taken once
  always_ff @(posedge clk) begin
    if (head_valid && (head_state == HEAD_NEW)) begin
      head_error <= geom_error || lost_error;
      head_start_picture <= at_origin && !geom_error;
      head_zero <= all_blocks == 5'd0;
      head_both <= all_blocks > 5'd8;
      head_blocks <= all_blocks;
      head_above <= above_blocks;
      head_two_row <= two_row;
      head_wt <= {size_w4[3:0], 2'b00} + 6'd4;
      head_ht <= {size_h4[3:0], 2'b00} + (two_row ? 6'd2 : 6'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_half <= 1'b0;
    end else if ((head_state == HEAD_DISPATCH) && half_ok) begin
      head_half <= half_pick && !head_both;
    end
  end

  assign lost_error = lost && !at_origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_geom <= 1'b0;
      ev_lost <= 1'b0;
      ev_mode <= 1'b0;
      ev_order <= 1'b0;
    end else begin
      ev_geom <= head_valid && (head_state == HEAD_NEW) && geom_error;
      ev_lost <= head_valid && (head_state == HEAD_NEW) && lost_error;
      ev_mode <= head_valid && (head_state == HEAD_NEW) && mode_error;
      ev_order <= order_error;
    end
  end

  // loader hand-off
  assign cu_valid = head_state == HEAD_OFFER;
  assign cu_x4 = head_x4;
  assign cu_y4 = head_y4;
  assign cu_wcode = head_wcode;
  assign cu_hcode = head_hcode;
  assign cu_half = head_half;

  // template RAM halves, claimed at dispatch and freed after the last read
  logic [1:0] fetch_halves;
  logic       fetch_end;
  logic [1:0] half_claim;
  logic [1:0] half_free;

  always_comb begin
    half_claim = 2'b00;
    if ((head_state == HEAD_DISPATCH) && head_valid && half_ok && !head_zero) begin
      half_claim = head_both ? 2'b11 : (half_pick ? 2'b10 : 2'b01);
    end
    half_free = 2'b00;
    if (fetch_end) begin
      half_free = fetch_halves;
    end
    if (order_error) begin
      half_free = half_free | head_halves;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
    end else begin
      half_busy <= (half_busy & ~half_free) | half_claim;
    end
  end

  // fetch side: the CU whose blocks are read
  logic                 fetch_valid;
  logic [2:0]           fetch_round;
  logic [3:0]           fetch_block;
  logic [1:0]           fetch_word;
  logic [LIST_BITS-1:0] fetch_modes;
  logic [3:0]           fetch_last_block;
  logic [3:0]           fetch_above;
  logic                 fetch_two_row;
  logic                 fetch_half;
  logic                 fetch_both;
  logic [5:0]           fetch_wt;
  logic [5:0]           fetch_ht;
  logic                 fetch_at_loader;
  logic                 fetch_at_last_block;
  logic                 fetch_in_last_round;
  logic                 block_end;
  logic                 hold;
  logic                 held;
  step_t                fetch_step;
  step_t                step_line [4];

  // the first step waits for the DC value, and the reads stop with it
  assign hold = step_line[2].valid && step_line[2].cu_first && !dc_ready;

  assign block_end = fetch_word == 2'd3;
  assign fetch_end = fetch_valid && block_end && fetch_at_last_block && fetch_in_last_round;
  assign fetch_free = !fetch_valid || fetch_end;
  assign fetch_halves = fetch_both ? 2'b11 : (fetch_half ? 2'b10 : 2'b01);

  // the position flags are kept in flops, so the CU change is decided early in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_round <= 3'd0;
      fetch_block <= 4'd0;
      fetch_word <= 2'd0;
      fetch_at_last_block <= 1'b0;
      fetch_in_last_round <= 1'b0;
    end else if (start) begin
      fetch_valid <= 1'b1;
      fetch_round <= 3'd0;
      fetch_block <= 4'd0;
      fetch_word <= 2'd0;
      fetch_at_last_block <= 1'b0;
      fetch_in_last_round <= ROUNDS == 1;
    end else if (fetch_end) begin
      fetch_valid <= 1'b0;
    end else if (fetch_valid && !hold) begin
      fetch_word <= fetch_word + 2'd1;
      if (block_end) begin
        if (fetch_at_last_block) begin
          fetch_block <= 4'd0;
          fetch_round <= fetch_round + 3'd1;
          fetch_at_last_block <= 1'b0;
          fetch_in_last_round <= fetch_round == LAST_ROUND - 3'd1;
        end else begin
          fetch_block <= fetch_block + 4'd1;
          fetch_at_last_block <= fetch_block + 4'd1 == fetch_last_block;
        end
      end
    end
  end

  // loaded whenever the fetch side is free, so the wide load does not wait for the start decision
  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_modes <= head_modes;
      fetch_last_block <= 4'(head_blocks - 5'd1);
      fetch_above <= head_above;
      fetch_two_row <= head_two_row;
      fetch_half <= head_half;
      fetch_both <= head_both;
      fetch_wt <= head_wt;
      fetch_ht <= head_ht;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_at_loader <= 1'b0;
    end else if (start) begin
      fetch_at_loader <= 1'b1;
    end else if (handoff) begin
      fetch_at_loader <= 1'b0;
    end
  end

  // a block of at most 8 is in one half, a larger CU uses all 64 words
  assign tpl_re = fetch_valid && !hold;
  assign tpl_raddr = fetch_both ? {fetch_block, fetch_word} : {fetch_half, fetch_block[2:0], fetch_word};

  // step of the read issued now
  logic       above_part;
  logic [2:0] left_block;

  assign above_part = fetch_block < fetch_above;
  assign left_block = 3'(fetch_block - fetch_above);

  always_comb begin
    fetch_step.valid = fetch_valid;
    fetch_step.cu_first = (fetch_round == 3'd0) && (fetch_block == 4'd0) && (fetch_word == 2'd0);
    fetch_step.first = (fetch_block == 4'd0) && (fetch_word == 2'd0);
    fetch_step.last = fetch_at_last_block && block_end;
    fetch_step.round = fetch_round;
    fetch_step.bx = above_part ? ({1'b0, fetch_block[2:0], 2'b00} + 6'd4) : 6'd0;
    fetch_step.by = above_part ? 6'd0 : ({1'b0, left_block, 2'b00} + (fetch_two_row ? 6'd2 : 6'd4));
    fetch_step.s = fetch_word;
    fetch_step.half = above_part && fetch_two_row;
  end

  // a read reaches the lanes as a step five cycles later, or later while a CU's first step waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_line[0].valid <= 1'b0;
      step_line[1].valid <= 1'b0;
      step_line[2].valid <= 1'b0;
      step_line[3].valid <= 1'b0;
      held <= 1'b0;
    end else begin
      held <= hold;
      if (!hold) begin
        step_line[0] <= fetch_step;
        step_line[1] <= step_line[0];
        step_line[2] <= step_line[1];
        step_line[3] <= step_line[2];
      end else begin
        step_line[3].valid <= 1'b0;
      end
    end
  end

  // template staging, one block ahead of the lanes
  logic [ROW_BITS-1:0] staged_row [3];
  logic                arrived;

  assign arrived = step_line[0].valid && !held;

  always_ff @(posedge clk) begin
    if (arrived && (step_line[0].s != 2'd3)) begin
      staged_row[step_line[0].s] <= tpl_rdata[ROW_BITS-1:0];
    end
    if (arrived && (step_line[0].s == 2'd3)) begin
      step_tpl <= {tpl_rdata[ROW_BITS-1:0], staged_row[2], staged_row[1], staged_row[0]};
    end
  end

  // step outputs
  logic step_cu_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_cu_first <= 1'b0;
    end else begin
      step_valid <= step_line[3].valid;
      step_first <= step_line[3].valid && step_line[3].first;
      step_last <= step_line[3].valid && step_line[3].last;
      step_cu_first <= step_line[3].valid && step_line[3].cu_first;
    end
  end

  always_ff @(posedge clk) begin
    step_bx <= step_line[3].bx;
    step_by <= step_line[3].by;
    step_s <= step_line[3].s;
    step_half <= step_line[3].half;
  end

  // round set-up, one cycle ahead of the round's first step
  logic                      round_go;
  logic [LANE_MODE_BITS-1:0] round_modes;
  logic [LANES-1:0]          round_active;
  logic [CAND_BITS-1:0]      round_base;
  logic [CAND_BITS-1:0]      lane_base;

  assign round_go = step_line[2].valid && step_line[2].first && !hold;

  always_comb begin
    round_modes = '0;
    round_active = '0;
    round_base = '0;
    for (int r = 0; r < ROUNDS; r++) begin
      if (step_line[2].round == 3'(r)) begin
        round_base = CAND_BITS'(r * LANES);
        for (int l = 0; l < LANES; l++) begin
          if (r * LANES + l < NUM_CANDS) begin
            round_modes[l*MODE_BITS +: MODE_BITS] = fetch_modes[(r*LANES+l)*MODE_BITS +: MODE_BITS];
            round_active[l] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rnd_start <= 1'b0;
      lane_active <= '0;
      lane_mode <= '0;
      lane_base <= '0;
    end else begin
      rnd_start <= round_go;
      if (round_go) begin
        lane_active <= round_active;
        lane_mode <= round_modes;
        lane_base <= round_base;
      end
    end
  end

  // the new arrays must reach the lanes with the CU's first step
  logic [REF_STAGE-2:0] swap_line;
  logic                 step_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_line <= '0;
    end else begin
      swap_line[0] <= step_cu_first;
      for (int i = 1; i < REF_STAGE - 1; i++) begin
        swap_line[i] <= swap_line[i-1];
      end
    end
  end

  assign step_swap = swap_line[REF_STAGE-2];
  assign ref_swap = step_swap || (flush && flush_swap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (start) begin
      swap_pending <= 1'b1;
    end else if (step_swap) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_wt <= 6'd0;
      cu_ht <= 6'd0;
    end else if (step_swap) begin
      cu_wt <= fetch_wt;
      cu_ht <= fetch_ht;
    end else if (flush && flush_swap) begin
      cu_wt <= head_wt;
      cu_ht <= head_ht;
    end
  end

  // rounds waiting for their costs
  logic [1:0]  info_valid;
  round_info_t info [2];
  logic        info_write;
  logic        info_read;
  logic        info_push;
  logic        info_pop;
  round_info_t info_head;

  assign info_push = step_valid && step_first;
  assign info_pop = cost_valid[0];
  assign info_head = info[info_read];

  always_ff @(posedge clk) begin
    if (info_push) begin
      info[info_write].base <= lane_base;
      info[info_write].modes <= lane_mode;
      info[info_write].active <= lane_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
      info_write <= 1'b0;
      info_read <= 1'b0;
    end else begin
      if (info_push) begin
        info_valid[info_write] <= 1'b1;
        info_write <= !info_write;
      end
      if (info_pop) begin
        info_valid[info_read] <= 1'b0;
        info_read <= !info_read;
      end
    end
  end

  // insertions go straight to the sorter
  assign srt_ins_valid = cost_valid & info_head.active;
  assign srt_ins_cost = cost;
  assign srt_ins_mode = info_head.modes;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      srt_ins_index[l*CAND_BITS +: CAND_BITS] = info_head.base + CAND_BITS'(l);
    end
  end

  // sorter jobs in acceptance order, job 0 owns the sorter

  assign take = job_valid[0] && job_active && srt_done && !sort_valid;
  assign srt_take = take;
  assign srt_clear = job_valid[0] && !job_active && job_scored[0];
  assign srt_load_order = flush;
  assign srt_order_modes = head_modes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 2'b00;
      job_scored <= 2'b00;
      job_active <= 1'b0;
    end else begin
      if (take) begin
        job_valid <= {1'b0, job_valid[1]};
        job_scored <= {1'b0, job_scored[1]};
        job_active <= 1'b0;
      end else if (srt_clear) begin
        job_active <= 1'b1;
      end
      if (start || flush) begin
        if (!job_valid[0] || (take && !job_valid[1])) begin
          job_valid[0] <= 1'b1;
          job_scored[0] <= start;
          job_active <= flush;
        end else begin
          job_valid[1] <= 1'b1;
          job_scored[1] <= start;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      cu_done <= 1'b0;
    end else begin
      cu_done <= sort_valid && sort_ready;
      if (take) begin
        sort_valid <= 1'b1;
      end else if (sort_ready) begin
        sort_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sort_modes <= srt_modes;
    end
  end

  // a staged block of the first round must already be written
  a_block_written: assert property (@(posedge clk) disable iff (!rst_n)
    (tpl_re && fetch_at_loader && (fetch_round == 3'd0) && (fetch_word == 2'd0)) |-> ({1'b0, fetch_block} < ld_tpl_blocks));

  // costs arrive for a round that is waiting, while its CU owns the sorter
  a_cost_expected: assert property (@(posedge clk) disable iff (!rst_n)
    cost_valid[0] |-> (info_valid[info_read] && job_valid[0] && job_active && job_scored[0]));

  // the lanes of a round answer together
  a_cost_together: assert property (@(posedge clk) disable iff (!rst_n)
    cost_valid[0] |-> ((cost_valid & info_head.active) == info_head.active));

  a_info_room: assert property (@(posedge clk) disable iff (!rst_n)
    info_push |-> (!info_valid[info_write] || info_pop));

endmodule
