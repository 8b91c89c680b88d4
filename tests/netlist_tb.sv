`timescale 1ns/1ps

module netlist_tb;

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
  logic         rec_ready;
  logic         cand_ready;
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
    .rec_valid   (1'b0),
    .rec_ready   (rec_ready),
    .rec_data    (160'b0),
    .rec_pos     (16'b0),
    .cand_valid  (1'b0),
    .cand_ready  (cand_ready),
    .cand_modes  (154'b0),
    .cand_geom   (26'b0),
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

  // memory test: cycles from the start to mbist_done, then the fail bits through the register port
  task automatic run_mbist();
    logic [31:0] data;
    longint started;
    longint cycles;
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
    $display("FIGURE mbist_cycles %0d", cycles);
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
    else if (cycles >= 6000)
      fail($sformatf("the memory test took %0d cycles", cycles));
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail is %b", mbist_fail));
    #100;
    register_access(0, 8'h05, '0, data);
    $display("MBIST_STATUS reads %h: FAIL bits %b, DONE %b, FAIL %b", data, data[21:0], data[30], data[31]);
    if (data[21:0] !== '0 || data[30] !== 1'b1 || data[31] !== 1'b0)
      fail($sformatf("MBIST_STATUS reads %h", data));
    mbist_en <= 1'b0;
    repeat (10) @(posedge core_clk);
    summary = $sformatf("memory test in %0d cycles, every FAIL bit 0", cycles);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));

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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0)
      $display("PASS netlist %s: %0d core cycles, %s", test_name, cycle, summary);
    else
      $display("FAIL netlist %s: %0d faults", test_name, failures);
    $finish;
  end

endmodule
