# Test-mode check of the bench: the errors run must pass on the RTL and fail
# on a copy whose root muxes let the functional clock through in test mode

BENCH_CHECK_DIR ?= $(BUILD)/bench_check
BENCH_THREADS ?= 4
BENCH_SIMULATE = $(SIMULATE) $(call simulator_threads,$(BENCH_THREADS))

.PHONY: bench-test-mode-check
bench-test-mode-check:
	rm -rf $(BENCH_CHECK_DIR) && mkdir -p $(BENCH_CHECK_DIR)
	sed 's/\.A (test_mode)/.A (1'"'"'b0)/' rtl/common/cseq_clk_mux.sv > $(BENCH_CHECK_DIR)/cseq_clk_mux.sv
	! cmp -s rtl/common/cseq_clk_mux.sv $(BENCH_CHECK_DIR)/cseq_clk_mux.sv
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_CHECK_DIR)/rtl.f
	sed 's|^rtl/common/cseq_clk_mux.sv$$|$(BENCH_CHECK_DIR)/cseq_clk_mux.sv|' $(BENCH_CHECK_DIR)/rtl.f > $(BENCH_CHECK_DIR)/spoiled.f
	$(BENCH_SIMULATE) -f $(BENCH_CHECK_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=errors > $(BENCH_CHECK_DIR)/rtl.log 2>&1 || true
	grep -q '^BENCH PASS' $(BENCH_CHECK_DIR)/rtl.log
	$(BENCH_SIMULATE) -f $(BENCH_CHECK_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=errors > $(BENCH_CHECK_DIR)/spoiled.log 2>&1 || true
	grep -q '^BENCH FAIL: ch[0-7]: phy_alert moved' $(BENCH_CHECK_DIR)/spoiled.log
	@echo "bench-test-mode-check: passes on the RTL, fails on the spoiled root mux"

# NOP check of the bench: the errors run must fail on a copy whose full-queue
# drops also take NOP words

BENCH_NOP_DIR ?= $(BUILD)/bench_nop_check

.PHONY: bench-nop-check
bench-nop-check:
	rm -rf $(BENCH_NOP_DIR) && mkdir -p $(BENCH_NOP_DIR)
	sed -e 's/(~row_nop & \(((row_target & row_full) != 2.b00)\))/\1/' \
	    -e 's/(~col_nop & \(((col_target & col_full) != 2.b00)\))/\1/' \
	    rtl/chan/chan_phy_in.sv > $(BENCH_NOP_DIR)/chan_phy_in.sv
	test $$(diff rtl/chan/chan_phy_in.sv $(BENCH_NOP_DIR)/chan_phy_in.sv | grep -c '^>') -eq 2
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) \
	  | sed 's|^rtl/chan/chan_phy_in.sv$$|$(BENCH_NOP_DIR)/chan_phy_in.sv|' > $(BENCH_NOP_DIR)/spoiled.f
	grep -qx '$(BENCH_NOP_DIR)/chan_phy_in.sv' $(BENCH_NOP_DIR)/spoiled.f
	$(BENCH_SIMULATE) -f $(BENCH_NOP_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=errors > $(BENCH_NOP_DIR)/spoiled.log 2>&1 || true
	grep -q '^BENCH FAIL: ch[0-7]: phy_alert 1, expected 0 (row 0000000000 par 0 reason 0, col 00000000 par 0' $(BENCH_NOP_DIR)/spoiled.log
	@echo "bench-nop-check: fails on the copy that drops NOP words at a full queue"

# tRFC load check of the bench: the refresh run must fail on a copy whose
# bank 5 leaves its tRC and tRFC count alone at a refresh

BENCH_RFC_DIR ?= $(BUILD)/bench_rfc_check

.PHONY: bench-rfc-check
bench-rfc-check:
	rm -rf $(BENCH_RFC_DIR) && mkdir -p $(BENCH_RFC_DIR)
	sed 's/^        if (ref_load\[b\]) begin$$/        if (ref_load[b] \&\& b != 5) begin/' \
	    rtl/chan/chan_bank_seq.sv > $(BENCH_RFC_DIR)/chan_bank_seq.sv
	test $$(diff rtl/chan/chan_bank_seq.sv $(BENCH_RFC_DIR)/chan_bank_seq.sv | grep -c '^>') -eq 1
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) \
	  | sed 's|^rtl/chan/chan_bank_seq.sv$$|$(BENCH_RFC_DIR)/chan_bank_seq.sv|' > $(BENCH_RFC_DIR)/spoiled.f
	grep -qx '$(BENCH_RFC_DIR)/chan_bank_seq.sv' $(BENCH_RFC_DIR)/spoiled.f
	$(BENCH_SIMULATE) -f $(BENCH_RFC_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=refresh > $(BENCH_RFC_DIR)/spoiled.log 2>&1 || true
	grep -q '^BENCH FAIL: PC[0-9]*: ACT after [0-9]* cycles, tRFC needs' $(BENCH_RFC_DIR)/spoiled.log
	@echo "bench-rfc-check: fails on the copy whose bank 5 skips the tRFC load"

# Port-gate check of the bench: the powerdown run must pass on the RTL and fail
# on a copy whose bus port gates do not open for an activate at a partition port

BENCH_PORT_GATE_DIR ?= $(BUILD)/bench_port_gate_check

.PHONY: bench-port-gate-check
bench-port-gate-check:
	rm -rf $(BENCH_PORT_GATE_DIR) && mkdir -p $(BENCH_PORT_GATE_DIR)
	sed 's/ | (|act_vld\[4\*bus +: 4\])//' rtl/top/top_clk_rst.sv > $(BENCH_PORT_GATE_DIR)/top_clk_rst.sv
	test $$(diff rtl/top/top_clk_rst.sv $(BENCH_PORT_GATE_DIR)/top_clk_rst.sv | grep -c '^>') -eq 1
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_PORT_GATE_DIR)/rtl.f
	sed 's|^rtl/top/top_clk_rst.sv$$|$(BENCH_PORT_GATE_DIR)/top_clk_rst.sv|' $(BENCH_PORT_GATE_DIR)/rtl.f > $(BENCH_PORT_GATE_DIR)/spoiled.f
	grep -qx '$(BENCH_PORT_GATE_DIR)/top_clk_rst.sv' $(BENCH_PORT_GATE_DIR)/spoiled.f
	$(BENCH_SIMULATE) -f $(BENCH_PORT_GATE_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_PORT_GATE_DIR)/rtl.log 2>&1 || true
	grep -q '^BENCH PASS' $(BENCH_PORT_GATE_DIR)/rtl.log
	$(BENCH_SIMULATE) -f $(BENCH_PORT_GATE_DIR)/spoiled.f -f tb/bench.f --top cseq_tb +test=powerdown > $(BENCH_PORT_GATE_DIR)/spoiled.log 2>&1 || true
	grep -q '^BENCH FAIL: PC[0-9]*: REF of bank [0-9]*, but target row [0-9]* has been pending since cycle' $(BENCH_PORT_GATE_DIR)/spoiled.log
	@echo "bench-port-gate-check: passes on the RTL, fails on the port gates without the activate term"

# Read-gate check of the bench: the forced run must pass on the RTL and fail on
# a copy whose bus port gates do not open for a read request at a partition port

BENCH_READ_GATE_DIR ?= $(BUILD)/bench_read_gate_check

.PHONY: bench-read-gate-check
bench-read-gate-check:
	rm -rf $(BENCH_READ_GATE_DIR) && mkdir -p $(BENCH_READ_GATE_DIR)
	sed 's/ | (|rsv_req_vld\[4\*bus +: 4\])//' rtl/top/top_clk_rst.sv > $(BENCH_READ_GATE_DIR)/top_clk_rst.sv
	test $$(diff rtl/top/top_clk_rst.sv $(BENCH_READ_GATE_DIR)/top_clk_rst.sv | grep -c '^>') -eq 1
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_READ_GATE_DIR)/rtl.f
	sed 's|^rtl/top/top_clk_rst.sv$$|$(BENCH_READ_GATE_DIR)/top_clk_rst.sv|' $(BENCH_READ_GATE_DIR)/rtl.f > $(BENCH_READ_GATE_DIR)/spoiled.f
	grep -qx '$(BENCH_READ_GATE_DIR)/top_clk_rst.sv' $(BENCH_READ_GATE_DIR)/spoiled.f
	$(BENCH_SIMULATE) -f $(BENCH_READ_GATE_DIR)/rtl.f -f tb/bench.f tb/cseq_tb_force.sv --top cseq_tb --top cseq_tb_force \
	    +test=forced > $(BENCH_READ_GATE_DIR)/rtl.log 2>&1 || true
	grep -q '^BENCH PASS' $(BENCH_READ_GATE_DIR)/rtl.log
	$(BENCH_SIMULATE) -f $(BENCH_READ_GATE_DIR)/spoiled.f -f tb/bench.f tb/cseq_tb_force.sv --top cseq_tb --top cseq_tb_force \
	    +test=forced > $(BENCH_READ_GATE_DIR)/spoiled.log 2>&1 || true
	grep -q '^BENCH FAIL: PC[0-9]*: column op 1 bank [0-9]* (command [0-9]*) never reached the slot' $(BENCH_READ_GATE_DIR)/spoiled.log
	@echo "bench-read-gate-check: passes on the RTL, fails on the port gates without the request term"

