Bench step: exits from power-down in which one PC's read reaches the partition's port while a burst of writes holds the other PC's PDX three or more cycles back, and make bench-read-gate-check.

diff --git a/tb/bench.mk b/tb/bench.mk
index 61729c6..2269405 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -74,6 +74,25 @@ bench-port-gate-check:
 	grep -q '^BENCH FAIL: PC[0-9]*: REF of bank [0-9]*, but target row [0-9]* has been pending since cycle' $(BENCH_PORT_GATE_DIR)/spoiled.log
 	@echo "bench-port-gate-check: passes on the RTL, fails on the port gates without the activate term"
 
+# Read-gate check of the bench: the powerdown run must pass on the RTL and fail
+# on a copy whose bus port gates do not open for a read request at a partition port
+
+BENCH_READ_GATE_DIR ?= $(BUILD)/bench_read_gate_check
+
+.PHONY: bench-read-gate-check
+bench-read-gate-check:
+	rm -rf $(BENCH_READ_GATE_DIR) && mkdir -p $(BENCH_READ_GATE_DIR)
+	sed 's/ | (|rsv_req_vld\[4\*bus +: 4\])//' rtl/top/top_clk_rst.sv > $(BENCH_READ_GATE_DIR)/top_clk_rst.sv
+	test $$(diff rtl/top/top_clk_rst.sv $(BENCH_READ_GATE_DIR)/top_clk_rst.sv | grep -c '^>') -eq 1
+	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_READ_GATE_DIR)/rtl.f
+	sed 's|^rtl/top/top_clk_rst.sv$$|$(BENCH_READ_GATE_DIR)/top_clk_rst.sv|' $(BENCH_READ_GATE_DIR)/rtl.f > $(BENCH_READ_GATE_DIR)/spoiled.f
+	grep -qx '$(BENCH_READ_GATE_DIR)/top_clk_rst.sv' $(BENCH_READ_GATE_DIR)/spoiled.f
+	$(BENCH_SIMULATE) -f $(BENCH_READ_GATE_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_READ_GATE_DIR)/rtl.log 2>&1 || true
+	grep -q '^BENCH PASS' $(BENCH_READ_GATE_DIR)/rtl.log
+	$(BENCH_SIMULATE) -f $(BENCH_READ_GATE_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_READ_GATE_DIR)/spoiled.log 2>&1 || true
+	grep -q '^BENCH FAIL: PC[0-9]*: column op 1 bank [0-9]* (command [0-9]*) never reached the slot' $(BENCH_READ_GATE_DIR)/spoiled.log
+	@echo "bench-read-gate-check: passes on the RTL, fails on the port gates without the request term"
+
 # Every run of the bench's run list on the RTL, one log a run, one run at a time
 
 BENCH_RTL_DIR ?= $(BUILD)/bench_rtl
diff --git a/tb/cseq_tb.sv b/tb/cseq_tb.sv
index e9eca70..e09ed18 100644
--- a/tb/cseq_tb.sv
+++ b/tb/cseq_tb.sv
@@ -1162,6 +1162,7 @@ module cseq_tb;
     exit_at_txp(15);
     exit_at_txp(6);
     exit_pc_ahead();
+    exit_read_ahead();
     u_axi.set_field(F_TXP, 8);
     check_all_counters();
   endtask
@@ -1368,6 +1369,127 @@ module cseq_tb;
     u_axi.set_field(F_THRESHOLD, 1000);
   endtask
 
