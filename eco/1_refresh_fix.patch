Refresh fix of release 1.1: a refresh waits only for column words that no older row word holds, and one cycle after a row word is discarded; the bench's powerdown and refresh steps that fail without it.

diff --git a/rtl/chan/chan_bank_seq.sv b/rtl/chan/chan_bank_seq.sv
index e8dac3d..99d892e 100644
--- a/rtl/chan/chan_bank_seq.sv
+++ b/rtl/chan/chan_bank_seq.sv
@@ -178,9 +178,6 @@ module chan_bank_seq #(
     col_queue_banks_next = '0;
     for (int i = 0; i < DEPTH; i++) begin
       col_wild = col_entries[i][0];
-      if (col_visible[i]) begin
-        col_queue_banks_next[col_entries[i][36:33]] = 1'b1;
-      end
       for (int j = 0; j < DEPTH; j++) begin
         row_wild  = row_entries[j][0] | row_entries[j][31];
         age       = col_entries[i][9:1] - row_entries[j][9:1];
@@ -193,6 +190,13 @@ module chan_bank_seq #(
           row_blocked_next[j] = 1'b1;
         end
       end
+
+      // A column word that an older row word holds is left out of the
+      // refresh's bank mask. That row word can be a PDE, or an ACT or PRE that
+      // waits for the refresh, so waiting for the column word would deadlock.
+      if (col_visible[i] && !col_blocked_next[i]) begin
+        col_queue_banks_next[col_entries[i][36:33]] = 1'b1;
+      end
     end
   end
 
@@ -231,9 +235,13 @@ module chan_bank_seq #(
   logic ref_clear;
   logic ref_pre_go;
   logic ref_cmd_go;
+  logic row_discarded;
 
+  // The bank mask lags the queues by a cycle. An issued row word holds the
+  // refresh for longer through its bank's timers, but a discarded one does
+  // not, so we wait one cycle after a discard for the column words it held.
   assign ref_clear  = ref_active & ref_behind & ~col_queue_banks[ref_bank] &
