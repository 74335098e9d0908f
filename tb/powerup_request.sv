// Power-up state of the AXI slave's request flops for the axi run, RTL only
`timescale 1ns/1ps

// The flops start as a write of 0 to TIMING0 and are held until core reset
// has stopped cfg_clk, so they keep that value up to the first cfg_clk edge
// after the reset. The netlists have no such names and the sign-off bench may
// not reach inside the design, so only make bench-powerup compiles this file.
module powerup_request;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "axi") begin
      force cseq_tb.dut.u_axi.req = 1'b1;
      force cseq_tb.dut.u_axi.req_write = 1'b1;
      force cseq_tb.dut.u_axi.req_addr = 12'h010;
      force cseq_tb.dut.u_axi.req_strb = 4'hf;
      force cseq_tb.dut.u_axi.req_wdata = 32'h0;
      $display("powerup_request: AXI slave request flops forced to a write of 0 to 010");
      wait (cseq_tb.core_rst_n === 1'b0);
      repeat (4) @(posedge cseq_tb.core_clk);
      release cseq_tb.dut.u_axi.req;
      release cseq_tb.dut.u_axi.req_write;
      release cseq_tb.dut.u_axi.req_addr;
      release cseq_tb.dut.u_axi.req_strb;
      release cseq_tb.dut.u_axi.req_wdata;
    end
  end

endmodule
