# COMPACT DERIVATIVE
# The clock-gated product laid out anew on a smaller outline and the updated
# kit, from its own synthesis on, by the released stages with the settings in
# flow/compact_config.mk. The floorplan, the clock tree and the detailed
# route have stages of their own.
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

compact-place: $(COMPACT_DEF) $(COMPACT)/placed.png $(COMPACT)/spare_cells_placed.txt

compact-route: $(COMPACT_GDS) $(COMPACT)/routed.png $(COMPACT)/spare_cells.txt $(COMPACT)/spares.png

# STAGE INPUTS
COMPACT_COMMON := $(FLOW_COMMON) flow/compact_config.mk $(KIT_UPDATE)/banned_cells.tsv $(KIT_UPDATE)/setRC.tcl \
  $(KIT_UPDATE)/rcx_patterns.rules

$(COMPACT)/1_floorplan.sum: flow/compact_floorplan.tcl $(COMPACT_NETLIST) $(FLOW)/1_floorplan.def
$(COMPACT)/2_pdn.sum: flow/pdn.tcl $(COMPACT)/1_floorplan.odb
$(COMPACT)/3_scan_swap.sum: flow/scan_swap.tcl $(COMPACT)/2_pdn.odb $(COMPACT)/wrappers.txt
$(COMPACT)/4_global_place.sum: flow/compact_global_place.tcl flow/global_place.tcl flow/spare_cells.tcl $(COMPACT)/3_scan_swap.odb \
  $(SDC_FILE)
$(COMPACT)/5_scan_stitch.sum: flow/scan_stitch.tcl flow/scan_common.tcl $(COMPACT)/4_global_place.odb $(COMPACT)/wrappers.txt \
  $(SDC_FILE)
$(COMPACT)/6_repair.sum: flow/compact_repair.tcl flow/repair.tcl flow/scan_common.tcl $(COMPACT)/5_scan_stitch.odb $(SDC_FILE)
$(COMPACT)/7_detail_place.sum: flow/detail_place.tcl $(COMPACT)/6_repair.odb $(SDC_FILE)
$(COMPACT)/8_cts.sum: flow/compact_cts.tcl flow/compact_leaf_slew.tcl flow/scan_reorder.tcl flow/scan_common.tcl \
  $(COMPACT)/7_detail_place.odb $(COMPACT)/wrappers.txt $(SDC_FILE) $(SHIFT_SDC_FILE)
$(COMPACT)/9_global_route.sum: flow/global_route.tcl flow/macro_pins.tcl $(COMPACT)/8_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE)
$(COMPACT)/10_detail_route.sum: flow/compact_detail_route.tcl flow/detail_route.tcl tools/eco_hooks.tcl $(COMPACT)/9_global_route.odb \
  $(SDC_FILE) $(SHIFT_SDC_FILE)
$(COMPACT)/11_finish.sum: flow/finish.tcl $(COMPACT)/10_detail_route.odb $(SDC_FILE) $(SHIFT_SDC_FILE)

$(COMPACT)/9_global_route.odb $(COMPACT)/10_detail_route.odb $(COMPACT)/11_finish.odb: private override NUM_CORES = $(ROUTE_THREADS)

$(COMPACT)/%.sum: $(COMPACT_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact: $* inputs changed"; fi

# STAGES
compact_script = $(firstword $(wildcard flow/compact_$(subst $(firstword $(subst _, ,$1))_,,$1).tcl) $(call flow_script,$1))

# A stage may run a second script on the database that its first one saved.
COMPACT_FOLLOW_8_cts := flow/compact_leaf_slew.tcl

$(COMPACT)/%.odb: $(COMPACT)/%.sum
	@echo "compact: $* ($(call compact_script,$*))"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(COMPACT) FLOW_NETLIST=$(COMPACT_NETLIST) \
	    $(ROUTER) $(call compact_script,$*) > $(COMPACT)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ -n "$(COMPACT_FOLLOW_$*)" ]; then \
	    FLOW_BUILD_DIR=$(COMPACT) FLOW_NETLIST=$(COMPACT_NETLIST) \
	      $(ROUTER) $(COMPACT_FOLLOW_$*) >> $(COMPACT)/$*.log 2>&1; status=$$?; \
	  fi; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(COMPACT)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(COMPACT)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(FLOORPLAN|SCAN|SPARE|TIMING|CELLS|CLOCK|GATES|ROUTE|Design area|Worstcase IR drop|Percentage drop|Total  |\[INFO GRT-9011\])' $(COMPACT)/$*.log || true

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

