# Layout stages, included from the top Makefile
#
# Each stage reruns only when the content of its inputs changes: a stage's
# stamp holds the checksums of its scripts, its settings, its netlist or the
# previous stage's database, and is rewritten only when they differ.

include tools/layout.mk

LAYOUT_TOOL ?= openroad -exit -no_init
PICTURE_TOOL ?= openroad -exit -no_init -gui
LAYOUT_OUT ?= build/pnr
LAYOUT_NETLIST ?= build/synth/arl.v
LAYOUT_SDC ?= constraints/func.sdc
PLATFORM_OUT ?= build/platform
THREADS ?= 4
LAYOUT_HOOKS ?=
export LAYOUT_NETLIST THREADS LAYOUT_HOOKS

LAYOUT_STAMPS := $(LAYOUT_OUT)/stamps
LAYOUT_LOGS := $(LAYOUT_OUT)/logs
LAYOUT_REPORTS := $(LAYOUT_OUT)/reports
LAYOUT_COMMON := flow/util.tcl flow/layer_rc.tcl $(PLATFORM_OUT)/platform.tcl $(LAYOUT_SDC)
LAYOUT_LATE := $(LAYOUT_COMMON) $(LAYOUT_HOOKS)

.PHONY: floorplan scan pdn place picture picture-final early check-floorplan test-check-floorplan test-flow-checks layout-force
.PHONY: chains cts route eco gds test-chain-check views handoff
.DELETE_ON_ERROR:

floorplan: $(LAYOUT_OUT)/1_floorplan.odb
scan: $(LAYOUT_OUT)/2_1_scan.odb
pdn: $(LAYOUT_OUT)/2_2_pdn.odb
place: $(LAYOUT_OUT)/3_place.odb $(LAYOUT_REPORTS)/3_place.check
picture: $(LAYOUT_REPORTS)/3_place.png
picture-final: $(LAYOUT_REPORTS)/6_final.png
early: $(LAYOUT_OUT)/early/report.json
chains: $(LAYOUT_OUT)/3_2_chains.odb
cts: $(LAYOUT_OUT)/4_cts.odb
route: $(LAYOUT_OUT)/5_route.odb
eco: $(LAYOUT_OUT)/6_eco.odb
gds: $(LAYOUT_OUT)/6_final.gds
check-floorplan: $(LAYOUT_REPORTS)/1_floorplan.check $(LAYOUT_REPORTS)/3_place.check

# stamp FILE GROUPS INPUTS: checksums of the inputs and of the settings groups,
# each setting with all its lines
define layout_stamp
	@mkdir -p $(LAYOUT_STAMPS)
	@{ sha256sum $(3) && awk -v groups='^set ($(2))\\(' '$$0 ~ groups && $$0 !~ /\(threads\)/ { keep = 1 } \
		keep { print; depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) { keep = 0; depth = 0 } }' flow/settings.tcl; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# run STAGE SCRIPT: a layout stage with its log
define layout_run
	@mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_TOOL) $(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 || { grep -E 'FLOW-ERROR|ERROR' $(LAYOUT_LOGS)/$(1).log | tail -5; \
		echo "$(1) failed, see $(LAYOUT_LOGS)/$(1).log"; exit 1; }
	@grep -h '^\(floorplan\|scan\|pdn\|chains\|cts\|route\|eco\|final\):' $(LAYOUT_LOGS)/$(1).log || true
endef

$(LAYOUT_STAMPS)/1_floorplan.sum: $(LAYOUT_NETLIST) $(PLATFORM_OUT)/platform.tcl layout-force
	$(call layout_stamp,$@,run|floorplan|macros|pins|taps,flow/floorplan.tcl flow/release11_places.tsv $(LAYOUT_COMMON) $(LAYOUT_NETLIST))

$(LAYOUT_OUT)/1_floorplan.odb: $(LAYOUT_STAMPS)/1_floorplan.sum
	$(call layout_run,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_STAMPS)/2_1_scan.sum: $(LAYOUT_OUT)/1_floorplan.odb layout-force
	$(call layout_stamp,$@,run|scan,flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_OUT)/1_floorplan.odb)

$(LAYOUT_OUT)/2_1_scan.odb: $(LAYOUT_STAMPS)/2_1_scan.sum
	$(call layout_run,2_1_scan,flow/scan.tcl)

$(LAYOUT_STAMPS)/2_2_pdn.sum: $(LAYOUT_OUT)/2_1_scan.odb layout-force
	$(call layout_stamp,$@,run|floorplan|macros|taps|pdn,flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_OUT)/2_1_scan.odb)

$(LAYOUT_OUT)/2_2_pdn.odb: $(LAYOUT_STAMPS)/2_2_pdn.sum
	$(call layout_run,2_2_pdn,flow/pdn.tcl)

$(LAYOUT_STAMPS)/3_place.sum: $(LAYOUT_OUT)/2_2_pdn.odb layout-force
	$(call layout_stamp,$@,run|floorplan|macros|place|spares,flow/place.tcl flow/release11_places.tsv scripts/congestion_map.py $(LAYOUT_COMMON) $(LAYOUT_OUT)/2_2_pdn.odb)

$(LAYOUT_OUT)/3_place.odb: $(LAYOUT_STAMPS)/3_place.sum
	$(call layout_run,3_place,flow/place.tcl)
	python3 scripts/congestion_map.py --geometry $(LAYOUT_REPORTS)/3_place.congestion.geometry \
		--guide $(LAYOUT_OUT)/3_place.guide --out $(LAYOUT_REPORTS)/3_place.congestion --layer M6

$(LAYOUT_STAMPS)/3_2_chains.sum: $(LAYOUT_OUT)/3_place.odb layout-force
	$(call layout_stamp,$@,run|scan|chains,flow/chains.tcl flow/chain_check.tcl $(LAYOUT_LATE) $(LAYOUT_OUT)/3_place.odb)

