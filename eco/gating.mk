# CLOCK-GATING POWER ECO
# The frozen RTL stays as it is. The patch in eco/ is applied by make to a
# copy under build/gated/rtl, which has a design file of its own.
GATED := build/gated
GATED_RTL := $(GATED)/rtl
GATED_PATCH := eco/clock_gating.patch
GATED_DESIGN := $(GATED)/design.json

.PHONY: gated-rtl

gated-rtl: $(GATED_DESIGN)

$(GATED_RTL)/.patched: $(GATED_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(GATED_RTL) && mkdir -p $(GATED)
	cp -r rtl $(GATED_RTL)
	patch -d $(GATED) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_PATCH)
	@touch $@

$(GATED_DESIGN): design.json scripts/gated_design.py $(GATED_RTL)/.patched
	python3 scripts/gated_design.py design.json --rtl $(GATED_RTL) -o $@