# Precharge check of the bench: the precharge_wait step of the sequencer run
# must pass on the RTL and fail on two copies of chan_bank_seq, one whose
# bank 14 restarts an expired tRTP count at 32 and one whose bank 14 skips
# the tWR load at a write

BENCH_PRECHARGE_DIR ?= $(BUILD)/bench_precharge_check

.PHONY: bench-precharge-check
bench-precharge-check:
	rm -rf $(BENCH_PRECHARGE_DIR) && mkdir -p $(BENCH_PRECHARGE_DIR)
	sed 's/^        rtp_wait\[b\]   <= 6.(less_one(8.(rtp_wait\[b\])));$$/        rtp_wait[b]   <= (b == 14 \&\& rtp_wait[b] == 6'"'"'d0) ? 6'"'"'d32 : 6'"'"'(less_one(8'"'"'(rtp_wait[b])));/' \
	    rtl/chan/chan_bank_seq.sv > $(BENCH_PRECHARGE_DIR)/chan_bank_seq_rtp.sv
	sed 's/^      wr_load\[b\]  = col_issue & col_issue_wr & /      wr_load[b]  = (b == 14 ? 1'"'"'b0 : col_issue \& col_issue_wr) \& /' \
	    rtl/chan/chan_bank_seq.sv > $(BENCH_PRECHARGE_DIR)/chan_bank_seq_wr.sv
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_PRECHARGE_DIR)/rtl.f
	@for copy in rtp wr; do \
	    test $$(diff rtl/chan/chan_bank_seq.sv $(BENCH_PRECHARGE_DIR)/chan_bank_seq_$$copy.sv | grep -c '^>') -eq 1 || exit 1; \
	    sed 's|^rtl/chan/chan_bank_seq.sv$$|$(BENCH_PRECHARGE_DIR)/chan_bank_seq_'$$copy'.sv|' $(BENCH_PRECHARGE_DIR)/rtl.f \
	        > $(BENCH_PRECHARGE_DIR)/$$copy.f; \
	    grep -qx '$(BENCH_PRECHARGE_DIR)/chan_bank_seq_'$$copy'.sv' $(BENCH_PRECHARGE_DIR)/$$copy.f || exit 1; \
	done
	$(BENCH_SIMULATE) -f $(BENCH_PRECHARGE_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=sequencer +step=precharge_wait \
	    > $(BENCH_PRECHARGE_DIR)/rtl.log 2>&1 || true
	grep -aq '^BENCH PASS' $(BENCH_PRECHARGE_DIR)/rtl.log
	$(BENCH_SIMULATE) -f $(BENCH_PRECHARGE_DIR)/rtp.f -f tb/bench.f --top cseq_tb +test=sequencer +step=precharge_wait \
	    > $(BENCH_PRECHARGE_DIR)/rtp.log 2>&1 || true
	grep -aq '^BENCH FAIL: PC[0-9]*: row op 2 bank 14 (command [0-9]*) still waits [0-9]* cycles after its capture' \
	    $(BENCH_PRECHARGE_DIR)/rtp.log
	$(BENCH_SIMULATE) -f $(BENCH_PRECHARGE_DIR)/wr.f -f tb/bench.f --top cseq_tb +test=sequencer +step=precharge_wait \
	    > $(BENCH_PRECHARGE_DIR)/wr.log 2>&1 || true
	grep -aq '^BENCH FAIL: PC[0-9]*: PRE after WR after [0-9]* cycles, tWR needs' $(BENCH_PRECHARGE_DIR)/wr.log
	@echo "bench-precharge-check: passes on the RTL, fails on the expired tRTP count and on the missing tWR load"

# Every run of the bench's run list on the RTL, one log a run, one run at a time

BENCH_RTL_DIR ?= $(BUILD)/bench_rtl
BENCH_RUNS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)

