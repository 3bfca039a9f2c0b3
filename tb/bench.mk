# TESTBENCH OF LLB_BRIDGE
# make bench-verilator BENCH_TEST=replay BENCH_SEED=3
# make bench-all              every run in Verilator, with its wall time
# make bench-selftest         every run against the behavioural stand-in of the bridge
# make bench-selftest-faults  the stand-in with one fault at a time, each of which must fail
# The four-state simulator's rule for one run is in tools/checks.mk.

BENCH_DIR     := build/bench
BENCH_TOP     := llb_tb
BENCH_SOURCES := $(shell cat tb/bench.f)
BENCH_RTL     ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv))
BENCH_MODEL   := tb/selftest/llb_bridge.sv
BENCH_CHECKS  := tb/llb_config_bound.sv
BENCH_RUNS    ?= workload stalls replay skew backpressure resets reset_sweep restart ring burst
BENCH_TEST    ?= workload
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 0.909
BENCH_SELFTEST_PERIODS ?= 0.909 0.800
BENCH_JOBS    ?= 8
BENCH_ARGS     = +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY --top-module $(BENCH_TOP) -j $(BENCH_JOBS)

.PHONY: bench-verilator bench-all bench-selftest bench-selftest-faults

# BUILDS
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) tb/bench.f
	@mkdir -p $(BENCH_DIR)/verilator
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) -f tb/bench.f $(BENCH_CHECKS)

$(BENCH_DIR)/selftest/V$(BENCH_TOP): $(BENCH_MODEL) $(BENCH_SOURCES) $(BENCH_CHECKS) tb/bench.f
	@mkdir -p $(BENCH_DIR)/selftest
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/selftest -f tb/bench.f $(BENCH_MODEL) $(BENCH_CHECKS)

# ONE RUN
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$< $(BENCH_ARGS)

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

# The stand-in runs at the product's and the speed grade's core period.
bench-selftest: $(BENCH_DIR)/selftest/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/selftest/logs
	@status=0; for period in $(BENCH_SELFTEST_PERIODS); do for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/selftest/logs/$$run-$$period.log; \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$$period > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-14s %s  %s\n' $$run $$period "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# BAD INPUTS
# Each entry is a stand-in plusarg, a run and a pattern of the error that the
# run must report. The stand-in's defaults sit exactly on the specification's
# limits, so bench-selftest shows that no check is stricter than the limit
# and these show that none is looser.
BENCH_FAULTS := \
  reset_edges=5,skew,phy_tx_valid.is.1111.during.a.PHY.reset \
  reset_edges=5,resets,phy_tx_valid.is.1111.during.a.core.reset \
  reset_edges=5,resets,cam_ready.is.1.during.a.core.reset \
  reset_edges=5,resets,isp_valid.is.1.during.a.core.reset \
  reset_edges=5,restart,isp_..not.0.after.a.core.reset \
  reset_edges=5,reset_sweep,ring_out_valid.is.1.during.a.ring.reset \
  ring_leave_cycles=9,resets,ID.read.in.the.first.cycle.allowed \
  answer_gap_rows=0,restart,INIT.answers.*rows.apart \
  answer_gap_rows=1000000,restart,bridge.did.not.answer.an.INIT.word.received.while.UP \
  ack_latency_rows=80,burst,last.acknowledgement.left \
  ack_latency_rows=80,burst,credits.left \
  config_delay_cycles=65,ring,configuration.write.*over.the.bound.of.64 \
  config_delay_cycles=400,ring,link.enable.write.*CONTROL.0.at.*not.in.effect.at.the.lanes \
  enable_delay_rows=140,ring,link.enable.write.*CONTROL.1.at.*not.in.effect.at.the.lanes \
  config_delay_cycles=200,resets,replay.timeout.write.*not.in.effect.at.the.lanes

bench-selftest-faults: $(BENCH_DIR)/selftest/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/selftest/faults
	@status=0; for period in $(BENCH_SELFTEST_PERIODS); do for fault in $(BENCH_FAULTS); do \
	  plusarg=$${fault%%,*}; rest=$${fault#*,}; run=$${rest%%,*}; pattern=$${rest#*,}; \
	  log=$(BENCH_DIR)/selftest/faults/$$plusarg-$$run-$$period.log; \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$$period +$$plusarg > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH FAIL" ] && grep -q "ERROR $$pattern" $$log; then \
	    printf '%-24s %-12s %s  failed as expected: %s\n' $$plusarg $$run $$period "$$(grep -m 1 "ERROR $$pattern" $$log | sed 's/.*ERROR //')"; \
	  else \
	    printf '%-24s %-12s %s  NOT DETECTED (%s)\n' $$plusarg $$run $$period "$$verdict"; status=1; \
	  fi; \
	done; done; exit $$status
