Bench step of release 1.1: exits from power-down with one PC a cycle or two ahead, where every ACT behind the exit must reach its tracker, and make bench-port-gate-check.

diff --git a/tb/bench.mk b/tb/bench.mk
index c1d67ed..61729c6 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -55,6 +55,25 @@ bench-rfc-check:
 	grep -q '^BENCH FAIL: PC[0-9]*: ACT after [0-9]* cycles, tRFC needs' $(BENCH_RFC_DIR)/spoiled.log
 	@echo "bench-rfc-check: fails on the copy whose bank 5 skips the tRFC load"
 
+# Port-gate check of the bench: the powerdown run must pass on the RTL and fail
+# on a copy whose bus port gates do not open for an activate at a partition port
+
+BENCH_PORT_GATE_DIR ?= $(BUILD)/bench_port_gate_check
+
+.PHONY: bench-port-gate-check
+bench-port-gate-check:
+	rm -rf $(BENCH_PORT_GATE_DIR) && mkdir -p $(BENCH_PORT_GATE_DIR)
+	sed 's/ | (|act_vld\[4\*bus +: 4\])//' rtl/top/top_clk_rst.sv > $(BENCH_PORT_GATE_DIR)/top_clk_rst.sv
+	test $$(diff rtl/top/top_clk_rst.sv $(BENCH_PORT_GATE_DIR)/top_clk_rst.sv | grep -c '^>') -eq 1
+	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_PORT_GATE_DIR)/rtl.f
+	sed 's|^rtl/top/top_clk_rst.sv$$|$(BENCH_PORT_GATE_DIR)/top_clk_rst.sv|' $(BENCH_PORT_GATE_DIR)/rtl.f > $(BENCH_PORT_GATE_DIR)/spoiled.f
+	grep -qx '$(BENCH_PORT_GATE_DIR)/top_clk_rst.sv' $(BENCH_PORT_GATE_DIR)/spoiled.f
+	$(BENCH_SIMULATE) -f $(BENCH_PORT_GATE_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_PORT_GATE_DIR)/rtl.log 2>&1 || true
+	grep -q '^BENCH PASS' $(BENCH_PORT_GATE_DIR)/rtl.log
+	$(BENCH_SIMULATE) -f $(BENCH_PORT_GATE_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_PORT_GATE_DIR)/spoiled.log 2>&1 || true
+	grep -q '^BENCH FAIL: PC[0-9]*: REF of bank [0-9]*, but target row [0-9]* has been pending since cycle' $(BENCH_PORT_GATE_DIR)/spoiled.log
+	@echo "bench-port-gate-check: passes on the RTL, fails on the port gates without the activate term"
+
 # Every run of the bench's run list on the RTL, one log a run, one run at a time
 
 BENCH_RTL_DIR ?= $(BUILD)/bench_rtl
diff --git a/tb/cseq_tb.sv b/tb/cseq_tb.sv
index 6d97b70..e9eca70 100644
--- a/tb/cseq_tb.sv
+++ b/tb/cseq_tb.sv
@@ -1161,6 +1161,7 @@ module cseq_tb;
     u_axi.check(ADDR_STATUS);
     exit_at_txp(15);
     exit_at_txp(6);
+    exit_pc_ahead();
     u_axi.set_field(F_TXP, 8);
     check_all_counters();
   endtask
@@ -1225,6 +1226,148 @@ module cseq_tb;
     drain(100);
   endtask
 
