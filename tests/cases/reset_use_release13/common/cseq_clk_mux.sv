// Functional or test clock select built from named kit cells

module cseq_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The clock definitions and case analysis name u_ao/Y, so both cells stay
  // instantiated by hand.
  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_ao (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
