# Own timing figures: flat timing across the hierarchy, clock insertion and skew per domain

TIMING_DIR ?= $(BUILD)/figures_timing
TIMING_SCRIPTS := scripts/figures/timing
TIMING_THREADS ?= 2
TIMING_TIME_LIMIT ?= 3600

# Inputs, from the sign-off runs of both levels
TIMING_CHAN_NETLIST ?= $(BUILD)/signoff/cseq_chan/layout/final.v
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/cseq_top/layout/final.v
TIMING_CHAN_SPEF_SS ?= $(BUILD)/signoff/cseq_chan/parasitics/SS.spef
TIMING_CHAN_SPEF_FF ?= $(BUILD)/signoff/cseq_chan/parasitics/FF.spef
TIMING_TOP_SPEF_SS ?= $(BUILD)/signoff/cseq_top/parasitics/SS.spef
TIMING_TOP_SPEF_FF ?= $(BUILD)/signoff/cseq_top/parasitics/FF.spef
TIMING_INPUTS = $(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_CHAN_SPEF_SS) $(TIMING_CHAN_SPEF_FF) \
    $(TIMING_TOP_SPEF_SS) $(TIMING_TOP_SPEF_FF)

TIMING_PARTITIONS := $(foreach index,0 1 2 3 4 5 6 7,u_chan$(index))
TIMING_ENV = THREADS=$(TIMING_THREADS) SRAM_LIB=$(SRAM_LIB) SRAM_MASTER=fakeram7_256x32 SRAM_CLOCK_PIN=clk \
    PARTITION=cseq_chan PARTITION_PREFIX=u_chan PARTITIONS="$(TIMING_PARTITIONS)"

# Limits in ps: skew per domain within a level, core_clk across levels, the insertion targets and the
# corner at which they hold, and the tolerance on a mean insertion, which is the skew limit
TIMING_SKEW := 80
TIMING_LIMITS = skew $(TIMING_SKEW) across 100 tolerance $(TIMING_SKEW) ch_clk 350 cfg_clk 420 core_clk 595 insertion_corners SS \
    partitions {$(TIMING_PARTITIONS)}

# The spoiled input: the partition's SPEF at SS with its busiest clock leaf net 200 times heavier
TIMING_SPOIL_FACTOR ?= 200

# A missing input stops the target with its name. Inputs that exist need no rule.
TIMING_MISSING = $(filter-out $(wildcard $(TIMING_INPUTS)),$(TIMING_INPUTS))
ifneq ($(TIMING_MISSING),)
$(TIMING_MISSING):
	@echo "FAIL missing input $@ (set by the TIMING_* variables of scripts/figures/timing.mk)"; exit 1
endif

# A session that fails leaves no result, which the judging step then counts as a miss.
# $(1) mode, $(2) corner, $(3) folder, $(4) partition SPEF
define timing_flat_session
$(TIMING_DIR)/$(3)/$(1)_$(2).figures: $(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF_$(2)) $(4) \
    constraints/cseq_top.$(1).sdc constraints/cseq_chan.func.sdc \
    $(TIMING_SCRIPTS)/load.tcl $(TIMING_SCRIPTS)/flat.tcl $(TIMING_SCRIPTS)/sinks.tcl
	@mkdir -p $$(@D)
	@echo "flat timing $(1) $(2) ($(3))"
	@rm -f $$@ $$(@D)/$(1)_$(2).sinks
	@$(TIMING_ENV) LIBS="$(LIBS_$(2))" MODE=$(1) CORNER=$(2) DESIGN=cseq_top \
	    NETLISTS="$(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST)" SPEF=$(TIMING_TOP_SPEF_$(2)) PARTITION_SPEF=$(4) \
	    SDC=constraints/cseq_top.$(1).sdc $(if $(filter func,$(1)),CROSSING_SDC=constraints/cseq_chan.func.sdc) \
	    OUT=$$(@D)/$(1)_$(2) SINKS=$$(@D)/$(1)_$(2).sinks \
	    timeout $(TIMING_TIME_LIMIT) $(LAYOUT) $(TIMING_SCRIPTS)/flat.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $$(@D)/$(1)_$(2).log; echo "session $(1) $(2) failed, see $$(@D)/$(1)_$(2).log"; \
	         rm -f $$@ $$(@D)/$(1)_$(2).sinks; }
