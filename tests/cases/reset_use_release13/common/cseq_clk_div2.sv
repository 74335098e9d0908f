// Divide by two, held low in reset

module cseq_clk_div2 (
  input  logic clk_in,
  input  logic rst,
  output logic clk_out
);

  logic divided;

  // The clock is taken from QN, so reset drives D to 1 to hold it low. The generated clock is
  // defined on u_buf/Y, not on the flop.
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk_in),
    .D   (rst | divided),
    .QN  (divided)
  );

  BUFx4_ASAP7_75t_R u_buf (
    .A (divided),
    .Y (clk_out)
  );

endmodule
