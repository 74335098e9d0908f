# Top layout: floorplan, drop estimate, placement, picture and checks

TOP_BASE := $(BUILD)/cseq_top
TOP_REPORTS := $(TOP_BASE)/reports
TOP_THREADS ?= 4
TOP_SDC_FUNC := constraints/cseq_top.func.sdc
TOP_LIMITS := signoff/cseq_top.limits.toml
TOP_SIGNOFF := signoff/cseq_top.toml

# Floorplan, in um: channels between and beside the partitions, the gap under the SRAMs and the strip
# above them, the rows kept free around macros, and the bump field that the M8 and M9 mesh follows
TOP_FLOORPLAN = CHAN_MASTER=cseq_chan SRAM_MASTER=fakeram7_256x32 \
    END_CHANNEL=6 CHANNEL=10 SRAM_GAP=4 NORTH_STRIP=10 CORE_MARGIN=0 \
    PLACE_SITE=asap7sc7p5t TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 \
    MACRO_HALO_X=0.5 MACRO_HALO_Y=1.08 SRAM_GRID_HALO="0.5 0.54" \
    PIN_LAYER_VERTICAL=M5 PIN_LAYER_HORIZONTAL=M4 PIN_SIZE="0.024 0.4" \
    M5_PITCH=4.32 M6_PITCH=4.32 M7_PITCH=8.64 MESH_WIDTH=1.6 BUMP_PITCH=40 BUMP_ORIGIN=10