# SPARE CELLS
# The spares of the placed and of the routed layout against the clusters
# that the spare step planned, their ties and their reach.
COMPACT_SPARE_CHECK = --lef $(FLOW_LEFS) --high-gates $(COMPACT_SPARE_HIGH_GATES) \
  --buffer-loads $(COMPACT_SPARE_BUFFER_LOADS) --reach $(COMPACT_SPARE_REACH)

$(COMPACT)/spare_clusters.txt: $(COMPACT)/4_global_place.odb
	@test -f $@

$(COMPACT)/spare_cells_placed.txt: $(COMPACT_DEF) $(COMPACT)/spare_clusters.txt scripts/spare_cells.py
	python3 scripts/spare_cells.py $< --clusters $(COMPACT)/spare_clusters.txt $(COMPACT_SPARE_CHECK) -o $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(COMPACT)/spare_cells.txt: $(COMPACT_FINAL_DEF) $(COMPACT)/spare_clusters.txt scripts/spare_cells.py
	python3 scripts/spare_cells.py $< --clusters $(COMPACT)/spare_clusters.txt $(COMPACT_SPARE_CHECK) -o $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(COMPACT)/spares.png: $(COMPACT_FINAL_DEF) flow/spare_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spare_picture.tcl > $(COMPACT)/spare_picture.log 2>&1 \
	  || { tail -5 $(COMPACT)/spare_picture.log; exit 1; }

# FLOORPLAN CHOICE
# Placed timing at SS and a trial global route of the placed layout.
.PHONY: compact-place-preview

compact-place-preview: $(COMPACT)/place_preview.log
	@grep -hE '^(PREVIEW|TIMING)|GRT-0096|Total  ' $<

$(COMPACT)/place_preview.log: flow/compact_place_preview.tcl flow/macro_pins.tcl $(COMPACT)/7_detail_place.odb $(SDC_FILE)
	FLOW_BUILD_DIR=$(COMPACT) $(ROUTER) flow/compact_place_preview.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# CHECKS
# The placed layout against its outline, floorplan and scan targets, and
# its pins against the released order.
COMPACT_CONFIG := flow/config.mk flow/compact_config.mk
COMPACT_LIMITS := signoff/$(DESIGN_NAME)_compact.limits.toml
COMPACT_OUTLINE_TARGETS := --min-utilization 65 --aspect-range 1.8 2.2

.PHONY: compact-checks compact-check-cases compact-final-checks compact-pin-order compact-scan-shift \
  compact-bench-layout compact-reset-check compact-banned-check compact-clock-slew compact-clock-slew-fails

