`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // one tester clock on both clock ports
  logic tester_clk = 1'b0;

  always #5 tester_clk = ~tester_clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        rec_ready;
  logic        cand_ready;
  logic        sort_valid;
  logic [153:0] sort_modes;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        mbist_done;
  logic        mbist_fail;

  imr_top dut (
    .core_clk    (tester_clk),
    .cfg_clk     (tester_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .rec_valid   (1'b0),
    .rec_ready   (rec_ready),
    .rec_data    (160'b0),
    .rec_pos     (16'b0),
    .cand_valid  (1'b0),
    .cand_ready  (cand_ready),
    .cand_modes  (154'b0),
    .cand_geom   (26'b0),
    .sort_valid  (sort_valid),
    .sort_ready  (1'b0),
    .sort_modes  (sort_modes),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'b0),
    .cfg_wdata   (32'b0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // chain lengths and polarity from the structural trace
  int lengths [CHAINS];
  int inverts [CHAINS];
  int longest = 0;
  int cycles;

  // what went in and came out of each chain, one bit a cycle
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  int unsigned state = 32'h1f2e_3d4c;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // delay and polarity under which a chain's output follows its input, or -1
  function automatic int matching_delay(int chain, int polarity);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      bit same = 1;
      for (int t = delay - 1; t < cycles && same; t++)
        if (shifted_out[t][chain] !== (shifted_in[t - delay + 1][chain] ^ polarity[0]))
          same = 0;
      if (same)
        return delay;
    end
    return -1;
  endfunction

  int failures = 0;
  int length_given;
  int invert_given;
  int mismatches;
  int unknown;
  int delay;
  string polarity;
  string seen;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_given) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_given) || length_given < 1) begin
        $display("FAIL no length or polarity given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length_given;
      inverts[chain] = invert_given;
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // fill every chain, then pass as many bits again through it
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than the testbench holds", longest);
      $finish;
    end
    $display("shifting %0d cycles at 100 MHz through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // drive on the falling edge and sample after the rising one
    for (int t = 0; t < cycles; t++) begin
      @(negedge tester_clk);
      scan_in = 16'(next_random());
      shifted_in[t] = scan_in;
      @(posedge tester_clk);
      #1;
      shifted_out[t] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown = 0;
      for (int t = lengths[chain] - 1; t < cycles; t++) begin
        if ($isunknown(shifted_out[t][chain]))
          unknown++;
        else if (shifted_out[t][chain] !== (shifted_in[t - lengths[chain] + 1][chain] ^ inverts[chain][0]))
          mismatches++;
      end
      polarity = inverts[chain] ? "inverting" : "not inverting";
      if (mismatches == 0 && unknown == 0) begin
        $display("chain %2d: %0d flops, %s, %0d bits out as shifted in", chain, lengths[chain], polarity,
                 cycles - lengths[chain] + 1);
      end else begin
        failures++;
        seen = "under no delay";
        delay = matching_delay(chain, 0);
        if (delay > 0)
          seen = $sformatf("after %0d cycles, not inverted", delay);
        delay = matching_delay(chain, 1);
        if (delay > 0)
          seen = $sformatf("after %0d cycles, inverted", delay);
        $display("chain %2d: %0d flops expected, %s, %0d bits wrong and %0d unknown; the output follows the input %s",
                 chain, lengths[chain], polarity, mismatches, unknown, seen);
      end
    end

    if (failures == 0)
      $display("PASS scan shift: %0d chains, every bit out as shifted in", CHAINS);
    else
      $display("FAIL scan shift: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