+  // An unused tracker entry of PC p, so that a pair of ACTs to the row gives
+  // exactly one target at threshold 2
+  function automatic int fresh_row(int p, int bank, int first);
+    int index;
+    for (int row = first; row < first + 512; row++) begin
+      index = trk_index(bank, row, cfg_cur[F_SEED]);
+      if (trk_count[p][index] == 0 && !trk_unsure[p][index])
+        return row;
+    end
+    fail($sformatf("powerdown: bench found no unused tracker entry of PC%0d bank %0d", p, bank));
+    return first;
+  endfunction
+
+  // One channel of each pair leaves power-down while the other stays down.
+  // The exit is placed around a window start of one of its PCs, whose gate
+  // the refresh has opened, so that PC issues its PDX one or two cycles ahead
+  // of the other. At tXP 2 its ACT then reaches the partition's port before
+  // the top sees the channel up, with the bus's port registers idle. At
+  // threshold 2 every ACT behind a PDX is the second to an unused tracker
+  // entry, so the bank's next window must carry RFM with that row, and an
+  // ACT that the top's port registers miss leaves REF there instead.
+  task automatic exit_pc_ahead();
+    int channel[4], early[4];
+    int bank[4][2], row[4][2];
+    int skew_count[4];
+    int at, p, skew, rfm_before, rfms;
+    longint start, first, exit_hc[4];
+    bit one_ahead[4];
+    u_axi.set_field(F_TXP, 2);
+    u_axi.set_field(F_THRESHOLD, 2);
+    wait_core(12);
+    all_modes(HOST_SCRIPT);
+
+    // Bus b wakes channel 2b or 2b + 1, ahead on PC 0 for buses 0 and 1
+    for (int b = 0; b < 4; b++) begin
+      channel[b] = 2 * b + b % 2;
+      early[b] = b / 2;
+      one_ahead[b] = 0;
+      push_word(channel[b] ^ 1, row_word(ROW_PDE, 0, 0, 0), '0);
+    end
+    wait_scripts();
+    for (int b = 0; b < 4; b++)
+      wait_pd(channel[b] ^ 1, 1, 400);
+    wait_core(16);
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_POWERDOWN;
+    for (int i = 0; i < 4; i++)
+      skew_count[i] = 0;
+    rfm_before = 0;
+    for (int b = 0; b < 4; b++)
+      rfm_before += rfm_count[2 * channel[b]] + rfm_count[2 * channel[b] + 1];
+
+    for (int delta = -3; delta <= 3; delta++) begin
+      // First ACT of each pair, then PDE
+      for (int b = 0; b < 4; b++) begin
+        exit_hc[b] = 0;
+        for (int k = 0; k < 16; k++) begin
+          start = next_window_start(channel[b], early[b], k, 140);
+          if (start != 0 && (exit_hc[b] == 0 || start + delta < exit_hc[b]))
+            exit_hc[b] = start + delta;
+        end
+        for (int pc = 0; pc < 2; pc++) begin
+          p = 2 * channel[b] + pc;
+          bank[b][pc] = 0;
+          first = 0;
+          for (int k = 0; k < 16; k++) begin
+            start = next_window_start(channel[b], pc, k, int'(exit_hc[b] - host_hc[channel[b]]) + 40);
+            if (start != 0 && (first == 0 || start < first)) begin
+              first = start;
+              bank[b][pc] = k;
+            end
+          end
+          if (busy(channel[b], pc, bank[b][pc], host_hc[channel[b]], exit_hc[b] + 6) || trk_pend[p][bank[b][pc]])
+            fail($sformatf("powerdown: bench found PC%0d bank %0d not free for the exit at tXP 2", p, bank[b][pc]));
+          row[b][pc] = fresh_row(p, bank[b][pc], 4000 + 600 * pc + 40 * (delta + 3));
+          plan(channel[b], pc, make_word(row_word(ROW_ACT, pc, bank[b][pc], row[b][pc]), '0));
+        end
+        plan(channel[b], 3, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
+      end
+      run_plans();
+      for (int b = 0; b < 4; b++)
+        wait_pd(channel[b], 1, 400);
+      wait_core(16);
+
+      // PDX, and the second ACT of each pair right behind it
+      for (int b = 0; b < 4; b++) begin
+        port_state[channel[b]] = PORT_POWERDOWN;
+        at = int'(exit_hc[b] - host_hc[channel[b]]) - 1;
+        if (at < 2) begin
+          fail($sformatf("powerdown: bench left no time for the exit of channel %0d", channel[b]));
+          continue;
+        end
+        plan(channel[b], at, make_word(row_word(ROW_PDX, 0, 0, 0), '0));
+        plan(channel[b], at + 2, with_state(make_word(row_word(ROW_ACT, early[b], bank[b][early[b]],
+                                                               row[b][early[b]]), '0), PORT_OPEN));
+        plan(channel[b], at + 3, make_word(row_word(ROW_ACT, 1 - early[b], bank[b][1 - early[b]],
+                                                    row[b][1 - early[b]]), '0));
+      end
+      run_plans();
+      for (int b = 0; b < 4; b++)
+        wait_pd(channel[b], 0, 200);
+      wait_core(4);
+
+      for (int b = 0; b < 4; b++) begin
+        p = 2 * channel[b] + early[b];
+        skew = int'(last_pdx_cyc[p ^ 1] - last_pdx_cyc[p]);
+        if (pdx_next_cmd[p] != SLOT_ACT || pdx_next_gap[p] != 2)
+          fail($sformatf("powerdown: PC%0d: first command after PDX was %0d after %0d cycles, expected the ACT at tXP 2",
+                         p, pdx_next_cmd[p], pdx_next_gap[p]));
+        skew_count[skew >= 0 && skew <= 2 ? skew : 3]++;
+        if (skew == 1)
+          one_ahead[b] = 1;
+      end
+    end
+
+    // The last targets meet their windows, then every channel comes up
+    wait_core(cfg_cur[F_REF_INT] + cfg_cur[F_REF_WIN] + 24);
+    for (int b = 0; b < 4; b++) begin
+      if (!one_ahead[b])
+        fail($sformatf("powerdown: no exit of channel %0d left PC%0d exactly one cycle ahead", channel[b],
+                       2 * channel[b] + early[b]));
+      push_word(channel[b] ^ 1, row_word(ROW_PDX, 0, 0, 0), '0);
+    end
+    wait_scripts();
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_UNSURE;
+    for (int b = 0; b < 4; b++)
+      wait_pd(channel[b] ^ 1, 0, 200);
+    wait_core(16);
+    for (int b = 0; b < 4; b++)
+      port_state[channel[b] ^ 1] = PORT_OPEN;
+    rfms = -rfm_before;
+    for (int b = 0; b < 4; b++)
+      rfms += rfm_count[2 * channel[b]] + rfm_count[2 * channel[b] + 1];
+    if (rfms != 2 * 4 * 7)
+      fail($sformatf("powerdown: %0d RFM after the exits at tXP 2, expected %0d", rfms, 2 * 4 * 7));
+    $display("powerdown: 28 exits at tXP 2 beside a channel in power-down, one PC ahead by one cycle in %0d, by two in %0d, by none in %0d, otherwise in %0d; %0d RFM",
+             skew_count[1], skew_count[2], skew_count[0], skew_count[3], rfms);
+    drain(100);
+    u_axi.set_field(F_THRESHOLD, 1000);
+  endtask
+
   // Resets
 
   int accesses_done;
diff --git a/tb/cseq_tb_pkg.sv b/tb/cseq_tb_pkg.sv
index e00eb80..34f559d 100644
--- a/tb/cseq_tb_pkg.sv
+++ b/tb/cseq_tb_pkg.sv
@@ -209,6 +209,7 @@ package cseq_tb_pkg;
   int         wr_issued[16];
   bit         overflow_drop_seen;
   bit         pdx_follow[16];
+  longint     last_pdx_cyc[16];
   longint     pdx_next_gap[16];
   int         pdx_next_cmd[16];
   int         act_ref_gap[16][16];
diff --git a/tb/tb_core_die.sv b/tb/tb_core_die.sv
index 676c6a4..db4052c 100644
--- a/tb/tb_core_die.sv
+++ b/tb/tb_core_die.sv
@@ -275,6 +275,7 @@ module tb_core_die (
         in_pd = 0;
         pc_in_pd[PC] = 0;
         last_pdx = core_cyc;
+        last_pdx_cyc[PC] = core_cyc;
         pdx_follow[PC] = 1;
       end
     endcase