$(LAYOUT_OUT)/3_2_chains.odb: $(LAYOUT_STAMPS)/3_2_chains.sum
	$(call layout_run,3_2_chains,flow/chains.tcl)

$(LAYOUT_STAMPS)/4_cts.sum: $(LAYOUT_OUT)/3_2_chains.odb layout-force
	$(call layout_stamp,$@,run|scan|chains|macros|cts|scan_order|port_targets,flow/cts.tcl flow/release11_ports.tsv flow/scan_order.tcl flow/chain_check.tcl $(LAYOUT_LATE) $(LAYOUT_OUT)/3_2_chains.odb)

$(LAYOUT_OUT)/4_cts.odb: $(LAYOUT_STAMPS)/4_cts.sum
	$(call layout_run,4_cts,flow/cts.tcl)

$(LAYOUT_STAMPS)/5_route.sum: $(LAYOUT_OUT)/4_cts.odb layout-force
	$(call layout_stamp,$@,run|scan|cts|route|port_targets,flow/route.tcl flow/release11_ports.tsv flow/supply_cuts.tcl flow/extract.tcl $(LAYOUT_LATE) $(LAYOUT_OUT)/4_cts.odb)

$(LAYOUT_OUT)/5_route.odb: $(LAYOUT_STAMPS)/5_route.sum
	$(call layout_run,5_route,flow/route.tcl)

# The ECO extracts its own parasitics. A round on sign-off's parasitics names
# their folder (ECO_PARASITICS=build/signoff/arl/parasitics), whose checksums
# then join the stamp; a sign-off left in the build never changes the layout
# by itself.
ECO_PARASITICS ?=
export ECO_PARASITICS

$(LAYOUT_STAMPS)/6_eco.sum: $(LAYOUT_OUT)/5_route.odb layout-force
	$(call layout_stamp,$@,run|scan|route|eco|port_targets,flow/eco.tcl flow/release11_ports.tsv flow/supply_cuts.tcl flow/extract.tcl $(LAYOUT_LATE) $(LAYOUT_OUT)/5_route.odb $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef)))

$(LAYOUT_OUT)/6_eco.odb: $(LAYOUT_STAMPS)/6_eco.sum
	$(call layout_run,6_eco,flow/eco.tcl)

# final files: database, DEF and netlist, then the GDS with the kit's cells
# merged in; the memories have no layout and stay black boxes
$(LAYOUT_STAMPS)/6_final.sum: $(LAYOUT_OUT)/6_eco.odb layout-force
	$(call layout_stamp,$@,run|scan,flow/final.tcl flow/stream_gds.py $(LAYOUT_LATE) $(LAYOUT_OUT)/6_eco.odb $(PLATFORM_OUT)/asap7.map $(PLATFORM_OUT)/asap7.lyt)

$(LAYOUT_OUT)/6_final.def: $(LAYOUT_STAMPS)/6_final.sum
	$(call layout_run,6_final,flow/final.tcl)

$(LAYOUT_OUT)/6_final.gds: $(LAYOUT_OUT)/6_final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(LAYOUT_OUT)/6_final.def -rd gds_file=$@ \
		-rd tech_file=$(KLAYOUT_TECH_FILE) -rd layer_map=$(KLAYOUT_LAYER_MAP) \
		-rd lef_files="$(strip $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd cell_gds="$(strip $(GDS_FILES))" \
		-rd black_boxes='fake(ram|regfile)_.*' > $(LAYOUT_LOGS)/6_final.gds.log 2>&1 || \
		{ grep -v '^Warning' $(LAYOUT_LOGS)/6_final.gds.log | tail -5; rm -f $@; exit 1; }
	@grep '^stream_gds:' $(LAYOUT_LOGS)/6_final.gds.log

# hand-off views: the abstract with its M7 supply pins and a timing model for
# each corner, each corner in a session of its own; then every file that the
# chip takes, gathered in one folder
VIEWS_OUT := $(LAYOUT_OUT)/views
HANDOFF_OUT ?= build/handoff

# The router's own extraction reads about 15% more wire capacitance than
# sign-off's on this layout, so the views take OpenROAD's, which sign-off uses.
$(LAYOUT_STAMPS)/6_final.extract.sum: $(LAYOUT_OUT)/6_final.def layout-force
	$(call layout_stamp,$@,run,flow/extract.tcl $(LAYOUT_OUT)/6_final.def $(PLATFORM_OUT)/setRC.tcl)

$(LAYOUT_OUT)/6_final.handoff.spef: $(LAYOUT_STAMPS)/6_final.extract.sum
	@mkdir -p $(LAYOUT_LOGS)
	openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(LAYOUT_LOGS)/6_final.extract.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(LAYOUT_LOGS)/6_final.extract.log | tail -5; rm -f $@; exit 1; }
	@grep -h '^final:' $(LAYOUT_LOGS)/6_final.extract.log

$(LAYOUT_STAMPS)/views.sum: $(LAYOUT_OUT)/6_final.def $(LAYOUT_OUT)/6_final.handoff.spef layout-force
	$(call layout_stamp,$@,run|floorplan,flow/views.tcl flow/views_sdc.tcl $(LAYOUT_COMMON) $(LAYOUT_OUT)/6_final.def $(LAYOUT_OUT)/6_final.handoff.spef)

$(VIEWS_OUT)/arl_slow.lib $(VIEWS_OUT)/arl_fast.lib: $(VIEWS_OUT)/arl_%.lib: $(LAYOUT_STAMPS)/views.sum
	@mkdir -p $(LAYOUT_LOGS)
	VIEW_CORNER=$* $(LAYOUT_TOOL) flow/views.tcl > $(LAYOUT_LOGS)/views_$*.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(LAYOUT_LOGS)/views_$*.log | tail -5; exit 1; }
	@grep -h '^views:' $(LAYOUT_LOGS)/views_$*.log

