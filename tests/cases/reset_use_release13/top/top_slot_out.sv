// North-edge output registers of the 16 core-die slots and the four return selects

module top_slot_out (
  input  logic             clk,
  input  logic [3:0]       bus_clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [15:0][47:0] slot_in,
  input  logic [3:0]       ret_vld_in,
  input  logic [3:0][1:0]  ret_sel_in,
  output logic [15:0][47:0] tsv_slot,
  output logic [3:0]       tsv_ret_vld,
  output logic [3:0][1:0]  tsv_ret_sel
);

  // Each slot register is clocked only while a command comes in or leaves, and in reset. The
  // partition drives all 48 bits 0 in a cycle without a command and in its own reset, which
  // starts on the same edge as ours, so the register needs no reset of its own.
  for (genvar pc = 0; pc < 16; pc++) begin : g_slot
    logic        slot_clk;
    logic [47:0] slot;

    cseq_clk_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_in[pc][47] | slot[47] | rst),
      .test_enable (scan_en),
      .clk_out     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= slot_in[pc];
    end

    assign tsv_slot[pc] = slot;
  end

  // Return selects run on their bus clock, which stops only when the wheel is empty
  for (genvar bus = 0; bus < 4; bus++) begin : g_ret
    logic       ret_vld;
    logic [1:0] ret_sel;

    always_ff @(posedge bus_clk[bus]) begin
      if (rst) begin
        ret_vld <= 1'b0;
        ret_sel <= '0;
      end else begin
        ret_vld <= ret_vld_in[bus];
        ret_sel <= ret_sel_in[bus];
      end
    end

    assign tsv_ret_vld[bus] = ret_vld;
    assign tsv_ret_sel[bus] = ret_sel;
  end

endmodule
