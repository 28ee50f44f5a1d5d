// Illegal SRAM accesses forced on the macro pins, which the bench's SRAM monitor must refuse.
module sram_monitor_fault;

  string fault = "";

  // One clk cycle of a forced access, from a falling edge, so that exactly one macro edge sees it
  task automatic force_list_read(input bit write);
    @(negedge cta_tb.clk);
    force cta_tb.dut.u_list0.u_macro.A_MEN = 1'b1;
    force cta_tb.dut.u_list0.u_macro.A_REN = 1'b1;
    force cta_tb.dut.u_list0.u_macro.A_WEN = write;
    @(negedge cta_tb.clk);
    release cta_tb.dut.u_list0.u_macro.A_MEN;
    release cta_tb.dut.u_list0.u_macro.A_REN;
    release cta_tb.dut.u_list0.u_macro.A_WEN;
  endtask

  initial begin
    if ($value$plusargs("sram_fault=%s", fault)) begin
      $display("FAULT %s", fault);
      case (fault)
        // A read of list 0 in the middle of map 0, which writes it
        "list_read": begin
          wait (cta_tb.u_sram_watch.list_writing[0] && cta_tb.u_sram_watch.map_cells == 1000);
          force_list_read(1'b0);
        end

        // A write-through on list 0
        "read_write": begin
          wait (cta_tb.u_sram_watch.list_writing[0] && cta_tb.u_sram_watch.map_cells == 1000);
          force_list_read(1'b1);
        end

        // BIST_MEN of u_row0 high at the first edge at which its BIST_EN is high
        "bist_edge": begin
          @(posedge cta_tb.dut.u_row0.u_macro.A_BIST_EN);
          force cta_tb.dut.u_row0.u_macro.A_BIST_MEN = 1'b1;
          @(posedge cta_tb.clk);
          @(negedge cta_tb.clk);
          release cta_tb.dut.u_row0.u_macro.A_BIST_MEN;
        end

        default: begin
          cta_tb.fail($sformatf("unknown +sram_fault=%s", fault));
        end
      endcase
    end
  end

endmodule

bind cta_tb sram_monitor_fault u_sram_monitor_fault ();