.PHONY: bench-rtl
bench-rtl:
	rm -rf $(BENCH_RTL_DIR) && mkdir -p $(BENCH_RTL_DIR)
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_RTL_DIR)/rtl.f
	@for run in $(BENCH_RUNS); do \
	    $(BENCH_SIMULATE) -f $(BENCH_RTL_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=$$run \
	        > $(BENCH_RTL_DIR)/$$run.log 2>&1; \
	    echo "$$run: $$(grep -h '^BENCH' $(BENCH_RTL_DIR)/$$run.log || echo 'no verdict')"; \
	done | tee $(BENCH_RTL_DIR)/summary.txt
	test $$(grep -c ': BENCH PASS$$' $(BENCH_RTL_DIR)/summary.txt) -eq $(words $(BENCH_RUNS))

# Forced run of the bench: targets at the partitions' trr ports and a row
# queue pointer held in its synchronizer. It reaches inside the design, which
# the sign-off bench may not, so it runs here on the RTL alone, with
# tb/cseq_tb_force.sv as a second top.

BENCH_FORCED_DIR ?= $(BUILD)/bench_forced

.PHONY: bench-forced
bench-forced:
	rm -rf $(BENCH_FORCED_DIR) && mkdir -p $(BENCH_FORCED_DIR)
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_FORCED_DIR)/rtl.f
	$(BENCH_SIMULATE) -f $(BENCH_FORCED_DIR)/rtl.f -f tb/bench.f tb/cseq_tb_force.sv --top cseq_tb --top cseq_tb_force \
	    +test=forced > $(BENCH_FORCED_DIR)/forced.log 2>&1 || true
	grep -h '^BENCH' $(BENCH_FORCED_DIR)/forced.log || echo 'forced: no verdict'
	grep -q '^BENCH PASS' $(BENCH_FORCED_DIR)/forced.log

