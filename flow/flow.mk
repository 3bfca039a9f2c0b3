include flow/config.mk

FLOW_BUILD_DIR ?= build/flow
FLOW_NETLIST   ?= build/synth/llb_bridge.v
SDC_FILE       ?= constraints/func.sdc
export FLOW_BUILD_DIR FLOW_NETLIST SDC_FILE

ifndef ROUTER
$(error ROUTER is unset: include the tool settings that name the router)
endif

FLOW := $(FLOW_BUILD_DIR)
FLOW_DEF := $(FLOW)/$(DESIGN_NAME).placed.def
FLOW_PICTURE := $(FLOW)/placed.png
FLOW_FINAL_DEF := $(FLOW)/$(DESIGN_NAME).def
FLOW_GDS := $(FLOW)/$(DESIGN_NAME).gds
FLOW_ROUTED_PICTURE := $(FLOW)/routed.png

.PHONY: flow flow-global flow-place flow-picture flow-route flow-checks flow-final-checks flow-check-cases flow-doc-pictures flow-clean FORCE

flow: flow-place flow-picture flow-checks

# Through global placement and scan stitching, with its netlist.
flow-global: $(FLOW)/$(DESIGN_NAME).stitched.v

flow-place: $(FLOW_DEF)

flow-picture: $(FLOW_PICTURE)

# Through routing and fill to the final database, DEF, netlists, GDS and a
# picture of the routed layout.
flow-route: $(FLOW_GDS) $(FLOW_ROUTED_PICTURE)

# STAGE INPUTS
# Each stage's stamp holds the hashes of its inputs and is rewritten only
# when one of them changes, so a stage reruns only on a change of content.
FLOW_COMMON := flow/config.mk flow/common.tcl $(ROUTER_FILES)

$(FLOW)/1_floorplan.sum: flow/floorplan.tcl $(FLOW_NETLIST)
$(FLOW)/2_pdn.sum: flow/pdn.tcl $(FLOW)/1_floorplan.odb
$(FLOW)/3_scan_swap.sum: flow/scan_swap.tcl $(FLOW)/2_pdn.odb $(FLOW)/wrappers.txt
$(FLOW)/4_global_place.sum: flow/global_place.tcl $(FLOW)/3_scan_swap.odb $(SDC_FILE)
$(FLOW)/5_scan_stitch.sum: flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW)/4_global_place.odb $(FLOW)/wrappers.txt $(SDC_FILE)
$(FLOW)/6_repair.sum: flow/repair.tcl $(FLOW)/5_scan_stitch.odb $(SDC_FILE)
$(FLOW)/7_detail_place.sum: flow/detail_place.tcl $(FLOW)/6_repair.odb $(SDC_FILE)
$(FLOW)/8_cts.sum: flow/cts.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(FLOW)/7_detail_place.odb \
  $(FLOW)/wrappers.txt $(SDC_FILE) $(SHIFT_SDC_FILE)
$(FLOW)/9_global_route.sum: flow/global_route.tcl flow/macro_pins.tcl $(FLOW)/8_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE)
$(FLOW)/10_detail_route.sum: flow/detail_route.tcl $(FLOW)/9_global_route.odb $(SDC_FILE)
$(FLOW)/11_finish.sum: flow/finish.tcl $(FLOW)/10_detail_route.odb $(SDC_FILE) $(SHIFT_SDC_FILE)

# Routing runs on its own thread count.
$(FLOW)/9_global_route.odb $(FLOW)/10_detail_route.odb $(FLOW)/11_finish.odb: private override NUM_CORES = $(ROUTE_THREADS)

$(FLOW)/%.sum: $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

# STAGES
flow_script = flow/$(subst $(firstword $(subst _, ,$1))_,,$1).tcl