# Scan: flops kept off the chains (reset synchronizers, the clock divider), the lockup latch, the
# partition pin whose net clocks a latch at a partition boundary, and the cell that drives cfg_clk's tree
TOP_SCAN = SCAN_EXCLUDE="*u_core_rst* *u_cfg_rst* *u_cfg_div*" LOCKUP_CELL=DLLx1_ASAP7_75t_R \
    LOCKUP_CLOCK_PIN=core_clk CFG_CLOCK_SOURCE=u_clk_rst/u_cfg_mux/*

# Placement guides for the slot output registers and the AXI slave
TOP_GUIDES = SLOT_OUT_PATTERN=^u_slot_out AXI_PATTERN=^u_axi

# Placement
TOP_PLACE = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 PLACE_DENSITY=0.60

# Drop estimate at floorplan: typical corner, each SRAM at the specification's 2.5 mW, each partition at
# its own estimate
TOP_IR = SUPPLY_VOLTS=0.7 SRAM_MW=2.5 CHAN_MW=12 IR_ACTIVITY=0.2

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS="$(LIBS_SS)" \
    SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) CHAN_LEF=$(CHAN_LEF) CHAN_LIB=$(CHAN_LIB_SS) \
    NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC_FUNC) RESULTS=$(TOP_BASE) REPORTS=$(TOP_REPORTS) \
    THREADS=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
    $(TOP_FLOORPLAN) $(TOP_SCAN) $(TOP_GUIDES) $(TOP_PLACE)

TOP_FLOW := flow/top/read_design.tcl
# Every stage from placement on times against the partition's views, so each lists them among its inputs
CHAN_VIEWS := $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF) $(CHAN_CLOCK_LATENCY)

# Floorplan with pins, grid and scan flops
$(TOP_BASE)/2_floorplan.stamp: private STAMP_SETTINGS = $(TOP_FLOORPLAN) $(TOP_SCAN) $(TOP_GUIDES) $(LIBS_SS) $(DONT_USE)
$(TOP_BASE)/2_floorplan.stamp: $(TOP_NETLIST) $(CHAN_LEF) $(CHAN_LIB_SS) $(TOP_SDC_FUNC) $(TOP_FLOW) \
    flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/scan_swap.tcl FORCE
	$(stamp)
$(TOP_BASE)/2_floorplan.odb: $(TOP_BASE)/2_floorplan.stamp
	@mkdir -p $(TOP_REPORTS)
	@echo "layout cseq_top floorplan"
	@$(TOP_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_BASE)/2_floorplan.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(TOP_BASE)/2_floorplan.log
$(TOP_BASE)/2_floorplan.def: $(TOP_BASE)/2_floorplan.odb

# Static drop at floorplan, fed at the bumps
$(TOP_REPORTS)/ir_floorplan.rpt: $(TOP_BASE)/2_floorplan.def flow/top/ir.tcl scripts/top/bump_map.py
	@mkdir -p $(TOP_BASE)/bumps
	python3 scripts/top/bump_map.py $(TOP_BASE)/2_floorplan.def --vsrc $(TOP_BASE)/bumps \
	    --csv $(TOP_BASE)/bumps/bumps.csv --volts 0.7
	@$(TOP_ENV) LIBS="$(LIBS_TT)" IR_VSRC=$(TOP_BASE)/bumps $(TOP_IR) \
	    $(LAYOUT) flow/top/ir.tcl > $(TOP_BASE)/ir.log 2>&1 || { tail -30 $(TOP_BASE)/ir.log; exit 1; }
	@cat $@

# Placement with scan stitching
$(TOP_BASE)/3_place.stamp: private STAMP_SETTINGS = $(TOP_PLACE) $(TOP_SCAN) $(LIBS_SS) $(DONT_USE)
$(TOP_BASE)/3_place.stamp: $(TOP_BASE)/2_floorplan.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_FLOW) \
    flow/top/place.tcl flow/top/scan_stitch.tcl FORCE
	$(stamp)
$(TOP_BASE)/3_5_place_dp.odb: $(TOP_BASE)/3_place.stamp
	@echo "layout cseq_top placement"
	@$(TOP_ENV) $(LAYOUT) flow/top/place.tcl > $(TOP_BASE)/3_place.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/3_place.log; exit 1; }
	@grep -h "^scan:\|^place:" $(TOP_BASE)/3_place.log
$(TOP_BASE)/3_5_place_dp.def: $(TOP_BASE)/3_5_place_dp.odb

TOP_PLACED_DEF := $(TOP_BASE)/3_5_place_dp.def

.PHONY: top-floorplan top-ir top-place
top-floorplan: $(TOP_BASE)/2_floorplan.odb
top-ir: $(TOP_REPORTS)/ir_floorplan.rpt
top-place: $(TOP_BASE)/3_5_place_dp.odb

# Sign-off configuration with the bump feed points of the present outline
.PHONY: top-signoff-config
top-signoff-config: $(TOP_BASE)/2_floorplan.def scripts/top/signoff_config.py scripts/top/bump_map.py
	python3 scripts/top/signoff_config.py $(TOP_BASE)/2_floorplan.def --layout $(TOP_FINAL_DEF) --gds $(TOP_GDS) \
	    -o $(TOP_SIGNOFF)

# Early sign-off on the placed layout
.PHONY: top-early
top-early: $(TOP_PLACED_DEF) $(CHAN_LEF) $(CHAN_LIB_SS) $(CHAN_LIB_FF) $(CHAN_LIB_TT)
	signoff run $(TOP_SIGNOFF) --early $(TOP_PLACED_DEF)

# Floorplan, grid and scan targets of the placed layout. The second run spoils a copy of the layout and
# must fail, so that the check is seen to catch a fault.
TOP_CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) CHAN_LEF=$(CHAN_LEF) \
    LIMITS=$(TOP_LIMITS) SIGNOFF_CONFIG=$(TOP_SIGNOFF) TOP_LAYER=$(patsubst MAX_ROUTING_LAYER=%,%,$(filter MAX_ROUTING_LAYER=%,$(TOP_PLACE))) \
    MAX_CHANNEL=12 KEEP_OUT=0.5 MAX_UTILIZATION=0.60 MAX_SCAN_EN_FANOUT=50
TOP_CHECK_DEF ?= $(TOP_PLACED_DEF)
.PHONY: top-layout-check
top-layout-check: $(TOP_CHECK_DEF)
	@mkdir -p $(TOP_REPORTS)
	$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CHECK_DEF) openroad -exit -no_init scripts/top/check_placed.tcl \
	    > $(TOP_REPORTS)/layout_check.log 2>&1; status=$$?; grep -h "^pass\|^FAIL\|passed" $(TOP_REPORTS)/layout_check.log; exit $$status
	python3 scripts/top/spoil_def.py $(TOP_CHECK_DEF) $(TOP_BASE)/spoiled.def
	@if $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_BASE)/spoiled.def openroad -exit -no_init scripts/top/check_placed.tcl \
	    > $(TOP_REPORTS)/layout_check_spoiled.log 2>&1; then \
	    echo "FAIL the layout check passed a spoiled layout"; exit 1; fi
	@grep -q "^FAIL channels" $(TOP_REPORTS)/layout_check_spoiled.log && grep -q "^FAIL SRAM sides" $(TOP_REPORTS)/layout_check_spoiled.log \
	    || { echo "FAIL the layout check missed a planted fault"; exit 1; }
	@echo "pass the layout check fails the spoiled layout on its channel and SRAM faults"

# Picture of the placed top. Below about 0.25 um a pixel the viewer leaves standard cells out,
# so the picture is drawn 2400 pixels wide.
doc/images/cseq_top_placed.png: $(TOP_PLACED_DEF) flow/top/image.tcl
	@mkdir -p $(@D)
	@echo "source flow/top/image.tcl" > $(TOP_BASE)/image_driver.tcl
	@echo "exit" >> $(TOP_BASE)/image_driver.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) CHAN_LEF=$(CHAN_LEF) \
	    IMAGE_DEF=$(TOP_PLACED_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui $(TOP_BASE)/image_driver.tcl > $(TOP_BASE)/image.log 2>&1
	@test -s $@

.PHONY: top-image top-ci clean-top
top-image: doc/images/cseq_top_placed.png
top-ci: top-place top-early top-layout-check

clean-top:
	rm -rf $(TOP_BASE)/*.odb $(TOP_BASE)/*.def $(TOP_BASE)/*.stamp $(TOP_BASE)/*.log $(TOP_REPORTS) $(TOP_BASE)/bumps

# Back end: clock trees, routing, finishing and GDS

TOP_SDC_SHIFT := constraints/cseq_top.shift.sdc

# Clock trees on LVT buffers, clock wires estimated on M5, SRAM clock pins hung back on the trees, the
# gates at the root, the root delay to the insertion target, and the early edge for the divider and the
# latches that leave cfg_clk's tree. The HB delay cells are freed for hold repair only.
TOP_CTS = CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_MAX_SKEW=40 CLOCK_WIRE_LAYER=M5 SRAM_CLOCK_PIN=clk \
    FORWARD_PORT=cfg_clk_out FORWARD_CLOCK=cfg_clk FORWARD_BUFFER=BUFx4_ASAP7_75t_L \
    DIVIDER_CELLS="u_clk_rst/u_cfg_div/u_flop DFFHQNx1_ASAP7_75t_L u_clk_rst/u_cfg_div/u_buf BUFx4_ASAP7_75t_L" \
    CHANNEL_CLOCKS="ch_clk*" \
    ROOT_MUX=u_clk_rst/u_core_mux/u_ao ROOT_MUX_OUTPUT=Y \
    ROOT_CELLS="u_clk_rst/u_gate_*/u_icg" \
    CORE_CLOCK=core_clk CORE_INSERTION=595 CFG_ROOT=u_clk_rst/u_cfg_div/u_buf/Y CFG_INSERTION=420 \
    ROOT_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
    EARLY_BUFFER=BUFx24_ASAP7_75t_L EARLY_TREE_BUFFERS="BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
    DIVIDER_CLOCK_PIN=u_clk_rst/u_cfg_div/u_flop/CLK \
    EARLY_LATCH_CLOCK_PINS="scan_lockup_cfg_*/CLK" \
    SCAN_CLOCK=scan_clk CHAN_SCAN_CLOCK_PINS="u_chan*/scan_clk" SCAN_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
    LEAF_SPREAD=50 SRAM_LEAD=10 \
    HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
    SETUP_MARGIN=10

