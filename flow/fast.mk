# SPEED GRADE
# The compact derivative closed at a core period of 0.800 ns, in its slot:
# the same die, pins and macro sites. Its RTL is the clock-gated copy with
# the filler pacing patch, synthesized at that period (tools/fast.mk). The
# stages are the compact derivative's, with the speed grade's constraints,
# floorplan and clock tree.
FAST := build/fast
FAST_SDC := constraints/fast/func.sdc
FAST_SHIFT_SDC := constraints/fast/shift.sdc
FAST_NETLIST := $(FAST)/synth/$(DESIGN_NAME).v
FAST_DEF := $(FAST)/$(DESIGN_NAME).placed.def
FAST_FINAL_DEF := $(FAST)/$(DESIGN_NAME).def
FAST_GDS := $(FAST)/$(DESIGN_NAME).gds
FAST_LAYOUT_NETLIST := $(FAST)/$(DESIGN_NAME).v

include flow/fast_config.mk

.PHONY: fast fast-place fast-global fast-route

fast: fast-route

fast-global: $(FAST)/$(DESIGN_NAME).stitched.v

fast-place: $(FAST_DEF) $(FAST)/placed.png $(FAST)/spare_cells_placed.txt

fast-route: $(FAST_GDS) $(FAST)/routed.png $(FAST)/spare_cells.txt $(FAST)/spares.png

# STAGE INPUTS
# The speed grade reuses the compact derivative's settings for its spare
# cells, so those are among the inputs of every stage.
FAST_COMMON := $(FLOW_COMMON) flow/fast_config.mk flow/compact_config.mk tools/fast.mk $(KIT_UPDATE)/banned_cells.tsv \
  $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules

$(FAST)/1_floorplan.sum: flow/fast_floorplan.tcl $(FAST_NETLIST) $(COMPACT)/1_floorplan.def
$(FAST)/2_pdn.sum: flow/pdn.tcl $(FAST)/1_floorplan.odb
$(FAST)/3_scan_swap.sum: flow/scan_swap.tcl $(FAST)/2_pdn.odb $(FAST)/wrappers.txt
$(FAST)/4_global_place.sum: flow/compact_global_place.tcl flow/global_place.tcl flow/spare_cells.tcl $(FAST)/3_scan_swap.odb \
  $(FAST_SDC)
$(FAST)/5_scan_stitch.sum: flow/scan_stitch.tcl flow/scan_common.tcl $(FAST)/4_global_place.odb $(FAST)/wrappers.txt \
  $(FAST_SDC)
$(FAST)/6_repair.sum: flow/compact_repair.tcl flow/repair.tcl flow/scan_common.tcl $(FAST)/5_scan_stitch.odb $(FAST_SDC)
$(FAST)/7_detail_place.sum: flow/detail_place.tcl $(FAST)/6_repair.odb $(FAST_SDC)
$(FAST)/8_cts.sum: flow/fast_cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(FAST)/7_detail_place.odb \
  $(FAST)/wrappers.txt $(FAST_SDC) $(FAST_SHIFT_SDC)
$(FAST)/9_global_route.sum: flow/fast_global_route.tcl flow/global_route.tcl flow/macro_pins.tcl $(FAST)/8_cts.odb $(FAST_SDC) $(FAST_SHIFT_SDC)
$(FAST)/10_detail_route.sum: flow/compact_detail_route.tcl flow/detail_route.tcl tools/eco_hooks.tcl $(FAST)/9_global_route.odb \
  $(FAST_SDC) $(FAST_SHIFT_SDC)
$(FAST)/11_finish.sum: flow/finish.tcl $(FAST)/10_detail_route.odb $(FAST_SDC) $(FAST_SHIFT_SDC)

$(FAST)/9_global_route.odb $(FAST)/10_detail_route.odb $(FAST)/11_finish.odb: private override NUM_CORES = $(ROUTE_THREADS)