# Mark position check of the bench: the resets run (equal periods) and the
# refresh run (ch_clk slower) must fail on a copy whose phy_ref_mark comes one
# ch_clk cycle early and on one whose mark comes two cycles late, and pass on
# the RTL. The copies swap the mark's two-flop synchronizer for one of one or
# four flops.

BENCH_MARK_DIR ?= $(BUILD)/bench_mark_check
BENCH_MARK_RUNS := resets refresh

.PHONY: bench-mark-check
bench-mark-check:
	rm -rf $(BENCH_MARK_DIR) && mkdir -p $(BENCH_MARK_DIR)
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_MARK_DIR)/rtl.f
	@for copy in early:1 late:4; do \
	    name=$${copy%:*}; stages=$${copy#*:}; \
	    sed 's/^  cseq_sync #(.WIDTH(1)) u_mark_sync ($$/  mark_sync_stages #(.STAGES('$$stages')) u_mark_sync (/' \
	        rtl/chan/chan_phy_in.sv > $(BENCH_MARK_DIR)/chan_phy_in_$$name.sv; \
	    test $$(diff rtl/chan/chan_phy_in.sv $(BENCH_MARK_DIR)/chan_phy_in_$$name.sv | grep -c '^>') -eq 1 || exit 1; \
	    printf '%s\n' '' 'module mark_sync_stages #(parameter int STAGES = 2) (' \
	        '  input logic clk, input logic rst, input logic [0:0] d, output logic [0:0] q);' \
	        '  logic [STAGES-1:0] stage;' \
	        '  always_ff @(posedge clk) begin' \
	        '    stage[0] <= d;' \
	        '    for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];' \
	        '  end' \
	        '  assign q = stage[STAGES-1];' \
	        'endmodule' >> $(BENCH_MARK_DIR)/chan_phy_in_$$name.sv; \
	    sed 's|^rtl/chan/chan_phy_in.sv$$|$(BENCH_MARK_DIR)/chan_phy_in_'$$name'.sv|' $(BENCH_MARK_DIR)/rtl.f \
	        > $(BENCH_MARK_DIR)/$$name.f; \
	    grep -qx '$(BENCH_MARK_DIR)/chan_phy_in_'$$name'.sv' $(BENCH_MARK_DIR)/$$name.f || exit 1; \
	    for run in $(BENCH_MARK_RUNS); do \
	        $(BENCH_SIMULATE) -f $(BENCH_MARK_DIR)/$$name.f -f tb/bench.f --top cseq_tb +test=$$run \
	            > $(BENCH_MARK_DIR)/$$name-$$run.log 2>&1; \
	        grep -a '^BENCH' $(BENCH_MARK_DIR)/$$name-$$run.log | sed "s/^/$$name copy, $$run: /"; \
	        grep -aq '^BENCH FAIL: ch[0-7]: phy_ref_mark [0-9.]* ns after the window start at cycle [0-9]*, expected' \
	            $(BENCH_MARK_DIR)/$$name-$$run.log || exit 1; \
	    done; \
	done
	@for run in $(BENCH_MARK_RUNS); do \
	    $(BENCH_SIMULATE) -f $(BENCH_MARK_DIR)/rtl.f -f tb/bench.f --top cseq_tb +test=$$run > $(BENCH_MARK_DIR)/rtl-$$run.log 2>&1; \
	    grep -a '^BENCH' $(BENCH_MARK_DIR)/rtl-$$run.log | sed "s/^/RTL, $$run: /"; \
	    grep -aq '^BENCH PASS' $(BENCH_MARK_DIR)/rtl-$$run.log || exit 1; \
	done
	@echo "bench-mark-check: fails on the marks one ch_clk cycle early and two late, passes on the RTL"

# Power-up request of the AXI slave: the axi run on the RTL with the slave's
# request flops forced at power-up (tb/powerup_request.sv). The force names
# flops inside the design, so this run stays out of the sign-off bench.

BENCH_POWERUP_DIR ?= $(BUILD)/bench_powerup

.PHONY: bench-powerup
bench-powerup:
	rm -rf $(BENCH_POWERUP_DIR) && mkdir -p $(BENCH_POWERUP_DIR)
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_POWERUP_DIR)/rtl.f
	$(BENCH_SIMULATE) -f $(BENCH_POWERUP_DIR)/rtl.f -f tb/bench.f tb/powerup_request.sv --top cseq_tb \
	    --top powerup_request +test=axi > $(BENCH_POWERUP_DIR)/axi.log 2>&1 || true
	grep -a '^BENCH' $(BENCH_POWERUP_DIR)/axi.log || echo "bench-powerup: no verdict"
	grep -aq '^powerup_request: AXI slave request flops forced' $(BENCH_POWERUP_DIR)/axi.log
	grep -aq '^BENCH PASS' $(BENCH_POWERUP_DIR)/axi.log

