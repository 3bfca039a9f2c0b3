# CLOCK-GATING ECO ON THE KIT-UPDATE ECO DATABASE
GATED_START := $(ECO)/3_eco_finish.odb
GATED_SPEF := $(ECO)/$(DESIGN_NAME).spef
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))

# Gate drive by the wire of the net that it takes over, in fF: the first
# entry whose bound the wire is under.
export GATE_CELLS = 1000=ICGx5_ASAP7_75t_L
export GATE_DECODE_CELL = AND2x2_ASAP7_75t_L
export GATE_DECODE_INVERTER = INVx1_ASAP7_75t_L
# The stage ahead of each gate is advanced: the gates take its input net,
# and it is removed where it served macro clock buffers alone. The two
# macros that keep the buffer's net lose less latency that way, because
# their stage ahead is driven by a BUFx6f that advancing would load with
# four more gates.
export GATE_ADVANCE ?= 1
export GATE_KEEP_TAP = replay0_bank3 replay0_bank4 replay1_bank3 replay1_bank4
# Wire capacitance per micrometre of the macro clock nets, from their
# extracted wire over their length on the kit-update ECO database.
export GATE_WIRE_FF_PER_UM = 0.22

# TIMING PREVIEW
# The kit-update ECO database with the gates and their loads in place of
# the macro clock buffers, one corner per session. It is read and never
# rebuilt here, so it is no prerequisite.
GATE_PREVIEW := build/gate_preview
GATE_PREVIEW_CORNERS := slow typical fast

.PHONY: gate-preview

gate-preview: $(GATE_PREVIEW_CORNERS:%=$(GATE_PREVIEW)/%.rpt)

$(GATE_PREVIEW)/%.rpt: private override NUM_CORES = 2
$(GATE_PREVIEW)/%.rpt: flow/gate_preview.tcl flow/gate_common.tcl flow/common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	@test -f $(GATED_START) || { echo "gate-preview: no $(GATED_START)"; exit 1; }
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	  GATE_CORNER=$* GATE_START_ODB=$(abspath $(GATED_START)) GATE_SPEF=$(abspath $(GATED_SPEF)) \
	  GATE_PREVIEW_DIR=$(abspath $(@D)) \
	    $(ROUTER) flow/gate_preview.tcl > $(@D)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME gate_preview_$* $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(@D)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(@D)/$*.log; then rm -f $@; exit 1; fi

# STAGES
# Start from the kit-update ECO database and never rebuild it. The updated
# extraction rules and banned cells hold here too.
export GATE_NEIGHBOUR_UM = 3
GATED_DEF := $(GATED)/$(DESIGN_NAME).def
GATED_GDS := $(GATED)/$(DESIGN_NAME).gds
GATED_LAYOUT_NETLIST := $(GATED)/$(DESIGN_NAME).v
GATE_STAGE_FILES := flow/gate_common.tcl flow/gated.mk

.PHONY: gated gated-changes gated-banned-check

gated: $(GATED_GDS) $(GATED)/routed.png gated-changes gated-banned-check

$(GATED)/1_gate_swap.sum: flow/gate_swap.tcl flow/macro_pins.tcl $(GATE_STAGE_FILES) $(GATED_START) $(GATED_SPEF) \
  $(KIT_UPDATE)/banned_cells.tsv $(KIT_UPDATE)/setRC.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
$(GATED)/2_gate_repair.sum: flow/gate_repair.tcl $(ECO)/settings.txt tools/eco_hooks.tcl $(GATED)/1_gate_swap.odb \
  $(KIT_UPDATE)/banned_cells.tsv $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules $(SDC_FILE) $(SHIFT_SDC_FILE)
$(GATED)/3_gate_finish.sum: flow/gate_finish.tcl $(GATE_STAGE_FILES) $(GATED)/2_gate_repair.odb $(KIT_UPDATE)/setRC.tcl \
  $(KIT_UPDATE)/rcx_patterns.rules $(SDC_FILE) $(SHIFT_SDC_FILE)

$(GATED)/%.sum: $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "gated: $* inputs changed"; fi

