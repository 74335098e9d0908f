// Scan shift test of a level's netlist, every chain at once

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Expected length and polarity from the netlist trace, 0 for a chain it could not follow
  int phase;
  int expected_length [CHAINS];
  int expected_invert [CHAINS];

  // Stimulus per rising edge, and scan_out as the tester sees it just before that edge
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  int total;
  int failed;

  initial begin
    if (!$value$plusargs("phase=%d", phase) || phase < 2) begin
      $display("scan: FAIL, no +phase given");
      $error("no phase");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected_length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), expected_invert[k])) begin
        $display("scan: FAIL, no expectation given for chain %0d", k);
        $error("no expectation");
        $finish;
      end
      lfsr[k] = 32'h1357_9BDF ^ (32'h0101_0101 << k);
    end

    // A flush of 0s, a flush of 1s, then a pseudo-random run twice as long, one LFSR per chain
    total = 4 * phase;
    sent = new[total];
    seen = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < phase) begin
          sent[cycle][k] = 1'b0;
        end else if (cycle < 2 * phase) begin
          sent[cycle][k] = 1'b1;
        end else begin
          lfsr[k] = lfsr_step(lfsr[k]);
          sent[cycle][k] = lfsr[k][0];
        end
      end
    end

    // 100 MHz scan clock. Inputs change in the low phase and outputs are strobed 1 ns before the edge.
    #10;
    for (int cycle = 0; cycle < total; cycle++) begin
      scan_in = sent[cycle];
      #4;
      seen[cycle] = scan_out;
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(k);
    end
    if (failed == 0) begin
      $display("scan: pass, %0d chains, %0d scan_clk cycles", CHAINS, total);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // The output is seen[n] = sent[n - length] ^ invert. The flush of 0s gives the polarity, the first
  // edge of the flush of 1s the length, and every later cycle must then match.
  task automatic check_chain(int k);
    logic settled;
    int   length;
    int   mismatches;
    int   first_mismatch;

    settled = seen[phase][k];
    if ($isunknown(settled)) begin
      $display("scan: chain %0d FAIL, scan_out[%0d] is %b after %0d cycles of 0s", k, k, settled, phase);
      failed++;
      return;
    end
    length = -1;
    for (int cycle = phase; cycle < total; cycle++) begin
      if (seen[cycle][k] !== settled) begin
        length = cycle - phase;
        break;
      end
    end
    if (length < 0) begin
      $display("scan: chain %0d FAIL, scan_out[%0d] stuck at %b, the flush of 1s never arrives", k, k, settled);
      failed++;
      return;
    end

    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = length; cycle < total; cycle++) begin
      if (seen[cycle][k] !== (sent[cycle - length][k] ^ settled)) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    if (mismatches != 0) begin
      $display("scan: chain %0d FAIL, length %0d, %0d mismatches from cycle %0d on", k, length, mismatches,
               first_mismatch);
      failed++;
    end else if (length != expected_length[k] || settled != expected_invert[k]) begin
      $display("scan: chain %0d FAIL, length %0d %s, the netlist traces %0d %s", k, length,
               settled ? "inverting" : "non-inverting", expected_length[k],
               expected_invert[k] ? "inverting" : "non-inverting");
      failed++;
    end else begin
      $display("scan: chain %0d pass, length %0d, %s", k, length, settled ? "inverting" : "non-inverting");
    end
  endtask

endmodule
