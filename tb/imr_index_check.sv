module imr_index_check #(
  parameter int    SIZE = 1,
  parameter string ARRAY = ""
) (
  input logic        clk,
  input logic        rst_n,
  input logic        used,
  input int unsigned index
);

  // flops without reset hold random values until the unit's first reset
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (armed) begin
      assert (!used || index < SIZE)
        else $error("read of %s at index %0d, past its %0d entries", ARRAY, index, SIZE);
    end
  end

endmodule

// reads that synthesis finds can pass the end of their arrays, each checked where its value is used
bind imr_writer imr_index_check #(.SIZE(BLOCK_COLS), .ARRAY("row_flags")) u_row_flags_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (beat_load),
  .index (beat_column)
);

bind imr_writer imr_index_check #(.SIZE(3), .ARRAY("edge_data")) u_edge_data_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (copy_select && copy_need_edge),
  .index (copy_line)
);

bind imr_writer imr_index_check #(.SIZE(LB_BANKS_PER_ROW), .ARRAY("lb_rdata")) u_edge_bank_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (edge_pending),
  .index (edge_bank)
);

bind imr_loader imr_index_check #(.SIZE(TOP_STORE), .ARRAY("top_even")) u_top_even_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (fill_stage && has_top_ref_q),
  .index (top_last_q[6:1])
);

bind imr_loader imr_index_check #(.SIZE(TOP_STORE), .ARRAY("left_even")) u_left_even_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (fill_stage && has_left_ref_q),
  .index (left_last_q[6:1])
);

bind imr_loader imr_index_check #(.SIZE(3), .ARRAY("srot_tail")) u_srot_tail_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  (se_left && !fill),
  .index (left_off_q)
);

bind imr_loader imr_index_check #(.SIZE(3), .ARRAY("tbuf")) u_tbuf_index (
  .clk   (clk),
  .rst_n (rst_n),
  .used  ((state == S_LOAD) && (tw_sel < tw_avail) && !(cur_from_lb && sel_row[1])),
  .index (sel_group)
);