$(FAST)/%.sum: $(FAST_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fast: $* inputs changed"; fi

# STAGES
fast_script = $(firstword $(wildcard $(foreach level,fast compact,flow/$(level)_$(subst $(firstword $(subst _, ,$1))_,,$1).tcl)) \
  $(call flow_script,$1))

$(FAST)/%.odb: $(FAST)/%.sum
	@echo "fast: $* ($(call fast_script,$*))"
	@start=$$(date +%s); \
	  FLOW_BUILD_DIR=$(FAST) FLOW_NETLIST=$(FAST_NETLIST) \
	    $(ROUTER) $(call fast_script,$*) > $(FAST)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(FAST)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(FAST)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(FAST)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(FLOORPLAN|SCAN|TIMING|CELLS|CLOCK|GATES|ROUTE|Design area|Worstcase IR drop|Percentage drop|Total  |\[INFO GRT-9011\])' $(FAST)/$*.log || true

$(FAST)/scan_chains.txt $(FAST)/$(DESIGN_NAME).stitched.v: $(FAST)/5_scan_stitch.odb
	@test -f $@

$(FAST)/scan_chains_final.txt: $(FAST)/8_cts.odb
	@test -f $@

$(FAST_DEF): $(FAST)/7_detail_place.odb
	@test -f $@

$(FAST)/1_floorplan.def: $(FAST)/1_floorplan.odb
	@test -f $@

$(FAST_FINAL_DEF) $(FAST_LAYOUT_NETLIST) $(FAST)/$(DESIGN_NAME).physical.v $(FAST)/$(DESIGN_NAME).spef: $(FAST)/11_finish.odb
	@test -f $@

$(FAST)/wrappers.txt: $(FAST)/hierarchy.v scripts/wrapper_instances.py
	python3 scripts/wrapper_instances.py $< --top $(DESIGN_NAME) \
	  --module llb_sync --module llb_reset_sync -o $@

# GDS AND PICTURES
$(FAST_GDS): $(FAST_FINAL_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(FAST)/stream.log 2>&1 \
	  || { tail -5 $(FAST)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(FAST)/stream.log

$(FAST)/placed.png: $(FAST_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FAST)/picture.log 2>&1 \
	  || { tail -5 $(FAST)/picture.log; exit 1; }

$(FAST)/routed.png: $(FAST_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FAST)/routed_picture.log 2>&1 \
	  || { tail -5 $(FAST)/routed_picture.log; exit 1; }

# SPARE CELLS
# The compact derivative's check, on the speed grade's clusters.
$(FAST)/spare_clusters.txt: $(FAST)/4_global_place.odb
	@test -f $@

$(FAST)/spare_cells_placed.txt: $(FAST_DEF) $(FAST)/spare_clusters.txt scripts/spare_cells.py
	python3 scripts/spare_cells.py $< --clusters $(FAST)/spare_clusters.txt $(COMPACT_SPARE_CHECK) -o $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(FAST)/spare_cells.txt: $(FAST_FINAL_DEF) $(FAST)/spare_clusters.txt scripts/spare_cells.py
	python3 scripts/spare_cells.py $< --clusters $(FAST)/spare_clusters.txt $(COMPACT_SPARE_CHECK) -o $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(FAST)/spares.png: $(FAST_FINAL_DEF) flow/spare_picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spare_picture.tcl > $(FAST)/spare_picture.log 2>&1 \
	  || { tail -5 $(FAST)/spare_picture.log; exit 1; }

# PLACED TIMING
# Placed timing at SS and a trial global route of the placed layout.
.PHONY: fast-place-preview

fast-place-preview: $(FAST)/place_preview.log
	@grep -hE '^(PREVIEW|TIMING)|GRT-0096|Total  ' $<

$(FAST)/place_preview.log: flow/compact_place_preview.tcl flow/macro_pins.tcl $(FAST)/7_detail_place.odb $(FAST_SDC)
	FLOW_BUILD_DIR=$(FAST) $(ROUTER) flow/compact_place_preview.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# TREE REPORT
# Leaves, register latency, skew and clock slew of the core clock at SS.
.PHONY: fast-tree-report

fast-tree-report: $(FAST)/tree_report.log
	@grep -h '^TREE' $<

$(FAST)/tree_report.log: flow/tree_report.tcl $(FAST)/8_cts.odb $(FAST_SDC)
	TREE_STAGE=8_cts FLOW_BUILD_DIR=$(FAST) $(ROUTER) flow/tree_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# TREE TRIALS
# The speed grade's tree stage and report on any placed database, in a
# folder of its own, so that tree settings can be compared on layouts other
# than the speed grade's.
TREE_TRIAL ?= build/tree-trial
TREE_TRIAL_PLACED ?= $(FAST)/7_detail_place.odb
TREE_TRIAL_SDC ?= $(FAST_SDC)

.PHONY: fast-tree-trial

fast-tree-trial: flow/fast_cts.tcl flow/tree_report.tcl
	rm -rf $(TREE_TRIAL)
	mkdir -p $(TREE_TRIAL)
	cp $(TREE_TRIAL_PLACED) $(TREE_TRIAL)/7_detail_place.odb
	cp $(dir $(TREE_TRIAL_PLACED))wrappers.txt $(TREE_TRIAL)/
	FLOW_BUILD_DIR=$(TREE_TRIAL) SDC_FILE=$(TREE_TRIAL_SDC) $(ROUTER) flow/fast_cts.tcl > $(TREE_TRIAL)/8_cts.log 2>&1 \
	  || { tail -20 $(TREE_TRIAL)/8_cts.log; exit 1; }
	TREE_STAGE=8_cts FLOW_BUILD_DIR=$(TREE_TRIAL) SDC_FILE=$(TREE_TRIAL_SDC) $(ROUTER) flow/tree_report.tcl \
	  > $(TREE_TRIAL)/tree_report.log 2>&1 || { tail -20 $(TREE_TRIAL)/tree_report.log; exit 1; }
	@grep -h '^TREE' $(TREE_TRIAL)/tree_report.log
	@grep -hE '^TIMING cts (slow|fast) +(setup|hold) core_clk' $(TREE_TRIAL)/8_cts.log

# CHECKS
# The placed layout against its outline, floorplan and scan targets, and
# every pin at its place in the compact derivative's slot.
FAST_CONFIG := flow/config.mk flow/compact_config.mk flow/fast_config.mk
FAST_LIMITS := signoff/$(DESIGN_NAME)_fast.limits.toml

.PHONY: fast-checks fast-check-cases fast-final-checks fast-pin-position fast-scan-shift fast-bench-layout \
  fast-reset-check fast-banned-check fast-clock-slew fast-clock-slew-fails

fast-checks: $(FAST_DEF) $(FAST)/1_floorplan.def $(FAST)/scan_chains.txt $(FAST)/wrappers.txt $(COMPACT)/1_floorplan.def \
  $(FAST)/spare_cells_placed.txt
	python3 scripts/check_cell_count.py $(FAST_DEF) --lef $(FLOW_LEFS) --limits $(FAST_LIMITS)
	python3 scripts/check_slvt_share.py $(FAST_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(FAST)/1_floorplan.def --lef $(FLOW_LEFS) $(COMPACT_OUTLINE_TARGETS) \
	  --die $(COMPACT_DIE_SIZE)
	python3 scripts/check_floorplan.py $(FAST_DEF) --lef $(FLOW_LEFS) --config $(FAST_CONFIG) \
	  --chains $(FAST)/scan_chains.txt --wrappers $(FAST)/wrappers.txt $(COMPACT_OUTLINE_TARGETS) \
	  --max-utilization $(FAST_MAX_PLACED_UTILIZATION) --receive-west-of-replay
	python3 scripts/pin_order.py positions $(FAST)/1_floorplan.def --reference $(COMPACT)/1_floorplan.def

# A pin moved by one step along its edge keeps the order but must fail the
# position check, the placed layout without one of its spares must fail the
# spare check, and the cell table must stop on a port pattern that matches
# no input.
fast-check-cases: $(FAST_DEF) $(FAST)/spare_clusters.txt
	@$(call expect_failure,python3 scripts/pin_order.py positions $(CASES)/fast_pin_position/moved_pin.def \
	  --reference $(CASES)/compact_pin_order/reference.def)
	python3 scripts/pin_order.py check $(CASES)/fast_pin_position/moved_pin.def --reference $(CASES)/compact_pin_order/reference.def
	@mkdir -p $(FAST)/cases
	awk '$$2 == "spare_20_xor2x1" && $$1 == "-" { removed++; next } { print } END { if (removed != 1) exit 1 }' \
	  $(FAST_DEF) > $(FAST)/cases/spare_removed.def
	@$(call expect_failure,python3 scripts/spare_cells.py $(FAST)/cases/spare_removed.def \
	  --clusters $(FAST)/spare_clusters.txt $(COMPACT_SPARE_CHECK) > $(FAST)/cases/spare_removed.txt)
	grep -q '^  spare_20: 0 XOR2x1_ASAP7_75t_L, 1 planned$$' $(FAST)/cases/spare_removed.txt
	@$(call expect_failure,python3 scripts/cell_classes.py $(FAST_DEF) --lef $(FLOW_LEFS) --port-inputs 'isp_nothing_*')
	@echo "fast-check-cases: the pin position, spare and cell table checks failed on their bad inputs, as they must"

# The routed layout: counts, outline, pin positions, banned cells, scan
# shift, macro clock slew, the locked testbench on its netlist at 0.800 ns
# with the containment check bound in, the latency test of the patched RTL
# at both periods and its four-state reset check.
fast-final-checks: $(FAST_FINAL_DEF) fast-pin-position fast-banned-check
	python3 scripts/check_cell_count.py $(FAST_FINAL_DEF) --lef $(FLOW_LEFS) --limits $(FAST_LIMITS)
	python3 scripts/check_slvt_share.py $(FAST_FINAL_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(FAST_FINAL_DEF) --lef $(FLOW_LEFS) --final --die $(COMPACT_DIE_SIZE) \
	  --aspect-range 1.8 2.2
	python3 scripts/cell_classes.py $(FAST_FINAL_DEF) --lef $(FLOW_LEFS) --port-inputs 'isp_*'

fast-pin-position: $(FAST_FINAL_DEF) $(COMPACT_FINAL_DEF)
	python3 scripts/pin_order.py positions $(FAST_FINAL_DEF) --reference $(COMPACT_FINAL_DEF)

fast-banned-check: $(FAST_LAYOUT_NETLIST) $(FAST_FINAL_DEF)
	$(MAKE) --no-print-directory banned-check BANNED_NETLISTS="$^" BANNED=$(FAST)/banned

fast-scan-shift: $(FAST_LAYOUT_NETLIST) $(FAST)/scan_chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FAST_LAYOUT_NETLIST) SCAN_CHAINS=$(FAST)/scan_chains_final.txt \
	  SCAN_DIR=build/scan-fast GATE_SIM_ARGS="$(GATE_SIM_ARGS) $(GATED_MODELS)"

fast-bench-layout: $(FAST_LAYOUT_NETLIST)
	$(MAKE) --no-print-directory gated-bench-netlist GATED_NETLIST=$(FAST_LAYOUT_NETLIST) GATED_NETLIST_DIR=$(FAST)/bench-layout \
	  BENCH_PERIOD=0.800

# At the speed grade's own period, where the filler hold acts.
fast-reset-check: $(FAST_DESIGN)
	$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(FAST)/reset_check RESET_CHECK_SDC=$(FAST_DESIGN_SDC) \
	  CHECK_RTL="$$(echo $(FAST_RTL)/*.sv $(FAST_RTL)/models/*.sv $(GATED_MODELS))"
	grep -q 'core period $(FAST_PERIOD)0* ns' $(FAST)/reset_check/reset_check.log

# BAD INPUT
# A copy whose lane FIFO backlog flag never leaves its power-on unknown must
# fail the check at the speed grade's period.
FAST_RESET_FAULT := $(FAST)/reset_fault

.PHONY: fast-reset-check-fails

fast-reset-check-fails: $(FAST_DESIGN)
	rm -rf $(FAST_RESET_FAULT) && mkdir -p $(FAST_RESET_FAULT)
	cp -r $(FAST_RTL) $(FAST_RESET_FAULT)/rtl
	sed -i -e 's/wr_backlog <= 1.b1;/wr_backlog <= wr_backlog;/' \
	  -e 's/wr_backlog <= unread >= BacklogWords;/wr_backlog <= wr_backlog;/' $(FAST_RESET_FAULT)/rtl/llb_tx_lane_fifo.sv
	! cmp -s $(FAST_RTL)/llb_tx_lane_fifo.sv $(FAST_RESET_FAULT)/rtl/llb_tx_lane_fifo.sv
	! $(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(FAST_RESET_FAULT) RESET_CHECK_SDC=$(FAST_DESIGN_SDC) \
	  CHECK_RTL="$$(echo $(FAST_RESET_FAULT)/rtl/*.sv $(FAST_RESET_FAULT)/rtl/models/*.sv $(GATED_MODELS))"
	grep -q 'core period $(FAST_PERIOD)0* ns' $(FAST_RESET_FAULT)/reset_check.log
	grep -q '^RESET CHECK FAIL$$' $(FAST_RESET_FAULT)/reset_check.log
	@echo "fast-reset-check-fails: the check failed on the unknown backlog flag at $(FAST_PERIOD) ns, as it must"

# MACRO CLOCK SLEW
# As on the compact derivative: 60 ps at TT in both modes, and a 40 ps
# limit that the layout must fail.
fast-clock-slew: $(FAST)/11_finish.odb $(FAST)/$(DESIGN_NAME).spef flow/gate_slew.tcl
	GATE_CORNER=typical GATE_SLEW_LIMIT=$(GATE_SLEW_LIMIT) GATE_SLEW_ODB=$(FAST)/11_finish.odb \
	  GATE_SLEW_SPEF=$(FAST)/$(DESIGN_NAME).spef SDC_FILE=$(FAST_SDC) SHIFT_SDC_FILE=$(FAST_SHIFT_SDC) \
	  $(ROUTER) flow/gate_slew.tcl > $(FAST)/clock_slew.log 2>&1; status=$$?; \
	  grep -h '^SLEW' $(FAST)/clock_slew.log; \
	  [ $$status -eq 0 ] && grep -q '^SLEW typical: .* 0 over$$' $(FAST)/clock_slew.log

# After the check with the real limit, whose log this run writes again.
fast-clock-slew-fails: $(FAST)/11_finish.odb $(FAST)/$(DESIGN_NAME).spef flow/gate_slew.tcl | fast-clock-slew
	@$(call expect_failure,$(MAKE) --no-print-directory fast-clock-slew GATE_SLEW_LIMIT=40)
	@grep -q '^SLEW typical: .* [1-9][0-9]* over$$' $(FAST)/clock_slew.log
	@echo "fast-clock-slew-fails: the layout failed a 40 ps limit, as it must"

# SIGN-OFF
# After the compact derivative's, since one sign-off runs at a time.
SIGNOFF_FAST_CONFIG := signoff/$(DESIGN_NAME)_fast.toml

.PHONY: signoff-fast fast-early

signoff-fast: signoff-compact fast-route fast-checks fast-final-checks fast-clock-slew fast-clock-slew-fails \
  fast-scan-shift fast-bench-layout fast-reset-check fast-reset-check-fails latency-fast fast-tree-report $(FAST_NETLIST)
	signoff run $(SIGNOFF_FAST_CONFIG) --out build/signoff-fast $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory port-arrivals port-arrivals-fails

fast-early: $(FAST_DEF)
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(FAST_DEF) --out build/signoff-fast-early

# HAND-OFF VIEWS
.PHONY: fast-views fast-doc-pictures

# The views come from the speed grade's own constraints at 0.800 ns.
$(eval $(call view_rules,$(FAST),$(FAST)/11_finish.odb,$(KIT_UPDATE)/rcx_patterns.rules,$(FAST)/scan_chains_final.txt,fast-views,fast-model-check,$(FAST_SDC),$(FAST_SHIFT_SDC)))

handoff: fast-model-check fast-model-check-period-fails

# BAD INPUT
# The reset group's tolerance counts from the speed grade's own period. A
# model whose functional reset slack at SS lies 1 ps beyond it, and within
# the tolerance that the product's 909 ps would give, must be refused.
FAST_PERIOD_FAULT := $(FAST)/model_check/period_fault

.PHONY: fast-model-check-period-fails

fast-model-check-period-fails: $(FAST)/model_check/model_func_slow.txt $(FAST)/model_check/block_func_slow.txt \
  $(FAST)/model_check/bounds_func_slow.txt scripts/compare_models.py | fast-model-check
	@mkdir -p $(FAST_PERIOD_FAULT)
	@block=$$(awk '$$1 == "reset" && $$2 == "setup" { print $$3 }' $(FAST)/model_check/block_func_slow.txt); \
	  low=$$(awk '$$1 == "reset" && $$2 == "setup" { print $$3 }' $(FAST)/model_check/bounds_func_slow.txt); \
	  test -n "$$block" && test -n "$$low" || { echo "no reset setup figure"; exit 1; }; \
	  awk -v block=$$block -v low=$$low -v period=$(FAST_PERIOD) \
	    'BEGIN { offset = block - low - 1000 * period; exit !(offset > -0.01 && offset < 0.01) }' \
	    || { echo "reset tolerance $$low is not block slack $$block less $(FAST_PERIOD) ns"; exit 1; }; \
	  awk -v block=$$block -v low=$$low '$$1 == "reset" && $$2 == "setup" { $$3 = sprintf("%.2f", block + low - 1) } { print }' \
	    $(FAST)/model_check/model_func_slow.txt > $(FAST_PERIOD_FAULT)/model_func_slow.txt; \
	  echo "reset setup: block $$block ps, tolerance from $$low ps, bad model $$(awk '$$1 == "reset" && $$2 == "setup" { print $$3 }' $(FAST_PERIOD_FAULT)/model_func_slow.txt) ps"
	@$(call expect_failure,python3 scripts/compare_models.py --label fast_period_fault --block $(FAST)/model_check/block_func_slow.txt \
	  --model $(FAST_PERIOD_FAULT)/model_func_slow.txt --bounds $(FAST)/model_check/bounds_func_slow.txt)
	@echo "fast-model-check-period-fails: the model 1 ps beyond the reset tolerance at $(FAST_PERIOD) ns was refused"

# The documents' picture of the speed grade's spare cells.
.PHONY: fast-spare-doc-picture

fast-spare-doc-picture: $(FAST_FINAL_DEF) flow/spare_picture.tcl
	PICTURE_DEF=$(FAST_FINAL_DEF) PICTURE_FILE=doc/images/fast_spares.png PICTURE_RESOLUTION=0.16 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl > $(FAST)/spare_doc_picture.log 2>&1 \
	  || { tail -5 $(FAST)/spare_doc_picture.log; exit 1; }

# The documents' pictures of the speed grade.
fast-doc-pictures: $(FAST_DEF) $(FAST_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FAST_DEF) PICTURE_FILE=doc/images/fast_placed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FAST)/doc_pictures.log 2>&1 \
	  || { tail -5 $(FAST)/doc_pictures.log; exit 1; }
	PICTURE_DEF=$(FAST_FINAL_DEF) PICTURE_FILE=doc/images/fast_routed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl >> $(FAST)/doc_pictures.log 2>&1 \
	  || { tail -5 $(FAST)/doc_pictures.log; exit 1; }
