# Own timing figures: flat timing across the hierarchy, clock insertion and skew per domain

TIMING_DIR ?= $(BUILD)/figures_timing
TIMING_SCRIPTS := scripts/figures/timing
TIMING_THREADS ?= 2
TIMING_TIME_LIMIT ?= 3600

# Inputs, from the sign-off runs of both levels, and the layout that the top's run signed off. The GDS
# and the partition's LEF are named by absolute path, so that make takes them as they stand and never
# rebuilds a layout for a figure.
TIMING_CHAN_NETLIST ?= $(BUILD)/signoff/cseq_chan/layout/final.v
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/cseq_top/layout/final.v
TIMING_CHAN_SPEF_SS ?= $(BUILD)/signoff/cseq_chan/parasitics/SS.spef
TIMING_CHAN_SPEF_FF ?= $(BUILD)/signoff/cseq_chan/parasitics/FF.spef
TIMING_TOP_SPEF_SS ?= $(BUILD)/signoff/cseq_top/parasitics/SS.spef
TIMING_TOP_SPEF_FF ?= $(BUILD)/signoff/cseq_top/parasitics/FF.spef
TIMING_TOP_DEF ?= $(BUILD)/signoff/cseq_top/layout/final.def
TIMING_TOP_GDS ?= $(abspath $(TOP_GDS))
TIMING_CHAN_LEF ?= $(abspath $(CHAN_LEF))
TIMING_INPUTS = $(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_CHAN_SPEF_SS) $(TIMING_CHAN_SPEF_FF) \
    $(TIMING_TOP_SPEF_SS) $(TIMING_TOP_SPEF_FF) $(TIMING_TOP_DEF) $(TIMING_TOP_GDS) $(TIMING_CHAN_LEF)

TIMING_PARTITIONS := $(foreach index,0 1 2 3 4 5 6 7,u_chan$(index))
TIMING_ENV = THREADS=$(TIMING_THREADS) SRAM_LIB=$(SRAM_LIB) SRAM_MASTER=fakeram7_256x32 SRAM_CLOCK_PIN=clk \
    PARTITION=cseq_chan PARTITION_PREFIX=u_chan PARTITIONS="$(TIMING_PARTITIONS)"

# Scan ports, judged in shift beside the scan links. The PHY input that the top's sign-off reports
# worst, whose flat path goes into the path report.
TIMING_SCAN_PORTS := scan_in* scan_out*
TIMING_PHY_EXAMPLE ?= phy0_col[23]

# Limits in ps: skew per domain within a level, core_clk across levels, the insertion targets and the
# corner at which they hold, and the tolerance on a mean insertion, which is the skew limit
TIMING_SKEW := 80
TIMING_LIMITS = skew $(TIMING_SKEW) across 100 tolerance $(TIMING_SKEW) ch_clk 350 cfg_clk 420 core_clk 595 insertion_corners SS \
    partitions {$(TIMING_PARTITIONS)}

# Spoiled inputs: the partition's SPEF at SS with its busiest clock leaf net 200 times heavier, the
# top's DEF and its GDS each with one PHY port moved off its partition pin, and the shift constraints
# with scan_en held at 0
TIMING_SPOIL_FACTOR ?= 200
TIMING_SPOIL_PORT ?= phy3_col[5]
TIMING_SPOIL_OFFSET ?= 0.5
# and, for the clock check, one SRAM clock pin taken this many ps earlier in the top's functional SS sinks
TIMING_SRAM_SPOIL ?= 150

# A missing input stops the target with its name. Inputs that exist need no rule.
TIMING_MISSING = $(filter-out $(wildcard $(TIMING_INPUTS)),$(TIMING_INPUTS))
ifneq ($(TIMING_MISSING),)
$(TIMING_MISSING):
	@echo "FAIL missing input $@ (set by the TIMING_* variables of scripts/figures/timing.mk)"; exit 1
endif

