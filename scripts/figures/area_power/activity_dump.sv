// Switching activity of the design under the bench, over one window
`timescale 1ns/1ps

module activity_dump;
  string dump_file;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $display("activity_dump: +dump_file, +dump_from_ns and +dump_to_ns are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, cseq_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("activity_dump: %s holds %0.1f to %0.1f ns", dump_file, from_ns, to_ns);
    $finish;
  end
endmodule
