# Kythnos-CSEQ build: synthesis, partition layout, abstracts and checks

SHELL := /bin/bash
THREADS ?= 8
BUILD := build
SYNTH_DIR := $(BUILD)/synth

CHAN_DIR := $(BUILD)/cseq_chan

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT ?= RVT LVT
corner_libs = $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_TT := $(call corner_libs,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# DFFHQx4 and DFFLQx4 have no scan twin. The kit bars the thinnest drives
# against congestion. Scan flops and clock gates are placed by the flow or
# instantiated in the RTL, never chosen by synthesis or repair.
DONT_USE ?= DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

include tools/tools.mk

# Content stamp: rewritten only when the files or settings behind it change,
# so that a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# RTL file lists
ordered_rtl = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
CHAN_RTL = $(call ordered_rtl,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv)) rtl/cseq_chan.sv)
TOP_RTL = $(call ordered_rtl,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv)) \
    $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/macro/*.sv)) rtl/cseq_chan.sv rtl/cseq_top.sv)

$(SYNTH_DIR)/%.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(if $(filter cseq_chan,$*),$(CHAN_RTL),$(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
CHAN_NETLIST := $(SYNTH_DIR)/cseq_chan/cseq_chan.v
TOP_NETLIST := $(SYNTH_DIR)/cseq_top/cseq_top.v
CHAN_PARAMETERS ?=
TOP_BLACKBOXES = cseq_chan $(if $(shell grep -ls '^ *module *fakeram7_256x32' $(TOP_RTL)),fakeram7_256x32)

$(SYNTH_DIR)/cseq_chan.stamp: STAMP_SETTINGS = $(LIBS_SS) $(DONT_USE) $(CHAN_PARAMETERS)
$(SYNTH_DIR)/cseq_chan.stamp: $(SYNTH_DIR)/cseq_chan.f $(CHAN_RTL) constraints/cseq_chan.func.sdc tools/synth.tcl FORCE
	$(stamp)

$(CHAN_NETLIST): $(SYNTH_DIR)/cseq_chan.stamp
	@mkdir -p $(@D)
	@echo "synthesis cseq_chan"
	@SYNTH_TOP=cseq_chan SYNTH_OUT=$(@D) SYNTH_FILE_LIST=$(SYNTH_DIR)/cseq_chan.f SYNTH_SDC=constraints/cseq_chan.func.sdc \
	SYNTH_BLACKBOXES= SYNTH_PARAMETERS="$(CHAN_PARAMETERS)" LIBS_SS="$(LIBS_SS)" MACRO_LIBS_SS= \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(@D)/synth.log

$(SYNTH_DIR)/cseq_top.stamp: STAMP_SETTINGS = $(LIBS_SS) $(SRAM_LIB) $(DONT_USE) $(TOP_BLACKBOXES)
$(SYNTH_DIR)/cseq_top.stamp: $(SYNTH_DIR)/cseq_top.f $(TOP_RTL) constraints/cseq_top.func.sdc tools/synth.tcl FORCE
	$(stamp)

$(TOP_NETLIST): $(SYNTH_DIR)/cseq_top.stamp
	@mkdir -p $(@D)
	@echo "synthesis cseq_top"
	@SYNTH_TOP=cseq_top SYNTH_OUT=$(@D) SYNTH_FILE_LIST=$(SYNTH_DIR)/cseq_top.f SYNTH_SDC=constraints/cseq_top.func.sdc \
	SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_PARAMETERS= LIBS_SS="$(LIBS_SS)" MACRO_LIBS_SS="$(SRAM_LIB)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(SRAM_LEF)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(@D)/synth.log

.PHONY: synth-chan synth-top
synth-chan: $(CHAN_NETLIST)
synth-top: $(TOP_NETLIST)

# Partition layout
CHAN_TOP ?= cseq_chan
CHAN_SDC_FUNC := constraints/cseq_chan.func.sdc
CHAN_SDC_SHIFT := constraints/cseq_chan.shift.sdc
CHAN_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" MACRO_LIBS= DONT_USE="$(DONT_USE)" THREADS=$(THREADS) DESIGN=$(CHAN_TOP) \
    NETLIST=$(CHAN_NETLIST) SDC_FUNC=$(CHAN_SDC_FUNC) SDC_SHIFT=$(CHAN_SDC_SHIFT) RESULTS=$(CHAN_DIR) \
    FINAL_STAGE=$(CHAN_FINAL_STAGE)

# One stage: $(1) folder, $(2) stage, $(3) script under the flow folder, $(4) inputs, $(5) flow folder,
# $(6) netlist
define chan_stage
$(1)/$(2).stamp: $(4) $(5)/$(3) $(5)/common/setup.tcl $(5)/chan/settings.tcl FORCE
	$$(stamp)
$(1)/$(2).odb: $(1)/$(2).stamp
	@echo "layout $(2)"
	@$$(CHAN_ENV) FLOW_DIR=$(5) NETLIST=$(6) RESULTS=$(1) $$(LAYOUT) $(5)/$(3) > $(1)/$(2).log 2>&1 \
	    || { tail -30 $(1)/$(2).log; exit 1; }
endef

# Every stage of a partition layout: $(1) folder, $(2) flow folder, $(3) netlist
define chan_layout
$(call chan_stage,$(1),1_floorplan,chan/floorplan.tcl,$(3) $(CHAN_SDC_FUNC) $(2)/chan/release1_pins.csv,$(2),$(3))
$(call chan_stage,$(1),2_power_grid,chan/power_grid.tcl,$(1)/1_floorplan.odb,$(2),$(3))
$(call chan_stage,$(1),3_scan_swap,common/scan_swap.tcl,$(1)/2_power_grid.odb,$(2),$(3))
$(call chan_stage,$(1),4_global_place,chan/global_place.tcl,$(1)/3_scan_swap.odb $(CHAN_SDC_FUNC),$(2),$(3))
$(call chan_stage,$(1),5_scan_stitch,chan/scan_stitch.tcl,$(1)/4_global_place.odb,$(2),$(3))
$(call chan_stage,$(1),6_detail_place,chan/detail_place.tcl,$(1)/5_scan_stitch.odb $(CHAN_SDC_FUNC),$(2),$(3))
$(call chan_stage,$(1),7_cts,chan/cts.tcl,$(1)/6_detail_place.odb $(CHAN_SDC_FUNC) $(2)/chan/back_end.tcl,$(2),$(3))
$(call chan_stage,$(1),8_route,chan/route.tcl,$(1)/7_cts.odb $(CHAN_SDC_FUNC) $(2)/chan/back_end.tcl,$(2),$(3))
$(call chan_stage,$(1),9_post_route,chan/post_route.tcl,$(1)/8_route.odb $(CHAN_SDC_FUNC) $(2)/chan/back_end.tcl,$(2),$(3))
$(call chan_stage,$(1),10_eco,chan/eco.tcl,$(1)/9_post_route.odb $(CHAN_SDC_FUNC) $(CHAN_SDC_SHIFT) $(2)/chan/back_end.tcl $(2)/chan/modes.tcl $(2)/common/eco_misses.tcl $(2)/common/extract_timing.tcl,$(2),$(3))
endef
$(eval $(call chan_layout,$(CHAN_DIR),flow,$(CHAN_NETLIST)))

# The bench's own checks, each run on the RTL and on a spoiled copy of it, the run list with the partitions
# at QUEUE_DEPTH 12 and the forced run. Sign-off's bench cannot hold the last two: one overrides a parameter
# and the other reaches inside the design.
.PHONY: bench-checks
bench-checks:
	$(MAKE) bench-test-mode-check bench-nop-check bench-rfc-check bench-port-gate-check bench-read-gate-check \
	    bench-precharge-check bench-depth-check bench-forced

# Spare clusters on the routed partition, inputs tied, outputs open. The kinds of a cluster, its pitch and its
# reach are derived in the implementation document.
SPARE_TIES = SPARE_TIE_HI=TIEHIx1_ASAP7_75t_R SPARE_TIE_LO=TIELOx1_ASAP7_75t_R
SPARE_KINDS := inv INVx2_ASAP7_75t_R 3 lo buf BUFx2_ASAP7_75t_R 2 lo nand2_ NAND2x1_ASAP7_75t_R 2 hi \
    nor2_ NOR2x1_ASAP7_75t_R 2 lo aoi22_ AOI22x1_ASAP7_75t_R 1 hi oai22_ OAI22x1_ASAP7_75t_R 1 hi \
    ao22_ AO22x1_ASAP7_75t_R 1 lo xor2_ XOR2x1_ASAP7_75t_R 1 hi flop SDFHx1_ASAP7_75t_R 2 lo
CHAN_SPARE_SETTINGS = $(SPARE_TIES) SPARE_KINDS="$(SPARE_KINDS)" SPARE_PITCH="15 16" SPARE_REACH=18

$(CHAN_DIR)/11_spares.stamp: STAMP_SETTINGS = $(CHAN_SPARE_SETTINGS) $(LIBS_SS) $(LIBS_FF)
$(CHAN_DIR)/11_spares.stamp: $(CHAN_DIR)/10_eco.odb $(CHAN_SDC_FUNC) $(CHAN_SDC_SHIFT) flow/chan/spares.tcl flow/chan/settings.tcl flow/chan/back_end.tcl \
    flow/chan/modes.tcl flow/common/spares.tcl flow/common/eco_misses.tcl flow/common/extract_timing.tcl $(ROUTER_CHECK_HOOK) FORCE
	$(stamp)
$(CHAN_DIR)/11_spares.odb: $(CHAN_DIR)/11_spares.stamp
	@echo "layout cseq_chan spares"
	@$(CHAN_ENV) $(CHAN_SPARE_SETTINGS) RESULTS=$(CHAN_DIR) SPARES_START=$(CHAN_DIR)/10_eco.odb \
	    ROUTER_CHECK_HOOK=$(ROUTER_CHECK_HOOK) $(LAYOUT) flow/chan/spares.tcl > $(CHAN_DIR)/11_spares.log 2>&1 \
	    || { tail -30 $(CHAN_DIR)/11_spares.log; exit 1; }
	@grep -h "^spares" $(CHAN_DIR)/11_spares.log
$(CHAN_DIR)/11_spares.def: $(CHAN_DIR)/11_spares.odb

.PHONY: chan-spares
chan-spares: $(CHAN_DIR)/11_spares.odb

# The last stage of the partition's layout, whose database every view is written from
CHAN_FINAL_STAGE := 11_spares
CHAN_FINAL := $(CHAN_DIR)/$(CHAN_FINAL_STAGE).odb
CHAN_FINAL_DEF := $(CHAN_DIR)/$(CHAN_FINAL_STAGE).def
$(CHAN_FINAL_DEF): $(CHAN_FINAL)

CHAN_PLACED := $(CHAN_DIR)/6_detail_place.odb
CHAN_DEF := $(CHAN_DIR)/6_detail_place.def
$(CHAN_DEF): $(CHAN_PLACED)

.PHONY: chan-floorplan chan-place
chan-floorplan: $(CHAN_DIR)/2_power_grid.odb
chan-place: $(CHAN_PLACED)

# Placed timing, both modes, at SS
$(CHAN_DIR)/reports/timing_%.rpt: $(CHAN_PLACED) $(CHAN_SDC_FUNC) $(CHAN_SDC_SHIFT) flow/chan/report_timing.tcl
	@mkdir -p $(@D)
	@$(CHAN_ENV) RESULTS=$(CHAN_DIR) MODE=$* $(LAYOUT) flow/chan/report_timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -30 $(@D)/timing_$*.log; exit 1; }
	@tail -1 $@

.PHONY: chan-timing
chan-timing: $(CHAN_DIR)/reports/timing_func.rpt $(CHAN_DIR)/reports/timing_shift.rpt

# Views of the routed partition: the abstract for the top (LEF and one Liberty view per corner, each in its
# own session), routed timing and parasitics (one corner and mode a session), and the mean core_clk and ch_clk arrival at the registers, SS then FF, which the top's
# trunk is built to
# $(1) folder, $(2) stage
define chan_views
$(1)/abstract/cseq_chan_%.lib: $(1)/$(2).odb $(CHAN_SDC_FUNC) flow/chan/abstract.tcl
	@mkdir -p $$(@D)
	@$$(CHAN_ENV) RESULTS=$(1) FINAL_STAGE=$(2) LIBS="$$(LIBS_$$*)" CORNER=$$* ABSTRACT=$(1)/abstract \
	    $$(LAYOUT) flow/chan/abstract.tcl > $(1)/abstract/$$*.log 2>&1 || { tail -30 $(1)/abstract/$$*.log; exit 1; }
$(1)/abstract/cseq_chan.lef: $(1)/abstract/cseq_chan_SS.lib

$(1)/reports/final_%.rpt: $(1)/$(2).odb $(CHAN_SDC_FUNC) $(CHAN_SDC_SHIFT) flow/chan/final_report.tcl
	@mkdir -p $$(@D)
	@corner=$$(lastword $$(subst _, ,$$*)); mode=$$(firstword $$(subst _, ,$$*)); \
	$$(CHAN_ENV) RESULTS=$(1) FINAL_STAGE=$(2) LIBS="$$(LIBS_$$(lastword $$(subst _, ,$$*)))" CORNER=$$$$corner MODE=$$$$mode \
	    $$(LAYOUT) flow/chan/final_report.tcl > $$(@D)/final_$$*.log 2>&1 || { tail -30 $$(@D)/final_$$*.log; exit 1; }
	@grep -h "^final:" $$(@D)/final_$$*.log

$(1)/reports/clock_latency.txt: $(1)/reports/final_func_SS.rpt $(1)/reports/final_func_FF.rpt
	@for corner in SS FF; do sed "s/^/$$$$corner /" $$(@D)/clock_latency_$$$$corner.txt; done > $$@
endef
# CI writes the views of the placed partition for the top's early check
CHAN_VIEW_STAGE ?= $(CHAN_FINAL_STAGE)
$(eval $(call chan_views,$(CHAN_DIR),$(CHAN_VIEW_STAGE)))

CHAN_ABSTRACT := $(CHAN_DIR)/abstract
CHAN_LEF := $(CHAN_ABSTRACT)/cseq_chan.lef
CHAN_LIB_SS := $(CHAN_ABSTRACT)/cseq_chan_SS.lib
CHAN_LIB_FF := $(CHAN_ABSTRACT)/cseq_chan_FF.lib
CHAN_LIB_TT := $(CHAN_ABSTRACT)/cseq_chan_TT.lib

.PHONY: chan-abstract
chan-abstract: $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF) $(CHAN_LIB_TT)

CHAN_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(CHAN_DIR)/reports/final_$(mode)_$(corner).rpt))
CHAN_CLOCK_LATENCY := $(CHAN_DIR)/reports/clock_latency.txt

.PHONY: chan-report
chan-report: $(CHAN_REPORTS) $(CHAN_CLOCK_LATENCY)

PYTHON_EXE ?= python3

# GDS: the routed DEF with the kit's cell layouts
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
CHAN_GDS := $(CHAN_DIR)/cseq_chan.gds
$(CHAN_GDS): $(CHAN_FINAL) $(CHAN_FINAL_DEF) scripts/gds_merge.py
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(CHAN_FINAL_DEF) --tech $(KLAYOUT_TECH) --top cseq_chan \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) --out $@

.PHONY: chan-gds
chan-gds: $(CHAN_GDS)

# Pin order of the routed partition
$(CHAN_DIR)/views/cseq_chan.pins.csv: $(CHAN_FINAL_DEF) scripts/pin_order.tcl
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS)" DEF=$(CHAN_FINAL_DEF) PIN_ORDER=$@ \
	    openroad -exit -no_init scripts/pin_order.tcl > $(@D)/pin_order.log 2>&1 || { tail -20 $(@D)/pin_order.log; exit 1; }

# Hand-off views of the partition: GDS, routed DEF, abstract, Liberty per corner, netlists, SPEF per corner,
# constraints of both modes as committed and as resolved on the routed layout, and the pin order. The DEF
# gives a later metal-only ECO the place of every spare.
HANDOFF := $(BUILD)/handoff
CHAN_HANDOFF_FILES := $(CHAN_GDS) $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_TT) $(CHAN_LIB_FF) \
    $(CHAN_DIR)/views/cseq_chan.pins.csv $(CHAN_SDC_FUNC) $(CHAN_SDC_SHIFT)
.PHONY: chan-handoff
chan-handoff: $(CHAN_HANDOFF_FILES) $(CHAN_REPORTS)
	@rm -rf $(HANDOFF)/cseq_chan && mkdir -p $(HANDOFF)/cseq_chan
	cp $(CHAN_HANDOFF_FILES) $(HANDOFF)/cseq_chan/
	cp $(CHAN_FINAL_DEF) $(HANDOFF)/cseq_chan/cseq_chan.def
	cp $(CHAN_DIR)/views/cseq_chan.v $(CHAN_DIR)/views/cseq_chan.pg.v $(CHAN_DIR)/views/cseq_chan_SS.spef \
	    $(CHAN_DIR)/views/cseq_chan_FF.spef $(HANDOFF)/cseq_chan/
	for mode in func shift; do cp $(CHAN_DIR)/views/cseq_chan.$$mode.sdc $(HANDOFF)/cseq_chan/cseq_chan.$$mode.resolved.sdc; done
	@ls $(HANDOFF)/cseq_chan

# CI pieces for the partition
$(CHAN_DIR)/reports/flow_checks.pass: $(CHAN_PLACED) flow/chan/flow_checks.tcl scripts/check_flow_reports.sh
	@mkdir -p $(@D)
	rm -f $@
	rm -f $(@D)/*.rpt
	@for mode in func shift; do \
	    $(CHAN_ENV) RESULTS=$(CHAN_DIR) MODE=$$mode $(LAYOUT) flow/chan/flow_checks.tcl > $(@D)/flow_checks_$$mode.log 2>&1 \
	        || { tail -30 $(@D)/flow_checks_$$mode.log; exit 1; }; \
	done
	scripts/check_flow_reports.sh $(CHAN_DIR)/reports
	touch $@

$(CHAN_DIR)/equivalence/pass: $(CHAN_PLACED) $(CHAN_NETLIST) tools/equivalence_job.yaml.in tools/equivalence_netlist.tcl
	rm -f $@
	$(call equivalence,$(CHAN_DIR)/equivalence,cseq_chan,$(SYNTH_DIR)/cseq_chan.f,$(CHAN_PLACED),$(SYNTH_DIR)/cseq_chan,ch_clk core_clk scan_clk,)
	touch $@

CHAN_CHECK_DEF ?= $(CHAN_DEF)
.PHONY: chan-flow-checks chan-equivalence chan-early chan-layout-check chan-ci
chan-flow-checks: $(CHAN_DIR)/reports/flow_checks.pass
chan-equivalence: $(CHAN_DIR)/equivalence/pass
chan-early: $(CHAN_DEF)
	signoff run signoff/cseq_chan.toml --early $(CHAN_DEF)
chan-layout-check: $(CHAN_DEF)
	CHECK_DEF=$(CHAN_CHECK_DEF) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" FLOW_DIR=flow \
	    openroad -exit -no_init scripts/check_chan_layout.tcl
chan-ci: chan-flow-checks chan-equivalence chan-early chan-layout-check

# Pictures of the partition, placed and routed
doc/images/cseq_chan_routed.png: $(CHAN_FINAL_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(CHAN_FINAL_DEF) IMAGE=$@ \
	    openroad -exit -no_init scripts/picture.tcl

doc/images/cseq_chan_placed.png: $(CHAN_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(CHAN_DEF) IMAGE=$@ \
	    openroad -exit -no_init scripts/picture.tcl

.PHONY: clean-chan
clean-chan:
	rm -rf $(CHAN_DIR) $(SYNTH_DIR)/cseq_chan $(SYNTH_DIR)/cseq_chan.*

-include flow/top/top.mk
-include model/model.mk
-include tb/bench.mk

# Reset synchronizer use, at both levels of the RTL and, as the spoiled input, of release 1.3's RTL,
# where the channel and configuration resets feed synchronous reset logic
RESET_USE_DIR ?= $(BUILD)/reset_use
RESET_USE_SPOILED := tests/cases/reset_use_release13
reset_use_files = $(sort $(wildcard $(1)/sim/*.sv)) $(call ordered_rtl,$(sort $(wildcard $(1)/common/*.sv)) \
    $(sort $(wildcard $(1)/chan/*.sv)) $(sort $(wildcard $(1)/top/*.sv)) $(sort $(wildcard $(1)/macro/*.sv)) \
    $(1)/cseq_chan.sv $(1)/cseq_top.sv)

ci-bench: reset-use-check bench-mark-check bench-powerup

# cfg_clk is divided from core_clk and stops during core reset, so the configuration reset is registered
# on core_clk, whose edges cfg_clk's edges follow
RESET_USE_SOURCES := --clock-source u_clk_rst.u_cfg_rst=u_clk_rst.core_clk_root
.PHONY: reset-use-check
reset-use-check:
	rm -rf $(RESET_USE_DIR) && mkdir -p $(RESET_USE_DIR)
	printf '%s\n' $(call reset_use_files,$(RESET_USE_SPOILED)) > $(RESET_USE_DIR)/spoiled.f
	python3 scripts/checks/reset_use.py --files $(RESET_USE_DIR)/spoiled.f --level cseq_chan --level cseq_top \
	    $(RESET_USE_SOURCES) --work $(RESET_USE_DIR)/spoiled > $(RESET_USE_DIR)/spoiled.log 2>&1 || true
	grep -q '^reset-use: cseq_chan: FAIL: u_clk_rst.u_ch_rst_core.rst_out (ch_rst_core) drives logic' $(RESET_USE_DIR)/spoiled.log
	grep -q '^reset-use: cseq_top: FAIL: u_clk_rst.u_cfg_rst.rst_out (cfg_rst) drives logic' $(RESET_USE_DIR)/spoiled.log
	grep -qx 'reset-use: FAIL' $(RESET_USE_DIR)/spoiled.log
	@echo "reset-use-check: fails on release 1.3's RTL"
	printf '%s\n' $(call reset_use_files,rtl) > $(RESET_USE_DIR)/rtl.f
	set -o pipefail; python3 scripts/checks/reset_use.py --files $(RESET_USE_DIR)/rtl.f --level cseq_chan \
	    --level cseq_top $(RESET_USE_SOURCES) --work $(RESET_USE_DIR)/rtl | tee $(RESET_USE_DIR)/rtl.log
-include scripts/scan/scan.mk
-include scripts/figures/timing.mk
-include scripts/figures/area_power.mk
-include scripts/figures/cells.mk

# Checks of every landing: sign-off's lock, design and bench at both levels with coverage and mutants at the
# top, and the bench's own checks; the partition through placement with its own checks, equivalence and
# early sign-off, and the top's early sign-off on its synthesized netlist
SIGNOFF_OUT := $(BUILD)/signoff
CHAN_SIGNOFF := signoff/cseq_chan.toml
.PHONY: ci ci-bench ci-chan ci-top
# The bench checks read only the RTL and the bench, so they run beside the layout steps
ci: tools-check
	@mkdir -p $(SIGNOFF_OUT); $(MAKE) ci-bench > $(SIGNOFF_OUT)/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) ci-chan && $(MAKE) ci-top; status=$$?; \
	wait $$bench || status=1; cat $(SIGNOFF_OUT)/ci_bench.log; exit $$status

ci-bench: bench-checks
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_bench
	signoff run $(CHAN_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chan_bench

ci-chan: chan-ci

# CI stops the partition at placement, so the top's early check reads abstracts of the placed partition
ci-top: $(TOP_NETLIST)
	$(MAKE) $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF) $(CHAN_LIB_TT) CHAN_VIEW_STAGE=6_detail_place
	signoff run signoff/cseq_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/ci_top_early

# README picture, a reduced copy of the placed top's
doc/images/cseq_top_placed_small.png: doc/images/cseq_top_placed.png
	convert $< -resize 800x $@

# Hand-off views of the routed top, each corner and mode in a session of its own
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_SESSIONS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TOP_VIEWS)/$(corner)_$(mode).done))
$(TOP_VIEWS)/%.done: $(TOP_FINAL) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) flow/top/views.tcl
	@mkdir -p $(@D)
	@corner=$(firstword $(subst _, ,$*)); mode=$(lastword $(subst _, ,$*)); \
	$(TOP_ENV) LIBS="$(LIBS_$(firstword $(subst _, ,$*)))" CHAN_LIB=$(CHAN_ABSTRACT)/cseq_chan_$(firstword $(subst _, ,$*)).lib \
	    SDC=constraints/cseq_top.$$mode.sdc FINAL_DB=$(TOP_FINAL) VIEWS=$(TOP_VIEWS) CORNER=$$corner MODE=$$mode \
	    $(LAYOUT) flow/top/views.tcl > $(TOP_VIEWS)/$*.log 2>&1 || { tail -30 $(TOP_VIEWS)/$*.log; exit 1; }
	@touch $@

$(TOP_VIEWS)/cseq_top.pins.csv: $(TOP_FINAL_DEF) scripts/pin_order.tcl
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEF) $(CHAN_LEF)" DEF=$(TOP_FINAL_DEF) PIN_ORDER=$@ \
	    openroad -exit -no_init scripts/pin_order.tcl > $(@D)/pin_order.log 2>&1 || { tail -20 $(@D)/pin_order.log; exit 1; }

.PHONY: top-handoff
# The whole hand-off set of both levels, in $(HANDOFF)/cseq_chan and $(HANDOFF)/cseq_top
# The set's commit and a SHA-256 of every file, so that a copy can be traced to its build
.PHONY: handoff
handoff: chan-handoff top-handoff
	@cd $(HANDOFF) && { echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD || echo ' with local changes')"; \
	    find cseq_chan cseq_top -type f | sort | xargs sha256sum; } > MANIFEST.sha256
	@echo "$(HANDOFF)/MANIFEST.sha256: $$(grep -c . $(HANDOFF)/MANIFEST.sha256) lines"

# The abstract covers every occupied layer with obstruction. M9 holds only the supply straps, so they
# become the supply pins there in place of the obstruction, and the integrator can land its bumps on them.
$(TOP_VIEWS)/cseq_top.supply.lef: $(TOP_VIEW_SESSIONS) $(TOP_FINAL_DEF) scripts/top/lef_supply_pins.py
	python3 scripts/top/lef_supply_pins.py --def $(TOP_FINAL_DEF) --lef $(TOP_VIEWS)/cseq_top.lef --layer M9 -o $@

# Bump positions that the drop analysis fed, for the integrator's bump plan
$(TOP_VIEWS)/cseq_top.bumps.csv: $(TOP_FINAL_DEF) scripts/top/bump_map.py
	python3 scripts/top/bump_map.py $(TOP_FINAL_DEF) --csv $@

top-handoff: $(TOP_GDS) $(TOP_VIEW_SESSIONS) $(TOP_VIEWS)/cseq_top.pins.csv $(TOP_VIEWS)/cseq_top.supply.lef \
    $(TOP_VIEWS)/cseq_top.bumps.csv chan-handoff
	@rm -rf $(HANDOFF)/cseq_top && mkdir -p $(HANDOFF)/cseq_top
	cp $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_VIEWS)/cseq_top.bumps.csv $(HANDOFF)/cseq_top/
	cp $(TOP_GDS) $(HANDOFF)/cseq_top/cseq_top.gds
	cp $(TOP_FINAL_DEF) $(HANDOFF)/cseq_top/cseq_top.def
	cp $(TOP_VIEWS)/cseq_top.supply.lef $(HANDOFF)/cseq_top/cseq_top.lef
	cd $(TOP_VIEWS) && cp cseq_top_SS.lib cseq_top_TT.lib cseq_top_FF.lib cseq_top.v cseq_top.pg.v \
	    cseq_top_SS.spef cseq_top_FF.spef cseq_top.func.resolved.sdc cseq_top.shift.resolved.sdc cseq_top.pins.csv \
	    $(abspath $(HANDOFF))/cseq_top/
	@ls $(HANDOFF)/cseq_top

# Whole sign-off: both levels rebuilt to GDS with their hand-off views, the sign-off command at each level,
# then the project's own checks on the final netlists. The partition's sign-off runs while the top is laid
# out (one sign-off at a time; the top's layout reads only the partition's abstract). Every step runs, and
# the target fails at the end if any step failed or a level is not signed off. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
OWN_CHECKS := scan-sim-chan scan-sim-top xcheck figures-flat-timing figures-clocks figures-area-power figures-cells top-own-hold
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@failed=""; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) chan-handoff doc/images/cseq_chan_routed.png || failed="$$failed chan-build"; \
	( signoff run $(CHAN_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cseq_chan > $(SIGNOFF_OUT)/cseq_chan.log 2>&1 ) & \
	chan_run=$$!; \
	$(MAKE) handoff || failed="$$failed top-build"; \
	wait $$chan_run || failed="$$failed cseq_chan"; tail -3 $(SIGNOFF_OUT)/cseq_chan.log; \
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cseq_top || failed="$$failed cseq_top"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	for level in cseq_chan cseq_top; do \
	    grep -q '"verdict": *"PASS"' $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || failed="$$failed $$level-not-signed-off"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both levels signed off and every own check passed"

# Release bars at each level, after make signoff on the same checkout; each level's verdict is printed and
# the target fails unless both pass
.PHONY: release
release:
	@failed=""; \
	for entry in cseq_chan:$(CHAN_SIGNOFF) cseq_top:$(TOP_SIGNOFF); do \
	    level=$${entry%%:*}; \
	    signoff run $${entry#*:} --release --out $(SIGNOFF_OUT)/release_$$level > $(SIGNOFF_OUT)/release_$$level.log 2>&1 \
	        || failed="$$failed $$level"; \
	    tail -1 $(SIGNOFF_OUT)/release_$$level.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make release: not released:$$failed"; exit 1; fi; \
	echo "make release: both levels pass the release bars"

# Pictures of the routed top, full size and reduced for the README
doc/images/cseq_top_routed.png: $(TOP_FINAL_DEF) flow/top/image.tcl
	@mkdir -p $(@D)
	@echo "source flow/top/image.tcl" > $(TOP_DIR)/image_routed_driver.tcl
	@echo "exit" >> $(TOP_DIR)/image_routed_driver.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) CHAN_LEF=$(CHAN_LEF) \
	    IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui $(TOP_DIR)/image_routed_driver.tcl > $(TOP_DIR)/image_routed.log 2>&1
	@test -s $@

doc/images/cseq_top_routed_small.png: doc/images/cseq_top_routed.png
	convert $< -resize 800x $@