# The slow session also writes the abstract, so the fast one waits for it.
$(VIEWS_OUT)/arl_fast.lib: $(VIEWS_OUT)/arl_slow.lib

$(VIEWS_OUT)/arl_func.sdc $(VIEWS_OUT)/arl_shift.sdc: $(VIEWS_OUT)/arl_%.sdc: $(LAYOUT_STAMPS)/views.sum constraints/%.sdc flow/views_sdc.tcl
	@mkdir -p $(LAYOUT_LOGS)
	VIEW_MODE=$* $(LAYOUT_TOOL) flow/views_sdc.tcl > $(LAYOUT_LOGS)/views_$*.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(LAYOUT_LOGS)/views_$*.log | tail -5; exit 1; }
	@grep -h '^views:' $(LAYOUT_LOGS)/views_$*.log

views: $(VIEWS_OUT)/arl_slow.lib $(VIEWS_OUT)/arl_fast.lib $(VIEWS_OUT)/arl_func.sdc $(VIEWS_OUT)/arl_shift.sdc

handoff: gds views
	@mkdir -p $(HANDOFF_OUT)
	cp $(LAYOUT_OUT)/6_final.gds $(HANDOFF_OUT)/arl.gds
	cp $(LAYOUT_OUT)/6_final.def $(HANDOFF_OUT)/arl.def
	cp $(LAYOUT_OUT)/6_final.v $(HANDOFF_OUT)/arl.v
	cp $(LAYOUT_OUT)/6_final.handoff.spef $(HANDOFF_OUT)/arl.spef
	cp $(VIEWS_OUT)/arl.lef $(VIEWS_OUT)/arl_slow.lib $(VIEWS_OUT)/arl_fast.lib $(HANDOFF_OUT)/
	cp $(VIEWS_OUT)/arl_func.sdc $(VIEWS_OUT)/arl_shift.sdc $(HANDOFF_OUT)/
	cp flow/stack/make_platform.py $(HANDOFF_OUT)/
	@ls $(HANDOFF_OUT)

# Read-back of the hand-off views as the chip reads them, once a release:
# port timing of each model in a wrapper against the block's own, with
# sign-off's parasitics where a whole sign-off left them.
READBACK_OUT ?= build/readback
READBACK_PARASITICS ?= build/signoff/arl/parasitics
.PHONY: readback-timing test-readback-timing

# Each side and corner is read in a session of its own; a failed one is
# reported and the others still run, and the target fails at the end. The
# tables' own target takes the hand-off folder as it stands.
.PHONY: readback-timing-tables
readback-timing: handoff
	@$(MAKE) --no-print-directory -s readback-timing-tables

readback-timing-tables:
	@mkdir -p $(READBACK_OUT)
	@failed=""; \
	for corner in slow fast; do \
		spef=$(READBACK_PARASITICS)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
		[ -f $$spef ] || spef=$(HANDOFF_OUT)/arl.spef; \
		for side in model block; do \
			READBACK_SIDE=$$side READBACK_CORNER=$$corner READBACK_SPEF=$$spef HANDOFF_OUT=$(HANDOFF_OUT) \
				READBACK_OUT=$(READBACK_OUT) $(LAYOUT_TOOL) flow/readback_timing.tcl > $(READBACK_OUT)/timing_$${side}_$$corner.log 2>&1 || \
				{ grep -E 'FLOW-ERROR|ERROR|Error' $(READBACK_OUT)/timing_$${side}_$$corner.log | tail -5; \
				echo "readback_timing: $$side $$corner: FAIL, see $(READBACK_OUT)/timing_$${side}_$$corner.log"; \
				failed="$$failed $$side-$$corner"; continue; }; \
			grep -h '^readback_timing:' $(READBACK_OUT)/timing_$${side}_$$corner.log; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "readback_timing failed:$$failed"; exit 1; fi
	python3 scripts/readback_timing.py --tables $(READBACK_OUT) --models $(HANDOFF_OUT) > $(READBACK_OUT)/timing.txt; \
		status=$$?; cat $(READBACK_OUT)/timing.txt; exit $$status

# The comparison must refuse a model whose evt_valid setup is 20 ps late.
test-readback-timing: readback-timing
	@mkdir -p $(READBACK_OUT)/bad/handoff
	python3 tests/cases/shifted_model.py $(HANDOFF_OUT)/arl_slow.lib $(READBACK_OUT)/bad/handoff/arl_slow.lib
	cp $(HANDOFF_OUT)/arl_fast.lib $(READBACK_OUT)/bad/handoff/
	ln -sf $(abspath $(HANDOFF_OUT)/arl.v) $(READBACK_OUT)/bad/handoff/arl.v
	cp $(READBACK_OUT)/ports_*_fast.tsv $(READBACK_OUT)/ports_block_slow.tsv $(READBACK_OUT)/clocks_block_*.tsv \
		$(READBACK_OUT)/warnings_fast.txt $(READBACK_OUT)/bad/
	READBACK_SIDE=model READBACK_CORNER=slow HANDOFF_OUT=$(READBACK_OUT)/bad/handoff READBACK_OUT=$(READBACK_OUT)/bad \
		$(LAYOUT_TOOL) flow/readback_timing.tcl > $(READBACK_OUT)/bad/timing_model_slow.log 2>&1
	@if python3 scripts/readback_timing.py --tables $(READBACK_OUT)/bad --models $(READBACK_OUT)/bad/handoff \
		> $(READBACK_OUT)/bad/timing.txt; then echo "the timing read-back passed a shifted model"; exit 1; fi
	@grep -q 'slow: evt_valid setup model' $(READBACK_OUT)/bad/timing.txt || \
		{ echo "the timing read-back failed for another reason"; tail -3 $(READBACK_OUT)/bad/timing.txt; exit 1; }
	@grep 'evt_valid setup model\|FAIL' $(READBACK_OUT)/bad/timing.txt
	@echo "timing read-back: shifted model refused, as it must be"

