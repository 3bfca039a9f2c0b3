# METAL REVISION
# The metal revision's RTL takes the repair, the clock-gating and the
# revision patches in that order, under build/metal/rtl. The filler pacing
# patch belongs to the speed grade alone and is not applied.
METAL := build/metal
METAL_RTL := $(METAL)/rtl
METAL_PATCH := eco/revision.patch
METAL_DESIGN := $(METAL)/design.json

.PHONY: metal-rtl

metal-rtl: $(METAL_RTL)/.patched

$(METAL_RTL)/.patched: $(REPAIR_PATCHES) $(GATED_PATCH) $(METAL_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(METAL_RTL) && mkdir -p $(METAL)
	cp -r rtl $(METAL_RTL)
	$(call APPLY_REPAIR,$(METAL))
	patch -d $(METAL) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_PATCH)
	patch -d $(METAL) -p1 --no-backup-if-mismatch --forward --quiet < $(METAL_PATCH)
	@touch $@