$(FLOW)/%.odb: $(FLOW)/%.sum
	@echo "flow: $*"
	@start=$$(date +%s); \
	  $(ROUTER) $(call flow_script,$*) > $(FLOW)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME $* $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -f $@ ]; then tail -20 $(FLOW)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(FLOW)/$*.log; then rm -f $@; exit 1; fi
	@grep -hE '^(FLOORPLAN|SCAN|TIMING|CELLS|CLOCK|ROUTE|Design area|Worstcase IR drop|Percentage drop|Total  |\[INFO GRT-9011\])' $(FLOW)/$*.log || true

$(FLOW)/scan_chains.txt $(FLOW)/$(DESIGN_NAME).stitched.v: $(FLOW)/5_scan_stitch.odb
	@test -f $@

# The chains as the tree stage orders them, leaf by leaf.
$(FLOW)/scan_chains_final.txt: $(FLOW)/8_cts.odb
	@test -f $@

$(FLOW_DEF): $(FLOW)/7_detail_place.odb
	@test -f $@

$(FLOW_FINAL_DEF) $(FLOW)/$(DESIGN_NAME).v $(FLOW)/$(DESIGN_NAME).physical.v: $(FLOW)/11_finish.odb
	@test -f $@

# GDS
# The library cells come from their GDS and stay instances. The register
# files have no layout and stay empty.
$(FLOW_GDS): $(FLOW_FINAL_DEF) flow/stream.py
	python3 flow/stream.py $< --tech $(KLAYOUT_TECH_FILE) --lef $(FLOW_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --top $(DESIGN_NAME) -o $@ > $(FLOW)/stream.log 2>&1 \
	  || { tail -5 $(FLOW)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW)/stream.log

# WRAPPER INSTANCES
# Synchronizers and reset synchronizers are found by module in the
# elaborated hierarchy, since synthesis flattens it.
$(FLOW)/wrappers.txt: $(FLOW)/hierarchy.v scripts/wrapper_instances.py
	python3 scripts/wrapper_instances.py $< --top $(DESIGN_NAME) \
	  --module llb_sync --module llb_reset_sync -o $@

# PICTURE
$(FLOW_PICTURE): $(FLOW_DEF) flow/picture.tcl
	PICTURE_DEF=$(FLOW_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
	  || { tail -5 $(FLOW)/picture.log; exit 1; }

$(FLOW_ROUTED_PICTURE): $(FLOW_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FLOW_FINAL_DEF) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW)/routed_picture.log 2>&1 \
	  || { tail -5 $(FLOW)/routed_picture.log; exit 1; }

# The documents' pictures, redrawn from the final layout at a coarser
# resolution and committed.
flow-doc-pictures: $(FLOW_DEF) $(FLOW_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FLOW_DEF) PICTURE_FILE=doc/images/placed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW)/doc_pictures.log 2>&1 \
	  || { tail -5 $(FLOW)/doc_pictures.log; exit 1; }
	PICTURE_DEF=$(FLOW_FINAL_DEF) PICTURE_FILE=doc/images/routed.png PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl >> $(FLOW)/doc_pictures.log 2>&1 \
	  || { tail -5 $(FLOW)/doc_pictures.log; exit 1; }

# CHECKS
LIMITS_FILE ?= signoff/$(DESIGN_NAME).limits.toml
FLOW_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

flow-checks: $(FLOW_DEF) $(FLOW)/1_floorplan.def $(FLOW)/scan_chains.txt $(FLOW)/wrappers.txt
	python3 scripts/check_cell_count.py $(FLOW_DEF) --lef $(FLOW_LEFS) --limits $(LIMITS_FILE)
	python3 scripts/check_slvt_share.py $(FLOW_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(FLOW)/1_floorplan.def --lef $(FLOW_LEFS) \
	  --utilization $(CORE_UTILIZATION) --die $(DIE_SIZE)
	python3 scripts/check_floorplan.py $(FLOW_DEF) --lef $(FLOW_LEFS) --config flow/config.mk \
	  --chains $(FLOW)/scan_chains.txt --wrappers $(FLOW)/wrappers.txt

# The same counts on the routed layout, with its utilization after repair,
# the tree and hold buffers.
flow-final-checks: $(FLOW_FINAL_DEF)
	python3 scripts/check_cell_count.py $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS) --limits $(LIMITS_FILE)
	python3 scripts/check_slvt_share.py $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS)
	python3 scripts/check_outline.py $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS) --final --die $(DIE_SIZE)

