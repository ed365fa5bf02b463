# Synthesis (gatesyn) and equivalence (eqcheck) targets, included from the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
TOP ?= arl
RTL_FILES ?= $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

PLATFORM_OUT ?= build/platform
SIGNOFF_SDC_DIR ?= /opt/signoff
-include $(PLATFORM_OUT)/platform.mk

SYNTH_OUT ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4

EQ_OUT ?= build/eq
EQ_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
EQ_RUN = $(EQ_OUT)/$(basename $(notdir $(EQ_NETLIST)))$(if $(EQ_GOLDEN_NETLIST),_vs_$(basename $(notdir $(EQ_GOLDEN_NETLIST))))
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
# A netlist already proved against the RTL may stand as the golden
# (make equivalence EQ_GOLDEN_NETLIST=build/synth/arl.v EQ_NETLIST=...).
EQ_GOLDEN_NETLIST ?=

.PHONY: synth equivalence

synth: $(SYNTH_OUT)/$(TOP).v $(SYNTH_OUT)/$(TOP).sdc

.SECONDEXPANSION:
$(SYNTH_OUT)/$(TOP).v: $$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(PLATFORM_OUT)/platform.tcl
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files" >&2; exit 1; }
	rm -rf $(SYNTH_OUT)/stages $@
	mkdir -p $(SYNTH_OUT)
	$(GATESYN) tools/synth.tcl $(PLATFORM_OUT)/platform.tcl $(SYNTH_SDC) $(SYNTH_OUT) $(SIGNOFF_SDC_DIR) \
		$(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_OUT)/synth.log >> $(SYNTH_OUT)/$(TOP).counts
	cat $(SYNTH_OUT)/$(TOP).counts

$(SYNTH_OUT)/$(TOP).sdc: $(SYNTH_SDC)
	mkdir -p $(SYNTH_OUT)
	cp $< $@

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
equivalence: $(EQ_NETLIST) $(EQ_GOLDEN_NETLIST)
	@test -n "$(strip $(RTL_FILES))" || { echo "equivalence: no RTL files" >&2; exit 1; }
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
		--threads $(EQ_THREADS) --findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(RTL_FILES) \
		> $(EQ_RUN)/ref.log 2>&1 || { tail -20 $(EQ_RUN)/ref.log; exit 1; }
	$(PYTHON) tools/eq_prepare.py --top $(TOP) --netlist $(EQ_NETLIST) --run $(EQ_RUN) \
		--findings $(EQ_RUN)/in/ref.findings $(if $(wildcard $(SYNTH_OUT)/stages/hints.lec),--hints $(SYNTH_OUT)/stages) \
		--remove-port scan_out --clock clk --clock cfg_clk --constant scan_en=0 \
		$(addprefix --lib ,$(SLOW_LIB_FILES)) --budget $(EQ_BUDGET_S) --threads $(EQ_THREADS) \
		$(if $(EQ_GOLDEN_NETLIST),--golden-netlist $(EQ_GOLDEN_NETLIST))
	cd $$(realpath $(EQ_RUN)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -3 eqcheck.out; exit $$status
