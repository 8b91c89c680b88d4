module imr_memories
  import imr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // memory test
  input  logic                         mbist_en,
  input  logic                         mbist_start,
  output logic                         mbist_done,
  output logic                         mbist_fail,
  output logic [MACROS-1:0]            bist_fail,
  output logic                         bist_done,

  // current-ctu store
  input  logic [STORE_BANKS-1:0]       store_ce,
  input  logic [STORE_BANKS-1:0]       store_we,
  input  logic [STORE_BANKS*8-1:0]     store_addr,
  input  logic [STORE_BANKS*128-1:0]   store_wdata,
  output logic [STORE_BANKS*128-1:0]   store_rdata,

  // line buffer
  input  logic [LB_BANKS-1:0]          lb_ce,
  input  logic [LB_BANKS-1:0]          lb_we,
  input  logic [LB_BANKS*8-1:0]        lb_addr,
  input  logic [LB_BANKS*64-1:0]       lb_wdata,
  output logic [LB_BANKS*64-1:0]       lb_rdata,

  // gathered template
  input  logic                         tpl_we,
  input  logic [5:0]                   tpl_waddr,
  input  logic [63:0]                  tpl_wdata,
  input  logic                         tpl_re,
  input  logic [5:0]                   tpl_raddr,
  output logic [63:0]                  tpl_rdata
);

  localparam int TPL_BIT = LB_BANKS + STORE_BANKS;

  logic       test_ce;
  logic       test_ce_tpl;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_wbit;
  logic       check;
  logic       check_tpl;
  logic       expect_bit;
  logic       clear;

  // march c- controller
  imr_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .fail        (bist_fail),
    .test_ce     (test_ce),
    .test_ce_tpl (test_ce_tpl),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wbit   (test_wbit),
    .check       (check),
    .check_tpl   (check_tpl),
    .expect_bit  (expect_bit),
    .clear       (clear),
    .done        (mbist_done),
    .fail_any    (mbist_fail)
  );

  assign bist_done = mbist_done;

  // line buffer, macro 5q + b is row q, bank b
  for (genvar k = 0; k < LB_BANKS; k++) begin : g_lb
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    imr_collar_sp #(
      .ADDR_BITS (8),
      .DATA_BITS (64)
    ) u_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .mbist_en     (mbist_en),
      .func_ce      (lb_ce[k]),
      .func_we      (lb_we[k]),
      .func_addr    (lb_addr[k*8 +: 8]),
      .func_wdata   (lb_wdata[k*64 +: 64]),
      .func_rdata   (lb_rdata[k*64 +: 64]),
      .test_ce      (test_ce),
      .test_we      (test_we),
      .test_addr    (test_addr),
      .test_wbit    (test_wbit),
      .test_check   (check),
      .test_expect  (expect_bit),
      .test_clear   (clear),
      .fail         (bist_fail[k]),
      .mem_ce       (mem_ce),
      .mem_we       (mem_we),
      .mem_addr     (mem_addr),
      .mem_wdata    (mem_wdata),
      .mem_rdata    (mem_rdata)
    );

    imr_sram_lb u_sram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );
  end

  // current-ctu store banks
  for (genvar s = 0; s < STORE_BANKS; s++) begin : g_store
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;
    logic [127:0] mem_rdata;

    imr_collar_sp #(
      .ADDR_BITS (8),
      .DATA_BITS (128)
    ) u_collar (
      .clk          (clk),
      .rst_n        (rst_n),
      .mbist_en     (mbist_en),
      .func_ce      (store_ce[s]),
      .func_we      (store_we[s]),
      .func_addr    (store_addr[s*8 +: 8]),
      .func_wdata   (store_wdata[s*128 +: 128]),
      .func_rdata   (store_rdata[s*128 +: 128]),
      .test_ce      (test_ce),
      .test_we      (test_we),
      .test_addr    (test_addr),
      .test_wbit    (test_wbit),
      .test_check   (check),
      .test_expect  (expect_bit),
      .test_clear   (clear),
      .fail         (bist_fail[LB_BANKS + s]),
      .mem_ce       (mem_ce),
      .mem_we       (mem_we),
      .mem_addr     (mem_addr),
      .mem_wdata    (mem_wdata),
      .mem_rdata    (mem_rdata)
    );

    imr_sram_store u_sram (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );
  end

  // gathered template
  logic        tpl_mem_we;
  logic [5:0]  tpl_mem_waddr;
  logic [63:0] tpl_mem_wdata;
  logic        tpl_mem_re;
  logic [5:0]  tpl_mem_raddr;
  logic [63:0] tpl_mem_rdata;

  imr_collar_rf #(
    .ADDR_BITS (6),
    .DATA_BITS (64)
  ) u_tpl_collar (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .func_we      (tpl_we),
    .func_waddr   (tpl_waddr),
    .func_wdata   (tpl_wdata),
    .func_re      (tpl_re),
    .func_raddr   (tpl_raddr),
    .func_rdata   (tpl_rdata),
    .test_ce      (test_ce_tpl),
    .test_we      (test_we),
    .test_addr    (test_addr[5:0]),
    .test_wbit    (test_wbit),
    .test_check   (check_tpl),
    .test_expect  (expect_bit),
    .test_clear   (clear),
    .fail         (bist_fail[TPL_BIT]),
    .mem_we       (tpl_mem_we),
    .mem_waddr    (tpl_mem_waddr),
    .mem_wdata    (tpl_mem_wdata),
    .mem_re       (tpl_mem_re),
    .mem_raddr    (tpl_mem_raddr),
    .mem_rdata    (tpl_mem_rdata)
  );

  imr_sram_tpl u_tpl_sram (
    .clk   (clk),
    .we    (tpl_mem_we),
    .waddr (tpl_mem_waddr),
    .wdata (tpl_mem_wdata),
    .re    (tpl_mem_re),
    .raddr (tpl_mem_raddr),
    .rdata (tpl_mem_rdata)
  );

endmodule