compact-checks: $(COMPACT_DEF) $(COMPACT)/1_floorplan.def $(COMPACT)/scan_chains.txt $(COMPACT)/wrappers.txt $(FLOW)/1_floorplan.def
	python3 scripts/check_cell_count.py $(COMPACT_DEF) --lef $(FLOW_LEFS) --limits $(COMPACT_LIMITS)
	python3 scripts/check_slvt_share.py $(COMPACT_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(COMPACT)/1_floorplan.def --lef $(FLOW_LEFS) $(COMPACT_OUTLINE_TARGETS) \
	  --die $(COMPACT_DIE_SIZE)
	python3 scripts/check_floorplan.py $(COMPACT_DEF) --lef $(FLOW_LEFS) --config $(COMPACT_CONFIG) \
	  --chains $(COMPACT)/scan_chains.txt --wrappers $(COMPACT)/wrappers.txt $(COMPACT_OUTLINE_TARGETS) \
	  --max-utilization $(COMPACT_MAX_PLACED_UTILIZATION) --receive-west-of-replay
	python3 scripts/pin_order.py check $(COMPACT)/1_floorplan.def --reference $(FLOW)/1_floorplan.def

# The last receive buffer moved over the replay banks must fail the
# macro item of the floorplan check.
COMPACT_MOVED_MACRO := u_rx_path.g_buffer\\[1\\].u_buffer.g_bank\\[3\\].u_sram.u_macro

# The spare check's own case holds one cluster of six cells, with one
# input of its NAND2 on a function net.
SPARE_CASE_CHECK = --lef $(FLOW_LEFS) --clusters $(CASES)/spare_cells/clusters.txt --high-gates BUFx2_ASAP7_75t_L \
  --buffer-loads BUFx2_ASAP7_75t_L:INVx2_ASAP7_75t_L --reach $(COMPACT_SPARE_REACH)

compact-check-cases: $(COMPACT_DEF) $(COMPACT)/scan_chains.txt $(COMPACT)/wrappers.txt $(COMPACT)/spare_clusters.txt
	@mkdir -p $(COMPACT)/cases
	awk -v macro='$(COMPACT_MOVED_MACRO)' '$$2 == macro && $$3 == "fakeregfile_128x64" { $$7 = 150000; moved++ } { print } \
	  END { if (moved != 1) exit 1 }' $(COMPACT_DEF) > $(COMPACT)/cases/receive_moved.def
	python3 scripts/check_floorplan.py $(COMPACT)/cases/receive_moved.def --lef $(FLOW_LEFS) --config $(COMPACT_CONFIG) \
	  --chains $(COMPACT)/scan_chains.txt --wrappers $(COMPACT)/wrappers.txt $(COMPACT_OUTLINE_TARGETS) \
	  --max-utilization $(COMPACT_MAX_PLACED_UTILIZATION) --receive-west-of-replay > $(COMPACT)/cases/receive_moved.txt; \
	status=$$?; grep -E '^(FAIL|  )' $(COMPACT)/cases/receive_moved.txt; \
	[ $$status -ne 0 ] && grep -q 'a receive buffer away from the north edge west of the replay banks' $(COMPACT)/cases/receive_moved.txt
	@$(call expect_failure,python3 scripts/pin_order.py check $(CASES)/compact_pin_order/swapped.def \
	  --reference $(CASES)/compact_pin_order/reference.def)
	python3 scripts/pin_order.py check $(CASES)/compact_pin_order/moved.def --reference $(CASES)/compact_pin_order/reference.def
	@$(call expect_failure,python3 scripts/check_outline.py $(CASES)/flow_outline_compact/floorplan_utilization.def \
	  --lef $(FLOW_LEFS) $(COMPACT_OUTLINE_TARGETS))
	@$(call expect_failure,python3 scripts/check_outline.py $(CASES)/flow_outline_compact/floorplan_aspect.def \
	  --lef $(FLOW_LEFS) $(COMPACT_OUTLINE_TARGETS))
	@for config in utilization aspect; do \
	  $(call expect_failure,python3 scripts/check_floorplan.py $(CASES)/flow_outline_compact/placed.def --lef $(FLOW_LEFS) \
	    --config $(CASES)/flow_outline_compact/config_$$config.mk --chains $(CASES)/flow_outline_compact/scan_chains.txt \
	    --wrappers $(CASES)/flow_outline_compact/wrappers.txt $(COMPACT_OUTLINE_TARGETS) --max-utilization 78); \
	done
	@$(call expect_failure,python3 scripts/spare_cells.py $(CASES)/spare_cells/function_input.def $(SPARE_CASE_CHECK) \
	  > $(COMPACT)/cases/spare_function_input.txt)
	grep -q '^  spare_00_nand2x1/B: on func_a, not on spare_00_low$$' $(COMPACT)/cases/spare_function_input.txt
	python3 scripts/spare_cells.py $(CASES)/spare_cells/tied.def $(SPARE_CASE_CHECK)
	awk '$$2 == "spare_00_nand2x1" && $$1 == "-" { removed++; next } { print } END { if (removed != 1) exit 1 }' \
	  $(COMPACT_DEF) > $(COMPACT)/cases/spare_removed.def
	@$(call expect_failure,python3 scripts/spare_cells.py $(COMPACT)/cases/spare_removed.def \
	  --clusters $(COMPACT)/spare_clusters.txt $(COMPACT_SPARE_CHECK) > $(COMPACT)/cases/spare_removed.txt)
	grep -q '^  spare_00: 0 NAND2x1_ASAP7_75t_L, 1 planned$$' $(COMPACT)/cases/spare_removed.txt
	@echo "compact-check-cases: the pin order, outline, floorplan and spare cell checks failed on their bad inputs"

# The routed layout: counts, outline, pins, banned cells, scan shift, macro
# clock slew, the locked testbench on its netlist with the containment check
# bound in, and the four-state reset check of the patched RTL.
compact-final-checks: $(COMPACT_FINAL_DEF) compact-pin-order compact-banned-check
	python3 scripts/check_cell_count.py $(COMPACT_FINAL_DEF) --lef $(FLOW_LEFS) --limits $(COMPACT_LIMITS)
	python3 scripts/check_slvt_share.py $(COMPACT_FINAL_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(COMPACT_FINAL_DEF) --lef $(FLOW_LEFS) --final --die $(COMPACT_DIE_SIZE) \
	  --aspect-range 1.8 2.2
	python3 scripts/cell_classes.py $(COMPACT_FINAL_DEF) --lef $(FLOW_LEFS)

compact-pin-order: $(COMPACT_FINAL_DEF) $(FLOW_FINAL_DEF)
	python3 scripts/pin_order.py check $(COMPACT_FINAL_DEF) --reference $(FLOW_FINAL_DEF)

compact-banned-check: $(COMPACT_LAYOUT_NETLIST) $(COMPACT_FINAL_DEF)
	$(MAKE) --no-print-directory banned-check BANNED_NETLISTS="$^" BANNED=$(COMPACT)/banned

compact-scan-shift: $(COMPACT_LAYOUT_NETLIST) $(COMPACT)/scan_chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_LAYOUT_NETLIST) SCAN_CHAINS=$(COMPACT)/scan_chains_final.txt \
	  SCAN_DIR=build/scan-compact GATE_SIM_ARGS="$(GATE_SIM_ARGS) $(GATED_MODELS)"

compact-bench-layout: $(COMPACT_LAYOUT_NETLIST)
	$(MAKE) --no-print-directory gated-bench-netlist GATED_NETLIST=$(COMPACT_LAYOUT_NETLIST) GATED_NETLIST_DIR=$(COMPACT)/bench-layout

compact-reset-check: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(COMPACT)/reset_check \
	  CHECK_RTL="$$(echo $(COMPACT_RTL)/*.sv $(COMPACT_RTL)/models/*.sv $(GATED_MODELS))"

# MACRO CLOCK SLEW
# As on the gated database: macro clock pins and gate clock inputs at TT in
# both modes against 60 ps, and a 40 ps limit that the layout must fail.
compact-clock-slew: $(COMPACT)/11_finish.odb $(COMPACT)/$(DESIGN_NAME).spef flow/gate_slew.tcl
	GATE_CORNER=typical GATE_SLEW_LIMIT=$(GATE_SLEW_LIMIT) GATE_SLEW_ODB=$(COMPACT)/11_finish.odb \
	  GATE_SLEW_SPEF=$(COMPACT)/$(DESIGN_NAME).spef \
	  $(ROUTER) flow/gate_slew.tcl > $(COMPACT)/clock_slew.log 2>&1; status=$$?; \
	  grep -h '^SLEW' $(COMPACT)/clock_slew.log; \
	  [ $$status -eq 0 ] && grep -q '^SLEW typical: .* 0 over$$' $(COMPACT)/clock_slew.log

# After the check with the real limit, whose log this run writes again.
compact-clock-slew-fails: $(COMPACT)/11_finish.odb $(COMPACT)/$(DESIGN_NAME).spef flow/gate_slew.tcl | compact-clock-slew
	@$(call expect_failure,$(MAKE) --no-print-directory compact-clock-slew GATE_SLEW_LIMIT=40)
	@grep -q '^SLEW typical: .* [1-9][0-9]* over$$' $(COMPACT)/clock_slew.log
	@echo "compact-clock-slew-fails: the layout failed a 40 ps limit, as it must"

# SIGN-OFF
# After the gated database's, since one sign-off runs at a time.
SIGNOFF_COMPACT_CONFIG := signoff/$(DESIGN_NAME)_compact.toml

.PHONY: signoff-compact compact-early

signoff-compact: signoff-gated compact-route compact-checks compact-final-checks compact-clock-slew compact-clock-slew-fails \
  compact-scan-shift compact-bench-layout compact-reset-check $(COMPACT_NETLIST)
	signoff run $(SIGNOFF_COMPACT_CONFIG) --out build/signoff-compact $(SIGNOFF_ARGS)

compact-early: $(COMPACT_DEF)
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_DEF) --out build/signoff-compact-early

