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
	$(CHECK_SIM) --timescale 1ns/1ps $(BENCH_RTL) -f tb/bench.f $(BENCH_CHECKS) --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_ARGS) \
	  > $(BENCH_POPPY_LOG) 2>&1; \
	status=$$?; grep -v '^- ' $(BENCH_POPPY_LOG) | tail -n 3; \
	test $$status -eq 0 && [ "$$(grep -v '^- ' $(BENCH_POPPY_LOG) | tail -n 1)" = "BENCH PASS" ]

# ACKNOWLEDGEMENT TO REPLAY
# The test reuses the testbench's link partner and port models, and probes
# the deskew output and the transmit lane FIFO writes.
CHECK_TB        := $(filter-out tb/llb_tb.sv,$(shell cat tb/bench.f))
LATENCY_DIR     := build/latency
LATENCY_RTL     ?= $(CHECK_RTL)
LATENCY_PERIOD  ?= 0.909

# $(call latency_run,RTL,PERIOD)
latency_run      = $(CHECK_SIM) --timescale 1ns/1ps $1 $(CHECK_TB) tests/latency/llb_latency_tb.sv --top llb_latency_tb \
                   --seed $(CHECK_SEED) +seed=$(CHECK_SEED) +period_ns=$2
LATENCY_RUN      = $(call latency_run,$(LATENCY_RTL),$(LATENCY_PERIOD))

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

# PATCHED COPIES
# The RTL of a design file, with the models in the folder beside it.
latency_design_rtl = python3 -c 'import glob, json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
                       print(" ".join(files + sorted(glob.glob(os.path.join(os.path.dirname(files[0]), "models", "*.sv")))))' $1

# $(call latency_check,RTL,PERIOD,LOG) runs the test at the limit of 11 cycles.
latency_check = $(call latency_run,$1,$2) > $3 2>&1; \
                status=$$?; echo "core period $2 ns: $$(grep -E '^FIGURE|^LATENCY' $3 | tr '\n' ' ')"; \
                grep -E ' ERROR |worst ' $3; grep -q '^LATENCY' $3 || tail -n 5 $3; \
                test $$status -eq 0 && grep -q '^LATENCY PASS$$' $3

.PHONY: latency-gated-800 latency-pacing-fails latency-fast

latency-gated-800:
	@$(MAKE) --no-print-directory $(GATED_DESIGN)
	@mkdir -p $(LATENCY_DIR)
	@rtl="$$($(call latency_design_rtl,$(GATED_DESIGN)))" && \
	$(call latency_check,$$rtl,0.800,$(LATENCY_DIR)/gated-800.log)

# Idle filler fills the transmit lane FIFOs of the gated copy at 0.800 ns,
# and the replayed header then waits one lane slot behind a filler row.
# That copy must fail a limit of 9 cycles at 0.800 ns and meet it at 0.909 ns.
latency-pacing-fails:
	@$(MAKE) --no-print-directory $(GATED_DESIGN)
	@mkdir -p $(LATENCY_DIR)
	@rtl="$$($(call latency_design_rtl,$(GATED_DESIGN)))" && \
	$(call latency_run,$$rtl,0.800) +limit=9 > $(LATENCY_DIR)/gated-800-limit9.log 2>&1; \
	$(call latency_run,$$rtl,0.909) +limit=9 > $(LATENCY_DIR)/gated-909-limit9.log 2>&1; \
	grep -E 'ERROR|^FIGURE|^LATENCY' $(LATENCY_DIR)/gated-800-limit9.log $(LATENCY_DIR)/gated-909-limit9.log; \
	grep -q '^LATENCY FAIL$$' $(LATENCY_DIR)/gated-800-limit9.log \
	  && grep -q 'over the limit of 9$$' $(LATENCY_DIR)/gated-800-limit9.log \
	  && grep -q '^LATENCY PASS$$' $(LATENCY_DIR)/gated-909-limit9.log \
	  && echo "latency-pacing-fails: the gated copy failed the limit of 9 cycles at 0.800 ns and met it at 0.909 ns, as it must"

# The speed grade at both core periods. LATENCY_RTL given on the command
# line stands in for the speed grade's design file.
latency-fast:
	@mkdir -p $(LATENCY_DIR)
	@$(if $(filter command line,$(origin LATENCY_RTL)),rtl="$(LATENCY_RTL)", \
	  test -n "$(FAST_DESIGN)" || { echo "latency-fast: FAST_DESIGN is not set"; exit 1; }; \
	  $(MAKE) --no-print-directory $(FAST_DESIGN) && rtl="$$($(call latency_design_rtl,$(FAST_DESIGN)))") && \
	start=$$(date +%s) && \
	{ $(call latency_check,$$rtl,0.800,$(LATENCY_DIR)/fast-800.log); } && \
	{ $(call latency_check,$$rtl,0.909,$(LATENCY_DIR)/fast-909.log); } && \
	echo "latency-fast: passed at 0.800 and 0.909 ns in $$(( $$(date +%s) - start )) s"

# FOUR-STATE RESET CHECK
# The whole bridge from unknown state, with the link partner and traffic,
# through every reset alone and together, once with isp_ready held low.
# The core period comes from the level's functional constraints, in ps
# there and in ns in the bench.
RESET_CHECK_DIR := build/reset_check
RESET_CHECK_SDC ?= constraints/func.sdc
RESET_CHECK_PERIOD = $(shell awk '$$1 == "create_clock" && / -name core_clk / \
                       { for (i = 1; i < NF; i++) if ($$i == "-period") printf "%.3f", $$(i + 1) / 1000 }' $(RESET_CHECK_SDC))
