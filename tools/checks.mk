CHECK_SIM  ?= $(if $(SIM),$(SIM),poppy sim)
CHECK_SEED ?= 1

CHECK_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/models/*.sv))

.PHONY: bench-poppy latency latency-fails reset-check reset-check-fails

# TESTBENCH, ONE RUN
# make bench-poppy BENCH_TEST=replay BENCH_SEED=3
# The run passes only when its last line is BENCH PASS.
BENCH_POPPY_LOG = $(BENCH_DIR)/poppy/$(BENCH_TEST)-$(BENCH_SEED).log

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	$(CHECK_SIM) --timescale 1ns/1ps $(BENCH_RTL) -f tb/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_ARGS) \
	  > $(BENCH_POPPY_LOG) 2>&1; \
	status=$$?; grep -v '^- ' $(BENCH_POPPY_LOG) | tail -n 3; \
	test $$status -eq 0 && [ "$$(grep -v '^- ' $(BENCH_POPPY_LOG) | tail -n 1)" = "BENCH PASS" ]

# ACKNOWLEDGEMENT TO REPLAY
# The test reuses the testbench's link partner and port models, and probes
# the deskew output and the transmit lane FIFO writes.
CHECK_TB        := $(filter-out tb/llb_tb.sv,$(shell cat tb/bench.f))
LATENCY_DIR     := build/latency
LATENCY_SOURCES := $(CHECK_RTL) $(CHECK_TB) tests/latency/llb_latency_tb.sv
LATENCY_RUN      = $(CHECK_SIM) --timescale 1ns/1ps $(LATENCY_SOURCES) --top llb_latency_tb \
                   --seed $(CHECK_SEED) +seed=$(CHECK_SEED)

latency:
	@mkdir -p $(LATENCY_DIR)
	@$(LATENCY_RUN) > $(LATENCY_DIR)/latency.log 2>&1; \
	status=$$?; grep -E 'cycles|FIGURE|ERROR|LATENCY' $(LATENCY_DIR)/latency.log; \
	test $$status -eq 0 && grep -q '^LATENCY PASS$$' $(LATENCY_DIR)/latency.log

# With the limit at 8 cycles the same design must fail on the limit itself.
latency-fails:
	@mkdir -p $(LATENCY_DIR)
	@$(LATENCY_RUN) +limit=8 > $(LATENCY_DIR)/latency-limit8.log 2>&1; \
	grep -E 'ERROR|LATENCY' $(LATENCY_DIR)/latency-limit8.log; \
	grep -q '^LATENCY FAIL$$' $(LATENCY_DIR)/latency-limit8.log \
	  && grep -q 'over the limit of 8$$' $(LATENCY_DIR)/latency-limit8.log \
	  && echo "latency-fails: the test failed on the limit of 8 cycles, as it must"

# FOUR-STATE RESET CHECK
# The whole bridge from unknown state, with the link partner and traffic,
# through every reset alone and together, once with isp_ready held low.
RESET_CHECK_DIR := build/reset_check
RESET_CHECK_RUN  = $(CHECK_SIM) --timescale 1ns/1ps $(CHECK_RTL) $(CHECK_TB) tests/reset_check/llb_reset_check_tb.sv \
                   --top llb_reset_check_tb --seed $(CHECK_SEED) +seed=$(CHECK_SEED)

reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@$(RESET_CHECK_RUN) > $(RESET_CHECK_DIR)/reset_check.log 2>&1; \
	status=$$?; grep -E 'unknown|known|ERROR|RESET CHECK' $(RESET_CHECK_DIR)/reset_check.log; \
	test $$status -eq 0 && grep -q '^RESET CHECK PASS$$' $(RESET_CHECK_DIR)/reset_check.log

# isp_keep seen through a register without reset must fail the check.
reset-check-fails:
	@mkdir -p $(RESET_CHECK_DIR)
	@$(RESET_CHECK_RUN) +fault=isp_keep_unreset > $(RESET_CHECK_DIR)/reset_check_fault.log 2>&1; \
	grep -E 'bad input|ERROR|RESET CHECK' $(RESET_CHECK_DIR)/reset_check_fault.log | head -n 5; \
	grep -q '^RESET CHECK FAIL$$' $(RESET_CHECK_DIR)/reset_check_fault.log \
	  && grep -q 'ERROR power-on: isp_keep is' $(RESET_CHECK_DIR)/reset_check_fault.log \
	  && echo "reset-check-fails: the check failed on the unreset isp_keep, as it must"
