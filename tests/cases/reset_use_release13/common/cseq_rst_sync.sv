// Reset synchronizer: asynchronous assertion, release after two edges

module cseq_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // The only flops of the design with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode holds every reset released
  assign rst_out = ~stage2 & ~test_mode;

endmodule
