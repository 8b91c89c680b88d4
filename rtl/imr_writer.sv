module imr_writer
  import imr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,
  input  logic [X4_BITS-1:0]            pic_width4,
  input  logic [Y4_BITS-1:0]            pic_height4,

  // reconstructed blocks
  input  logic                          rec_valid,
  output logic                          rec_ready,
  input  logic [159:0]                  rec_data,
  input  logic [15:0]                   rec_pos,
  output logic                          ev_rec,

  // loader side
  input  logic                          pic_start_req,
  input  logic                          control_start_req,
  output logic                          pic_start_done,
  output logic [32*36-1:0]              written,
  output logic [5:0]                    wr_ctu_col,
  output logic [6:0]                    wr_ctu_row,
  output logic                          lb_valid,
  output logic [6:0]                    lb_row,
  output logic [12:0]                   lb_front,
  input  logic                          ld_store_req,
  input  logic [STORE_BANKS*8-1:0]      ld_store_addr,
  input  logic                          ld_lb_req,
  input  logic [LB_BANKS_PER_ROW*8-1:0] ld_lb_addr,

  // current-ctu store
  output logic [STORE_BANKS-1:0]        store_ce,
  output logic [STORE_BANKS-1:0]        store_we,
  output logic [STORE_BANKS*8-1:0]      store_addr,
  output logic [STORE_BANKS*128-1:0]    store_wdata,
  input  logic [STORE_BANKS*128-1:0]    store_rdata,

  // line buffer
  output logic [LB_BANKS-1:0]           lb_ce,
  output logic [LB_BANKS-1:0]           lb_we,
  output logic [LB_BANKS*8-1:0]         lb_addr,
  output logic [LB_BANKS*64-1:0]        lb_wdata,
  input  logic [LB_BANKS*64-1:0]        lb_rdata
);

  localparam int WORD_BITS = STORE_WORD_SAMPLES * SAMPLE_BITS;
  localparam int GROUP_BITS = 4 * SAMPLE_BITS;
  localparam int LINE_BITS = LB_WORD_SAMPLES * SAMPLE_BITS;
  localparam int BLOCK_COLS = STORE_COLUMNS / 4;
  localparam int BLOCK_ROWS = CTU_SIZE / 4;
  localparam logic [BLOCK_COLS-1:0] FIRST_COLUMNS = {{(BLOCK_COLS-BLOCK_ROWS){1'b0}}, {BLOCK_ROWS{1'b1}}};

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_READ,
    HOLD_MERGED,
    HOLD_COPY
  } hold_t;

  // current ctu
  logic [5:0]                 ctu_col;
  logic [6:0]                 ctu_row;
  logic [5:0]                 ctu_base;
  logic [BLOCK_COLS-1:0]      ctu_columns;
  logic [1:0]                 ctu_phase;
  logic                       started;
  logic                       ctu_full;
  logic                       ctu_full_next;
  logic                       reload;
  logic                       reload_next;
  logic                       count_load;
  logic [10:0]                blocks_missing;
  logic [11:0]                width_left;
  logic [11:0]                height_left;
  logic                       last_col;
  logic                       last_row;
  logic                       row_end;
  logic                       picture_end;
  logic [5:0]                 cols_inside;
  logic [5:0]                 rows_inside;
  logic [5:0]                 cols_inside_q;
  logic [5:0]                 rows_inside_q;
  logic [10:0]                blocks_total;

  // beat register
  logic                       ready_q;
  logic                       beat_take;
  logic                       beat_valid;
  logic                       beat_valid_next;
  logic [159:0]               beat_data;
  logic [4:0]                 beat_y4;
  logic                       take_fits;
  logic                       beat_fits;
  logic [5:0]                 column_sum;
  logic [5:0]                 take_column;
  logic [5:0]                 beat_column;
  logic [4:0]                 look_y4;
  logic [BLOCK_COLS-1:0]      look_row;
  logic [BLOCK_COLS-1:0]      row_flags;
  logic [3:0]                 beat_word;
  logic [1:0]                 beat_group;
  logic                       beat_new;
  logic                       beat_quiet;
  logic                       beat_bad;
  logic                       beat_write;
  logic                       beat_load;
  logic                       beat_leave;

  // bank mapping of the next read
  logic [2:0]                 beat_row_bank;
  logic [2:0]                 beat_base;
  logic [2:0]                 copy_base;
  logic [3*STORE_BANKS-1:0]   beat_map;
  logic [3*STORE_BANKS-1:0]   copy_map;
  logic [3*STORE_BANKS-1:0]   map;
  logic [4:0]                 map_y4;
  logic                       map_high;

  // read stage
  logic                       read_load;
  logic                       read_valid;
  logic                       read_busy;
  logic                       read_copy;
  logic [4:0]                 read_y4;
  logic [STORE_BANKS-1:0]     read_enable;
  logic [STORE_BANKS-1:0][1:0] read_row;
  logic [5:0]                 read_column;
  logic [3:0]                 read_word;
  logic [1:0]                 read_group;
  logic [159:0]               read_data;
  logic [STORE_BANKS-1:0][7:0] read_address;
  logic [STORE_BANKS-1:0]     read_port;
  logic                       read_issue;
  logic                       read_free;
  logic                       capture;
  logic                       forward;

  // held words and merge
  hold_t                      hold_state;
  logic                       hold_tag;
  logic                       hold_write;
  logic                       hold_beat;
  logic                       hold_free;
  logic [STORE_BANKS-1:0][WORD_BITS-1:0] hold_data;
  logic [4:0]                 merge_y4;
  logic [STORE_BANKS-1:0]     merge_enable;
  logic [STORE_BANKS-1:0][1:0] merge_row;
  logic [5:0]                 merge_column;
  logic [3:0]                 merge_word;
  logic [1:0]                 merge_group;
  logic [159:0]               merge_data;
  logic [STORE_BANKS-1:0][7:0] write_address;
  logic [STORE_BANKS-1:0]     write_port;
  logic [STORE_BANKS-1:0][GROUP_BITS-1:0] merge_line;
  logic                       flag_set;

  // written flags
  logic [BLOCK_ROWS-1:0][BLOCK_COLS-1:0] flags;
  logic [BLOCK_COLS-1:0]      clear_columns;
  logic [BLOCK_COLS-1:0]      shifted_columns;

  // line-buffer copy
  logic                       copy_go;
  logic                       copy_active;
  logic                       first_ctu;
  logic [4:0]                 go_words;
  logic                       go_merge;
  logic [3:0]                 go_reads;
  logic [2:0]                 go_edge_bank;
  logic [7:0]                 go_edge_address;
  logic                       copy_merge;
  logic                       copy_end4;
  logic [4:0]                 copy_left;
  logic [1:0]                 copy_line;
  logic [4:0]                 copy_half;
  logic [2:0]                 copy_bank;
  logic [7:0]                 copy_address;
  logic                       copy_selected;
  logic [3:0]                 copy_next_read;
  logic [3:0]                 copy_reads_left;
  logic [3:0]                 copy_job_word;
  logic                       copy_read_load;
  logic                       copy_last_word;
  logic                       copy_word_done;
  logic                       copy_one_left;
  logic                       copy_need_edge;
  logic                       copy_select;
  logic                       copy_last_select;
  logic                       copy_finish;
  logic                       lb_req_load;
  logic [LB_BANKS-1:0]        lb_req_ce_next;
  logic [LB_BANKS-1:0]        lb_req_we_next;
  logic [7:0]                 lb_req_address_next;
  logic [LINE_BITS-1:0]       copy_pick;
  logic [LINE_BITS-1:0]       copy_word;
  logic [3:0]                 copy_target;
  logic [2:0]                 start_bank;
  logic [7:0]                 start_address;
  logic [4:0]                 start_half;

  // split word at the copy end
  logic                       edge_pending;
  logic                       edge_valid;
  logic [2:0]                 edge_bank;
  logic [2:0][GROUP_BITS-1:0] edge_data;
  logic [GROUP_BITS-1:0]      edge_line;

  // line-buffer request
  logic                       lb_req_valid;
  logic                       lb_req_read;
  logic [LB_BANKS-1:0]        lb_req_ce;
  logic [LB_BANKS-1:0]        lb_req_we;
  logic [7:0]                 lb_req_address;
  logic [LINE_BITS-1:0]       lb_write_data;
  logic                       lb_issue;
  logic                       lb_free;

  // picture start
  logic                       start_pending;
  logic                       start_pending_next;
  logic                       start_idle;
  logic                       start_fire;
  logic                       start_done;
  logic                       ready_next;
  logic                       bad_q;

  // picture limits of the current ctu
  assign width_left = {1'b0, pic_width4} - {1'b0, ctu_col, 5'd0};
  assign height_left = {1'b0, pic_height4} - {ctu_row, 5'd0};
  assign last_col = width_left[11] | (width_left <= 12'd32);
  assign last_row = height_left[11] | (height_left <= 12'd32);
  assign cols_inside = width_left[11] ? 6'd0 : (last_col ? width_left[5:0] : 6'd32);
  assign rows_inside = height_left[11] ? 6'd0 : (last_row ? height_left[5:0] : 6'd32);
  assign blocks_total = 11'(cols_inside_q) * 11'(rows_inside_q);
  assign first_ctu = ctu_col == 6'd0;

  // beat register
  assign rec_ready = ready_q & enable;
  assign beat_take = rec_valid & rec_ready;

  // checks and store column of the beat, taken with it since neither the ctu nor the
  // picture size can change while a beat waits
  assign take_fits = (rec_pos[15:5] < pic_width4) & ({ctu_row, rec_pos[4:0]} < {1'b0, pic_height4})
                   & (rec_pos[15:10] == ctu_col);
  assign column_sum = ctu_base + {1'b0, rec_pos[9:5]};
  assign take_column = (column_sum >= 6'd36) ? column_sum - 6'd36 : column_sum;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data <= rec_data;
      beat_y4 <= rec_pos[4:0];
      beat_fits <= take_fits;
      beat_column <= take_column;
    end
  end

  // beat decode
  assign beat_word = 4'(beat_column / 6'd3);
  assign beat_group = 2'(beat_column % 6'd3);

  // flag row of the beat, one cycle ahead and with this cycle's flag included
  assign look_y4 = ready_q ? rec_pos[4:0] : beat_y4;

  always_comb begin
    look_row = flags[look_y4];
    if (flag_set && merge_y4 == look_y4) begin
      look_row[merge_column] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    row_flags <= look_row;
  end

  // a block still in the read or merge stage counts as written
  assign beat_new = !row_flags[beat_column]
                  & !(read_valid & !read_copy & (read_y4 == beat_y4) & (read_column == beat_column))
                  & !(hold_beat & (merge_y4 == beat_y4) & (merge_column == beat_column));

  // rec_ready stays low from the last block of a ctu until the next ctu is set up,
  // so a beat of another ctu only comes from a source that broke the order
  assign beat_quiet = !started;
  assign beat_bad = started & !beat_fits;
  assign beat_write = started & beat_fits;
  assign beat_load = beat_valid & beat_write & read_free;
  assign beat_leave = beat_valid & (beat_quiet | beat_bad | (beat_write & read_free));
  assign beat_valid_next = beat_take | (beat_valid & !beat_leave);

  // bank mapping: row r, word w is in bank (w + r) mod 6, so bank b takes row (b - base) mod 6 of the four
  function automatic logic [3*STORE_BANKS-1:0] bank_map(input logic [2:0] base, input logic [3:0] rows);
    logic [3*STORE_BANKS-1:0] result;
    logic [2:0]               offset;
    for (int bank = 0; bank < STORE_BANKS; bank++) begin
      offset = (3'(bank) >= base) ? 3'(bank) - base : 3'(bank) + 3'd6 - base;
      result[3*bank +: 3] = {!offset[2] & rows[offset[1:0]], offset[1:0]};
    end
    return result;
  endfunction

  always_comb begin
    case (beat_y4 % 5'd3)
      5'd0: beat_row_bank = 3'd0;
      5'd1: beat_row_bank = 3'd4;
      default: beat_row_bank = 3'd2;
    endcase
  end

  assign beat_base = 3'(((beat_column / 6'd3) % 6'd6 + 6'(beat_row_bank)) % 6'd6);
  assign copy_base = 3'((copy_job_word % 4'd6 + 4'd4) % 4'd6);
  assign beat_map = bank_map(beat_base, 4'b1111);
  assign copy_map = bank_map(copy_base, 4'b1110);
  assign map = copy_read_load ? copy_map : beat_map;
  assign map_y4 = copy_read_load ? 5'd31 : beat_y4;
  assign map_high = copy_read_load ? (copy_job_word >= 4'd6) : (beat_word >= 4'd6);

  // read stage
  assign hold_write = hold_state == HOLD_MERGED;
  assign hold_beat = (hold_state == HOLD_READ) | hold_write;
  assign read_load = beat_load | copy_read_load;
  assign read_issue = read_valid & !read_busy & !hold_write
                    & ((hold_state == HOLD_EMPTY)
                     | ((hold_state == HOLD_READ) & !read_copy)
                     | ((hold_state == HOLD_COPY) & read_copy & copy_one_left));
  assign hold_free = (hold_state == HOLD_EMPTY) | (hold_write & !ld_store_req);

  // read data that finds the hold register busy is dropped and the read issued again
  assign capture = read_busy & hold_free;
  assign read_free = !read_valid | capture;

  // a read issued before the previous beat's write to the same word takes the merged word instead
  assign forward = !read_copy & hold_tag & (read_y4 == merge_y4) & (read_word == merge_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_busy <= 1'b0;
      read_copy <= 1'b0;
      read_y4 <= '0;
      read_enable <= '0;
      read_row <= '0;
      read_port <= '0;
      read_address <= '0;
    end else begin
      read_busy <= read_issue & !ld_store_req;
      if (read_load) begin
        read_valid <= 1'b1;
        read_copy <= copy_read_load;
        read_y4 <= map_y4;
        for (int bank = 0; bank < STORE_BANKS; bank++) begin
          read_enable[bank] <= map[3*bank+2];
          read_row[bank] <= map[3*bank +: 2];
          read_port[bank] <= map[3*bank+2];
          read_address[bank] <= {map_y4, map[3*bank +: 2], map_high};
        end
      end else if (capture) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      read_column <= beat_column;
      read_word <= beat_word;
      read_group <= beat_group;
      read_data <= beat_data;
    end
  end

  // merge stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_y4 <= '0;
      merge_enable <= '0;
      merge_row <= '0;
      merge_column <= '0;
      merge_word <= '0;
      write_port <= '0;
      write_address <= '0;
    end else if (capture) begin
      write_port <= read_port;
      write_address <= read_address;
      merge_y4 <= read_y4;
      merge_enable <= read_enable;
      merge_row <= read_row;
      merge_column <= read_column;
      merge_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      merge_group <= read_group;
      merge_data <= read_data;
    end
  end

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_line
    assign merge_line[bank] = merge_data[merge_row[bank]*GROUP_BITS +: GROUP_BITS];
  end

  // read data goes into the hold register whole, the beat's four samples go in the cycle after
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < STORE_BANKS; bank++) begin
      for (int group = 0; group < 3; group++) begin
        if (capture && read_enable[bank] && !forward) begin
          hold_data[bank][group*GROUP_BITS +: GROUP_BITS] <= store_rdata[bank*128 + group*GROUP_BITS +: GROUP_BITS];
        end else if (hold_state == HOLD_READ && merge_enable[bank] && merge_group == 2'(group)) begin
          hold_data[bank][group*GROUP_BITS +: GROUP_BITS] <= merge_line[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= HOLD_EMPTY;
      hold_tag <= 1'b0;
    end else begin
      if (capture) begin
        hold_state <= read_copy ? HOLD_COPY : HOLD_READ;
      end else if (hold_state == HOLD_READ) begin
        hold_state <= HOLD_MERGED;
      end else if (hold_free || copy_last_select) begin
        hold_state <= HOLD_EMPTY;
      end
      if (start_fire) begin
        hold_tag <= 1'b0;
      end else if (capture) begin
        hold_tag <= !read_copy;
      end
    end
  end

  // store ports, the loader first. The pins have their own copies of the bank enables and
  // addresses, so that each is one flop and two selects away from its macro.
  assign flag_set = hold_write & !ld_store_req;

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_store
    assign store_ce[bank] = ld_store_req | (hold_write ? write_port[bank] : (read_issue & read_port[bank]));
    assign store_we[bank] = !ld_store_req & hold_write & write_port[bank];
    assign store_addr[bank*8 +: 8] = ld_store_req ? ld_store_addr[bank*8 +: 8]
                                   : (hold_write ? write_address[bank] : read_address[bank]);
    assign store_wdata[bank*128 +: 128] = {{(128-WORD_BITS){1'b0}}, hold_data[bank]};
  end

  // written flags
  assign shifted_columns = {ctu_columns[1:0], ctu_columns[BLOCK_COLS-1:2]};

  always_comb begin
    if (first_ctu) begin
      clear_columns = row_end ? ctu_columns : (ctu_columns & shifted_columns);
    end else begin
      clear_columns = row_end ? (ctu_columns | shifted_columns) : shifted_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_fire) begin
      flags <= '0;
    end else begin
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        for (int col = 0; col < BLOCK_COLS; col++) begin
          if (copy_go && clear_columns[col]) begin
            flags[row][col] <= 1'b0;
          end else if (flag_set && merge_y4 == 5'(row) && merge_column == 6'(col)) begin
            flags[row][col] <= 1'b1;
          end
        end
      end
    end
  end

  assign written = flags;

  // copy length in line-buffer words. The first word is written whole, since its samples
  // below the range are the previous ctu's columns 116 to 119, which the store still holds.
  always_comb begin
    if (first_ctu) begin
      go_words = row_end ? 5'd22 : 5'd20;
    end else if (!row_end) begin
      go_words = 5'd22;
    end else if (ctu_phase == 2'd0) begin
      go_words = 5'd24;
    end else begin
      go_words = 5'd23;
    end
  end

  assign go_merge = !first_ctu & !row_end & (ctu_phase != 2'd0);
  assign go_reads = 4'(({4'd0, start_half[0]} + go_words + 5'd1) >> 1);
  assign go_edge_bank = (start_bank == 3'd4) ? 3'd0 : start_bank + 3'd1;
  assign go_edge_address = start_address + ((start_bank == 3'd4) ? 8'd5 : 8'd4);

  // copy sequence
  assign copy_go = ctu_full & !copy_active & !read_valid & (hold_state == HOLD_EMPTY);
  assign copy_job_word = copy_go ? start_half[4:1] : copy_next_read;
  assign copy_read_load = copy_go | (copy_active & !read_valid & (copy_reads_left != 4'd0));
  assign copy_last_word = copy_left == 5'd0;
  assign copy_word_done = copy_half[0] | copy_last_word;
  assign copy_one_left = copy_word_done & (copy_line == 2'd2);
  assign copy_need_edge = copy_merge & copy_last_word;
  assign copy_select = (hold_state == HOLD_COPY) & lb_free & (!copy_need_edge | edge_valid);
  assign copy_last_select = copy_select & copy_one_left;
  assign copy_finish = copy_active & copy_selected & lb_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_selected <= 1'b0;
      copy_merge <= 1'b0;
      copy_end4 <= 1'b0;
      copy_left <= '0;
      copy_line <= '0;
      copy_half <= '0;
      copy_bank <= '0;
      copy_address <= '0;
      copy_next_read <= '0;
      copy_reads_left <= '0;
    end else begin
      if (copy_go) begin
        copy_active <= 1'b1;
        copy_selected <= 1'b0;
        copy_merge <= go_merge;
        copy_end4 <= ctu_phase == 2'd2;
        copy_left <= go_words - 5'd1;
        copy_line <= '0;
        copy_half <= start_half;
        copy_bank <= start_bank;
        copy_address <= start_address;
      end else if (copy_finish) begin
        copy_active <= 1'b0;
      end

      // line-buffer word pointer, held on a split end word since the next copy starts there
      if (copy_select) begin
        if (copy_line == 2'd2) begin
          copy_line <= '0;
          copy_left <= copy_left - 5'd1;
          if (copy_last_word) begin
            copy_selected <= 1'b1;
          end
          if (!copy_need_edge) begin
            copy_half <= (copy_half == 5'd23) ? 5'd0 : copy_half + 5'd1;
            copy_bank <= (copy_bank == 3'd4) ? 3'd0 : copy_bank + 3'd1;
            copy_address <= (copy_bank == 3'd4) ? copy_address + 8'd1 : copy_address;
          end
        end else begin
          copy_line <= copy_line + 2'd1;
        end
      end

      if (copy_read_load) begin
        copy_next_read <= (copy_job_word == 4'd11) ? 4'd0 : copy_job_word + 4'd1;
        copy_reads_left <= (copy_go ? go_reads : copy_reads_left) - 4'd1;
      end
    end
  end

  // start of the next copy
  always_ff @(posedge clk) begin
    if (!rst_n || start_fire || (copy_finish && row_end)) begin
      start_bank <= '0;
      start_address <= '0;
      start_half <= '0;
    end else if (copy_finish) begin
      start_bank <= copy_bank;
      start_address <= copy_address;
      start_half <= copy_half;
    end
  end

  // line-buffer word from the held store word
  always_comb begin
    copy_pick = '0;
    for (int bank = 0; bank < STORE_BANKS; bank++) begin
      if (merge_enable[bank] && merge_row[bank] == copy_line + 2'd1) begin
        copy_pick = copy_pick | (copy_half[0] ? hold_data[bank][WORD_BITS-1:LINE_BITS] : hold_data[bank][LINE_BITS-1:0]);
      end
    end
  end

  // end word merge
  assign edge_line = edge_data[copy_line];
  assign copy_word[2*SAMPLE_BITS-1:0] = copy_pick[2*SAMPLE_BITS-1:0];
  assign copy_word[4*SAMPLE_BITS-1:2*SAMPLE_BITS] = (copy_need_edge & !copy_end4) ? edge_line[2*SAMPLE_BITS-1:0]
                                                                                 : copy_pick[4*SAMPLE_BITS-1:2*SAMPLE_BITS];
  assign copy_word[LINE_BITS-1:4*SAMPLE_BITS] = copy_need_edge ? edge_line[GROUP_BITS-1:2*SAMPLE_BITS]
                                                               : copy_pick[LINE_BITS-1:4*SAMPLE_BITS];

  // split end word, read before the copy writes anything, except for a row's last ctu
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_pending <= 1'b0;
      edge_valid <= 1'b0;
      edge_bank <= '0;
    end else begin
      edge_pending <= lb_issue & lb_req_read;
      if (copy_go) begin
        edge_valid <= 1'b0;
        edge_bank <= go_edge_bank;
      end else if (edge_pending) begin
        edge_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_pending) begin
      for (int line = 0; line < 3; line++) begin
        edge_data[line] <= lb_rdata[(5*line + int'(edge_bank))*64 + 2*SAMPLE_BITS +: GROUP_BITS];
      end
    end
  end

  // line-buffer request
  assign lb_issue = lb_req_valid & !ld_lb_req;
  assign lb_free = !lb_req_valid | lb_issue;
  assign copy_target = 4'(copy_line) * 4'd5 + 4'(copy_bank);

  assign lb_req_load = (copy_go & go_merge) | copy_select;
  assign lb_req_ce_next = copy_active ? 15'(1) << copy_target : {3{5'(1) << go_edge_bank}};
  assign lb_req_we_next = copy_active ? 15'(1) << copy_target : '0;
  assign lb_req_address_next = copy_active ? copy_address : go_edge_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_req_valid <= 1'b0;
      lb_req_read <= 1'b0;
      lb_req_ce <= '0;
      lb_req_we <= '0;
      lb_req_address <= '0;
    end else if (lb_req_load) begin
      lb_req_valid <= 1'b1;
      lb_req_read <= !copy_active;
      lb_req_ce <= lb_req_ce_next;
      lb_req_we <= lb_req_we_next;
      lb_req_address <= lb_req_address_next;
    end else if (lb_issue) begin
      lb_req_valid <= 1'b0;
      lb_req_read <= 1'b0;
      lb_req_ce <= '0;
      lb_req_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_select) begin
      lb_write_data <= copy_word;
    end
  end

  for (genvar bank = 0; bank < LB_BANKS; bank++) begin : g_lb
    assign lb_ce[bank] = ld_lb_req | lb_req_ce[bank];
    assign lb_we[bank] = !ld_lb_req & lb_req_we[bank];
    assign lb_addr[bank*8 +: 8] = ld_lb_req ? ld_lb_addr[(bank%LB_BANKS_PER_ROW)*8 +: 8] : lb_req_address;
    assign lb_wdata[bank*64 +: 64] = {{(64-LINE_BITS){1'b0}}, lb_write_data};
  end

  // line-buffer state, given at the start of a copy so that no cu reads a range being overwritten
  always_ff @(posedge clk) begin
    if (!rst_n || start_fire) begin
      lb_valid <= 1'b0;
      lb_row <= '0;
      lb_front <= '0;
    end else if (copy_go) begin
      lb_valid <= 1'b1;
      lb_row <= ctu_row;
      lb_front <= row_end ? {ctu_col + 6'd1, 7'd0} : {ctu_col, 7'd120};
    end
  end

  // ctu tracking
  assign ctu_full_next = !start_fire & !copy_finish & (ctu_full | (beat_load & beat_new & (blocks_missing == 11'd1)));
  assign reload_next = start_fire | copy_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_col <= '0;
      ctu_row <= '0;
      ctu_base <= '0;
      ctu_columns <= FIRST_COLUMNS;
      ctu_phase <= '0;
      started <= 1'b0;
      ctu_full <= 1'b0;
      reload <= 1'b0;
      count_load <= 1'b0;
      cols_inside_q <= '0;
      rows_inside_q <= '0;
      row_end <= 1'b0;
      picture_end <= 1'b0;
      blocks_missing <= '0;
    end else begin
      if (start_fire) begin
        ctu_col <= '0;
        ctu_row <= '0;
        ctu_base <= '0;
        ctu_columns <= FIRST_COLUMNS;
        ctu_phase <= '0;
        started <= 1'b1;
      end else if (copy_finish && row_end) begin
        ctu_col <= '0;
        ctu_row <= picture_end ? 7'd0 : ctu_row + 7'd1;
        ctu_base <= '0;
        ctu_columns <= FIRST_COLUMNS;
        ctu_phase <= '0;
      end else if (copy_finish) begin
        ctu_col <= ctu_col + 6'd1;
        ctu_base <= (ctu_base >= 6'd4) ? ctu_base - 6'd4 : ctu_base + 6'd32;
        ctu_columns <= {ctu_columns[3:0], ctu_columns[BLOCK_COLS-1:4]};
        ctu_phase <= (ctu_phase == 2'd2) ? 2'd0 : ctu_phase + 2'd1;
      end
      ctu_full <= ctu_full_next;
      reload <= reload_next;
      count_load <= reload;
      cols_inside_q <= cols_inside;
      rows_inside_q <= rows_inside;
      row_end <= last_col;
      picture_end <= last_row;

      // the block count of a new ctu is ready before its first beat can be decoded
      if (count_load) begin
        blocks_missing <= blocks_total;
      end else if (beat_load && beat_new) begin
        blocks_missing <= blocks_missing - 11'd1;
      end
    end
  end

  assign wr_ctu_col = ctu_col;
  assign wr_ctu_row = ctu_row;

  // picture start
  assign start_idle = !copy_active & !ctu_full & !read_valid & !hold_beat & !beat_valid;
  assign start_fire = start_pending & start_idle;
  assign start_pending_next = !start_fire & (start_pending | ((pic_start_req | control_start_req) & !start_done));
  assign ready_next = !beat_valid_next & !ctu_full_next & !reload_next & !start_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_q <= 1'b0;
      start_pending <= 1'b0;
      start_done <= 1'b0;
      bad_q <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      ready_q <= ready_next;
      start_pending <= start_pending_next;
      start_done <= start_fire;
      bad_q <= beat_valid & beat_bad;
    end
  end

  assign pic_start_done = start_done;
  assign ev_rec = bad_q;

endmodule