TOP_BACK_ENV = $(TOP_ENV) LIBS_FF="$(LIBS_FF)" CHAN_LIB_FF=$(CHAN_LIB_FF) SDC_SHIFT=$(TOP_SDC_SHIFT) $(TOP_CTS) \
    CHAN_CLOCK_LATENCY=$(CHAN_CLOCK_LATENCY) \
    ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) ROUTER_CHECK_HOOK=$(ROUTER_CHECK_HOOK)
TOP_BACK_FLOW := $(TOP_FLOW) flow/top/read_views.tcl flow/top/constraints.tcl flow/top/summary.tcl \
    flow/common/extract_timing.tcl $(ROUTED_REPAIR_HOOK) $(ROUTER_CHECK_HOOK)

# Clock trees, setup and hold repair
$(TOP_BASE)/4_cts.stamp: private STAMP_SETTINGS = $(TOP_CTS) $(TOP_PLACE) $(LIBS_SS) $(LIBS_FF) $(DONT_USE)
$(TOP_BASE)/4_cts.stamp: $(TOP_BASE)/3_5_place_dp.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
    $(TOP_BACK_FLOW) \
    flow/top/cts.tcl FORCE
	$(stamp)
$(TOP_BASE)/4_cts.odb: $(TOP_BASE)/4_cts.stamp
	@echo "layout cseq_top clock trees"
	@$(TOP_BACK_ENV) $(LAYOUT) flow/top/cts.tcl > $(TOP_BASE)/4_cts.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/4_cts.log; exit 1; }
	@grep -h "^cts:" $(TOP_BASE)/4_cts.log | grep -v " um from "