# Abutted nets: every port on a partition's south edge and its partition pin, from the DEF with the
# partition's LEF, then the same pairs in the merged GDS, and the partition's own wire of each pair
# that touches in both, joined to the top port at zero length for each corner.
# $(1) folder, $(2) DEF, $(3) GDS
define timing_abutted
$(TIMING_DIR)/$(1)/touch_def.tsv: $(2) $(TIMING_CHAN_LEF) $(TIMING_SCRIPTS)/touch.tcl
	@mkdir -p $$(@D)
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEF) $(TIMING_CHAN_LEF)" DEF=$(2) PARTITION=cseq_chan \
	    TOUCH_TABLE=$$@.new $(LAYOUT) $(TIMING_SCRIPTS)/touch.tcl > $$(@D)/touch_def.log 2>&1 \
	    || { tail -5 $$(@D)/touch_def.log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^touch" $$(@D)/touch_def.log

$(TIMING_DIR)/$(1)/touch_gds.tsv: $(TIMING_DIR)/$(1)/touch_def.tsv $(3) $(TIMING_SCRIPTS)/touch_gds.py
	@$(PYTHON_EXE) $(TIMING_SCRIPTS)/touch_gds.py --gds $(3) --tech $(KLAYOUT_TECH) --top cseq_top --partition cseq_chan \
	    --table $$< --out $$@.new
	@mv $$@.new $$@

endef

# $(1) folder, $(2) corner
define timing_bridge
$(TIMING_DIR)/$(1)/bridge_$(2).spef: $(TIMING_DIR)/$(1)/touch_def.tsv $(TIMING_DIR)/$(1)/touch_gds.tsv \
    $(TIMING_CHAN_SPEF_$(2)) $(TIMING_SCRIPTS)/bridge_spef.tcl
	tclsh $(TIMING_SCRIPTS)/bridge_spef.tcl $$(word 1,$$^) $$(word 2,$$^) $$(word 3,$$^) $$@.new
	@mv $$@.new $$@
endef
$(eval $(call timing_abutted,flat,$(TIMING_TOP_DEF),$(TIMING_TOP_GDS)))
$(eval $(call timing_abutted,spoiled/def,$(TIMING_DIR)/spoiled/cseq_top_moved.def,$(TIMING_TOP_GDS)))
$(eval $(call timing_abutted,spoiled/gds,$(TIMING_TOP_DEF),$(TIMING_DIR)/spoiled/cseq_top_moved.gds))
$(foreach corner,SS FF,$(eval $(call timing_bridge,flat,$(corner))))
$(eval $(call timing_bridge,spoiled/def,SS))

$(TIMING_DIR)/spoiled/cseq_top_moved.def: $(TIMING_TOP_DEF) $(TIMING_SCRIPTS)/spoil_def.tcl
	@mkdir -p $(@D)
	tclsh $(TIMING_SCRIPTS)/spoil_def.tcl $< $@.new '$(TIMING_SPOIL_PORT)' $(TIMING_SPOIL_OFFSET)
	@mv $@.new $@

$(TIMING_DIR)/spoiled/cseq_top_moved.gds: $(TIMING_TOP_GDS) $(TIMING_SCRIPTS)/spoil_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(TIMING_SCRIPTS)/spoil_gds.py --gds $< --tech $(KLAYOUT_TECH) --top cseq_top --port '$(TIMING_SPOIL_PORT)' \
	    --metal M5 --offset $(TIMING_SPOIL_OFFSET) --out $@.new
	@mv $@.new $@

