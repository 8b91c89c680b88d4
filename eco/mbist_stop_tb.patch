--- a/tb/imr_tb.sv
+++ b/tb/imr_tb.sv
@@ -133,6 +133,7 @@
     logic [4:0]   protocol_errors = '0;
     bit           send_beats = 0;
     bit           order_allowed = 0;
+    bit           any_order = 0;
     bit           returned_in_order = 0;
     bit           settled = 0;
     bit           taken = 0;
@@ -260,7 +261,13 @@
             fail($sformatf("sorted list %h without a list outstanding", core_cb.sort_modes));
           end else begin
             item = outstanding.pop_front();
-            if (item.order_allowed && core_cb.sort_modes === item.modes && item.sorted !== item.modes)
+            if (item.any_order) begin
+              if (!same_modes(core_cb.sort_modes, item.modes))
+                fail($sformatf("list %s returned %h, not an order of its modes %h", geom_text(item.geom),
+                               core_cb.sort_modes, item.modes));
+              $display("list %s returned %s order", geom_text(item.geom),
+                       core_cb.sort_modes === item.sorted ? "in the model's" : "in another");
+            end else if (item.order_allowed && core_cb.sort_modes === item.modes && item.sorted !== item.modes)
               item.returned_in_order = 1;
             else if (core_cb.sort_modes !== item.sorted)
               report_mismatch(item, core_cb.sort_modes);
@@ -279,6 +286,21 @@
     end
   endtask
 
+  // the same 22 modes in any order
+  function automatic bit same_modes(logic [153:0] got, logic [153:0] modes);
+    int count [128];
+    foreach (count[k])
+      count[k] = 0;
+    for (int k = 0; k < CANDS; k++) begin
+      count[modes[7 * k +: 7]]++;
+      count[got[7 * k +: 7]]--;
+    end
+    foreach (count[k])
+      if (count[k] != 0)
+        return 0;
+    return 1;
+  endfunction
+
   function automatic void report_mismatch(CuItem item, logic [153:0] got);
     int costs [CANDS];
     string line;
@@ -2271,6 +2293,355 @@
     $display("%0d lists of the picture as the model", sorted_count);
   endtask
 
