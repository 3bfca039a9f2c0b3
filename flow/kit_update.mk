# KIT UPDATE
# Written from the installed kit by script: the banned cells and their
# replacements, and the extraction rules and layer values with the added
# wire capacitance.
KIT_UPDATE := build/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned_cells.tsv replacements.json rcx_patterns.rules setRC.tcl)

.PHONY: kit-update kit-preview banned-check banned-check-fails

kit-update: $(KIT_UPDATE)/summary.txt

$(KIT_UPDATE)/summary.txt: scripts/kit_update.py
	python3 scripts/kit_update.py $(KIT_UPDATE)

$(KIT_UPDATE_FILES): $(KIT_UPDATE)/summary.txt
	@test -f $@

# TIMING PREVIEW
# The frozen routed database, timed with parasitics from the kit's rules
# and from the updated ones, one corner per session. It is read and never
# rebuilt here, so it is no prerequisite. A preview, not a sign-off.
KIT_PREVIEW := build/kit_preview
KIT_PREVIEW_CORNERS := slow fast
KIT_FINISH_ODB := $(abspath $(FLOW)/11_finish.odb)

kit-preview: $(KIT_PREVIEW_CORNERS:%=$(KIT_PREVIEW)/%.rpt)

$(KIT_PREVIEW)/%.rpt: private override NUM_CORES = 4
$(KIT_PREVIEW)/%.rpt: flow/kit_preview.tcl flow/common.tcl $(KIT_UPDATE)/rcx_patterns.rules \
  $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	@test -f $(KIT_FINISH_ODB) || { echo "kit-preview: no $(KIT_FINISH_ODB)"; exit 1; }
	@mkdir -p $(@D)
	@echo "kit-preview: $*"
	@start=$$(date +%s); \
	  KIT_CORNER=$* KIT_FINISH_ODB=$(KIT_FINISH_ODB) KIT_PREVIEW_DIR=$(abspath $(@D)) \
	  KIT_OLD_RULES=$(abspath $(RCX_RULES)) KIT_NEW_RULES=$(abspath $(KIT_UPDATE)/rcx_patterns.rules) \
	  SDC_FILE=$(abspath $(SDC_FILE)) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC_FILE)) \
	    $(ROUTER) flow/kit_preview.tcl > $(@D)/$*.log 2>&1; status=$$?; \
	  echo "RUNTIME kit_preview_$* $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(@D)/$*.log; rm -f $@; exit 1; fi; \
	  if [ -n "$(ROUTER_FAULTS)" ] && grep -E '$(ROUTER_FAULTS)' $(@D)/$*.log; then rm -f $@; exit 1; fi
	@grep -h '^KIT ' $(@D)/$*.log

# BANNED CELLS
# No instance of a banned cell may stay. The frozen layout holds thousands,
# so banned-check fails on it until the ECO's netlist is named.
BANNED := build/banned
BANNED_NETLISTS ?= $(FLOW)/$(DESIGN_NAME).v $(FLOW_FINAL_DEF)
BANNED_CASE := tests/cases/eco_banned

banned-check: $(KIT_UPDATE)/banned_cells.tsv
	@mkdir -p $(BANNED)
	@python3 scripts/check_banned.py $(BANNED_NETLISTS) --banned $< > $(BANNED)/check.txt; \
	status=$$?; cat $(BANNED)/check.txt; exit $$status

# The case holds one banned AOI, one banned compound gate and one SLVT flop
# among allowed cells, as Verilog and as DEF. Both must fail on exactly those.
banned-check-fails: $(KIT_UPDATE)/banned_cells.tsv
	@mkdir -p $(BANNED)
	@python3 scripts/check_banned.py $(BANNED_CASE)/netlist.v $(BANNED_CASE)/placed.def --banned $< \
	  > $(BANNED)/case.txt; \
	status=$$?; cat $(BANNED)/case.txt; \
	[ $$status -eq 1 ] \
	  && [ $$(grep -c '^FAIL banned cells: .*: 3 of [0-9]* instances$$' $(BANNED)/case.txt) -eq 2 ] \
	  && [ $$(grep -c '^  rule weakest_aoi_oai: 2$$' $(BANNED)/case.txt) -eq 2 ] \
	  && [ $$(grep -c '^  rule slvt_sequential: 1$$' $(BANNED)/case.txt) -eq 2 ] \
	  && echo "banned-check-fails: the check failed on the case's three banned instances, as it must"