$(TIMING_DIR)/$(3)/$(1)_$(2).sinks: $(TIMING_DIR)/$(3)/$(1)_$(2).figures
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call timing_flat_session,$(mode),$(corner),flat,$(TIMING_CHAN_SPEF_$(corner))))))
$(eval $(call timing_flat_session,func,SS,spoiled,$(TIMING_DIR)/spoiled/cseq_chan_SS.spef))

# Partition alone, for its clocks
# $(1) mode, $(2) corner, $(3) folder, $(4) partition SPEF
define timing_chan_session
$(TIMING_DIR)/$(3)/chan_$(1)_$(2).sinks: $(TIMING_CHAN_NETLIST) $(4) constraints/cseq_chan.$(1).sdc \
    $(TIMING_SCRIPTS)/load.tcl $(TIMING_SCRIPTS)/chan_clocks.tcl $(TIMING_SCRIPTS)/sinks.tcl
	@mkdir -p $$(@D)
	@echo "partition clocks $(1) $(2) ($(3))"
	@$(TIMING_ENV) LIBS="$(LIBS_$(2))" MODE=$(1) CORNER=$(2) DESIGN=cseq_chan \
	    NETLISTS=$(TIMING_CHAN_NETLIST) SPEF=$(4) SDC=constraints/cseq_chan.$(1).sdc SINKS=$$@ \
	    timeout $(TIMING_TIME_LIMIT) $(LAYOUT) $(TIMING_SCRIPTS)/chan_clocks.tcl > $$(@D)/chan_$(1)_$(2).log 2>&1 \
	    || { tail -5 $$(@D)/chan_$(1)_$(2).log; echo "session $(1) $(2) failed, see $$(@D)/chan_$(1)_$(2).log"; rm -f $$@; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call timing_chan_session,$(mode),$(corner),clocks,$(TIMING_CHAN_SPEF_$(corner))))))
$(eval $(call timing_chan_session,func,SS,spoiled,$(TIMING_DIR)/spoiled/cseq_chan_SS.spef))

$(TIMING_DIR)/spoiled/cseq_chan_SS.spef: $(TIMING_CHAN_NETLIST) $(TIMING_CHAN_SPEF_SS) $(TIMING_SCRIPTS)/spoil_spef.tcl
	@mkdir -p $(@D)
	tclsh $(TIMING_SCRIPTS)/spoil_spef.tcl $(TIMING_CHAN_NETLIST) $(TIMING_CHAN_SPEF_SS) $@.new $(TIMING_SPOIL_FACTOR)
	@mv $@.new $@

# Sessions run one at a time, so that the threads stay within TIMING_THREADS, and the inputs are
# looked for first.
TIMING_FLAT = $(foreach mode,func shift,$(foreach corner,SS FF,$(TIMING_DIR)/flat/$(mode)_$(corner).figures))
TIMING_CHAN = $(foreach mode,func shift,$(foreach corner,SS FF,$(TIMING_DIR)/clocks/chan_$(mode)_$(corner).sinks))
.NOTPARALLEL: figures-flat-timing figures-clocks