# A session that fails leaves no result, which the judging step then counts as a miss. In shift the
# checks on pins that cannot change what their cell stores are set apart.
# $(1) mode, $(2) corner, $(3) folder, $(4) partition SPEF, $(5) top constraints, $(6) abutted nets' folder
define timing_flat_session
$(TIMING_DIR)/$(3)/$(1)_$(2).figures: $(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF_$(2)) $(4) \
    $(5) constraints/cseq_chan.func.sdc $(TIMING_DIR)/$(6)/touch_def.tsv $(TIMING_DIR)/$(6)/bridge_$(2).spef \
    $(TIMING_SCRIPTS)/load.tcl $(TIMING_SCRIPTS)/flat.tcl $(TIMING_SCRIPTS)/sequential.tcl $(TIMING_SCRIPTS)/sinks.tcl
	@mkdir -p $$(@D)
	@echo "flat timing $(1) $(2) ($(3))"
	@rm -f $$@ $$(@D)/$(1)_$(2).sinks
	@$(TIMING_ENV) LIBS="$(LIBS_$(2))" MODE=$(1) CORNER=$(2) DESIGN=cseq_top \
	    NETLISTS="$(TIMING_CHAN_NETLIST) $(TIMING_TOP_NETLIST)" SPEF=$(TIMING_TOP_SPEF_$(2)) PARTITION_SPEF=$(4) \
	    ABUT_TABLE=$(TIMING_DIR)/$(6)/touch_def.tsv BRIDGE_SPEF=$(TIMING_DIR)/$(6)/bridge_$(2).spef \
	    SDC=$(5) $(if $(filter func,$(1)),CROSSING_SDC=constraints/cseq_chan.func.sdc) \
	    $(if $(filter shift,$(1)),SET_APART=1) SCAN_PORTS="$(TIMING_SCAN_PORTS)" PHY_EXAMPLE="$(TIMING_PHY_EXAMPLE)" \
	    OUT=$$(@D)/$(1)_$(2) SINKS=$$(@D)/$(1)_$(2).sinks \
	    timeout $(TIMING_TIME_LIMIT) $(LAYOUT) $(TIMING_SCRIPTS)/flat.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $$(@D)/$(1)_$(2).log; echo "session $(1) $(2) failed, see $$(@D)/$(1)_$(2).log"; \
	         rm -f $$@ $$(@D)/$(1)_$(2).sinks; }
$(TIMING_DIR)/$(3)/$(1)_$(2).sinks: $(TIMING_DIR)/$(3)/$(1)_$(2).figures
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call timing_flat_session,$(mode),$(corner),flat,$(TIMING_CHAN_SPEF_$(corner)),constraints/cseq_top.$(mode).sdc,flat))))
$(eval $(call timing_flat_session,func,SS,spoiled,$(TIMING_DIR)/spoiled/cseq_chan_SS.spef,constraints/cseq_top.func.sdc,flat))
$(eval $(call timing_flat_session,func,SS,spoiled/def,$(TIMING_CHAN_SPEF_SS),constraints/cseq_top.func.sdc,spoiled/def))
$(eval $(call timing_flat_session,shift,SS,spoiled/scan_en,$(TIMING_CHAN_SPEF_SS),$(TIMING_DIR)/spoiled/cseq_top.shift_scan_en_0.sdc,flat))

$(TIMING_DIR)/spoiled/cseq_top.shift_scan_en_0.sdc: constraints/cseq_top.shift.sdc
	@mkdir -p $(@D)
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]$$/set_case_analysis 0 [get_ports scan_en]/' $< > $@.new
	@grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $@.new || { echo "FAIL scan_en not found in $<"; exit 1; }
	@mv $@.new $@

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
TIMING_SPOILED = $(TIMING_DIR)/spoiled/func_SS.figures $(TIMING_DIR)/spoiled/def/func_SS.figures \
    $(TIMING_DIR)/spoiled/gds/touch_gds.tsv $(TIMING_DIR)/spoiled/scan_en/shift_SS.figures
TIMING_TOUCH = def=$(TIMING_DIR)/flat/touch_def.tsv gds=$(TIMING_DIR)/flat/touch_gds.tsv
TIMING_SUMMARY = tclsh $(TIMING_SCRIPTS)/summary_flat.tcl
.NOTPARALLEL: figures-flat-timing figures-clocks