$(FLOW)/1_floorplan.def: $(FLOW)/1_floorplan.odb
	@test -f $@

# Each check must fail on its bad input.
CASES := tests/cases
expect_failure = if $1; then echo "a check passed its bad input: $1"; exit 1; fi

flow-check-cases:
	@$(call expect_failure,python3 scripts/check_cell_count.py $(CASES)/flow_cell_count/placed.def \
	  --lef $(FLOW_LEFS) --limits $(CASES)/flow_cell_count/limits.toml)
	@$(call expect_failure,python3 scripts/check_slvt_share.py $(CASES)/flow_slvt_share/placed.def \
	  --lef $(FLOW_LEFS))
	@$(call expect_failure,python3 scripts/check_outline.py $(CASES)/flow_outline/floorplan.def \
	  --lef $(FLOW_LEFS))
	@$(call expect_failure,python3 scripts/check_outline.py $(CASES)/flow_outline_die/final.def \
	  --lef $(FLOW_LEFS) --final --die $(DIE_SIZE))
	@$(call expect_failure,python3 scripts/check_floorplan.py $(CASES)/flow_floorplan/placed.def \
	  --lef $(FLOW_LEFS) --config $(CASES)/flow_floorplan/config.mk \
	  --chains $(CASES)/flow_floorplan/scan_chains.txt --wrappers $(CASES)/flow_floorplan/wrappers.txt)
	@echo "flow-check-cases: every check failed on its bad input"

flow-clean:
	rm -rf $(FLOW)

# HAND-OFF VIEWS
# The routed block as chip integration takes it, for the frozen database
# here and for the ECO's in flow/eco.mk:
# $(call view_rules,FOLDER,DATABASE,RULES,CHAINS,TARGET,CHECK[,FUNC_SDC,SHIFT_SDC])
# writes FOLDER/views from DATABASE, extracted with RULES, makes TARGET build
# them all and CHECK time each timing model against the block. The SDCs are
# the product's unless a level gives its own.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))

define view_rules
$(5): $(1)/views/$(DESIGN_NAME).lef $(VIEW_CORNERS:%=$(1)/views/$(DESIGN_NAME)_%.lib) \
  $(VIEW_CORNERS:%=$(1)/views/$(DESIGN_NAME)_%.spef) $(VIEW_CORNERS:%=$(1)/views/$(DESIGN_NAME)_shift_%.lib) \
  $(VIEW_CHECKS:%=$(1)/views/$(DESIGN_NAME)_%_top.sdc) $(VIEW_CORNERS:%=$(1)/views/$(DESIGN_NAME)_resets_%.sdc) \
  $(1)/views/$(DESIGN_NAME)_func.sdc $(1)/views/$(DESIGN_NAME)_shift.sdc \
  $(1)/views/$(DESIGN_NAME).v $(1)/views/$(DESIGN_NAME).gds $(1)/views/scan_chains.txt

# The view sessions read run-time copies of the SDCs with every
# set_driving_cell line taken out. A call left in any other form stops here.
$(1)/views_func.sdc: $(if $(7),$(7),$(SDC_FILE))
$(1)/views_shift.sdc: $(if $(8),$(8),$(SHIFT_SDC_FILE))
$(1)/views_func.sdc $(1)/views_shift.sdc:
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@if grep -n '^[^#]*set_driving_cell' $$@; then rm -f $$@; exit 1; fi

$(1)/12_views.sum: flow/views.tcl $(2) $(3) $(1)/views_func.sdc $(1)/views_shift.sdc

