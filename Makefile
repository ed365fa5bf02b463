# ARL block: RTL to placed design, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-layout signoff signoff-release signoff-function signoff-mutants clean
all: place

include flow/flow.mk
include tools/tools.mk
include flow/layout.mk
include tools/sim.mk
include scripts/checks.mk
include eco/eco.mk

# The whole sign-off of both layouts that make builds: release 2.0 (arl),
# the command's checks and then the project's own checks, which are make
# targets named in OWN_CHECKS; then release 2.1 (arl_eco2, eco/eco.mk) the
# same way. One sign-off runs at a time, and all must pass.
SIGNOFF_OUT ?= build/signoff/arl
OWN_CHECKS ?=

signoff: signoff-release

signoff-release: handoff
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/arl.toml --out $(SIGNOFF_OUT) -j $(THREADS) > $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; grep -E '^(FAIL|OPEN|ERROR)|SIGNOFF' $(SIGNOFF_OUT).log | tail -40; \
		own=0; $(if $(strip $(OWN_CHECKS)),$(MAKE) -k --no-print-directory $(OWN_CHECKS) || own=$$?;) \
		eco=0; $(MAKE) --no-print-directory eco-signoff || eco=$$?; \
		exit $$(( status || own || eco ))

# sign-off groups used while working; each run gets its own folder
signoff-function:
	signoff run signoff/arl.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function

signoff-mutants:
	signoff run signoff/arl.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# Earlier releases, each rebuilt from its own commit in a folder of its own:
# make release-1.0 or make release-1.1 exports the commit under
# build/release-N/src and runs its own make signoff there, which builds the
# release from its committed files and signs it off (release 1.1's builds
# release 1.0 first, as its ECO starts from it). The log is
# build/release-N/signoff.log.
RELEASE_COMMIT_1.0 := 5bf9bbe32210766659c06ef2fe6f41ddf0a6d448
RELEASE_COMMIT_1.1 := 59ed05218d2caa4a202a82d640861fa55b84cf78
.PHONY: release-1.0 release-1.1

release-1.0 release-1.1: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no commit for release $*"; exit 1; }
	rm -rf build/release-$*
	mkdir -p build/release-$*/src/build
	git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release-$*/src
	cd build/release-$*/src && $(MAKE) --no-print-directory signoff THREADS=$(THREADS) \
		> ../signoff.log 2>&1; status=$$?; grep -E 'SIGNOFF|^(FAIL|OPEN|ERROR)' ../signoff.log | tail -20; \
		echo "release $*: make signoff of $(RELEASE_COMMIT_$*) ended with status $$status"; exit $$status

# The checks of every landing: the bench, coverage and mutants on the RTL, the
# four-state reset check, the same for release 2.1's patched RTL and bench
# (with its bench seen to fail on release 2.0's RTL), and the flow through placement with its own checks,
# the equivalence of the synthesized netlist with the RTL and of the placed
# netlist with the synthesized one, and the early sign-off of the placed
# layout. Against the RTL directly, the checker could not relate the scan
# netlist's registers (no answer after about 20 minutes), while the two
# steps each prove in about a minute.
ci: ci-function ci-layout

ci-function:
	signoff run signoff/arl.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory eco-source eco-id-test eco-xcheck
	signoff run signoff/arl_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function-eco2

ci-layout:
	$(MAKE) --no-print-directory platform synth place check-floorplan picture
	$(MAKE) --no-print-directory test-check-floorplan test-flow-checks test-chain-check
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=build/pnr/3_place.v EQ_GOLDEN_NETLIST=build/synth/arl.v
	$(MAKE) --no-print-directory early

clean:
	rm -rf build/*
