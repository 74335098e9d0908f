// Clock roots, root gates and reset synchronizers of the partition

module chan_clk_rst (
  input  logic       ch_clk,
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       ch_rst_n,
  input  logic       ch_gate_enable,
  input  logic [1:0] core_gate_enable,
  output logic       ch_clk_root,
  output logic       ch_clk_gated,
  output logic       core_clk_root,
  output logic [1:0] core_clk_gated,
  output logic       ch_rst,
  output logic       ch_rst_core
);

  logic shift_enable;

  assign shift_enable = test_mode & scan_en;

  // roots
  cseq_clk_mux u_ch_mux (
    .clk_func  (ch_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ch_clk_root)
  );

  cseq_clk_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // root gates
  cseq_clk_gate u_ch_gate (
    .clk_in      (ch_clk_root),
    .enable      (ch_gate_enable),
    .test_enable (shift_enable),
    .clk_out     (ch_clk_gated)
  );

  cseq_clk_gate u_core_gate0 (
    .clk_in      (core_clk_root),
    .enable      (core_gate_enable[0]),
    .test_enable (shift_enable),
    .clk_out     (core_clk_gated[0])
  );

  cseq_clk_gate u_core_gate1 (
    .clk_in      (core_clk_root),
    .enable      (core_gate_enable[1]),
    .test_enable (shift_enable),
    .clk_out     (core_clk_gated[1])
  );

  // channel reset in both clocks
  cseq_rst_sync u_ch_rst (
    .clk       (ch_clk_root),
    .rst_n_in  (ch_rst_n),
    .test_mode (test_mode),
    .rst_out   (ch_rst)
  );

  cseq_rst_sync u_ch_rst_core (
    .clk       (core_clk_root),
    .rst_n_in  (ch_rst_n),
    .test_mode (test_mode),
    .rst_out   (ch_rst_core)
  );

endmodule
