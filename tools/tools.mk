# Synthesis, layout and equivalence commands for the Makefile

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
SIMULATE = poppy sim -nospecify --seed 1

# Simulator options that cap its threads, as $(call simulator_threads,N)
simulator_threads = --threads $(1) --build-threads $(1)

# Simulator options of a netlist run for activity, as $(call simulator_netlist,FOLDER): every flop
# starts from a random value, because a netlist's data registers have no reset, and the build is
# kept in FOLDER for the next run
simulator_netlist = -initreg random:1 --cache $(abspath $(1))

# Installed tools, checked before a CI run
TOOLS_NEEDED = gatesyn laypnr poppy eqcheck
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED) signoff openroad verilator; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Equivalence of a layout with the RTL, scan held off
# $(1) folder, $(2) top, $(3) RTL file list, $(4) layout database,
# $(5) synthesis folder, $(6) clocks, $(7) black boxes
comma := ,
empty :=
space := $(empty) $(empty)
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) -f $(3) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS_SS),--lib $(lib)) \
	    $(foreach box,$(7),--blackbox $(box)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v > $(1)/reference.log 2>&1
	LIBS="$(LIBS_SS) $(MACRO_LIBS_SS)" DATABASE=$(4) NETLIST_OUT=$(1)/in/net.v \
	    $(LAYOUT) tools/equivalence_netlist.tcl > $(1)/netlist.log 2>&1
	cp -r $(5)/stages $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LIBS_SS) $(MACRO_LIBS_SS)))|' \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(6)))|' tools/equivalence_job.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log; exit $$status
endef

# Layout hooks that use the layout tool's own commands: the repair of a routed layout and the count of its
# router markers and wiring faults
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
ROUTER_CHECK_HOOK := tools/router_check.tcl
