# LINK-LAYER REPAIR
# The frozen RTL stays as it is. The repair patches go onto copies, in this
# order and first of the patches that each copy takes: alone under
# build/repair/rtl for the repair tests, and ahead of the clock-gating patch
# for the compact derivative, the speed grade and the metal revision. The
# second patch counts a NAK as sent only once its control word has left the
# transmit lane FIFOs. The third keeps a withdrawn NAK out of the control
# word built in the cycle of the store, and lets an INIT word that arrives in
# the cycle in which an answer is taken raise no second answer.
REPAIR := build/repair
REPAIR_RTL := $(REPAIR)/rtl
REPAIR_PATCHES := eco/link_repair.patch eco/nak_departure.patch eco/nak_withdraw.patch
APPLY_REPAIR = for patch in $(REPAIR_PATCHES); do \
                 patch -d $(1) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
               done

.PHONY: repair-rtl

repair-rtl: $(REPAIR_RTL)/.patched

$(REPAIR_RTL)/.patched: $(REPAIR_PATCHES) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(REPAIR_RTL) && mkdir -p $(REPAIR)
	cp -r rtl $(REPAIR_RTL)
	$(call APPLY_REPAIR,$(REPAIR))
	@touch $@

# The first patch alone, as release 1.6 carried it, is the bad input of the
# NAK departure test.
FIRST_REPAIR := build/first-repair
FIRST_REPAIR_RTL := $(FIRST_REPAIR)/rtl

$(FIRST_REPAIR_RTL)/.patched: eco/link_repair.patch $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(FIRST_REPAIR_RTL) && mkdir -p $(FIRST_REPAIR)
	cp -r rtl $(FIRST_REPAIR_RTL)
	patch -d $(FIRST_REPAIR) -p1 --no-backup-if-mismatch --forward --quiet < eco/link_repair.patch
	@touch $@

# The first two patches, as release 1.7 carried them, are the bad input of
# the NAK withdrawal and answer spacing cases.
SECOND_REPAIR := build/second-repair
SECOND_REPAIR_RTL := $(SECOND_REPAIR)/rtl

$(SECOND_REPAIR_RTL)/.patched: eco/link_repair.patch eco/nak_departure.patch $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(SECOND_REPAIR_RTL) && mkdir -p $(SECOND_REPAIR)
	cp -r rtl $(SECOND_REPAIR_RTL)
	patch -d $(SECOND_REPAIR) -p1 --no-backup-if-mismatch --forward --quiet < eco/link_repair.patch
	patch -d $(SECOND_REPAIR) -p1 --no-backup-if-mismatch --forward --quiet < eco/nak_departure.patch
	@touch $@

# The copy's files come with it.
$(REPAIR_RTL)/%.sv: $(REPAIR_RTL)/.patched
	@test -f $@
