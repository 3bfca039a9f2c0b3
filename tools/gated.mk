# The Makefile includes this file after eco/gating.mk, whose variables it
# reads.

.PHONY: gated-synth gated-bench-sim gated-bench-netlist gated-bench-netlist-verilator

# SYNTHESIS
# The patched copy goes through the frozen design's synthesis script. Its
# file list comes from the gated design file.
GATED_SYNTH_DIR := $(GATED)/synth
GATED_SYNTH_NETLIST := $(GATED_SYNTH_DIR)/llb_bridge.v

$(GATED_SYNTH_NETLIST): $(GATED_DESIGN) constraints/func.sdc tools/synth.tcl
	mkdir -p $(GATED_SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(GATED_DESIGN) > $(GATED_SYNTH_DIR)/files.txt
	$(SYNTH) $(GATED_SYNTH_DIR) $(GATED_SYNTH_DIR)/files.txt constraints/func.sdc DESKEW_DEPTH=$(DESKEW_DEPTH) > $(GATED_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(GATED_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(GATED_SYNTH_DIR)/synth.log

gated-synth: $(GATED_SYNTH_NETLIST)
	@cat $(GATED_SYNTH_DIR)/cell_counts.txt
	@echo "macro clock gates: $$(grep -cE '^ *ICGx[0-9]+_ASAP7_75t_L .*u_sram.*u_(wr|rd)_gate' $(GATED_SYNTH_NETLIST))"

# CELL MODELS
# Written from the slow Liberty as for the frozen netlist. The clock gates
# of every size take their models from rtl/models and eco/models.
GATED_CELL_MODELS := $(GATED_SYNTH_DIR)/cell_models.v
GATED_GATE_SIM_ARGS = $(GATED_CELL_MODELS) rtl/models/ICGx1_ASAP7_75t_L.sv $(GATED_MODELS) rtl/models/fakeregfile_128x64.sv

$(GATED_CELL_MODELS):
	mkdir -p $(GATED_SYNTH_DIR)
	gatesyn models $(addprefix --lib ,$(filter-out %fakeregfile_128x64.lib,$(EQ_LIBS))) -o $@

# FOUR-STATE BENCH
# $(call gated_poppy_runs,SOURCES,FOLDER,RUNS) runs the locked testbench on
# SOURCES once for each run, with the containment check, and prints each
# verdict and wall time, and leaves status at 1 unless every run ended with
# exit status 0 and BENCH PASS last.
GATED_SIM_TIMEOUT ?= 600

gated_poppy_runs = mkdir -p $2/logs; status=0; for run in $3; do \
	  log=$2/logs/$$run.log; start=$$(date +%s); \
	  timeout $(GATED_SIM_TIMEOUT) $(SIM) --timescale 1ns/1ps $(SIM_ARGS) --build-threads $(THREADS) $1 \
	    -f tb/bench.f $(GATED_CHECK) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-14s %-11s %6d s  exit %d\n' $$run "$$verdict" $$(( $$(date +%s) - start )) $$code; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	grep -h '^FIGURE' $2/logs/workload.log 2>/dev/null

# make gated-bench-sim [BENCH_RUNS=workload]
# The patched RTL, with the configuration check as in the Verilator runs.
gated-bench-sim: $(GATED_DESIGN)
	@$(call gated_poppy_runs,$(GATED_RTL)/*.sv $(GATED_RTL)/models/*.sv tb/llb_config_bound.sv,$(GATED)/bench-poppy,$(BENCH_RUNS)); exit $$status

# NETLIST
# make gated-bench-netlist GATED_NETLIST=build/gated/llb_bridge.v
# From unknown state and without delays. The configuration check names RTL
# registers, so it stays out.
GATED_NETLIST ?= $(GATED_SYNTH_NETLIST)
GATED_NETLIST_DIR ?= $(GATED)/bench-netlist

gated-bench-netlist: $(GATED_NETLIST) $(GATED_CELL_MODELS) $(GATED_CHECK)
	@echo "$(GATED_NETLIST)"
	@$(call gated_poppy_runs,-nospecify $(GATED_NETLIST) $(GATED_GATE_SIM_ARGS),$(GATED_NETLIST_DIR),$(BENCH_RUNS)); exit $$status

# The same runs in Verilator, two-state from zeros.
gated-bench-netlist-verilator: $(GATED_NETLIST) $(GATED_CELL_MODELS) $(GATED_CHECK)
	@echo "$(GATED_NETLIST)"
	@$(MAKE) --no-print-directory bench-all BENCH_DIR=$(GATED_NETLIST_DIR)/verilator BENCH_JOBS=$(THREADS) \
	  BENCH_RTL="$(GATED_NETLIST) $(GATED_GATE_SIM_ARGS)" BENCH_CHECKS="$(GATED_CHECK)"; \
	status=$$?; grep -h '^FIGURE' $(GATED_NETLIST_DIR)/verilator/logs/workload.log; exit $$status

# Bad input: the netlist with the read gate of receive-buffer bank 0 of
# class 0 on the enable of bank 1. The workload must fail on the containment
# check at that macro before any other error.
GATED_NETLIST_FAIL_DIR := $(GATED)/checks/netlist
GATED_FAIL_GATE := u_rx_path.g_buffer[0].u_buffer.g_bank[0].u_sram.u_rd_gate
GATED_NEXT_GATE := u_rx_path.g_buffer[0].u_buffer.g_bank[1].u_sram.u_rd_gate

.PHONY: gated-check-fails-netlist

gated-check-fails-netlist: $(GATED_NETLIST) $(GATED_CELL_MODELS) $(GATED_CHECK)
	@mkdir -p $(GATED_NETLIST_FAIL_DIR)
	awk -v bad='$(GATED_FAIL_GATE).' -v next_gate='$(GATED_NEXT_GATE).' ' \
	  FNR == NR { if ($$1 ~ /^ICGx/ && index($$0, next_gate)) found = 1; \
	              if (found && match($$0, /\.ENA\([^)]*\)/)) { enable = substr($$0, RSTART, RLENGTH); found = 0 } next } \
	  $$1 ~ /^ICGx/ && index($$0, bad) { inside = 1 } \
	  inside && sub(/\.ENA\([^)]*\)/, enable) { inside = 0; changed++ } \
	  { print } \
	  END { if (enable == "" || changed != 1) exit 1 }' \
	  $(GATED_NETLIST) $(GATED_NETLIST) > $(GATED_NETLIST_FAIL_DIR)/llb_bridge.v
	@$(call gated_poppy_runs,-nospecify $(GATED_NETLIST_FAIL_DIR)/llb_bridge.v $(GATED_GATE_SIM_ARGS),$(GATED_NETLIST_FAIL_DIR),workload); \
	log=$(GATED_NETLIST_FAIL_DIR)/logs/workload.log; \
	first=$$(grep -m 1 -E ' ERROR |ERROR:|%Error' $$log); echo "$$first"; \
	echo "$$first" | grep -qF '$(subst .u_rd_gate,.u_macro,$(GATED_FAIL_GATE)).u_gate_check ren_in is 1 at the core clock edge of' \
	  && echo "$$first" | grep -q 'and rclk did not rise' \
	  && [ $$status -ne 0 ] \
	  && echo "gated-check-fails-netlist: the containment check failed on the read gate moved to bank 1's enable, as it must"

# EQUIVALENCE
# The patched copy's synthesized netlist against the patched RTL, as the
# frozen netlist is checked, because its synthesis self-check only
# simulates one step.
.PHONY: gated-eq

gated-eq: $(GATED_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(GATED_SYNTH_NETLIST) EQ_STAGES=$(GATED_SYNTH_DIR)/stages EQ_DIR=build/eq-gated \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATED_DESIGN))"
