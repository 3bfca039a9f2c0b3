# LINK-LAYER REPAIR
# The frozen RTL stays as it is. The repair patch goes onto copies, first of
# the patches that each copy takes: alone under build/repair/rtl for the
# repair tests, and ahead of the clock-gating patch for the compact
# derivative, the speed grade and the metal revision.
REPAIR := build/repair
REPAIR_RTL := $(REPAIR)/rtl
REPAIR_PATCH := eco/link_repair.patch

.PHONY: repair-rtl

repair-rtl: $(REPAIR_RTL)/.patched

$(REPAIR_RTL)/.patched: $(REPAIR_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(REPAIR_RTL) && mkdir -p $(REPAIR)
	cp -r rtl $(REPAIR_RTL)
	patch -d $(REPAIR) -p1 --no-backup-if-mismatch --forward --quiet < $(REPAIR_PATCH)
	@touch $@

# The copy's files come with it.
$(REPAIR_RTL)/%.sv: $(REPAIR_RTL)/.patched
	@test -f $@
