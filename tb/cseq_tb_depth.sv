// Queue depth of the partitions for the depth check of the bench
`timescale 1ns/1ps

// A second top beside cseq_tb. It sets QUEUE_DEPTH of all eight partitions,
// which cseq_top instantiates at their default of 8, to 12, the largest depth
// that the specification allows. At 12 the queues' pointer code is cut from
// the middle of the reflected Gray code with a nonzero offset, which depth 8
// never uses. Sign-off's bench may not override a parameter, so only
// make bench-depth-check compiles this file.

module cseq_tb_depth;

  localparam int DEPTH = 12;

  defparam cseq_tb.dut.u_chan0.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan1.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan2.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan3.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan4.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan5.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan6.QUEUE_DEPTH = DEPTH;
  defparam cseq_tb.dut.u_chan7.QUEUE_DEPTH = DEPTH;

endmodule
