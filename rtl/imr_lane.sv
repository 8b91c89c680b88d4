module imr_lane
  import imr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            rnd_start,
  input  logic                            active,
  input  logic [MODE_BITS-1:0]            mode,
  input  logic                            step_valid,
  input  logic                            step_first,
  input  logic                            step_last,
  input  logic [5:0]                      step_bx,
  input  logic [5:0]                      step_by,
  input  logic [1:0]                      step_s,
  input  logic                            step_half,
  input  logic [16*SAMPLE_BITS-1:0]       step_tpl,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_top,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_left,
  input  logic [4*SAMPLE_BITS-1:0]        flat_planar,
  input  logic [SAMPLE_BITS-1:0]          flat_dc,
  output logic                            cost_valid,
  output logic [COST_BITS-1:0]            cost
);

  localparam int TAPS = 5;
  localparam int DIFF_BITS = SAMPLE_BITS + 1;
  localparam int COEF_BITS = SAMPLE_BITS + 5;
  localparam int BLOCK_BITS = COEF_BITS + 3;
  localparam int SUM_BITS = COST_BITS + 1;

  // the fifth tap also reaches index 41, but only with zero weight, so its
  // select stops at 40
  function automatic int reach_of(input int tap);
    reach_of = (tap == TAPS - 1) ? 40 : 37 + tap;
  endfunction

  function automatic logic [6:0] angle_of(input logic [MODE_BITS-1:0] intra_mode);
    case (intra_mode)
      7'd2: angle_of = 7'd32;
      7'd3: angle_of = 7'd29;
      7'd4: angle_of = 7'd26;
      7'd5: angle_of = 7'd23;
      7'd6: angle_of = 7'd20;
      7'd7: angle_of = 7'd18;
      7'd8: angle_of = 7'd16;
      7'd9: angle_of = 7'd14;
      7'd10: angle_of = 7'd12;
      7'd11: angle_of = 7'd10;
      7'd12: angle_of = 7'd8;
      7'd13: angle_of = 7'd6;
      7'd14: angle_of = 7'd4;
      7'd15: angle_of = 7'd3;
      7'd16: angle_of = 7'd2;
      7'd17: angle_of = 7'd1;
      7'd19: angle_of = -7'd1;
      7'd20: angle_of = -7'd2;
      7'd21: angle_of = -7'd3;
      7'd22: angle_of = -7'd4;
      7'd23: angle_of = -7'd6;
      7'd24: angle_of = -7'd8;
      7'd25: angle_of = -7'd10;
      7'd26: angle_of = -7'd12;
      7'd27: angle_of = -7'd14;
      7'd28: angle_of = -7'd16;
      7'd29: angle_of = -7'd18;
      7'd30: angle_of = -7'd20;
      7'd31: angle_of = -7'd23;
      7'd32: angle_of = -7'd26;
      7'd33: angle_of = -7'd29;
      7'd34: angle_of = -7'd32;
      7'd35: angle_of = -7'd29;
      7'd36: angle_of = -7'd26;
      7'd37: angle_of = -7'd23;
      7'd38: angle_of = -7'd20;
      7'd39: angle_of = -7'd18;
      7'd40: angle_of = -7'd16;
      7'd41: angle_of = -7'd14;
      7'd42: angle_of = -7'd12;
      7'd43: angle_of = -7'd10;
      7'd44: angle_of = -7'd8;
      7'd45: angle_of = -7'd6;
      7'd46: angle_of = -7'd4;
      7'd47: angle_of = -7'd3;
      7'd48: angle_of = -7'd2;
      7'd49: angle_of = -7'd1;
      7'd51: angle_of = 7'd1;
      7'd52: angle_of = 7'd2;
      7'd53: angle_of = 7'd3;
      7'd54: angle_of = 7'd4;
      7'd55: angle_of = 7'd6;
      7'd56: angle_of = 7'd8;
      7'd57: angle_of = 7'd10;
      7'd58: angle_of = 7'd12;
      7'd59: angle_of = 7'd14;
      7'd60: angle_of = 7'd16;
      7'd61: angle_of = 7'd18;
      7'd62: angle_of = 7'd20;
      7'd63: angle_of = 7'd23;
      7'd64: angle_of = 7'd26;
      7'd65: angle_of = 7'd29;
      7'd66: angle_of = 7'd32;
      default: angle_of = 7'd0;
    endcase
  endfunction

  function automatic logic [13:0] inverse_of(input logic [4:0] distance);
    case (distance)
      5'd1: inverse_of = 14'd8192;
      5'd2: inverse_of = 14'd4096;
      5'd3: inverse_of = 14'd2731;
      5'd4: inverse_of = 14'd2048;
      5'd5: inverse_of = 14'd1365;
      5'd6: inverse_of = 14'd1024;
      5'd7: inverse_of = 14'd819;
      5'd8: inverse_of = 14'd683;
      5'd9: inverse_of = 14'd585;
      5'd10: inverse_of = 14'd512;
      5'd11: inverse_of = 14'd455;
      5'd12: inverse_of = 14'd410;
      5'd13: inverse_of = 14'd356;
      5'd14: inverse_of = 14'd315;
      5'd15: inverse_of = 14'd282;
      default: inverse_of = 14'd256;
    endcase
  endfunction

  // clock gate
  logic gclk;
  logic gate_en;

  imr_icg u_icg (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // mode decode
  logic       mode_bad;
  logic       mode_vertical;
  logic       mode_negative;
  logic [4:0] mode_distance;

  always_comb begin
    mode_bad = mode > 7'd66;
    mode_vertical = (mode >= 7'd34) && !mode_bad;
    if (mode >= 7'd34) begin
      mode_negative = mode < 7'd50;
      mode_distance = 5'(mode_negative ? 7'd50 - mode : mode - 7'd50);
    end else begin
      mode_negative = mode > 7'd18;
      mode_distance = 5'(mode_negative ? mode - 7'd18 : 7'd18 - mode);
    end
  end

  // round state
  logic        round_active;
  logic        round_vertical;
  logic [4:0]  round_distance;
  logic [6:0]  round_angle;
  logic        round_planar;
  logic        round_dc;
  logic        round_bad;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      round_active <= 1'b0;
    end else if (rnd_start) begin
      round_active <= active;
    end else if (step_valid && step_last) begin
      round_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rnd_start) begin
      round_vertical <= mode_vertical;
      round_distance <= mode_distance;
      round_angle <= angle_of(mode);
      round_planar <= mode == 7'd0;
      round_dc <= mode == 7'd1;
      round_bad <= mode_bad;
    end
  end

  // step attributes carried down the pipeline
  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] step;
    logic       planar;
    logic       dc;
    logic       bad;
    logic [3:0] zero;
  } tag_t;

  // the kit's flip-flops have only an inverted output, so plain copies from
  // stage to stage are kept in alternating polarity (names ending in _n) to
  // avoid an inverter on every bit of every stage

  // first tap and fraction
  // the first tap lies at 32 (u + 1) + (v + 1) A in 32nds of a sample, and
  // (v + 1) A is split into two products so that one carry chain forms the sum
  logic                     s0_take;
  logic [5:0]               s0_across;
  logic [5:0]               s0_along;
  logic [3:0]               s0_offset;
  logic [12:0]              s0_place;
  tag_t                     s0_tag;
  logic [4*SAMPLE_BITS-1:0] s0_template;

  always_comb begin
    s0_take = step_valid && round_active;
    s0_across = round_vertical ? step_by : step_bx;
    s0_along = round_vertical ? step_bx : step_by;
    s0_offset = {2'd0, step_s} + 4'd1;
    s0_place = {2'd0, s0_along, 5'd0} + 13'd32
             + 13'(signed'({1'b0, s0_across})) * 13'(signed'(round_angle))
             + 13'(signed'(s0_offset)) * 13'(signed'(round_angle));
    s0_tag.first = step_first;
    s0_tag.last = step_last;
    s0_tag.step = step_s;
    s0_tag.planar = round_planar;
    s0_tag.dc = round_dc;
    s0_tag.bad = round_bad;
    for (int c = 0; c < 4; c++) begin
      if (round_vertical) begin
        s0_template[c*SAMPLE_BITS +: SAMPLE_BITS] = step_tpl[(4*int'(step_s)+c)*SAMPLE_BITS +: SAMPLE_BITS];
        s0_tag.zero[c] = step_half && step_s[1];
      end else begin
        s0_template[c*SAMPLE_BITS +: SAMPLE_BITS] = step_tpl[(4*c+int'(step_s))*SAMPLE_BITS +: SAMPLE_BITS];
        s0_tag.zero[c] = step_half && (c >= 2);
      end
    end
  end

  logic                     s1_valid;
  tag_t                     s1_tag;
  logic [7:0]               s1_base;
  logic [4:0]               s1_fraction;
  logic [4*SAMPLE_BITS-1:0] s1_template;
  logic                     s1_vertical;
  logic [13:0]              s1_inverse;
  logic [15:0]              s1_triple;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_take;
    end
  end

  always_ff @(posedge gclk) begin
    s1_tag <= s0_tag;
    s1_base <= s0_place[12:5];
    s1_fraction <= s0_place[4:0];
    s1_template <= s0_template;
    s1_vertical <= round_vertical;
    s1_inverse <= inverse_of(round_distance);
    s1_triple <= 16'(inverse_of(round_distance)) * 16'd3;
  end

  // tap sides and indices, negative taps projected
  logic [5:0]        s1_below;
  logic [15:0]       s1_projection;
  logic [7:0]        s1_tap;
  logic [15:0]       s1_far;
  logic [TAPS*6-1:0] s1_index;
  logic [TAPS-1:0]   s1_left;

  // -base is ~base + 1, so the first tap's projection needs no negation,
  // and the fourth tap takes a registered 3 * inverse to save an adder level
  always_comb begin
    s1_below = ~s1_base[5:0];
    s1_projection = 16'(s1_below) * 16'(s1_inverse) + 16'(s1_inverse) + 16'd128;
    s1_tap = '0;
    s1_far = '0;
    for (int m = 0; m < TAPS; m++) begin
      s1_tap = s1_base + 8'(m);
      s1_far = s1_projection - ((m == 3) ? s1_triple : 16'(m) * 16'(s1_inverse));
      s1_index[m*6 +: 6] = s1_tap[7] ? s1_far[13:8] : s1_tap[5:0];
      s1_left[m] = s1_vertical ? s1_tap[7] : !s1_tap[7];
    end
  end

  logic                     s2_valid;
  tag_t                     s2_tag_n;
  logic [TAPS*6-1:0]        s2_index;
  logic [TAPS-1:0]          s2_left;
  logic [4:0]               s2_fraction_n;
  logic [4*SAMPLE_BITS-1:0] s2_template_n;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_tag_n <= ~s1_tag;
    s2_index <= s1_index;
    s2_left <= s1_left;
    s2_fraction_n <= ~s1_fraction;
    s2_template_n <= ~s1_template;
  end

  // window select
  logic [TAPS*SAMPLE_BITS-1:0] s2_window;
  logic [REF_SIDE-1:0]         s2_pick_top;
  logic [REF_SIDE-1:0]         s2_pick_left;

  always_comb begin
    s2_window = '0;
    s2_pick_top = '0;
    s2_pick_left = '0;
    for (int m = 0; m < TAPS; m++) begin
      for (int k = 0; k < REF_SIDE; k++) begin
        s2_pick_top[k] = (k <= reach_of(m)) && (s2_index[m*6 +: 6] == 6'(k)) && (!s2_left[m] || k == 0);
        s2_pick_left[k] = (k <= reach_of(m)) && (s2_index[m*6 +: 6] == 6'(k)) && s2_left[m] && k != 0;
      end
      for (int k = 0; k < REF_SIDE; k++) begin
        s2_window[m*SAMPLE_BITS +: SAMPLE_BITS] = s2_window[m*SAMPLE_BITS +: SAMPLE_BITS]
                                                | ({SAMPLE_BITS{s2_pick_top[k]}} & ref_top[k*SAMPLE_BITS +: SAMPLE_BITS])
                                                | ({SAMPLE_BITS{s2_pick_left[k]}} & ref_left[k*SAMPLE_BITS +: SAMPLE_BITS]);
      end
    end
  end

  logic                        s3_valid;
  tag_t                        s3_tag;
  logic [TAPS*SAMPLE_BITS-1:0] s3_window;
  logic [4:0]                  s3_fraction;
  logic [4*SAMPLE_BITS-1:0]    s3_template;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s3_tag <= ~s2_tag_n;
    s3_window <= s2_window;
    s3_fraction <= ~s2_fraction_n;
    s3_template <= ~s2_template_n;
  end

  // interpolation, written as a + (f (b - a) + 16) >> 5 for one product
  logic signed [SAMPLE_BITS:0]   s3_slope;
  logic signed [SAMPLE_BITS+6:0] s3_rise;
  logic [4*SAMPLE_BITS-1:0]      s3_pred;

  always_comb begin
    s3_slope = '0;
    s3_rise = '0;
    for (int c = 0; c < 4; c++) begin
      s3_slope = signed'({1'b0, s3_window[(c+1)*SAMPLE_BITS +: SAMPLE_BITS]}) - signed'({1'b0, s3_window[c*SAMPLE_BITS +: SAMPLE_BITS]});
      s3_rise = s3_slope * signed'({2'b00, s3_fraction}) + 17'sd16;
      s3_pred[c*SAMPLE_BITS +: SAMPLE_BITS] = s3_window[c*SAMPLE_BITS +: SAMPLE_BITS] + SAMPLE_BITS'(s3_rise[SAMPLE_BITS+6:5]);
    end
  end

  logic                     s4_valid;
  tag_t                     s4_tag_n;
  logic [4*SAMPLE_BITS-1:0] s4_pred_n;
  logic [4*SAMPLE_BITS-1:0] s4_template_n;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s4_tag_n <= ~s3_tag;
    s4_pred_n <= ~s3_pred;
    s4_template_n <= ~s3_template;
  end

  // difference and first butterflies
  tag_t                           s4_tag;
  logic [4*SAMPLE_BITS-1:0]       s4_pred;
  logic [4*SAMPLE_BITS-1:0]       s4_template;
  logic [SAMPLE_BITS-1:0]         s4_choice;
  logic signed [DIFF_BITS-1:0]    s4_diff [4];
  logic signed [DIFF_BITS:0]      s4_pair [4];

  always_comb begin
    s4_tag = ~s4_tag_n;
    s4_pred = ~s4_pred_n;
    s4_template = ~s4_template_n;
    s4_choice = '0;
    for (int c = 0; c < 4; c++) begin
      if (s4_tag.planar) begin
        s4_choice = flat_planar[c*SAMPLE_BITS +: SAMPLE_BITS];
      end else if (s4_tag.dc) begin
        s4_choice = flat_dc;
      end else begin
        s4_choice = s4_pred[c*SAMPLE_BITS +: SAMPLE_BITS];
      end
      if (s4_tag.zero[c]) begin
        s4_diff[c] = '0;
      end else begin
        s4_diff[c] = signed'({1'b0, s4_template[c*SAMPLE_BITS +: SAMPLE_BITS]}) - signed'({1'b0, s4_choice});
      end
    end
    s4_pair[0] = (DIFF_BITS+1)'(s4_diff[0]) + (DIFF_BITS+1)'(s4_diff[1]);
    s4_pair[1] = (DIFF_BITS+1)'(s4_diff[0]) - (DIFF_BITS+1)'(s4_diff[1]);
    s4_pair[2] = (DIFF_BITS+1)'(s4_diff[2]) + (DIFF_BITS+1)'(s4_diff[3]);
    s4_pair[3] = (DIFF_BITS+1)'(s4_diff[2]) - (DIFF_BITS+1)'(s4_diff[3]);
  end

  logic                         s5_valid;
  tag_t                         s5_tag;
  logic signed [DIFF_BITS:0]    s5_pair_n [4];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s5_tag <= s4_tag;
    for (int c = 0; c < 4; c++) begin
      s5_pair_n[c] <= ~s4_pair[c];
    end
  end

  // row transform, then the column transform accumulated over four steps
  logic signed [DIFF_BITS:0]     s5_pair [4];
  logic signed [DIFF_BITS+1:0]   s5_row [4];
  logic signed [COEF_BITS-1:0]   coef [16];
  logic                          s5_restart;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      s5_pair[c] = ~s5_pair_n[c];
    end
    s5_row[0] = (DIFF_BITS+2)'(s5_pair[0]) + (DIFF_BITS+2)'(s5_pair[2]);
    s5_row[1] = (DIFF_BITS+2)'(s5_pair[1]) + (DIFF_BITS+2)'(s5_pair[3]);
    s5_row[2] = (DIFF_BITS+2)'(s5_pair[0]) - (DIFF_BITS+2)'(s5_pair[2]);
    s5_row[3] = (DIFF_BITS+2)'(s5_pair[1]) - (DIFF_BITS+2)'(s5_pair[3]);
    s5_restart = s5_valid && (s5_tag.step == 2'd0);
  end

  // a restart comes only with step 0, which adds, so it just clears the
  // accumulator ahead of the adder
  logic signed [COEF_BITS-1:0] coef_base [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      coef_base[n] = s5_restart ? '0 : coef[n];
    end
  end

  // the four steps of a block arrive back to back, so the coefficients need
  // no enable and what they take between blocks is never read
  always_ff @(posedge gclk) begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (^(2'(p) & s5_tag.step)) begin
          coef[4*p+q] <= coef_base[4*p+q] - COEF_BITS'(s5_row[q]);
        end else begin
          coef[4*p+q] <= coef_base[4*p+q] + COEF_BITS'(s5_row[q]);
        end
      end
    end
  end

  logic first_block;
  logic s6_done;
  logic s6_first;
  logic s6_last;
  logic s6_bad;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s6_done <= 1'b0;
    end else begin
      s6_done <= s5_valid && (s5_tag.step == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (s5_restart) begin
      first_block <= s5_tag.first;
    end
  end

  always_ff @(posedge gclk) begin
    s6_first <= first_block;
    s6_last <= s5_tag.last;
    s6_bad <= s5_tag.bad;
  end

  // block magnitude sum
  // every coefficient has the parity of the block's difference sum, so the
  // magnitude sum is even and halving the total equals adding each block's
  // (sum + 1) >> 1
  logic [COEF_BITS-1:0]  folded [16];
  logic [4:0]            negatives;
  logic [BLOCK_BITS-1:0] block_sum;

  // |y| as (y xor sign) + sign, with the signs counted once for the block
  always_comb begin
    negatives = '0;
    block_sum = '0;
    for (int n = 0; n < 16; n++) begin
      folded[n] = coef[n] ^ {COEF_BITS{coef[n][COEF_BITS-1]}};
      negatives = negatives + 5'(coef[n][COEF_BITS-1]);
    end
    block_sum = BLOCK_BITS'(negatives);
    for (int n = 0; n < 16; n++) begin
      block_sum = block_sum + BLOCK_BITS'(folded[n]);
    end
  end

  logic                  s7_done;
  logic                  s7_first;
  logic                  s7_last;
  logic                  s7_bad;
  logic [BLOCK_BITS-1:0] s7_sum;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s7_done <= 1'b0;
    end else begin
      s7_done <= s6_done;
    end
  end

  always_ff @(posedge gclk) begin
    s7_first <= s6_first;
    s7_last <= s6_last;
    s7_bad <= s6_bad;
    s7_sum <= block_sum;
  end

  // candidate cost
  logic [SUM_BITS-1:0] total;
  logic                result_bad;

  always_ff @(posedge gclk) begin
    if (s7_done) begin
      total <= (s7_first ? '0 : total) + SUM_BITS'(s7_sum);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= s7_done && s7_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (s7_done && s7_last) begin
      result_bad <= s7_bad;
    end
  end

  assign cost = result_bad ? COST_MAX : total[SUM_BITS-1:1];

  // gate open while a round or its drain is in flight
  assign gate_en = !rst_n || rnd_start || round_active || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_done || s7_done || cost_valid;

endmodule
