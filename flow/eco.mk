# KIT-UPDATE ECO
# Starts from the frozen routed database and never rebuilds it: the frozen
# flow's stages stay as they are, and make rebuilds them only where their
# own inputs change.
ECO := build/eco
ECO_START := $(FLOW)/11_finish.odb
# Setup and hold slack that the ECO's repair aims for, in ps. Replaced
# banned cells put a stage more on CRC paths, which then end within 10 ps
# of the period; 20 ps covers the gap to sign-off's timing with room.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN  = 3
export ECO_HOOKS := $(abspath tools/eco_hooks.tcl)

ECO_FINAL_DEF := $(ECO)/$(DESIGN_NAME).def
ECO_GDS := $(ECO)/$(DESIGN_NAME).gds

.PHONY: eco eco-changes eco-banned-check

eco: $(ECO_GDS) $(ECO)/routed.png eco-changes eco-banned-check

$(ECO)/replacements.tcl: $(KIT_UPDATE)/replacements.json scripts/replacement_table.py
	@mkdir -p $(@D)
	python3 scripts/replacement_table.py $< -o $@

# STAGE INPUTS
$(ECO)/1_eco_swap.sum: flow/eco_swap.tcl flow/macro_pins.tcl $(ECO_START) $(ECO)/replacements.tcl \
  $(KIT_UPDATE)/banned_cells.tsv $(KIT_UPDATE)/setRC.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
$(ECO)/2_eco_repair.sum: flow/eco_repair.tcl $(ECO)/settings.txt tools/eco_hooks.tcl $(ECO)/1_eco_swap.odb $(KIT_UPDATE)/banned_cells.tsv \
  $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules $(SDC_FILE) $(SHIFT_SDC_FILE)
$(ECO)/3_eco_finish.sum: flow/eco_finish.tcl $(ECO)/2_eco_repair.odb $(KIT_UPDATE)/setRC.tcl \
  $(KIT_UPDATE)/rcx_patterns.rules $(SDC_FILE) $(SHIFT_SDC_FILE)

# The repair's margins, rewritten only when a value changes.
$(ECO)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/%.sum: $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: $* inputs changed"; fi

# STAGES
# The updated layer values and extraction rules take the place of the
# kit's, and every stage routes on the routing thread count.
$(ECO)/%.odb: private override NUM_CORES = $(ROUTE_THREADS)
$(ECO)/%.odb: $(ECO)/%.sum
	@echo "eco: $*"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(ECO) ECO_START=$(ECO_START) SET_RC_TCL=$(KIT_UPDATE)/setRC.tcl \
	  RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules BANNED_CELLS=$(KIT_UPDATE)/banned_cells.tsv \
	  REPLACEMENTS=$(ECO)/replacements.tcl \
	    $(ROUTER) $(call flow_script,$*) > $(ECO)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(ECO)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(ECO)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(ECO|TIMING|CELLS|CLOCK|ROUTE|Design area)' $(ECO)/$*.log || true

$(ECO_FINAL_DEF) $(ECO)/$(DESIGN_NAME).v $(ECO)/$(DESIGN_NAME).physical.v $(ECO)/$(DESIGN_NAME).spef: $(ECO)/3_eco_finish.odb
	@test -f $@

$(ECO_GDS): $(ECO_FINAL_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(ECO)/stream.log 2>&1 \
	  || { tail -5 $(ECO)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(ECO)/stream.log

$(ECO)/routed.png: $(ECO_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO)/routed_picture.log 2>&1 \
	  || { tail -5 $(ECO)/routed_picture.log; exit 1; }

# CHANGED INSTANCES
eco-changes: $(FLOW_FINAL_DEF) $(ECO_FINAL_DEF) $(KIT_UPDATE)/banned_cells.tsv scripts/eco_changes.py
	python3 scripts/eco_changes.py $(FLOW_FINAL_DEF) $(ECO_FINAL_DEF) --banned $(KIT_UPDATE)/banned_cells.tsv \
	  > $(ECO)/changes.txt || { cat $(ECO)/changes.txt; exit 1; }
	@cat $(ECO)/changes.txt

# No banned instance may stay in the ECO's netlist or layout.
eco-banned-check: $(ECO)/$(DESIGN_NAME).v $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory banned-check BANNED_NETLISTS="$^"

# HAND-OFF VIEWS
.PHONY: eco-views

$(eval $(call view_rules,$(ECO),$(ECO)/3_eco_finish.odb,$(KIT_UPDATE)/rcx_patterns.rules,$(FLOW)/scan_chains_final.txt,eco-views,eco-model-check))

# The documents' picture of the ECO layout, at the resolution of the frozen
# layout's and committed.
.PHONY: eco-doc-picture

eco-doc-picture: $(ECO_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=doc/images/eco_routed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO)/doc_picture.log 2>&1 \
	  || { tail -5 $(ECO)/doc_picture.log; exit 1; }
