# TESTBENCH OF LLB_BRIDGE
# make bench-verilator BENCH_TEST=replay BENCH_SEED=3
# make bench-poppy BENCH_TEST=replay BENCH_SEED=3
# make bench-all           every run in Verilator, with its wall time
# make bench-selftest      every run against the behavioural stand-in of the bridge

BENCH_DIR     := build/bench
BENCH_TOP     := llb_tb
BENCH_SOURCES := $(shell cat tb/bench.f)
BENCH_RTL     ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv))
BENCH_MODEL   := tb/selftest/llb_bridge.sv
BENCH_RUNS    ?= workload stalls replay skew backpressure resets reset_sweep restart ring burst
BENCH_TEST    ?= workload
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 0.909
BENCH_JOBS    ?= 8
BENCH_ARGS     = +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY --top-module $(BENCH_TOP) -j $(BENCH_JOBS)

.PHONY: bench-verilator bench-poppy bench-all bench-selftest

# BUILDS
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.f
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) -f tb/bench.f

$(BENCH_DIR)/selftest/V$(BENCH_TOP): $(BENCH_MODEL) $(BENCH_SOURCES) tb/bench.f
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/selftest -f tb/bench.f $(BENCH_MODEL)

# ONE RUN
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$< $(BENCH_ARGS)

bench-poppy:
	poppy sim --timescale 1ns/1ps $(BENCH_RTL) -f tb/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_ARGS)

# EVERY RUN
# A run passes only when its last line is BENCH PASS.
bench-all: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -n 1); \
	  printf '%-14s %-11s %6.2f s\n' $$run "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-selftest: $(BENCH_DIR)/selftest/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/selftest/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/selftest/logs/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/selftest/logs/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status
