# The Makefile includes this file after tools/gated.mk and eco/metal_bench.mk,
# whose variables it reads.

.PHONY: metal-bench-layout

# FOUR-STATE BENCH OF THE PATCHED COPY
# $(call metal_poppy_runs,SOURCES,FOLDER,RUNS) is gated_poppy_runs with the
# files of the patched testbench in place of tb/bench.f.
metal_poppy_runs = mkdir -p $2/logs; status=0; for run in $3; do \
	  log=$2/logs/$$run.log; start=$$(date +%s); \
	  timeout $(GATED_SIM_TIMEOUT) $(SIM) --timescale 1ns/1ps $(SIM_ARGS) --build-threads $(THREADS) $1 \
	    $(METAL_BENCH_SOURCES) $(GATED_CHECK) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-14s %-11s %6d s  exit %d\n' $$run "$$verdict" $$(( $$(date +%s) - start )) $$code; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	grep -h '^FIGURE' $2/logs/workload.log 2>/dev/null

# ROUTED NETLIST
# make metal-bench-layout [METAL_BENCH_NETLIST=...] [BENCH_RUNS=ring]
# From unknown state and without delays, as gated-bench-netlist. The
# configuration check names RTL registers, so it stays out.
METAL_BENCH_NETLIST ?= $(METAL)/$(DESIGN_NAME).v
METAL_BENCH_NETLIST_DIR ?= $(METAL)/bench-layout

metal-bench-layout: $(METAL_BENCH_NETLIST) $(GATED_CELL_MODELS) $(GATED_CHECK) $(METAL_TB)/.patched
	@echo "$(METAL_BENCH_NETLIST)"
	@$(call metal_poppy_runs,-nospecify $(METAL_BENCH_NETLIST) $(GATED_GATE_SIM_ARGS),$(METAL_BENCH_NETLIST_DIR),$(BENCH_RUNS)); exit $$status

# BAD INPUT
# The compact derivative's routed netlist has no REVISION. The ring run must
# fail there, first on the read of REVISION among the reset values.
METAL_BENCH_NETLIST_FAIL_DIR := $(METAL)/bench-layout-compact

.PHONY: metal-bench-layout-fails-compact

metal-bench-layout-fails-compact: $(COMPACT_LAYOUT_NETLIST) $(GATED_CELL_MODELS) $(GATED_CHECK) $(METAL_TB)/.patched
	@$(call metal_poppy_runs,-nospecify $(COMPACT_LAYOUT_NETLIST) $(GATED_GATE_SIM_ARGS),$(METAL_BENCH_NETLIST_FAIL_DIR),ring); \
	log=$(METAL_BENCH_NETLIST_FAIL_DIR)/logs/ring.log; \
	first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$log); echo "$$first"; \
	echo "$$first" | grep -qF '$(METAL_FAIL_MESSAGE)' \
	  && [ $$status -ne 0 ] \
	  && echo "metal-bench-layout-fails-compact: the ring run failed first on REVISION on the compact derivative's netlist, as it must"
