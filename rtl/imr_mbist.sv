module imr_mbist
  import imr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_en,
  input  logic              mbist_start,
  input  logic [MACROS-1:0] fail,

  // operation, shared by every collar
  output logic              test_ce,
  output logic              test_ce_tpl,
  output logic              test_we,
  output logic [7:0]        test_addr,
  output logic              test_wbit,

  // compare strobes, two cycles after a read
  output logic              check,
  output logic              check_tpl,
  output logic              expect_bit,
  output logic              clear,

  output logic              done,
  output logic              fail_any
);

  logic       start_in;
  logic       start_seen;
  logic       start;
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic [2:0] drain;

  logic       two_ops;
  logic       descending;
  logic       next_descending;
  logic       is_read;
  logic       read_value;
  logic       write_value;
  logic       word_done;
  logic       last_address;
  logic       finish;
  logic       in_tpl;

  logic       read_d1;
  logic       read_tpl_d1;
  logic       value_d1;
  logic       read_d2;
  logic       read_tpl_d2;
  logic       value_d2;

  // march c- elements
  // 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 any(r0)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign is_read = (element == 3'd5) || (two_ops && !phase);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign word_done = !two_ops || phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'hff);
  assign finish = running && word_done && last_address && (element == 3'd5);

  // the template RAM has 64 words, so it idles over the upper addresses
  assign in_tpl = address[7:6] == 2'd0;

  // start on a rising edge, ignored while a run is in progress
  assign start = start_in && !start_seen && mbist_en && !running && (drain == 3'd0);

  // the port arrives late in the cycle and is flopped before the edge detect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      start_in <= mbist_start;
      start_seen <= start_in;
    end
  end

  // element and address sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (!mbist_en) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (running) begin
      if (!word_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? 8'hff : 8'd0;
        end
      end
    end
  end

  assign test_ce = running;
  assign test_ce_tpl = running && in_tpl;
  assign test_we = running && !is_read;
  assign test_addr = address;
  assign test_wbit = write_value;

  // read pipeline to the collars
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_tpl_d1 <= 1'b0;
      value_d1 <= 1'b0;
      read_d2 <= 1'b0;
      read_tpl_d2 <= 1'b0;
      value_d2 <= 1'b0;
      clear <= 1'b0;
    end else begin
      read_d1 <= running && is_read;
      read_tpl_d1 <= running && is_read && in_tpl;
      value_d1 <= read_value;
      read_d2 <= read_d1;
      read_tpl_d2 <= read_tpl_d1;
      value_d2 <= value_d1;
      clear <= start;
    end
  end

  assign check = read_d2;
  assign check_tpl = read_tpl_d2;
  assign expect_bit = value_d2;

  // done once the last compare has reached the fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 3'd0;
      done <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      drain <= mbist_en ? {drain[1:0], finish} : 3'd0;
      fail_any <= |fail;
      if (start) begin
        done <= 1'b0;
      end else if (drain[2] && mbist_en) begin
        done <= 1'b1;
      end
    end
  end

endmodule