# Read-back of the whole hand-off folder: the timing models (above), the
# abstract and the GDS against the DEF, the stack set-up script, and the
# netlist with its parasitics at each corner and the constraints of each mode
READBACK_RUNS := slow:func slow:shift fast:func
READBACK_BAD := $(READBACK_OUT)/bad
.PHONY: readback test-readback

# Every read-back runs, the timing's too, and the target fails at the end if
# any of them failed.
readback: handoff
	$(call need_platform,readback)
	@mkdir -p $(READBACK_OUT)
	@failed=""; \
	$(MAKE) --no-print-directory -s readback-timing-tables || failed="$$failed timing"; \
	$(KLAYOUT_PYTHON) scripts/readback_abstract.py --handoff $(HANDOFF_OUT) --tech-lef $(TECH_LEF) > $(READBACK_OUT)/abstract.txt 2>&1 || \
		failed="$$failed abstract"; \
	cat $(READBACK_OUT)/abstract.txt; \
	$(KLAYOUT_PYTHON) scripts/readback_gds.py --handoff $(HANDOFF_OUT) --map $(KLAYOUT_LAYER_MAP) --kit-layers $(KIT_LAYERS) \
		--macro-lefs $(MACRO_LEFS) > $(READBACK_OUT)/gds.txt 2>&1 || failed="$$failed gds"; \
	cat $(READBACK_OUT)/gds.txt; \
	rm -rf $(READBACK_OUT)/platform; \
	{ $(PYTHON) $(HANDOFF_OUT)/make_platform.py --kit $(KIT_DIR) --out $(READBACK_OUT)/platform && \
		diff -r -I '<base-path>\|<lef-files>' $(READBACK_OUT)/platform $(PLATFORM_OUT) && \
		echo "readback_platform: make_platform.py of the hand-off gives the flow's platform"; } \
		> $(READBACK_OUT)/platform.txt 2>&1 || { echo "readback_platform: FAIL" >> $(READBACK_OUT)/platform.txt; \
		failed="$$failed platform"; }; \
	cat $(READBACK_OUT)/platform.txt; \
	rm -f $(READBACK_OUT)/netlist.txt; \
	for run in $(READBACK_RUNS); do \
		corner=$${run%%:*}; mode=$${run#*:}; log=$(READBACK_OUT)/netlist_$$corner$${mode:+_$$mode}.log; \
		HANDOFF_OUT=$(HANDOFF_OUT) READBACK_OUT=$(READBACK_OUT) READBACK_CORNER=$$corner READBACK_MODE=$$mode \
			$(LAYOUT_TOOL) flow/readback_netlist.tcl > $$log 2>&1 || failed="$$failed netlist($$run)"; \
		grep -h '^readback_netlist:\|FLOW-ERROR\|^Error' $$log >> $(READBACK_OUT)/netlist.txt || \
			echo "readback_netlist: $$run: FAIL no verdict, see $$log" >> $(READBACK_OUT)/netlist.txt; \
	done; \
	cat $(READBACK_OUT)/netlist.txt; \
	if [ -n "$$failed" ]; then echo "readback failed:$$failed"; exit 1; fi

# readback_bad NAME LOG TEXT COMMAND: the command must fail, for the reason given
define readback_bad
	@if $(4) > $(2) 2>&1; then cat $(2); echo "$(1) passed a bad input"; exit 1; fi
	@grep '$(3)' $(2) || { echo "$(1) failed for another reason"; tail -3 $(2); exit 1; }
	@echo "$(1): bad input refused, as it must be"
endef

# Each read-back must refuse a bad copy: a pin of the abstract moved by one
# M5 track, a pin buried under an obstruction, a box on M8 in the GDS, a net
# with loads left out of the parasitics and a cell that no library defines.
test-readback: test-readback-timing
	$(call need_platform,readback)
	@mkdir -p $(READBACK_BAD)
	python3 tests/cases/moved_pin.py $(HANDOFF_OUT)/arl.lef $(READBACK_BAD)/moved_pin.lef
	$(call readback_bad,readback_abstract,$(READBACK_BAD)/moved_pin.log,FAIL pin evt_valid: abstract M5,\
		$(KLAYOUT_PYTHON) scripts/readback_abstract.py --handoff $(HANDOFF_OUT) --lef $(READBACK_BAD)/moved_pin.lef \
		--tech-lef $(TECH_LEF))
	python3 tests/cases/buried_pin.py $(HANDOFF_OUT)/arl.lef $(READBACK_BAD)/buried_pin.lef
	$(call readback_bad,readback_abstract,$(READBACK_BAD)/buried_pin.log,FAIL OBS M5: 1 pin shapes under it,\
		$(KLAYOUT_PYTHON) scripts/readback_abstract.py --handoff $(HANDOFF_OUT) --lef $(READBACK_BAD)/buried_pin.lef \
		--tech-lef $(TECH_LEF))
	$(KLAYOUT_PYTHON) tests/cases/gds_extra_layer.py $(HANDOFF_OUT)/arl.gds arl 80/0 $(READBACK_BAD)/m8_box.gds
	$(call readback_bad,readback_gds,$(READBACK_BAD)/m8_box.log,FAIL 1 shapes on M8,\
		$(KLAYOUT_PYTHON) scripts/readback_gds.py --handoff $(HANDOFF_OUT) --gds $(READBACK_BAD)/m8_box.gds \
		--map $(KLAYOUT_LAYER_MAP) --kit-layers $(KIT_LAYERS) --macro-lefs $(MACRO_LEFS))
	python3 tests/cases/missing_spef_net.py $(HANDOFF_OUT)/arl.spef $(READBACK_BAD)/missing_net.spef
	$(call readback_bad,readback_netlist,$(READBACK_BAD)/missing_net.log,FAIL 1 nets with loads lack parasitics,\
		HANDOFF_OUT=$(HANDOFF_OUT) READBACK_OUT=$(READBACK_BAD) READBACK_SPEF=$(READBACK_BAD)/missing_net.spef \
		$(LAYOUT_TOOL) flow/readback_netlist.tcl)
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_NONE /' $(HANDOFF_OUT)/arl.v > $(READBACK_BAD)/unknown_cell.v
	$(call readback_bad,readback_netlist,$(READBACK_BAD)/unknown_cell.log,FAIL link of arl .* 1 unresolved cells,\
		HANDOFF_OUT=$(HANDOFF_OUT) READBACK_OUT=$(READBACK_BAD) READBACK_NETLIST=$(READBACK_BAD)/unknown_cell.v \
		$(LAYOUT_TOOL) flow/readback_netlist.tcl)

# Pin-access trial of the abstract as the hand-off folder holds it (make
# handoff first): the block in a test top with room on every side, each
# signal pin routed from the top's edge, and the supply landed on the M7
# straps at the chip's feed points. The macro's origin steps on the M4 and M5
# pitch, as place_macro puts it, so that its pins fall on the top's tracks.
PINACCESS_OUT ?= build/pinaccess
PINACCESS_LEF ?= $(HANDOFF_OUT)/arl.lef
PINACCESS_FEEDS ?= signoff/arl_block.toml
PINACCESS_MARGIN ?= 40
PINACCESS_GRID ?= 0.048
PINACCESS_BAD := $(PINACCESS_OUT)/bad
.PHONY: pin-access test-pin-access

pin-access:
	$(call need_platform,pin-access)
	@mkdir -p $(PINACCESS_OUT)
	python3 scripts/pin_access_top.py --lef $(PINACCESS_LEF) --feeds $(PINACCESS_FEEDS) --margin $(PINACCESS_MARGIN) \
		--grid $(PINACCESS_GRID) --out $(PINACCESS_OUT)/top.def
	@LAYOUT_OUT=$(PINACCESS_OUT) PINACCESS_OUT=$(PINACCESS_OUT) PINACCESS_LEF=$(PINACCESS_LEF) \
		PINACCESS_DEF=$(PINACCESS_OUT)/top.def $(LAYOUT_TOOL) flow/pin_access.tcl > $(PINACCESS_OUT)/pin_access.log 2>&1; \
		status=$$?; grep -h '^pin_access:\|FLOW-ERROR' $(PINACCESS_OUT)/pin_access.log || \
		{ echo "pin_access: FAIL no verdict, see $(PINACCESS_OUT)/pin_access.log"; exit 1; }; exit $$status

# The trial must refuse an abstract with evt_valid buried under an
# obstruction of its own layer.
test-pin-access:
	$(call need_platform,pin-access)
	@mkdir -p $(PINACCESS_BAD)
	python3 tests/cases/buried_pin.py $(PINACCESS_LEF) $(PINACCESS_BAD)/buried_pin.lef
	$(call readback_bad,pin_access,$(PINACCESS_BAD)/buried_pin.log,FAIL .*pins unreachable (evt_valid),\
		$(MAKE) --no-print-directory -s pin-access PINACCESS_LEF=$(PINACCESS_BAD)/buried_pin.lef PINACCESS_OUT=$(PINACCESS_BAD))

# floorplan and scan targets
$(LAYOUT_STAMPS)/1_floorplan.check.sum: $(LAYOUT_OUT)/1_floorplan.odb layout-force
	$(call layout_stamp,$@,run|floorplan|macros|pins|scan,scripts/check_floorplan.tcl $(LAYOUT_OUT)/1_floorplan.def)

$(LAYOUT_REPORTS)/1_floorplan.check: $(LAYOUT_STAMPS)/1_floorplan.check.sum
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_OUT)/1_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl \
		> $@.log 2>&1 || { grep -E '^(FAIL|Error)' $@.log; exit 1; }
	grep -E '^(utilization|check_floorplan)' $@.log > $@

