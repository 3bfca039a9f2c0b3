# Included by the top Makefile. The router runs the layout stages in flow/,
# and synthesis elaborates the hierarchy that the scan stages read.

DESKEW_DEPTH ?= 24
LAYOUT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

ROUTER = laypnr -threads $(NUM_CORES) -no_splash -exit

# Options and commands of the router's own that the stages in flow/ take
# from here: the tree builder's skew and slew bounds, the time limit of each
# further detailed route, and the procedures that close and count a route.
export CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export DRT_TOOL_OPTIONS = -droute_time_limit $(DRT_TIME_LIMIT)
export ROUTER_HOOKS = $(abspath tools/layout_hooks.tcl)
ROUTER_FILES = tools/layout.mk tools/layout_hooks.tcl

# Messages that fail a stage: a constraint that matches no object or does
# nothing.
ROUTER_FAULTS = STA-0349|STA-0366|STA-0471

include flow/flow.mk

$(FLOW)/hierarchy.v: design.json $(LAYOUT_RTL_FILES)
	@mkdir -p $(@D)
	gatesyn elab --keep-hier --top $(DESIGN_NAME) -G DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  --lib $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib \
	  -o $@ $(LAYOUT_RTL_FILES) > $(FLOW)/hierarchy.log 2>&1 \
	  || { tail -5 $(FLOW)/hierarchy.log; exit 1; }
