# METAL REVISION TESTBENCH
# The locked testbench is copied to build/metal/tb and the REVISION checks
# are patched into the copy. The metal revision's design file names that
# copy, so the sign-off's bench, coverage, mutant and gate-level runs use it.
METAL_TB := $(METAL)/tb
METAL_TB_PATCH := eco/revision_tb.patch
METAL_DESIGN := $(METAL)/design.json

.PHONY: metal-tb

metal-tb: $(METAL_TB)/.patched

$(METAL_TB)/.patched: $(METAL_TB_PATCH) tb/bench.f $(wildcard tb/*.sv) $(wildcard tb/selftest/*.sv)
	rm -rf $(METAL_TB) && mkdir -p $(METAL)
	cp -r tb $(METAL_TB)
	patch -d $(METAL) -p1 --no-backup-if-mismatch --forward --quiet < $(METAL_TB_PATCH)
	@touch $@

$(METAL_DESIGN): design.json scripts/gated_design.py $(METAL_RTL)/.patched $(METAL_TB)/.patched $(GATED_MODELS)
	python3 scripts/gated_design.py design.json --rtl $(METAL_RTL) --tb $(METAL_TB) --bench $(GATED_MODELS) -o $@

# BENCH OF THE PATCHED RTL
# tb/bench.mk builds from tb/bench.f alone, so the build and the run loop of
# its bench-all are repeated here on the files of the patched copy. The
# configuration check and the containment check are bound in, as in
# gated-bench.
METAL_BENCH_SOURCES := $(patsubst tb/%,$(METAL_TB)/%,$(BENCH_SOURCES))
METAL_BENCH_DIR ?= $(METAL)/bench
METAL_BENCH_RTL ?=

.PHONY: metal-bench metal-bench-all metal-bench-fails-compact

$(METAL_BENCH_DIR)/verilator/V$(BENCH_TOP): $(METAL_TB)/.patched $(METAL_BENCH_RTL) $(GATED_BENCH_CHECKS)
	@mkdir -p $(METAL_BENCH_DIR)/verilator
	$(BENCH_VERILATOR) -Mdir $(METAL_BENCH_DIR)/verilator $(METAL_BENCH_RTL) $(METAL_BENCH_SOURCES) $(GATED_BENCH_CHECKS)

# make metal-bench-all METAL_BENCH_RTL="..." [METAL_BENCH_DIR=...] [BENCH_RUNS=ring]
metal-bench-all: $(METAL_BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(METAL_BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(METAL_BENCH_DIR)/logs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(METAL_BENCH_DIR)/logs/$$run.log | tail -n 1); \
	  printf '%-14s %-11s %6.2f s\n' $$run "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

metal-bench: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory metal-bench-all BENCH_JOBS=$(THREADS) METAL_BENCH_DIR=$(METAL)/bench \
	  METAL_BENCH_RTL="$$(echo $(METAL_RTL)/*.sv $(METAL_RTL)/models/*.sv)"; \
	status=$$?; grep -h '^FIGURE' $(METAL)/bench/logs/workload.log; exit $$status

# BAD INPUT
# The compact derivative's RTL (repaired and clock-gated) has no REVISION. The
# patched ring run must fail there, and its first error must be the read of
# REVISION among the reset values.
METAL_FAIL_DIR := $(METAL)/bench-compact
METAL_FAIL_MESSAGE := ERROR register 0a reads 0000, expected 0001

metal-bench-fails-compact: $(METAL_TB)/.patched $(COMPACT_RTL)/.patched
	@$(call expect_failure,$(MAKE) --no-print-directory metal-bench-all BENCH_JOBS=$(THREADS) BENCH_RUNS=ring \
	  METAL_BENCH_DIR=$(METAL_FAIL_DIR) METAL_BENCH_RTL="$$(echo $(COMPACT_RTL)/*.sv $(COMPACT_RTL)/models/*.sv)")
	@log=$(METAL_FAIL_DIR)/logs/ring.log; \
	first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$log); echo "$$first"; \
	echo "$$first" | grep -qF '$(METAL_FAIL_MESSAGE)' \
	  && ! grep -q '^BENCH PASS$$' $$log \
	  && echo "metal-bench-fails-compact: the ring run failed first on REVISION on the compact derivative's RTL, as it must"

# BAD INPUTS OF THE REVISION CHECKS
# Each patch gives the clock-gated copy a REVISION that breaks one rule: a
# register that takes writes, a write to 0x0A that also lands in
# REPLAY_TIMEOUT, a value that is one ring cycle late for the first read
# allowed after a ring reset, a ring copy of a value sent with the core's
# status (0 while the core is in reset), and a register reloaded from that
# status as the configuration is (0 after a ring reset that ends inside a
# core reset). The ring run must fail on each, first at the error given.
METAL_CASES := tests/cases/metal_revision
METAL_CASE_DIR := $(METAL)/bench-cases
METAL_CASE_ERRORS := \
  writable,register.0a.reads.ffff..expected.0001 \
  aliased,register.02.reads.ffff..expected.0100 \
  late,REVISION.read.in.the.first.cycle.allowed.after.a.ring.reset \
  status_copy,REVISION.read.during.a.core.reset.came.back.as.0000 \
  reloaded,REVISION..core.reset.asserted..read.in.the.first.cycle.allowed.after.a.ring.reset

.PHONY: metal-bench-fails-revision

# The metal revision's sign-off runs these with its other bench checks.
signoff-metal: metal-bench-fails-revision

metal-bench-fails-revision: $(METAL_TB)/.patched $(COMPACT_RTL)/.patched $(wildcard $(METAL_CASES)/*.patch)
	@status=0; for entry in $(METAL_CASE_ERRORS); do \
	  name=$${entry%%,*}; pattern=$${entry#*,}; folder=$(METAL_CASE_DIR)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(COMPACT_RTL) $$folder/rtl; \
	  if ! patch -d $$folder -p1 --no-backup-if-mismatch --forward --quiet < $(METAL_CASES)/$$name.patch; then \
	    echo "$$name: the bad input does not apply"; status=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory metal-bench-all BENCH_JOBS=$(THREADS) BENCH_RUNS=ring METAL_BENCH_DIR=$$folder \
	       METAL_BENCH_RTL="$$(echo $$folder/rtl/*.sv $$folder/rtl/models/*.sv)" > $$folder/make.log 2>&1; then \
	    echo "$$name: the ring run passed its bad input"; status=1; continue; \
	  fi; \
	  first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$folder/logs/ring.log); \
	  if echo "$$first" | grep -q "ERROR $$pattern"; then \
	    printf '%-9s failed as expected: %s\n' $$name "$${first#* ERROR }"; \
	  else \
	    printf '%-9s NOT DETECTED at its check (%s)\n' $$name "$$first"; status=1; \
	  fi; \
	done; exit $$status

# BAD INPUT OF THE BENCH
# The patched bench with the core reset of the REVISION checks cut to ten
# ring cycles, on the metal revision's RTL. The reads then no longer fall
# inside the core reset, and the ring run must stop on its own check of that.
METAL_SHORT_RESET_DIR := $(METAL)/bench-short-reset
METAL_SHORT_RESET_MESSAGE := ERROR core reset ended before the read of REVISION inside it

.PHONY: metal-bench-fails-short-reset

signoff-metal: metal-bench-fails-short-reset

metal-bench-fails-short-reset: $(METAL_TB)/.patched $(METAL_RTL)/.patched $(METAL_CASES)/short_core_reset.tb.patch
	@rm -rf $(METAL_SHORT_RESET_DIR) && mkdir -p $(METAL_SHORT_RESET_DIR)
	@cp -r $(METAL_TB) $(METAL_SHORT_RESET_DIR)/tb
	@patch -d $(METAL_SHORT_RESET_DIR) -p1 --no-backup-if-mismatch --forward --quiet < $(METAL_CASES)/short_core_reset.tb.patch
	@touch $(METAL_SHORT_RESET_DIR)/tb/.patched
	@$(call expect_failure,$(MAKE) --no-print-directory metal-bench-all BENCH_JOBS=$(THREADS) BENCH_RUNS=ring \
	  METAL_TB=$(METAL_SHORT_RESET_DIR)/tb METAL_BENCH_DIR=$(METAL_SHORT_RESET_DIR) \
	  METAL_BENCH_RTL="$$(echo $(METAL_RTL)/*.sv $(METAL_RTL)/models/*.sv)" > $(METAL_SHORT_RESET_DIR)/make.log 2>&1)
	@log=$(METAL_SHORT_RESET_DIR)/logs/ring.log; \
	first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$log); echo "$$first"; \
	echo "$$first" | grep -qF '$(METAL_SHORT_RESET_MESSAGE)' \
	  && ! grep -q '^BENCH PASS$$' $$log \
	  && echo "metal-bench-fails-short-reset: the ring run stopped on its own check of the core reset, as it must"
