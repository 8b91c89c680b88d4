module imr_sorter
  import imr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic                           load_order,
  input  logic [NUM_CANDS*MODE_BITS-1:0] order_modes,
  input  logic [LANES-1:0]               ins_valid,
  input  logic [LANES*COST_BITS-1:0]     ins_cost,
  input  logic [LANES*CAND_BITS-1:0]     ins_index,
  input  logic [LANES*MODE_BITS-1:0]     ins_mode,
  output logic                           done,
  input  logic                           take,
  output logic [NUM_CANDS*MODE_BITS-1:0] modes
);

  localparam int KEY_BITS = COST_BITS + CAND_BITS;

  // entries in key order, the empty ones last
  logic [NUM_CANDS-1:0] held;
  logic [KEY_BITS-1:0]  entry_key [NUM_CANDS];
  logic [MODE_BITS-1:0] entry_mode [NUM_CANDS];

  // a batch of insertions, entered one a cycle from slot 0
  logic                 arriving;
  logic [LANES-1:0]     waiting;
  logic [KEY_BITS-1:0]  waiting_key [LANES];
  logic [MODE_BITS-1:0] waiting_mode [LANES];

  assign arriving = |ins_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (arriving) begin
      waiting <= ins_valid;
    end else if (clear || take || load_order) begin
      waiting <= '0;
    end else begin
      waiting <= waiting >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      for (int l = 0; l < LANES; l++) begin
        waiting_key[l] <= {ins_cost[l*COST_BITS +: COST_BITS], ins_index[l*CAND_BITS +: CAND_BITS]};
        waiting_mode[l] <= ins_mode[l*MODE_BITS +: MODE_BITS];
      end
    end else begin
      for (int l = 0; l < LANES - 1; l++) begin
        waiting_key[l] <= waiting_key[l+1];
        waiting_mode[l] <= waiting_mode[l+1];
      end
    end
  end

  // entries that sort after the one entering move down by one
  logic                 entering;
  logic [NUM_CANDS-1:0] behind;

  assign entering = waiting[0] && !(clear || take || load_order);

  always_comb begin
    for (int e = 0; e < NUM_CANDS; e++) begin
      behind[e] = !held[e] || (entry_key[e] > waiting_key[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (load_order) begin
      held <= '1;
    end else if (clear || take) begin
      held <= '0;
    end else if (entering) begin
      held <= {held[NUM_CANDS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (load_order) begin
      for (int e = 0; e < NUM_CANDS; e++) begin
        entry_mode[e] <= order_modes[e*MODE_BITS +: MODE_BITS];
      end
    end else if (entering) begin
      if (behind[0]) begin
        entry_key[0] <= waiting_key[0];
        entry_mode[0] <= waiting_mode[0];
      end
      for (int e = 1; e < NUM_CANDS; e++) begin
        if (behind[e] && behind[e-1]) begin
          entry_key[e] <= entry_key[e-1];
          entry_mode[e] <= entry_mode[e-1];
        end else if (behind[e]) begin
          entry_key[e] <= waiting_key[0];
          entry_mode[e] <= waiting_mode[0];
        end
      end
    end
  end

  assign done = held[NUM_CANDS-1] && !(|waiting);

  always_comb begin
    for (int e = 0; e < NUM_CANDS; e++) begin
      modes[e*MODE_BITS +: MODE_BITS] = entry_mode[e];
    end
  end

endmodule
