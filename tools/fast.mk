# The Makefile includes this file after eco/fast.mk, flow/kit_update.mk and
# flow/fast.mk, whose variables it reads.

.PHONY: fast-synth fast-eq

# LAYOUT
# Hold repair of the speed grade pads only the ends that miss its margin.
$(FAST_STAGES): private export HOLD_TOOL_OPTIONS = -hold_missed_only

# SYNTHESIS
# The speed grade's copy through the frozen design's synthesis script, at
# the speed grade's period, with the kit update's banned cells don't-use.
FAST_SYNTH_DIR := $(patsubst %/,%,$(dir $(FAST_NETLIST)))
FAST_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_DESIGN))

$(FAST_NETLIST): $(FAST_DESIGN) $(FAST_SDC) tools/synth.tcl $(KIT_UPDATE)/banned_cells.tsv
	mkdir -p $(FAST_SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_DESIGN) > $(FAST_SYNTH_DIR)/files.txt
	SYNTH_BANNED_CELLS=$(KIT_UPDATE)/banned_cells.tsv \
	  $(SYNTH) $(FAST_SYNTH_DIR) $(FAST_SYNTH_DIR)/files.txt $(FAST_SDC) DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^banned cells|FLOW-04[012]|PROOF-001' $(FAST_SYNTH_DIR)/synth.log

fast-synth: $(FAST_NETLIST)
	@cat $(FAST_SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
# The speed grade's synthesized netlist against its patched RTL.
fast-eq: $(FAST_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(FAST_NETLIST) EQ_STAGES=$(FAST_SYNTH_DIR)/stages EQ_DIR=$(EQ_PREFIX)-fast \
	  RTL_FILES="$(FAST_FILES)"

# HIERARCHY
# The patched copy's hierarchy, from which the scan stages take the
# synchronizers.
$(FAST)/hierarchy.v: $(FAST_DESIGN)
	@mkdir -p $(@D)
	gatesyn elab --keep-hier --top $(DESIGN_NAME) -G DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  --lib $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib \
	  -o $@ $(FAST_FILES) > $(FAST)/hierarchy.log 2>&1 || { tail -5 $(FAST)/hierarchy.log; exit 1; }

# NAK TESTS AT 0.800 NS
# The NAK departure and withdrawal tests on the speed grade's copy at its
# own period, with the clock gates that its patches add.
.PHONY: directed-nak-departure-fast directed-nak-withdraw-fast

directed-nak-departure-fast: $(FAST_RTL)/.patched
	@$(MAKE) --no-print-directory directed-nak-departure DIRECTED_RTL=$(FAST_RTL) DIRECTED_BUILD=build/directed-fast \
	  DIRECTED_MODELS="$(GATED_MODELS)" NAK_PERIOD=$(FAST_PERIOD)

directed-nak-withdraw-fast: $(FAST_RTL)/.patched
	@$(MAKE) --no-print-directory directed-nak-withdraw DIRECTED_RTL=$(FAST_RTL) DIRECTED_BUILD=build/directed-fast \
	  DIRECTED_MODELS="$(GATED_MODELS)" NAK_PERIOD=$(FAST_PERIOD)
