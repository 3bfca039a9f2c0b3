# SPEED GRADE
# The speed grade's RTL takes the repair, the clock-gating and the filler
# pacing patches in that order, under build/fast/rtl with a design file of
# its own. The frozen RTL and the gated copy stay as they are.
FAST := build/fast
FAST_RTL := $(FAST)/rtl
FAST_PATCH := eco/filler_pacing.patch
FAST_DESIGN := $(FAST)/design.json

.PHONY: fast-rtl

fast-rtl: $(FAST_DESIGN)

$(FAST_RTL)/.patched: $(REPAIR_PATCHES) $(GATED_PATCH) $(FAST_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(FAST_RTL) && mkdir -p $(FAST)
	cp -r rtl $(FAST_RTL)
	$(call APPLY_REPAIR,$(FAST))
	patch -d $(FAST) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_PATCH)
	patch -d $(FAST) -p1 --no-backup-if-mismatch --forward --quiet < $(FAST_PATCH)
	@touch $@

# The design file carries the speed grade's core period and constraints, so
# that the sign-off runs the bench at 0.800 ns.
FAST_PERIOD := 0.800
FAST_DESIGN_SDC := constraints/fast/func.sdc

$(FAST_DESIGN): design.json scripts/gated_design.py $(FAST_RTL)/.patched $(GATED_MODELS) $(FAST_DESIGN_SDC)
	python3 scripts/gated_design.py design.json --rtl $(FAST_RTL) --bench $(GATED_MODELS) \
	  --period core_clk $(FAST_PERIOD) --sdc $(FAST_DESIGN_SDC) -o $@

# BENCH OF THE SPEED GRADE
# Every run of the locked testbench at the speed grade's core period and at
# the product's, each in its own folder, with the configuration check and
# the containment check bound in.
FAST_BENCH_DIR := $(FAST)/bench
FAST_BENCH_PERIODS := $(FAST_PERIOD) 0.909

.PHONY: fast-bench

fast-bench: $(FAST_DESIGN)
	@status=0; for period in $(FAST_BENCH_PERIODS); do \
	  echo "core period $$period ns"; \
	  $(MAKE) --no-print-directory bench-all BENCH_DIR=$(FAST_BENCH_DIR)/$$period BENCH_JOBS=$(THREADS) BENCH_PERIOD=$$period \
	    BENCH_RTL="$$(echo $(FAST_RTL)/*.sv $(FAST_RTL)/models/*.sv)" BENCH_CHECKS="$(GATED_BENCH_CHECKS)" || status=1; \
	  grep -h '^FIGURE' $(FAST_BENCH_DIR)/$$period/logs/workload.log; \
	done; exit $$status

# MARKER SPACING WITH TRAFFIC
# The largest lane-row spacing between two marker rows in UP, over the ten
# runs of the testbench with a monitor bound to the transmit lanes: the
# compact derivative's RTL at 0.909 ns and the speed grade's at 0.800 ns.
# The monitor prints each new largest spacing, so a run's verdict is read
# from its BENCH PASS line and not from its last line.
MARKER_DIR := build/marker-spacing
MARKER_CHECKS := tb/llb_config_bound.sv tests/marker_spacing/llb_marker_spacing.sv

.PHONY: marker-spacing

marker-spacing: $(COMPACT_DESIGN) $(FAST_DESIGN)
	@mkdir -p $(MARKER_DIR)
	@status=0; for level in compact:0.909 fast:$(FAST_PERIOD); do \
	  name=$${level%%:*}; period=$${level##*:}; folder=$(MARKER_DIR)/$$name-$$period; \
	  $(MAKE) --no-print-directory bench-all BENCH_DIR=$$folder BENCH_JOBS=$(THREADS) BENCH_PERIOD=$$period \
	    BENCH_RTL="$$(echo build/$$name/rtl/*.sv build/$$name/rtl/models/*.sv $(GATED_MODELS))" \
	    BENCH_CHECKS="$(MARKER_CHECKS)" > $$folder.log 2>&1; \
	  for run in $(BENCH_RUNS); do \
	    grep -q '^BENCH PASS$$' $$folder/logs/$$run.log || { echo "$$name $$run: no BENCH PASS"; status=1; }; \
	  done; \
	  widest=$$(cat $$folder/logs/*.log | awk '$$1 == "FIGURE" && $$2 == "marker_spacing_up_rows" && $$3 > m { m = $$3 } END { print m + 0 }'); \
	  echo "$$name at $$period ns: largest marker spacing in UP $$widest lane rows"; \
	  [ $$widest -gt 0 ] || status=1; \
	done; exit $$status
