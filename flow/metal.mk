# METAL REVISION
# The compact derivative's routed database changed in the metal layers
# alone: the revision's cone is mapped onto spare cells, only the changed
# nets are routed, and no instance is added, removed, resized or moved.
METAL_START := $(COMPACT)/11_finish.odb
METAL_START_DEF := $(COMPACT_FINAL_DEF)
METAL_SPARES := $(COMPACT)/spare_cells.txt
METAL_CONE := eco/revision_cone.v
METAL_NETLIST := $(METAL)/synth/$(DESIGN_NAME).v
METAL_FINAL_DEF := $(METAL)/$(DESIGN_NAME).def
METAL_LAYOUT_NETLIST := $(METAL)/$(DESIGN_NAME).v
METAL_GDS := $(METAL)/$(DESIGN_NAME).gds
METAL_THREADS ?= 4

.PHONY: metal metal-changes

metal: $(METAL_GDS) $(METAL)/routed.png metal-changes

# STAGE INPUTS
METAL_COMMON := $(COMPACT_COMMON)

$(METAL)/1_metal_eco.sum: flow/metal_eco.tcl $(METAL_START) $(METAL_SPARES) $(METAL_CONE)
$(METAL)/2_metal_route.sum: flow/metal_route.tcl $(METAL)/1_metal_eco.def $(METAL)/eco_nets.txt
$(METAL)/4_metal_finish.sum: flow/metal_finish.tcl $(METAL)/3_metal_splice.def $(SDC_FILE) $(SHIFT_SDC_FILE)