$(TOP_BASE)/4_cts.def: $(TOP_BASE)/4_cts.odb

.PHONY: top-cts
top-cts: $(TOP_BASE)/4_cts.odb

# Routing: signals on M2 to M7, clock nets from M4 up, the kit's usual capacity adjustment
TOP_ROUTE = CLOCK_LAYERS=M4-M7 ROUTING_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64 SCAN_ENABLE_PORT=scan_en

$(TOP_BASE)/5_route.stamp: private STAMP_SETTINGS = $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/5_route.stamp: $(TOP_BASE)/4_cts.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_FLOW) flow/top/route.tcl FORCE
	$(stamp)
$(TOP_BASE)/5_route.odb: $(TOP_BASE)/5_route.stamp
	@echo "layout cseq_top routing"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(LAYOUT) flow/top/route.tcl > $(TOP_BASE)/5_route.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/5_route.log; exit 1; }
	@grep -h "^route:\|^global_route\|^detail_route\|^routed_repair" $(TOP_BASE)/5_route.log
$(TOP_BASE)/5_route.def: $(TOP_BASE)/5_route.odb

# Fillers, final checks, parasitics and netlist
TOP_FINISH = FILL_CELLS="$(foreach vt,$(VT),FILLER_ASAP7_75t_$(patsubst %VT,%,$(vt)) FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(vt)))"

$(TOP_BASE)/6_final.stamp: private STAMP_SETTINGS = $(TOP_FINISH) $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/6_final.stamp: $(TOP_BASE)/5_route.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_FLOW) flow/top/finish.tcl FORCE
	$(stamp)
$(TOP_BASE)/6_final.odb: $(TOP_BASE)/6_final.stamp
	@echo "layout cseq_top finishing"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(TOP_FINISH) $(LAYOUT) flow/top/finish.tcl > $(TOP_BASE)/6_final.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/6_final.log; exit 1; }
	@grep -h "^finish:\|^final" $(TOP_BASE)/6_final.log
$(TOP_BASE)/6_final.def $(TOP_BASE)/6_final.spef: $(TOP_BASE)/6_final.odb

# ECO on the routed database: slew, load, fanout and setup misses that routing left, with the scan
# constants' case analysis lifted, since sign-off holds their pins to the kit's limits too. Slew and load are
# repaired with a margin in percent of the limits. Hold is repaired only in the ECO after the clock balance
# (ECO_HOLD), with a 12 ps margin on extracted wires at SS and FF.
TOP_ECO_SETTINGS = ECO_CONSTANT_PORTS="scan_en test_mode" ECO_SLEW_MARGIN=20 PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=12 \
    ECO_SETUP_MARGIN=25

$(TOP_BASE)/7_eco.stamp: private STAMP_SETTINGS = ECO_HOLD=0 $(TOP_ECO_SETTINGS) $(TOP_FINISH) $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/7_eco.stamp: $(TOP_BASE)/6_final.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_FLOW) flow/top/eco.tcl FORCE
	$(stamp)
$(TOP_BASE)/7_eco.odb: $(TOP_BASE)/7_eco.stamp
	@echo "layout cseq_top ECO"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(TOP_FINISH) $(TOP_ECO_SETTINGS) ECO_START=$(TOP_BASE)/6_final.odb ECO_STAGE=7_eco ECO_HOLD=0 \
	    $(LAYOUT) flow/top/eco.tcl > $(TOP_BASE)/7_eco.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/7_eco.log; exit 1; }
	@grep -h "^eco" $(TOP_BASE)/7_eco.log
