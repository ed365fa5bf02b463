# Own checks of the layout, included from the top Makefile
#
# Each check prints one line, CHECK NAME PASS|FAIL FIGURE, and fails on a miss
# or on an input that it can't read. own-checks runs them all on the final
# layout; test-own-checks shows each of them failing on a bad input.

CHECKS_OUT ?= build/checks
CHECK_LAYOUT ?= build/pnr
CHECK_FLOORPLAN_DEF ?= $(CHECK_LAYOUT)/1_floorplan.def
CHECK_DEF ?= $(CHECK_LAYOUT)/6_final.def
CHECK_GDS ?= $(CHECK_LAYOUT)/6_final.gds
CHECK_NETLIST ?= $(CHECK_LAYOUT)/6_final.v
CHECK_SPEF ?= $(wildcard $(CHECK_LAYOUT)/6_final.spef)
CHECK_CHAINS ?= $(CHECK_LAYOUT)/reports/chains.txt
CHECK_PARASITICS ?= extract
KIT_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

OWN_CHECKS := check-utilization check-straps check-vt check-gds-layers check-clock-tree check-scan-shift check-port-logic check-hold-buffers
OWN_CHECK_TESTS := $(addprefix test-,$(OWN_CHECKS))

.PHONY: own-checks test-own-checks $(OWN_CHECKS) $(OWN_CHECK_TESTS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -s $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

test-own-checks:
	@failed=""; for test in $(OWN_CHECK_TESTS); do \
		$(MAKE) --no-print-directory -s $$test || failed="$$failed $$test"; done; \
	if [ -n "$$failed" ]; then echo "own check tests failed:$$failed"; exit 1; fi

# The platform's variables come from its make include; without them no check can run.
define need_platform
	@test -n "$(TECH_LEF)" && test -n "$(KLAYOUT_LAYER_MAP)" || \
		{ echo "CHECK $(1) FAIL no platform (make platform)"; exit 1; }
endef

# run_bad TARGET LOG SETTINGS: a check on its bad input, which must fail
define run_bad
	@if $(MAKE) --no-print-directory -s $(1) $(3) > $(2) 2>&1; then \
		cat $(2); echo "$(1) passed a bad input"; exit 1; fi
endef

# expect_failure CHECK LOG TEXT: and it must have failed for the reason given
define expect_failure
	@grep '^CHECK' $(2) || { echo "CHECK $(1) printed no verdict"; tail -5 $(2); exit 1; }
	@grep -q '^CHECK $(1) FAIL.*$(3)' $(2) || { echo "$(1) did not fail on its bad input for the reason expected"; exit 1; }
	@echo "$(1): bad input refused, as it must be"
endef

check-utilization:
	$(call need_platform,utilization)
	python3 scripts/check_utilization.py $(CHECK_FLOORPLAN_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS)

check-straps:
	$(call need_platform,straps)
	python3 scripts/check_straps.py $(CHECK_DEF) --tech-lef $(TECH_LEF)

check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST)

check-gds-layers:
	$(call need_platform,gds_layers)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "CHECK gds_layers FAIL no Python with klayout (PYTHON_EXE)"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECK_GDS) --map $(KLAYOUT_LAYER_MAP) --kit-layers $(KIT_LAYERS)

check-clock-tree:
	$(call need_platform,clock_tree)
	python3 scripts/check_clock_tree.py $(CHECK_DEF) --out $(CHECKS_OUT)/clock_tree \
		$(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--parasitics $(CHECK_PARASITICS))

# Handshake inputs may steer their channel's handshake logic; the clocks,
# scan_en and the gated scan_out are outside the rule (the specification,
# section Port logic).
PORT_HANDSHAKE ?= evt_valid gnt_ready s_axi_*valid s_axi_*ready
PORT_FREE ?= clk cfg_clk scan_en scan_out

