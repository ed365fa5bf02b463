# Platform targets, included from the top Makefile

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_OUT ?= build/platform

PLATFORM_FILES := $(addprefix $(PLATFORM_OUT)/,asap7_tech_7m.lef setRC.tcl routing.tcl \
	asap7.lyt asap7.lyp asap7.map platform.tcl platform.mk)

.PHONY: platform
platform: $(PLATFORM_FILES)

# seven-layer stack from the kit
$(PLATFORM_FILES) &: flow/stack/make_platform.py
	$(PYTHON) flow/stack/make_platform.py --kit $(KIT_DIR) --out $(PLATFORM_OUT)