# Queue depth check of the bench: every run of the run list must pass with the
# eight partitions at QUEUE_DEPTH 12 (tb/cseq_tb_depth.sv, a second top, since
# sign-off's bench may not override a parameter), the errors run must find 12
# words in both queues, and the workload run must fail on a copy of
# chan_cmd_queue whose pointer decode ORs the offset's code into the Gray
# pointer instead of XORing it. At depth 8 that code is 0, so the copy equals
# the RTL there.

BENCH_DEPTH_DIR ?= $(BUILD)/bench_depth_check

.PHONY: bench-depth-check
bench-depth-check:
	rm -rf $(BENCH_DEPTH_DIR) && mkdir -p $(BENCH_DEPTH_DIR)
	sed 's/^    code = gray ^ GRAY_ZERO;$$/    code = gray | GRAY_ZERO;/' rtl/chan/chan_cmd_queue.sv \
	    > $(BENCH_DEPTH_DIR)/chan_cmd_queue.sv
	test $$(diff rtl/chan/chan_cmd_queue.sv $(BENCH_DEPTH_DIR)/chan_cmd_queue.sv | grep -c '^>') -eq 1
	printf '%s\n' $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL) > $(BENCH_DEPTH_DIR)/rtl.f
	sed 's|^rtl/chan/chan_cmd_queue.sv$$|$(BENCH_DEPTH_DIR)/chan_cmd_queue.sv|' $(BENCH_DEPTH_DIR)/rtl.f \
	    > $(BENCH_DEPTH_DIR)/spoiled.f
	grep -qx '$(BENCH_DEPTH_DIR)/chan_cmd_queue.sv' $(BENCH_DEPTH_DIR)/spoiled.f
	@for run in $(BENCH_RUNS); do \
	    $(BENCH_SIMULATE) -f $(BENCH_DEPTH_DIR)/rtl.f -f tb/bench.f tb/cseq_tb_depth.sv --top cseq_tb --top cseq_tb_depth \
	        +test=$$run > $(BENCH_DEPTH_DIR)/rtl-$$run.log 2>&1; \
	    echo "depth 12, $$run: $$(grep -ah '^BENCH' $(BENCH_DEPTH_DIR)/rtl-$$run.log || echo 'no verdict')"; \
	done | tee $(BENCH_DEPTH_DIR)/summary.txt
	test $$(grep -c ': BENCH PASS$$' $(BENCH_DEPTH_DIR)/summary.txt) -eq $(words $(BENCH_RUNS))
	grep -aq '^errors: the row queue took 12 words before it overflowed$$' $(BENCH_DEPTH_DIR)/rtl-errors.log
	grep -aq '^errors: the column queue took 12 words before it overflowed$$' $(BENCH_DEPTH_DIR)/rtl-errors.log
	$(BENCH_SIMULATE) -f $(BENCH_DEPTH_DIR)/spoiled.f -f tb/bench.f tb/cseq_tb_depth.sv --top cseq_tb --top cseq_tb_depth \
	    +test=workload > $(BENCH_DEPTH_DIR)/spoiled-workload.log 2>&1 || true
	grep -a '^BENCH' $(BENCH_DEPTH_DIR)/spoiled-workload.log | sed 's/^/spoiled copy at depth 12, workload: /' || true
	grep -aq '^BENCH FAIL: ch[0-7]: phy_alert 1, expected 0 ' $(BENCH_DEPTH_DIR)/spoiled-workload.log
	@echo "bench-depth-check: every run passes at QUEUE_DEPTH 12, workload fails on the pointer decode that ORs the offset's code"
