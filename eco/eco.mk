# Release 2.1: the revision byte of the ID register, changed in metal only on
# release 2.0's routed layout; included from the top Makefile
#
# rtl/ and tb/ stay release 2.0's. eco/rtl.patch and eco/tb.patch make
# release 2.1's RTL and bench in a copy; the layout starts from release 2.0's
# final DEF, which main's own flow builds from the release's files and which
# must equal the release run's by its checksum. The change connects spare
# cells (eco/revision.tcl), cuts two nets (eco/cuts.tsv), routes the changed
# nets alone in a scratch session where every other net is held
# (eco/route.tcl), splices their wiring into the start's DEF (eco/splice.py)
# and writes the final database, netlist and GDS from it (eco/final.tcl and
# the flow's GDS step).

ECO_OUT ?= build/eco2
ECO_SOURCE := $(ECO_OUT)/src
ECO_ROUTE := $(ECO_OUT)/route
ECO_PNR := $(ECO_OUT)/pnr
ECO_REVISION ?= 0x21
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_CUTS ?= eco/cuts.tsv
ECO_START_DEF ?= $(LAYOUT_OUT)/6_final.def
ECO_SIGNOFF_OUT ?= build/signoff/arl_eco2
export ECO_HOOKS

# release 2.0's final DEF as its release run wrote it (commit c18c23b, from a
# clean checkout; runs/release20-signoff.rst)
ECO_START_SHA256 := be94eddaf6dad4b71dbabdb849aeb2fa12857270d748d5e73f05fc3c609af4b8

.PHONY: eco-start test-eco-start eco-source eco-synth eco-layout eco-gds eco-handoff eco-readback eco-pin-access
.PHONY: eco-spares eco-compare-gds test-eco-compare-gds eco-dropin eco-trial eco-windows eco-id-test eco-picture

# The start must be release 2.0's layout: its DEF's checksum is the release
# run's, or the change refuses to start.
eco-start: $(ECO_OUT)/start.sha256

$(ECO_OUT)/start.sha256: $(ECO_START_DEF)
	@mkdir -p $(ECO_OUT)
	@sum=$$(sha256sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
		echo "eco start: FAIL $(ECO_START_DEF) is not release 2.0's final DEF (sha256 $$sum, the release run's $(ECO_START_SHA256))"; \
		rm -f $@; exit 1; fi; \
	echo "$$sum  $(ECO_START_DEF)" > $@; echo "eco start: $(ECO_START_DEF) is release 2.0's final DEF (sha256 $$sum)"

# The check must refuse a start whose DEF differs from the release's by one
# character.
test-eco-start: $(ECO_START_DEF)
	@mkdir -p $(ECO_OUT)/tests
	sed '0,/^NETS \([0-9]*\) ;/s//NETS \1  ;/' $(ECO_START_DEF) > $(ECO_OUT)/tests/start_bad.def
	$(call readback_bad,eco start,$(ECO_OUT)/tests/start_bad.log,FAIL .* is not release 2.0,\
		$(MAKE) --no-print-directory -s eco-start ECO_START_DEF=$(ECO_OUT)/tests/start_bad.def ECO_OUT=$(ECO_OUT)/tests)

# patched copy of the RTL, the bench and design.json, whose paths then point
# into the copy
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) eco/design_paths.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	cp design.json $(ECO_SOURCE)/design.json
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) eco/design_paths.py --source $(ECO_SOURCE) $@ > $@.new
	mv $@.new $@

# The patched RTL synthesized as the block is, only as the reference of the
# final netlist's equivalence.
ECO_RTL = $(shell python3 -c 'import json;print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))' 2>/dev/null)

eco-synth: eco-source
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL)" SYNTH_OUT=$(ECO_OUT)/synth