# Flat timing, then each spoiled input, which must fail for its own reason: the spoiled SPEF with a
# slack at least 10 ps below the real one, the moved port as apart in the DEF or the GDS and, for the
# DEF, as a net without parasitics, scan_en at 0 with a judged hold miss on a D pin, and a shift
# session without its scan_clk figures.
.PHONY: figures-flat-timing
figures-flat-timing: $(TIMING_INPUTS) $(TIMING_FLAT) $(TIMING_SPOILED) $(TIMING_SCRIPTS)/summary_flat.tcl
	@$(TIMING_SUMMARY) $(TIMING_DIR)/flat_timing.rpt "$(TIMING_PARTITIONS)" $(TIMING_TOUCH) \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(mode):$(corner)=$(TIMING_DIR)/flat/$(mode)_$(corner).figures)); \
	status=$$?; \
	spoiled=$(TIMING_DIR)/spoiled; \
	if $(TIMING_SUMMARY) $$spoiled/flat_timing.rpt "$(TIMING_PARTITIONS)" $(TIMING_TOUCH) \
	    func:SS=$$spoiled/func_SS.figures > /dev/null; then \
	    echo "FAIL flat timing passed the spoiled SPEF"; exit 1; fi; \
	awk '$$1 ~ /^judged_.*_wns_ps$$/ { if (FILENAME == ARGV[1]) real[$$1] = $$2; else worse[$$1] = $$2 } \
	    END { for (key in worse) if (key in real && worse[key] < 0 && worse[key] < real[key] - 10) found = 1; exit !found }' \
	    $(TIMING_DIR)/flat/func_SS.figures $$spoiled/func_SS.figures \
	    || { echo "FAIL flat timing on the spoiled SPEF shows no slack worse than on the real one"; exit 1; }; \
	echo "pass flat timing fails the spoiled SPEF ($$spoiled/flat_timing.rpt)"; \
	port='$(TIMING_SPOIL_PORT)'; \
	$(TIMING_SUMMARY) $$spoiled/def/flat_timing.rpt "$(TIMING_PARTITIONS)" def=$$spoiled/def/touch_def.tsv \
	    gds=$$spoiled/def/touch_gds.tsv func:SS=$$spoiled/def/func_SS.figures > /dev/null \
	    && { echo "FAIL flat timing passed the DEF with $$port moved"; exit 1; }; \
	grep -qF "abutted net $$port: port $$port and pin" $$spoiled/def/flat_timing.rpt \
	    && grep -qF "do not touch in the DEF (apart)" $$spoiled/def/flat_timing.rpt \
	    && grep -qF "func SS: 1 loaded nets without parasitics" $$spoiled/def/flat_timing.rpt \
	    && grep -A1 -F "Nets without parasitics" $$spoiled/def/flat_timing.rpt | grep -qF "func SS: $$port" \
	    || { echo "FAIL the moved port $$port in the DEF is not named as apart and without parasitics"; exit 1; }; \
	echo "pass flat timing fails the DEF with $$port moved ($$spoiled/def/flat_timing.rpt)"; \
	$(TIMING_SUMMARY) $$spoiled/gds/flat_timing.rpt "$(TIMING_PARTITIONS)" def=$$spoiled/gds/touch_def.tsv \
	    gds=$$spoiled/gds/touch_gds.tsv > /dev/null \
	    && { echo "FAIL flat timing passed the GDS with $$port moved"; exit 1; }; \
	grep -qF "abutted net $$port: port $$port and pin" $$spoiled/gds/flat_timing.rpt \
	    && grep -qF "do not touch in the GDS (apart)" $$spoiled/gds/flat_timing.rpt \
	    || { echo "FAIL the moved port $$port in the GDS is not named as apart"; exit 1; }; \
	echo "pass flat timing fails the GDS with $$port moved ($$spoiled/gds/flat_timing.rpt)"; \
	$(TIMING_SUMMARY) $$spoiled/scan_en/flat_timing.rpt "$(TIMING_PARTITIONS)" $(TIMING_TOUCH) \
	    shift:SS=$$spoiled/scan_en/shift_SS.figures > /dev/null \
	    && { echo "FAIL flat timing passed shift with scan_en at 0"; exit 1; }; \
	grep -q '^role hold [a-z_]* 1 SDF[A-Za-z0-9_]*/D SE=0 [0-9]* [1-9]' $$spoiled/scan_en/shift_SS.figures \
	    || { echo "FAIL with scan_en at 0 no scan flop's D pin is judged with a hold miss"; exit 1; }; \
	echo "pass flat timing fails shift with scan_en at 0, on judged D pins ($$spoiled/scan_en/flat_timing.rpt)"; \
	grep -v '^scan_clk_arrival ' $(TIMING_DIR)/flat/shift_SS.figures > $$spoiled/shift_SS_no_scan_clk.figures; \
	$(TIMING_SUMMARY) $$spoiled/no_scan_clk.rpt "$(TIMING_PARTITIONS)" $(TIMING_TOUCH) \
	    shift:SS=$$spoiled/shift_SS_no_scan_clk.figures > /dev/null \
	    && { echo "FAIL flat timing passed a shift session without scan_clk figures"; exit 1; }; \
	grep -qF "shift SS: no scan_clk arrival at scan flops" $$spoiled/no_scan_clk.rpt \
	    || { echo "FAIL the missing scan_clk figures are not named"; exit 1; }; \
	echo "pass flat timing fails a shift session without scan_clk figures ($$spoiled/no_scan_clk.rpt)"; \
	echo "report $(TIMING_DIR)/flat_timing.rpt"; \
	exit $$status

