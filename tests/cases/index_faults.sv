module imr_index_faults;

  // In the first cycle in which the named read is used, its index is forced past the end of
  // the array, so that its check in tb/imr_index_check.sv must fail the run.
  string array = "";
  bit    done = 0;

  initial
    void'($value$plusargs("index_fault=%s", array));

  always @(negedge imr_tb.core_clk) begin
    if (!done && imr_tb.dut.core_rst_sync_n) begin
      case (array)
        "row_flags":
          if (imr_tb.dut.u_writer.u_row_flags_index.used) begin
            force imr_tb.dut.u_writer.beat_column = 6'd40;
            done = 1;
          end
        "edge_data":
          if (imr_tb.dut.u_writer.u_edge_data_index.used) begin
            force imr_tb.dut.u_writer.copy_line = 2'd3;
            done = 1;
          end
        "lb_rdata":
          if (imr_tb.dut.u_writer.u_edge_bank_index.used) begin
            force imr_tb.dut.u_writer.edge_bank = 3'd5;
            done = 1;
          end
        "top_even":
          if (imr_tb.dut.u_loader.u_top_even_index.used) begin
            force imr_tb.dut.u_loader.top_last_q = 7'd76;
            done = 1;
          end
        "left_even":
          if (imr_tb.dut.u_loader.u_left_even_index.used) begin
            force imr_tb.dut.u_loader.left_last_q = 7'd74;
            done = 1;
          end
        "srot_tail":
          if (imr_tb.dut.u_loader.u_srot_tail_index.used) begin
            force imr_tb.dut.u_loader.left_off_q = 2'd3;
            done = 1;
          end
        "tbuf":
          if (imr_tb.dut.u_loader.u_tbuf_index.used) begin
            force imr_tb.dut.u_loader.sel_group = 2'd3;
            done = 1;
          end
        default: ;
      endcase
      if (done)
        $display("index fault: %s forced at %0t", array, $realtime);
    end
  end

endmodule

bind imr_tb imr_index_faults u_index_faults ();
