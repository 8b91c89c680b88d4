module imr_tb;
  import imr_model_pkg::*;

  // clocks
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end

  // design ports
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
  logic         sort_ready = 1'b0;
  logic [153:0] sort_modes;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  imr_top dut (.*);

  // Inputs change 100 ps after the edge and outputs are sampled just before it. Verilator lets
  // the design see an input that the bench drives on the edge itself, so nothing is driven there.
  clocking core_cb @(posedge core_clk);
    default input #1step output #0.1;
    input  rec_ready, cand_ready, sort_valid, sort_modes, mbist_done, mbist_fail;
    output rec_valid, rec_data, rec_pos, cand_valid, cand_modes, cand_geom, sort_ready, mbist_en, mbist_start;
  endclocking

  clocking sent_cb @(posedge core_clk);
    default input #1step;
    input sort_ready;
  endclocking

  clocking cfg_cb @(posedge cfg_clk);
    default input #1step output #0.5;
    input  cfg_ack, cfg_rdata;
    output cfg_req, cfg_we, cfg_addr, cfg_wdata;
  endclocking

  // register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PIC_SIZE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_CU_COUNT = 8'h04;
  localparam logic [7:0] REG_MBIST = 8'h05;
  localparam int CONFIGURED_BIT = 8;

  // run state
  string test_name = "workload";
  string tests[$];
  int name_start = 0;
  bit verbose = 0;
  int seed = 1;
  int failures = 0;
  longint last_progress = 0;
  longint cycle_limit = 400000;
  int lanes = 4;
  int rounds = 6;

  function automatic longint cycle();
    return longint'($realtime / core_period_ns);
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", text, test_name, cycle(), $realtime);
    failures++;
    if (failures >= 8)
      $finish;
  endfunction

  // watchdog: overall limit and a stall without any transfer
  always @(posedge core_clk) begin
    if (cycle() > cycle_limit) begin
      fail($sformatf("watchdog: more than %0d cycles", cycle_limit));
      $finish;
    end
    if (cycle() - last_progress > 30000) begin
      fail("watchdog: no transfer for 30000 cycles");
      $finish;
    end
  end

  // traffic timing draws from its own stream, so that the content never depends on it
  int unsigned traffic_state = 32'h9e37_79b9;

  function automatic int traffic_below(int limit);
    traffic_state ^= traffic_state << 13;
    traffic_state ^= traffic_state >> 17;
    traffic_state ^= traffic_state << 5;
    return int'(traffic_state % limit);
  endfunction

  // lists, beats and register accesses are each driven by one process, which takes requests in order
  class CuItem;
    logic [25:0]  geom = '0;
    logic [153:0] modes = '0;
    logic [153:0] sorted = '0;
    logic [4:0]   errors = '0;
    logic [4:0]   protocol_errors = '0;
    bit           send_beats = 0;
    bit           order_allowed = 0;
    bit           returned_in_order = 0;
    bit           settled = 0;
    bit           taken = 0;
    bit           done = 0;
    int           beats[$];

    function void add_area(int x0, int y0, int w, int h);
      for (int by = y0 / 4; by < (y0 + h) / 4; by++)
        for (int bx = x0 / 4; bx < (x0 + w) / 4; bx++)
          beats.push_back((bx << 16) | by);
      send_beats = 1;
    endfunction
  endclass

  class Beat;
    int           bx = 0;
    int           by = 0;
    bit           own_data = 0;
    logic [159:0] data = '0;
    bit           gaps = 0;
    bit           settled = 0;
    bit           taken = 0;
  endclass

  class Access;
    bit           write = 0;
    logic [7:0]   addr = '0;
    logic [31:0]  data = '0;
    logic [31:0]  rdata = '0;
    bit           reset_inside = 0;
    bit           answered = 0;
    bit           settled = 0;
  endclass

  CuItem list_requests[$];
  CuItem outstanding[$];
  Beat beat_requests[$];
  Access access_requests[$];
  bit beat_busy = 0;
  bit access_busy = 0;
  bit core_abort = 0;
  bit cfg_abort = 0;
  int sorted_count = 0;
  realtime sort_times[$];
  longint sort_cycles[$];
  longint last_beat_cycle = 0;

  // writer's CTU and rec_ready at its end
  bit      ctu_known = 0;
  int      ctu_w4 = 0;
  int      ctu_h4 = 0;
  int      ctu_column = 0;
  int      ctu_row = 0;
  int      ctu_blocks = 0;
  bit      ctu_written [32][32];
  bit      ctu_end_pending = 0;
  longint  ctu_end_cycle = 0;
  int      ctu_end_bound = 0;
  string   ctu_end_place = "";
  int      ctu_end_low = 0;
  int      ctu_end_lists = 0;
  int      ctu_ends_alone = 0;
  int      ctu_ends_beside = 0;
  int      ctu_low_alone = 0;
  int      ctu_low_beside = 0;

  // traffic shaping
  int rec_gap_percent = 0;
  int rec_gap_max = 1;
  bit sort_held = 0;
  int list_depth = 3;

  function automatic logic [25:0] make_geom(int x0, int y0, int w, int h);
    logic [1:0] wcode;
    logic [1:0] hcode;
    wcode = (w == 8) ? 2'd0 : (w == 16) ? 2'd1 : (w == 32) ? 2'd2 : 2'd3;
    hcode = (h == 8) ? 2'd0 : (h == 16) ? 2'd1 : (h == 32) ? 2'd2 : 2'd3;
    return {11'(x0 / 4), 11'(y0 / 4), wcode, hcode};
  endfunction

  function automatic string geom_text(logic [25:0] geom);
    return $sformatf("(%0d,%0d) %0dx%0d", 4 * geom[25:15], 4 * geom[14:4],
                     geom[3:2] == 3 ? 0 : 8 << geom[3:2], geom[1:0] == 3 ? 0 : 8 << geom[1:0]);
  endfunction

  function automatic int pack_block(int bx, int by);
    return (bx << 16) | by;
  endfunction

  function automatic CuItem new_item(int x0, int y0, int w, int h, logic [153:0] modes, logic [4:0] protocol_errors = '0);
    CuItem item = new;
    item.geom = make_geom(x0, y0, w, h);
    item.modes = modes;
    item.protocol_errors = protocol_errors;
    return item;
  endfunction

  function automatic Beat queue_beat(int bx, int by);
    Beat beat = new;
    beat.bx = bx;
    beat.by = by;
    beat.gaps = 1;
    beat_requests.push_back(beat);
    return beat;
  endfunction

  // sorted lists
  bit held_valid = 0;
  logic [153:0] held_modes;

  task automatic sorted_list_monitor();
    CuItem item;
    forever begin
      @(core_cb);
      if (!core_rst_n || core_abort) begin
        held_valid = 0;
      end else begin
        if (held_valid && (!core_cb.sort_valid || core_cb.sort_modes != held_modes))
          fail("sort_valid fell or sort_modes changed before sort_ready");
        held_valid = core_cb.sort_valid && !sent_cb.sort_ready;
        held_modes = core_cb.sort_modes;
        if (core_cb.sort_valid && sent_cb.sort_ready) begin
          last_progress <= cycle();
          if (outstanding.size() == 0) begin
            fail($sformatf("sorted list %h without a list outstanding", core_cb.sort_modes));
          end else begin
            item = outstanding.pop_front();
            if (item.order_allowed && core_cb.sort_modes === item.modes && item.sorted !== item.modes)
              item.returned_in_order = 1;
            else if (core_cb.sort_modes !== item.sorted)
              report_mismatch(item, core_cb.sort_modes);
            item.done = 1;
            sorted_count++;
            if (verbose)
              $display("%0t list %s sorted", $realtime, geom_text(item.geom));
            sort_times.push_back($realtime);
            sort_cycles.push_back(cycle());
            if (item.send_beats)
              foreach (item.beats[k])
                void'(queue_beat(item.beats[k] >> 16, item.beats[k] & 16'hffff));
          end
        end
      end
    end
  endtask

  function automatic void report_mismatch(CuItem item, logic [153:0] got);
    int costs [CANDS];
    string line;
    fail($sformatf("list %s errors %b: expected %h got %h%s", geom_text(item.geom), item.errors, item.sorted, got,
                   got === item.modes ? " (input order)" : ""));
    if (item.errors[ERR_GEOM] || item.errors[ERR_ORDER] || item.errors[ERR_LOST])
      return;
    cu_costs(item.geom, item.modes, costs);
    line = "";
    for (int k = 0; k < CANDS; k++)
      line = {line, $sformatf(" %0d:%0d", item.modes[7 * k +: 7], costs[k])};
    $display("  mode:cost%s", line);
    line = "";
    for (int k = 0; k < CANDS; k++)
      line = {line, $sformatf(" %0d", got[7 * k +: 7])};
    $display("  got order%s", line);
  endfunction

  bit sort_random = 0;

  initial
    forever begin
      @(core_cb);
      if (!sort_held)
        core_cb.sort_ready <= !sort_random || traffic_below(100) < 60;
    end

  // long stretches of sort_ready low
  task automatic stall_sorted_lists(int stretches);
    sort_held = 1;
    repeat (stretches) begin
      core_cb.sort_ready <= 1'b0;
      repeat (300 + traffic_below(900)) @(core_cb);
      core_cb.sort_ready <= 1'b1;
      repeat (1 + traffic_below(30)) @(core_cb);
    end
    sort_held = 0;
  endtask

  // beats
  function automatic logic [159:0] beat_data(int bx, int by);
    logic [159:0] data;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        if (4 * bx + c < PIC_MAX_W && 4 * by + r < PIC_MAX_H)
          data[10 * (4 * r + c) +: 10] = picture[4 * by + r][4 * bx + c];
        else
          data[10 * (4 * r + c) +: 10] = 10'(traffic_below(1024));
    return data;
  endfunction

  task automatic beat_server();
    Beat beat;
    forever begin
      while (beat_requests.size() == 0 || core_abort)
        @(core_cb);
      beat_busy = 1;
      beat = beat_requests.pop_front();
      if (beat.gaps && rec_gap_percent > 0 && traffic_below(100) < rec_gap_percent)
        repeat (1 + traffic_below(rec_gap_max)) @(core_cb);
      core_cb.rec_pos <= {11'(beat.bx), 5'(beat.by % 32)};
      core_cb.rec_data <= beat.own_data ? beat.data : beat_data(beat.bx, beat.by);
      core_cb.rec_valid <= 1'b1;
      do begin
        @(core_cb);
        if (core_cb.rec_ready && !core_abort) begin
          beat.taken = 1;
          ctu_beat_taken(beat.bx, beat.by);
          if (cycle() - last_beat_cycle < 2)
            fail("two beats taken in consecutive cycles");
          last_progress <= cycle();
          last_beat_cycle = cycle();
        end
      end while (!beat.taken && !core_abort);
      core_cb.rec_valid <= 1'b0;
      beat.settled = 1;
      beat_busy = 0;
    end
  endtask

  // one beat, offered when the queue is empty, with its own data or the picture's
  task automatic send_beat(int bx, int by, bit own_data = 0, logic [159:0] data = '0);
    Beat beat = queue_beat(bx, by);
    beat.gaps = 0;
    beat.own_data = own_data;
    beat.data = data;
    while (!beat.settled)
      @(core_cb);
  endtask

  task automatic wait_beats_done();
    while (beat_requests.size() > 0 || beat_busy)
      @(core_cb);
  endtask

  // candidate lists
  task automatic list_server();
    CuItem item;
    logic [153:0] sorted;
    logic [4:0] errors;
    forever begin
      while (list_requests.size() == 0 || core_abort)
        @(core_cb);
      item = list_requests.pop_front();
      expected(item.geom, item.modes, item.protocol_errors, sorted, errors);
      item.sorted = sorted;
      item.errors = errors;
      core_cb.cand_geom <= item.geom;
      core_cb.cand_modes <= item.modes;
      core_cb.cand_valid <= 1'b1;
      do begin
        @(core_cb);
        if (core_cb.cand_ready && !core_abort) begin
          item.taken = 1;
          outstanding.push_back(item);
          if (ctu_end_pending)
            ctu_end_lists++;
          if (item.geom[25:4] == '0 && item.geom[3:2] != 2'd3 && item.geom[1:0] != 2'd3)
            ctu_start_picture(0);
          if (verbose)
            $display("%0t list %s taken, %0d outstanding", $realtime, geom_text(item.geom), outstanding.size());
          last_progress <= cycle();
        end
      end while (!item.taken && !core_abort);
      core_cb.cand_valid <= 1'b0;
      item.settled = 1;
    end
  endtask

  task automatic offer_list(CuItem item);
    list_requests.push_back(item);
    while (!item.settled)
      @(core_cb);
  endtask

  task automatic score(CuItem item);
    offer_list(item);
    while (item.taken && !item.done && !core_abort)
      @(core_cb);
  endtask

  task automatic wait_idle();
    while ((outstanding.size() > 0 || list_requests.size() > 0) && !core_abort)
      @(core_cb);
    wait_beats_done();
  endtask

  // register port
  task automatic access_server();
    Access access;
    int waited;
    forever begin
      while (access_requests.size() == 0)
        @(cfg_cb);
      access_busy = 1;
      access = access_requests.pop_front();
      cfg_cb.cfg_req <= 1'b1;
      cfg_cb.cfg_we <= access.write;
      cfg_cb.cfg_addr <= access.addr;
      cfg_cb.cfg_wdata <= access.data;
      @(cfg_cb);
      if (cfg_cb.cfg_ack)
        fail("cfg_ack high in the first cycle of a request");
      waited = 0;
      while (!cfg_cb.cfg_ack && !cfg_abort && waited < 100) begin
        @(cfg_cb);
        waited++;
      end

      if (!cfg_cb.cfg_ack && !cfg_abort)
        fail($sformatf("no cfg_ack for register %h", access.addr));
      access.rdata = cfg_cb.cfg_rdata;
      access.answered = 1;
      if (access.reset_inside && !cfg_abort) begin
        // reset while the acknowledge is high
        #1.1ns;
        cfg_abort = 1;
        cfg_rst_n = 1'b0;
        #0.05ns;
        if (cfg_ack)
          fail("cfg_ack stays high with cfg_rst_n low");
      end
      cfg_cb.cfg_req <= 1'b0;
      @(cfg_cb);
      waited = 0;
      while (cfg_cb.cfg_ack && !cfg_abort && waited < 4) begin
        @(cfg_cb);
        waited++;
      end
      if (waited > 1 && !cfg_abort)
        fail($sformatf("cfg_ack falls %0d cycles after cfg_req is seen low (register %h)", waited, access.addr));
      access.settled = 1;
      access_busy = 0;
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata, input bit reset_inside = 0);
    Access access = new;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access.reset_inside = reset_inside;
    access_requests.push_back(access);
    while (!access.settled)
      @(cfg_cb);
    rdata = access.rdata;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_access(0, addr, '0, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, want, mask));
  endtask

  // STATUS at a quiet point
  task automatic expect_status(logic [4:0] bits);
    #100ns;
    reg_expect(REG_STATUS, {23'b0, 1'b1, 3'b0, bits}, 32'h0000_011f);
  endtask

  task automatic clear_status(logic [4:0] bits);
    reg_write(REG_STATUS, {27'b0, bits});
  endtask

  // CU_COUNT against the delivered lists, allowing the stated staleness
  task automatic check_cu_count();
    logic [31:0] data;
    realtime asked = $realtime;
    int low = 0;
    int high;
    reg_read(REG_CU_COUNT, data);
    high = sort_times.size();
    foreach (sort_times[k])
      if (sort_times[k] <= asked - 60.0)
        low = k + 1;
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("CU_COUNT reads %0d, expected %0d to %0d", data, low, high));
  endtask

  // PIC_SIZE and CONTROL as last written
  int size_w4 = 0;
  int size_h4 = 0;
  bit enabled = 0;

  function automatic logic [31:0] size_word();
    return {5'b0, 11'(size_h4), 5'b0, 11'(size_w4)};
  endfunction

  // rec_ready at a CTU's end
  function automatic int ctu_end_limit(int column, int width4);
    int columns = (width4 + 31) / 32;
    if (column == columns - 1 && columns > 1)
      return column % 3 == 0 ? 98 : 95;
    if (column == 0 && columns > 1)
      return 84;
    return 92;
  endfunction

  function automatic void ctu_clear();
    ctu_blocks = 0;
    foreach (ctu_written[r, c])
      ctu_written[r][c] = 0;
  endfunction

  function automatic void ctu_start_picture(bit by_register);
    if (by_register)
      ctu_end_pending = 0;
    ctu_known = 1;
    ctu_w4 = size_w4;
    ctu_h4 = size_h4;
    ctu_column = 0;
    ctu_row = 0;
    ctu_clear();
  endfunction

  function automatic void ctu_lost();
    ctu_known = 0;
    ctu_end_pending = 0;
  endfunction

  // the writer's own rules: a beat counts in the CTU that it fills, and only inside the picture
  function automatic void ctu_beat_taken(int bx, int by);
    int columns;
    int rows;
    if (!ctu_known)
      return;
    if (bx >= ctu_w4 || 32 * ctu_row + by % 32 >= ctu_h4 || bx / 32 != ctu_column)
      return;
    if (!ctu_written[by % 32][bx % 32]) begin
      ctu_written[by % 32][bx % 32] = 1;
      ctu_blocks++;
    end
    columns = ctu_w4 - 32 * ctu_column < 32 ? ctu_w4 - 32 * ctu_column : 32;
    rows = ctu_h4 - 32 * ctu_row < 32 ? ctu_h4 - 32 * ctu_row : 32;
    if (ctu_blocks < columns * rows)
      return;

    ctu_end_pending = 1;
    ctu_end_cycle = cycle();
    ctu_end_bound = ctu_end_limit(ctu_column, ctu_w4);
    ctu_end_place = $sformatf("CTU (%0d, %0d) of a picture %0d wide", ctu_column, ctu_row, 4 * ctu_w4);
    ctu_end_low = 0;
    ctu_end_lists = outstanding.size();
    if (32 * ctu_column + 32 >= ctu_w4) begin
      ctu_column = 0;
      ctu_row = 32 * ctu_row + 32 >= ctu_h4 ? 0 : ctu_row + 1;
    end else begin
      ctu_column++;
    end
    ctu_clear();
  endfunction

  // every list in progress may load beside the copy and lengthen it by up to 60 cycles
  task automatic ctu_end_monitor();
    forever begin
      @(core_cb);
      if (ctu_end_pending && cycle() > ctu_end_cycle && !core_abort) begin
        if (core_cb.rec_ready) begin
          ctu_end_pending = 0;
          if (verbose)
            $display("%0t end of %s: rec_ready low %0d cycles, bound %0d, %0d lists in progress", $realtime,
                     ctu_end_place, ctu_end_low, ctu_end_bound, ctu_end_lists);
          if (ctu_end_lists == 0) begin
            ctu_ends_alone++;
            if (ctu_end_low > ctu_low_alone)
              ctu_low_alone = ctu_end_low;
          end else begin
            ctu_ends_beside++;
            if (ctu_end_low - ctu_end_bound > ctu_low_beside)
              ctu_low_beside = ctu_end_low - ctu_end_bound;
          end
        end else begin
          ctu_end_low++;
          if (ctu_end_low > ctu_end_bound + 60 * ctu_end_lists) begin
            fail($sformatf("rec_ready low for more than %0d cycles at the end of a CTU, with %0d lists in progress",
                           ctu_end_bound + 60 * ctu_end_lists, ctu_end_lists));
            ctu_end_pending = 0;
          end
        end
      end
    end
  endtask

  function automatic void ctu_end_summary();
    $display("CTU ends: %0d with no list in progress, rec_ready low at most %0d cycles; %0d beside lists, at most %0d over the bound",
             ctu_ends_alone, ctu_low_alone, ctu_ends_beside, ctu_low_beside);
    if (ctu_ends_alone > 0)
      $display("FIGURE ctu_end_ready_low_cycles %0d", ctu_low_alone);
  endfunction

  // picture content, partitions and candidate lists, drawn from one stream
  class Stimulus;
    int unsigned state = 32'h2545_f491;
    int mode_style = 0;
    int split_style = 0;
    CuItem items[$];

    function CuItem new_cu(int x0, int y0, int w, int h, logic [153:0] modes);
      CuItem item = new;
      item.geom = {11'(x0 / 4), 11'(y0 / 4), 2'($clog2(w / 8)), 2'($clog2(h / 8))};
      item.modes = modes;
      return item;
    endfunction

    function int below(int limit);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return int'(state % limit);
    endfunction

    // picture content: each 32x32 area gets a pattern
    function void fill_picture(int width, int height);
      int kind;
      int base;
      int dx;
      int dy;
      int period;
      int amplitude;
      int noise;
      int value;
      int t;
      for (int ay = 0; ay < height; ay += 32)
        for (int ax = 0; ax < width; ax += 32) begin
          kind = below(8);
          base = 200 + below(600);
          dx = below(9) - 4;
          dy = below(9) - 4;
          period = 6 + below(40);
          amplitude = 20 + below(300);
          noise = below(4) == 0 ? 0 : 1 + below(12);
          for (int y = ay; y < ay + 32 && y < height; y++)
            for (int x = ax; x < ax + 32 && x < width; x++) begin
              case (kind)
                0, 1, 2: begin
                  t = ((x * dx + y * dy) % period + period) % period;
                  value = base + amplitude * (2 * t - period) / period;
                end
                3, 4: value = base + dx * (x - ax) * 4 + dy * (y - ay) * 4;
                5: value = base;
                6: value = below(1024);
                default: value = ((x / 4 + y / 4) % 2 == 0) ? base : base + amplitude - 150;
              endcase
              if (noise > 0)
                value += below(2 * noise + 1) - noise;
              value = value < 0 ? 0 : value > 1023 ? 1023 : value;
              picture[y][x] = 10'(value);
            end
        end
    endfunction

    // candidate lists: 0 random, 1 the angles of the edge cases, 2 planar, DC, 50 and 18 first
    function logic [153:0] random_modes();
      logic [153:0] modes;
      bit used [67];
      int count = 0;
      int mode;
      int other;
      logic [6:0] held;
      int forced [$];
      for (int m = 0; m < 67; m++)
        used[m] = 0;
      case (mode_style)
        1: forced = '{0, 1, 2, 3, 4, 5, 6, 7, 18, 34, 50, 61, 62, 63, 64, 65, 66};
        2: forced = '{0, 1, 50, 18};
        default: if (below(2) == 0) forced = '{0, 1};
      endcase
      foreach (forced[k]) begin
        modes[7 * count +: 7] = 7'(forced[k]);
        used[forced[k]] = 1;
        count++;
      end
      while (count < CANDS) begin
        mode = below(67);
        if (!used[mode] || mode_style == 0 && below(40) == 0) begin
          used[mode] = 1;
          modes[7 * count +: 7] = 7'(mode);
          count++;
        end
      end
      if (mode_style == 1)
        for (int k = CANDS - 1; k > 0; k--) begin
          other = below(k + 1);
          held = modes[7 * k +: 7];
          modes[7 * k +: 7] = modes[7 * other +: 7];
          modes[7 * other +: 7] = held;
        end
      return modes;
    endfunction

    // partitions: 0 leaf, 1 quad, 2 two halves stacked, 3 two halves side by side
    function int forced_split(int lx, int ly, int w, int h, int row);
      case (split_style)
        1: begin
          // non-square CUs at a CTU-row top and inside
          if (row >= 1 && ly == 0 && lx == 0 && w == 32 && h == 32) return 3;
          if (row >= 1 && ly == 0 && lx == 0 && w == 16 && h == 32) return 3;
          if (row >= 1 && ly == 0 && lx == 16 && w == 16 && h == 32) return 2;
          if (row >= 1 && ly == 0 && lx == 16 && w == 16 && h == 16) return 2;
          if (row >= 1 && ly == 0 && lx == 32 && w == 32 && h == 32) return 2;
          if (row >= 1 && ly == 0 && lx == 32 && w == 32 && h == 16) return 2;
          if (ly == 32 && lx == 64 && w == 32 && h == 32) return 3;
          if (ly == 32 && lx == 64 && w == 16 && h == 32) return 3;
          if (ly == 32 && lx == 96 && w == 32 && h == 32) return 2;
          if (ly == 32 && lx == 96 && w == 32 && h == 16) return 2;
          if (ly == 64 && lx == 32 && w == 32 && h == 32) return 0;
        end
        2: begin
          // 32x32 CUs of CTU row 1 that reach far to the right
          if (row == 1 && lx == 96 && ly == 0 && w == 32 && h == 32) return 0;
          if (w == 32 && h == 32) return below(4) == 0 ? 1 : 0;
          if (w == 16 && h == 16) return 0;
        end
        3: begin
          // small CUs at the CTU-row top on both sides of every CTU boundary
          if (row >= 1 && ly == 0 && (lx == 0 || lx == 96) && w == 32) return 1;
          if (row >= 1 && ly == 0 && (lx == 0 || lx == 112) && w == 16) return 1;
          if (w == 32 && h == 32) return below(3) == 0 ? 1 : 0;
          if (w == 16 && h == 16) return 0;
        end
        4: begin
          // large CUs only
          if (w == 32 && h == 32) return below(4) == 0 ? 1 : 0;
          if (w == 16 && h == 16) return 0;
        end
        default: ;
      endcase
      return -1;
    endfunction

    function int choose_split(int lx, int ly, int w, int h, int row);
      int draw;
      int forced = forced_split(lx, ly, w, h, row);
      if (forced >= 0)
        return forced;
      draw = below(100);
      if (w == 32 && h == 32)
        return draw < 30 ? 0 : draw < 65 ? 1 : draw < 83 ? 2 : 3;
      if (w == 16 && h == 16)
        return draw < 55 ? 0 : draw < 75 ? 1 : draw < 88 ? 2 : 3;
      if (w == 8 && h == 8)
        return 0;
      if (w > h)
        return draw < 55 ? 0 : (h > 8 && draw < 80) ? 2 : 3;
      return draw < 55 ? 0 : (w > 8 && draw < 80) ? 3 : 2;
    endfunction

    // CUs of the picture in decoding order, each with its own beats, and with the blocks that no CU
    // covers going with their CTU's last CU
    function void build_items(int width, int height);
      int stack_x [$];
      int stack_y [$];
      int stack_w [$];
      int stack_h [$];
      bit covered [1024];
      int x;
      int y;
      int w;
      int h;
      int split;
      int rows = (height + 127) / 128;
      int columns = (width + 127) / 128;
      int nx;
      int ny;
      CuItem item;
      items.delete();
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < columns; column++) begin
          for (int k = 0; k < 1024; k++)
            covered[k] = 0;
          for (int n = 0; n < 16; n++) begin
            nx = 128 * column + ((n / 4) % 2) * 64 + (n % 2) * 32;
            ny = 128 * row + ((n / 4) / 2) * 64 + ((n % 4) / 2) * 32;
            stack_x.push_back(nx);
            stack_y.push_back(ny);
            stack_w.push_back(32);
            stack_h.push_back(32);
            while (stack_x.size() > 0) begin
              x = stack_x.pop_back();
              y = stack_y.pop_back();
              w = stack_w.pop_back();
              h = stack_h.pop_back();
              if (x >= width || y >= height)
                continue;
              if (x + w > width || y + h > height) begin
                if (x + w > width && w == 8 || y + h > height && h == 8)
                  continue;
                split = (x + w > width && y + h > height && w == h) ? 1 : (x + w > width) ? 3 : 2;
              end else begin
                split = choose_split(x % 128, y % 128, w, h, row);
              end
              if (split == 0) begin
                item = new_cu(x, y, w, h, random_modes());
                item.add_area(x, y, w, h);
                for (int k = item.beats.size() - 1; k > 0; k--) begin
                  int other = below(k + 1);
                  int held = item.beats[k];
                  item.beats[k] = item.beats[other];
                  item.beats[other] = held;
                end
                items.push_back(item);
                for (int a = (y % 128) / 4; a < (y % 128 + h) / 4; a++)
                  for (int b = (x % 128) / 4; b < (x % 128 + w) / 4; b++)
                    covered[32 * a + b] = 1;
              end else begin
                // children pushed last first, so they come out in z-order
                for (int child = 3; child >= 0; child--) begin
                  if (split == 2 && child >= 2 || split == 3 && child >= 2)
                    continue;
                  stack_x.push_back(split == 2 ? x : x + (child % 2) * w / 2);
                  stack_y.push_back(split == 3 ? y : split == 2 ? y + child * h / 2 : y + (child / 2) * h / 2);
                  stack_w.push_back(split == 2 ? w : w / 2);
                  stack_h.push_back(split == 3 ? h : h / 2);
                end
              end
            end
          end
          for (int k = 0; k < 1024; k++)
            if (!covered[k] && 128 * column + 4 * (k % 32) < width && 128 * row + 4 * (k / 32) < height)
              items[items.size() - 1].beats.push_back(((32 * column + k % 32) << 16) | (32 * row + k / 32));
        end
    endfunction

    function CuItem anywhere_item(int ctu_x);
      int w = 8 << below(3);
      int h = 8 << below(3);
      int x0 = ctu_x + 4 * below((128 - w) / 4 + 1);
      int y0 = 4 * below((128 - h) / 4 + 1);
      if (x0 == 0 && y0 == 0)
        x0 = 4;
      return new_cu(x0, y0, w, h, random_modes());
    endfunction

    function CuItem stream_item(int size);
      if (size == 32)
        return new_cu(32 * (1 + below(3)), 32 * (1 + below(3)), 32, 32, random_modes());
      return new_cu(16 + 16 * below(7), 16 + 16 * below(7), 16, 16, random_modes());
    endfunction

  endclass

  Stimulus stimulus = new;

  function automatic int template_blocks(logic [25:0] geom);
    int blocks = 0;
    if (geom[14:4] != 0)
      blocks += (8 << geom[3:2]) / 4;
    if (geom[25:15] != 0)
      blocks += (8 << geom[1:0]) / 4;
    return blocks;
  endfunction

  task automatic wait_configured();
    logic [31:0] data;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (!data[CONFIGURED_BIT] && tries < 50);
    if (!data[CONFIGURED_BIT])
      fail("STATUS.CONFIGURED never set");
    repeat (20) @(core_cb);
  endtask

  // pictures: set the size between pictures, fill the samples, and with run set, send the whole picture
  class PictureJob;
    int  width = 0;
    int  height = 0;
    bit  run = 0;
    bit  inter_corner = 0;
    bit  settled = 0;
  endclass

  PictureJob picture_requests[$];
  int pass_blocks = 0;
  int pass_cus = 0;

  task automatic picture_server();
    PictureJob job;
    int first_sorted;
    int offered;
    CuItem item;
    forever begin
      while (picture_requests.size() == 0)
        @(core_cb);
      job = picture_requests[0];
      pic_w = job.width;
      pic_h = job.height;
      if (job.width / 4 != size_w4 || job.height / 4 != size_h4 || !enabled) begin
        size_w4 = job.width / 4;
        size_h4 = job.height / 4;
        reg_write(REG_PIC_SIZE, size_word());
        if (!enabled)
          reg_write(REG_CONTROL, 32'h1);
        enabled = 1;
        wait_configured();
      end
      stimulus.fill_picture(job.width, job.height);
      if (job.run) begin
        stimulus.build_items(job.width, job.height);
        pass_blocks = 0;
        pass_cus = 0;
        first_sorted = sorted_count;
        offered = 0;
        foreach (stimulus.items[n]) begin
          item = stimulus.items[n];

          // the top-left 64x64 of an inter-corner picture is one CU without a list
          if (job.inter_corner && item.geom[25:15] < 16 && item.geom[14:4] < 16) begin
            foreach (item.beats[k])
              void'(queue_beat(item.beats[k] >> 16, item.beats[k] & 16'hffff));
            continue;
          end

          pass_blocks += template_blocks(item.geom);
          pass_cus++;
          while (offered - (sorted_count - first_sorted) >= list_depth && !core_abort)
            @(core_cb);
          if (core_abort)
            break;
          offer_list(item);
          offered++;
        end
        wait_idle();
      end
      void'(picture_requests.pop_front());
      job.settled = 1;
    end
  endtask

  task automatic picture_job(int width, int height, bit run, bit inter_corner = 0);
    PictureJob job = new;
    job.width = width;
    job.height = height;
    job.run = run;
    job.inter_corner = inter_corner;
    picture_requests.push_back(job);
    while (!job.settled)
      @(core_cb);
  endtask

  task automatic run_picture(int width, int height, bit inter_corner = 0);
    picture_job(width, height, 1, inter_corner);
  endtask

  task automatic prepare_picture(int width, int height);
    picture_job(width, height, 0);
  endtask

  // reset and start
  task automatic start_bench();
    logic [31:0] id;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(cfg_cb);
    #1.3ns;
    cfg_rst_n = 1'b1;
    repeat (3) @(core_cb);
    #0.3ns;
    core_rst_n = 1'b1;
    repeat (10) @(core_cb);
    if (rec_ready || cand_ready || sort_valid)
      fail("handshake outputs active before CONTROL.ENABLE");
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h494d || id[15:8] != 8'h01 || id[7:0] < 4 || id[7:0] > 6)
      fail($sformatf("ID reads %h", id));
    lanes = (id[7:0] >= 1) ? int'(id[7:0]) : 4;
    rounds = (CANDS + lanes - 1) / lanes;
  endtask

  task automatic finish_bench();
    repeat (20) @(core_cb);
    if (range_faults > 0)
      fail($sformatf("model taps left the reference arrays %0d times", range_faults));
    if (outstanding.size() > 0)
      fail($sformatf("%0d lists never returned", outstanding.size()));
    ctu_end_summary();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic test_workload();
    longint started;
    longint elapsed;
    list_depth = 3;
    stimulus.split_style = 0;
    started = cycle();
    run_picture(384, 256);
    elapsed = cycle() - started;
    $display("workload: %0d CUs, %0d template blocks, %0d cycles, %0d lanes", pass_cus, pass_blocks, elapsed, lanes);
    $display("FIGURE cycles %0d", elapsed);
    $display("FIGURE workload_cycles_per_cu %0d", elapsed / pass_cus);
    $display("FIGURE workload_scoring_pct %0d", 100 * rounds * 4 * pass_blocks / elapsed);
    check_cu_count();
    expect_status('0);
  endtask

  // every sample up to CTU column but its last block is written first, so these CUs never wait
  task automatic prepare_stream(int column = 0);
    Beat beat;
    prepare_picture(128 * column + 128, 128);
    score(new_item(0, 0, 16, 16, stimulus.random_modes()));

    // rows 20 to 23 are written twice, and the second write counts
    for (int bx = 0; bx < 32; bx++) begin
      beat = queue_beat(32 * column + bx, 5);
      beat.own_data = 1;
      beat.data = ~beat_data(32 * column + bx, 5);
    end
    for (int c = 0; c <= column; c++)
      for (int by = 0; by < 32; by++)
        for (int bx = 32 * c; bx < 32 * c + 32; bx++)
          if (c < column || bx != 32 * c + 31 || by != 31)
            void'(queue_beat(bx, by));
    wait_beats_done();
  endtask

  task automatic test_stream16();
    int first;
    longint interval;
    longint worst = 0;
    prepare_stream();
    first = sort_cycles.size();
    repeat (24)
      offer_list(stimulus.stream_item(16));
    wait_idle();
    for (int k = first + 8; k < sort_cycles.size(); k++) begin
      interval = sort_cycles[k] - sort_cycles[k - 1];
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE cu16_interval_cycles %0d", worst);
    if (worst > 32 * rounds)
      fail($sformatf("16x16 interval %0d cycles, more than %0d rounds of 32", worst, rounds));

    // 16x16 and 32x32 in turn share the template RAM
    repeat (10) begin
      offer_list(stimulus.stream_item(16));
      offer_list(stimulus.stream_item(32));
    end
    wait_idle();
    check_cu_count();
  endtask

  // the list waits for one neighbour beat, which then goes in alone
  task automatic latency_case(int x0, int y0, int last_x, int last_y, output longint latency);
    CuItem item;
    longint sent;
    item = new_item(x0, y0, 16, 16, stimulus.random_modes());
    offer_list(item);
    repeat (300) @(core_cb);
    if (item.done)
      fail($sformatf("CU %s scored before its last neighbour beat", geom_text(item.geom)));
    send_beat(last_x / 4, last_y / 4);
    sent = last_beat_cycle;
    while (!core_cb.sort_valid)
      @(core_cb);
    latency = cycle() - sent;
    while (!item.done)
      @(core_cb);
  endtask

  // every block of one CTU except the one held back
  task automatic queue_ctu(int column, int row, int held_x = -1, int held_y = -1);
    for (int by = 32 * row; by < 32 * row + 32; by++)
      for (int bx = 32 * column; bx < 32 * column + 32; bx++)
        if (bx != held_x || by != held_y)
          void'(queue_beat(bx, by));
  endtask

  task automatic test_latency16();
    int corner_x [3] = '{128, 256, 128};
    int corner_y [3] = '{0, 0, 128};
    int next_ctu;
    int left_ctu;
    bit written [64][32];
    CuItem item;
    CuItem previous;
    int origin_x;
    int origin_y;
    int block_x;
    int block_y;
    longint latency;
    longint worst;
    stimulus.mode_style = 2;
    prepare_picture(128, 256);
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    for (int by = 0; by < 64; by++)
      for (int bx = 0; bx < 32; bx++)
        written[by][bx] = 0;

    // interior 16x16 at (16, 16), last beat above right
    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 32; bx++)
        if ((by < 4 || bx < 4) && !(bx == 7 && by == 3)) begin
          void'(queue_beat(bx, by));
          written[by][bx] = 1;
        end
    wait_beats_done();
    latency_case(16, 16, 28, 12, latency);
    written[3][7] = 1;
    $display("latency16: interior %0d cycles", latency);
    worst = latency;

    // the rest of CTU 0, then a 16x16 at the top of CTU row 1, last beat on its left
    for (int by = 0; by < 32; by++)
      for (int bx = 0; bx < 32; bx++)
        if (!written[by][bx])
          void'(queue_beat(bx, by));
    for (int by = 32; by < 36; by++)
      for (int bx = 0; bx < 4; bx++)
        if (!(bx == 3 && by == 35))
          void'(queue_beat(bx, by));
    wait_beats_done();
    latency_case(16, 128, 12, 140, latency);
    $display("latency16: CTU-row top %0d cycles", latency);
    if (latency > worst)
      worst = latency;

    $display("FIGURE latency16_cycles %0d", worst);
    if (worst > 240)
      fail($sformatf("16x16 latency %0d cycles, over 240", worst));

    // A 16x16 CU at the top-left corner of a CTU waits for one block of its left template, which
    // is also the last block of the CTU on its left. The writer copies that CTU right after the
    // block, and the CU must not wait for the copy.
    prepare_picture(384, 256);
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    next_ctu = 0;
    foreach (corner_x[n]) begin
      left_ctu = 3 * (corner_y[n] / 128) + corner_x[n] / 128 - 1;
      for (; next_ctu < left_ctu; next_ctu++)
        queue_ctu(next_ctu % 3, next_ctu / 3);
      queue_ctu(left_ctu % 3, left_ctu / 3, corner_x[n] / 4 - 1, corner_y[n] / 4 + 3);
      wait_beats_done();
      latency_case(corner_x[n], corner_y[n], corner_x[n] - 4, corner_y[n] + 12, latency);
      next_ctu = left_ctu + 1;
      $display("latency16: CTU corner (%0d, %0d) after the left CTU's last block %0d cycles", corner_x[n], corner_y[n],
               latency);
      if (latency > 240)
        fail($sformatf("16x16 latency %0d cycles at (%0d, %0d), over 240", latency, corner_x[n], corner_y[n]));
    end

    // 8x8 CUs down the diagonal of a new CTU, each waiting for its above-left corner block
    prepare_picture(128, 128);
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    for (int by = 0; by < 32; by++)
      for (int bx = 0; bx < 32; bx++)
        written[by][bx] = 0;
    for (int k = 1; k < 16; k++) begin
      for (int by = 0; by < 2 * k + 2; by++)
        for (int bx = 0; bx < 2 * k + 2; bx++)
          if ((by < 2 * k || bx < 2 * k) && !written[by][bx] && !(bx == 2 * k - 2 && by == 2 * k - 2)) begin
            void'(queue_beat(bx, by));
            written[by][bx] = 1;
          end
      wait_beats_done();
      item = new_item(8 * k, 8 * k, 8, 8, stimulus.random_modes());
      offer_list(item);
      repeat (200) @(core_cb);
      if (item.done)
        fail($sformatf("CU %s scored before its corner block", geom_text(item.geom)));
      send_beat(2 * k - 2, 2 * k - 2);
      written[2 * k - 2][2 * k - 2] = 1;
      while (!item.done)
        @(core_cb);
    end

    // The bottom-right 32x32 of CTU row 1 comes as 8x8 CUs in z-order, each list offered before
    // the beats of the CU ahead of it. Those beats arrive in raster order with a long pause before
    // the last one, which a right neighbour reads. The store still holds CTU row 0 there, so a CU
    // that starts early scores old samples.
    prepare_picture(128, 256);
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    for (int by = 0; by < 64; by++)
      for (int bx = 0; bx < 32; bx++)
        if (by < 56 || bx < 24)
          void'(queue_beat(bx, by));
    wait_beats_done();
    previous = null;
    for (int n = 0; n <= 16; n++) begin
      item = null;
      if (n < 16) begin
        origin_x = 96 + 16 * ((n / 4) % 2) + 8 * (n % 2);
        origin_y = 224 + 16 * (n / 8) + 8 * ((n / 2) % 2);
        item = new_item(origin_x, origin_y, 8, 8, stimulus.random_modes());
        offer_list(item);
      end
      if (previous != null) begin
        while (!previous.done)
          @(core_cb);
        block_x = int'(previous.geom[25:15]);
        block_y = int'(previous.geom[14:4]);
        send_beat(block_x, block_y);
        send_beat(block_x + 1, block_y);
        send_beat(block_x, block_y + 1);
        repeat (200) @(core_cb);
        if (item != null && n % 2 == 1 && item.done)
          fail($sformatf("CU %s scored before the last block of its left neighbour", geom_text(item.geom)));
        send_beat(block_x + 1, block_y + 1);
      end
      previous = item;
    end
    wait_idle();
    expect_status('0);
  endtask

  task automatic test_edges();
    list_depth = 2;
    stimulus.mode_style = 1;
    stimulus.split_style = 1;
    run_picture(332, 172);
    check_cu_count();
    expect_status('0);

    // every size at positions on the 4-sample grid, inside a CTU whose samples are all written
    prepare_stream();
    repeat (40)
      offer_list(stimulus.anywhere_item(0));
    wait_idle();

    // the same in CTU 1, whose columns wrap round the store
    prepare_stream(1);
    repeat (40)
      offer_list(stimulus.anywhere_item(128));
    wait_idle();
    check_cu_count();
  endtask

  // The CTU's last beat is one that a waiting CU at the CTU-row top reads, so the CTU's copy
  // into the line buffer meets the CU's load. The CU returns either sorted or, once the writer
  // has moved past its CTU, in input order with ORDER.
  task automatic copy_meets_load(int width, int x0, int w, int last_x, int last_y);
    CuItem item;
    prepare_picture(width, 256);
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    for (int column = 0; column < width / 128; column++)
      for (int by = 0; by < 32; by++)
        for (int bx = 32 * column; bx < 32 * column + 32; bx++)
          void'(queue_beat(bx, by));
    for (int by = 32; by < 64; by++)
      for (int bx = 0; bx < 32; bx++)
        if (bx != last_x / 4 || by != last_y / 4)
          void'(queue_beat(bx, by));
    wait_beats_done();
    item = new_item(x0, 128, w, 16, stimulus.random_modes());
    item.order_allowed = 1;
    offer_list(item);
    repeat (100) @(core_cb);
    send_beat(last_x / 4, last_y / 4);
    while (!item.done)
      @(core_cb);
    if (item.returned_in_order) begin
      expect_status(5'b00100);
      clear_status(5'b00100);
    end
  endtask

  task automatic test_narrow();
    list_depth = 3;
    stimulus.split_style = 4;
    run_picture(128, 384);
    stimulus.split_style = 2;
    run_picture(256, 192);
    expect_status('0);

    copy_meets_load(128, 16, 16, 12, 140);
    copy_meets_load(128, 96, 32, 92, 140);
    copy_meets_load(256, 16, 16, 12, 140);
    copy_meets_load(256, 120, 8, 116, 140);
    expect_status('0);
  endtask

  // The list of a CU at the top of CTU 2 comes while the writer is still in CTU 0. The CU reads
  // x = 251 to 255 of CTU 1, whose store columns and flags still belong to the upper half of CTU 0,
  // so it must wait for the slow beats of CTU 1 that it reads. The rest of CTU 0 and all of CTU 1
  // are inter CUs without lists.
  task automatic list_ahead_of_writer(int size);
    CuItem item;
    Beat beat;
    Beat last_read;
    int last_row = (2 * size + 3) / 4;
    prepare_picture(384, 128);
    score(new_item(0, 0, 16, 16, stimulus.random_modes()));
    for (int by = 0; by < 16; by++)
      for (int bx = 0; bx < 32; bx++)
        void'(queue_beat(bx, by));
    wait_beats_done();

    item = new_item(256, 0, size, size, stimulus.random_modes());
    offer_list(item);
    rec_gap_percent = 60;
    rec_gap_max = 10;
    for (int by = 16; by < 32; by++)
      for (int bx = 0; bx < 32; bx++)
        void'(queue_beat(bx, by));
    for (int by = 0; by < 32; by++)
      for (int bx = 32; bx < 64; bx++) begin
        beat = queue_beat(bx, by);
        if (bx >= 62 && by <= last_row)
          last_read = beat;
      end

    while (!last_read.taken) begin
      @(core_cb);
      if (core_cb.sort_valid) begin
        fail($sformatf("sort_valid for CU %s before its block (%0d, %0d) was written", geom_text(item.geom),
                       last_read.bx, last_read.by));
        break;
      end
    end
    while (!item.done)
      @(core_cb);
    wait_beats_done();
    rec_gap_percent = 0;
  endtask

  task automatic test_ctu_row();
    list_depth = 3;
    stimulus.split_style = 3;
    rec_gap_percent = 40;
    rec_gap_max = 12;
    sort_random = 1;
    run_picture(512, 160);
    rec_gap_percent = 0;
    sort_random = 0;
    expect_status('0);

    list_ahead_of_writer(16);
    list_ahead_of_writer(32);
    list_ahead_of_writer(8);
    expect_status('0);
  endtask

  task automatic test_malformed();
    CuItem item;
    logic [153:0] modes;
    prepare_picture(328, 136);
    score(new_item(0, 0, 32, 32, stimulus.random_modes()));
    for (int by = 0; by < 16; by++)
      for (int bx = 0; bx < 32; bx++)
        void'(queue_beat(bx, by));
    wait_beats_done();
    expect_status('0);

    // size code 3, a CTU edge, the picture edge inside CTU 2
    item = new_item(16, 16, 16, 16, stimulus.random_modes());
    item.geom[3:2] = 2'd3;
    score(item);
    item = new_item(16, 16, 16, 16, stimulus.random_modes());
    item.geom[1:0] = 2'd3;
    score(item);
    score(new_item(112, 16, 32, 32, stimulus.random_modes()));
    score(new_item(16, 112, 16, 32, stimulus.random_modes()));
    score(new_item(304, 0, 32, 8, stimulus.random_modes()));
    expect_status(5'b00001);
    clear_status(5'b00001);
    expect_status('0);

    // modes above 66, alone and with a bad geometry
    modes = stimulus.random_modes();
    modes[7 * 3 +: 7] = 7'd67;
    modes[7 * 9 +: 7] = 7'd127;
    modes[7 * 10 +: 7] = 7'd90;
    score(new_item(16, 16, 16, 16, modes));
    expect_status(5'b00010);
    clear_status(5'b00010);
    modes = stimulus.random_modes();
    modes[7 * 21 +: 7] = 7'd100;
    score(new_item(112, 32, 32, 32, modes));
    expect_status(5'b00011);
    clear_status(5'b00011);

    // beats outside the picture are dropped
    send_beat(90, 4);
    send_beat(300, 0);
    expect_status(5'b10000);
    clear_status(5'b10000);

    // finish CTU 0, then start CTU 1
    for (int by = 16; by < 32; by++)
      for (int bx = 0; bx < 32; bx++)
        void'(queue_beat(bx, by));
    for (int by = 0; by < 4; by++)
      for (int bx = 32; bx < 36; bx++)
        void'(queue_beat(bx, by));
    wait_beats_done();
    expect_status('0);

    // a CU of CTU 0 is now behind the writer
    score(new_item(64, 64, 16, 16, stimulus.random_modes(), 5'b00100));
    expect_status(5'b00100);
    clear_status(5'b00100);

    // a late beat of CTU 0 with other samples must not reach the store
    send_beat(31, 4, 1, ~beat_data(31, 4));
    send_beat(120, 1);
    expect_status(5'b10000);
    clear_status(5'b10000);

    // CTU 1 reads the left CTU's edge columns
    for (int by = 4; by < 8; by++)
      for (int bx = 32; bx < 36; bx++)
        void'(queue_beat(bx, by));
    wait_beats_done();
    score(new_item(128, 16, 16, 16, stimulus.random_modes()));
    score(new_item(144, 0, 16, 16, stimulus.random_modes()));

    // rest of CTU 1 and CTU 2 inside the picture, then CTU row 1 reads the line buffer
    for (int by = 0; by < 32; by++)
      for (int bx = 32; bx < 64; bx++)
        if (by >= 8 || bx >= 36)
          void'(queue_beat(bx, by));
    for (int by = 0; by < 32; by++)
      for (int bx = 64; bx < 82; bx++)
        void'(queue_beat(bx, by));
    for (int by = 32; by < 34; by++)
      for (int bx = 0; bx < 32; bx++)
        if (bx != 31 || by != 33)
          void'(queue_beat(bx, by));
    wait_beats_done();
    score(new_item(16, 128, 16, 8, stimulus.random_modes()));
    score(new_item(120, 128, 8, 8, stimulus.random_modes()));
    send_beat(3, 34);
    expect_status(5'b10000);
    clear_status(5'b10000);
    expect_status('0);
    check_cu_count();
  endtask

  task automatic test_backpressure();
    int most = 0;
    list_depth = 4;
    stimulus.split_style = 4;
    fork
      run_picture(256, 160);
      stall_sorted_lists(8);
    join

    // independent CUs queue behind a held result while beats are written again
    prepare_stream();
    fork
      repeat (10)
        offer_list(stimulus.stream_item(16));
      stall_sorted_lists(5);
      begin
        repeat (200) @(core_cb);
        for (int k = 0; k < 300; k++)
          void'(queue_beat(k % 32, k / 32));
      end
      repeat (3000) begin
        @(core_cb);
        if (outstanding.size() > most)
          most = outstanding.size();
      end
    join
    wait_idle();
    $display("backpressure: at most %0d lists held while a result waited", most);
    if (most < 3)
      fail($sformatf("at most %0d lists held while a result waited", most));
    check_cu_count();
  endtask

  // register traffic that a core reset must leave alone
  bit reg_watch = 0;

  task automatic watch_registers();
    logic [31:0] data;
    while (reg_watch) begin
      reg_read(REG_ID, data);
      if (data[31:8] != 24'h494d01)
        fail($sformatf("ID reads %h around a core reset", data));
      reg_read(REG_PIC_SIZE, data);
      if (data != size_word())
        fail($sformatf("PIC_SIZE reads %h around a core reset", data));
      reg_read(REG_CONTROL, data);
      if (data != 32'h1)
        fail($sformatf("CONTROL reads %h around a core reset", data));
    end
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    ctu_lost();
    #0.05ns;
    if (rec_ready || cand_ready || sort_valid)
      fail("a handshake output stays high with core_rst_n low");
    core_abort = 1;
    repeat (2) @(core_cb);
    outstanding.delete();
    beat_requests.delete();
    list_requests.delete();
    sort_times.delete();
    sort_cycles.delete();
    repeat (12) @(core_cb);
    if (rec_ready || cand_ready || sort_valid)
      fail("a handshake output is high during a core reset");
    #0.4ns;
    core_rst_n = 1'b1;
    core_abort = 0;
  endtask

  // a pulse shorter than a cycle, between two edges
  task automatic core_reset_short_pulse();
    core_abort = 1;
    core_rst_n = 1'b0;
    #0.3ns;
    core_rst_n = 1'b1;
    repeat (2) begin
      @(core_cb);
      if (core_cb.rec_ready || core_cb.cand_ready || core_cb.sort_valid)
        fail("a handshake output is high at an edge where the core is still in reset");
    end
    outstanding.delete();
    beat_requests.delete();
    list_requests.delete();
    sort_times.delete();
    sort_cycles.delete();
    repeat (12) @(core_cb);
    core_abort = 0;
  endtask

  // a beat and a list offered from the end of the reset on, then lists that return with LOST
  task automatic after_core_reset();
    CuItem item;
    fork
      send_beat(8, 8);
      score(new_item(32, 32, 16, 16, stimulus.random_modes(), 5'b01000));
    join
    score(new_item(64, 0, 32, 32, stimulus.random_modes(), 5'b01000));
    score(new_item(8, 8, 8, 8, stimulus.random_modes(), 5'b01000));
    item = new_item(16, 16, 16, 16, stimulus.random_modes(), 5'b01000);
    item.geom[3:2] = 2'd3;
    score(item);
    expect_status(5'b01001);
    check_cu_count();
    clear_status(5'b01001);
  endtask

  // CONTROL.PIC_START with ENABLE between pictures. The picture's traffic follows at cfg_ack,
  // which comes only once the core has taken the start.
  task automatic start_picture();
    Access access = new;
    access.write = 1;
    access.addr = REG_CONTROL;
    access.data = 32'h3;
    access_requests.push_back(access);
    while (!access.answered)
      @(core_cb);
    ctu_start_picture(1);
    enabled = 1;
  endtask

  // The first picture after the first reset opens with a 64x64 CU, which sends no list. Its
  // beats go first, and the lists that read them come from the start of the picture.
  task automatic first_picture_by_register();
    CuItem item;
    size_w4 = 32;
    size_h4 = 32;
    reg_write(REG_PIC_SIZE, size_word());
    pic_w = 128;
    pic_h = 128;
    stimulus.fill_picture(128, 128);
    start_picture();
    for (int by = 0; by < 16; by++)
      for (int bx = 0; bx < 16; bx++)
        void'(queue_beat(bx, by));
    reg_expect(REG_CONTROL, 32'h1);

    item = new_item(64, 0, 16, 16, stimulus.random_modes());
    item.add_area(64, 0, 16, 16);
    score(item);
    item = new_item(64, 16, 8, 8, stimulus.random_modes());
    item.add_area(64, 16, 8, 8);
    score(item);
    item = new_item(0, 64, 32, 32, stimulus.random_modes());
    item.add_area(0, 64, 32, 32);
    score(item);
    wait_beats_done();
    check_cu_count();

    // a failure here would leave LOST set for every later check
    expect_status('0);
    clear_status(5'b11111);
  endtask

  task automatic test_core_reset();
    list_depth = 3;
    stimulus.split_style = 4;
    first_picture_by_register();
    prepare_picture(256, 192);
    reg_watch = 1;
    fork
      watch_registers();
      begin
        fork
          run_picture(256, 192);
          begin
            // mid-traffic, in a cycle where a beat is being taken
            while (sorted_count < 12)
              @(core_cb);
            do begin
              @(core_cb);
              #0.3ns;
            end while (!(rec_valid && rec_ready));
            core_reset_pulse();
          end
        join
        after_core_reset();

        // a CU at (0, 0) right after PIC_START starts the same picture again
        start_picture();
        run_picture(256, 192);
        expect_status('0);
        check_cu_count();

        // again, with a result held at the output
        fork
          run_picture(256, 192);
          begin
            while (sorted_count < 40)
              @(core_cb);
            sort_held = 1;
            core_cb.sort_ready <= 1'b0;
            while (!core_cb.sort_valid)
              @(core_cb);
            repeat (5) @(core_cb);
            #0.4ns;
            core_reset_pulse();
            sort_held = 0;
          end
        join
        after_core_reset();

        // a pulse shorter than a cycle, while a beat is being taken
        start_picture();
        for (int by = 0; by < 8; by++)
          for (int bx = 0; bx < 8; bx++)
            void'(queue_beat(bx, by));
        repeat (20)
          @(core_cb);
        do begin
          @(core_cb);
          #0.3ns;
        end while (!(rec_valid && rec_ready));
        core_reset_short_pulse();
        wait_beats_done();
        after_core_reset();
        reg_watch = 0;
      end
    join

    // the picture after the reset opens without a CU at (0, 0)
    prepare_picture(128, 128);
    start_picture();
    run_picture(128, 128, 1);
    expect_status('0);
    check_cu_count();
  endtask

  // cfg_rst_n alone: the core keeps its configuration
  task automatic cfg_reset_pulse(bit during_access);
    logic [31:0] data;
    if (during_access) begin
      reg_access(0, REG_ID, '0, data, 1);
    end else begin
      while (access_busy || access_requests.size() > 0)
        @(cfg_cb);
      #0.7ns;
      cfg_abort = 1;
      cfg_rst_n = 1'b0;
    end
    repeat (4) @(cfg_cb);
    if (cfg_ack)
      fail("cfg_ack high during a cfg reset");
    #1.7ns;
    cfg_rst_n = 1'b1;
    cfg_abort = 0;
    enabled = 0;
    size_w4 = 0;
    size_h4 = 0;

    // first cycle after the reset: a write to an unmapped address, then reads of the reset values
    reg_write(8'h40, 32'hffff_ffff);
    reg_expect(REG_ID, 32'h494d_0100, 32'hffff_ff00);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_PIC_SIZE, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001f);
  endtask

  task automatic test_cfg_reset();
    bit refusing;
    list_depth = 3;
    stimulus.split_style = 4;
    fork
      run_picture(256, 192);
      begin
        while (sorted_count < 8)
          @(core_cb);
        cfg_reset_pulse(1);
        while (sorted_count < 20)
          @(core_cb);
        cfg_reset_pulse(0);
      end
    join
    #100ns;
    reg_expect(REG_STATUS, 32'h100, 32'h0000_011f);
    check_cu_count();

    // A core reset now copies the cleared registers, so the beat and the list that are offered from
    // the end of the reset must wait until software has written CONTROL again.
    core_reset_pulse();
    refusing = 1;
    fork
      after_core_reset();
      while (refusing) begin
        @(core_cb);
        if (refusing && (core_cb.cand_ready || core_cb.rec_ready))
          fail("cand_ready or rec_ready high before CONTROL was written again");
      end
      begin
        // the copy of the reset values has arrived
        repeat (300) @(core_cb);
        reg_expect(REG_STATUS, 32'h100, 32'h100);
        reg_expect(REG_CONTROL, 32'h0);
        reg_expect(REG_PIC_SIZE, 32'h0);
        size_w4 = pic_w / 4;
        size_h4 = pic_h / 4;
        reg_write(REG_PIC_SIZE, size_word());

        // PIC_SIZE alone leaves ENABLE at 0
        repeat (300) @(core_cb);
        refusing = 0;
        enabled = 1;
        reg_write(REG_CONTROL, 32'h1);
      end
    join

    // the next picture starts at (0, 0)
    run_picture(128, 192);
    expect_status('0);
    check_cu_count();
  endtask

  // A cfg_rst_n pulse of 2 ns, 1.3 ns into cfg_clk cycle k of a configuration copy. Cycle 0 starts at
  // the edge at which copy_req rises, and the acknowledge reaches cfg_clk at the edge that starts
  // cycle 2, so cycles -2 to 4 run from two before the request to two after the acknowledge.
  task automatic copy_reset_pulse(realtime request_edge, int k, output bit answered_before, input Access access = null);
    #(request_edge + 5.0ns * k + 1.3ns - $realtime);
    answered_before = access != null && access.answered;
    cfg_rst_n = 1'b0;
    #0.05ns;
    if (cfg_ack)
      fail($sformatf("cfg_ack high with cfg_rst_n low in cycle %0d of a copy", k));
    #1.95ns;
    cfg_rst_n = 1'b1;
    repeat (2) begin
      @(cfg_cb);
      if (cfg_cb.cfg_ack)
        fail($sformatf("cfg_ack high before the cfg reset of cycle %0d was released", k));
    end
  endtask

  task automatic wait_handshake(int cycles, output bit ready);
    ready = 0;
    repeat (cycles) begin
      @(core_cb);
      if (core_cb.rec_ready || core_cb.cand_ready)
        ready = 1;
    end
  endtask

  task automatic write_configuration();
    reg_write(REG_PIC_SIZE, size_word());
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_PIC_SIZE, size_word());
    reg_expect(REG_CONTROL, 32'h1);
  endtask

  // A PIC_SIZE write with its own value starts the copy, while a picture runs. Where the write was
  // acknowledged before the reset, the core must keep its configuration and go on. Otherwise the
  // write is taken again after the reset, with CONTROL at 0, and the core must hold both inputs off.
  task automatic copy_reset_running(int k);
    Access access = new;
    realtime request_edge;
    bit answered_before;
    bit ready;
    access.write = 1;
    access.addr = REG_PIC_SIZE;
    access.data = size_word();
    repeat (12) @(cfg_cb);
    request_edge = $realtime + 10.0ns;
    fork
      begin
        #2ns;
        access_requests.push_back(access);
      end
      copy_reset_pulse(request_edge, k, answered_before, access);
    join
    if (!answered_before)
      ctu_end_pending = 0;
    while (!access.settled)
      @(cfg_cb);

    if (answered_before) begin
      $display("cfg reset in cycle %0d of a copy in mid-picture: the write was acknowledged before it", k);
      wait_handshake(2000, ready);
      if (!ready)
        fail($sformatf("the core stopped after a cfg reset in cycle %0d of a copy", k));
      reg_expect(REG_PIC_SIZE, 32'h0);
    end else begin
      $display("cfg reset in cycle %0d of a copy in mid-picture: the write was taken after it", k);
      reg_expect(REG_PIC_SIZE, size_word());
      repeat (30) @(core_cb);
      ctu_end_pending = 0;
      wait_handshake(200, ready);
      if (ready)
        fail($sformatf("rec_ready or cand_ready high after a PIC_SIZE write with ENABLE 0 (cfg reset in cycle %0d)", k));
    end
    reg_expect(REG_CONTROL, 32'h0);
    #100ns;
    reg_expect(REG_STATUS, 32'h100, 32'h100);
    write_configuration();
  endtask

  // The copy that the core asks for after a core reset, with the cfg reset in cycle k of it. The
  // core then holds either the configuration or the reset values, and takes lists again once
  // software has written the configuration.
  task automatic copy_reset_after_core_reset(int k);
    realtime reset_edge;
    bit answered_before;
    CuItem item;
    @(cfg_cb);
    #0.3ns;
    reset_edge = $realtime - 0.3ns;

    // the core's call for a copy crosses two cfg_clk flops, so copy_req rises three edges later
    fork
      core_reset_pulse();
      copy_reset_pulse(reset_edge + 15.0ns, k, answered_before);
    join
    item = new_item(32, 32, 16, 16, stimulus.random_modes(), 5'b01000);
    fork
      send_beat(8, 8);
      score(item);
      begin
        repeat (300) @(core_cb);
        if (item.taken)
          $display("cfg reset in cycle %0d of the copy after a core reset: the core took the configuration", k);
        else
          $display("cfg reset in cycle %0d of the copy after a core reset: the core took the reset values", k);
        write_configuration();
      end
    join
    expect_status(5'b01000);
    clear_status(5'b01000);

    // a picture after both resets
    score(new_item(0, 0, 8, 8, stimulus.random_modes()));
    for (int by = 0; by < 8; by++)
      for (int bx = 0; bx < 8; bx++)
        void'(queue_beat(bx, by));
    wait_beats_done();
    score(new_item(16, 16, 16, 16, stimulus.random_modes()));
    expect_status('0);
  endtask

  task automatic test_cfg_copy_reset();
    list_depth = 3;
    stimulus.split_style = 4;
    prepare_picture(128, 128);
    fork
      run_picture(128, 128);
      begin
        while (sorted_count < 2)
          @(core_cb);
        for (int k = -2; k <= 4; k++)
          copy_reset_running(k);
      end
    join
    expect_status('0);

    for (int k = -2; k <= 4; k++)
      copy_reset_after_core_reset(k);
    check_cu_count();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    CuItem item;
    list_depth = 3;
    stimulus.split_style = 4;

    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_PIC_SIZE, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001f);
    reg_expect(REG_CU_COUNT, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, {16'h494d, 8'h01, 8'(lanes)});
    for (int index = 6; index < 256; index += 37) begin
      reg_write(8'(index), 32'hffff_ffff);
      reg_expect(8'(index), 32'h0);
    end
    reg_write(REG_PIC_SIZE, 32'hffff_ffff);
    reg_expect(REG_PIC_SIZE, 32'h07ff_07ff);
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h0);

    // traffic with register writes and reads
    fork
      run_picture(256, 160);
      begin
        repeat (6) begin
          repeat (1500) @(core_cb);
          check_cu_count();
          reg_write(REG_CONTROL, 32'h1);
          reg_expect(REG_CONTROL, 32'h1);
          reg_write(REG_PIC_SIZE, size_word());
          reg_expect(REG_PIC_SIZE, size_word());
          reg_expect(REG_STATUS, 32'h100, 32'h0000_011f);
          reg_read(REG_MBIST, data);
          reg_expect(8'h07, 32'h0);
        end
      end
    join
    check_cu_count();

    // sticky bits, cleared one at a time
    item = new_item(8, 8, 8, 8, stimulus.random_modes());
    item.geom[1:0] = 2'd3;
    score(item);
    item = new_item(8, 8, 8, 8, stimulus.random_modes());
    item.modes[6:0] = 7'd99;
    item.geom[3:0] = 4'hf;
    score(item);
    send_beat(100, 0);
    expect_status(5'b10011);
    reg_write(REG_STATUS, 32'h0);
    expect_status(5'b10011);
    reg_write(REG_STATUS, 32'hffff_fe01);
    expect_status(5'b10010);
    reg_write(REG_STATUS, 32'h10);
    expect_status(5'b00010);
    reg_write(REG_STATUS, 32'h2);
    expect_status(5'b00000);

    // ENABLE low holds both inputs off
    reg_write(REG_CONTROL, 32'h0);
    repeat (40) @(core_cb);
    item = new_item(0, 0, 16, 16, stimulus.random_modes());
    fork
      offer_list(item);
      begin
        repeat (200) begin
          @(core_cb);
          if (core_cb.cand_ready || core_cb.rec_ready)
            fail("cand_ready or rec_ready high with ENABLE low");
        end
        reg_write(REG_CONTROL, 32'h1);
      end
    join
    while (!item.done)
      @(core_cb);
    check_cu_count();
  endtask

  // memory test
  task automatic mbist_run(logic [21:0] want_fail, bit second_start, output longint cycles);
    logic [31:0] data;
    longint started;
    core_cb.mbist_en <= 1'b1;
    repeat (10) @(core_cb);
    if (core_cb.rec_ready || core_cb.cand_ready)
      fail("rec_ready or cand_ready high with mbist_en");
    core_cb.mbist_start <= 1'b1;
    @(core_cb);
    started = cycle();
    repeat (3) @(core_cb);
    core_cb.mbist_start <= 1'b0;
    repeat (3) @(core_cb);
    if (core_cb.mbist_done)
      fail("mbist_done high during the run");

    // a second start in mid-run must be ignored
    if (second_start) begin
      repeat (1000) @(core_cb);
      core_cb.mbist_start <= 1'b1;
      repeat (3) @(core_cb);
      core_cb.mbist_start <= 1'b0;
    end
    while (!core_cb.mbist_done && cycle() - started < 8000)
      @(core_cb);
    cycles = cycle() - started;
    if (!core_cb.mbist_done)
      fail("mbist_done never rose");
    if (core_cb.mbist_fail !== (want_fail != 0))
      fail($sformatf("mbist_fail is %b", core_cb.mbist_fail));
    #100ns;
    reg_read(REG_MBIST, data);
    $display("MBIST_STATUS reads %h after %0d cycles", data, cycles);
    if (data[21:0] !== want_fail || data[30] !== 1'b1 || data[31] !== (want_fail != 0))
      fail($sformatf("MBIST_STATUS reads %h, expected FAIL bits %h", data, want_fail));
    core_cb.mbist_en <= 1'b0;
    repeat (10) @(core_cb);
  endtask

  task automatic test_mbist();
    int fault = -1;
    longint fault_ns = 0;
    longint every_ns [2] = '{0, 0};
    longint clean_cycles = 0;
    longint cycles;
    logic done_before;
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("fault_ns=%d", fault_ns));
    void'($value$plusargs("fault_ones_ns=%d", every_ns[0]));
    void'($value$plusargs("fault_zeros_ns=%d", every_ns[1]));

    // mbist_start is ignored while mbist_en is 0
    done_before = core_cb.mbist_done;
    core_cb.mbist_start <= 1'b1;
    repeat (4) @(core_cb);
    core_cb.mbist_start <= 1'b0;
    repeat (20) @(core_cb);
    if (core_cb.mbist_done !== done_before)
      fail("mbist_start acted with mbist_en low");

    // a clean run and the function after it, unless the fault is there from the start
    if (fault < 0 || fault_ns > 0) begin
      mbist_run('0, 1, clean_cycles);
      $display("FIGURE mbist_cycles %0d", clean_cycles);
      if (clean_cycles >= 6000)
        fail($sformatf("memory test took %0d cycles", clean_cycles));
      stimulus.split_style = 4;
      run_picture(128, 128);
    end

    // the stuck bit shows on its own FAIL bit alone
    if (fault >= 0) begin
      if ($realtime > real'(fault_ns) && fault_ns > 0)
        fail("the fault time passed before the faulty run");
      while ($realtime < real'(fault_ns))
        @(core_cb);
      mbist_run(22'b1 << fault, 0, cycles);
      if (fault_ns == 0)
        $display("FIGURE mbist_cycles %0d", cycles);
      else if (cycles != clean_cycles)
        fail($sformatf("runs of %0d and %0d cycles: the second start was not ignored", clean_cycles, cycles));
    end

    // every macro with a cell stuck at 1, then every macro with a cell stuck at 0
    foreach (every_ns[k])
      if (every_ns[k] > 0) begin
        if ($realtime > real'(every_ns[k]))
          fail("the time of the faults in every macro passed before their run");
        while ($realtime < real'(every_ns[k]))
          @(core_cb);
        mbist_run('1, 0, cycles);
      end
  endtask

  // a stuck cell in each macro in turn (+fault_each_ns, +fault_turn_ns), each on its own FAIL bit
  task automatic test_mbist_macros();
    longint each_ns = -1;
    longint turn_ns = 4000;
    longint turn_start;
    longint cycles;
    if (!$value$plusargs("fault_each_ns=%d", each_ns))
      fail("no +fault_each_ns");
    void'($value$plusargs("fault_turn_ns=%d", turn_ns));
    for (int number = 0; number < 22 && each_ns >= 0; number++) begin
      turn_start = each_ns + number * turn_ns;
      if ($realtime > real'(turn_start))
        fail($sformatf("the turn of macro %0d began before its run", number));
      while ($realtime < real'(turn_start))
        @(core_cb);
      mbist_run(22'b1 << number, 0, cycles);
      if ($realtime > real'(turn_start + turn_ns))
        fail($sformatf("the run of macro %0d outlasted its turn", number));
      last_progress = cycle();
    end
  endtask

  // start of a run, with mbist_en already high
  task automatic mbist_start_pulse(output longint started);
    core_cb.mbist_start <= 1'b1;
    @(core_cb);
    started = cycle();
    core_cb.mbist_start <= 1'b0;
  endtask

  // one-cycle pulses of mbist_start all through a run and a level held across mbist_done
  task automatic test_mbist_restart();
    logic [31:0] data;
    longint clean;
    longint started;
    longint cycles;
    int pulses = 0;
    mbist_run('0, 0, clean);
    core_cb.mbist_en <= 1'b1;
    repeat (10) @(core_cb);
    mbist_start_pulse(started);
    while (cycle() - started < clean - 4) begin
      @(core_cb);
      core_cb.mbist_start <= (cycle() - started) % 97 == 0;
      pulses += (cycle() - started) % 97 == 0;
      if (cycle() - started > 3 && core_cb.mbist_done)
        fail("mbist_done high during the run");
      if (core_cb.rec_ready || core_cb.cand_ready)
        fail("rec_ready or cand_ready high with mbist_en");
    end
    core_cb.mbist_start <= 1'b1;
    while (!core_cb.mbist_done && cycle() - started < 8000)
      @(core_cb);
    cycles = cycle() - started;
    if (cycles != clean)
      fail($sformatf("a run with mbist_start pulsed took %0d cycles, a plain run %0d", cycles, clean));
    repeat (50) begin
      @(core_cb);
      if (!core_cb.mbist_done)
        fail("mbist_done fell with mbist_start held after the run");
    end
    core_cb.mbist_start <= 1'b0;
    reg_read(REG_MBIST, data);
    if (data !== 32'h4000_0000)
      fail($sformatf("MBIST_STATUS reads %h", data));
    core_cb.mbist_en <= 1'b0;
    repeat (10) @(core_cb);
    $display("runs of %0d cycles, also with %0d more pulses of mbist_start and a level held across mbist_done",
             clean, pulses);
  endtask

  // mbist_en taken low in mid-run, then a picture and a whole run
  task automatic test_mbist_abort();
    logic [31:0] data;
    longint clean;
    longint started;
    longint cycles;
    bit watching = 1;
    int stop = 1300;
    void'($value$plusargs("stop_cycle=%d", stop));
    stimulus.split_style = 4;
    prepare_picture(256, 192);
    mbist_run('0, 0, clean);
    core_cb.mbist_en <= 1'b1;
    repeat (10) @(core_cb);
    mbist_start_pulse(started);
    while (cycle() - started < stop)
      @(core_cb);
    core_cb.mbist_en <= 1'b0;
    fork
      begin
        run_picture(256, 192);
        watching = 0;
      end
      while (watching) begin
        @(core_cb);
        if (core_cb.mbist_done !== 1'b0 || core_cb.mbist_fail !== 1'b0) begin
          fail($sformatf("mbist_done %b and mbist_fail %b after the stopped run", core_cb.mbist_done, core_cb.mbist_fail));
          watching = 0;
        end
      end
    join
    expect_status('0);
    check_cu_count();
    reg_read(REG_MBIST, data);
    if (data !== 32'h0)
      fail($sformatf("MBIST_STATUS reads %h after the stopped run", data));
    last_progress = cycle();
    mbist_run('0, 0, cycles);
    if (cycles != clean)
      fail($sformatf("a run after the stopped one took %0d cycles, the first %0d", cycles, clean));
    $display("run stopped after cycle %0d, %0d lists as the model, then a whole run of %0d cycles", stop, sorted_count, cycles);
  endtask

  // the picture's first list offered while mbist_en is still high after a whole run
  task automatic test_mbist_first_cu();
    logic [31:0] data;
    longint started;
    longint fell;
    stimulus.split_style = 4;
    prepare_picture(256, 192);
    core_cb.mbist_en <= 1'b1;
    repeat (10) @(core_cb);
    mbist_start_pulse(started);

    // mbist_done of an earlier run falls a few cycles after the start
    while (core_cb.mbist_done && cycle() - started < 10)
      @(core_cb);
    while (!core_cb.mbist_done && cycle() - started < 8000)
      @(core_cb);
    if (!core_cb.mbist_done || core_cb.mbist_fail)
      fail($sformatf("mbist_done %b and mbist_fail %b after the run", core_cb.mbist_done, core_cb.mbist_fail));
    #100ns;
    reg_read(REG_MBIST, data);
    if (data !== 32'h4000_0000)
      fail($sformatf("MBIST_STATUS reads %h", data));
    fork
      run_picture(256, 192);
      begin
        repeat (20) begin
          @(core_cb);
          if (outstanding.size() != 0 || !core_cb.mbist_done)
            fail("a list taken or mbist_done low with mbist_en high");
        end
        if (!cand_valid)
          fail("the first list is not offered");
        core_cb.mbist_en <= 1'b0;
        fell = cycle() + 1;
        do
          @(core_cb);
        while (!(core_cb.cand_ready && cand_valid) && cycle() - fell < 1000);
        $display("first list taken at core_clk edge %0d after mbist_en fell", cycle() - fell + 1);
      end
    join
    expect_status('0);
    check_cu_count();
    $display("%0d lists of the picture as the model", sorted_count);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stream16": test_stream16();
      "latency16": test_latency16();
      "edges": test_edges();
      "narrow": test_narrow();
      "ctu_row": test_ctu_row();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "cfg_copy_reset": test_cfg_copy_reset();
      "registers": test_registers();
      "mbist": test_mbist();
      "mbist_macros": test_mbist_macros();
      "mbist_restart": test_mbist_restart();
      "mbist_abort": test_mbist_abort();
      "mbist_first_cu": test_mbist_first_cu();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stimulus.state ^= 32'(seed) * 32'h0101_0101;
    traffic_state ^= 32'(seed) * 32'h1000_0193;
    fork
      sorted_list_monitor();
      beat_server();
      list_server();
      access_server();
      picture_server();
      ctu_end_monitor();
    join_none
    start_bench();

    // a run may name several tests, separated by commas, which run in turn
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        tests.push_back(test_name.substr(name_start, n - 1));
        name_start = n + 1;
      end
    foreach (tests[n])
      run_test(tests[n]);
    finish_bench();
  end

endmodule