RESET_CHECK_RUN  = $(CHECK_SIM) --timescale 1ns/1ps $(CHECK_RTL) $(CHECK_TB) tests/reset_check/llb_reset_check_tb.sv \
                   --top llb_reset_check_tb --seed $(CHECK_SEED) +seed=$(CHECK_SEED) +period_ns=$(RESET_CHECK_PERIOD)

reset-check:
	@test -n "$(RESET_CHECK_PERIOD)" || { echo "reset-check: no core_clk period in $(RESET_CHECK_SDC)"; exit 1; }
	@mkdir -p $(RESET_CHECK_DIR)
	@$(RESET_CHECK_RUN) > $(RESET_CHECK_DIR)/reset_check.log 2>&1; \
	status=$$?; grep -E 'core period|unknown|known|ERROR|RESET CHECK' $(RESET_CHECK_DIR)/reset_check.log; \
	test $$status -eq 0 && grep -q '^RESET CHECK PASS$$' $(RESET_CHECK_DIR)/reset_check.log

# isp_keep seen through a register without reset must fail the check.
reset-check-fails:
	@mkdir -p $(RESET_CHECK_DIR)
	@$(RESET_CHECK_RUN) +fault=isp_keep_unreset > $(RESET_CHECK_DIR)/reset_check_fault.log 2>&1; \
	grep -E 'bad input|ERROR|RESET CHECK' $(RESET_CHECK_DIR)/reset_check_fault.log | head -n 5; \
	grep -q '^RESET CHECK FAIL$$' $(RESET_CHECK_DIR)/reset_check_fault.log \
	  && grep -q 'ERROR power-on: isp_keep is' $(RESET_CHECK_DIR)/reset_check_fault.log \
	  && echo "reset-check-fails: the check failed on the unreset isp_keep, as it must"

# SCAN SHIFT
# Every chain of the routed netlist shifts its own random sequence and then
# the flush pattern, with scan_en and test_mode high and the resets released.
# The chain lengths come from the tree stage's chains file, and each
# chain's polarity from the inverting stages on its path in the netlist.
SCAN_NETLIST ?= $(FLOW)/$(DESIGN_NAME).v
SCAN_CHAINS  ?= $(FLOW)/scan_chains_final.txt
SCAN_DIR     ?= build/scan
SCAN_TIMEOUT ?= 1800
SCAN_BENCH   := tests/scan/llb_scan_shift_tb.sv

# $(call scan_shift_run,NETLIST,CHAINS,FOLDER) leaves FOLDER/scan_shift.log.
scan_shift_run = python3 scripts/scan_chain_include.py --netlist $1 --chains $2 --models $(GATE_SIM_ARGS) \
                   -o $3/scan_chains.svh > $3/scan_shift.log 2>&1 \
                 && timeout $(SCAN_TIMEOUT) $(CHECK_SIM) --timescale 1ns/1ps -nospecify $(SIM_ARGS) -I $3 \
                   $1 $(GATE_SIM_ARGS) $(SCAN_BENCH) --top llb_scan_shift_tb --seed $(CHECK_SEED) \
                   +seed=$(CHECK_SEED) >> $3/scan_shift.log 2>&1

.PHONY: scan-shift scan-shift-fails

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); $(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)); \
	status=$$?; grep -E '^(scan chain|chain |ERROR|SCAN SHIFT|[0-9]+ shift cycles)' $(SCAN_DIR)/scan_shift.log; \
	echo "scan-shift: $(SCAN_NETLIST), $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/scan_shift.log \
	  && ! grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/scan_shift.log

# Bad input: the routed netlist with the scan inputs of two flops on
# different chains swapped, and a chains file that adds one flop to the
# length of the ring chain. Exactly those three chains must fail, each on
# its own cause.
SCAN_FAULT_DIR := $(SCAN_DIR)/fails
SCAN_SWAP      := 2:120 9:60

scan-shift-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/scan/swap_scan_inputs.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --swap $(SCAN_SWAP) -o $(SCAN_FAULT_DIR)/llb_bridge.v
	awk '$$1 == "chain" && $$2 == 31 { $$4 = $$4 + 1 } { print }' $(SCAN_CHAINS) > $(SCAN_FAULT_DIR)/scan_chains.txt
	@$(call scan_shift_run,$(SCAN_FAULT_DIR)/llb_bridge.v,$(SCAN_FAULT_DIR)/scan_chains.txt,$(SCAN_FAULT_DIR)); \
	grep -E 'FAIL|ERROR' $(SCAN_FAULT_DIR)/scan_shift.log; \
	log=$(SCAN_FAULT_DIR)/scan_shift.log; \
	grep -q '^SCAN SHIFT FAIL$$' $$log \
	  && [ $$(grep -c '^chain .*, FAIL: ' $$log) -eq 3 ] \
	  && [ $$(grep -c '^chain .* bits PASS$$' $$log) -eq 29 ] \
	  && grep -q '^chain  2 .* FAIL: .*scan_out\[2\] follows scan_in\[9\] at ' $$log \
	  && grep -q '^chain  9 .* FAIL: .*scan_out\[9\] follows scan_in\[2\] at ' $$log \
	  && grep -q '^chain 31 .* FAIL: .*scan_out\[31\] follows scan_in\[31\] at [0-9]* cycles.*lists [0-9]* flops for a length of ' $$log \
	  && echo "scan-shift-fails: the check failed on the swapped scan inputs and the wrong length, as it must"
