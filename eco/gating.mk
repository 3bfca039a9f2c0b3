# CLOCK-GATING POWER ECO
# The frozen RTL stays as it is. The patch in eco/ is applied by make to a
# copy under build/gated/rtl, which has a design file of its own.
GATED := build/gated
GATED_RTL := $(GATED)/rtl
GATED_PATCH := eco/clock_gating.patch
GATED_DESIGN := $(GATED)/design.json

# The bench of the gated design holds a model of every gate size at the
# macros. The containment check is bound into the macro, which the sign-off
# bench may not reach, so it runs in the own bench runs below alone.
GATED_MODELS := eco/models/ICGx4_ASAP7_75t_L.sv eco/models/ICGx5_ASAP7_75t_L.sv
GATED_CHECK := eco/llb_gate_check.sv

.PHONY: gated-rtl

gated-rtl: $(GATED_DESIGN)

$(GATED_RTL)/.patched: $(GATED_PATCH) $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
	rm -rf $(GATED_RTL) && mkdir -p $(GATED)
	cp -r rtl $(GATED_RTL)
	patch -d $(GATED) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_PATCH)
	@touch $@

$(GATED_DESIGN): design.json scripts/gated_design.py $(GATED_RTL)/.patched $(GATED_MODELS)
	python3 scripts/gated_design.py design.json --rtl $(GATED_RTL) --bench $(GATED_MODELS) -o $@

# BENCH OF THE PATCHED RTL
# Every run of the locked testbench in Verilator, with the configuration
# check and the containment check bound in.
GATED_BENCH_DIR := $(GATED)/bench
GATED_BENCH_CHECKS := tb/llb_config_bound.sv $(GATED_CHECK)

.PHONY: gated-bench gated-check-fails

gated-bench: $(GATED_DESIGN)
	@$(MAKE) --no-print-directory bench-all BENCH_DIR=$(GATED_BENCH_DIR) BENCH_JOBS=$(THREADS) \
	  BENCH_RTL="$$(echo $(GATED_RTL)/*.sv $(GATED_RTL)/models/*.sv)" BENCH_CHECKS="$(GATED_BENCH_CHECKS)"; \
	status=$$?; grep -h '^FIGURE' $(GATED_BENCH_DIR)/logs/workload.log; exit $$status

# BAD INPUT
# The patch with the receive-buffer read gate enabled by the next bank, on a
# copy of its own. The workload must fail on the wrapper's containment
# assertion, or where the simulator leaves assertions out on the bound
# check, at a receive-buffer read port, and on nothing before it. The
# netlist's bad input in tools/gated.mk holds the bound check to the same.
GATED_FAIL_DIR := $(GATED)/checks
GATED_FAIL_RUN := workload
GATED_FAIL_PORT := u_rx_path\.g_buffer\[[01]\]\.u_buffer\.g_bank\[[0-3]\]\.u_sram
GATED_FAIL_MESSAGE := Assertion failed in .*$(GATED_FAIL_PORT): read access with the read clock gated off|clock gate: .*$(GATED_FAIL_PORT)\.u_macro\.u_gate_check ren_in is 1 at the core clock edge of .*, and rclk did not rise

gated-check-fails: $(GATED_PATCH) $(GATED_CHECK)
	rm -rf $(GATED_FAIL_DIR)/rtl && mkdir -p $(GATED_FAIL_DIR)
	sed "s/(read_pointer\[8:7\] == 2'(b))/(read_pointer[8:7] == 2'(b + 1))/" $(GATED_PATCH) > $(GATED_FAIL_DIR)/next_bank.patch
	! cmp -s $(GATED_PATCH) $(GATED_FAIL_DIR)/next_bank.patch
	cp -r rtl $(GATED_FAIL_DIR)/rtl
	patch -d $(GATED_FAIL_DIR) -p1 --no-backup-if-mismatch --forward --quiet < $(GATED_FAIL_DIR)/next_bank.patch
	@$(MAKE) --no-print-directory bench-all BENCH_DIR=$(GATED_FAIL_DIR) BENCH_JOBS=$(THREADS) BENCH_RUNS=$(GATED_FAIL_RUN) \
	  BENCH_RTL="$$(echo $(GATED_FAIL_DIR)/rtl/*.sv $(GATED_FAIL_DIR)/rtl/models/*.sv)" BENCH_CHECKS="$(GATED_BENCH_CHECKS)"; \
	log=$(GATED_FAIL_DIR)/logs/$(GATED_FAIL_RUN).log; \
	first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$log); echo "$$first"; \
	echo "$$first" | grep -qE "$(GATED_FAIL_MESSAGE)" \
	  && ! grep -q '^BENCH PASS$$' $$log \
	  && echo "gated-check-fails: the containment check failed on the receive-buffer read gate of the next bank, as it must"