-                      ~busy_banks[ref_bank] & (xp_wait == 4'd0);
+                      ~busy_banks[ref_bank] & (xp_wait == 4'd0) & ~row_discarded;
   assign ref_pre_go = ref_clear & bank_open[ref_bank] & pre_ready[ref_bank];
   assign ref_cmd_go = ref_clear & ~bank_open[ref_bank] & act_ready[ref_bank];
 
@@ -568,9 +576,11 @@ module chan_bank_seq #(
       ref_reached   <= 1'b0;
       ref_done      <= 1'b0;
       ref_done_bank <= '0;
+      row_discarded <= 1'b0;
     end else begin
       ref_done      <= issue_ref;
       ref_done_bank <= issue_ref ? ref_bank : 4'd0;
+      row_discarded <= row_discard;
       if (ref_start) begin
         ref_active  <= 1'b1;
         ref_bank    <= ref_select;
diff --git a/tb/bench.mk b/tb/bench.mk
index e35ba8a..c1d67ed 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -54,3 +54,19 @@ bench-rfc-check:
 	$(BENCH_SIMULATE) -f $(BENCH_RFC_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=refresh > $(BENCH_RFC_DIR)/spoiled.log 2>&1 || true
 	grep -q '^BENCH FAIL: PC[0-9]*: ACT after [0-9]* cycles, tRFC needs' $(BENCH_RFC_DIR)/spoiled.log
 	@echo "bench-rfc-check: fails on the copy whose bank 5 skips the tRFC load"
+
+# Every run of the bench's run list on the RTL, one log a run, one run at a time
+
+BENCH_RTL_DIR ?= $(BUILD)/bench_rtl
+BENCH_RUNS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)
+
+.PHONY: bench-rtl
+bench-rtl:
+	rm -rf $(BENCH_RTL_DIR) && mkdir -p $(BENCH_RTL_DIR)
+	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_RTL_DIR)/rtl.f
+	@for run in $(BENCH_RUNS); do \
+	    $(BENCH_SIMULATE) -f $(BENCH_RTL_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=$$run \
+	        > $(BENCH_RTL_DIR)/$$run.log 2>&1; \
+	    echo "$$run: $$(grep -h '^BENCH' $(BENCH_RTL_DIR)/$$run.log || echo 'no verdict')"; \
+	done | tee $(BENCH_RTL_DIR)/summary.txt
+	test $$(grep -c ': BENCH PASS$$' $(BENCH_RTL_DIR)/summary.txt) -eq $(words $(BENCH_RUNS))
diff --git a/tb/cseq_ref_model.sv b/tb/cseq_ref_model.sv
index 5bd7d89..0412736 100644
--- a/tb/cseq_ref_model.sv
+++ b/tb/cseq_ref_model.sv
@@ -43,6 +43,25 @@ package cseq_ref_model;
     return WHY_NONE;
   endfunction
 
+  // A host row command that arrives after a window start waits for the
+  // refresh, so it finds the bank closed even while the refresh still waits
+  // for tRP, and the refresh then leaves the bank as that command set it
+  localparam int REF_NONE = 0;
+  localparam int REF_AHEAD = 1;
+  localparam int REF_PASSED = 2;
+  int refresh_state[16][16];
+
+  function automatic void refresh_window(int p, int bank);
+    refresh_state[p][bank] = REF_AHEAD;
+  endfunction
+
+  function automatic void refresh_before_row(int p, int bank);
+    if (refresh_state[p][bank] == REF_AHEAD) begin
+      model_open[p][bank] = 0;
+      refresh_state[p][bank] = REF_PASSED;
+    end
+  endfunction
+
   // Host-order processing of one accepted command of PC p
   function automatic void host_order(int p, bit is_col, int op, int bank, int row, int col, int mask, longint capture_ps);
     entry_t e;
@@ -78,6 +97,8 @@ package cseq_ref_model;
         count_event(channel, EVT_PERR);
       end
     end else begin
+      if (op == ROW_ACT || op == ROW_PRE)
+        refresh_before_row(p, bank);
       case (op)
         ROW_ACT: begin
           if (model_open[p][bank]) begin
@@ -297,7 +318,9 @@ package cseq_ref_model;
 
   // A refresh closes its bank in host order; the host keeps the bank idle around it
   function automatic void refresh_done(int p, int bank);
-    model_open[p][bank] = 0;
+    if (refresh_state[p][bank] != REF_PASSED)
+      model_open[p][bank] = 0;
+    refresh_state[p][bank] = REF_NONE;
   endfunction
 
   // The old interval runs on to the first window start of PC 0 after the
@@ -498,6 +521,7 @@ package cseq_ref_model;
       for (int k = 0; k < 16; k++) begin
         model_lost[2*channel+pc][k] = 1;
         model_open[2*channel+pc][k] = 0;
+        refresh_state[2*channel+pc][k] = REF_NONE;
       end
     end
   endfunction
@@ -517,6 +541,7 @@ package cseq_ref_model;
       for (int k = 0; k < 16; k++) begin
         model_open[p][k] = 0;
         model_lost[p][k] = 0;
+        refresh_state[p][k] = REF_NONE;
       end
     end
     for (int b = 0; b < 4; b++)
diff --git a/tb/cseq_tb.sv b/tb/cseq_tb.sv
index 54ea4ba..6d97b70 100644
--- a/tb/cseq_tb.sv
+++ b/tb/cseq_tb.sv
@@ -1016,11 +1016,64 @@ module cseq_tb;
     status_pd = 8'h00;
   endtask
 
+  // On every channel, ACT to PC 0 bank k 40 cycles before bank k's window,
+  // then PDE, then a read to bank k that the host should not have sent. The
+  // PDE still waits at the head of the row queue to close bank k when the
+  // window starts, and the read waits behind the PDE. The refresh must not
+  // wait for the read, the channel must enter power-down, and the read is
+  // discarded and counted as a protocol error.
+  task automatic pde_read_behind();
+    longint start, first;
+    int bank, at;
+    all_modes(HOST_SCRIPT);
+    for (int c = 0; c < num_channels; c++) begin
+      first = 0;
+      bank = 0;
+      for (int k = 0; k < 16; k++) begin
+        start = next_window_start(c, 0, k, 60);
+        if (start != 0 && (first == 0 || start < first)) begin
+          first = start;
+          bank = k;
+        end
+      end
+      at = int'(first - host_hc[c]) - 41;
+      plan(c, at, make_word(row_word(ROW_ACT, 0, bank, 90 + c), '0));
+      plan(c, at + 1, make_word(row_word(ROW_PDE, 0, 0, 0), '0));
+      plan(c, at + 2, make_word('0, col_word(COL_RD, 0, bank, 3, 0)));
+    end
+    run_plans();
+    for (int c = 0; c < num_channels; c++)
+      wait_pd(c, 1, 600);
+    wait_core(16);
+    for (int c = 0; c < num_channels; c++)
+      port_state[c] = PORT_POWERDOWN;
+    status_pd = 8'hff;
+    u_axi.check(ADDR_STATUS);
+
+    // Two more windows of every PC while down
+    wait_core(2 * cfg_cur[F_REF_INT] + cfg_cur[F_REF_WIN]);
+    for (int c = 0; c < num_channels; c++)
+      push_word(c, row_word(ROW_PDX, 0, 0, 0), '0);
+    wait_scripts();
+    for (int c = 0; c < num_channels; c++)
+      port_state[c] = PORT_UNSURE;
+    for (int c = 0; c < num_channels; c++)
+      wait_pd(c, 0, 200);
+    wait_core(16);
+    for (int c = 0; c < num_channels; c++)
+      port_state[c] = PORT_OPEN;
+    status_pd = 8'h00;
+    drain(20);
+    check_all_counters();
+    $display("powerdown: every channel entered power-down with a read behind its PDE, which was counted");
+  endtask
+
   task automatic run_powerdown();
     int refreshes, ref_bank;
     longint ref_cycle, act_wait;
     do_reset();
     pde_at_window();
+    pde_read_behind();
     all_modes(HOST_RANDOM);
     wait_core(800);
 
@@ -1077,7 +1130,12 @@ module cseq_tb;
     push_word(3, row_word(ROW_ACT, 0, ref_bank, 77), '0);
     wait_scripts();
     idle_rule_check = 1;
-    push_nops(3, 150);
+
+    // The reads wait for the end of the bank's idle span, however long the exit took
+    do begin
+      @(negedge core_clk);
+      refresh_spans(3);
+    end while (busy(3, 0, ref_bank, host_hc[3], host_hc[3] + 4));
     push_word(3, '0, col_word(COL_RD, 0, ref_bank, 5, 0));
     push_nops(3, 1);
     push_word(3, '0, col_word(COL_RD, 0, ref_bank, 6, 0));
@@ -1739,6 +1797,7 @@ module cseq_tb;
       drain(700);
     end
     u_axi.set_field(F_TCCD, 2);
+    window_pair();
     check_all_counters();
     short_interval();
     check_all_counters();
@@ -1904,6 +1963,77 @@ module cseq_tb;
     return found;
   endfunction
 
+  // On both PCs of every channel, bank k is opened 40 cycles before its
+  // window, and the host breaks the window with ACT k and a read to bank k 2
+  // and 3 cycles into it, while the refresh waits for tRP after closing the
+  // bank. The ACT waits for the refresh, so it issues exactly tRFC after it,
+  // and the read follows the ACT. The PC's later windows must all be served.
+  task automatic window_pair();
+    longint start;
+    longint first[8][2];
+    int bank[8][2];
+    bit cleared[8][2];
+    int at, left, gap;
+    all_modes(HOST_SCRIPT);
+    idle_rule_check = 0;
+    for (int c = 0; c < num_channels; c++)
+      for (int pc = 0; pc < 2; pc++) begin
+        first[c][pc] = 0;
+        bank[c][pc] = -1;
+        cleared[c][pc] = 0;
+        for (int k = 0; k < 16; k++) begin
+          start = next_window_start(c, pc, k, 60);
+          if (start != 0 && !model_open[2 * c + pc][k] && (first[c][pc] == 0 || start < first[c][pc])) begin
+            first[c][pc] = start;
+            bank[c][pc] = k;
+          end
+        end
+        if (bank[c][pc] < 0) begin
+          fail($sformatf("refresh: bench found no closed bank of channel %0d PC%0d for the broken window", c, pc));
+          continue;
+        end
+        at = int'(first[c][pc] - host_hc[c]) - 1;
+        plan(c, at - 40, make_word(row_word(ROW_ACT, pc, bank[c][pc], 500 + c), '0));
+        plan(c, at + 2, make_word(row_word(ROW_ACT, pc, bank[c][pc], 600 + c), '0));
+        plan(c, at + 3, make_word('0, col_word(COL_RD, pc, bank[c][pc], 11, 0)));
+        plan(c, at + 200, make_word(row_word(ROW_PRE, pc, bank[c][pc], 0), '0));
+      end
+
+    // The first ACT has issued by the window start, where the gap is cleared
+    fork
+      run_plans();
+      do begin
+        @(negedge core_clk);
+        left = 0;
+        for (int c = 0; c < num_channels; c++)
+          for (int pc = 0; pc < 2; pc++)
+            if (bank[c][pc] >= 0 && !cleared[c][pc]) begin
+              if (host_hc[c] >= first[c][pc]) begin
+                act_ref_gap[2 * c + pc][bank[c][pc]] = -1;
+                cleared[c][pc] = 1;
+              end
+              left += !cleared[c][pc];
+            end
+      end while (left > 0);
+    join
+    idle_rule_check = 1;
+    wait_core(2 * cfg_cur[F_REF_INT]);
+    for (int c = 0; c < num_channels; c++)
+      for (int pc = 0; pc < 2; pc++) begin
+        if (bank[c][pc] < 0)
+          continue;
+        gap = act_ref_gap[2 * c + pc][bank[c][pc]];
+        if (gap < 0)
+          fail($sformatf("refresh: PC%0d: no ACT to bank %0d since its broken window started", 2 * c + pc,
+                         bank[c][pc]));
+        else if (gap != cfg_cur[F_TRFC])
+          fail($sformatf("refresh: PC%0d: ACT to bank %0d issued %0d cycles after its refresh, tRFC is %0d",
+                         2 * c + pc, bank[c][pc], gap, cfg_cur[F_TRFC]));
+      end
+    drain(20);
+    $display("refresh: ACT and read in a window of an open bank: the ACT exactly tRFC after the refresh");
+  endtask
+
   // Every bank of every PC gets an ACT 8 cycles into its own window, which
   // waits behind the bank's refresh and then for tRFC, and a PRE 62 cycles
   // later. The row queue is in host order, so the next bank's ACT
@@ -2043,6 +2173,59 @@ module cseq_tb;
     if (waiting)
       fail("refresh: no refresh mark within 200 cycles of REF_INT 600");
     wait_core(2 * 600 + 40);
+    held_window(180, 0);
+    held_window(48, 1);
+    u_axi.set_field(F_TRC, 43);
+  endtask
+
+  // REF_WIN is written right after a window start of PC 0, so PC 1's next
+  // window comes before the next one of PC 0. Before that window, ACT, PRE
+  // and ACT to another bank of PC 1 at tRC 127 hold the row queue about 100
+  // cycles into the window, and the refresh waits for them. At REF_WIN 180
+  // it is on time, and at REF_WIN 48 it is late and counts a protocol error.
+  task automatic held_window(int ref_win, bit late);
+    longint start, first;
+    int bank, other, at;
+    first = 0;
+    for (int k = 0; k < 16; k++) begin
+      start = next_window_start(0, 0, k, 0);
+      if (start != 0 && (first == 0 || start < first))
+        first = start;
+    end
+    while (host_hc[0] < first + 2)
+      @(negedge core_clk);
+    u_axi.set_field(F_TRC, 127);
+    u_axi.set_field(F_REF_WIN, ref_win);
+    for (int c = 0; c < num_channels; c++) begin
+      first = 0;
+      bank = -1;
+      for (int k = 0; k < 16; k++) begin
+        start = next_window_start(c, 1, k, 60);
+        if (start != 0 && (first == 0 || start < first)) begin
+          first = start;
+          bank = k;
+        end
+      end
+      other = -1;
+      for (int k = 0; k < 16; k++)
+        if (other < 0 && k != bank && !model_open[2 * c + 1][k] && !busy(c, 1, k, host_hc[c], first + 200))
+          other = k;
+      if (bank < 0 || other < 0) begin
+        fail($sformatf("refresh: bench found no bank pair on channel %0d for the held window", c));
+        continue;
+      end
+      late_expected[2 * c + 1][bank] = late;
+      at = int'(first - host_hc[c]) - 1;
+      plan(c, at - 30, make_word(row_word(ROW_ACT, 1, other, 700 + c), '0));
+      plan(c, at - 29, make_word(row_word(ROW_PRE, 1, other, 0), '0));
+      plan(c, at - 28, make_word(row_word(ROW_ACT, 1, other, 710 + c), '0));
+      plan(c, at + 150, make_word(row_word(ROW_PRE, 1, other, 0), '0));
+    end
+    run_plans();
+    wait_core(100);
+    check_all_counters();
+    $display("refresh: a refresh held about 100 cycles into its window at REF_WIN %0d, %0s", ref_win,
+             late ? "counted late" : "on time");
   endtask
 
   // Order and row timers at their limits, on every channel at once
diff --git a/tb/cseq_tb_pkg.sv b/tb/cseq_tb_pkg.sv
index 8980dd6..e00eb80 100644
--- a/tb/cseq_tb_pkg.sv
+++ b/tb/cseq_tb_pkg.sv
@@ -212,6 +212,7 @@ package cseq_tb_pkg;
   longint     pdx_next_gap[16];
   int         pdx_next_cmd[16];
   int         act_ref_gap[16][16];
+  bit         late_expected[16][16];
 
   // Words presented on consecutive ch_clk edges from the first edge at or
   // after a time, each applying its own port state
diff --git a/tb/tb_core_die.sv b/tb/tb_core_die.sv
index 955b93b..676c6a4 100644
--- a/tb/tb_core_die.sv
+++ b/tb/tb_core_die.sv
@@ -116,8 +116,16 @@ module tb_core_die (
           fail($sformatf("PC%0d: bank %0d window still open at the next one", PC, k));
         window_open[k] = 1;
         window_deadline[k] = next_window[k] + cfg_cur[F_REF_WIN] + 12;
+        refresh_window(PC, k);
         next_window[k] += 16 * ref_int;
       end
+      // A refresh that a directed run holds past its window counts one
+      // protocol error and must still come within tRC
+      if (window_open[k] && core_cyc > window_deadline[k] && late_expected[PC][k]) begin
+        late_expected[PC][k] = 0;
+        count_event(PC / 2, EVT_PERR);
+        window_deadline[k] += cfg_cur[F_TRC];
+      end
       if (window_open[k] && core_cyc > window_deadline[k]) begin
         fail($sformatf("PC%0d: no refresh of bank %0d in its window", PC, k));
         window_open[k] = 0;
