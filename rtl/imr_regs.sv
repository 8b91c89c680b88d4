module imr_regs
  import imr_pkg::*;
(
  // register port, cfg_clk
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               cfg_req,
  input  logic               cfg_we,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  // core copy and status, core_clk
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic               core_enable,
  output logic               core_configured,
  output logic [X4_BITS-1:0] pic_width4,
  output logic [Y4_BITS-1:0] pic_height4,
  output logic               control_start_req,
  input  logic               pic_start_done,
  input  logic               ev_geom,
  input  logic               ev_mode,
  input  logic               ev_order,
  input  logic               ev_lost,
  input  logic               ev_rec,
  input  logic               cu_done,
  input  logic [MACROS-1:0]  bist_fail,
  input  logic               bist_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PIC_SIZE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h04;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h05;
  localparam logic [7:0] LANE_COUNT = 8'(LANES);
  localparam logic [31:0] ID_VALUE = {16'h494d, 8'h01, LANE_COUNT};
  localparam int EVENTS = 5;

  // cfg domain
  logic                 access;
  logic                 write;
  logic                 config_write;
  logic                 start_write;
  logic                 start_held;
  logic                 start_taken;
  logic [31:0]          read_value;
  logic                 control_enable;
  logic [X4_BITS-1:0]   size_width4;
  logic [Y4_BITS-1:0]   size_height4;
  logic                 next_enable;
  logic [X4_BITS-1:0]   next_width4;
  logic [Y4_BITS-1:0]   next_height4;
  logic [EVENTS-1:0]    sticky;
  logic [EVENTS-1:0]    sticky_clear;
  logic                 seen_configured;
  logic [31:0]          seen_count;
  logic [MACROS-1:0]    seen_fail;
  logic                 seen_done;
  logic [1:0]           cfg_settle;

  // configuration crossing
  logic                 copy_req;
  logic                 copy_ack;
  logic                 copy_ack_cfg;
  logic                 copy_pending;
  logic                 copy_start;
  logic                 copy_need;
  logic                 copy_need_cfg;
  logic                 copy_req_core;
  logic                 copy_enable;
  logic [X4_BITS-1:0]   copy_width4;
  logic [Y4_BITS-1:0]   copy_height4;
  logic                 copy_pic_start;

  // status crossing
  logic                 status_req;
  logic                 status_req_cfg;
  logic                 status_ack;
  logic                 status_ack_core;
  logic                 status_take;
  logic                 status_load;
  logic [EVENTS-1:0]    status_events;
  logic [31:0]          status_count;
  logic [MACROS-1:0]    status_fail;
  logic                 status_done;
  logic                 status_configured;
  logic [EVENTS-1:0]    core_events;
  logic                 cu_delivered;
  logic [EVENTS-1:0]    pending_events;
  logic [31:0]          cu_count;
  logic [1:0]           core_settle;

  // four-phase access
  assign access = cfg_req && !cfg_ack && !start_held;
  assign write = access && cfg_we;
  assign config_write = write && ((cfg_addr == ADDR_CONTROL) || (cfg_addr == ADDR_PIC_SIZE));
  assign start_write = write && (cfg_addr == ADDR_CONTROL) && cfg_wdata[1];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else if ((access && !start_write) || start_taken) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // a picture start is acknowledged once the copy that carries it is taken by the core
  assign start_taken = copy_req && copy_ack_cfg && copy_pic_start;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      start_held <= 1'b0;
    end else if (start_write) begin
      start_held <= 1'b1;
    end else if (start_taken) begin
      start_held <= 1'b0;
    end
  end

  // read mux
  always_comb begin
    case (cfg_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, control_enable};
      ADDR_PIC_SIZE:     read_value = {5'd0, size_height4, 5'd0, size_width4};
      ADDR_STATUS:       read_value = {23'd0, seen_configured, 3'd0, sticky};
      ADDR_CU_COUNT:     read_value = seen_count;
      ADDR_MBIST_STATUS: read_value = {|seen_fail, seen_done, 8'd0, seen_fail};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (access && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

  // control and picture size
  always_comb begin
    next_enable = control_enable;
    next_width4 = size_width4;
    next_height4 = size_height4;
    if (write && (cfg_addr == ADDR_CONTROL)) begin
      next_enable = cfg_wdata[0];
    end
    if (write && (cfg_addr == ADDR_PIC_SIZE)) begin
      next_width4 = cfg_wdata[10:0];
      next_height4 = cfg_wdata[26:16];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      control_enable <= 1'b0;
      size_width4 <= '0;
      size_height4 <= '0;
    end else begin
      control_enable <= next_enable;
      size_width4 <= next_width4;
      size_height4 <= next_height4;
    end
  end

  // sticky errors, an event in the clearing access wins
  assign sticky_clear = (write && (cfg_addr == ADDR_STATUS)) ? cfg_wdata[EVENTS-1:0] : '0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | (status_take ? status_events : '0);
    end
  end

  // a handshake is started only once the synchronizers show the other side again
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_settle <= 2'd0;
    end else begin
      cfg_settle <= {cfg_settle[0], 1'b1};
    end
  end

  // configuration copy, cfg side
  imr_sync u_copy_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_cfg)
  );

  imr_sync u_copy_need_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (copy_need),
    .q     (copy_need_cfg)
  );

  assign copy_start = !copy_req && !copy_ack_cfg && cfg_settle[1] && (copy_pending || copy_need_cfg || config_write);

  // the copied values stay still while copy_req is high
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      copy_req <= 1'b0;
      copy_pending <= 1'b0;
      copy_enable <= 1'b0;
      copy_width4 <= '0;
      copy_height4 <= '0;
      copy_pic_start <= 1'b0;
    end else if (copy_start) begin
      copy_req <= 1'b1;
      copy_pending <= 1'b0;
      copy_enable <= next_enable;
      copy_width4 <= next_width4;
      copy_height4 <= next_height4;
      copy_pic_start <= start_held || start_write;
    end else begin
      if (copy_req && copy_ack_cfg) begin
        copy_req <= 1'b0;
      end
      if (config_write) begin
        copy_pending <= 1'b1;
      end
    end
  end

  // configuration copy, core side
  imr_sync u_copy_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (copy_req),
    .q     (copy_req_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_ack <= 1'b0;
      core_configured <= 1'b0;
      core_enable <= 1'b0;
      pic_width4 <= '0;
      pic_height4 <= '0;
    end else if (copy_req_core && !copy_ack) begin
      copy_ack <= 1'b1;
      core_configured <= 1'b1;
      core_enable <= copy_enable;
      pic_width4 <= copy_width4;
      pic_height4 <= copy_height4;
    end else if (!copy_req_core) begin
      copy_ack <= 1'b0;
    end
  end

  // a done in the cycle of the take answers an earlier start, so the take wins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      control_start_req <= 1'b0;
    end else if (copy_req_core && !copy_ack && copy_pic_start) begin
      control_start_req <= 1'b1;
    end else if (pic_start_done) begin
      control_start_req <= 1'b0;
    end
  end

  // an unconfigured core asks for a full copy
  assign copy_need = !core_configured;

  // status loop, core side
  // the events come from across the core, so they are flopped on arrival
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_events <= '0;
      cu_delivered <= 1'b0;
    end else begin
      core_events <= {ev_rec, ev_lost, ev_order, ev_mode, ev_geom};
      cu_delivered <= cu_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cu_count <= 32'd0;
    end else if (cu_delivered) begin
      cu_count <= cu_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle <= 2'd0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  imr_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  assign status_load = !status_req && !status_ack_core && core_settle[1];

  // events between two loads collect in pending_events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
      pending_events <= '0;
      status_events <= '0;
      status_count <= 32'd0;
      status_fail <= '0;
      status_done <= 1'b0;
      status_configured <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
      pending_events <= '0;
      status_events <= pending_events | core_events;
      status_count <= cu_count;
      status_fail <= bist_fail;
      status_done <= bist_done;
      status_configured <= core_configured;
    end else begin
      pending_events <= pending_events | core_events;
      if (status_req && status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  // status loop, cfg side
  imr_sync u_status_req_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (status_req),
    .q     (status_req_cfg)
  );

  assign status_take = status_req_cfg && !status_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_ack <= 1'b0;
      seen_configured <= 1'b0;
      seen_count <= 32'd0;
      seen_fail <= '0;
      seen_done <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
      seen_configured <= status_configured;
      seen_count <= status_count;
      seen_fail <= status_fail;
      seen_done <= status_done;
    end else if (!status_req_cfg) begin
      status_ack <= 1'b0;
    end
  end

endmodule