+  // One channel of each pair leaves power-down while the other stays down,
+  // with an ACT and a read to one PC in the second word behind the PDX and an
+  // ACT and a burst of writes to the other PC right after. The writes reach
+  // the other PC's column queue in consecutive cycles, and each one holds its
+  // row queue for a cycle, so its PDX issues three or more cycles after the
+  // first PC's. The read waits for its ACT to leave the row queue, so its
+  // request reaches the partition's port three cycles after the ACT issues,
+  // when the tracker's port register is empty again. At tXP 2 the top then
+  // still sees both channels of the pair in power-down, and only the request
+  // itself can open the bus's port gate.
+  task automatic exit_read_ahead();
+    int channel[4], reader[4];
+    int bank[4][2];
+    int at, p, skew, found, writes, reads;
+    int skew_min, skew_max;
+    longint start, exit_hc[4];
+    u_axi.set_field(F_TXP, 2);
+    wait_core(12);
+    all_modes(HOST_SCRIPT);
+
+    // Bus b wakes channel 2b or 2b + 1, reading on PC 0 for buses 0 and 1
+    for (int b = 0; b < 4; b++) begin
+      channel[b] = 2 * b + b % 2;
+      reader[b] = b / 2;
+      push_word(channel[b] ^ 1, row_word(ROW_PDE, 0, 0, 0), '0);
+    end
+    wait_scripts();
+    for (int b = 0; b < 4; b++)
+      wait_pd(channel[b] ^ 1, 1, 400);
+    wait_core(16);
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_POWERDOWN;
+    skew_min = 1000;
+    skew_max = 0;
+    reads = 0;
+    for (int b = 0; b < 4; b++)
+      reads -= rd_issued[2 * channel[b] + reader[b]];
+
+    for (writes = 4; writes <= 6; writes++) begin
+      for (int b = 0; b < 4; b++)
+        plan(channel[b], 0, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
+      run_plans();
+      for (int b = 0; b < 4; b++)
+        wait_pd(channel[b], 1, 400);
+      wait_core(16);
+
+      // Exit 50 cycles after a window start of PC 0, with both gates closed
+      for (int b = 0; b < 4; b++) begin
+        port_state[channel[b]] = PORT_POWERDOWN;
+        exit_hc[b] = 0;
+        for (int k = 0; k < 16; k++) begin
+          start = next_window_start(channel[b], 0, k, 30);
+          if (start != 0 && (exit_hc[b] == 0 || start + 50 < exit_hc[b]))
+            exit_hc[b] = start + 50;
+        end
+        for (int pc = 0; pc < 2; pc++) begin
+          found = 0;
+          for (int k = 0; k < 16 && !found; k++)
+            if (!busy(channel[b], pc, (k + writes) % 16, host_hc[channel[b]], exit_hc[b] + 120)) begin
+              bank[b][pc] = (k + writes) % 16;
+              found = 1;
+            end
+          if (!found)
+            fail($sformatf("powerdown: bench found no free bank of PC%0d for the exit", 2 * channel[b] + pc));
+        end
+        at = int'(exit_hc[b] - host_hc[channel[b]]) - 1;
+        if (at < 2) begin
+          fail($sformatf("powerdown: bench left no time for the exit of channel %0d", channel[b]));
+          continue;
+        end
+
+        // PDX, then the read with its ACT, then the writes
+        plan(channel[b], at, make_word(row_word(ROW_PDX, 0, 0, 0), '0));
+        plan(channel[b], at + 2, with_state(make_word(row_word(ROW_ACT, reader[b], bank[b][reader[b]], 800 + writes),
+                                                      col_word(COL_RD, reader[b], bank[b][reader[b]], writes, 0)),
+                                            PORT_OPEN));
+        plan(channel[b], at + 3, make_word(row_word(ROW_ACT, 1 - reader[b], bank[b][1 - reader[b]], 900 + writes), '0));
+        for (int w = 0; w < writes; w++)
+          plan(channel[b], at + 3 + w, make_word('0, col_word(COL_WR, 1 - reader[b], bank[b][1 - reader[b]], w,
+                                                              16'h00ff << w)));
+      end
+      run_plans();
+      for (int b = 0; b < 4; b++)
+        wait_pd(channel[b], 0, 200);
+      wait_core(4);
+
+      for (int b = 0; b < 4; b++) begin
+        p = 2 * channel[b] + reader[b];
+        skew = int'(last_pdx_cyc[p ^ 1] - last_pdx_cyc[p]);
+        if (pdx_next_cmd[p] != SLOT_ACT || pdx_next_gap[p] != 2)
+          fail($sformatf("powerdown: PC%0d: first command after PDX was %0d after %0d cycles, expected the ACT at tXP 2",
+                         p, pdx_next_cmd[p], pdx_next_gap[p]));
+        if (skew < 3)
+          fail($sformatf("powerdown: PC%0d issued its PDX %0d cycles after PC%0d, expected 3 or more", p ^ 1, skew, p));
+        if (skew < skew_min)
+          skew_min = skew;
+        if (skew > skew_max)
+          skew_max = skew;
+      end
+      drain(100);
+    end
+
+    // The other channels come up
+    for (int b = 0; b < 4; b++)
+      push_word(channel[b] ^ 1, row_word(ROW_PDX, 0, 0, 0), '0);
+    wait_scripts();
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_UNSURE;
+    for (int b = 0; b < 4; b++)
+      wait_pd(channel[b] ^ 1, 0, 200);
+    wait_core(16);
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_OPEN;
+    for (int b = 0; b < 4; b++)
+      reads += rd_issued[2 * channel[b] + reader[b]];
+    if (reads != 12)
+      fail($sformatf("powerdown: %0d reads issued after the exits with a read ahead, expected 12", reads));
+    $display("powerdown: 12 exits at tXP 2 with a read behind the ACT of one PC, the other PC's PDX %0d to %0d cycles later; %0d reads issued",
+             skew_min, skew_max, reads);
+  endtask
+
   // Resets
 
   int accesses_done;
