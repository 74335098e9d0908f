# Placed cells by kind and unit at both levels, against the specification's first estimate

CELLS_DIR ?= $(BUILD)/figures_cells
CELLS_SCRIPTS := scripts/figures/cells

# Inputs: the routed layouts of both levels and the synthesized netlists that they were built from
CELLS_CHAN_DEF ?= $(CHAN_FINAL_DEF)
CELLS_TOP_DEF ?= $(TOP_FINAL_DEF)
CELLS_CHAN_NETLIST ?= $(CHAN_NETLIST)
CELLS_TOP_NETLIST ?= $(TOP_NETLIST)
CELLS_CHAN_LEF ?= $(CHAN_LEF)
CELLS_INPUTS = $(CELLS_CHAN_DEF) $(CELLS_TOP_DEF) $(CELLS_CHAN_NETLIST) $(CELLS_TOP_NETLIST) $(CELLS_CHAN_LEF)

# First estimates of the specification
CELLS_CHAN_ESTIMATE := 27000
CELLS_TOP_ESTIMATE := 18000
CELLS_BLOCK_ESTIMATE := 234000

CELLS_LEFS := $(sort $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
# Reach of the spare clusters at each level, in um along x plus y, as the spare stages place them
CELLS_CHAN_SPARE_REACH ?= 18
CELLS_TOP_SPARE_REACH ?= 30
CELLS_CHAN_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELLS_LEFS)" LEVEL=partition SPARE_REACH=$(CELLS_CHAN_SPARE_REACH) \
    NETLIST=$(CELLS_CHAN_NETLIST) UNITS_RTL=rtl/cseq_chan.sv LEVEL_ESTIMATE=$(CELLS_CHAN_ESTIMATE)
CELLS_TOP_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELLS_LEFS)" MACRO_LEFS="$(SRAM_LEF) $(CELLS_CHAN_LEF)" LEVEL=top \
    SPARE_REACH=$(CELLS_TOP_SPARE_REACH) \
    NETLIST=$(CELLS_TOP_NETLIST) UNITS_RTL=rtl/cseq_top.sv LEVEL_ESTIMATE=$(CELLS_TOP_ESTIMATE) \
    BLOCK_ESTIMATE=$(CELLS_BLOCK_ESTIMATE) PARTITION_REPORT=$(CELLS_DIR)/cseq_chan.rpt

# The layouts are only read, so a missing one stops the target instead of rebuilding it. The spoiled
# input is the partition's layout with one buffer of a name that the flow never gives.
.PHONY: figures-cells
figures-cells:
	@for file in $(CELLS_INPUTS); do test -r $$file \
	    || { echo "FAIL missing input $$file (set by the CELLS_* variables of scripts/figures/cells.mk)"; exit 1; }; done
	@mkdir -p $(CELLS_DIR)
	@rm -f $(CELLS_DIR)/*.rpt $(CELLS_DIR)/cseq_chan_spoiled.def
	@$(CELLS_CHAN_ENV) DEF=$(CELLS_CHAN_DEF) OUT_DEF=$(CELLS_DIR)/cseq_chan_spoiled.def REPORT=$(CELLS_DIR)/spoil.rpt \
	    $(LAYOUT) $(CELLS_SCRIPTS)/spoil.tcl > $(CELLS_DIR)/spoil.log 2>&1 || { tail -5 $(CELLS_DIR)/spoil.log; exit 1; }
	@if $(CELLS_CHAN_ENV) DEF=$(CELLS_DIR)/cseq_chan_spoiled.def REPORT=$(CELLS_DIR)/cseq_chan_spoiled.rpt \
	    $(LAYOUT) $(CELLS_SCRIPTS)/cells.tcl > $(CELLS_DIR)/cseq_chan_spoiled.log 2>&1; then \
	    echo "FAIL cells.tcl passed the spoiled layout (see $(CELLS_DIR)/cseq_chan_spoiled.rpt)"; exit 1; fi
	@grep "^FAIL partition: every placed cell has a kind (1 of unknown kind: stray_buffer " $(CELLS_DIR)/cseq_chan_spoiled.rpt \
	    || { echo "FAIL cells.tcl failed the spoiled layout without naming its planted cell (see $(CELLS_DIR)/cseq_chan_spoiled.rpt)"; exit 1; }
	@if [ -n "$(CELLS_CHAN_SPARE_REACH)" ]; then \
	    grep "^FAIL partition: every spare input is tied and every spare output open (1 faults: spare_c01_flop1/CLK " \
	        $(CELLS_DIR)/cseq_chan_spoiled.rpt && grep "^FAIL partition: every cell is within $(CELLS_CHAN_SPARE_REACH) um of a spare cluster" \
	        $(CELLS_DIR)/cseq_chan_spoiled.rpt \
	    || { echo "FAIL cells.tcl missed the untied spare or the missing cluster (see $(CELLS_DIR)/cseq_chan_spoiled.rpt)"; exit 1; }; fi
	@echo "pass cells.tcl fails the spoiled layout on its planted cell$(if $(CELLS_CHAN_SPARE_REACH),$(comma) its untied spare and its missing cluster)"
	@$(CELLS_CHAN_ENV) DEF=$(CELLS_CHAN_DEF) REPORT=$(CELLS_DIR)/cseq_chan.rpt \
	    $(LAYOUT) $(CELLS_SCRIPTS)/cells.tcl > $(CELLS_DIR)/cseq_chan.log 2>&1; status=$$?; \
	    grep -h "^pass\|^FAIL\|^estimate:" $(CELLS_DIR)/cseq_chan.rpt; test $$status -eq 0
	@$(CELLS_TOP_ENV) DEF=$(CELLS_TOP_DEF) REPORT=$(CELLS_DIR)/cseq_top.rpt \
	    $(LAYOUT) $(CELLS_SCRIPTS)/cells.tcl > $(CELLS_DIR)/cseq_top.log 2>&1; status=$$?; \
	    grep -h "^pass\|^FAIL\|^estimate:\|^figure block" $(CELLS_DIR)/cseq_top.rpt; test $$status -eq 0
