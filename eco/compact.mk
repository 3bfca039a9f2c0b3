# COMPACT DERIVATIVE'S RTL
# The repaired copy with the clock-gating patch, with a design file of its
# own. The clock-gated database keeps the frozen RTL with that patch alone.
COMPACT_RTL := build/compact/rtl
COMPACT_DESIGN := build/compact/design.json

.PHONY: compact-rtl

compact-rtl: $(COMPACT_DESIGN)

$(COMPACT_RTL)/.patched: $(REPAIR_PATCHES) $(GATED_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(COMPACT_RTL) && mkdir -p $(dir $(COMPACT_RTL))
	cp -r rtl $(COMPACT_RTL)
	$(call APPLY_REPAIR,$(dir $(COMPACT_RTL)))
	patch -d $(dir $(COMPACT_RTL)) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_PATCH)
	@touch $@

$(COMPACT_DESIGN): design.json scripts/gated_design.py $(COMPACT_RTL)/.patched $(GATED_MODELS)
	python3 scripts/gated_design.py design.json --rtl $(COMPACT_RTL) --bench $(GATED_MODELS) -o $@
