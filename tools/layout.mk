# Included by the top Makefile. The router runs the layout stages in flow/,
# and synthesis elaborates the hierarchy that the scan stages read.

DESKEW_DEPTH ?= 24
LAYOUT_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

ROUTER = laypnr -threads $(NUM_CORES) -no_splash -exit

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