# The top's own worst hold in a sign-off output folder, apart from the PHY inputs, which the 'tool:'
# rows of the pending list cover. It must fail on a copy of the folder's table with one row cut short.
TOP_OWN_HOLD_SIGNOFF ?= $(BUILD)/signoff/cseq_top
.PHONY: top-own-hold
top-own-hold: $(TIMING_SCRIPTS)/own_hold.py
	@mkdir -p $(TIMING_DIR)/spoiled/own_hold/timing/func/SS
	@cp $(TOP_OWN_HOLD_SIGNOFF)/timing/func/SS/hold.rpt $(TIMING_DIR)/spoiled/own_hold/timing/func/SS/
	@awk -F'\t' '!cut && $$1 == "slack" && $$2 == "min" { NF = 5; cut = 1 } { print }' OFS='\t' \
	    $(TOP_OWN_HOLD_SIGNOFF)/timing/func/SS/sta.tsv > $(TIMING_DIR)/spoiled/own_hold/timing/func/SS/sta.tsv
	@if $(PYTHON_EXE) $(TIMING_SCRIPTS)/own_hold.py --signoff $(TIMING_DIR)/spoiled/own_hold --modes func --corners SS \
	    --out $(TIMING_DIR)/spoiled/own_hold.rpt; then echo "FAIL own hold read a table with a row cut short"; exit 1; fi
	@echo "pass own hold fails the table with a row cut short"
	@$(PYTHON_EXE) $(TIMING_SCRIPTS)/own_hold.py --signoff $(TOP_OWN_HOLD_SIGNOFF) --out $(TIMING_DIR)/own_hold.rpt; \
	status=$$?; cat $(TIMING_DIR)/own_hold.rpt; exit $$status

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
	awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$2 == "core_clk" && $$4 == "macro" && !done { $$6 -= $(TIMING_SRAM_SPOIL); \
	    $$7 -= $(TIMING_SRAM_SPOIL); done = 1; name = $$5 } { print } END { if (!done) exit 1; print name > "/dev/stderr" }' \
	    $(TIMING_DIR)/flat/func_SS.sinks > $(TIMING_DIR)/spoiled/sram_func_SS.sinks 2> $(TIMING_DIR)/spoiled/sram_pin.txt \
	    || { echo "FAIL no SRAM clock pin in $(TIMING_DIR)/flat/func_SS.sinks"; exit 1; }; \
	tclsh $(TIMING_SCRIPTS)/judge_clocks.tcl $(TIMING_DIR)/spoiled/sram_clocks.rpt "$(TIMING_LIMITS)" \
	    top:func:SS=$(TIMING_DIR)/spoiled/sram_func_SS.sinks > /dev/null; \
	grep -q "SS func top: core_clk, top registers and SRAM clock pins skew" $(TIMING_DIR)/spoiled/sram_clocks.rpt \
	    || { echo "FAIL the clock check does not judge an SRAM clock pin $(TIMING_SRAM_SPOIL) ps early against the top's skew"; exit 1; }; \
	echo "pass the clock check fails an SRAM clock pin $(TIMING_SRAM_SPOIL) ps early ($$(cat $(TIMING_DIR)/spoiled/sram_pin.txt))"; \
	echo "report $(TIMING_DIR)/clocks.rpt"; \
	exit $$status
