# COMPACT DERIVATIVE
# The clock-gated product laid out anew on a smaller outline and the updated
# kit, from its own synthesis on, by the released stages with the settings in
# flow/compact_config.mk. The floorplan and the clock tree have stages of
# their own.
COMPACT := build/compact
COMPACT_NETLIST := $(COMPACT)/synth/$(DESIGN_NAME).v
COMPACT_DEF := $(COMPACT)/$(DESIGN_NAME).placed.def
COMPACT_FINAL_DEF := $(COMPACT)/$(DESIGN_NAME).def
COMPACT_GDS := $(COMPACT)/$(DESIGN_NAME).gds
COMPACT_LAYOUT_NETLIST := $(COMPACT)/$(DESIGN_NAME).v

include flow/compact_config.mk

.PHONY: compact compact-place compact-global compact-route

compact: compact-route

compact-global: $(COMPACT)/$(DESIGN_NAME).stitched.v

compact-place: $(COMPACT_DEF) $(COMPACT)/placed.png

compact-route: $(COMPACT_GDS) $(COMPACT)/routed.png

# STAGE INPUTS
COMPACT_COMMON := $(FLOW_COMMON) flow/compact_config.mk $(KIT_UPDATE)/banned_cells.tsv $(KIT_UPDATE)/setRC.tcl \
  $(KIT_UPDATE)/rcx_patterns.rules

$(COMPACT)/1_floorplan.sum: flow/compact_floorplan.tcl $(COMPACT_NETLIST) $(FLOW)/1_floorplan.def
$(COMPACT)/2_pdn.sum: flow/pdn.tcl $(COMPACT)/1_floorplan.odb
$(COMPACT)/3_scan_swap.sum: flow/scan_swap.tcl $(COMPACT)/2_pdn.odb $(COMPACT)/wrappers.txt
$(COMPACT)/4_global_place.sum: flow/global_place.tcl $(COMPACT)/3_scan_swap.odb $(SDC_FILE)
$(COMPACT)/5_scan_stitch.sum: flow/scan_stitch.tcl flow/scan_common.tcl $(COMPACT)/4_global_place.odb $(COMPACT)/wrappers.txt \
  $(SDC_FILE)
$(COMPACT)/6_repair.sum: flow/repair.tcl $(COMPACT)/5_scan_stitch.odb $(SDC_FILE)
$(COMPACT)/7_detail_place.sum: flow/detail_place.tcl $(COMPACT)/6_repair.odb $(SDC_FILE)
$(COMPACT)/8_cts.sum: flow/compact_cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(COMPACT)/7_detail_place.odb \
  $(COMPACT)/wrappers.txt $(SDC_FILE) $(SHIFT_SDC_FILE)
$(COMPACT)/9_global_route.sum: flow/global_route.tcl flow/macro_pins.tcl $(COMPACT)/8_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE)
$(COMPACT)/10_detail_route.sum: flow/detail_route.tcl $(COMPACT)/9_global_route.odb $(SDC_FILE)
$(COMPACT)/11_finish.sum: flow/finish.tcl $(COMPACT)/10_detail_route.odb $(SDC_FILE) $(SHIFT_SDC_FILE)

$(COMPACT)/9_global_route.odb $(COMPACT)/10_detail_route.odb $(COMPACT)/11_finish.odb: private override NUM_CORES = $(ROUTE_THREADS)

$(COMPACT)/%.sum: $(COMPACT_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact: $* inputs changed"; fi

# STAGES
compact_script = $(firstword $(wildcard flow/compact_$(subst $(firstword $(subst _, ,$1))_,,$1).tcl) $(call flow_script,$1))

$(COMPACT)/%.odb: $(COMPACT)/%.sum
	@echo "compact: $* ($(call compact_script,$*))"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(COMPACT) FLOW_NETLIST=$(COMPACT_NETLIST) \
	    $(ROUTER) $(call compact_script,$*) > $(COMPACT)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(COMPACT)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(COMPACT)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(FLOORPLAN|SCAN|TIMING|CELLS|CLOCK|GATES|ROUTE|Design area|Worstcase IR drop|Percentage drop|Total  |\[INFO GRT-9011\])' $(COMPACT)/$*.log || true

$(COMPACT)/scan_chains.txt $(COMPACT)/$(DESIGN_NAME).stitched.v: $(COMPACT)/5_scan_stitch.odb
	@test -f $@

$(COMPACT)/scan_chains_final.txt: $(COMPACT)/8_cts.odb
	@test -f $@

$(COMPACT_DEF): $(COMPACT)/7_detail_place.odb
	@test -f $@

$(COMPACT)/1_floorplan.def: $(COMPACT)/1_floorplan.odb
	@test -f $@

$(COMPACT_FINAL_DEF) $(COMPACT_LAYOUT_NETLIST) $(COMPACT)/$(DESIGN_NAME).physical.v $(COMPACT)/$(DESIGN_NAME).spef: $(COMPACT)/11_finish.odb
	@test -f $@

$(COMPACT)/wrappers.txt: $(COMPACT)/hierarchy.v scripts/wrapper_instances.py
	python3 scripts/wrapper_instances.py $< --top $(DESIGN_NAME) \
	  --module llb_sync --module llb_reset_sync -o $@

# GDS AND PICTURES
$(COMPACT_GDS): $(COMPACT_FINAL_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(COMPACT)/stream.log 2>&1 \
	  || { tail -5 $(COMPACT)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(COMPACT)/stream.log

$(COMPACT)/placed.png: $(COMPACT_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(COMPACT)/picture.log 2>&1 \
	  || { tail -5 $(COMPACT)/picture.log; exit 1; }

$(COMPACT)/routed.png: $(COMPACT_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(COMPACT)/routed_picture.log 2>&1 \
	  || { tail -5 $(COMPACT)/routed_picture.log; exit 1; }

# FLOORPLAN CHOICE
# Placed timing at SS and a trial global route of the placed layout.
.PHONY: compact-place-preview

compact-place-preview: $(COMPACT)/place_preview.log
	@grep -hE '^(PREVIEW|TIMING)|GRT-0096|Total  ' $<

$(COMPACT)/place_preview.log: flow/compact_place_preview.tcl flow/macro_pins.tcl $(COMPACT)/7_detail_place.odb $(SDC_FILE)
	FLOW_BUILD_DIR=$(COMPACT) $(ROUTER) flow/compact_place_preview.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