$(TOP_BASE)/7_eco.def $(TOP_BASE)/7_eco.spef $(TOP_BASE)/7_eco.v: $(TOP_BASE)/7_eco.odb

.PHONY: top-eco
top-eco: $(TOP_BASE)/7_eco.odb

# The last stage of the top's layout, whose database every view is written from
TOP_DIR := $(TOP_BASE)
TOP_FINAL_STAGE := 10_spares
TOP_FINAL := $(TOP_DIR)/$(TOP_FINAL_STAGE).odb
TOP_FINAL_DEF := $(TOP_DIR)/$(TOP_FINAL_STAGE).def
TOP_FINAL_SPEF := $(TOP_DIR)/$(TOP_FINAL_STAGE).spef

# GDS: the routed top with the kit's cells and the routed partition. The kit has no layout of the SRAM, which
# keeps its LEF outline and pins.
TOP_GDS := $(TOP_DIR)/cseq_top.gds
$(TOP_GDS): $(TOP_FINAL) $(TOP_FINAL_DEF) $(CHAN_GDS) scripts/gds_merge.py
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(TOP_FINAL_DEF) --tech $(KLAYOUT_TECH) --top cseq_top \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(CHAN_LEF),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(CHAN_GDS),--gds $(gds)) --allow-empty fakeram7_256x32 --out $@

.PHONY: top-route top-finish top-gds
top-route: $(TOP_BASE)/5_route.odb
top-finish: $(TOP_BASE)/6_final.odb
top-gds: $(TOP_GDS)

# Insertion, skew, SRAM lead and forwarded clock of the trees. The second run takes the placed layout,
# which has no tree, and must fail.
TOP_CLOCK_CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) CHAN_LEF=$(CHAN_LEF) \
    LIBS="$(LIBS_SS)" SRAM_LIB=$(SRAM_LIB) CHAN_LIB=$(CHAN_LIB_SS) SDC=$(TOP_SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) \
    CHAN_MASTER=cseq_chan SRAM_MASTER=fakeram7_256x32 CHAN_CLOCK_LATENCY=$(CHAN_CLOCK_LATENCY) \
    INSERTION_TARGETS="core_clk 595 cfg_clk 420" INSERTION_TOLERANCE=30 MAX_SKEW=80 MAX_LEVEL_SKEW=100 \
    MAX_SRAM_OFFSET=80 FORWARD_PORT=cfg_clk_out FORWARD_CLOCK=cfg_clk CLOCK_SOURCES=u_clk_rst/u_cfg_div/u_flop/* \
    EARLY_PINS=scan_lockup_cfg_*/CLK \
    CLOCK_WIRE_LAYER=M5
TOP_CLOCK_CHECK_DEF ?= $(TOP_FINAL_DEF)
TOP_CLOCK_CHECK_SPEF ?= $(TOP_FINAL_SPEF)
.PHONY: top-clock-check
top-clock-check: $(TOP_CLOCK_CHECK_DEF) $(CHAN_CLOCK_LATENCY) scripts/top/check_clocks.tcl
	@mkdir -p $(TOP_REPORTS)
	$(TOP_CLOCK_CHECK_ENV) CHECK_DEF=$(TOP_CLOCK_CHECK_DEF) CHECK_SPEF=$(TOP_CLOCK_CHECK_SPEF) \
	    openroad -exit -no_init scripts/top/check_clocks.tcl > $(TOP_REPORTS)/clock_check.log 2>&1; status=$$?; \
	    grep -h "^pass\|^FAIL\|^note\|passed" $(TOP_REPORTS)/clock_check.log; exit $$status
	@if $(TOP_CLOCK_CHECK_ENV) CHECK_DEF=$(TOP_PLACED_DEF) CHECK_SPEF= \
	    openroad -exit -no_init scripts/top/check_clocks.tcl > $(TOP_REPORTS)/clock_check_spoiled.log 2>&1; then \
	    echo "FAIL the clock check passed the placed layout, which has no tree"; exit 1; fi
	@grep -q "^FAIL core_clk insertion" $(TOP_REPORTS)/clock_check_spoiled.log \
	    || { echo "FAIL the clock check missed the placed layout's missing tree"; exit 1; }
	@echo "pass the clock check fails the placed layout on its core_clk insertion"

