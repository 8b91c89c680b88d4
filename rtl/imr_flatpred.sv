module imr_flatpred
  import imr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ld_ready,
  input  logic                            ref_swap,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_top,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] shadow_left,
  input  logic [5:0]                      shadow_wt,
  input  logic [5:0]                      shadow_ht,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_top,
  input  logic [REF_SIDE*SAMPLE_BITS-1:0] ref_left,
  input  logic [5:0]                      cu_wt,
  input  logic [5:0]                      cu_ht,
  output logic                            dc_ready,
  input  logic                            step_valid,
  input  logic [5:0]                      step_bx,
  input  logic [5:0]                      step_by,
  input  logic [1:0]                      step_s,
  output logic [4*SAMPLE_BITS-1:0]        flat_planar,
  output logic [SAMPLE_BITS-1:0]          flat_dc
);

  localparam int SIDE_USED = 36;
  localparam int DC_BITS = 17;
  localparam int DC_SHIFT = 22;
  localparam int NUM_BITS = 21;
  localparam int QUOTIENT_BITS = NUM_BITS - 3;
  localparam int RECIPROCAL_BITS = 22;
  localparam int PLANAR_SHIFT = 25;

  // reciprocals of Wt + Ht, exact for every numerator up to (Wt + Ht) * 1023.5
  function automatic logic [17:0] dc_reciprocal(input logic [6:0] count);
    case (count)
      7'd22: dc_reciprocal = 18'd190651;
      7'd24: dc_reciprocal = 18'd174763;
      7'd30: dc_reciprocal = 18'd139811;
      7'd32: dc_reciprocal = 18'd131072;
      7'd38: dc_reciprocal = 18'd110377;
      7'd40: dc_reciprocal = 18'd104858;
      7'd46: dc_reciprocal = 18'd91181;
      7'd48: dc_reciprocal = 18'd87382;
      7'd54: dc_reciprocal = 18'd77673;
      7'd56: dc_reciprocal = 18'd74899;
      7'd70: dc_reciprocal = 18'd59919;
      default: dc_reciprocal = 18'd58255;
    endcase
  endfunction

  // reciprocals of a * b, where Wt = 4a and Ht = 2b, exact for every
  // numerator up to a * b * 1023.5
  function automatic logic [RECIPROCAL_BITS-1:0] planar_reciprocal(input logic [7:0] divisor);
    case (divisor)
      8'd15: planar_reciprocal = 22'd2236963;
      8'd18: planar_reciprocal = 22'd1864136;
      8'd25: planar_reciprocal = 22'd1342178;
      8'd27: planar_reciprocal = 22'd1242757;
      8'd30: planar_reciprocal = 22'd1118482;
      8'd45: planar_reciprocal = 22'd745655;
      8'd50: planar_reciprocal = 22'd671089;
      8'd51: planar_reciprocal = 22'd657931;
      8'd54: planar_reciprocal = 22'd621379;
      8'd81: planar_reciprocal = 22'd414253;
      8'd85: planar_reciprocal = 22'd394759;
      8'd90: planar_reciprocal = 22'd372828;
      8'd153: planar_reciprocal = 22'd219311;
      default: planar_reciprocal = 22'd207127;
    endcase
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] sample(input logic [REF_SIDE*SAMPLE_BITS-1:0] side, input int k);
    sample = side[k*SAMPLE_BITS +: SAMPLE_BITS];
  endfunction

  function automatic logic [12:0] span_sum(input logic [REF_SIDE*SAMPLE_BITS-1:0] side, input int first, input int last);
    span_sum = '0;
    for (int k = first; k <= last; k++) begin
      span_sum = span_sum + 13'(sample(side, k));
    end
  endfunction

  // dc group sums of the loaded arrays
  // no group is wider than five samples, and no group spans a Wt or Ht
  // boundary, so every later stage only masks and adds a few operands
  logic [11:0] top_group [9];
  logic [12:0] left_five [4];
  logic [11:0] left_four;
  logic [11:0] left_three [2];
  logic [10:0] left_pair [3];
  logic [6:0]  group_count;
  logic        group_wt20;
  logic        group_wt36;
  logic        group_ht12;
  logic        group_ht18;
  logic        group_ht20;
  logic        group_ht34;
  logic        group_ht36;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 9; g++) begin
      top_group[g] <= 12'(span_sum(shadow_top, 4 * g + 1, 4 * g + 4));
    end
    left_five[0] <= span_sum(shadow_left, 1, 5);
    left_five[1] <= span_sum(shadow_left, 6, 10);
    left_pair[0] <= 11'(span_sum(shadow_left, 11, 12));
    left_three[0] <= 12'(span_sum(shadow_left, 13, 15));
    left_three[1] <= 12'(span_sum(shadow_left, 16, 18));
    left_pair[1] <= 11'(span_sum(shadow_left, 19, 20));
    left_five[2] <= span_sum(shadow_left, 21, 25);
    left_five[3] <= span_sum(shadow_left, 26, 30);
    left_four <= 12'(span_sum(shadow_left, 31, 34));
    left_pair[2] <= 11'(span_sum(shadow_left, 35, 36));
    group_count <= 7'(shadow_wt) + 7'(shadow_ht);
    group_wt20 <= shadow_wt >= 6'd20;
    group_wt36 <= shadow_wt >= 6'd36;
    group_ht12 <= shadow_ht >= 6'd12;
    group_ht18 <= shadow_ht >= 6'd18;
    group_ht20 <= shadow_ht >= 6'd20;
    group_ht34 <= shadow_ht >= 6'd34;
    group_ht36 <= shadow_ht >= 6'd36;
  end

  // four masked partial totals, the rounding term in the last
  logic [14:0] dc_part [4];
  logic [6:0]  part_count;

  always_ff @(posedge clk) begin
    dc_part[0] <= 15'(top_group[0]) + 15'(top_group[1]) + 15'(top_group[2])
                + 15'(left_five[0]) + 15'(left_five[1]);
    dc_part[1] <= (group_wt20 ? 15'(top_group[3]) + 15'(top_group[4]) : 15'd0)
                + (group_wt36 ? 15'(top_group[5]) + 15'(top_group[6]) + 15'(top_group[7]) : 15'd0);
    dc_part[2] <= (group_wt36 ? 15'(top_group[8]) : 15'd0)
                + (group_ht12 ? 15'(left_pair[0]) : 15'd0)
                + (group_ht18 ? 15'(left_three[0]) + 15'(left_three[1]) : 15'd0)
                + (group_ht20 ? 15'(left_pair[1]) : 15'd0);
    dc_part[3] <= (group_ht34 ? 15'(left_five[2]) + 15'(left_five[3]) + 15'(left_four) : 15'd0)
                + (group_ht36 ? 15'(left_pair[2]) : 15'd0)
                + 15'(group_count[6:1]);
    part_count <= group_count;
  end

  // dc total over Wt and Ht, rounded, and its division
  logic [DC_BITS-1:0]     dc_numerator;
  logic [17:0]            dc_factor;
  logic [DC_BITS+17:0]    dc_product;
  logic [SAMPLE_BITS-1:0] dc_next;
  logic [2:0]             dc_age;

  always_ff @(posedge clk) begin
    dc_numerator <= DC_BITS'(dc_part[0]) + DC_BITS'(dc_part[1]) + DC_BITS'(dc_part[2]) + DC_BITS'(dc_part[3]);
    dc_factor <= dc_reciprocal(part_count);
  end

  assign dc_product = (DC_BITS+18)'(dc_numerator) * (DC_BITS+18)'(dc_factor);

  always_ff @(posedge clk) begin
    dc_next <= dc_product[DC_SHIFT +: SAMPLE_BITS];
  end

  // dc_next follows stable arrays four cycles later, and the count also
  // restarts at ref_swap so that a loader holding ld_ready across a swap
  // still waits for the new value
  always_ff @(posedge clk) begin
    if (!rst_n || !ld_ready || ref_swap) begin
      dc_age <= 3'd0;
    end else if (dc_age != 3'd4) begin
      dc_age <= dc_age + 3'd1;
    end
  end

  assign dc_ready = ld_ready && (dc_age == 3'd4);

  // constants of the loaded CU
  // a = Wt / 4 is 3, 5 or 9 and b = Ht / 2 is 5, 6, 9, 10, 17 or 18, so each
  // is held as shifts and the step weights take one adder instead of a multiplier
  logic [4:0]             shadow_a;
  logic [4:0]             shadow_b;
  logic [SAMPLE_BITS-1:0] shadow_far_top;
  logic [SAMPLE_BITS-1:0] shadow_far_left;
  logic [5:0]             next_wt;
  logic [5:0]             next_ht;
  logic [1:0]             next_a_shift;
  logic [2:0]             next_b_high;
  logic                   next_b_low;
  logic [14:0]            next_far_top;
  logic [14:0]            next_far_left;
  logic [9:0]             next_rounding;
  logic [7:0]             next_divisor;

  always_comb begin
    shadow_a = 5'(shadow_wt[5:2]);
    shadow_b = 5'(shadow_ht[5:1]);
    case (shadow_wt)
      6'd12: shadow_far_top = sample(shadow_top, 13);
      6'd20: shadow_far_top = sample(shadow_top, 21);
      default: shadow_far_top = sample(shadow_top, 37);
    endcase
    case (shadow_ht)
      6'd10: shadow_far_left = sample(shadow_left, 11);
      6'd12: shadow_far_left = sample(shadow_left, 13);
      6'd18: shadow_far_left = sample(shadow_left, 19);
      6'd20: shadow_far_left = sample(shadow_left, 21);
      6'd34: shadow_far_left = sample(shadow_left, 35);
      default: shadow_far_left = sample(shadow_left, 37);
    endcase
  end

  always_ff @(posedge clk) begin
    next_wt <= shadow_wt;
    next_ht <= shadow_ht;
    next_a_shift <= shadow_a[3] ? 2'd3 : (shadow_a[2] ? 2'd2 : 2'd1);
    next_b_high <= shadow_b[4] ? 3'd4 : (shadow_b[3] ? 3'd3 : 3'd2);
    next_b_low <= shadow_b[1];
    next_far_top <= 15'(shadow_b) * 15'(shadow_far_top);
    next_far_left <= 15'({shadow_a[3:0], 1'b0}) * 15'(shadow_far_left);
    next_rounding <= 10'({shadow_a[3:0], 2'b00}) * 10'(shadow_b);
    next_divisor <= 8'(shadow_a) * 8'(shadow_b);
  end

  // constants of the scored CU, taken over at ref_swap
  logic [5:0]             current_wt;
  logic [5:0]             current_ht;
  logic [1:0]             current_a_shift;
  logic [2:0]             current_b_high;
  logic                   current_b_low;
  logic [14:0]            current_far_top;
  logic [14:0]            current_far_left;
  logic [9:0]             current_rounding;
  logic [7:0]             current_divisor;
  logic [SAMPLE_BITS-1:0] current_dc;

  always_ff @(posedge clk) begin
    if (ref_swap) begin
      current_wt <= next_wt;
      current_ht <= next_ht;
      current_a_shift <= next_a_shift;
      current_b_high <= next_b_high;
      current_b_low <= next_b_low;
      current_far_top <= next_far_top;
      current_far_left <= next_far_left;
      current_rounding <= next_rounding;
      current_divisor <= next_divisor;
      current_dc <= dc_next;
    end
  end

  // step column and first row
  logic [5:0] p1_column;
  logic [5:0] p1_row;

  always_ff @(posedge clk) begin
    p1_column <= step_bx + {4'd0, step_s};
    p1_row <= step_by;
  end

  // step weights and the part of the numerators known before the read
  // in the ref_swap cycle this stage already holds the new CU's first step,
  // so it takes the loaded CU's constants
  logic [5:0]          p1_wt;
  logic [5:0]          p1_ht;
  logic [1:0]          p1_a_shift;
  logic [2:0]          p1_b_high;
  logic                p1_b_low;
  logic [14:0]         p1_far_top;
  logic [14:0]         p1_far_left;
  logic [9:0]          p1_rounding;
  logic [7:0]          p1_divisor;
  logic [5:0]          p1_left_span;
  logic [5:0]          p1_top_span;
  logic [5:0]          p1_column_count;
  logic [5:0]          p1_row_count;
  logic [9:0]          p1_left_weight;
  logic [4*10-1:0]     p1_top_weight;
  logic [NUM_BITS-1:0] p1_partial;

  always_comb begin
    if (ref_swap) begin
      p1_wt = next_wt;
      p1_ht = next_ht;
      p1_a_shift = next_a_shift;
      p1_b_high = next_b_high;
      p1_b_low = next_b_low;
      p1_far_top = next_far_top;
      p1_far_left = next_far_left;
      p1_rounding = next_rounding;
      p1_divisor = next_divisor;
    end else begin
      p1_wt = current_wt;
      p1_ht = current_ht;
      p1_a_shift = current_a_shift;
      p1_b_high = current_b_high;
      p1_b_low = current_b_low;
      p1_far_top = current_far_top;
      p1_far_left = current_far_left;
      p1_rounding = current_rounding;
      p1_divisor = current_divisor;
    end
    p1_left_span = p1_wt - 6'd1 - p1_column;
    p1_column_count = p1_column + 6'd1;
    p1_row_count = p1_row + 6'd1;
    p1_left_weight = (10'(p1_left_span) << p1_b_high) + (10'(p1_left_span) << p1_b_low);
    p1_partial = NUM_BITS'(p1_column_count) * NUM_BITS'(p1_far_top)
               + NUM_BITS'(p1_row_count) * NUM_BITS'(p1_far_left)
               + NUM_BITS'(p1_rounding);
    p1_top_span = '0;
    for (int k = 0; k < 4; k++) begin
      p1_top_span = p1_ht - 6'd1 - p1_row - 6'(k);
      p1_top_weight[k*10 +: 10] = (10'(p1_top_span) + (10'(p1_top_span) << p1_a_shift)) << 1;
    end
  end

  logic [SIDE_USED-1:0]   p2_top_pick;
  logic [SIDE_USED/2-1:0] p2_left_pick;
  logic [9:0]             p2_left_weight;
  logic [4*10-1:0]        p2_top_weight;
  logic [NUM_BITS-1:0]    p2_partial;
  logic [14:0]            p2_far_left;
  logic [7:0]             p2_divisor;

  // a block's first row is even (0, or T plus a multiple of 4), which
  // halves the select of the left samples
  always_ff @(posedge clk) begin
    for (int k = 0; k < SIDE_USED; k++) begin
      p2_top_pick[k] <= p1_column == 6'(k);
    end
    for (int r = 0; r < SIDE_USED / 2; r++) begin
      p2_left_pick[r] <= p1_row[5:1] == 5'(r);
    end
    p2_left_weight <= p1_left_weight;
    p2_top_weight <= p1_top_weight;
    p2_partial <= p1_partial;
    p2_far_left <= p1_far_left;
    p2_divisor <= p1_divisor;
  end

  // array read and numerators over 8ab
  logic [SAMPLE_BITS-1:0]     p2_top_sample;
  logic [4*SAMPLE_BITS-1:0]   p2_left_sample;
  logic [NUM_BITS-1:0]        p2_numerator;
  logic [4*QUOTIENT_BITS-1:0] p2_scaled;

  always_comb begin
    p2_top_sample = '0;
    p2_left_sample = '0;
    p2_numerator = '0;
    for (int k = 0; k < SIDE_USED; k++) begin
      p2_top_sample = p2_top_sample | ({SAMPLE_BITS{p2_top_pick[k]}} & sample(ref_top, k + 1));
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < SIDE_USED / 2; r++) begin
        if (2 * r + 1 + c <= SIDE_USED) begin
          p2_left_sample[c*SAMPLE_BITS +: SAMPLE_BITS] = p2_left_sample[c*SAMPLE_BITS +: SAMPLE_BITS]
                                                       | ({SAMPLE_BITS{p2_left_pick[r]}} & sample(ref_left, 2 * r + 1 + c));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      p2_numerator = NUM_BITS'(p2_left_weight) * NUM_BITS'(p2_left_sample[c*SAMPLE_BITS +: SAMPLE_BITS])
                   + NUM_BITS'(p2_top_weight[c*10 +: 10]) * NUM_BITS'(p2_top_sample)
                   + p2_partial
                   + NUM_BITS'(c) * NUM_BITS'(p2_far_left);
      p2_scaled[c*QUOTIENT_BITS +: QUOTIENT_BITS] = p2_numerator[NUM_BITS-1:3];
    end
  end

  logic [4*QUOTIENT_BITS-1:0] p3_scaled;
  logic [RECIPROCAL_BITS-1:0] p3_factor;
  logic [SAMPLE_BITS-1:0]     p3_dc;

  always_ff @(posedge clk) begin
    p3_scaled <= p2_scaled;
    p3_factor <= planar_reciprocal(p2_divisor);
    p3_dc <= current_dc;
  end

  // exact division by ab
  logic [QUOTIENT_BITS+RECIPROCAL_BITS-1:0] p3_product;
  logic [4*SAMPLE_BITS-1:0]                 p3_planar;

  always_comb begin
    p3_product = '0;
    for (int c = 0; c < 4; c++) begin
      p3_product = (QUOTIENT_BITS+RECIPROCAL_BITS)'(p3_scaled[c*QUOTIENT_BITS +: QUOTIENT_BITS]) * (QUOTIENT_BITS+RECIPROCAL_BITS)'(p3_factor);
      p3_planar[c*SAMPLE_BITS +: SAMPLE_BITS] = p3_product[PLANAR_SHIFT +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    flat_planar <= p3_planar;
    flat_dc <= p3_dc;
  end

endmodule
