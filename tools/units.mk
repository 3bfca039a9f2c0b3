# Included by the top Makefile after tools.mk and layout.mk. Synthesis with
# the RTL hierarchy kept, counted by unit of the plan.

UNITS_DIR ?= build/units
UNITS_COUNTS := $(UNITS_DIR)/unit_counts.tsv
UNITS_HIERARCHY := $(UNITS_DIR)/hierarchy.v

# The flat netlist is read as it stands. It is no prerequisite, so this
# target never starts a flat synthesis.
UNITS_FLAT_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: units

# SYNTHESIS BY UNIT
# A constraint of the rewritten SDC copy that matches nothing fails the run.
$(UNITS_COUNTS): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth_units.tcl
	mkdir -p $(UNITS_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(UNITS_DIR)/files.txt
	gatesyn tools/synth_units.tcl $(UNITS_DIR) $(UNITS_DIR)/files.txt constraints/func.sdc DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  > $(UNITS_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-002\].*func_units\.sdc' $(UNITS_DIR)/synth.log; then rm -f $@; exit 1; fi
	grep -E 'FLOW-04[02]|PROOF-001' $(UNITS_DIR)/synth.log

# ELABORATED HIERARCHY
# Instance paths and their modules, as the RTL names them.
$(UNITS_HIERARCHY): design.json $(RTL_FILES)
	mkdir -p $(UNITS_DIR)
	gatesyn elab --keep-hier --top $(DESIGN_NAME) -G DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  --lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(ASAP7_LIB)/fakeregfile_128x64.lib \
	  -o $@ $(RTL_FILES) > $(UNITS_DIR)/hierarchy.log 2>&1 \
	  || { rm -f $@; tail -5 $(UNITS_DIR)/hierarchy.log; exit 1; }

# TABLE
units: $(UNITS_COUNTS) $(UNITS_HIERARCHY) scripts/unit_table.py
	python3 scripts/unit_table.py $(UNITS_COUNTS) --hierarchy $(UNITS_HIERARCHY) --top $(DESIGN_NAME) \
	  --flat $(UNITS_FLAT_NETLIST) --lef $(FLOW_LEFS) --rst $(UNITS_DIR)/units.rst > $(UNITS_DIR)/units.txt; \
	  status=$$?; cat $(UNITS_DIR)/units.txt; exit $$status