check-port-logic:
	$(call need_platform,port_logic)
	python3 scripts/check_port_logic.py $(CHECK_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--handshake $(foreach port,$(PORT_HANDSHAKE),'$(port)') --free $(PORT_FREE)

# The simulator's own target runs the shift (tools/sim.mk).
check-scan-shift:
	@$(MAKE) --no-print-directory -s scan-shift SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(CHECK_CHAINS) \
		SCAN_OUT=$(CHECKS_OUT)/scan_shift

# Hold buffers by the path that they delay, with a bound on their total. The
# cell and macro LEFs give the pin directions.
HOLD_BUFFER_MAX ?= 1385
.PHONY: check-hold-buffers test-check-hold-buffers

check-hold-buffers:
	$(call need_platform,hold_buffers)
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/hold_buffers.py $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
		$(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) $(if $(HOLD_BUFFER_MAX),--max $(HOLD_BUFFER_MAX)) \
		--tsv $(CHECKS_OUT)/hold_buffers.tsv > $(CHECKS_OUT)/hold_buffers.txt; \
		status=$$?; cat $(CHECKS_OUT)/hold_buffers.txt; exit $$status

# bad inputs
CHECK_TESTS := $(CHECKS_OUT)/tests

test-check-utilization:
	@mkdir -p $(CHECK_TESTS)
	python3 tests/cases/missing_bank.py $(CHECK_FLOORPLAN_DEF) $(CHECK_TESTS)/missing_bank.def
	$(call run_bad,check-utilization,$(CHECK_TESTS)/missing_bank.log,CHECK_FLOORPLAN_DEF=$(CHECK_TESTS)/missing_bank.def)
	$(call expect_failure,utilization,$(CHECK_TESTS)/missing_bank.log,[0-9.]*% .target 48)

test-check-straps:
	@mkdir -p $(CHECK_TESTS)
	python3 tests/cases/dense_straps.py $(CHECK_DEF) $(CHECK_TESTS)/dense_straps.def
	$(call run_bad,check-straps,$(CHECK_TESTS)/dense_straps.log,CHECK_DEF=$(CHECK_TESTS)/dense_straps.def)
	$(call expect_failure,straps,$(CHECK_TESTS)/dense_straps.log,M6 [3-9][0-9])

test-check-vt:
	@mkdir -p $(CHECK_TESTS)
	python3 tests/cases/slvt_swap.py $(CHECK_NETLIST) $(CHECK_TESTS)/slvt_swap.v
	$(call run_bad,check-vt,$(CHECK_TESTS)/slvt_swap.log,CHECK_NETLIST=$(CHECK_TESTS)/slvt_swap.v)
	$(call expect_failure,vt,$(CHECK_TESTS)/slvt_swap.log,SLVT [0-9.]*% of)

# a kit cell with a box on M8, and one with a box on a layer that no map names
test-check-gds-layers:
	@mkdir -p $(CHECK_TESTS)
	$(KLAYOUT_PYTHON) tests/cases/gds_extra_layer.py $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds INVx1_ASAP7_75t_L 80/0 \
		$(CHECK_TESTS)/m8_box.gds
	$(call run_bad,check-gds-layers,$(CHECK_TESTS)/m8_box.log,CHECK_GDS=$(CHECK_TESTS)/m8_box.gds)
	$(call expect_failure,gds_layers,$(CHECK_TESTS)/m8_box.log,shapes on M8)
	$(KLAYOUT_PYTHON) tests/cases/gds_extra_layer.py $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds INVx1_ASAP7_75t_L 150/0 \
		$(CHECK_TESTS)/unnamed_box.gds
	$(call run_bad,check-gds-layers,$(CHECK_TESTS)/unnamed_box.log,CHECK_GDS=$(CHECK_TESTS)/unnamed_box.gds)
	$(call expect_failure,gds_layers,$(CHECK_TESTS)/unnamed_box.log,unnamed layer 150/0)

# The bad case takes the final parasitics, the layout's own or else those that
# the check extracts, with one clock net made slow: the busiest clk leaf net
# for skew, and the cfg_clk port net for the balance of the two trees.
CLOCK_TEST_SPEF = $(or $(CHECK_SPEF),$(CHECKS_OUT)/clock_tree/arrivals.slow.spef)

test-check-clock-tree:
	@mkdir -p $(CHECK_TESTS)
	@$(if $(CHECK_SPEF),,$(MAKE) --no-print-directory -s check-clock-tree > $(CHECK_TESTS)/clock_tree_extraction.log 2>&1;) \
		test -f $(CLOCK_TEST_SPEF) || { echo "CHECK clock_tree FAIL no parasitics for the bad case"; exit 1; }
	python3 tests/cases/slow_clock_net.py $(CLOCK_TEST_SPEF) $(CHECK_TESTS)/slow_clock_net.spef
	$(call run_bad,check-clock-tree,$(CHECK_TESTS)/slow_clock_net.log,CHECK_SPEF=$(CHECK_TESTS)/slow_clock_net.spef \
		CHECKS_OUT=$(CHECK_TESTS))
	$(call expect_failure,clock_tree,$(CHECK_TESTS)/slow_clock_net.log,skew [0-9.]* ps at the clk registers)
	python3 tests/cases/slow_clock_net.py $(CLOCK_TEST_SPEF) $(CHECK_TESTS)/late_cfg_clk.spef 100 cfg_clk
	$(call run_bad,check-clock-tree,$(CHECK_TESTS)/late_cfg_clk.log,CHECK_SPEF=$(CHECK_TESTS)/late_cfg_clk.spef \
		CHECKS_OUT=$(CHECK_TESTS))
	$(call expect_failure,clock_tree,$(CHECK_TESTS)/late_cfg_clk.log,cfg_clk registers [0-9.]* ps from the clk registers)

test-check-scan-shift:
	@mkdir -p $(CHECK_TESTS)
	python3 tests/cases/stuck_scan_enable.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_TESTS)/stuck_scan_enable.v
	$(call run_bad,check-scan-shift,$(CHECK_TESTS)/stuck_scan_enable.log,CHECK_NETLIST=$(CHECK_TESTS)/stuck_scan_enable.v \
		CHECKS_OUT=$(CHECK_TESTS))
	$(call expect_failure,scan_shift,$(CHECK_TESTS)/stuck_scan_enable.log,chain 3 .* gives the pattern back nowhere)