# One session for each corner, which extracts and writes its parasitics
# and timing model. The slow one also writes the abstract and the SDCs.
$(1)/views/$(DESIGN_NAME)_%.lib: $(1)/12_views.sum
	@mkdir -p $$(@D)
	@echo "views: $(1) $$*"
	@start=$$$$(date +%s); \
	  VIEW_CORNER=$$* VIEW_DATABASE=$(2) VIEW_DIR=$(1)/views RCX_RULES=$(3) \
	  VIEW_REPORTS=$(1)/model_check VIEW_PARASITICS=1 \
	  SDC_FILE=$(1)/views_func.sdc SHIFT_SDC_FILE=$(1)/views_shift.sdc \
	    $$(ROUTER) flow/views.tcl > $(1)/12_views_$$*.log 2>&1; status=$$$$?; \
	  echo "RUNTIME 12_views_$$* $$$$(( $$$$(date +%s) - start )) s" | tee -a $(1)/12_views_$$*.log; \
	  if [ $$$$status -ne 0 ] || [ ! -f $$@ ]; then tail -20 $(1)/12_views_$$*.log; rm -f $$@; exit 1; fi; \
	  if [ -n "$$(ROUTER_FAULTS)" ] && grep -E '$$(ROUTER_FAULTS)' $(1)/12_views_$$*.log; then rm -f $$@; exit 1; fi
	@grep -hE '^TIMING' $(1)/12_views_$$*.log || true

$(1)/views/$(DESIGN_NAME)_%.spef $(1)/views/$(DESIGN_NAME)_shift_%.lib $(1)/views/$(DESIGN_NAME)_func_%_top.sdc \
  $(1)/views/$(DESIGN_NAME)_shift_%_top.sdc $(1)/views/$(DESIGN_NAME)_resets_%.sdc: $(1)/views/$(DESIGN_NAME)_%.lib
	@test -f $$@

$(1)/model_check/block_func_%.txt $(1)/model_check/bounds_func_%.txt \
  $(1)/model_check/block_shift_%.txt $(1)/model_check/bounds_shift_%.txt: $(1)/views/$(DESIGN_NAME)_%.lib
	@test -f $$@

$(1)/views/$(DESIGN_NAME).lef $(1)/views/$(DESIGN_NAME)_func.sdc $(1)/views/$(DESIGN_NAME)_shift.sdc: $(1)/views/$(DESIGN_NAME)_slow.lib
	@test -f $$@