# core_clk at every sink of the top on a stage's database and parasitics, one session a corner, with each
# sink's tree, unit and leaf buffer; then the figures by tree and by unit. CLOCK_STAGE names the stage.
CLOCK_STAGE ?= $(TOP_FINAL_STAGE)
CLOCK_STAGE_DIR = $(TOP_DIR)
CLOCK_REPORT_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
    CHAN_LEF=$(CHAN_LEF) SDC=$(TOP_SDC_FUNC) THREADS=$(TOP_THREADS) CORE_CLOCK=core_clk SRAM_MASTER=fakeram7_256x32 SRAM_CLOCK_PIN=clk \
    DIVIDER_CLOCK_PIN=u_clk_rst/u_cfg_div/u_flop/CLK ROOT_MUX=u_clk_rst/u_core_mux/u_ao
define clock_report
$(CLOCK_STAGE_DIR)/reports/$(CLOCK_STAGE)_clocks_$(1).tsv: $(CLOCK_STAGE_DIR)/$(CLOCK_STAGE).odb \
    $(CLOCK_STAGE_DIR)/$(CLOCK_STAGE).spef $(CHAN_LIB_$(1)) flow/top/clock_report.tcl flow/top/clock_trees.tcl
	@mkdir -p $$(@D)
	@$(CLOCK_REPORT_ENV) REPORT_LIBS="$(LIBS_$(1))" REPORT_CHAN_LIB=$(CHAN_LIB_$(1)) REPORT_CORNER=$(1) \
	    REPORT_DB=$(CLOCK_STAGE_DIR)/$(CLOCK_STAGE).odb REPORT_SPEF=$(CLOCK_STAGE_DIR)/$(CLOCK_STAGE).spef REPORT_TABLE=$$@ \
	    $(LAYOUT) flow/top/clock_report.tcl > $$(@D)/$(CLOCK_STAGE)_clocks_$(1).log 2>&1 \
	    || { tail -20 $$(@D)/$(CLOCK_STAGE)_clocks_$(1).log; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call clock_report,$(corner))))
.PHONY: top-clock-trees
top-clock-trees: $(foreach corner,SS FF,$(CLOCK_STAGE_DIR)/reports/$(CLOCK_STAGE)_clocks_$(corner).tsv) scripts/top/clock_trees.py
	$(PYTHON_EXE) scripts/top/clock_trees.py $(foreach corner,SS FF,$(corner)=$(CLOCK_STAGE_DIR)/reports/$(CLOCK_STAGE)_clocks_$(corner).tsv) \
	    --out $(CLOCK_STAGE_DIR)/reports/$(CLOCK_STAGE)_clock_trees.rpt

# core_clk balanced on the routed top (flow/top/balance.tcl), then mended in all four scenes by the routed ECO.
# The target and window keep every core_clk sink of both levels within release 1.3's spread, with a margin
# for the mend stage and sign-off's own extraction; the derivation is in the implementation document.
TOP_BALANCE = BALANCE_TARGET=629.2 BALANCE_WINDOW=40 BALANCE_PIN_TOLERANCE=10 BALANCE_HEAVY_STAGE=45 BALANCE_STEP=25 \
    BALANCE_MAX_PADS=6 BALANCE_BUFFER=BUFx4_ASAP7_75t_L BALANCE_SRAM_LEAD=20 BALANCE_ROUNDS=10 \
    BALANCE_SIZES="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
    CORE_CLOCK=core_clk SRAM_MASTER=fakeram7_256x32 DIVIDER_CLOCK_PIN=u_clk_rst/u_cfg_div/u_flop/CLK \
    ROOT_MUX=u_clk_rst/u_core_mux/u_ao CHAN_CORE_CLOCK_PINS=u_chan*/core_clk CHAN_COPIES=8 \
    INSERTION_TOLERANCE=80 LOCKUP_MASTERS=DLL* LOCKUP_CLOCK_PIN=CLK CHAN_CLOCK_PIN=core_clk \
    BALANCE_DELAY_NAMES="^(leaf_delay|balance_delay)" CFG_CLOCK=cfg_clk BALANCE_CFG_GAIN=0.3 \
    BALANCE_CFG_SIZES="BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L"

$(TOP_BASE)/8_balance.stamp: private STAMP_SETTINGS = $(TOP_BALANCE) $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/8_balance.stamp: $(TOP_BASE)/7_eco.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_FLOW) flow/top/balance.tcl \
    flow/top/clock_trees.tcl FORCE
	$(stamp)
