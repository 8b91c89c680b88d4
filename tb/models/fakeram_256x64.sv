module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] one_mask = '0;
  logic [7:0]  one_addr = '0;
  longint      one_from_ns = 0;
  longint      one_until_ns = 64'h7fff_ffff_ffff_ffff;
  longint      each_from_ns = -1;
  longint      turn_ns = 4000;
  string       place;
  longint      ones_from_ns = -1;
  longint      zeros_from_ns = -1;
  int          fault = -1;

  // name of macro K, compared with separators and escapes removed
  function automatic string plain_name(string text);
    string result = "";
    bit gap = 0;
    for (int k = 0; k < text.len(); k++) begin
      if ((text[k] >= "a" && text[k] <= "z") || (text[k] >= "A" && text[k] <= "Z") || (text[k] >= "0" && text[k] <= "9")) begin
        if (gap && result.len() > 0)
          result = {result, "."};
        result = {result, $sformatf("%c", text[k])};
        gap = 0;
      end else begin
        gap = 1;
      end
    end
    return result;
  endfunction

  function automatic bit is_macro(string place, int number);
    string want;
    string have;
    if (number >= 0 && number < 15)
      want = $sformatf("u_memories.g_lb[%0d].u_sram.u_macro", number);
    else if (number >= 15 && number < 21)
      want = $sformatf("u_memories.g_store[%0d].u_sram.u_macro", number - 15);
    else if (number == 21)
      want = "u_memories.u_tpl_sram.u_macro";
    else
      return 0;
    want = plain_name(want);
    have = plain_name(place);
    if (have.len() < want.len())
      return 0;
    if (have.substr(have.len() - want.len(), have.len() - 1) != want)
      return 0;
    return have.len() == want.len() || have[have.len() - want.len() - 1] == ".";
  endfunction

  // +fault=K holds a cell of macro K at 1 from +fault_ns on. From +fault_ones_ns on every macro
  // holds a cell at 1, and from +fault_zeros_ns on a cell at 0 instead, so that each collar's
  // compare is needed for both values.
  initial begin
    if ($value$plusargs("fault=%d", fault) && is_macro($sformatf("%m"), fault)) begin
      one_mask[fault % 64] = 1'b1;
      one_addr = 8'(37 + 11 * fault);
      void'($value$plusargs("fault_ns=%d", one_from_ns));
      $display("fault: %m holds bit %0d of word %0d at 1 from %0d ns", fault % 64, one_addr, one_from_ns);
    end

    // +fault_each_ns=T gives every macro the cell of +fault=K in turn: macro K holds it from
    // T + K turns on, for one turn of +fault_turn_ns
    if ($value$plusargs("fault_each_ns=%d", each_from_ns)) begin
      void'($value$plusargs("fault_turn_ns=%d", turn_ns));
      place = $sformatf("%m");
      for (int number = 0; number < 22; number++)
        if (is_macro(place, number)) begin
          one_mask[number % 64] = 1'b1;
          one_addr = 8'(37 + 11 * number);
          one_from_ns = each_from_ns + number * turn_ns;
          one_until_ns = one_from_ns + turn_ns;
          $display("fault: %s holds bit %0d of word %0d at 1 from %0d to %0d ns", place, number % 64, one_addr, one_from_ns, one_until_ns);
        end
    end

    void'($value$plusargs("fault_ones_ns=%d", ones_from_ns));
    void'($value$plusargs("fault_zeros_ns=%d", zeros_from_ns));
  end

  function automatic logic [63:0] faulty(logic [7:0] addr, logic [63:0] word);
    logic [63:0] result = word;
    if (addr == one_addr && one_mask != 0 && $time >= one_from_ns && $time < one_until_ns)
      result |= one_mask;
    if (zeros_from_ns >= 0 && $time >= zeros_from_ns) begin
      if (addr == 8'(100))
        result[59] = 1'b0;
    end else if (ones_from_ns >= 0 && $time >= ones_from_ns) begin
      if (addr == 8'(21))
        result[3] = 1'b1;
    end
    return result;
  endfunction

  // writes replace the word, a read returns it one cycle later, and the output holds while idle
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= faulty(addr_in, mem[addr_in]);
    end

endmodule
