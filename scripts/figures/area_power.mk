# Own area and power figures at both levels: hold-buffer area, SLVT share, utilization and
# channels, idle power ratio

FIGURES_DIR ?= $(BUILD)/figures_power
FIGURES_SCRIPTS := scripts/figures/area_power
FIGURES_THREADS ?= 3

# Inputs, from the sign-off runs of both levels. A SPEF of NONE runs with pin loads alone.
FIGURES_CHAN_DEF ?= $(BUILD)/signoff/cseq_chan/layout/final.def
FIGURES_TOP_DEF ?= $(BUILD)/signoff/cseq_top/layout/final.def
FIGURES_CHAN_NETLIST ?= $(BUILD)/signoff/cseq_chan/layout/final.v
FIGURES_TOP_NETLIST ?= $(BUILD)/signoff/cseq_top/layout/final.v
FIGURES_CHAN_SPEF_TT ?= $(BUILD)/signoff/cseq_chan/parasitics/TT.spef
FIGURES_TOP_SPEF_TT ?= $(BUILD)/signoff/cseq_top/parasitics/TT.spef
FIGURES_CHAN_SPEF_SS ?= $(BUILD)/signoff/cseq_chan/parasitics/SS.spef
FIGURES_TOP_SPEF_SS ?= $(BUILD)/signoff/cseq_top/parasitics/SS.spef
FIGURES_CHAN_LEF ?= $(CHAN_LEF)
FIGURES_CHAN_SIGNOFF_REPORT ?= $(BUILD)/signoff/cseq_chan/report.json

# Limits of the specification
FIGURES_HOLD_CHAN_PCT := 8
FIGURES_HOLD_TOP_PCT := 10
FIGURES_SLVT_PCT := 32
FIGURES_UTILIZATION_PCT := 60
FIGURES_UTILIZATION_TOLERANCE := 3
FIGURES_IDLE_PCT := 15