$(1)/views/$(DESIGN_NAME).v $(1)/views/$(DESIGN_NAME).gds: $(1)/views/%: $(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/scan_chains.txt: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

# MODEL CHECK
# A top that holds only the model, under the top constraints of the views,
# is timed in a session for each mode and corner, and each port group's
# worst setup and hold slack is held against the block's own from the view
# session. The functional model of a corner is the .lib without a mode.
$(1)/model_check/model_%.txt: flow/model_check.tcl flow/model_common.tcl $(1)/views/$(DESIGN_NAME).v \
  $(VIEW_CORNERS:%=$(1)/views/$(DESIGN_NAME)_%.lib)
	@mkdir -p $$(@D)
	@mode=$$(firstword $$(subst _, ,$$*)); corner=$$(lastword $$(subst _, ,$$*)); \
	  lib=$(1)/views/$(DESIGN_NAME)_$$$$corner.lib; [ $$$$mode = func ] || lib=$(1)/views/$(DESIGN_NAME)_$$$${mode}_$$$$corner.lib; \
	  MODEL_MODE=$$$$mode MODEL_CORNER=$$$$corner MODEL_LIB=$$$$lib MODEL_NETLIST=$(1)/views/$(DESIGN_NAME).v \
	  MODEL_TOP_SDC=$(1)/views/$(DESIGN_NAME)_$$*_top.sdc MODEL_RESETS=$(1)/views/$(DESIGN_NAME)_resets_$$$$corner.sdc \
	  MODEL_REPORT=$$@.new $$(ROUTER) flow/model_check.tcl > $(1)/model_check/model_$$*.log 2>&1 \
	  || { tail -20 $(1)/model_check/model_$$*.log; exit 1; }
	@if [ -n "$$(ROUTER_FAULTS)" ] && grep -E '$$(ROUTER_FAULTS)' $(1)/model_check/model_$$*.log; then exit 1; fi
	@mv $$@.new $$@

.PHONY: $(6)
$(6): $(VIEW_CHECKS:%=$(1)/model_check/model_%.txt) $(VIEW_CHECKS:%=$(1)/model_check/block_%.txt) \
  $(VIEW_CHECKS:%=$(1)/model_check/bounds_%.txt) scripts/compare_models.py
	@status=0; for check in $(VIEW_CHECKS); do \
	  python3 scripts/compare_models.py --label $(notdir $(1))_$$$$check --block $(1)/model_check/block_$$$$check.txt \
	    --model $(1)/model_check/model_$$$$check.txt --bounds $(1)/model_check/bounds_$$$$check.txt || status=1; \
	done; exit $$$$status

# A functional model at SS written without the parasitics, which the same
# comparison must refuse.
$(1)/model_check/bare/views/$(DESIGN_NAME)_slow.lib: flow/views.tcl $(2) $(1)/views_func.sdc $(1)/views_shift.sdc
	@mkdir -p $$(@D)
	VIEW_CORNER=slow VIEW_DATABASE=$(2) VIEW_DIR=$$(@D) VIEW_REPORTS=$(1)/model_check/bare VIEW_PARASITICS=0 \
	  SDC_FILE=$(1)/views_func.sdc SHIFT_SDC_FILE=$(1)/views_shift.sdc \
	  $$(ROUTER) flow/views.tcl > $(1)/model_check/bare/views.log 2>&1 || { tail -20 $(1)/model_check/bare/views.log; exit 1; }

.PHONY: $(6)-fails
$(6)-fails: $(1)/model_check/bare/views/$(DESIGN_NAME)_slow.lib $(1)/model_check/block_func_slow.txt \
  $(1)/views/$(DESIGN_NAME)_func_slow_top.sdc $(1)/views/$(DESIGN_NAME)_resets_slow.sdc $(1)/views/$(DESIGN_NAME).v
	MODEL_MODE=func MODEL_CORNER=slow MODEL_LIB=$(1)/model_check/bare/views/$(DESIGN_NAME)_slow.lib \
	  MODEL_NETLIST=$(1)/views/$(DESIGN_NAME).v MODEL_TOP_SDC=$(1)/views/$(DESIGN_NAME)_func_slow_top.sdc \
	  MODEL_RESETS=$(1)/views/$(DESIGN_NAME)_resets_slow.sdc MODEL_REPORT=$(1)/model_check/bare/model_func_slow.txt \
	  $$(ROUTER) flow/model_check.tcl > $(1)/model_check/bare/model.log 2>&1 || { tail -20 $(1)/model_check/bare/model.log; exit 1; }
	@$$(call expect_failure,python3 scripts/compare_models.py --label $(notdir $(1))_bare_func_slow \
	  --block $(1)/model_check/block_func_slow.txt --model $(1)/model_check/bare/model_func_slow.txt \
	  --bounds $(1)/model_check/bounds_func_slow.txt)
	@echo "$(6)-fails: the model without parasitics was refused"
endef

.PHONY: flow-views

$(eval $(call view_rules,$(FLOW),$(FLOW)/11_finish.odb,$(RCX_RULES),$(FLOW)/scan_chains_final.txt,flow-views,flow-model-check))

# The hand-off also times every model against its block, and shows the
# comparison refusing a model without parasitics.
handoff-unrepaired: flow-model-check flow-model-check-fails eco-model-check
