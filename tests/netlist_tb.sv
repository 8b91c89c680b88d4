`timescale 1ns/1ps

module netlist_tb;
  import imr_model_pkg::*;

  // clocks, cfg_clk out of phase with core_clk
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [159:0] rec_data = '0;
  logic [15:0]  rec_pos = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [153:0] cand_modes = '0;
  logic [25:0]  cand_geom = '0;
  logic         sort_valid;
  logic [153:0] sort_modes;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  imr_top dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_pos     (rec_pos),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_modes  (cand_modes),
    .cand_geom   (cand_geom),
    .sort_valid  (sort_valid),
    .sort_ready  (1'b1),
    .sort_modes  (sort_modes),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  string test_name = "idle";
  string summary = "";
  int failures = 0;
  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // the first twenty faults are printed, every one is counted
  function automatic void fail(string text);
    if (failures < 20)
      $display("fault at core cycle %0d: %s", cycle, text);
    failures++;
  endfunction

  // control outputs, once each domain is out of reset
  logic [4:0] core_controls;
  string core_names [5] = '{"mbist_fail", "mbist_done", "sort_valid", "cand_ready", "rec_ready"};
  bit core_watched = 0;
  bit cfg_watched = 0;

  assign core_controls = {rec_ready, cand_ready, sort_valid, mbist_done, mbist_fail};

  always @(negedge core_clk)
    if (core_watched)
      foreach (core_controls[k])
        if ($isunknown(core_controls[k]))
          fail($sformatf("%s is %b", core_names[k], core_controls[k]));

  always @(negedge cfg_clk)
    if (cfg_watched && $isunknown(cfg_ack))
      fail($sformatf("cfg_ack is %b", cfg_ack));

  // four-phase register access
  task automatic register_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for register %h", addr));
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 100);
    if (cfg_ack !== 1'b0)
      fail($sformatf("acknowledge for register %h stays high", addr));
  endtask

  // idle: configure, enable and poll the registers with no data traffic
  task automatic run_idle();
    logic [31:0] data;
    int polls = 0;
    register_access(0, 8'h00, '0, data);
    $display("ID reads %h", data);
    register_access(1, 8'h02, {5'b0, 11'd32, 5'b0, 11'd32}, data);
    register_access(1, 8'h01, 32'h1, data);
    do begin
      register_access(0, 8'h03, '0, data);
      polls++;
    end while (data[8] !== 1'b1 && polls < 20);
    $display("STATUS reads %h after %0d reads", data, polls);
    register_access(0, 8'h04, '0, data);
    $display("CU_COUNT reads %h", data);
    register_access(0, 8'h05, '0, data);
    $display("MBIST_STATUS reads %h", data);
    while (cycle < 400)
      @(posedge core_clk);
    summary = "no control output unknown after reset";
  endtask

  // With +mbist_en_flopped the design samples mbist_en at every core_clk edge and acts on it from the
  // cycle after. A stop is then driven one cycle earlier, and a waiting list goes in one edge later.
  bit mbist_en_flopped = 0;
  logic mbist_en_sampled = 1'b0;

  always @(posedge core_clk)
    mbist_en_sampled <= mbist_en;

  // the macros belong to the memory test while mbist_en is 1, or after an edge that samples it at 1
  always @(negedge core_clk)
    if (core_watched && (mbist_en_flopped ? mbist_en_sampled : mbist_en) === 1'b1 &&
        (rec_ready !== 1'b0 || cand_ready !== 1'b0))
      fail($sformatf("rec_ready %b and cand_ready %b with mbist_en high", rec_ready, cand_ready));

  // a whole run and its fail bits through the register port, with mbist_en left high on keep_enabled
  task automatic march_run(logic [21:0] want_fail, output longint cycles, input bit keep_enabled = 0);
    logic [31:0] data;
    longint started;
    mbist_en <= 1'b1;
    repeat (10) @(posedge core_clk);
    mbist_start <= 1'b1;
    @(posedge core_clk);
    started = cycle;
    repeat (3) @(posedge core_clk);
    mbist_start <= 1'b0;
    repeat (3) @(posedge core_clk);
    if (mbist_done !== 1'b0)
      fail($sformatf("mbist_done is %b during the run", mbist_done));
    while (mbist_done !== 1'b1 && cycle - started < 8000)
      @(posedge core_clk);
    cycles = cycle - started;
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
    else if (cycles >= 6000)
      fail($sformatf("the memory test took %0d cycles", cycles));
    if (mbist_fail !== (want_fail != 0))
      fail($sformatf("mbist_fail is %b", mbist_fail));
    #100;
    register_access(0, 8'h05, '0, data);
    $display("MBIST_STATUS reads %h after %0d cycles: FAIL bits %b, DONE %b, FAIL %b", data, cycles, data[21:0], data[30], data[31]);
    if (data[21:0] !== want_fail || data[30] !== 1'b1 || data[31] !== (want_fail != 0))
      fail($sformatf("MBIST_STATUS reads %h, expected FAIL bits %h", data, want_fail));
    if (!keep_enabled) begin
      mbist_en <= 1'b0;
      repeat (10) @(posedge core_clk);
    end
  endtask

  // memory test: cycles from the start to mbist_done, then the fail bits through the register port
  task automatic run_mbist();
    longint cycles;
    march_run('0, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    summary = $sformatf("memory test in %0d cycles, every FAIL bit 0", cycles);
  endtask

  // a stuck cell in each macro in turn (+fault_each_ns, +fault_turn_ns), each on its own FAIL bit
  task automatic run_mbist_macros();
    longint each_ns = -1;
    longint turn_ns = 4000;
    longint turn_start;
    longint cycles;
    if (!$value$plusargs("fault_each_ns=%d", each_ns))
      fail("no +fault_each_ns");
    void'($value$plusargs("fault_turn_ns=%d", turn_ns));
    for (int number = 0; number < 22 && each_ns >= 0; number++) begin
      turn_start = each_ns + number * turn_ns;
      if ($realtime > turn_start)
        fail($sformatf("the turn of macro %0d began before its run", number));
      while ($realtime < turn_start)
        @(posedge core_clk);
      march_run(22'b1 << number, cycles);
      if ($realtime > turn_start + turn_ns)
        fail($sformatf("the run of macro %0d outlasted its turn", number));
    end
    summary = "a stuck cell in each of the 22 macros, each on its own FAIL bit alone";
  endtask

  // a stuck-at-1 cell in every macro from +fault_ones_ns, a stuck-at-0 cell from +fault_zeros_ns
  task automatic run_mbist_every();
    longint every_ns [2] = '{-1, -1};
    longint cycles;
    if (!$value$plusargs("fault_ones_ns=%d", every_ns[0]) || !$value$plusargs("fault_zeros_ns=%d", every_ns[1]))
      fail("no +fault_ones_ns or +fault_zeros_ns");
    foreach (every_ns[k])
      if (every_ns[k] >= 0) begin
        if ($realtime > every_ns[k])
          fail("the faults in every macro began before their run");
        while ($realtime < every_ns[k])
          @(posedge core_clk);
        march_run('1, cycles);
      end
    summary = "every macro stuck at 1, then every macro stuck at 0, all 22 FAIL bits set";
  endtask

  // one-cycle pulses of mbist_start all through a run and a level held across mbist_done
  task automatic run_mbist_restart();
    logic [31:0] data;
    longint clean;
    longint started;
    longint cycles;
    int pulses = 0;
    march_run('0, clean);
    mbist_en <= 1'b1;
    repeat (10) @(posedge core_clk);
    mbist_start <= 1'b1;
    @(posedge core_clk);
    started = cycle;
    mbist_start <= 1'b0;
    while (cycle - started < clean - 4) begin
      @(posedge core_clk);
      mbist_start <= (cycle - started) % 97 == 0;
      pulses += (cycle - started) % 97 == 0;
      if (cycle - started > 3 && mbist_done !== 1'b0)
        fail($sformatf("mbist_done is %b during the run", mbist_done));
    end
    mbist_start <= 1'b1;
    while (mbist_done !== 1'b1 && cycle - started < 8000)
      @(posedge core_clk);
    cycles = cycle - started;
    if (cycles != clean)
      fail($sformatf("a run with mbist_start pulsed took %0d cycles, a plain run %0d", cycles, clean));
    repeat (50) begin
      @(posedge core_clk);
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done is %b with mbist_start held after the run", mbist_done));
    end
    mbist_start <= 1'b0;
    register_access(0, 8'h05, '0, data);
    if (data !== 32'h4000_0000)
      fail($sformatf("MBIST_STATUS reads %h", data));
    mbist_en <= 1'b0;
    repeat (10) @(posedge core_clk);
    summary = $sformatf("runs of %0d cycles, also with %0d more pulses of mbist_start and a level held across mbist_done",
                        clean, pulses);
  endtask

  // picture content for the model and the beats
  function automatic void fill_picture(int width, int height);
    pic_w = width;
    pic_h = height;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        picture[y][x] = 10'(400 + 3 * x - 2 * y + 40 * ((x / 5 + y / 3) % 4) + (x * y) % 29);
  endfunction

  // 22 different modes, from offset on in steps of 3 (modulo 67)
  function automatic logic [153:0] list_modes(int offset);
    logic [153:0] modes;
    for (int k = 0; k < 22; k++)
      modes[7 * k +: 7] = 7'((offset + 3 * k) % 67);
    return modes;
  endfunction

  // inputs change 100 ps after the edge, and a transfer is judged at the falling edge before it
  logic [153:0] expected_lists [$];
  logic [153:0] offered_lists [$];
  bit any_order_lists [$];
  int lists_sorted = 0;
  longint list_taken_cycle = 0;

  // the same 22 modes in any order
  function automatic bit same_modes(logic [153:0] got, logic [153:0] modes);
    int count [128];
    foreach (count[k])
      count[k] = 0;
    for (int k = 0; k < 22; k++) begin
      count[modes[7 * k +: 7]]++;
      count[got[7 * k +: 7]]--;
    end
    foreach (count[k])
      if (count[k] != 0)
        return 0;
    return 1;
  endfunction

  always @(negedge core_clk)
    if (core_watched && sort_valid === 1'b1) begin
      if (expected_lists.size() == 0)
        fail($sformatf("sorted list %h without a list outstanding", sort_modes));
      else if (any_order_lists[0] && !same_modes(sort_modes, offered_lists[0]))
        fail($sformatf("sorted list %h, not an order of the modes %h", sort_modes, offered_lists[0]));
      else if (!any_order_lists[0] && sort_modes !== expected_lists[0])
        fail($sformatf("sorted list %h, expected %h", sort_modes, expected_lists[0]));
      if (expected_lists.size() > 0 && any_order_lists[0])
        $display("sorted list %h of a list in progress while mbist_en was high, %s the model's order", sort_modes,
                 sort_modes === expected_lists[0] ? "in" : "not in");
      if (expected_lists.size() > 0) begin
        void'(expected_lists.pop_front());
        void'(offered_lists.pop_front());
        void'(any_order_lists.pop_front());
      end
      lists_sorted++;
    end

  task automatic wait_ready(bit list);
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((list ? cand_ready : rec_ready) !== 1'b1 && waited < 20000);
    if ((list ? cand_ready : rec_ready) !== 1'b1)
      fail($sformatf("%s never rose", list ? "cand_ready" : "rec_ready"));
  endtask

  task automatic send_beat(int bx, int by);
    @(posedge core_clk);
    #0.1;
    rec_pos = {11'(bx), 5'(by % 32)};
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        rec_data[10 * (4 * r + c) +: 10] = picture[4 * by + r][4 * bx + c];
    rec_valid = 1'b1;
    wait_ready(0);
    @(posedge core_clk);
    #0.1;
    rec_valid = 1'b0;
  endtask

  task automatic offer_list(int x0, int y0, int w, int h, logic [153:0] modes, bit any_order = 0);
    logic [25:0] geom;
    logic [153:0] sorted;
    logic [4:0] errors;
    geom = {11'(x0 / 4), 11'(y0 / 4), 2'($clog2(w / 8)), 2'($clog2(h / 8))};
    expected(geom, modes, '0, sorted, errors);
    if (errors != 0)
      fail($sformatf("the model gives errors %b for the list at (%0d, %0d)", errors, x0, y0));
    @(posedge core_clk);
    #0.1;
    cand_geom = geom;
    cand_modes = modes;
    cand_valid = 1'b1;
    wait_ready(1);
    expected_lists.push_back(sorted);
    offered_lists.push_back(modes);
    any_order_lists.push_back(any_order);
    list_taken_cycle = cycle + 1;
    @(posedge core_clk);
    #0.1;
    cand_valid = 1'b0;
  endtask

  task automatic wait_sorted(int count);
    int waited = 0;
    while (lists_sorted < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (lists_sorted < count)
      fail($sformatf("%0d of %0d sorted lists returned", lists_sorted, count));
  endtask

  // A 128 x 160 picture whose four CUs read all 22 macros. The CU at (16, 16) reads the store and
  // the template RAM, the writer then copies the whole first CTU into every line-buffer macro, and
  // the two CUs at the top of the second CTU row read them, the 32x32 one over both template halves.
  task automatic run_picture(int first, bit first_offered = 0);
    logic [31:0] data;
    if (!first_offered)
      offer_list(0, 0, 16, 16, list_modes(0));
    wait_sorted(first + 1);

    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 8; bx++)
        if (bx < 4 || by < 4)
          send_beat(bx, by);
    offer_list(16, 16, 16, 16, list_modes(1));
    wait_sorted(first + 2);

    for (int by = 0; by < 32; by++)
      for (int bx = 0; bx < 32; bx++)
        if (bx >= 8 || by >= 8 || bx >= 4 && by >= 4)
          send_beat(bx, by);
    for (int by = 32; by < 36; by++)
      for (int bx = 6; bx < 8; bx++)
        send_beat(bx, by);
    for (int by = 32; by < 40; by++)
      for (int bx = 14; bx < 16; bx++)
        send_beat(bx, by);
    offer_list(32, 128, 16, 16, list_modes(2));
    offer_list(64, 128, 32, 32, list_modes(3));
    wait_sorted(first + 4);

    #100;
    register_access(0, 8'h03, '0, data);
    if (data[8] !== 1'b1 || data[4:0] !== 5'b0)
      fail($sformatf("STATUS reads %h after the picture", data));
    register_access(0, 8'h04, '0, data);
    if (data !== 32'(lists_sorted))
      fail($sformatf("CU_COUNT reads %0d after %0d sorted lists", data, lists_sorted));
  endtask

  // configuration of the picture above, before the memory test
  task automatic configure();
    logic [31:0] data;
    int polls = 0;
    fill_picture(128, 160);
    register_access(1, 8'h02, {5'b0, 11'd40, 5'b0, 11'd32}, data);
    register_access(1, 8'h01, 32'h1, data);
    do begin
      register_access(0, 8'h03, '0, data);
      polls++;
    end while (data[8] !== 1'b1 && polls < 20);
    if (data[8] !== 1'b1)
      fail("STATUS.CONFIGURED never set");
  endtask

  // mbist_en taken low in mid-run, then the picture and a whole run
  task automatic run_mbist_abort();
    logic [31:0] data;
    longint clean;
    longint started;
    longint cycles;
    bit watching = 1;
    int stop = 1300;
    void'($value$plusargs("stop_cycle=%d", stop));
    configure();
    march_run('0, clean);
    mbist_en <= 1'b1;
    repeat (10) @(posedge core_clk);
    mbist_start <= 1'b1;
    @(posedge core_clk);
    started = cycle;
    mbist_start <= 1'b0;
    while (cycle - started < stop)
      @(posedge core_clk);
    mbist_en <= 1'b0;
    fork
      begin
        run_picture(lists_sorted);
        watching = 0;
      end
      while (watching) begin
        @(negedge core_clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
          fail($sformatf("mbist_done %b and mbist_fail %b after the stopped run", mbist_done, mbist_fail));
          watching = 0;
        end
      end
    join
    register_access(0, 8'h05, '0, data);
    if (data !== 32'h0)
      fail($sformatf("MBIST_STATUS reads %h after the stopped run", data));
    march_run('0, cycles);
    if (cycles != clean)
      fail($sformatf("a run after the stopped one took %0d cycles, the first %0d", cycles, clean));
    summary = $sformatf("run stopped after cycle %0d, picture of %0d CUs as the model, then a whole run of %0d cycles",
                        stop, lists_sorted, cycles);
  endtask

  // the picture's first list offered while mbist_en is still high after a whole run
  task automatic run_mbist_first_cu();
    longint cycles;
    longint fell;
    longint edges;
    int first = lists_sorted;
    configure();
    march_run('0, cycles, 1);
    fork
      offer_list(0, 0, 16, 16, list_modes(0));
      begin
        repeat (20) @(posedge core_clk);
        if (expected_lists.size() != 0)
          fail("a list was taken with mbist_en high");
        #0.1;
        mbist_en = 1'b0;
        fell = cycle;
      end
    join
    edges = list_taken_cycle - fell;
    $display("first list taken at core_clk edge %0d after mbist_en fell", edges);
    run_picture(first, 1);
    summary = $sformatf("first list taken at edge %0d after mbist_en fell, picture of %0d CUs as the model",
                        edges, lists_sorted);
  endtask

  // A stop at cycle S of a run takes mbist_en low from the edge at cycle - started == S on, the cycle
  // in which the run issues step S of March C-. With +mbist_en_flopped it goes low one cycle earlier,
  // so that edge S is the first to sample it at 0.
  function automatic logic [31:0] mbist_word(logic [21:0] fail_bits, bit done);
    return {fail_bits != 0, done, 8'd0, fail_bits};
  endfunction

  task automatic start_pulse(output longint started);
    mbist_start <= 1'b1;
    @(posedge core_clk);
    started = cycle;
    mbist_start <= 1'b0;
  endtask

  // mbist_en low from cycle stop of a run on, for low cycles or, at 0, until the next run
  task automatic stopped_run(int stop, int low, logic [21:0] want_fail, bit want_done);
    logic [31:0] data;
    longint started;
    bit pins_wrong = 0;
    mbist_en <= 1'b1;
    repeat (10) @(posedge core_clk);
    start_pulse(started);
    while (cycle - started < stop - int'(mbist_en_flopped))
      @(posedge core_clk);
    mbist_en <= 1'b0;
    if (low > 0) begin
      repeat (low) @(posedge core_clk);
      mbist_en <= 1'b1;
    end
    while (cycle - started <= stop + (low > 0 ? 3000 : 120)) begin
      @(negedge core_clk);
      if (cycle - started > stop && (mbist_done !== want_done || mbist_fail !== (want_fail != 0)) && !pins_wrong) begin
        fail($sformatf("mbist_done %b and mbist_fail %b %0d cycles after a stop at cycle %0d", mbist_done, mbist_fail,
                       cycle - started - stop, stop));
        pins_wrong = 1;
      end
    end
    register_access(0, 8'h05, '0, data);
    $display("stop at cycle %0d%s: MBIST_STATUS reads %h, mbist_done %b, mbist_fail %b", stop,
             low > 0 ? $sformatf(" for %0d cycle(s)", low) : "", data, mbist_done, mbist_fail);
    if (data !== mbist_word(want_fail, want_done))
      fail($sformatf("MBIST_STATUS reads %h after a stop at cycle %0d, expected %h", data, stop, mbist_word(want_fail, want_done)));
    mbist_en <= 1'b0;
    repeat (10) @(posedge core_clk);
  endtask

  // a stop in every kind of cycle of a run, each followed by a whole run
  task automatic run_mbist_stop();
    int stops [13] = '{257, 769, 1281, 1793, 2305, 1025, 2400, 256, 768, 1792, 2560, 2563, 2564};
    longint clean;
    longint cycles;
    march_run('0, clean);
    foreach (stops[k]) begin
      stopped_run(stops[k], 0, '0, stops[k] >= clean - 1);
      march_run('0, cycles);
      if (cycles != clean)
        fail($sformatf("a run after a stop at cycle %0d took %0d cycles, a plain run %0d", stops[k], cycles, clean));
    end
    stopped_run(1281, 1, '0, 0);
    march_run('0, cycles);
    summary = $sformatf("13 stops and one cycle of mbist_en low, no FAIL bit set, each followed by a run of %0d cycles",
                        cycles);
  endtask

  // the cell of +fault=K, found by up(r0, w1), stays on its own FAIL bit after a stop
  task automatic run_mbist_stop_fault();
    int fault = -1;
    longint cycles;
    if (!$value$plusargs("fault=%d", fault) || fault < 0 || fault > 21) begin
      fail("no +fault");
      return;
    end
    stopped_run(769, 0, 22'b1 << fault, 0);
    stopped_run(257, 0, '0, 0);
    march_run(22'b1 << fault, cycles);
    summary = $sformatf("FAIL bit %0d alone after a stop in up(r1, w0), none after a stop in up(r0, w1)", fault);
  endtask

  // a run started with mbist_en already high, which must end as a plain run with no FAIL bit
  task automatic whole_run_from(longint started, longint clean, string when);
    logic [31:0] data;
    longint cycles;
    while (mbist_done === 1'b1 && cycle - started < 10)
      @(posedge core_clk);
    while (mbist_done !== 1'b1 && cycle - started < 8000) begin
      @(posedge core_clk);
      if (mbist_fail !== 1'b0)
        fail($sformatf("mbist_fail is %b in the run started %s", mbist_fail, when));
    end
    cycles = cycle - started;
    if (mbist_done !== 1'b1 || cycles != clean)
      fail($sformatf("the run started %s: mbist_done %b after %0d cycles, a plain run takes %0d", when, mbist_done,
                     cycles, clean));
    #100;
    register_access(0, 8'h05, '0, data);
    if (data !== 32'h4000_0000)
      fail($sformatf("MBIST_STATUS reads %h after the run started %s", data, when));
  endtask

  task automatic read_mbist_either(logic [31:0] first, logic [31:0] second, string when);
    logic [31:0] data;
    register_access(0, 8'h05, '0, data);
    $display("MBIST_STATUS reads %h in the first access %s", data, when);
    if (data !== first && data !== second)
      fail($sformatf("MBIST_STATUS reads %h in the first access %s, expected %h or %h", data, when, first, second));
  endtask

  // The list at (0, 0), offered while mbist_en is high, goes in at the first edge that samples mbist_en
  // at 0, or with +mbist_en_flopped at the edge after it.
  task automatic release_first_list(longint offered);
    longint fell;
    repeat (20) @(posedge core_clk);
    if (expected_lists.size() != 0 || list_taken_cycle > offered)
      fail("a list was taken with mbist_en high");
    #0.1;
    mbist_en = 1'b0;
    fell = cycle;
    while (list_taken_cycle <= offered && cycle - fell < 1000)
      @(posedge core_clk);
    if (list_taken_cycle - fell != 1 + int'(mbist_en_flopped))
      fail($sformatf("the waiting list was taken at edge %0d after mbist_en fell", list_taken_cycle - fell));
  endtask

  // core_rst_n alone in mid-run, then MBIST_STATUS, a new run and a list from the first cycle out of reset
  task automatic run_mbist_core_reset();
    longint clean;
    longint started;
    longint offered;
    configure();
    march_run('0, clean, 1);
    start_pulse(started);
    while (cycle - started < 1000)
      @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #0.05;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || rec_ready !== 1'b0 || cand_ready !== 1'b0)
      fail($sformatf("mbist_done %b, mbist_fail %b, rec_ready %b, cand_ready %b with core_rst_n low", mbist_done,
                     mbist_fail, rec_ready, cand_ready));
    repeat (12) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    lists_sorted = 0;
    repeat (2) @(posedge core_clk);
    offered = cycle;
    fork
      read_mbist_either(32'h0, 32'h0, "after a core reset in mid-run");
      offer_list(0, 0, 16, 16, list_modes(0));
      begin
        start_pulse(started);
        whole_run_from(started, clean, "in the first cycle after a core reset");
        release_first_list(offered);
      end
    join
    run_picture(0, 1);
    summary = $sformatf("a run of %0d cycles from the first cycle after a core reset, picture of %0d CUs as the model",
                        clean, lists_sorted);
  endtask

  // cfg_rst_n alone in mid-run: the run goes on, and a start in the first cycle after is ignored
  task automatic run_mbist_cfg_reset();
    longint clean;
    longint started;
    longint ignored;
    longint offered;
    int first;
    configure();
    march_run('0, clean, 1);
    start_pulse(started);
    while (cycle - started < 1000)
      @(posedge core_clk);
    @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b during a cfg reset", cfg_ack));
    #1.7;
    cfg_rst_n = 1'b1;
    first = lists_sorted;
    @(posedge core_clk);
    offered = cycle;
    fork
      read_mbist_either(32'h0, 32'h0, "after a cfg reset in mid-run");
      offer_list(0, 0, 16, 16, list_modes(0));
      begin
        start_pulse(ignored);
        whole_run_from(started, clean, "before a cfg reset");
        release_first_list(offered);
      end
    join
    run_picture(first, 1);
    summary = $sformatf("a run of %0d cycles across a cfg reset, picture of %0d CUs as the model", clean,
                        lists_sorted - first);
  endtask

  // mbist_en raised while a CU is scored: the run is not disturbed, and the list returns its modes in some order
  task automatic run_mbist_during_cu();
    longint clean;
    longint started;
    longint offered;
    int first;
    configure();
    march_run('0, clean);
    offer_list(0, 0, 16, 16, list_modes(0));
    wait_sorted(1);
    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 8; bx++)
        if (bx < 4 || by < 4)
          send_beat(bx, by);
    offer_list(16, 16, 16, 16, list_modes(1), 1);
    repeat (99) @(posedge core_clk);
    if (lists_sorted != 1)
      fail("the CU at (16, 16) was scored before mbist_en rose");
    mbist_en <= 1'b1;
    @(posedge core_clk);
    first = lists_sorted + 1;
    offered = cycle;
    fork
      read_mbist_either(32'h4000_0000, 32'h0, "after mbist_en rose during a CU");
      offer_list(0, 0, 16, 16, list_modes(0));
      begin
        start_pulse(started);
        whole_run_from(started, clean, "while a CU is scored");
        if (lists_sorted != 2)
          fail("the CU at (16, 16) did not return during the run");
        release_first_list(offered);
      end
    join
    run_picture(first, 1);
    summary = $sformatf("a run of %0d cycles beside a CU, picture of %0d CUs as the model after it", clean,
                        lists_sorted - first);
  endtask

  // mbist_en low for one cycle in an element's first read and for 50 in mid-element, then high again
  task automatic run_mbist_reenable();
    int stops [2] = '{769, 1301};
    int lows [2] = '{1, 50};
    longint clean;
    longint started;
    longint offered;
    int first;
    configure();
    march_run('0, clean);
    foreach (stops[k]) begin
      first = lists_sorted;
      mbist_en <= 1'b1;
      repeat (10) @(posedge core_clk);
      start_pulse(started);
      while (cycle - started < stops[k] - int'(mbist_en_flopped))
        @(posedge core_clk);
      mbist_en <= 1'b0;

      // a flopped mbist_en acts in the cycle after its last edge at 0, so the pins are checked one edge longer
      for (int edges = 0; edges < lows[k] + int'(mbist_en_flopped); edges++) begin
        if (edges == lows[k])
          mbist_en <= 1'b1;
        @(posedge core_clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
          fail($sformatf("mbist_done %b and mbist_fail %b with mbist_en low", mbist_done, mbist_fail));
      end
      if (!mbist_en_flopped) begin
        mbist_en <= 1'b1;
        @(posedge core_clk);
      end
      offered = cycle;
      fork
        read_mbist_either(32'h0, 32'h0, "after mbist_en rose again");
        offer_list(0, 0, 16, 16, list_modes(0));
        begin
          start_pulse(started);
          whole_run_from(started, clean, "in the first cycle after mbist_en rose again");
          release_first_list(offered);
        end
      join
      wait_sorted(first + 1);
    end
    run_picture(first, 1);
    summary = $sformatf("runs of %0d cycles from the first cycle after mbist_en rose again, picture of %0d CUs as the model",
                        clean, lists_sorted - first);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    mbist_en_flopped = $test$plusargs("mbist_en_flopped");

    // both resets for ten cfg_clk cycles, released apart
    repeat (10) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    cfg_watched = 1;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    core_watched = 1;
    $display("resets released at %0t, core cycle %0d", $realtime, cycle);

    case (test_name)
      "idle": run_idle();
      "mbist": run_mbist();
      "mbist_macros": run_mbist_macros();
      "mbist_every": run_mbist_every();
      "mbist_restart": run_mbist_restart();
      "mbist_abort": run_mbist_abort();
      "mbist_first_cu": run_mbist_first_cu();
      "mbist_stop": run_mbist_stop();
      "mbist_stop_fault": run_mbist_stop_fault();
      "mbist_core_reset": run_mbist_core_reset();
      "mbist_cfg_reset": run_mbist_cfg_reset();
      "mbist_during_cu": run_mbist_during_cu();
      "mbist_reenable": run_mbist_reenable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("PASS netlist %s: %0d core cycles, %s", test_name, cycle, summary);
    else
      $display("FAIL netlist %s: %0d faults", test_name, failures);
    $finish;
  end

endmodule