+  // Stops of a run and mode changes around it. A stop at cycle S of a run takes mbist_en low from the
+  // edge at cycle() - started == S on, the cycle in which the run issues step S of March C-.
+  longint mbist_plain = 0;
+
+  task automatic plain_cycles(output longint cycles);
+    if (mbist_plain == 0)
+      mbist_run('0, 0, mbist_plain);
+    cycles = mbist_plain;
+  endtask
+
+  function automatic string march_step(int stop);
+    string names [6] = '{"any(w0)", "up(r0, w1)", "up(r1, w0)", "down(r0, w1)", "down(r1, w0)", "any(r0)"};
+    int step = stop - 1;
+    int element;
+    int offset;
+    if (step < 256)
+      return $sformatf("%s, write of word %0d", names[0], step);
+    if (step >= 2304 + 256)
+      return $sformatf("%0d cycles after the last read", step - 2304 - 255);
+    if (step >= 2304)
+      return $sformatf("%s, read of word %0d", names[5], step - 2304);
+    element = 1 + (step - 256) / 512;
+    offset = (step - 256) % 512;
+    return $sformatf("%s, %s of word %0d", names[element], offset % 2 ? "write" : "read",
+                     element >= 3 ? 255 - offset / 2 : offset / 2);
+  endfunction
+
+  function automatic logic [31:0] mbist_word(logic [21:0] fail_bits, bit done);
+    return {fail_bits != 0, done, 8'd0, fail_bits};
+  endfunction
+
+  // mbist_en low from cycle stop of a run on, for low cycles or, at 0, until the next run
+  task automatic stopped_run(int stop, int low, logic [21:0] want_fail, bit want_done);
+    logic [31:0] data;
+    longint started;
+    int watched;
+    bit pins_wrong = 0;
+    core_cb.mbist_en <= 1'b1;
+    repeat (10) @(core_cb);
+    mbist_start_pulse(started);
+    while (cycle() - started < stop)
+      @(core_cb);
+    core_cb.mbist_en <= 1'b0;
+    if (low > 0) begin
+      repeat (low) @(core_cb);
+      core_cb.mbist_en <= 1'b1;
+    end
+
+    // the pins from the first edge that samples mbist_en at 0, then the register
+    watched = low > 0 ? 3000 : 120;
+    while (cycle() - started <= stop + watched) begin
+      @(core_cb);
+      if ((core_cb.mbist_done !== want_done || core_cb.mbist_fail !== (want_fail != 0)) && !pins_wrong) begin
+        fail($sformatf("mbist_done %b and mbist_fail %b %0d cycles after a stop at cycle %0d (%s)", core_cb.mbist_done,
+                       core_cb.mbist_fail, cycle() - started - stop, stop, march_step(stop)));
+        pins_wrong = 1;
+      end
+    end
+    reg_read(REG_MBIST, data);
+    $display("stop at cycle %0d (%s)%s: MBIST_STATUS reads %h, mbist_done %b, mbist_fail %b", stop, march_step(stop),
+             low > 0 ? $sformatf(", mbist_en low for %0d cycle(s)", low) : "", data, core_cb.mbist_done, core_cb.mbist_fail);
+    if (data !== mbist_word(want_fail, want_done))
+      fail($sformatf("MBIST_STATUS reads %h after a stop at cycle %0d (%s), expected %h", data, stop, march_step(stop),
+                     mbist_word(want_fail, want_done)));
+    core_cb.mbist_en <= 1'b0;
+    repeat (10) @(core_cb);
+    last_progress = cycle();
+  endtask
+
+  // a stop in every kind of cycle of a run, each followed by a whole run
+  task automatic test_mbist_stop();
+    int stops [13] = '{257, 769, 1281, 1793, 2305, 1025, 2400, 256, 768, 1792, 2560, 2563, 2564};
+    longint clean;
+    longint cycles;
+    plain_cycles(clean);
+    foreach (stops[k]) begin
+      stopped_run(stops[k], 0, '0, stops[k] >= clean - 1);
+      mbist_run('0, 0, cycles);
+      if (cycles != clean)
+        fail($sformatf("a run after a stop at cycle %0d took %0d cycles, a plain run %0d", stops[k], cycles, clean));
+      last_progress = cycle();
+    end
+
+    // one cycle low: the run does not go on
+    stopped_run(1281, 1, '0, 0);
+    mbist_run('0, 0, cycles);
+    if (cycles != clean)
+      fail($sformatf("a run after mbist_en was low for one cycle took %0d cycles, a plain run %0d", cycles, clean));
+  endtask
+
+  // the cell of +fault=K, found by up(r0, w1), stays on its own FAIL bit after a stop
+  task automatic test_mbist_stop_fault();
+    int fault = -1;
+    longint fault_ns = 0;
+    longint ones_ns = 0;
+    longint zeros_ns = 0;
+    longint cycles;
+    logic [21:0] whole;
+    void'($value$plusargs("fault=%d", fault));
+    void'($value$plusargs("fault_ns=%d", fault_ns));
+    void'($value$plusargs("fault_ones_ns=%d", ones_ns));
+    void'($value$plusargs("fault_zeros_ns=%d", zeros_ns));
+    if (fault < 0 || fault > 21) begin
+      fail("no +fault");
+      return;
+    end
+    while ($realtime < real'(fault_ns))
+      @(core_cb);
+    if (ones_ns > 0 && $realtime >= real'(ones_ns) && !(zeros_ns > 0 && $realtime >= real'(zeros_ns)))
+      fail("the cells of +fault_ones_ns are stuck during the stopped runs");
+
+    stopped_run(769, 0, 22'b1 << fault, 0);
+    stopped_run(257, 0, '0, 0);
+    whole = (zeros_ns > 0 && $realtime >= real'(zeros_ns)) ? '1 : 22'b1 << fault;
+    mbist_run(whole, 0, cycles);
+  endtask
+
+  // a list offered from the next cycle on, while the caller goes on
+  task automatic list_next_cycle(CuItem item);
+    fork
+      begin
+        #0.2ns;
+        list_requests.push_back(item);
+      end
+    join_none
+  endtask
+
+  // MBIST_STATUS read from the first cfg_clk cycle on, which must give one of two values
+  task automatic read_mbist_either(logic [31:0] first, logic [31:0] second, string when);
+    logic [31:0] data;
+    reg_read(REG_MBIST, data);
+    $display("MBIST_STATUS reads %h in the first access %s", data, when);
+    if (data !== first && data !== second)
+      fail($sformatf("MBIST_STATUS reads %h in the first access %s, expected %h or %h", data, when, first, second));
+  endtask
+
+  // a run started with mbist_en already high, which must end as a plain run with no FAIL bit
+  task automatic whole_run_from(longint started, longint clean, string when);
+    logic [31:0] data;
+    longint cycles;
+
+    // mbist_done of an earlier run falls a few cycles after the start
+    while (core_cb.mbist_done && cycle() - started < 10)
+      @(core_cb);
+    while (!core_cb.mbist_done && cycle() - started < 8000) begin
+      @(core_cb);
+      if (core_cb.mbist_fail)
+        fail($sformatf("mbist_fail high in the run started %s", when));
+    end
+    cycles = cycle() - started;
+    if (!core_cb.mbist_done || cycles != clean)
+      fail($sformatf("the run started %s: mbist_done %b after %0d cycles, a plain run takes %0d", when,
+                     core_cb.mbist_done, cycles, clean));
+    #100ns;
+    reg_read(REG_MBIST, data);
+    if (data !== 32'h4000_0000)
+      fail($sformatf("MBIST_STATUS reads %h after the run started %s", data, when));
+  endtask
+
+  // mbist_en low with a list waiting: the list goes in at the first edge that samples mbist_en at 0
+  task automatic release_list(CuItem item);
+    longint fell;
+    if (item.taken)
+      fail($sformatf("list %s taken with mbist_en high", geom_text(item.geom)));
+    if (!cand_valid)
+      fail("the waiting list is not offered");
+    core_cb.mbist_en <= 1'b0;
+    // the drive lands at a core_clk edge plus the output skew: count from that edge
+    wait (mbist_en === 1'b0);
+    fell = cycle() + 1;
+    do
+      @(core_cb);
+    while (!(core_cb.cand_ready && cand_valid) && cycle() - fell < 1000);
+    if (cycle() != fell)
+      fail($sformatf("the waiting list was taken at edge %0d after mbist_en fell", cycle() - fell + 1));
+    while (!item.done)
+      @(core_cb);
+  endtask
+
+  // core_rst_n alone in mid-run, then MBIST_STATUS, a new run and a list from the first cycle out of reset
+  task automatic test_mbist_core_reset();
+    longint clean;
+    longint started;
+    CuItem item;
+    stimulus.split_style = 4;
+    prepare_picture(128, 128);
+    plain_cycles(clean);
+    core_cb.mbist_en <= 1'b1;
+    repeat (10) @(core_cb);
+    mbist_start_pulse(started);
+    while (cycle() - started < 1000)
+      @(core_cb);
+    #0.3ns;
+    core_reset_pulse();
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      fail($sformatf("mbist_done %b and mbist_fail %b after a core reset", mbist_done, mbist_fail));
+
+    // the core leaves reset at the second edge after core_rst_n rises
+    item = new_item(32, 32, 16, 16, stimulus.random_modes(), 5'b01000);
+    @(core_cb);
+    list_next_cycle(item);
+    @(core_cb);
+    fork
+      read_mbist_either(32'h0, 32'h0, "after a core reset in mid-run");
+      begin
+        mbist_start_pulse(started);
+        whole_run_from(started, clean, "in the first cycle after a core reset");
+      end
+    join
+    release_list(item);
+    expect_status(5'b01000);
+    clear_status(5'b01000);
+    check_cu_count();
+    run_picture(128, 128);
+    expect_status('0);
+    last_progress = cycle();
+  endtask
+
+  // cfg_rst_n alone in mid-run: the run goes on, and a start in the first cycle after is ignored
+  task automatic test_mbist_cfg_reset();
+    longint clean;
+    longint started;
+    longint ignored;
+    CuItem item;
+    stimulus.split_style = 4;
+    prepare_picture(128, 128);
+    plain_cycles(clean);
+    core_cb.mbist_en <= 1'b1;
+    repeat (10) @(core_cb);
+    mbist_start_pulse(started);
+    while (cycle() - started < 1000)
+      @(core_cb);
+    while (access_busy || access_requests.size() > 0)
+      @(cfg_cb);
+    #0.7ns;
+    cfg_abort = 1;
+    cfg_rst_n = 1'b0;
+    repeat (4) @(cfg_cb);
+    if (cfg_ack)
+      fail("cfg_ack high during a cfg reset");
+    #1.7ns;
+    cfg_rst_n = 1'b1;
+    cfg_abort = 0;
+    enabled = 0;
+    size_w4 = 0;
+    size_h4 = 0;
+
+    item = new_item(0, 0, 16, 16, stimulus.random_modes());
+    list_next_cycle(item);
+    fork
+      read_mbist_either(32'h0, 32'h0, "after a cfg reset in mid-run");
+      begin
+        @(core_cb);
+        mbist_start_pulse(ignored);
+        whole_run_from(started, clean, "before a cfg reset");
+      end
+    join
+    release_list(item);
+    expect_status('0);
+    check_cu_count();
+    run_picture(128, 128);
+    last_progress = cycle();
+  endtask
+
+  // mbist_en raised while a CU is scored: the run is not disturbed, and the lists in progress return
+  // their modes in some order
+  task automatic test_mbist_during_cu();
+    longint clean;
+    longint started;
+    longint taken;
+    CuItem busy [2];
+    CuItem item;
+    plain_cycles(clean);
+    prepare_stream();
+    foreach (busy[k]) begin
+      busy[k] = stimulus.stream_item(16);
+      busy[k].any_order = 1;
+      list_requests.push_back(busy[k]);
+    end
+    while (!busy[1].taken)
+      @(core_cb);
+    taken = cycle();
+    repeat (100) @(core_cb);
+    if (busy[0].done)
+      fail("the first CU was scored before mbist_en rose");
+
+    item = new_item(0, 0, 16, 16, stimulus.random_modes());
+    list_next_cycle(item);
+    core_cb.mbist_en <= 1'b1;
+    @(core_cb);
+    fork
+      read_mbist_either(32'h4000_0000, 32'h0, "after mbist_en rose during a CU");
+      begin
+        mbist_start_pulse(started);
+        whole_run_from(started, clean, "while a CU is scored");
+      end
+    join
+    foreach (busy[k])
+      if (!busy[k].done)
+        fail($sformatf("list %s not returned by the end of the run", geom_text(busy[k].geom)));
+    release_list(item);
+    run_picture(128, 128);
+    expect_status('0);
+    check_cu_count();
+    last_progress = cycle();
+  endtask
+
+  // mbist_en low for one cycle in an element's first read and for 50 in mid-element, then high again
+  task automatic test_mbist_reenable();
+    int stops [2] = '{769, 1301};
+    int lows [2] = '{1, 50};
+    longint clean;
+    longint started;
+    CuItem item;
+    stimulus.split_style = 4;
+    prepare_picture(128, 128);
+    plain_cycles(clean);
+    foreach (stops[k]) begin
+      core_cb.mbist_en <= 1'b1;
+      repeat (10) @(core_cb);
+      mbist_start_pulse(started);
+      while (cycle() - started < stops[k])
+        @(core_cb);
+      core_cb.mbist_en <= 1'b0;
+      repeat (lows[k]) begin
+        @(core_cb);
+        if (core_cb.mbist_done || core_cb.mbist_fail)
+          fail($sformatf("mbist_done %b and mbist_fail %b with mbist_en low", core_cb.mbist_done, core_cb.mbist_fail));
+      end
+      item = new_item(0, 0, 16, 16, stimulus.random_modes());
+      list_next_cycle(item);
+      core_cb.mbist_en <= 1'b1;
+      @(core_cb);
+      $display("mbist_en low for %0d cycle(s) from cycle %0d (%s)", lows[k], stops[k], march_step(stops[k]));
+      fork
+        read_mbist_either(32'h0, 32'h0, "after mbist_en rose again");
+        begin
+          mbist_start_pulse(started);
+          whole_run_from(started, clean, "in the first cycle after mbist_en rose again");
+        end
+      join
+      release_list(item);
+      last_progress = cycle();
+    end
+    run_picture(128, 128);
+    expect_status('0);
+    check_cu_count();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2290,6 +2661,12 @@
       "mbist_restart": test_mbist_restart();
       "mbist_abort": test_mbist_abort();
       "mbist_first_cu": test_mbist_first_cu();
+      "mbist_stop": test_mbist_stop();
+      "mbist_stop_fault": test_mbist_stop_fault();
+      "mbist_core_reset": test_mbist_core_reset();
+      "mbist_cfg_reset": test_mbist_cfg_reset();
+      "mbist_during_cu": test_mbist_during_cu();
+      "mbist_reenable": test_mbist_reenable();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
