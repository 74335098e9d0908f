# Scan shift through every chain of each level's final netlist

SCAN_DIR := $(BUILD)/scan
SCAN_CHAN_NETLIST ?= $(BUILD)/signoff/cseq_chan/layout/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/signoff/cseq_top/layout/final.v
SCAN_TOP_PARTITION ?= $(SCAN_CHAN_NETLIST)
SCAN_SPOIL_CHAIN ?= 3
SCAN_THREADS ?= 3
SCAN_SHIFT = PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE="$(SIMULATE) $(call simulator_threads,$(SCAN_THREADS))" \
    sh scripts/scan/shift.sh

# The check runs on the netlist, then on a copy with one link of chain SCAN_SPOIL_CHAIN cut, where it
# must fail on that chain and on no other.
# $(1) level, $(2) netlist, $(3) partition netlist linked into the top
define scan_sim
	$(SCAN_SHIFT) $(1) $(2) $(SCAN_DIR)/$(1) $(3)
	@mkdir -p $(SCAN_DIR)/$(1)/spoiled
	@python3 scripts/scan/spoil_netlist.py $(2) $(SCAN_DIR)/$(1)/spoiled/netlist.v \
	    --members $(SCAN_DIR)/$(1)/chains.txt --chain $(SCAN_SPOIL_CHAIN)
	@if $(SCAN_SHIFT) $(1) $(SCAN_DIR)/$(1)/spoiled/netlist.v $(SCAN_DIR)/$(1)/spoiled $(3) \
	    > $(SCAN_DIR)/$(1)/spoiled/shift.log 2>&1; then \
	    echo "FAIL the scan shift check passed $(1) with chain $(SCAN_SPOIL_CHAIN) cut"; exit 1; fi
	@grep -q "^FAIL trace: $(1) chain $(SCAN_SPOIL_CHAIN) " $(SCAN_DIR)/$(1)/spoiled/scan_shift.rpt \
	    && grep -q "^scan: chain $(SCAN_SPOIL_CHAIN) FAIL" $(SCAN_DIR)/$(1)/spoiled/scan_shift.rpt \
	    && test "$$(grep -c '^scan: chain [0-7] pass' $(SCAN_DIR)/$(1)/spoiled/scan_shift.rpt)" -eq 7 \
	    || { echo "FAIL the scan shift check did not single out chain $(SCAN_SPOIL_CHAIN) of the cut $(1)"; exit 1; }
	@echo "pass the scan shift check fails $(1) with chain $(SCAN_SPOIL_CHAIN) cut, and only that chain"
endef

.PHONY: scan-sim-chan scan-sim-top scan-sim-placed
scan-sim-chan: $(SCAN_CHAN_NETLIST)
	$(call scan_sim,cseq_chan,$(SCAN_CHAN_NETLIST),)

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_PARTITION)
	$(call scan_sim,cseq_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_PARTITION))

# Both levels on the placed layouts, before sign-off has written its netlists
SCAN_CHAN_DATABASE ?= $(CHAN_PLACED)
$(SCAN_DIR)/placed/cseq_chan.v: FORCE
	@mkdir -p $(@D)
	@test -f $(SCAN_CHAN_DATABASE) || { echo "FAIL $(SCAN_CHAN_DATABASE) is missing"; exit 1; }
	@DATABASE=$(SCAN_CHAN_DATABASE) NETLIST=$@ $(LAYOUT) scripts/scan/write_netlist.tcl > $(@D)/cseq_chan.log 2>&1 \
	    || { tail -20 $(@D)/cseq_chan.log; exit 1; }

scan-sim-placed: $(SCAN_DIR)/placed/cseq_chan.v
	$(MAKE) scan-sim-chan scan-sim-top SCAN_CHAN_NETLIST=$(SCAN_DIR)/placed/cseq_chan.v \
	    SCAN_TOP_NETLIST=$(TOP_BASE)/3_5_place_dp.v
