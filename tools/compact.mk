# The Makefile includes this file after tools/gated.mk, flow/kit_update.mk
# and flow/compact.mk, whose variables it reads.

.PHONY: compact-synth compact-eq

# SYNTHESIS
# The patched copy goes through the frozen design's synthesis script, with
# the kit update's banned cells set don't-use from the start.
COMPACT_SYNTH_DIR := $(patsubst %/,%,$(dir $(COMPACT_NETLIST)))
COMPACT_SYNTH_NETLIST := $(COMPACT_NETLIST)

$(COMPACT_SYNTH_NETLIST): $(COMPACT_DESIGN) constraints/func.sdc tools/synth.tcl $(KIT_UPDATE)/banned_cells.tsv
	mkdir -p $(COMPACT_SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_DESIGN) > $(COMPACT_SYNTH_DIR)/files.txt
	SYNTH_BANNED_CELLS=$(KIT_UPDATE)/banned_cells.tsv \
	  $(SYNTH) $(COMPACT_SYNTH_DIR) $(COMPACT_SYNTH_DIR)/files.txt constraints/func.sdc DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^banned cells|FLOW-04[012]|PROOF-001' $(COMPACT_SYNTH_DIR)/synth.log

compact-synth: $(COMPACT_SYNTH_NETLIST)
	@cat $(COMPACT_SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
# The derivative's synthesized netlist against the patched RTL.
compact-eq: $(COMPACT_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(COMPACT_SYNTH_NETLIST) EQ_STAGES=$(COMPACT_SYNTH_DIR)/stages EQ_DIR=$(EQ_PREFIX)-compact \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_DESIGN))"

# HIERARCHY
# The patched copy's hierarchy, from which the scan stages take the
# synchronizers.
$(COMPACT)/hierarchy.v: $(COMPACT_DESIGN)
	@mkdir -p $(@D)
	gatesyn elab --keep-hier --top $(DESIGN_NAME) -G DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  --lib $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib \
	  -o $@ $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_DESIGN)) \
	  > $(COMPACT)/hierarchy.log 2>&1 || { tail -5 $(COMPACT)/hierarchy.log; exit 1; }