# Flat timing, then the same on the spoiled SPEF, which must fail with a slack at least 10 ps below
# the real one
.PHONY: figures-flat-timing
figures-flat-timing: $(TIMING_INPUTS) $(TIMING_FLAT) $(TIMING_DIR)/spoiled/func_SS.figures $(TIMING_SCRIPTS)/summary_flat.tcl
	@tclsh $(TIMING_SCRIPTS)/summary_flat.tcl $(TIMING_DIR)/flat_timing.rpt "$(TIMING_PARTITIONS)" \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(mode):$(corner)=$(TIMING_DIR)/flat/$(mode)_$(corner).figures)); \
	status=$$?; \
	if tclsh $(TIMING_SCRIPTS)/summary_flat.tcl $(TIMING_DIR)/spoiled/flat_timing.rpt "$(TIMING_PARTITIONS)" \
	    func:SS=$(TIMING_DIR)/spoiled/func_SS.figures > /dev/null; then \
	    echo "FAIL flat timing passed the spoiled SPEF"; exit 1; fi; \
	awk '$$1 ~ /_wns_ps$$/ { if (FILENAME == ARGV[1]) real[$$1] = $$2; else spoiled[$$1] = $$2 } \
	    END { for (key in spoiled) if (key in real && spoiled[key] < 0 && spoiled[key] < real[key] - 10) found = 1; exit !found }' \
	    $(TIMING_DIR)/flat/func_SS.figures $(TIMING_DIR)/spoiled/func_SS.figures \
	    || { echo "FAIL flat timing on the spoiled SPEF shows no slack worse than on the real one"; exit 1; }; \
	echo "pass flat timing fails the spoiled SPEF ($(TIMING_DIR)/spoiled/flat_timing.rpt)"; \
	echo "report $(TIMING_DIR)/flat_timing.rpt"; \
	exit $$status

# Clock figures, then the partition alone on the spoiled SPEF, whose skew must fail and exceed the
# real one
TIMING_SKEW_COLUMN = awk 'substr($$0, 1, 44) ~ /^(ch_clk|core_clk \(inside share\)) *$$/ { split(substr($$0, 45), field, " "); \
    if (field[5] > skew) skew = field[5] } END { print skew + 0 }'
.PHONY: figures-clocks
figures-clocks: $(TIMING_INPUTS) $(TIMING_CHAN) $(subst .figures,.sinks,$(TIMING_FLAT)) $(TIMING_DIR)/spoiled/chan_func_SS.sinks \
    $(TIMING_SCRIPTS)/judge_clocks.tcl
	@tclsh $(TIMING_SCRIPTS)/judge_clocks.tcl $(TIMING_DIR)/clocks.rpt "$(TIMING_LIMITS)" \
	    $(foreach mode,func shift,$(foreach corner,SS FF,chan:$(mode):$(corner)=$(TIMING_DIR)/clocks/chan_$(mode)_$(corner).sinks \
	        top:$(mode):$(corner)=$(TIMING_DIR)/flat/$(mode)_$(corner).sinks)); \
	status=$$?; \
	if tclsh $(TIMING_SCRIPTS)/judge_clocks.tcl $(TIMING_DIR)/spoiled/clocks.rpt "$(TIMING_LIMITS)" \
	    chan:func:SS=$(TIMING_DIR)/spoiled/chan_func_SS.sinks > /dev/null; then \
	    echo "FAIL the clock check passed the spoiled SPEF"; exit 1; fi; \
	real=$$(sed -n '/^SS func, partition alone/,/^$$/p' $(TIMING_DIR)/clocks.rpt | $(TIMING_SKEW_COLUMN)); \
	spoiled=$$(sed -n '/^SS func, partition alone/,/^$$/p' $(TIMING_DIR)/spoiled/clocks.rpt | $(TIMING_SKEW_COLUMN)); \
	awk -v real=$$real -v spoiled=$$spoiled 'BEGIN { exit !(spoiled > $(TIMING_SKEW) && spoiled > real + 10) }' \
	    || { echo "FAIL the spoiled SPEF gives a partition skew of $$spoiled ps against $$real ps"; exit 1; }; \
	echo "pass the clock check fails the spoiled SPEF: partition skew $$spoiled ps against $$real ps"; \
	echo "report $(TIMING_DIR)/clocks.rpt"; \
	exit $$status
