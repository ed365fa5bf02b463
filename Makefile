# ARL block: RTL to placed design, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-layout signoff signoff-release signoff-function signoff-mutants clean
all: place

# The bench of the RTL is tb/ with bench/tb.patch applied, in a copy
# (build/src) whose design.json points into it, because tb/ is locked.
BENCH_SOURCE := build/src
DESIGN_JSON := $(BENCH_SOURCE)/design.json

include flow/flow.mk
include tools/tools.mk
include flow/layout.mk
include tools/sim.mk
include scripts/checks.mk

# The whole sign-off of the layout that make builds: the command's checks
# and then the project's own checks, which are make targets named in
# OWN_CHECKS. Both must pass.
SIGNOFF_OUT ?= build/signoff/arl
OWN_CHECKS ?=

signoff: signoff-release

signoff-release: handoff bench-source
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/arl.toml --out $(SIGNOFF_OUT) -j $(THREADS) > $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; grep -E '^(FAIL|OPEN|ERROR)|SIGNOFF' $(SIGNOFF_OUT).log | tail -40; \
		own=0; $(if $(strip $(OWN_CHECKS)),$(MAKE) -k --no-print-directory $(OWN_CHECKS) || own=$$?;) \
		exit $$(( status || own ))

# sign-off groups used while working; each run gets its own folder
signoff-function: bench-source
	signoff run signoff/arl.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function

signoff-mutants: bench-source
	signoff run signoff/arl.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# the patched bench in its copy
.PHONY: bench-source
bench-source: $(DESIGN_JSON)

$(DESIGN_JSON): bench/tb.patch design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) scripts/design_paths.py
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)
	cp -r rtl tb $(BENCH_SOURCE)/
	patch -p1 -s -d $(BENCH_SOURCE) < bench/tb.patch
	$(PYTHON) scripts/design_paths.py --source $(BENCH_SOURCE) design.json > $@.new
	mv $@.new $@

bench xcheck xcheck-bad: bench-source

# Earlier releases, each rebuilt from its own commit in a folder of its own:
# make release-N exports the commit under build/release-N/src and runs its
# own make signoff there, which builds the release from its committed files
# and signs it off (release 1.1's builds release 1.0 first, as its ECO starts
# from it, and release 2.1's builds and signs off release 2.0 first). The log
# is build/release-N/signoff.log. make release-2.1-views builds release 2.1's
# hand-off views and reads them back there without its sign-off, for the
# drop-in checks.
RELEASE_COMMIT_1.0 := 5bf9bbe32210766659c06ef2fe6f41ddf0a6d448
RELEASE_COMMIT_1.1 := 59ed05218d2caa4a202a82d640861fa55b84cf78
RELEASE_COMMIT_2.0 := c18c23b363f4f4d23277d6fcffdba1430ad011ce
RELEASE_COMMIT_2.1 := 2008590f065ebf4b99cf7658c011225198889aff
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.1-views

release-1.0 release-1.1 release-2.0 release-2.1: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no commit for release $*"; exit 1; }
	rm -rf build/release-$*
	mkdir -p build/release-$*/src/build
	git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release-$*/src
	cd build/release-$*/src && $(MAKE) --no-print-directory signoff THREADS=$(THREADS) \
		> ../signoff.log 2>&1; status=$$?; grep -E 'SIGNOFF|^(FAIL|OPEN|ERROR)' ../signoff.log | tail -20; \
		echo "release $*: make signoff of $(RELEASE_COMMIT_$*) ended with status $$status"; exit $$status

release-2.1-views:
	rm -rf build/release-2.1
	mkdir -p build/release-2.1/src/build
	git archive $(RELEASE_COMMIT_2.1) | tar -x -C build/release-2.1/src
	cd build/release-2.1/src && $(MAKE) --no-print-directory eco-readback THREADS=$(THREADS) \
		> ../views.log 2>&1; status=$$?; tail -5 ../views.log; \
		echo "release 2.1: views of $(RELEASE_COMMIT_2.1) built and read back with status $$status"; exit $$status