# HAND-OFF VIEWS
.PHONY: compact-views compact-doc-pictures

$(eval $(call view_rules,$(COMPACT),$(COMPACT)/11_finish.odb,$(KIT_UPDATE)/rcx_patterns.rules,$(COMPACT)/scan_chains_final.txt,compact-views,compact-model-check))

handoff: compact-model-check compact-model-check-fails

# The documents' picture of the spare cells, drawn on the routed layout.
.PHONY: compact-spare-doc-picture

compact-spare-doc-picture: $(COMPACT_FINAL_DEF) flow/spare_picture.tcl
	PICTURE_DEF=$(COMPACT_FINAL_DEF) PICTURE_FILE=doc/images/compact_spares.png PICTURE_RESOLUTION=0.16 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl > $(COMPACT)/spare_doc_picture.log 2>&1 \
	  || { tail -5 $(COMPACT)/spare_doc_picture.log; exit 1; }

# The documents' pictures of the compact layout.
compact-doc-pictures: $(COMPACT_DEF) $(COMPACT_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(COMPACT_DEF) PICTURE_FILE=doc/images/compact_placed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(COMPACT)/doc_pictures.log 2>&1 \
	  || { tail -5 $(COMPACT)/doc_pictures.log; exit 1; }
	PICTURE_DEF=$(COMPACT_FINAL_DEF) PICTURE_FILE=doc/images/compact_routed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl >> $(COMPACT)/doc_pictures.log 2>&1 \
	  || { tail -5 $(COMPACT)/doc_pictures.log; exit 1; }
