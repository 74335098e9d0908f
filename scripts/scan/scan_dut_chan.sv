// Partition in shift mode, functional clocks held low

module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  cseq_chan u_chan (
    .ch_clk    (1'b0),
    .core_clk  (1'b0),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