$(LAYOUT_STAMPS)/3_place.check.sum: $(LAYOUT_OUT)/3_place.odb layout-force
	$(call layout_stamp,$@,run|floorplan|macros|pins|scan,scripts/check_floorplan.tcl $(LAYOUT_OUT)/3_place.def)

$(LAYOUT_REPORTS)/3_place.check: $(LAYOUT_STAMPS)/3_place.check.sum
	CHECK_DEF=$(LAYOUT_OUT)/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl \
		> $@.log 2>&1 || { grep -E '^(FAIL|Error)' $@.log; exit 1; }
	grep -E '^(utilization|check_floorplan)' $@.log > $@

# The check must fail on a placed layout with a table bank flipped.
test-check-floorplan: $(LAYOUT_OUT)/3_place.odb
	@mkdir -p $(LAYOUT_OUT)/tests
	python3 tests/cases/flipped_macro.py $(LAYOUT_OUT)/3_place.def $(LAYOUT_OUT)/tests/flipped_macro.def
	@if CHECK_DEF=$(LAYOUT_OUT)/tests/flipped_macro.def openroad -exit -no_init scripts/check_floorplan.tcl \
		> $(LAYOUT_OUT)/tests/flipped_macro.log 2>&1; then \
		echo "check_floorplan passed a flipped table bank"; exit 1; fi
	@grep -q 'do not face each other' $(LAYOUT_OUT)/tests/flipped_macro.log || \
		{ echo "check_floorplan failed for another reason"; tail -5 $(LAYOUT_OUT)/tests/flipped_macro.log; exit 1; }
	@grep '^FAIL' $(LAYOUT_OUT)/tests/flipped_macro.log
	@echo "check_floorplan: flipped table bank refused, as it must be"