$(METAL)/%.sum: $(METAL_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal: $* inputs changed"; fi

# STAGES
# The compact derivative's settings on the updated kit, on the thread
# count of a router session beside other work.
METAL_STAGES := $(METAL)/1_metal_eco.def $(METAL)/2_metal_route.def $(METAL)/4_metal_finish.odb

$(METAL_STAGES): private override NUM_CORES = $(METAL_THREADS)
$(METAL_STAGES): private export DONT_USE_CELLS += $(shell tail -n +2 $(KIT_UPDATE)/banned_cells.tsv 2>/dev/null | cut -f 1)
$(METAL_STAGES): private export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
$(METAL_STAGES): private export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules
$(METAL_STAGES): private export METAL_START := $(METAL_START)
$(METAL_STAGES): private export METAL_SPARES := $(METAL_SPARES)
$(METAL_STAGES): private export METAL_CONE := $(METAL_CONE)

# $(call metal_stage,STAGE,OUTPUT)
define metal_stage
	@echo "metal: $1"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(METAL) $(ROUTER) $(call flow_script,$1) > $(METAL)/$1.log 2>&1; status=$$?; \
	  echo "RUNTIME $1 $$(( $$(date +%s) - start )) s" | tee -a $(METAL)/$1.log; \
	  if [ $$status -ne 0 ] || [ ! -f $2 ]; then tail -20 $(METAL)/$1.log; rm -f $2; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(METAL)/$1.log; then rm -f $2; exit 1; fi
	@grep -hE '^(METAL|TIMING|CELLS|CLOCK|ROUTE|Design area)' $(METAL)/$1.log || true
endef

$(METAL)/1_metal_eco.def: $(METAL)/1_metal_eco.sum
	$(call metal_stage,1_metal_eco,$@)

$(METAL)/eco_nets.txt: $(METAL)/1_metal_eco.def
	@test -f $@

$(METAL)/2_metal_route.def: $(METAL)/2_metal_route.sum
	$(call metal_stage,2_metal_route,$@)

$(METAL)/3_metal_splice.def: scripts/metal_splice.py $(METAL)/1_metal_eco.def $(METAL)/2_metal_route.def $(METAL)/eco_nets.txt
	python3 scripts/metal_splice.py $(METAL)/1_metal_eco.def $(METAL)/2_metal_route.def --nets $(METAL)/eco_nets.txt -o $@

$(METAL)/4_metal_finish.odb: $(METAL)/4_metal_finish.sum
	$(call metal_stage,4_metal_finish,$@)

$(METAL_FINAL_DEF) $(METAL_LAYOUT_NETLIST) $(METAL)/$(DESIGN_NAME).physical.v $(METAL)/$(DESIGN_NAME).spef: \
  $(METAL)/4_metal_finish.odb
	@test -f $@

# GDS AND PICTURE
$(METAL_GDS): $(METAL_FINAL_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(METAL)/stream.log 2>&1 \
	  || { tail -5 $(METAL)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(METAL)/stream.log

$(METAL)/routed.png: $(METAL_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(METAL)/routed_picture.log 2>&1 \
	  || { tail -5 $(METAL)/routed_picture.log; exit 1; }

# CHANGED INSTANCES
# Spares used, connections changed and nets rerouted, from the compact DEF
# and the final one. Any instance added, removed, resized or moved fails.
metal-changes: $(METAL_START_DEF) $(METAL_FINAL_DEF) $(METAL_SPARES) scripts/metal_changes.py
	python3 scripts/metal_changes.py $(METAL_START_DEF) $(METAL_FINAL_DEF) --spares $(METAL_SPARES) \
	  > $(METAL)/eco_changes.txt || { cat $(METAL)/eco_changes.txt; exit 1; }
	@cat $(METAL)/eco_changes.txt

# CHECKS
# As the compact derivative's: counts, outline, pins, banned cells, the
# scan shift of its netlist on the compact chains, which the revision does
# not touch, and the four-state reset check of the revision's RTL.
.PHONY: metal-final-checks metal-pin-order metal-banned-check metal-scan-shift metal-reset-check metal-moved-fails

metal-final-checks: $(METAL_FINAL_DEF) metal-pin-order metal-banned-check
	python3 scripts/check_cell_count.py $(METAL_FINAL_DEF) --lef $(FLOW_LEFS) --limits $(COMPACT_LIMITS)
	python3 scripts/check_slvt_share.py $(METAL_FINAL_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(METAL_FINAL_DEF) --lef $(FLOW_LEFS) --final --die $(COMPACT_DIE_SIZE) \
	  --aspect-range 1.8 2.2
	python3 scripts/cell_classes.py $(METAL_FINAL_DEF) --lef $(FLOW_LEFS)

metal-pin-order: $(METAL_FINAL_DEF) $(FLOW_FINAL_DEF)
	python3 scripts/pin_order.py check $(METAL_FINAL_DEF) --reference $(FLOW_FINAL_DEF)

metal-banned-check: $(METAL_LAYOUT_NETLIST) $(METAL_FINAL_DEF)
	$(MAKE) --no-print-directory banned-check BANNED_NETLISTS="$^" BANNED=$(METAL)/banned

metal-scan-shift: $(METAL_LAYOUT_NETLIST) $(COMPACT)/scan_chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_LAYOUT_NETLIST) SCAN_CHAINS=$(COMPACT)/scan_chains_final.txt \
	  SCAN_DIR=$(METAL)/scan GATE_SIM_ARGS="$(GATE_SIM_ARGS) $(GATED_MODELS)"

metal-reset-check: $(METAL_RTL)/.patched
	$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(METAL)/reset_check \
	  CHECK_RTL="$$(echo $(METAL_RTL)/*.sv $(METAL_RTL)/models/*.sv $(GATED_MODELS))"

# BAD INPUT OF THE FROZEN CHECK
# The revision's DEF with one unused spare moved by one site must fail the
# sign-off's frozen check on its placement.
SIGNOFF_METAL_CONFIG := signoff/$(DESIGN_NAME)_metal.toml
METAL_MOVED_DEF := $(METAL)/cases/spare_moved.def
METAL_MOVED_SPARE := XOR2x1_ASAP7_75t_L

metal-moved-fails: $(METAL_FINAL_DEF)
	@mkdir -p $(METAL)/cases
	awk -v master=$(METAL_MOVED_SPARE) '$$1 == "ROW" && !step { step = $$(NF - 2) } \
	  $$1 == "-" && $$2 ~ /^spare_/ && $$3 == master && $$5 == "PLACED" && !moved { $$7 += step; moved = $$2 } { print } \
	  END { if (!moved || !step) exit 1; print "moved " moved " by " step > "/dev/stderr" }' $< > $(METAL_MOVED_DEF)
	@$(call expect_failure,signoff run $(SIGNOFF_METAL_CONFIG) -D metal_def=$(METAL_MOVED_DEF) --only frozen \
	  --out build/signoff-metal-moved > $(METAL)/cases/spare_moved.log 2>&1)
	@grep -E 'frozen|placement|base_layers|SIGNOFF' $(METAL)/cases/spare_moved.log | head -20
	@grep -q '^SIGNOFF FAIL' $(METAL)/cases/spare_moved.log \
	  && echo "metal-moved-fails: the frozen check failed on a spare moved by one site, as it must"

# BAD INPUTS OF THE OWN SCRIPTS
# The change report must refuse a moved cell and a net rerouted without a
# changed connection, and the splice a routed net on other pins.
.PHONY: metal-check-cases

metal-check-cases:
	@mkdir -p $(METAL)/cases
	python3 scripts/metal_changes.py $(CASES)/metal_changes/start.def $(CASES)/metal_changes/final.def \
	  --spares $(CASES)/metal_changes/spares.txt > $(METAL)/cases/changes_final.txt
	@for case in moved stray; do \
	  $(call expect_failure,python3 scripts/metal_changes.py $(CASES)/metal_changes/start.def \
	    $(CASES)/metal_changes/$$case.def --spares $(CASES)/metal_changes/spares.txt > $(METAL)/cases/changes_$$case.txt); \
	done
	grep -q '^FAIL 1 cells moved$$' $(METAL)/cases/changes_moved.txt
	grep -q '^FAIL 1 nets rerouted without a changed connection' $(METAL)/cases/changes_stray.txt
	python3 scripts/metal_splice.py $(CASES)/metal_splice/patched.def $(CASES)/metal_splice/routed.def \
	  --nets $(CASES)/metal_splice/nets.txt -o $(METAL)/cases/spliced.def
	cmp $(METAL)/cases/spliced.def $(CASES)/metal_changes/final.def
	@$(call expect_failure,python3 scripts/metal_splice.py $(CASES)/metal_splice/patched.def \
	  $(CASES)/metal_splice/routed_other_pins.def --nets $(CASES)/metal_splice/nets.txt -o $(METAL)/cases/spliced_bad.def \
	  > $(METAL)/cases/splice_other_pins.txt)
	grep -q '^FAIL splice: net metal_data connects other pins' $(METAL)/cases/splice_other_pins.txt
	@echo "metal-check-cases: the change report and the splice failed on their bad inputs"

# SIGN-OFF
# After the compact derivative's, since one sign-off runs at a time.
.PHONY: signoff-metal metal-early

signoff-metal: signoff-compact metal metal-final-checks metal-check-cases metal-cone-eq metal-cone-eq-fails metal-scan-shift \
  metal-reset-check metal-moved-fails metal-bench metal-bench-fails-compact metal-bench-layout $(METAL_NETLIST)
	signoff run $(SIGNOFF_METAL_CONFIG) --out build/signoff-metal $(SIGNOFF_ARGS)

metal-early: $(METAL_NETLIST)
	signoff run $(SIGNOFF_METAL_CONFIG) --early $(METAL_NETLIST) --out build/signoff-metal-early

# HAND-OFF VIEWS
.PHONY: metal-views

$(eval $(call view_rules,$(METAL),$(METAL)/4_metal_finish.odb,$(KIT_UPDATE)/rcx_patterns.rules,$(COMPACT)/scan_chains_final.txt,metal-views,metal-model-check))

handoff: metal-model-check