# scan_out without its exemption: the AND gate with scan_en stands before it
test-check-port-logic:
	@mkdir -p $(CHECK_TESTS)
	$(call run_bad,check-port-logic,$(CHECK_TESTS)/port_logic.log,PORT_FREE='clk cfg_clk scan_en')
	$(call expect_failure,port_logic,$(CHECK_TESTS)/port_logic.log,scan_out out 1)

# Extra hold buffers on a scan hop within a leaf, bounded by the good layout's
# own total, must overrun it by exactly their number and land in that class.
# The netlist, left as it was, must disagree with them, and a DEF without its
# NETS section must be refused rather than counted.
test-check-hold-buffers:
	$(call need_platform,hold_buffers)
	@mkdir -p $(CHECK_TESTS)
	python3 scripts/hold_buffers.py $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) > $(CHECK_TESTS)/hold_buffers_good.txt
	python3 tests/cases/extra_hold_buffers.py $(CHECK_DEF) $(CHECK_TESTS)/extra_hold_buffers.def 25
	$(call run_bad,check-hold-buffers,$(CHECK_TESTS)/extra_hold_buffers.log,CHECK_DEF=$(CHECK_TESTS)/extra_hold_buffers.def \
		CHECK_NETLIST= CHECKS_OUT=$(CHECK_TESTS) \
		HOLD_BUFFER_MAX=$$(awk '$$1 == "total" {print $$2}' $(CHECK_TESTS)/hold_buffers_good.txt))
	$(call expect_failure,hold_buffers,$(CHECK_TESTS)/extra_hold_buffers.log,[0-9]* hold buffers .25 over the bound)
	@test "$$(awk -F'\t' '$$1 ~ /^hold9000/ && $$3 == "scan hop within a leaf"' $(CHECK_TESTS)/hold_buffers.tsv | wc -l)" -eq 25 || \
		{ echo "hold_buffers: the extra buffers are not all scan hops within a leaf"; exit 1; }
	$(call run_bad,check-hold-buffers,$(CHECK_TESTS)/extra_hold_buffers_netlist.log,CHECK_DEF=$(CHECK_TESTS)/extra_hold_buffers.def \
		CHECKS_OUT=$(CHECK_TESTS) HOLD_BUFFER_MAX=)
	$(call expect_failure,hold_buffers,$(CHECK_TESTS)/extra_hold_buffers_netlist.log,25 hold buffers of the DEF missing from the netlist)
	sed '/^NETS [0-9]* ;/,/^END NETS/d' $(CHECK_DEF) > $(CHECK_TESTS)/no_nets.def
	$(call run_bad,check-hold-buffers,$(CHECK_TESTS)/no_nets.log,CHECK_DEF=$(CHECK_TESTS)/no_nets.def CHECK_NETLIST= \
		CHECKS_OUT=$(CHECK_TESTS) HOLD_BUFFER_MAX=)
	$(call expect_failure,hold_buffers,$(CHECK_TESTS)/no_nets.log,no NETS)