# The chain check must refuse a chain that ends on a synchronizer's first stage.
test-chain-check: $(LAYOUT_OUT)/3_2_chains.odb
	@mkdir -p $(LAYOUT_OUT)/tests
	@if $(LAYOUT_TOOL) tests/cases/chain_on_first_stage.tcl > $(LAYOUT_OUT)/tests/chain_on_first_stage.log 2>&1; then \
		echo "the chain check passed a chain ending on a first stage"; exit 1; fi
	@grep -q 'synchronizer\[0\] reaches scan_out_gate_0' $(LAYOUT_OUT)/tests/chain_on_first_stage.log || \
		{ echo "the chain check failed for another reason"; tail -5 $(LAYOUT_OUT)/tests/chain_on_first_stage.log; exit 1; }
	@grep '^chain check:' $(LAYOUT_OUT)/tests/chain_on_first_stage.log
	@echo "chain check: a chain ending on a first stage refused, as it must be"

# The floorplan stage must stop on a name that matches nothing and on an
# unconstrained output.
test-flow-checks: $(LAYOUT_NETLIST) $(PLATFORM_OUT)/platform.tcl
	@mkdir -p $(LAYOUT_OUT)/tests
	python3 tests/cases/bad_constraints.py $(LAYOUT_SDC) $(LAYOUT_OUT)/tests
	@for case in unmatched:'match nothing' unconstrained:'unconstrained endpoints'; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if LAYOUT_OUT=$(LAYOUT_OUT)/tests/$$name LAYOUT_SDC=$(LAYOUT_OUT)/tests/$$name.sdc \
			$(LAYOUT_TOOL) flow/floorplan.tcl > $(LAYOUT_OUT)/tests/$$name.log 2>&1; then \
			echo "floorplan passed $$name.sdc"; exit 1; fi; \
		grep -q "FLOW-ERROR.*$$expected" $(LAYOUT_OUT)/tests/$$name.log || \
			{ echo "$$name.sdc failed for another reason"; tail -3 $(LAYOUT_OUT)/tests/$$name.log; exit 1; }; \
		grep 'FLOW-ERROR' $(LAYOUT_OUT)/tests/$$name.log; \
	done

# pictures of the placed and the final design
$(LAYOUT_STAMPS)/6_final.picture.sum: $(LAYOUT_OUT)/6_final.def layout-force
	$(call layout_stamp,$@,run,flow/picture.tcl $(LAYOUT_OUT)/6_final.def)

$(LAYOUT_REPORTS)/6_final.png: $(LAYOUT_STAMPS)/6_final.picture.sum
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/6_final.picture.log 2>&1
	test -s $@

# the final placement coloured by unit, the README's picture
.PHONY: picture-units
picture-units: $(LAYOUT_REPORTS)/6_final.units.png

$(LAYOUT_STAMPS)/6_final.units.sum: $(LAYOUT_OUT)/6_final.def layout-force
	$(call layout_stamp,$@,run,scripts/unit_picture.py $(LAYOUT_OUT)/6_final.def $(LAYOUT_OUT)/6_final.v)

$(LAYOUT_REPORTS)/6_final.units.png: $(LAYOUT_STAMPS)/6_final.units.sum
	python3 scripts/unit_picture.py --def $(LAYOUT_OUT)/6_final.def --netlist $(LAYOUT_OUT)/6_final.v \
		--lef $(TECH_LEF) --lef $(CELL_LEFS) --lef $(MACRO_LEFS) --out $@

$(LAYOUT_STAMPS)/3_place.picture.sum: $(LAYOUT_OUT)/3_place.odb layout-force
	$(call layout_stamp,$@,run,flow/picture.tcl $(LAYOUT_OUT)/3_place.def)

$(LAYOUT_REPORTS)/3_place.png: $(LAYOUT_STAMPS)/3_place.picture.sum
	PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/3_place.picture.log 2>&1
	test -s $@

# constraints and taps before routing
$(LAYOUT_STAMPS)/early.sum: $(LAYOUT_OUT)/3_place.odb layout-force
	$(call layout_stamp,$@,run,$(LAYOUT_OUT)/3_place.def constraints/func.sdc constraints/shift.sdc signoff/arl.toml signoff/arl.limits.toml)

$(LAYOUT_OUT)/early/report.json: $(LAYOUT_STAMPS)/early.sum
	signoff run signoff/arl.toml --early $(LAYOUT_OUT)/3_place.def --out $(LAYOUT_OUT)/early -j $(THREADS) \
		> $(LAYOUT_LOGS)/early.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/early.log; exit 1; }
	tail -3 $(LAYOUT_LOGS)/early.log

layout-force:

# worst paths of the final layout for the run record, each corner in a session of its own
PATHS_SPEF_DIR ?= build/signoff/arl/parasitics
.PHONY: worst-paths
worst-paths: $(LAYOUT_OUT)/6_final.def
	@mkdir -p $(LAYOUT_LOGS)
	for corner in slow fast; do \
		name=$$([ $$corner = slow ] && echo SS || echo FF); \
		spef=$(PATHS_SPEF_DIR)/$$name.spef; [ -f $$spef ] || spef=$(LAYOUT_OUT)/6_final.spef; \
		PATHS_CORNER=$$corner PATHS_SPEF=$$spef $(LAYOUT_TOOL) flow/worst_paths.tcl > $(LAYOUT_LOGS)/worst_paths_$$corner.log 2>&1 || \
			{ grep -E 'FLOW-ERROR|ERROR' $(LAYOUT_LOGS)/worst_paths_$$corner.log | tail -5; exit 1; }; \
		grep '^worst_paths:' $(LAYOUT_LOGS)/worst_paths_$$corner.log; \
	done

