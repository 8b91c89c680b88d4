module imr_collar_rf #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,

  // functional ports
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_waddr,
  input  logic [DATA_BITS-1:0] func_wdata,
  input  logic                 func_re,
  input  logic [ADDR_BITS-1:0] func_raddr,
  output logic [DATA_BITS-1:0] func_rdata,

  // test port, one operation a cycle
  input  logic                 test_ce,
  input  logic                 test_we,
  input  logic [ADDR_BITS-1:0] test_addr,
  input  logic                 test_wbit,
  input  logic                 test_check,
  input  logic                 test_expect,
  input  logic                 test_clear,
  output logic                 fail,

  // macro pins
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_waddr,
  output logic [DATA_BITS-1:0] mem_wdata,
  output logic                 mem_re,
  output logic [ADDR_BITS-1:0] mem_raddr,
  input  logic [DATA_BITS-1:0] mem_rdata
);

  logic [DATA_BITS-1:0] read_copy;
  logic                 mismatch;

  // input select
  assign mem_we = mbist_en ? test_ce & test_we : func_we;
  assign mem_waddr = mbist_en ? test_addr : func_waddr;
  assign mem_wdata = mbist_en ? {DATA_BITS{test_wbit}} : func_wdata;
  assign mem_re = mbist_en ? test_ce & ~test_we : func_re;
  assign mem_raddr = mbist_en ? test_addr : func_raddr;

  // the read data goes out untouched, the compare works on a flopped copy
  assign func_rdata = mem_rdata;

  // loaded every cycle, because an enable would cost a mux on every bit
  always_ff @(posedge clk) begin
    read_copy <= mem_rdata;
  end

  assign mismatch = test_expect ? ~&read_copy : |read_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else if (test_check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