# The patched bench against release 2.0's RTL: the ID test must fail there.
eco-id-test:
	rm -rf $(ECO_OUT)/id_test
	mkdir -p $(ECO_OUT)/id_test/src
	cp -r rtl tb $(ECO_OUT)/id_test/src/
	cp design.json $(ECO_OUT)/id_test/src/design.json
	patch -p1 -s -d $(ECO_OUT)/id_test/src < eco/tb.patch
	$(PYTHON) eco/design_paths.py --source $(ECO_OUT)/id_test/src $(ECO_OUT)/id_test/src/design.json > $(ECO_OUT)/id_test/design.json
	@if $(MAKE) --no-print-directory -s bench DESIGN_JSON=$(ECO_OUT)/id_test/design.json SIM_OUT=$(ECO_OUT)/id_test \
		BENCH_ARGS='+test=axi +seed=4' > $(ECO_OUT)/id_test/bench.log 2>&1; then \
		cat $(ECO_OUT)/id_test/bench.log; echo "eco id test: the patched bench passed on release 2.0's RTL"; exit 1; fi
	@grep -h '41524c21\|41524C21\|ID\|BENCH' $(ECO_OUT)/id_test/bench/*.log | head -5
	@echo "eco id test: the patched bench fails on release 2.0's RTL, as it must"

# the layout of the change, stage by stage; a stage reruns when the content
# of its inputs changes. A make call that runs the flow's own targets on the
# change's folder (LAYOUT_OUT=$(ECO_PNR)) leaves these rules out, so that
# they never take the place of the flow's.
ifneq ($(abspath $(LAYOUT_OUT)),$(abspath $(ECO_PNR)))
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_LAYOUT_INPUTS := flow/util.tcl flow/settings.tcl $(PLATFORM_OUT)/platform.tcl

$(ECO_ROUTE)/start_cut.def: $(ECO_OUT)/start.sha256 $(ECO_CUTS) eco/cut.py
	@mkdir -p $(ECO_ROUTE)
	$(PYTHON) eco/cut.py $(ECO_START_DEF) $(ECO_CUTS) --out $@

$(ECO_STAMPS)/route.sum: $(ECO_ROUTE)/start_cut.def layout-force
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum eco/route.tcl eco/revision.tcl $(ECO_CUTS) $(ECO_ROUTE)/start_cut.def $(ECO_LAYOUT_INPUTS); \
		echo "revision $(ECO_REVISION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "route.sum: inputs changed"; fi

$(ECO_ROUTE)/scratch.def: $(ECO_STAMPS)/route.sum
	@mkdir -p $(ECO_ROUTE)
	ECO_START_DEF=$(ECO_ROUTE)/start_cut.def ECO_CUTS=$(ECO_CUTS) ECO_REVISION=$(ECO_REVISION) ECO_ROUTE_OUT=$(ECO_ROUTE) \
		$(LAYOUT_TOOL) eco/route.tcl > $(ECO_ROUTE)/route.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(ECO_ROUTE)/route.log | tail -5; echo "see $(ECO_ROUTE)/route.log"; exit 1; }
	@grep -h '^eco:' $(ECO_ROUTE)/route.log | cut -c1-240

$(ECO_PNR)/6_final.def: $(ECO_ROUTE)/scratch.def eco/splice.py
	@mkdir -p $(ECO_PNR)
	$(PYTHON) eco/splice.py $(ECO_START_DEF) $(ECO_ROUTE)/scratch.def $(ECO_ROUTE)/changed_nets.txt \
		--cut-def $(ECO_ROUTE)/start_cut.def --cuts $(ECO_CUTS) --out $@

$(ECO_STAMPS)/final.sum: $(ECO_PNR)/6_final.def layout-force
	@mkdir -p $(ECO_STAMPS)
	@sha256sum eco/final.tcl $(ECO_HOOKS) eco/cuts.tsv $(ECO_PNR)/6_final.def $(ECO_LAYOUT_INPUTS) constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final.sum: inputs changed"; fi

# The nets that release 2.1 cut keep their dead ends in every later layout,
# the trial's too, so the final stage always reads release 2.1's cut list.
$(ECO_PNR)/6_final.odb: $(ECO_STAMPS)/final.sum
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	LAYOUT_OUT=$(ECO_PNR) ECO_CUTS=eco/cuts.tsv $(LAYOUT_TOOL) eco/final.tcl > $(ECO_PNR)/logs/6_final.log 2>&1 || \
		{ grep -E 'FLOW-ERROR|ERROR' $(ECO_PNR)/logs/6_final.log | tail -5; echo "see $(ECO_PNR)/logs/6_final.log"; exit 1; }
	@grep -h '^final:' $(ECO_PNR)/logs/6_final.log | cut -c1-240

endif

# the GDS by the flow's own step, from the spliced DEF as it stands
eco-gds: $(ECO_PNR)/6_final.odb
	$(MAKE) --no-print-directory LAYOUT_OUT=$(ECO_PNR) -o $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds

eco-layout: eco-gds

# hand-off views, read-back and pin-access trial of release 2.1, by the
# flow's own targets on the change's folder
eco-handoff: eco-gds
	$(MAKE) --no-print-directory LAYOUT_OUT=$(ECO_PNR) HANDOFF_OUT=$(ECO_OUT)/handoff \
		-o $(ECO_PNR)/6_final.def -o $(ECO_PNR)/6_final.odb handoff

eco-readback: eco-handoff
	$(MAKE) --no-print-directory LAYOUT_OUT=$(ECO_PNR) HANDOFF_OUT=$(ECO_OUT)/handoff READBACK_OUT=$(ECO_OUT)/readback \
		READBACK_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics -o $(ECO_PNR)/6_final.def -o $(ECO_PNR)/6_final.odb readback

eco-pin-access:
	$(MAKE) --no-print-directory pin-access PINACCESS_LEF=$(ECO_OUT)/handoff/arl.lef PINACCESS_OUT=$(ECO_OUT)/pinaccess

# Drop-in of release 2.1 for release 2.0: every port figure of the timing
# models within 1 ps of release 2.0's (make readback and make eco-readback
# first), and the abstracts equal pin for pin.
ECO_PORT_PS ?= 1
eco-dropin:
	@mkdir -p $(ECO_OUT)/dropin
	@failed=""; \
	python3 scripts/compare_abstracts.py $(HANDOFF_OUT)/arl.lef $(ECO_OUT)/handoff/arl.lef --pins all \
		> $(ECO_OUT)/dropin/abstracts.txt || failed="$$failed abstracts"; cat $(ECO_OUT)/dropin/abstracts.txt; \
	python3 scripts/compare_port_timing.py $(READBACK_OUT) $(ECO_OUT)/readback --max $(ECO_PORT_PS) \
		> $(ECO_OUT)/dropin/port_timing.txt || failed="$$failed port-timing"; cat $(ECO_OUT)/dropin/port_timing.txt; \
	if [ -n "$$failed" ]; then echo "eco dropin failed:$$failed"; exit 1; fi

# The spare groups of release 2.1, with the spares that the change uses.
eco-spares: $(ECO_PNR)/6_final.odb
	@mkdir -p $(ECO_PNR)/reports
	python3 scripts/spare_cells.py $(ECO_PNR)/6_final.def > $(ECO_PNR)/reports/spares.rst; \
		status=$$?; cat $(ECO_PNR)/reports/spares.rst; exit $$status

# The two releases' GDS, layer by layer, each merged over the whole die:
# exactly the layers of the masks that the integration notes name may
# differ. M1 takes new via pads only where M1 already stands, so its merged
# shapes, and its mask, stay as they are.
ECO_MASKS ?= V1,M2,V2,M3
eco-compare-gds: eco-gds $(LAYOUT_OUT)/6_final.gds
	@mkdir -p $(ECO_OUT)/dropin
	$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py $(LAYOUT_OUT)/6_final.gds $(ECO_PNR)/6_final.gds \
		--map $(KLAYOUT_LAYER_MAP) --expect $(ECO_MASKS) > $(ECO_OUT)/dropin/gds_layers.txt; \
		status=$$?; cat $(ECO_OUT)/dropin/gds_layers.txt; exit $$status

# The comparison must refuse a release 2.1 GDS with one more box on M4.
test-eco-compare-gds: eco-gds
	@mkdir -p $(ECO_OUT)/tests
	$(KLAYOUT_PYTHON) tests/cases/gds_moved_shape.py $(ECO_PNR)/6_final.gds $(ECO_OUT)/tests/m4_box.gds 40/0 100 100 100.5 100.144
	$(call readback_bad,compare_gds_layers,$(ECO_OUT)/tests/m4_box.log,FAIL differing layers .*M4,\
		$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py $(LAYOUT_OUT)/6_final.gds $(ECO_OUT)/tests/m4_box.gds \
		--map $(KLAYOUT_LAYER_MAP) --expect $(ECO_MASKS))

# DRC windows that hold a new or removed shape of the change, and the draws
# that reached them: sign-off's default draw in the release's own run and
# further seeds, each in its own folder. The windows are those of release
# 2.0's draws with the same seeds (run record Release 2.0 sign-off): 15 and
# 24 reach the windows of the change that the default draw leaves out.
ECO_DRC_SEEDS ?= 15 24
ECO_DRAWS ?= $(ECO_SIGNOFF_OUT)/drc $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/arl_eco2_drc$(seed)/drc)
.PHONY: eco-drc-seeds test-eco-windows

eco-drc-seeds: eco-layout
	@failed=""; for seed in $(ECO_DRC_SEEDS); do \
		signoff run signoff/arl_eco2.toml --only drc --seed $$seed --out build/signoff/arl_eco2_drc$$seed -j $(THREADS) \
			> build/signoff/arl_eco2_drc$$seed.log 2>&1 || failed="$$failed $$seed"; \
		grep -E '^(PASS|FAIL|ERROR) +drc|SIGNOFF' build/signoff/arl_eco2_drc$$seed.log; \
	done; if [ -n "$$failed" ]; then echo "drc draws failed:$$failed"; exit 1; fi

eco-windows: eco-gds
	$(KLAYOUT_PYTHON) scripts/change_windows.py $(ECO_START_DEF) $(ECO_PNR)/6_final.def \
		--nets $(ECO_ROUTE)/changed_nets.txt --draws $(ECO_DRAWS)

# With the default draw alone, windows of the change stay undrawn, and the
# map must say so.
test-eco-windows:
	$(call readback_bad,change_windows,$(ECO_OUT)/tests/windows_default_only.log,FAIL not drawn,\
		$(KLAYOUT_PYTHON) scripts/change_windows.py $(ECO_START_DEF) $(ECO_PNR)/6_final.def \
		--nets $(ECO_ROUTE)/changed_nets.txt --draws $(ECO_SIGNOFF_OUT)/drc)

# Trial of the metal-programmable revision, not a release: on release 2.1's
# layout, the same scripts set revision 0x22 by moving tie connections, and
# sign-off's frozen check against release 2.1 and its equivalence checks
# against an RTL patch of that value must pass, each run in its own folder.
REVISION_TRIAL_OUT ?= $(ECO_OUT)/trial
eco-trial: eco-gds
	@mkdir -p $(REVISION_TRIAL_OUT)
	printf '# no cut: the trial moves ties alone\n' > $(REVISION_TRIAL_OUT)/no_cuts.tsv
	cp $(ECO_PNR)/6_final.def $(REVISION_TRIAL_OUT)/start.def
	sha256sum $(REVISION_TRIAL_OUT)/start.def > $(REVISION_TRIAL_OUT)/start.sha256
	$(MAKE) --no-print-directory -o $(REVISION_TRIAL_OUT)/start.sha256 ECO_OUT=$(REVISION_TRIAL_OUT) ECO_REVISION=0x22 \
		ECO_START_DEF=$(REVISION_TRIAL_OUT)/start.def ECO_CUTS=$(REVISION_TRIAL_OUT)/no_cuts.tsv \
		ECO_PATCHES="eco/rtl.patch eco/trial.patch" eco-source eco-synth eco-gds
	signoff run signoff/arl_eco2.toml --only frozen,equiv,rtl -D eco=$(REVISION_TRIAL_OUT) -D start=$(ECO_PNR)/6_final.def \
		--out build/signoff/arl_eco2_trial -j $(THREADS) > build/signoff/arl_eco2_trial.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|N/A|ERROR)|SIGNOFF' build/signoff/arl_eco2_trial.log; exit $$status

# four-state reset check of the patched RTL
.PHONY: eco-xcheck eco-own-checks eco-signoff
eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO_SOURCE)/design.json SIM_OUT=$(ECO_OUT)/sim

# The project's own checks on release 2.1's layout. The floorplan and the
# scan chains are release 2.0's, which the change keeps.
ECO_CHECKS = CHECK_LAYOUT=$(ECO_PNR) CHECK_FLOORPLAN_DEF=$(LAYOUT_OUT)/1_floorplan.def \
	CHECK_CHAINS=$(LAYOUT_REPORTS)/chains.txt CHECKS_OUT=$(ECO_OUT)/checks
eco-own-checks: eco-gds
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# The whole sign-off of release 2.1: the command's checks of arl_eco2, then
# the own checks on its layout; both must pass.
eco-signoff: eco-layout eco-source eco-synth
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/arl_eco2.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) > $(ECO_SIGNOFF_OUT).log 2>&1; \
		status=$$?; grep -E '^(FAIL|OPEN|ERROR)|SIGNOFF' $(ECO_SIGNOFF_OUT).log | tail -40; \
		own=0; $(MAKE) -k --no-print-directory eco-own-checks || own=$$?; \
		exit $$(( status || own ))

# pictures of release 2.1: the placement by unit, and the change's wiring
eco-picture: eco-layout
	$(MAKE) --no-print-directory LAYOUT_OUT=$(ECO_PNR) -o $(ECO_PNR)/6_final.def picture-units
	QT_QPA_PLATFORM=offscreen ECO_PICTURE=$(ECO_PNR)/reports/change.png ECO_NETS=$(ECO_ROUTE)/changed_nets.txt \
		LAYOUT_OUT=$(ECO_PNR) $(PICTURE_TOOL) eco/picture.tcl > $(ECO_PNR)/logs/change_picture.log 2>&1 || \
		{ tail -5 $(ECO_PNR)/logs/change_picture.log; exit 1; }
	test -s $(ECO_PNR)/reports/change.png

# The routing session must refuse a mapping that touches a clock net.
.PHONY: test-eco-clock-net
test-eco-clock-net: $(ECO_ROUTE)/start_cut.def
	@mkdir -p $(ECO_OUT)/tests/clock_net
	$(call readback_bad,eco route,$(ECO_OUT)/tests/clock_net.log,FLOW-ERROR: the change would route the clock net clknet_leaf_1__08580_,\
		ECO_START_DEF=$(ECO_ROUTE)/start_cut.def ECO_REVISION_FILE=tests/cases/eco_clock_net.tcl \
		ECO_ROUTE_OUT=$(ECO_OUT)/tests/clock_net $(LAYOUT_TOOL) eco/route.tcl)
