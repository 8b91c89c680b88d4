module imr_loader
  import imr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [X4_BITS-1:0]              pic_width4,
  input  logic [Y4_BITS-1:0]              pic_height4,

  // cu from the sequencer
  input  logic                            cu_valid,
  output logic                            cu_ready,
  input  logic [X4_BITS-1:0]              cu_x4,
  input  logic [Y4_BITS-1:0]              cu_y4,
  input  logic [1:0]                      cu_wcode,
  input  logic [1:0]                      cu_hcode,
  input  logic                            cu_half,
  output logic                            ld_ready,
  output logic                            ld_order_err,
  output logic [4:0]                      ld_tpl_blocks,

  // reference arrays
  input  logic                            ref_swap,
  output logic [REF_SIDE*SAMPLE_BITS-1:0] ref_top,
  output logic [REF_SIDE*SAMPLE_BITS-1:0] ref_left,
  output logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_top,
  output logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_left,
  output logic [5:0]                      shadow_wt,
  output logic [5:0]                      shadow_ht,

  // writer state
  output logic                            pic_start_req,
  input  logic                            pic_start_done,
  input  logic [32*36-1:0]                written,
  input  logic [5:0]                      wr_ctu_col,
  input  logic [6:0]                      wr_ctu_row,
  input  logic                            lb_valid,
  input  logic [6:0]                      lb_row,
  input  logic [12:0]                     lb_front,

  // store and line-buffer reads
  output logic                            ld_store_req,
  output logic [STORE_BANKS*8-1:0]        ld_store_addr,
  output logic                            ld_lb_req,
  output logic [LB_BANKS_PER_ROW*8-1:0]   ld_lb_addr,
  input  logic [STORE_BANKS*128-1:0]      store_rdata,
  input  logic [LB_BANKS*64-1:0]          lb_rdata,

  // template ram
  output logic                            tpl_we,
  output logic [5:0]                      tpl_waddr,
  output logic [63:0]                     tpl_wdata
);

  localparam int BLOCK_ROWS = 32;
  localparam int BLOCK_COLS = 36;
  localparam int LB_SPAN = LB_BANKS_PER_ROW * LB_WORD_SAMPLES;
  localparam int ROW_KEEP = 45;
  localparam int TOP_STORE = 37;
  localparam int LB_KEEP = 16;
  localparam logic [SAMPLE_BITS-1:0] MID_GREY = 10'd512;

  typedef enum logic [2:0] {
    S_IDLE,
    S_GEOM,
    S_SETUP,
    S_PIC,
    S_WAIT,
    S_LOAD,
    S_DRAIN
  } state_t;

  typedef enum logic [1:0] {
    READ_TOP,
    READ_LEFT,
    READ_TEMPLATE
  } read_kind_t;

  state_t state;

  // accepted cu
  logic [X4_BITS-1:0] x4_q;
  logic [Y4_BITS-1:0] y4_q;
  logic [1:0]         wcode_q;
  logic [1:0]         hcode_q;
  logic               half_q;

  // geometry, first stage
  logic [3:0]  w4_d;
  logic [3:0]  h4_d;
  logic [6:0]  width_d;
  logic [6:0]  height_d;
  logic [2:0]  depth_d;
  logic [4:0]  row4_d;
  logic [4:0]  col4_d;
  logic [3:0]  col9_d;
  logic [6:0]  col36_d;
  logic [5:0]  block_col_d;
  logic [8:0]  lb_twice_d;
  logic [3:0]  lb_rem_d;
  logic [7:0]  lb_addr_x0_d;
  logic [6:0]  side_last_d;
  logic [10:0] cols_left_d;
  logic [6:0]  top_pic_d;
  logic [6:0]  top_last_d;
  logic [10:0] rows_left_d;
  logic [6:0]  rows_pic_d;
  logic [6:0]  rows_ctu_d;
  logic [6:0]  left_span_d;
  logic [6:0]  left_last_d;
  logic [12:0] x0_minus5_d;

  logic [3:0]  w4_q;
  logic [3:0]  h4_q;
  logic [5:0]  width_q;
  logic [5:0]  height_q;
  logic [2:0]  depth_q;
  logic [4:0]  row4_q;
  logic        ctu_top_q;
  logic        top_in_store_q;
  logic        has_left_ref_q;
  logic        has_left_tpl_q;
  logic        has_above_tpl_q;
  logic        has_top_ref_q;
  logic        pic_start_q;
  logic        top_first5_q;
  logic        left_first3_q;
  logic [5:0]  block_col_q;
  logic [7:0]  lb_addr_x0_q;
  logic [2:0]  lb_bank_x0_q;
  logic [1:0]  lb_phase_q;
  logic [6:0]  top_first_q;
  logic [6:0]  top_last_q;
  logic [6:0]  left_first_q;
  logic [6:0]  left_last_q;
  logic [4:0]  left_block_last_q;
  logic [12:0] lb_xa_q;
  logic [12:0] lb_xb_q;

  // geometry, second stage
  logic [1:0]  col_phase_d;
  logic [3:0]  store_word_d;
  logic [3:0]  left_word_d;
  logic [3:0]  tpl_word_d;
  logic [2:0]  row_phase_d;
  logic [6:0]  lb_reach_d;
  logic [3:0]  above_first_d;
  logic [3:0]  above_chunks_d;

  logic [BLOCK_ROWS-1:0] row_need_ref_q;
  logic [BLOCK_ROWS-1:0] row_need_corner_q;
  logic [BLOCK_ROWS-1:0] row_need_above_q;
  logic [BLOCK_COLS-1:0] col_ref_q;
  logic [BLOCK_COLS-1:0] col_corner_q;
  logic [BLOCK_COLS-1:0] col_above_q;
  logic [3:0]  left_word_q;
  logic [1:0]  left_off_q;
  logic [3:0]  tpl_word_q;
  logic [1:0]  tpl_group_q;
  logic [1:0]  above_phase_q;
  logic [2:0]  top_base_q;
  logic [2:0]  left_base_q;
  logic [6:0]  top_row_q;
  logic [6:0]  above_row_q;
  logic [1:0]  lb_off_q;
  logic        top_from_lb_q;
  logic        top_lb_row2_q;
  logic [1:0]  n_lb_arr_q;
  logic [3:0]  n_store_arr_q;
  logic [3:0]  n_above_q;
  logic [3:0]  n_above_chunks_q;
  logic [4:0]  n_chunks_q;
  logic [4:0]  n_blocks_q;
  logic [1:0]  need_blocks_q;
  logic        big_cu_q;
  logic [REF_SIDE-1:0] top_fill_q;
  logic [REF_SIDE-1:0] left_fill_q;

  // read engine
  logic [3:0]  store_arr_i;
  logic [1:0]  lb_arr_i;
  logic [4:0]  chunk_i;
  logic [4:0]  chunk_end;
  logic [6:0]  left_row;
  logic [3:0]  above_word;
  logic [2:0]  above_base;
  logic [6:0]  tl_row;
  logic [2:0]  tl_base;
  logic [7:0]  lba_addr;
  logic [2:0]  lba_bank;
  logic [7:0]  tb_addr;
  logic [2:0]  tb_bank;

  // store read pipeline: request, data, extract
  logic        sr_valid;
  read_kind_t  sr_kind;
  logic [3:0]  sr_index;
  logic [2:0]  sr_base;
  logic [4:0]  sr_end;
  logic        sr_above;
  logic        sd_valid;
  read_kind_t  sd_kind;
  logic [3:0]  sd_index;
  logic [2:0]  sd_base;
  logic [4:0]  sd_end;
  logic        sd_above;
  logic        se_top;
  logic        se_left;
  logic [3:0]  se_index;

  // line-buffer read pipeline
  logic        lr_valid;
  logic        lr_tpl;
  logic [1:0]  lr_index;
  logic [2:0]  lr_bank;
  logic [4:0]  lr_end;
  logic        lbd_valid;
  logic        lbd_tpl;
  logic [1:0]  lbd_index;
  logic [2:0]  lbd_bank;
  logic [4:0]  lbd_end;
  logic        lbe_valid;
  logic        lbe_tpl;
  logic [1:0]  lbe_index;
  logic [4:0]  lbe_end;
  logic [3:0]  lbe_shift;

  // captured read data
  logic [SAMPLE_BITS-1:0] srot_row [ROW_KEEP];
  logic [SAMPLE_BITS-1:0] srot_tail [2][3];
  logic [SAMPLE_BITS-1:0] lraw_top [LB_SPAN];
  logic [SAMPLE_BITS-1:0] lrot1 [LB_KEEP];
  logic [SAMPLE_BITS-1:0] lrot2 [LB_KEEP];

  // template buffer and write stream
  logic [4*SAMPLE_BITS-1:0] tbuf [STORE_BANKS][3];
  logic        cur_from_lb;
  logic        cur_above;
  logic [2:0]  cur_base;
  logic [6:0]  tw_avail;
  logic [6:0]  tw_sel;
  logic [4:0]  blocks_q;
  logic        staged_q;
  logic        filled_q;
  logic        swapped_q;

  // reference arrays
  logic [SAMPLE_BITS-1:0] top_q [REF_SIDE];
  logic [SAMPLE_BITS-1:0] left_q [REF_SIDE];
  logic [SAMPLE_BITS-1:0] ref_top_q [REF_SIDE];
  logic [SAMPLE_BITS-1:0] ref_left_q [REF_SIDE];

  logic [5:0]  wt_q;
  logic [5:0]  ht_q;
  logic        pic_req_q;
  logic        order_err_q;

  // geometry, first stage
  always_comb begin
    w4_d = 4'd2 << wcode_q;
    h4_d = 4'd2 << hcode_q;
    width_d = {1'b0, w4_d, 2'b00};
    height_d = {1'b0, h4_d, 2'b00};
    row4_d = y4_q[4:0];
    col4_d = x4_q[4:0];
    depth_d = (row4_d == '0) ? 3'd2 : 3'd4;

    // block column of x0 in the store, with 32 col = -4 col (mod 36)
    col9_d = 4'(x4_q[10:5] % 6'd9);
    col36_d = 7'd36 - {1'b0, col9_d, 2'b00};
    if (col36_d == 7'd36) begin
      col36_d = '0;
    end
    col36_d = col36_d + {2'b00, col4_d};
    if (col36_d >= 7'd36) begin
      col36_d = col36_d - 7'd36;
    end
    block_col_d = col36_d[5:0];

    // line-buffer word of x0, with x0 = 30 (4 col) + 4 (2 col + col4)
    lb_twice_d = {1'b0, x4_q[10:5], 2'b00} + {3'b000, col4_d, 1'b0};
    lb_addr_x0_d = {x4_q[10:5], 2'b00} + 8'(lb_twice_d / 9'd15);
    lb_rem_d = 4'(lb_twice_d % 9'd15);

    // last available top sample
    side_last_d = width_d + height_d + {4'b0000, depth_d} + 7'd4;
    cols_left_d = pic_width4 - x4_q;
    if (cols_left_d >= 11'd18) begin
      top_pic_d = 7'd76;
    end else begin
      top_pic_d = {cols_left_d[4:0], 2'b00} + 7'd4;
    end
    if (row4_d >= 5'd2) begin
      top_last_d = width_d + 7'd4;
    end else if (top_pic_d < side_last_d) begin
      top_last_d = top_pic_d;
    end else begin
      top_last_d = side_last_d;
    end

    // last available left sample
    rows_left_d = pic_height4 - y4_q;
    if (rows_left_d >= 11'd32) begin
      rows_pic_d = 7'd127;
    end else begin
      rows_pic_d = {rows_left_d[4:0], 2'b00} - 7'd1;
    end
    rows_ctu_d = 7'd127 - {row4_d, 2'b00};
    left_span_d = height_d - 7'd1;
    if (x4_q >= 11'd2 && col4_d <= 5'd1) begin
      left_span_d = width_d + height_d + 7'd3;
      if (rows_ctu_d < left_span_d) begin
        left_span_d = rows_ctu_d;
      end
      if (rows_pic_d < left_span_d) begin
        left_span_d = rows_pic_d;
      end
    end
    left_last_d = left_span_d + {4'b0000, depth_d} + 7'd1;

    x0_minus5_d = {x4_q, 2'b00} - 13'd5;
  end

  // geometry, second stage
  always_comb begin
    col_phase_d = 2'(block_col_q % 3);
    store_word_d = 4'(block_col_q / 3);
    if (col_phase_d == 2'd2) begin
      left_word_d = store_word_d;
    end else if (store_word_d == '0) begin
      left_word_d = 4'd11;
    end else begin
      left_word_d = store_word_d - 4'd1;
    end
    if (col_phase_d != 2'd0) begin
      tpl_word_d = store_word_d;
    end else if (store_word_d == '0) begin
      tpl_word_d = 4'd11;
    end else begin
      tpl_word_d = store_word_d - 4'd1;
    end
    case (3'(row4_q % 3))
      3'd1:    row_phase_d = 3'd4;
      3'd2:    row_phase_d = 3'd2;
      default: row_phase_d = 3'd0;
    endcase
    lb_reach_d = top_last_q + {4'b0000, lb_phase_q, 1'b1};
    if (ctu_top_q) begin
      above_first_d = 4'd3;
    end else begin
      above_first_d = 4'd3 - {2'b00, col_phase_d};
    end
    if (!has_above_tpl_q) begin
      above_chunks_d = '0;
    end else if (w4_q <= above_first_d) begin
      above_chunks_d = 4'd1;
    end else begin
      above_chunks_d = 4'd2 + (w4_q - above_first_d - 4'd1) / 4'd3;
    end
  end

  function automatic logic [2:0] mod6(input logic [4:0] value);
    mod6 = 3'(value % 6);
  endfunction

  function automatic logic [3:0] next_word(input logic [3:0] word);
    next_word = (word == 4'd11) ? 4'd0 : word + 4'd1;
  endfunction

  // cu control
  logic        go;
  logic        ctu_match;
  logic        ctu_past;
  logic        ctu_match_q;
  logic        ctu_left;
  logic        ctu_left_q;
  logic        ctu_reached;
  logic        ctu_past_q;
  logic        lb_ok_q;
  logic        settled_q;
  logic        flags_ok;
  logic        flags_ok_q;
  logic        lb_ok;
  logic        seen_q;
  logic        given_q;
  logic        store_needed;
  logic        lb_needed;
  logic        lb_done;
  logic        blocked;
  logic        active;
  logic        pipe_busy;
  logic        done;
  logic [BLOCK_ROWS*BLOCK_COLS-1:0] missing;

  always_comb begin
    for (int br = 0; br < BLOCK_ROWS; br++) begin
      for (int bc = 0; bc < BLOCK_COLS; bc++) begin
        missing[BLOCK_COLS*br+bc] = ~written[BLOCK_COLS*br+bc]
                                    & ((row_need_ref_q[br] & col_ref_q[bc])
                                    | (row_need_corner_q[br] & col_corner_q[bc])
                                    | (row_need_above_q[br] & col_above_q[bc]));
      end
    end
  end

  assign flags_ok = ~|missing;

  // the flag check is flopped because its tree spans the block, which is safe since
  // a flag only rises while a cu waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_ok_q <= 1'b0;
    end else begin
      flags_ok_q <= (state == S_WAIT) && flags_ok;
    end
  end

  assign ctu_match = (wr_ctu_row == {1'b0, y4_q[10:5]}) && (wr_ctu_col == x4_q[10:5]);
  // A cu at the top-left corner of its ctu reads no sample of that ctu, so it
  // may start while the writer still fills the ctu to its left. That ctu's
  // flags come from its own beats only, because the copy before it cleared
  // every column that it reuses.
  assign ctu_left = (x4_q[4:0] == 5'd0) && (y4_q[4:0] == 5'd0)
                    && (wr_ctu_row == {1'b0, y4_q[10:5]}) && ({1'b0, wr_ctu_col} + 7'd1 == {1'b0, x4_q[10:5]});
  assign ctu_past = (wr_ctu_row > {1'b0, y4_q[10:5]})
                    || ((wr_ctu_row == {1'b0, y4_q[10:5]}) && (wr_ctu_col > x4_q[10:5]));
  assign lb_ok = !top_from_lb_q
                 || (lb_valid
                     && (((lb_row == {1'b0, y4_q[10:5]} - 7'd1) && (lb_front > lb_xb_q))
                         || ((lb_row == {1'b0, y4_q[10:5]}) && (lb_front <= lb_xa_q))));
  // the writer's position is compared a cycle early, because these compares
  // fan into ld_ready and the sequencer; the writer moves at most once in a
  // copy of some 80 cycles, so the flopped view is never stale where it counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_match_q <= 1'b0;
      ctu_left_q <= 1'b0;
      ctu_past_q <= 1'b0;
      lb_ok_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      ctu_match_q <= ctu_match;
      ctu_left_q <= ctu_left;
      ctu_past_q <= ctu_past;
      lb_ok_q <= lb_ok;
      settled_q <= (state == S_WAIT) || (state == S_LOAD);
    end
  end

  assign ctu_reached = ctu_match_q || ctu_left_q;
  assign go = (state == S_WAIT) && settled_q && ctu_reached && flags_ok_q && lb_ok_q;

  // a cu whose ctu is completed and copied under it is given up with an order error,
  // unless ld_ready was already given
  assign store_needed = (store_arr_i < n_store_arr_q) || (chunk_i < n_chunks_q);
  assign lb_needed = ({2'b00, lb_arr_i} < {2'b00, n_lb_arr_q})
                     || (ctu_top_q && ({1'b0, chunk_i} < {2'b00, n_above_chunks_q}));
  assign lb_done = !lb_needed;
  assign blocked = !given_q && settled_q && ((store_needed && !ctu_reached) || (lb_needed && !lb_ok_q));
  assign active = (go || (state == S_LOAD)) && !blocked;
  assign pipe_busy = sr_valid || sd_valid || se_top || se_left || lr_valid || lbd_valid || lbe_valid;
  assign done = filled_q && (blocks_q == n_blocks_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pic_req_q <= 1'b0;
      order_err_q <= 1'b0;
      swapped_q <= 1'b0;
    end else begin
      order_err_q <= 1'b0;
      case (state)
        S_IDLE: begin
          if (cu_valid) begin
            state <= S_GEOM;
          end
        end
        S_GEOM: begin
          state <= S_SETUP;
        end
        S_SETUP: begin
          if (pic_start_q) begin
            state <= S_PIC;
            pic_req_q <= 1'b1;
          end else begin
            state <= S_WAIT;
          end
        end
        S_PIC: begin
          if (pic_start_done) begin
            pic_req_q <= 1'b0;
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (settled_q && (ctu_past_q || (seen_q && !ctu_reached))) begin
            order_err_q <= 1'b1;
            state <= S_IDLE;
          end else if (go) begin
            state <= S_LOAD;
            swapped_q <= 1'b0;
          end
        end
        S_LOAD: begin
          if (ref_swap && ld_ready) begin
            swapped_q <= 1'b1;
          end
          if (blocked) begin
            order_err_q <= 1'b1;
            state <= S_DRAIN;
          end else if (done && (swapped_q || (ref_swap && ld_ready))) begin
            state <= S_IDLE;
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_SETUP) begin
      seen_q <= 1'b0;
      given_q <= 1'b0;
    end else begin
      if (state == S_WAIT && settled_q && ctu_reached) begin
        seen_q <= 1'b1;
      end
      if (ld_ready) begin
        given_q <= 1'b1;
      end
    end
  end

  assign cu_ready = (state == S_IDLE);
  assign ld_ready = (state == S_LOAD) && filled_q && !swapped_q && lb_done && !blocked
                    && (blocks_q >= {3'b000, need_blocks_q});
  assign ld_order_err = order_err_q;
  assign ld_tpl_blocks = blocks_q;
  assign pic_start_req = pic_req_q;

  // cu capture and geometry registers
  always_ff @(posedge clk) begin
    if (state == S_IDLE && cu_valid) begin
      x4_q <= cu_x4;
      y4_q <= cu_y4;
      wcode_q <= cu_wcode;
      hcode_q <= cu_hcode;
      half_q <= cu_half;
    end
    if (state == S_GEOM) begin
      w4_q <= w4_d;
      h4_q <= h4_d;
      width_q <= width_d[5:0];
      height_q <= height_d[5:0];
      depth_q <= depth_d;
      row4_q <= row4_d;
      ctu_top_q <= (row4_d == '0);
      top_in_store_q <= (row4_d >= 5'd2);
      has_left_ref_q <= (x4_q >= 11'd2);
      has_left_tpl_q <= (x4_q != '0);
      has_above_tpl_q <= (y4_q != '0);
      has_top_ref_q <= (y4_q >= 11'd2);
      pic_start_q <= (x4_q == '0) && (y4_q == '0);
      top_first5_q <= (x4_q == '0);
      left_first3_q <= (y4_q == '0);
      block_col_q <= block_col_d;
      lb_addr_x0_q <= lb_addr_x0_d;
      lb_bank_x0_q <= 3'(lb_rem_d / 3);
      lb_phase_q <= 2'(lb_rem_d % 3);
      if (x4_q >= 11'd2) begin
        top_first_q <= '0;
      end else if (x4_q == 11'd1) begin
        top_first_q <= 7'd1;
      end else begin
        top_first_q <= 7'd5;
      end
      top_last_q <= top_last_d;
      if (y4_q >= 11'd2) begin
        left_first_q <= '0;
      end else if (y4_q == 11'd1) begin
        left_first_q <= 7'd1;
      end else begin
        left_first_q <= 7'd3;
      end
      left_last_q <= left_last_d;
      left_block_last_q <= row4_d + left_span_d[6:2];
      lb_xa_q <= (x4_q >= 11'd2) ? x0_minus5_d : '0;
      lb_xb_q <= x0_minus5_d + {6'b000000, top_last_d};
    end
    if (state == S_SETUP) begin
      for (int br = 0; br < BLOCK_ROWS; br++) begin
        logic at_top;
        logic at_above;
        at_top = top_in_store_q && (br == int'(row4_q) - 2);
        at_above = !ctu_top_q && (br == int'(row4_q) - 1);
        row_need_ref_q[br] <= has_left_ref_q
                              && (at_top || at_above
                                  || (br >= int'(row4_q) && br <= int'(left_block_last_q)));
        row_need_corner_q[br] <= has_left_tpl_q
                                 && (at_top || (br >= int'(row4_q) && br < int'(row4_q) + int'(h4_q)));
        row_need_above_q[br] <= at_top || at_above;
      end
      for (int bc = 0; bc < BLOCK_COLS; bc++) begin
        int rel;
        rel = (bc + BLOCK_COLS - int'(block_col_q)) % BLOCK_COLS;
        col_ref_q[bc] <= (rel == BLOCK_COLS - 2);
        col_corner_q[bc] <= (rel == BLOCK_COLS - 1);
        col_above_q[bc] <= (rel < int'(w4_q));
      end
      left_word_q <= left_word_d;
      left_off_q <= (col_phase_d == 2'd2) ? 2'd0 : col_phase_d + 2'd1;
      tpl_word_q <= tpl_word_d;
      tpl_group_q <= (col_phase_d == 2'd0) ? 2'd2 : col_phase_d - 2'd1;
      above_phase_q <= ctu_top_q ? 2'd0 : col_phase_d;
      top_base_q <= mod6({1'b0, left_word_d} + {2'b00, row_phase_d} + 5'd1);
      if (ctu_top_q) begin
        left_base_q <= mod6({1'b0, left_word_d} + 5'd4);
      end else begin
        left_base_q <= mod6({1'b0, left_word_d} + {2'b00, row_phase_d} + 5'd2);
      end
      top_row_q <= {row4_q, 2'b00} - 7'd5;
      above_row_q <= {row4_q, 2'b00} - 7'd4;
      lb_off_q <= lb_phase_q;
      top_from_lb_q <= has_top_ref_q && !top_in_store_q;
      top_lb_row2_q <= !ctu_top_q;
      if (!has_top_ref_q || top_in_store_q) begin
        n_lb_arr_q <= '0;
      end else if (lb_reach_d >= 7'd60) begin
        n_lb_arr_q <= 2'd3;
      end else if (lb_reach_d >= 7'd30) begin
        n_lb_arr_q <= 2'd2;
      end else begin
        n_lb_arr_q <= 2'd1;
      end
      n_store_arr_q <= {3'b000, top_in_store_q}
                       + (has_left_ref_q ? 4'((left_last_q + 7'd5) / 7'd6) : 4'd0);
      n_above_q <= has_above_tpl_q ? w4_q : 4'd0;
      n_above_chunks_q <= above_chunks_d;
      n_chunks_q <= {1'b0, above_chunks_d} + (has_left_tpl_q ? {1'b0, h4_q} : 5'd0);
      n_blocks_q <= (has_above_tpl_q ? {1'b0, w4_q} : 5'd0) + (has_left_tpl_q ? {1'b0, h4_q} : 5'd0);
      need_blocks_q <= (has_above_tpl_q || has_left_tpl_q) ? 2'd2 : 2'd0;
      big_cu_q <= (has_above_tpl_q ? {1'b0, w4_q} : 5'd0) + (has_left_tpl_q ? {1'b0, h4_q} : 5'd0) > 5'd8;
      for (int k = 0; k < REF_SIDE; k++) begin
        logic side_gone;
        side_gone = !has_top_ref_q;
        top_fill_q[k] <= side_gone || (k < 5 && k < int'(top_first_q)) || (k >= 5 && k > int'(top_last_q));
        side_gone = !has_left_ref_q;
        left_fill_q[k] <= side_gone || (k < 3 && k < int'(left_first_q)) || (k >= 3 && k > int'(left_last_q));
      end
      wt_q <= width_q + 6'd4;
      ht_q <= height_q + {3'b000, depth_q};
    end
  end

  assign shadow_wt = wt_q;
  assign shadow_ht = ht_q;

  // read decisions
  logic [6:0]  words_left;
  logic        chunk_on_lb;
  logic        tpl_flight;
  logic        arrays_pending;
  logic        tpl_want;
  logic        tpl_due;
  logic        store_pick_tpl;
  logic        store_tpl;
  logic        store_arr;
  logic        lb_tpl;
  logic        lb_arr;
  logic        store_is_top;
  logic        chunk_above;
  logic [4:0]  chunk_new_end;
  logic        store_column;
  logic [3:0]  store_word;
  logic [6:0]  store_row;
  logic [2:0]  store_base;
  logic [7:0]  lb_addr_sel;
  logic [2:0]  lb_bank_sel;
  logic        fill_stage;
  logic        fill;

  always_comb begin
    words_left = tw_avail - tw_sel;
    chunk_above = ({1'b0, chunk_i} < {2'b00, n_above_chunks_q});
    chunk_on_lb = chunk_above && ctu_top_q;
    tpl_flight = (sr_valid && sr_kind == READ_TEMPLATE) || (sd_valid && sd_kind == READ_TEMPLATE)
                 || (lr_valid && lr_tpl) || (lbd_valid && lbd_tpl) || (lbe_valid && lbe_tpl);
    arrays_pending = (sr_valid && sr_kind != READ_TEMPLATE) || (sd_valid && sd_kind != READ_TEMPLATE)
                     || se_top || se_left
                     || (lr_valid && !lr_tpl) || (lbd_valid && !lbd_tpl) || (lbe_valid && !lbe_tpl);

    // a chunk read is issued so that its data reaches the buffer as the last word leaves
    tpl_want = (chunk_i < n_chunks_q) && !tpl_flight
               && (words_left <= (chunk_on_lb ? 7'd4 : 7'd3));
    tpl_due = active && tpl_want;
    store_pick_tpl = tpl_want && !chunk_on_lb;
    store_tpl = tpl_due && !chunk_on_lb;
    lb_tpl = tpl_due && chunk_on_lb;
    store_arr = active && !store_tpl && (store_arr_i < n_store_arr_q);
    lb_arr = active && !lb_tpl && ({2'b00, lb_arr_i} < {2'b00, n_lb_arr_q});
    store_is_top = top_in_store_q && (store_arr_i == '0);

    if (chunk_above) begin
      if (chunk_i == '0) begin
        chunk_new_end = {1'b0, 4'd3 - {2'b00, above_phase_q}};
      end else begin
        chunk_new_end = chunk_end + 5'd3;
      end
      if (chunk_new_end > {1'b0, n_above_q}) begin
        chunk_new_end = {1'b0, n_above_q};
      end
    end else begin
      chunk_new_end = chunk_end + 5'd1;
    end

    store_column = 1'b1;
    store_word = left_word_q;
    store_row = left_row;
    store_base = left_base_q;

    // addresses are chosen without go, which comes late from the flag check
    if (store_pick_tpl) begin
      if (chunk_above) begin
        store_word = above_word;
        store_row = above_row_q;
        store_base = above_base;
      end else begin
        store_word = tpl_word_q;
        store_row = tl_row;
        store_base = tl_base;
      end
    end else if (store_is_top) begin
      store_column = 1'b0;
      store_row = top_row_q;
      store_base = top_base_q;
    end

    if (tpl_want && chunk_on_lb) begin
      lb_addr_sel = tb_addr;
      lb_bank_sel = tb_bank;
    end else begin
      lb_addr_sel = lba_addr;
      lb_bank_sel = lba_bank;
    end

    fill_stage = (state == S_LOAD) && !staged_q && !arrays_pending
                 && (store_arr_i == n_store_arr_q) && (lb_arr_i == n_lb_arr_q);
    fill = staged_q && !filled_q;
  end

  // request registers and engine counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_store_req <= 1'b0;
      ld_lb_req <= 1'b0;
      sr_valid <= 1'b0;
      sd_valid <= 1'b0;
      se_top <= 1'b0;
      se_left <= 1'b0;
      lr_valid <= 1'b0;
      lbd_valid <= 1'b0;
      lbe_valid <= 1'b0;
    end else begin
      ld_store_req <= store_tpl || store_arr;
      sr_valid <= store_tpl || store_arr;
      ld_lb_req <= lb_tpl || lb_arr;
      lr_valid <= lb_tpl || lb_arr;
      sd_valid <= sr_valid;
      se_top <= sd_valid && sd_kind == READ_TOP;
      se_left <= sd_valid && sd_kind == READ_LEFT;
      lbd_valid <= lr_valid;
      lbe_valid <= lbd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      logic [2:0] offset;
      logic [4:0] word_sum;
      offset = mod6(5'(b) + 5'd6 - {2'b00, store_base});
      word_sum = {1'b0, store_word} + {2'b00, offset};
      if (store_column) begin
        ld_store_addr[8*b +: 8] <= {store_row + {4'b0000, offset}, store_word >= 4'd6};
      end else begin
        ld_store_addr[8*b +: 8] <= {store_row, (word_sum >= 5'd6) && (word_sum < 5'd12)};
      end
    end
    for (int b = 0; b < LB_BANKS_PER_ROW; b++) begin
      ld_lb_addr[8*b +: 8] <= lb_addr_sel + {7'b0000000, (3'(b) < lb_bank_sel)};
    end

    sr_kind <= store_pick_tpl ? READ_TEMPLATE : (store_is_top ? READ_TOP : READ_LEFT);
    sr_index <= store_arr_i - {3'b000, top_in_store_q};
    sr_base <= store_base;
    sr_end <= chunk_new_end;
    sr_above <= chunk_above;
    sd_kind <= sr_kind;
    sd_index <= sr_index;
    sd_base <= sr_base;
    sd_end <= sr_end;
    sd_above <= sr_above;
    se_index <= sd_index;

    lr_tpl <= tpl_want && chunk_on_lb;
    lr_index <= lb_arr_i;
    lr_bank <= lb_bank_sel;
    lr_end <= chunk_new_end;
    lbd_tpl <= lr_tpl;
    lbd_index <= lr_index;
    lbd_bank <= lr_bank;
    lbd_end <= lr_end;
    lbe_tpl <= lbd_tpl;
    lbe_index <= lbd_index;
    lbe_end <= lbd_end;
    lbe_shift <= 4'(3 * lbd_bank) + {2'b00, lb_off_q};

    if (state == S_SETUP) begin
      store_arr_i <= '0;
      lb_arr_i <= '0;
      chunk_i <= '0;
      chunk_end <= '0;
      left_row <= ctu_top_q ? 7'd126 : {row4_q, 2'b00} - 7'd4;
      above_word <= 4'(block_col_q / 3);
      above_base <= mod6(5'(block_col_q / 3) + {2'b00, row_phase_d} + 5'd2);
      tl_row <= {row4_q, 2'b00};
      tl_base <= mod6({1'b0, tpl_word_d} + {2'b00, row_phase_d});
      if (lb_bank_x0_q == '0) begin
        lba_addr <= lb_addr_x0_q - 8'd1;
        lba_bank <= 3'd4;
      end else begin
        lba_addr <= lb_addr_x0_q;
        lba_bank <= lb_bank_x0_q - 3'd1;
      end
      tb_addr <= lb_addr_x0_q;
      tb_bank <= lb_bank_x0_q;
    end else begin
      if (store_arr) begin
        store_arr_i <= store_arr_i + 4'd1;
        if (!store_is_top) begin
          left_row <= left_row + 7'd6;
        end
      end
      if (lb_arr) begin
        lb_arr_i <= lb_arr_i + 2'd1;
        lba_addr <= lba_addr + 8'd1;
      end
      if (tpl_due) begin
        chunk_i <= chunk_i + 5'd1;
        chunk_end <= chunk_new_end;
      end
      if (store_tpl && chunk_above) begin
        above_word <= next_word(above_word);
        above_base <= mod6({2'b00, above_base} + 5'd1);
      end
      if (store_tpl && !chunk_above) begin
        tl_row <= tl_row + 7'd4;
        tl_base <= mod6({2'b00, tl_base} + 5'd4);
      end
      if (lb_tpl) begin
        if (tb_bank >= 3'd3) begin
          tb_addr <= tb_addr + 8'd1;
          tb_bank <= tb_bank - 3'd3;
        end else begin
          tb_bank <= tb_bank + 3'd2;
        end
      end
    end
  end

  // bank rotation into the capture registers
  logic [STORE_WORD_SAMPLES*SAMPLE_BITS-1:0] store_bank [STORE_BANKS];
  logic [LB_WORD_SAMPLES*SAMPLE_BITS-1:0]    lb_bank [LB_BANKS];
  logic [STORE_WORD_SAMPLES*SAMPLE_BITS-1:0] store_word_rot [STORE_BANKS];
  logic [LB_WORD_SAMPLES*SAMPLE_BITS-1:0]    lb_word_rot [1:2][3];
  logic unused_pad;

  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      store_bank[b] = store_rdata[128*b +: STORE_WORD_SAMPLES*SAMPLE_BITS];
    end
    for (int b = 0; b < LB_BANKS; b++) begin
      lb_bank[b] = lb_rdata[64*b +: LB_WORD_SAMPLES*SAMPLE_BITS];
    end
    for (int i = 0; i < STORE_BANKS; i++) begin
      store_word_rot[i] = store_bank[mod6({2'b00, sd_base} + 5'(i))];
    end
    for (int q = 1; q < 3; q++) begin
      for (int i = 0; i < 3; i++) begin
        logic [2:0] bank;
        bank = 3'(({2'b00, lbd_bank} + 5'(i)) % 5'd5);
        lb_word_rot[q][i] = lb_bank[5*q + int'(bank)];
      end
    end
  end

  always_comb begin
    unused_pad = 1'b0;
    for (int b = 0; b < STORE_BANKS; b++) begin
      unused_pad = unused_pad ^ (^store_rdata[128*b+120 +: 8]);
    end
    for (int b = 0; b < LB_BANKS; b++) begin
      unused_pad = unused_pad ^ (^lb_rdata[64*b+60 +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    // capture every cycle, since each read is used in the cycle after its data
    for (int p = 0; p < ROW_KEEP; p++) begin
      srot_row[p] <= store_word_rot[(p+3)/12][SAMPLE_BITS*((p+3)%12) +: SAMPLE_BITS];
    end
    for (int i = 0; i < 2; i++) begin
      for (int o = 0; o < 3; o++) begin
        srot_tail[i][o] <= store_word_rot[4+i][SAMPLE_BITS*(4*o+3) +: SAMPLE_BITS];
      end
    end

    // the top row is kept in bank order, so its macro path has only the row select
    for (int p = 0; p < LB_SPAN; p++) begin
      if (top_lb_row2_q) begin
        lraw_top[p] <= lb_bank[10 + p/6][SAMPLE_BITS*(p%6) +: SAMPLE_BITS];
      end else begin
        lraw_top[p] <= lb_bank[p/6][SAMPLE_BITS*(p%6) +: SAMPLE_BITS];
      end
    end
    for (int p = 0; p < LB_KEEP; p++) begin
      lrot1[p] <= lb_word_rot[1][p/6][SAMPLE_BITS*(p%6) +: SAMPLE_BITS];
      lrot2[p] <= lb_word_rot[2][p/6][SAMPLE_BITS*(p%6) +: SAMPLE_BITS];
    end
  end

  // template buffer, store chunks raw by bank and line-buffer chunks aligned to x0
  always_ff @(posedge clk) begin
    if (sd_valid && sd_kind == READ_TEMPLATE) begin
      for (int b = 0; b < STORE_BANKS; b++) begin
        for (int g = 0; g < 3; g++) begin
          tbuf[b][g] <= store_bank[b][4*SAMPLE_BITS*g +: 4*SAMPLE_BITS];
        end
      end
    end else if (lbe_valid && lbe_tpl) begin
      for (int g = 0; g < 3; g++) begin
        for (int u = 0; u < 4; u++) begin
          case (lb_off_q)
            2'd1: begin
              tbuf[0][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot1[4*g+u+2];
              tbuf[1][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot2[4*g+u+2];
            end
            2'd2: begin
              tbuf[0][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot1[4*g+u+4];
              tbuf[1][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot2[4*g+u+4];
            end
            default: begin
              tbuf[0][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot1[4*g+u];
              tbuf[1][g][SAMPLE_BITS*u +: SAMPLE_BITS] <= lrot2[4*g+u];
            end
          endcase
        end
      end
    end
  end

  // template write stream
  logic [3:0]  sel_block;
  logic [1:0]  sel_row;
  logic [2:0]  sel_slot;
  logic [1:0]  sel_group;
  logic [3:0]  sel_phase;

  always_comb begin
    sel_block = tw_sel[5:2];
    sel_row = tw_sel[1:0];
    sel_phase = sel_block + {2'b00, above_phase_q};
    if (cur_from_lb) begin
      sel_slot = {1'b0, sel_row};
    end else begin
      sel_slot = mod6({2'b00, cur_base} + {3'b000, sel_row});
    end
    if (cur_above) begin
      sel_group = 2'(sel_phase % 3);
    end else begin
      sel_group = tpl_group_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_we <= 1'b0;
    end else begin
      tpl_we <= (state == S_LOAD) && (tw_sel < tw_avail);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == S_IDLE && cu_valid)) begin
      tw_sel <= '0;
      tw_avail <= '0;
      blocks_q <= '0;
    end else begin
      if (sd_valid && sd_kind == READ_TEMPLATE) begin
        cur_from_lb <= 1'b0;
        cur_above <= sd_above;
        cur_base <= sd_base;
        tw_avail <= {sd_end, 2'b00};
      end else if (lbe_valid && lbe_tpl) begin
        cur_from_lb <= 1'b1;
        cur_above <= 1'b1;
        cur_base <= '0;
        tw_avail <= {lbe_end, 2'b00};
      end
      if ((state == S_LOAD) && (tw_sel < tw_avail)) begin
        tw_sel <= tw_sel + 7'd1;
        if (big_cu_q) begin
          tpl_waddr <= tw_sel[5:0];
        end else begin
          tpl_waddr <= {half_q, tw_sel[4:0]};
        end
        if (cur_from_lb && sel_row[1]) begin
          tpl_wdata <= '0;
        end else begin
          tpl_wdata <= {24'd0, tbuf[sel_slot][sel_group]};
        end
      end
      if (tpl_we && tpl_waddr[1:0] == 2'd3) begin
        blocks_q <= blocks_q + 5'd1;
      end
    end
  end

  // top side bus, shared by the store row, the line buffer and the fill
  logic [SAMPLE_BITS-1:0] top_bus [TOP_STORE];
  logic [SAMPLE_BITS-1:0] left_bus [6];
  logic [SAMPLE_BITS-1:0] lb_shift [5][LB_SPAN];
  logic [SAMPLE_BITS-1:0] lb_left1;
  logic [SAMPLE_BITS-1:0] lb_left2;
  logic [SAMPLE_BITS-1:0] top_even [TOP_STORE];
  logic [SAMPLE_BITS-1:0] left_even [TOP_STORE];
  logic [SAMPLE_BITS-1:0] top_first_val;
  logic [SAMPLE_BITS-1:0] left_first_val;
  logic [SAMPLE_BITS-1:0] top_lo_d;
  logic [SAMPLE_BITS-1:0] top_hi_d;
  logic [SAMPLE_BITS-1:0] left_lo_d;
  logic [SAMPLE_BITS-1:0] left_hi_d;
  logic [SAMPLE_BITS-1:0] top_lo;
  logic [SAMPLE_BITS-1:0] top_hi;
  logic [SAMPLE_BITS-1:0] left_lo;
  logic [SAMPLE_BITS-1:0] left_hi;

  always_comb begin
    // bank rotation and x0 alignment in one cyclic shift by 2 lbe_shift + 1
    for (int p = 0; p < LB_SPAN; p++) begin
      lb_shift[0][p] = lraw_top[(p+1)%LB_SPAN];
    end
    for (int st = 1; st < 5; st++) begin
      for (int p = 0; p < LB_SPAN; p++) begin
        lb_shift[st][p] = lbe_shift[st-1] ? lb_shift[st-1][(p+(1<<st))%LB_SPAN] : lb_shift[st-1][p];
      end
    end
    case (lb_off_q)
      2'd1: begin
        lb_left1 = lrot1[3];
        lb_left2 = lrot2[3];
      end
      2'd2: begin
        lb_left1 = lrot1[5];
        lb_left2 = lrot2[5];
      end
      default: begin
        lb_left1 = lrot1[1];
        lb_left2 = lrot2[1];
      end
    endcase

    for (int k = 0; k < TOP_STORE; k++) begin
      top_even[k] = top_q[2*k];
      left_even[k] = left_q[2*k];
    end
    top_first_val = top_first5_q ? top_q[5] : top_q[1];
    left_first_val = left_first3_q ? left_q[3] : left_q[1];
    if (!has_top_ref_q && !has_left_ref_q) begin
      top_lo_d = MID_GREY;
      top_hi_d = MID_GREY;
      left_lo_d = MID_GREY;
      left_hi_d = MID_GREY;
    end else begin
      if (has_top_ref_q) begin
        top_lo_d = top_first_val;
        top_hi_d = top_even[top_last_q[6:1]];
      end else begin
        top_lo_d = left_first_val;
        top_hi_d = left_first_val;
      end
      if (has_left_ref_q) begin
        left_lo_d = left_first_val;
        left_hi_d = left_even[left_last_q[6:1]];
      end else begin
        left_lo_d = top_first_val;
        left_hi_d = top_first_val;
      end
    end

    for (int j = 0; j < TOP_STORE; j++) begin
      logic [SAMPLE_BITS-1:0] from_store;
      case (left_off_q)
        2'd1:    from_store = srot_row[j+4];
        2'd2:    from_store = srot_row[j+8];
        default: from_store = srot_row[j];
      endcase
      if (fill) begin
        top_bus[j] = top_hi;
      end else if (top_in_store_q || j >= LB_SPAN) begin
        top_bus[j] = from_store;
      end else begin
        top_bus[j] = lb_shift[4][j];
      end
    end

    for (int j = 0; j < 6; j++) begin
      logic [SAMPLE_BITS-1:0] column;
      if (j < 4) begin
        case (left_off_q)
          2'd1:    column = srot_row[12*j+4];
          2'd2:    column = srot_row[12*j+8];
          default: column = srot_row[12*j];
        endcase
      end else begin
        column = srot_tail[j-4][left_off_q];
      end
      left_bus[j] = fill ? left_hi : column;
    end
  end

  // end samples are taken one cycle ahead of the fill, off the array's fan-in
  always_ff @(posedge clk) begin
    if (fill_stage) begin
      top_lo <= top_lo_d;
      top_hi <= top_hi_d;
      left_lo <= left_lo_d;
      left_hi <= left_hi_d;
    end
  end

  // shadow arrays
  always_ff @(posedge clk) begin
    for (int k = 0; k < REF_SIDE; k++) begin
      logic lb_hit;
      case (lb_off_q)
        2'd1:    lb_hit = lbe_valid && !lbe_tpl && (int'(lbe_index) == (k + 3) / LB_SPAN);
        2'd2:    lb_hit = lbe_valid && !lbe_tpl && (int'(lbe_index) == (k + 5) / LB_SPAN);
        default: lb_hit = lbe_valid && !lbe_tpl && (int'(lbe_index) == (k + 1) / LB_SPAN);
      endcase
      if (fill && top_fill_q[k] && k < 5) begin
        top_q[k] <= top_lo;
      end else if ((fill && top_fill_q[k]) || (k < TOP_STORE && se_top) || lb_hit) begin
        if (k < LB_SPAN) begin
          top_q[k] <= top_bus[k];
        end else if (k < TOP_STORE && top_in_store_q) begin
          top_q[k] <= top_bus[k];
        end else begin
          top_q[k] <= top_bus[k%LB_SPAN];
        end
      end
    end

    if (fill && left_fill_q[0]) begin
      left_q[0] <= left_lo;
    end else if (se_top || (lbe_valid && !lbe_tpl && lbe_index == '0)) begin
      left_q[0] <= top_bus[0];
    end
    for (int k = 1; k < 3; k++) begin
      if (fill && left_fill_q[k]) begin
        left_q[k] <= left_lo;
      end else if (ctu_top_q && lbe_valid && !lbe_tpl && lbe_index == '0) begin
        left_q[k] <= (k == 1) ? lb_left1 : lb_left2;
      end else if (!ctu_top_q && se_left && se_index == '0) begin
        left_q[k] <= left_bus[k-1];
      end
    end
    for (int k = 3; k < REF_SIDE; k++) begin
      if ((fill && left_fill_q[k]) || (se_left && int'(se_index) == (k - 1) / 6)) begin
        left_q[k] <= left_bus[(k-1)%6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_SETUP) begin
      staged_q <= 1'b0;
      filled_q <= 1'b0;
    end else begin
      if (fill_stage) begin
        staged_q <= 1'b1;
      end
      if (fill) begin
        filled_q <= 1'b1;
      end
    end
  end

  // lane-facing copy
  always_ff @(posedge clk) begin
    if (ref_swap) begin
      for (int k = 0; k < REF_SIDE; k++) begin
        ref_top_q[k] <= top_q[k];
        ref_left_q[k] <= left_q[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < REF_SIDE; k++) begin
      shadow_top[SAMPLE_BITS*k +: SAMPLE_BITS] = top_q[k];
      shadow_left[SAMPLE_BITS*k +: SAMPLE_BITS] = left_q[k];
      ref_top[SAMPLE_BITS*k +: SAMPLE_BITS] = ref_top_q[k];
      ref_left[SAMPLE_BITS*k +: SAMPLE_BITS] = ref_left_q[k];
    end
  end

endmodule