$(GATED)/%.odb: private override NUM_CORES = $(ROUTE_THREADS)
$(GATED)/%.odb: $(GATED)/%.sum
	@echo "gated: $*"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(GATED) GATED_START=$(GATED_START) GATED_SPEF=$(GATED_SPEF) \
	  SET_RC_TCL=$(KIT_UPDATE)/setRC.tcl RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
	  BANNED_CELLS=$(KIT_UPDATE)/banned_cells.tsv \
	    $(ROUTER) $(call flow_script,$*) > $(GATED)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(GATED)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(GATED)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(GATED)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(ECO|TIMING|CELLS|CLOCK|ROUTE|GATES|Design area)' $(GATED)/$*.log || true

$(GATED_DEF) $(GATED_LAYOUT_NETLIST) $(GATED)/$(DESIGN_NAME).physical.v $(GATED)/$(DESIGN_NAME).spef: $(GATED)/3_gate_finish.odb
	@test -f $@

$(GATED_GDS): $(GATED_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(GATED)/stream.log 2>&1 \
	  || { tail -5 $(GATED)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(GATED)/stream.log

$(GATED)/routed.png: $(GATED_DEF) flow/picture.tcl
	PICTURE_DEF=$(GATED_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(GATED)/routed_picture.log 2>&1 \
	  || { tail -5 $(GATED)/routed_picture.log; exit 1; }

# CHANGED INSTANCES
# Against the kit-update ECO layout that the stages start from.
gated-changes: $(ECO_FINAL_DEF) $(GATED_DEF) $(KIT_UPDATE)/banned_cells.tsv scripts/eco_changes.py
	python3 scripts/eco_changes.py $(ECO_FINAL_DEF) $(GATED_DEF) --banned $(KIT_UPDATE)/banned_cells.tsv \
	  > $(GATED)/changes.txt || { cat $(GATED)/changes.txt; exit 1; }
	@cat $(GATED)/changes.txt

gated-banned-check: $(GATED_LAYOUT_NETLIST) $(GATED_DEF)
	$(MAKE) --no-print-directory banned-check BANNED_NETLISTS="$^" BANNED=$(GATED)/banned

# HAND-OFF VIEWS
# The scan chains are those of the frozen layout, which neither ECO touches.
.PHONY: gated-views

$(eval $(call view_rules,$(GATED),$(GATED)/3_gate_finish.odb,$(KIT_UPDATE)/rcx_patterns.rules,$(FLOW)/scan_chains_final.txt,gated-views,gated-model-check))

handoff-unrepaired: gated-model-check

# The documents' picture of the gated layout.
.PHONY: gated-doc-picture

gated-doc-picture: $(GATED_DEF) flow/picture.tcl
	PICTURE_DEF=$(GATED_DEF) PICTURE_FILE=doc/images/gated_routed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(GATED)/doc_picture.log 2>&1 \
	  || { tail -5 $(GATED)/doc_picture.log; exit 1; }

# MACRO CLOCK SLEW
# The sign-off's clock slew check reads register clock pins only. The macro
# clock pins and the gates' clock inputs are held here to the same 60 ps at
# TT, read in both modes. The bad input holds them to 40 ps, which the
# layout must fail.
GATE_SLEW_LIMIT ?= 60

.PHONY: gated-clock-slew gated-clock-slew-fails

gated-clock-slew: $(GATED)/3_gate_finish.odb $(GATED)/$(DESIGN_NAME).spef flow/gate_slew.tcl
	GATE_CORNER=typical GATE_SLEW_LIMIT=$(GATE_SLEW_LIMIT) GATE_SLEW_ODB=$(GATED)/3_gate_finish.odb \
	  GATE_SLEW_SPEF=$(GATED)/$(DESIGN_NAME).spef \
	  $(ROUTER) flow/gate_slew.tcl > $(GATED)/clock_slew.log 2>&1; status=$$?; \
	  grep -h '^SLEW' $(GATED)/clock_slew.log; \
	  [ $$status -eq 0 ] && grep -q '^SLEW typical: .* 0 over$$' $(GATED)/clock_slew.log

gated-clock-slew-fails: $(GATED)/3_gate_finish.odb $(GATED)/$(DESIGN_NAME).spef flow/gate_slew.tcl
	@$(call expect_failure,$(MAKE) --no-print-directory gated-clock-slew GATE_SLEW_LIMIT=40)
	@grep -q '^SLEW typical: .* [1-9][0-9]* over$$' $(GATED)/clock_slew.log
	@echo "gated-clock-slew-fails: the layout failed a 40 ps limit, as it must"