# Kit views of all three Vt flavours, so that a layout with SLVT cells reads
FIGURES_CELL_LEFS := $(sort $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
figures_libs = $(sort $(LIBS_$(1)) $(subst _RVT_,_SLVT_,$(filter %_RVT_$(1)_nldm_%,$(LIBS_$(1)))))
FIGURES_LAYOUT_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(FIGURES_CELL_LEFS)"

# A missing input stops a target with its name
figures_need = @for file in $(1); do test -r $$file || { echo "FAIL missing input $$file (set by the FIGURES_* variables of scripts/figures/area_power.mk)"; exit 1; }; done

# An OpenROAD session of a figure script, $(1) log, $(2) environment, $(3) script. Its verdicts and
# figures are shown, and its status is the line's.
figures_session = $(2) openroad -exit -no_init $(FIGURES_SCRIPTS)/$(3) > $(1) 2>&1; status=$$?; \
    grep -h "^pass\|^FAIL\|^figure" $(1); test $$status -eq 0

# The same session on a spoiled input, which must fail with the verdict $(4)
figures_spoiled = if $(2) openroad -exit -no_init $(FIGURES_SCRIPTS)/$(3) > $(1) 2>&1; then \
    echo "FAIL $(3) passed the spoiled input (see $(1))"; exit 1; fi; \
    grep -q "^FAIL $(4)" $(1) || { echo "FAIL $(3) failed the spoiled input without \"$(4)\" (see $(1))"; exit 1; }; \
    echo "pass $(3) fails the spoiled input: $$(grep -m1 "^FAIL $(4)" $(1))"

# Hold-buffer area

HOLD_DIR = $(FIGURES_DIR)/hold
HOLD_CHAN_ENV = $(FIGURES_LAYOUT_ENV) LEVEL=partition HOLD_LIMIT_PCT=$(FIGURES_HOLD_CHAN_PCT)
HOLD_TOP_ENV = $(FIGURES_LAYOUT_ENV) LEVEL=top HOLD_LIMIT_PCT=$(FIGURES_HOLD_TOP_PCT) \
    MACRO_LEFS="$(SRAM_LEF) $(FIGURES_CHAN_LEF)"

.PHONY: figures-hold-area
figures-hold-area:
	$(call figures_need,$(FIGURES_CHAN_DEF) $(FIGURES_TOP_DEF) $(FIGURES_CHAN_LEF))
	@mkdir -p $(HOLD_DIR)
	@$(call figures_session,$(HOLD_DIR)/spoil_chan.log,$(HOLD_CHAN_ENV) SPOIL=hold DEF=$(FIGURES_CHAN_DEF) \
	    OUT_DEF=$(HOLD_DIR)/cseq_chan_spoiled.def REPORT=$(HOLD_DIR)/spoil_chan.rpt,spoil_layout.tcl)
	@$(call figures_spoiled,$(HOLD_DIR)/cseq_chan_spoiled.log,$(HOLD_CHAN_ENV) DEF=$(HOLD_DIR)/cseq_chan_spoiled.def \
	    REPORT=$(HOLD_DIR)/cseq_chan_spoiled.rpt,hold_area.tcl,partition hold-buffer area)
	@$(call figures_session,$(HOLD_DIR)/spoil_top.log,$(HOLD_TOP_ENV) SPOIL=hold DEF=$(FIGURES_TOP_DEF) \
	    OUT_DEF=$(HOLD_DIR)/cseq_top_spoiled.def REPORT=$(HOLD_DIR)/spoil_top.rpt,spoil_layout.tcl)
	@$(call figures_spoiled,$(HOLD_DIR)/cseq_top_spoiled.log,$(HOLD_TOP_ENV) DEF=$(HOLD_DIR)/cseq_top_spoiled.def \
	    REPORT=$(HOLD_DIR)/cseq_top_spoiled.rpt,hold_area.tcl,top hold-buffer area)
	@! grep -E "^[a-zA-Z_ ]+ +0 +0\.00" $(HOLD_DIR)/cseq_chan_spoiled.rpt $(HOLD_DIR)/cseq_top_spoiled.rpt \
	    || { echo "FAIL a source of the spoiled layouts got none of the hold cells planted for it"; exit 1; }
	@echo "pass every source of the spoiled layouts got the hold cell planted for it"
	@$(call figures_session,$(HOLD_DIR)/cseq_chan.log,$(HOLD_CHAN_ENV) DEF=$(FIGURES_CHAN_DEF) \
	    REPORT=$(HOLD_DIR)/cseq_chan.rpt,hold_area.tcl)
	@$(call figures_session,$(HOLD_DIR)/cseq_top.log,$(HOLD_TOP_ENV) DEF=$(FIGURES_TOP_DEF) \
	    REPORT=$(HOLD_DIR)/cseq_top.rpt,hold_area.tcl)

# SLVT share

VT_DIR = $(FIGURES_DIR)/vt
VT_ENV = $(FIGURES_LAYOUT_ENV) SLVT_LIMIT_PCT=$(FIGURES_SLVT_PCT)

.PHONY: figures-vt
figures-vt:
	$(call figures_need,$(FIGURES_CHAN_DEF) $(FIGURES_TOP_DEF) $(FIGURES_CHAN_LEF))
	@mkdir -p $(VT_DIR)
	@$(call figures_session,$(VT_DIR)/spoil_chan.log,$(VT_ENV) LEVEL=partition SPOIL=slvt DEF=$(FIGURES_CHAN_DEF) \
	    OUT_DEF=$(VT_DIR)/cseq_chan_spoiled.def REPORT=$(VT_DIR)/spoil_chan.rpt,spoil_layout.tcl)
	@$(call figures_spoiled,$(VT_DIR)/cseq_chan_spoiled.log,$(VT_ENV) LEVEL=partition DEF=$(VT_DIR)/cseq_chan_spoiled.def \
	    REPORT=$(VT_DIR)/cseq_chan_spoiled.rpt,vt_share.tcl,partition SLVT share)
	@$(call figures_session,$(VT_DIR)/cseq_chan.log,$(VT_ENV) LEVEL=partition DEF=$(FIGURES_CHAN_DEF) \
	    REPORT=$(VT_DIR)/cseq_chan.rpt,vt_share.tcl)
	@$(call figures_session,$(VT_DIR)/cseq_top.log,$(VT_ENV) LEVEL=top DEF=$(FIGURES_TOP_DEF) \
	    MACRO_LEFS="$(SRAM_LEF) $(FIGURES_CHAN_LEF)" PARTITION_REPORT=$(VT_DIR)/cseq_chan.rpt \
	    REPORT=$(VT_DIR)/cseq_top.rpt,vt_share.tcl)

# Partition utilization and the channels of the top. The channels come from the top's layout
# check, whose settings (TOP_CHECK_ENV) are the top's own.

UTILIZATION_DIR = $(FIGURES_DIR)/utilization
UTILIZATION_ENV = $(FIGURES_LAYOUT_ENV) UTILIZATION_PCT=$(FIGURES_UTILIZATION_PCT) \
    UTILIZATION_TOLERANCE=$(FIGURES_UTILIZATION_TOLERANCE) SIGNOFF_REPORT=$(FIGURES_CHAN_SIGNOFF_REPORT)
CHANNELS_ENV = $(TOP_CHECK_ENV) CELL_LEFS="$(FIGURES_CELL_LEFS)" CHAN_LEF=$(FIGURES_CHAN_LEF) \
    CHECK_PLACED=scripts/top/check_placed.tcl

.PHONY: figures-utilization
figures-utilization:
	$(call figures_need,$(FIGURES_CHAN_DEF) $(FIGURES_TOP_DEF) $(FIGURES_CHAN_LEF))
	@mkdir -p $(UTILIZATION_DIR)
	@$(call figures_session,$(UTILIZATION_DIR)/spoil_chan.log,$(UTILIZATION_ENV) LEVEL=partition SPOIL=crowd \
	    DEF=$(FIGURES_CHAN_DEF) OUT_DEF=$(UTILIZATION_DIR)/cseq_chan_spoiled.def \
	    REPORT=$(UTILIZATION_DIR)/spoil_chan.rpt,spoil_layout.tcl)
	@$(call figures_spoiled,$(UTILIZATION_DIR)/cseq_chan_spoiled.log,$(UTILIZATION_ENV) \
	    DEF=$(UTILIZATION_DIR)/cseq_chan_spoiled.def REPORT=$(UTILIZATION_DIR)/cseq_chan_spoiled.rpt,utilization.tcl,partition utilization)
	python3 scripts/top/spoil_def.py $(FIGURES_TOP_DEF) $(UTILIZATION_DIR)/cseq_top_spoiled.def
	@$(call figures_spoiled,$(UTILIZATION_DIR)/cseq_top_spoiled.log,$(CHANNELS_ENV) \
	    CHECK_DEF=$(UTILIZATION_DIR)/cseq_top_spoiled.def REPORT=$(UTILIZATION_DIR)/cseq_top_spoiled.rpt,channels.tcl,channels)
	@$(call figures_session,$(UTILIZATION_DIR)/cseq_chan.log,$(UTILIZATION_ENV) DEF=$(FIGURES_CHAN_DEF) \
	    REPORT=$(UTILIZATION_DIR)/cseq_chan.rpt,utilization.tcl)
	@$(call figures_session,$(UTILIZATION_DIR)/cseq_top.log,$(CHANNELS_ENV) CHECK_DEF=$(FIGURES_TOP_DEF) \
	    REPORT=$(UTILIZATION_DIR)/cseq_top.rpt,channels.tcl)

# Idle power ratio. The bench's workload and idle runs are simulated on the final netlists of both
# levels, each over a window in steady state: four refresh windows of every PC (4 x REF_INT) under
# load, and one whole tREFI (16 x REF_INT) in power-down, so that every bank's wake-up counts
# once. The window starts where the RTL run of the same bench prints it.

POWER_DIR = $(FIGURES_DIR)/power
POWER_CORNERS ?= TT
POWER_PERIOD_NS := 1.111
POWER_CYCLES_workload := 876
POWER_CYCLES_idle := 3504
POWER_START_workload := load_start_ns
POWER_START_idle := idle_start_ns
POWER_DOWN_workload := none
POWER_DOWN_idle := all
POWER_BENCH := $(shell cat tb/bench.f)
POWER_RTL := $(sort $(wildcard rtl/sim/*.sv)) $(TOP_RTL)
POWER_CELLS := $(PLATFORM_DIR)/verilog/stdcell
.SECONDARY: $(foreach run,idle workload,$(POWER_DIR)/rtl_$(run).log $(POWER_DIR)/$(run).vcd)

# Cell models: the kit's RVT models, copied for LVT and SLVT, and empty taps, fill and decap
$(POWER_DIR)/cells/models.f: $(FIGURES_CELL_LEFS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(POWER_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	    name=$$(basename $$file); cp $$file $(@D)/$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$${name/_RVT_/_LVT_}; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$${name/_RVT_/_SLVT_}; \
	done
	@grep -h -o '^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $(FIGURES_CELL_LEFS) \
	    | sed 's/^MACRO \(.*\)/module \1;\nendmodule/' > $(@D)/empty_cells.v
	@ls $(@D)/*.v | sed 's|^|-v |' > $@

$(POWER_DIR)/rtl.f: $(POWER_RTL) $(POWER_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_RTL) $(POWER_BENCH) > $@

$(POWER_DIR)/netlist.f: $(POWER_DIR)/cells/models.f $(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) tb/bench.f
	@printf '%s\n' "-f $<" rtl/macro/fakeram7_256x32.sv $(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) \
	    $(POWER_BENCH) $(FIGURES_SCRIPTS)/activity_dump.sv > $@

# The bench on the RTL, for the window's start
$(POWER_DIR)/rtl_%.log: $(POWER_DIR)/rtl.f $(POWER_RTL) $(POWER_BENCH)
	@echo "simulation $* on the RTL"
	@$(SIMULATE) $(call simulator_threads,$(FIGURES_THREADS)) -f $< --top cseq_tb +test=$* > $@.new 2>&1 \
	    && grep -q "^BENCH PASS" $@.new && ! grep -q "^BENCH FAIL" $@.new \
	    || { tail -5 $@.new; echo "FAIL the RTL run of $* (see $@.new)"; exit 1; }
	@mv $@.new $@

# The bench on the netlists, stopped at the window's end, and its activity over the window. Its
# checks must hold until then, and where it prints the window's start before the end (the idle
# run does, the workload run only later), that start must be the RTL run's.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/rtl_%.log $(POWER_DIR)/netlist.f $(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) \
    $(POWER_BENCH) $(FIGURES_SCRIPTS)/activity_dump.sv $(FIGURES_SCRIPTS)/vcd_prepare.py
	@echo "simulation $* on the netlists"
	@rm -f $@
	@start=$$(sed -n 's/^FIGURE $(POWER_START_$*) //p' $<); \
	end=$$(awk "BEGIN { printf \"%.3f\", $$start + $(POWER_CYCLES_$*) * $(POWER_PERIOD_NS) }"); \
	$(SIMULATE) $(call simulator_threads,$(FIGURES_THREADS)) $(call simulator_netlist,$(POWER_DIR)/cache) \
	    -f $(POWER_DIR)/netlist.f --top cseq_tb --top activity_dump +test=$* \
	    +dump_file=$(POWER_DIR)/$*_raw.vcd +dump_from_ns=$$start +dump_to_ns=$$end > $(POWER_DIR)/netlist_$*.log 2>&1; \
	grep -q "^activity_dump: .* holds" $(POWER_DIR)/netlist_$*.log || { echo "FAIL no activity from the netlist run of $* (see $(POWER_DIR)/netlist_$*.log)"; exit 1; }; \
	! grep -E "CHECK FAILED|BENCH FAIL|[Ee]rror" $(POWER_DIR)/netlist_$*.log | head -5 | grep . \
	    || { echo "FAIL the bench's checks failed in the netlist run of $*"; exit 1; }; \
	! grep "^FIGURE $(POWER_START_$*) " $(POWER_DIR)/netlist_$*.log | grep -v " $$start$$" \
	    || { echo "FAIL the netlist run of $* started its window elsewhere than the RTL run"; exit 1; }; \
	echo "window $$start to $$end ns"
	@python3 $(FIGURES_SCRIPTS)/vcd_prepare.py $(POWER_DIR)/$*_raw.vcd $@.new --power-down $(POWER_DOWN_$*) \
	    > $(POWER_DIR)/prepare_$*.log; status=$$?; cat $(POWER_DIR)/prepare_$*.log; rm -f $(POWER_DIR)/$*_raw.vcd; \
	    test $$status -eq 0 && mv $@.new $@

# Power of one run at one corner, the SRAMs counted apart
POWER_ENV = $(FIGURES_LAYOUT_ENV) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) SDC=$(TOP_SDC_FUNC) SCOPE=cseq_tb/dut THREADS=1
define power_session
$(POWER_DIR)/$(1)_$(2).rpt: $(POWER_DIR)/$(1).vcd $(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) $(TOP_SDC_FUNC) \
    $(FIGURES_SCRIPTS)/power.tcl $(FIGURES_SCRIPTS)/report.tcl
	@echo "power $(1) $(2)"
	@$$(call figures_session,$(POWER_DIR)/power_$(1)_$(2).log,$(POWER_ENV) LIBS="$$(call figures_libs,$(2))" \
	    TOP_NETLIST=$(FIGURES_TOP_NETLIST) CHAN_NETLIST=$(FIGURES_CHAN_NETLIST) \
	    TOP_SPEF=$(FIGURES_TOP_SPEF_$(2)) CHAN_SPEF=$(FIGURES_CHAN_SPEF_$(2)) VCD=$$< RUN=$(1) CORNER=$(2) \
	    REPORT=$$@.new,power.tcl) && mv $$@.new $$@
endef
$(foreach corner,TT SS,$(foreach run,idle workload,$(eval $(call power_session,$(run),$(corner)))))

POWER_REPORTS = $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/idle_$(corner).rpt $(POWER_DIR)/workload_$(corner).rpt)

# The two simulations run one after the other on FIGURES_THREADS threads, the power sessions two at
# a time on one thread each. The spoiled inputs: the workload's activity checked as if it were the
# idle run's, and its power given as the idle power.
.PHONY: figures-idle-power
figures-idle-power:
	$(call figures_need,$(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) \
	    $(filter-out NONE,$(foreach corner,$(POWER_CORNERS),$(FIGURES_TOP_SPEF_$(corner)) $(FIGURES_CHAN_SPEF_$(corner)))))
	@$(MAKE) --no-print-directory $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd
	@$(MAKE) --no-print-directory -j2 $(POWER_REPORTS)
	@if python3 $(FIGURES_SCRIPTS)/vcd_prepare.py $(POWER_DIR)/workload.vcd /dev/null --power-down all \
	    > $(POWER_DIR)/spoiled_prepare.log; then echo "FAIL vcd_prepare.py passed a workload dump as idle"; exit 1; fi
	@echo "pass vcd_prepare.py fails the workload's dump as idle: $$(grep -c '^FAIL' $(POWER_DIR)/spoiled_prepare.log) partitions out of power-down"
	@for corner in $(POWER_CORNERS); do \
	    if IDLE_LIMIT_PCT=$(FIGURES_IDLE_PCT) IDLE_REPORT=$(POWER_DIR)/workload_$$corner.rpt \
	        LOAD_REPORT=$(POWER_DIR)/workload_$$corner.rpt REPORT=$(POWER_DIR)/spoiled_ratio_$$corner.rpt \
	        tclsh $(FIGURES_SCRIPTS)/idle_ratio.tcl > /dev/null; then \
	        echo "FAIL idle_ratio.tcl passed the full load as idle"; exit 1; fi; \
	    grep -q "^FAIL partition idle power" $(POWER_DIR)/spoiled_ratio_$$corner.rpt \
	        || { echo "FAIL idle_ratio.tcl failed the full load as idle for another reason"; exit 1; }; \
	    echo "pass idle_ratio.tcl fails the full load given as idle at $$corner"; \
	done
	@status=0; for corner in $(POWER_CORNERS); do \
	    echo "idle power ratio at $$corner"; \
	    IDLE_LIMIT_PCT=$(FIGURES_IDLE_PCT) IDLE_REPORT=$(POWER_DIR)/idle_$$corner.rpt \
	        LOAD_REPORT=$(POWER_DIR)/workload_$$corner.rpt REPORT=$(POWER_DIR)/idle_ratio_$$corner.rpt \
	        tclsh $(FIGURES_SCRIPTS)/idle_ratio.tcl || status=1; \
	done; exit $$status

.PHONY: figures-area-power
figures-area-power: figures-hold-area figures-vt figures-utilization figures-idle-power

# The top's own cells by group, idle against full load. The sessions read the activity dumps and
# reports of figures-idle-power and never remake them, so that the groups add up to that check's
# totals. A missing input, or a report of that check older than the layout or the dumps, stops
# the target.

BREAKDOWN_DIR = $(FIGURES_DIR)/breakdown
BREAKDOWN_INPUTS = $(FIGURES_TOP_NETLIST) $(FIGURES_CHAN_NETLIST) \
    $(filter-out NONE,$(foreach corner,$(POWER_CORNERS),$(FIGURES_TOP_SPEF_$(corner)) $(FIGURES_CHAN_SPEF_$(corner))))

define breakdown_session
$(BREAKDOWN_DIR)/$(1)_$(2).rpt: FORCE
	@echo "groups $(1) $(2)"
	@$$(call figures_session,$(BREAKDOWN_DIR)/groups_$(1)_$(2).log,$(POWER_ENV) LIBS="$$(call figures_libs,$(2))" \
	    TOP_NETLIST=$(FIGURES_TOP_NETLIST) CHAN_NETLIST=$(FIGURES_CHAN_NETLIST) \
	    TOP_SPEF=$(FIGURES_TOP_SPEF_$(2)) CHAN_SPEF=$(FIGURES_CHAN_SPEF_$(2)) VCD=$(POWER_DIR)/$(1).vcd RUN=$(1) CORNER=$(2) \
	    REPORT=$$@.new,group_power.tcl) && mv $$@.new $$@
endef
$(foreach corner,TT SS,$(foreach run,idle workload,$(eval $(call breakdown_session,$(run),$(corner)))))

BREAKDOWN_REPORTS = $(foreach corner,$(POWER_CORNERS),$(BREAKDOWN_DIR)/idle_$(corner).rpt $(BREAKDOWN_DIR)/workload_$(corner).rpt)
breakdown_table = IDLE_GROUPS=$(1)/idle_$(3).rpt LOAD_GROUPS=$(1)/workload_$(3).rpt \
    IDLE_REPORT=$(2)/idle_$(3).rpt LOAD_REPORT=$(2)/workload_$(3).rpt

# The two sessions run side by side on one thread each. The spoiled inputs: a session without its
# activity dump, the check's idle total raised by 1 mW, and a group taken out of the idle groups.
.PHONY: figures-idle-breakdown
figures-idle-breakdown:
	$(call figures_need,$(BREAKDOWN_INPUTS) $(foreach run,idle workload,$(POWER_DIR)/$(run).vcd) \
	    $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/idle_$(corner).rpt $(POWER_DIR)/workload_$(corner).rpt))
	@mkdir -p $(BREAKDOWN_DIR)/spoiled
	@$(call figures_spoiled,$(BREAKDOWN_DIR)/spoiled/no_dump.log,$(POWER_ENV) LIBS="$(call figures_libs,TT)" \
	    TOP_NETLIST=$(FIGURES_TOP_NETLIST) CHAN_NETLIST=$(FIGURES_CHAN_NETLIST) TOP_SPEF=NONE CHAN_SPEF=NONE \
	    VCD=$(BREAKDOWN_DIR)/spoiled/none.vcd RUN=idle CORNER=TT REPORT=$(BREAKDOWN_DIR)/spoiled/no_dump.rpt,group_power.tcl,input missing)
	@$(MAKE) --no-print-directory -j2 $(BREAKDOWN_REPORTS)
	@for corner in $(POWER_CORNERS); do \
	    spoiled=$(BREAKDOWN_DIR)/spoiled; mkdir -p $$spoiled/check; \
	    awk '/^figure top_cells_mw / { $$3 = sprintf("%.4f", $$3 + 1.0) } { print }' \
	        $(POWER_DIR)/idle_$$corner.rpt > $$spoiled/check/idle_$$corner.rpt; \
	    cp $(POWER_DIR)/workload_$$corner.rpt $$spoiled/check/workload_$$corner.rpt; \
	    if $(call breakdown_table,$(BREAKDOWN_DIR),$$spoiled/check,$$corner) REPORT=$$spoiled/raised_$$corner.rpt \
	        tclsh $(FIGURES_SCRIPTS)/idle_breakdown.tcl > /dev/null; then \
	        echo "FAIL idle_breakdown.tcl passed an idle total 1 mW above its groups"; exit 1; fi; \
	    grep -q "^FAIL idle: groups add up" $$spoiled/raised_$$corner.rpt \
	        || { echo "FAIL idle_breakdown.tcl failed the raised total for another reason"; exit 1; }; \
	    echo "pass idle_breakdown.tcl fails the check's idle total raised by 1 mW at $$corner"; \
	    grep -v "^group timebase " $(BREAKDOWN_DIR)/idle_$$corner.rpt > $$spoiled/idle_$$corner.rpt; \
	    cp $(BREAKDOWN_DIR)/workload_$$corner.rpt $$spoiled/workload_$$corner.rpt; \
	    if $(call breakdown_table,$$spoiled,$(POWER_DIR),$$corner) REPORT=$$spoiled/dropped_$$corner.rpt \
	        tclsh $(FIGURES_SCRIPTS)/idle_breakdown.tcl > /dev/null; then \
	        echo "FAIL idle_breakdown.tcl passed idle groups without the timebase"; exit 1; fi; \
	    grep -q "^FAIL no group timebase" $$spoiled/dropped_$$corner.rpt \
	        || { echo "FAIL idle_breakdown.tcl failed the missing group for another reason"; exit 1; }; \
	    echo "pass idle_breakdown.tcl fails idle groups without the timebase at $$corner"; \
	done
	@status=0; for corner in $(POWER_CORNERS); do \
	    echo "top's own cells by group at $$corner"; \
	    $(call breakdown_table,$(BREAKDOWN_DIR),$(POWER_DIR),$$corner) INPUTS="$(BREAKDOWN_INPUTS) \
	        $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd" REPORT=$(BREAKDOWN_DIR)/groups_$$corner.rpt \
	        tclsh $(FIGURES_SCRIPTS)/idle_breakdown.tcl || status=1; \
	done; exit $$status