# Layer RC for the stages before routing, fitted to OpenROAD's extraction of
# a routed layout (flow/layer_rc.tcl; the platform's setRC.tcl keeps the vias)
LAYER_RC_DEF ?= $(LAYOUT_OUT)/6_final.def
LAYER_RC_SPEF ?= $(LAYOUT_OUT)/6_final.handoff.spef
LAYER_RC_SOURCE ?= the final layout in $(LAYOUT_OUT)
LAYER_RC_BAD ?= build/layer_rc/bad
LAYER_RC_FIT = python3 scripts/fit_layer_rc.py --platform-rc $(PLATFORM_OUT)/setRC.tcl \
	--tech-lef $(PLATFORM_OUT)/asap7_tech_7m.lef --source-name "$(LAYER_RC_SOURCE)"
.PHONY: layer-rc test-layer-rc

layer-rc:
	$(LAYER_RC_FIT) --def $(LAYER_RC_DEF) --spef $(LAYER_RC_SPEF) --out flow/layer_rc.tcl

# The fit must refuse parasitics without a single net and a DEF without
# wiring, and write nothing from either.
test-layer-rc:
	@mkdir -p $(LAYER_RC_BAD)
	@rm -f $(LAYER_RC_BAD)/*.tcl
	sed '/^\*D_NET/,$$d' $(LAYER_RC_SPEF) > $(LAYER_RC_BAD)/no_nets.spef
	$(call readback_bad,fit_layer_rc,$(LAYER_RC_BAD)/no_nets.log,FAIL .*no \*D_NET,\
		$(LAYER_RC_FIT) --def $(LAYER_RC_DEF) --spef $(LAYER_RC_BAD)/no_nets.spef --out $(LAYER_RC_BAD)/no_nets.tcl)
	sed -E '/^ *(\+ ROUTED|NEW) /{/;\s*$$/!d;s/.*/      ;/}' $(LAYER_RC_DEF) > $(LAYER_RC_BAD)/no_wiring.def
	$(call readback_bad,fit_layer_rc,$(LAYER_RC_BAD)/no_wiring.log,FAIL .*no net has routed wiring,\
		$(LAYER_RC_FIT) --def $(LAYER_RC_BAD)/no_wiring.def --spef $(LAYER_RC_SPEF) --out $(LAYER_RC_BAD)/no_wiring.tcl)
	@if ls $(LAYER_RC_BAD)/*.tcl 2> /dev/null; then echo "fit_layer_rc wrote a file from a bad input"; exit 1; fi

# Drop-in check of the hand-off abstract against the release that the chip
# holds, release 2.1 as make release-2.1-views rebuilds it: macro header, and
# every pin's direction, use and shapes. Obstructions follow the cells, so
# their changes are reported and never fail the check.
COMPARE_LEF ?= $(HANDOFF_OUT)/arl.lef
REFERENCE_BUILD ?= build/release-2.1/src/build
COMPARE_REFERENCE_LEF ?= $(REFERENCE_BUILD)/eco2/handoff/arl.lef
COMPARE_PINS ?= all
DROPIN_OUT ?= build/dropin
.PHONY: compare-abstracts test-compare-abstracts

compare-abstracts:
	@mkdir -p $(DROPIN_OUT)
	python3 scripts/compare_abstracts.py $(COMPARE_REFERENCE_LEF) $(COMPARE_LEF) --pins $(COMPARE_PINS) \
		> $(DROPIN_OUT)/abstracts.txt; status=$$?; cat $(DROPIN_OUT)/abstracts.txt; exit $$status

# The check must refuse a VDD strap moved by 0.08 um and a signal pin moved
# by one M5 track.
test-compare-abstracts:
	@mkdir -p $(DROPIN_OUT)/bad
	python3 tests/cases/moved_pin.py $(COMPARE_LEF) $(DROPIN_OUT)/bad/moved_vdd.lef VDD 0.08
	$(call readback_bad,compare_abstracts,$(DROPIN_OUT)/bad/moved_vdd.log,FAIL pin VDD: M7 shape moved by .0.08,\
		python3 scripts/compare_abstracts.py $(COMPARE_LEF) $(DROPIN_OUT)/bad/moved_vdd.lef --pins supply)
	python3 tests/cases/moved_pin.py $(COMPARE_LEF) $(DROPIN_OUT)/bad/moved_pin.lef
	$(call readback_bad,compare_abstracts,$(DROPIN_OUT)/bad/moved_pin.log,FAIL pin evt_valid: M5 shape moved by .0.048,\
		python3 scripts/compare_abstracts.py $(COMPARE_LEF) $(DROPIN_OUT)/bad/moved_pin.lef --pins signal)

# Drop-in checks against release 2.1 as make release-2.1-views rebuilds it
# and reads it back: sign-off's frozen check of the ports, pins, pin order
# and outline, the two abstracts pin by pin, and every functional port arc of
# the timing models within DROPIN_PORT_PS of release 2.1's. The pin-access
# trial runs on its own.
DROPIN_PORT_PS ?= 5
.PHONY: dropin compare-port-timing test-compare-port-timing

dropin:
	@mkdir -p $(DROPIN_OUT)
	@failed=""; \
	signoff run signoff/arl_dropin.toml --only frozen -D reference=$(REFERENCE_BUILD)/eco2/pnr/6_final.def \
		--out $(DROPIN_OUT)/frozen -j $(THREADS) > $(DROPIN_OUT)/frozen.log 2>&1 || failed="$$failed frozen"; \
	grep -E '^(PASS|FAIL|N/A) +frozen|SIGNOFF' $(DROPIN_OUT)/frozen.log; \
	$(MAKE) --no-print-directory -s compare-abstracts || failed="$$failed abstracts"; \
	$(MAKE) --no-print-directory -s compare-port-timing || failed="$$failed port-timing"; \
	if [ -n "$$failed" ]; then echo "dropin failed:$$failed"; exit 1; fi

compare-port-timing:
	@mkdir -p $(DROPIN_OUT)
	python3 scripts/compare_port_timing.py $(REFERENCE_BUILD)/eco2/readback $(READBACK_OUT) --max $(DROPIN_PORT_PS) \
		> $(DROPIN_OUT)/port_timing.txt; status=$$?; cat $(DROPIN_OUT)/port_timing.txt; exit $$status

# The comparison must refuse a model whose evt_valid setup moved by 10 ps.
test-compare-port-timing:
	@mkdir -p $(DROPIN_OUT)/bad/readback
	cp $(READBACK_OUT)/ports_model_fast.tsv $(DROPIN_OUT)/bad/readback/
	awk -F'\t' -v OFS='\t' '$$1 == "evt_valid" && $$4 != "-" { $$4 = $$4 + 10 } { print }' \
		$(READBACK_OUT)/ports_model_slow.tsv > $(DROPIN_OUT)/bad/readback/ports_model_slow.tsv
	$(call readback_bad,compare_port_timing,$(DROPIN_OUT)/bad/port_timing.log,FAIL slow: evt_valid,\
		python3 scripts/compare_port_timing.py $(READBACK_OUT) $(DROPIN_OUT)/bad/readback --max $(DROPIN_PORT_PS))

# Spare groups of the final layout by place and kind, the integration notes'
# table; a layout without spare cells must be refused.
.PHONY: spares test-spares

spares: $(LAYOUT_OUT)/6_final.def
	python3 scripts/spare_cells.py $(LAYOUT_OUT)/6_final.def > $(LAYOUT_REPORTS)/spares.rst; \
		status=$$?; cat $(LAYOUT_REPORTS)/spares.rst; exit $$status

test-spares: $(LAYOUT_OUT)/6_final.def
	@mkdir -p $(LAYOUT_OUT)/tests
	grep -v '^ *- spare_' $(LAYOUT_OUT)/6_final.def > $(LAYOUT_OUT)/tests/no_spares.def
	$(call readback_bad,spare_cells,$(LAYOUT_OUT)/tests/no_spares.log,no spare cell,\
		python3 scripts/spare_cells.py $(LAYOUT_OUT)/tests/no_spares.def)

# The ECO stage must repair a routed layout that reads under its setup
# floor: here the floor is raised above the layout's own slack, and the
# stage must change cells and end with more setup slack than it started.
ECO_TRIAL_OUT ?= $(LAYOUT_OUT)/eco_trial
ECO_TRIAL_SETUP_FLOOR ?= 100
.PHONY: eco-floor-trial

eco-floor-trial: $(LAYOUT_OUT)/5_route.odb
	rm -rf $(ECO_TRIAL_OUT)
	mkdir -p $(ECO_TRIAL_OUT)/logs $(ECO_TRIAL_OUT)/reports
	cp $(LAYOUT_OUT)/5_route.odb $(LAYOUT_OUT)/5_route.spef $(ECO_TRIAL_OUT)/
	LAYOUT_OUT=$(ECO_TRIAL_OUT) LAYOUT_HOOKS=tests/cases/eco_floor.tcl ECO_TRIAL_BASE_HOOKS=$(LAYOUT_HOOKS) \
		ECO_TRIAL_SETUP_FLOOR=$(ECO_TRIAL_SETUP_FLOOR) $(LAYOUT_TOOL) flow/eco.tcl > $(ECO_TRIAL_OUT)/logs/6_eco.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(ECO_TRIAL_OUT)/logs/6_eco.log | tail -5; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		before, after = text.split("\nafter", 1); \
		slack = lambda part: float(re.search(r"clk +setup slow +WNS +(-?[0-9.]+)", part).group(1)); \
		changed = int(re.search(r"changed: ([0-9]+) cells", text).group(1)); \
		print(f"eco trial: floor $(ECO_TRIAL_SETUP_FLOOR) ps, clk setup {slack(before)} -> {slack(after)} ps, {changed} cells changed"); \
		sys.exit(0 if "failing: setup slow" in before and changed > 0 and slack(after) > slack(before) else 1)' \
		$(ECO_TRIAL_OUT)/reports/6_eco.rpt || { echo "eco trial: the stage did not repair below its floor"; exit 1; }

# Tables kept from release 1.1, generated from its rebuild (make release-1.1,
# then make eco-readback there) and committed: the pins and port registers'
# places from its final DEF (with the registers' clock latencies from its
# sign-off parasitics), and its port timing from its read-back.
RELEASE11_BUILD ?= build/release-1.1/src/build
.PHONY: release11-places release11-ports

release11-places:
	RELEASE11_DEF=$(RELEASE11_BUILD)/eco1/pnr/6_final.def RELEASE11_PLACES=flow/release11_places.tsv \
		RELEASE11_SPEF=$(RELEASE11_BUILD)/signoff/arl_eco1/parasitics/SS.spef \
		$(LAYOUT_TOOL) flow/release11_places.tcl > $(LAYOUT_OUT)/release11_places.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR|Error' $(LAYOUT_OUT)/release11_places.log | tail -5; exit 1; }
	@grep '^release11_places:' $(LAYOUT_OUT)/release11_places.log

release11-ports:
	python3 scripts/release11_ports.py $(RELEASE11_BUILD)/eco1/readback --out flow/release11_ports.tsv