# The checks of every landing: the bench, coverage and mutants on the RTL
# with the patched bench, the four-state reset check, the new runs of the
# bench seen to fail on release 2.1's RTL and queue manager rule, and the
# flow through placement with its own checks, the equivalence of the
# synthesized netlist with the RTL and of the placed netlist with the
# synthesized one, and the early sign-off of the placed layout. Against the
# RTL directly, the checker could not relate the scan netlist's registers (no
# answer after about 20 minutes), while the two steps each prove in about a
# minute.
ci: ci-function ci-layout

ci-function: bench-source
	signoff run signoff/arl.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory test-bench-before

# The new runs of the bench fail before the mend, each for its own reason:
# reset_width and scrub_hold on release 2.1's RTL (bench/rtl21.patch turns
# rtl/ into it), grant_charge under the queue manager rule of release 2.1
# (+qm_rule=last_report).
BEFORE_SOURCE := build/before/src
BEFORE_RUNS := reset_width|23|before|evt_ready 1 in the cycle from edge a + 4 \
	scrub_hold|25|before|read 24b0 returned \
	grant_charge|24|+qm_rule=last_report|sent 9000 bytes on a grant charged for 64

.PHONY: test-bench-before rtl21-patch
test-bench-before: bench-source
	rm -rf $(BEFORE_SOURCE)
	mkdir -p $(BEFORE_SOURCE)
	cp -r $(BENCH_SOURCE)/rtl $(BENCH_SOURCE)/tb $(BEFORE_SOURCE)/
	patch -p1 -s -d $(BEFORE_SOURCE) < bench/rtl21.patch
	$(PYTHON) scripts/design_paths.py --source $(BEFORE_SOURCE) design.json > $(BEFORE_SOURCE)/design.json
	@failed=""; \
	while IFS='|' read -r test seed how text; do \
		[ -n "$$test" ] || continue; \
		if [ "$$how" = before ]; then design=$(BEFORE_SOURCE)/design.json; args=""; where="on release 2.1's RTL"; \
		else design=$(DESIGN_JSON); args="$$how"; where="with release 2.1's queue manager rule"; fi; \
		$(MAKE) --no-print-directory -s -f tools/sim.mk bench DESIGN_JSON=$$design SIM_OUT=build/before/$$test \
			BENCH_ARGS="+test=$$test +seed=$$seed $$args" > build/before/$$test.log 2>&1; \
		if grep -q "$$text" build/before/$$test/bench/*.log && ! grep -q '^BENCH PASS' build/before/$$test/bench/*.log; then \
			grep -h -m 1 "$$text" build/before/$$test/bench/*.log; echo "$$test: fails $$where, as it must"; \
		else echo "$$test: does not fail $$where with \"$$text\""; failed="$$failed $$test"; fi; \
	done < <(echo "$(BEFORE_RUNS)" | sed 's/ \([a-z_]*|[0-9]*|\)/\n\1/g'); \
	if [ -n "$$failed" ]; then echo "test-bench-before: not seen to fail before the mend:$$failed"; exit 1; fi

# bench/rtl21.patch, generated and committed: rtl/ against release 2.1's RTL
# (its commit's rtl/ with its eco/rtl.patch)
rtl21-patch:
	rm -rf build/rtl21
	mkdir -p build/rtl21/a build/rtl21/b
	cp -r rtl build/rtl21/a/
	git archive $(RELEASE_COMMIT_2.1) rtl eco/rtl.patch | tar -x -C build/rtl21/b
	patch -p1 -s -d build/rtl21/b < build/rtl21/b/eco/rtl.patch
	cd build/rtl21 && { diff -ruN a/rtl b/rtl > rtl.diff; test $$? -le 1; }
	{ echo "Generated by make rtl21-patch: the RTL of this commit against release 2.1's."; \
		sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' build/rtl21/rtl.diff; } > bench/rtl21.patch
	@grep -c '^@@' bench/rtl21.patch

ci-layout:
	$(MAKE) --no-print-directory platform synth place check-floorplan picture
	$(MAKE) --no-print-directory test-check-floorplan test-flow-checks test-chain-check
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=build/pnr/3_place.v EQ_GOLDEN_NETLIST=build/synth/arl.v
	$(MAKE) --no-print-directory early

clean:
	rm -rf build/*
