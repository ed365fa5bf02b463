# ARL block: RTL to placed design, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-layout signoff-function signoff-early signoff clean
all: place

include flow/flow.mk
include tools/tools.mk
include flow/layout.mk
-include tools/sim.mk

# sign-off groups used while working; each run gets its own folder
signoff-function:
	signoff run signoff/arl.toml --only lock,design,bench --out build/signoff/function

signoff-mutants:
	signoff run signoff/arl.toml --only mutants --out build/signoff/mutants

clean:
	rm -rf build/*