$(TOP_BASE)/8_balance.odb: $(TOP_BASE)/8_balance.stamp
	@echo "layout cseq_top clock balance"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(TOP_BALANCE) \
	    BALANCE_START=$(TOP_BASE)/7_eco.odb BALANCE_STAGE=8_balance $(LAYOUT) flow/top/balance.tcl > $(TOP_BASE)/8_balance.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/8_balance.log; exit 1; }
	@grep -h "^balance" $(TOP_BASE)/8_balance.log
$(TOP_BASE)/8_balance.def $(TOP_BASE)/8_balance.spef: $(TOP_BASE)/8_balance.odb

$(TOP_BASE)/9_mend.stamp: private STAMP_SETTINGS = ECO_HOLD=1 $(TOP_ECO_SETTINGS) $(TOP_FINISH) $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/9_mend.stamp: $(TOP_BASE)/8_balance.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_FLOW) \
    flow/top/eco.tcl FORCE
	$(stamp)
$(TOP_BASE)/9_mend.odb: $(TOP_BASE)/9_mend.stamp
	@echo "layout cseq_top ECO after the clock balance"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(TOP_FINISH) $(TOP_ECO_SETTINGS) \
	    ECO_START=$(TOP_BASE)/8_balance.odb ECO_STAGE=9_mend ECO_HOLD=1 $(LAYOUT) flow/top/eco.tcl > $(TOP_BASE)/9_mend.log 2>&1 \
	    || { tail -30 $(TOP_BASE)/9_mend.log; exit 1; }
	@grep -h "^eco" $(TOP_BASE)/9_mend.log
$(TOP_BASE)/9_mend.def $(TOP_BASE)/9_mend.spef $(TOP_BASE)/9_mend.v: $(TOP_BASE)/9_mend.odb

.PHONY: top-balance top-mend
top-balance: $(TOP_BASE)/8_balance.odb
top-mend: $(TOP_BASE)/9_mend.odb

# Spare clusters on the routed top, placed and tied as on the partition. Three clusters with more flops and
# OR-AND-inverters sit at the centres of the configuration registers, their distribution and the refresh
# timebase, where a register change would need them.
TOP_SPARE_SETTINGS = $(SPARE_TIES) SPARE_KINDS="$(SPARE_KINDS)" SPARE_PITCH="30 25" SPARE_REACH=30 \
    SPARE_CFG_UNITS="u_regs u_dist u_timebase" \
    SPARE_CFG_KINDS="inv INVx2_ASAP7_75t_R 2 lo nand2_ NAND2x1_ASAP7_75t_R 1 hi nor2_ NOR2x1_ASAP7_75t_R 1 lo \
        oai22_ OAI22x1_ASAP7_75t_R 6 hi ao22_ AO22x1_ASAP7_75t_R 2 lo flop SDFHx1_ASAP7_75t_R 6 lo"

$(TOP_BASE)/10_spares.stamp: private STAMP_SETTINGS = $(TOP_SPARE_SETTINGS) $(TOP_FINISH) $(TOP_ROUTE) $(TOP_CTS) $(TOP_PLACE)
$(TOP_BASE)/10_spares.stamp: $(TOP_BASE)/9_mend.odb $(CHAN_VIEWS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_BACK_FLOW) \
    flow/top/spares.tcl flow/common/spares.tcl flow/common/eco_misses.tcl FORCE
	$(stamp)
$(TOP_BASE)/10_spares.odb: $(TOP_BASE)/10_spares.stamp
	@echo "layout cseq_top spares"
	@$(TOP_BACK_ENV) $(TOP_ROUTE) $(TOP_FINISH) $(TOP_SPARE_SETTINGS) \
	    SPARES_START=$(TOP_BASE)/9_mend.odb SPARES_STAGE=10_spares $(LAYOUT) flow/top/spares.tcl \
	    > $(TOP_BASE)/10_spares.log 2>&1 || { tail -30 $(TOP_BASE)/10_spares.log; exit 1; }
	@grep -h "^spares" $(TOP_BASE)/10_spares.log
$(TOP_BASE)/10_spares.def $(TOP_BASE)/10_spares.spef $(TOP_BASE)/10_spares.v: $(TOP_BASE)/10_spares.odb

.PHONY: top-spares
top-spares: $(TOP_BASE)/10_spares.odb
