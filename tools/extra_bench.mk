# EXTRA TESTBENCH OF THE TOP
# tests/extra/llb_stream_tb.sv, one run per case, in Verilator as the
# sign-off builds it and in the four-state simulator. EXTRA_DESIGN names the
# design file whose RTL is run, and the core period is that of its first
# clock unless EXTRA_PERIOD is given:
#   make extra-bench EXTRA_DESIGN=build/fast/design.json EXTRA_DIR=build/extra-bench/fast
#   make extra-bench EXTRA_DESIGN=build/fast/design.json EXTRA_PERIOD=0.909 EXTRA_DIR=build/extra-bench/fast-0.909
# The Makefile includes this file after eco/compact.mk and eco/gating.mk,
# whose variables it reads.
EXTRA_DESIGN ?= $(COMPACT_DESIGN)
EXTRA_DIR    ?= build/extra-bench/compact
EXTRA_PERIOD ?=
EXTRA_CASES  ?= stream init_answer phy_reset
EXTRA_TOP    := llb_stream_tb
EXTRA_TB     := tests/extra/llb_stream_tb.sv
EXTRA_MACROS ?= rtl/models/fakeregfile_128x64.sv
EXTRA_SIM    ?= $(if $(SIM),$(SIM),poppy sim)
EXTRA_TIMEOUT ?= 300

EXTRA_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   --top-module $(EXTRA_TOP) -j $(THREADS)

# The RTL files of a design file, the cell models among its bench files,
# then the macro models
extra_sources = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if "/models/" in f]))' $1) $(EXTRA_MACROS)

extra_period = $(if $(EXTRA_PERIOD),$(EXTRA_PERIOD),$$(python3 -c 'import json, sys; \
  print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $1))

# $(call extra_runs,DESIGN,FOLDER) builds the testbench on DESIGN in
# Verilator and runs every case in both simulators, printing each verdict
# with its wall time. status stays 0 only when every run ended with exit
# status 0 and BENCH PASS last.
extra_runs = mkdir -p $2/logs; sources="$(call extra_sources,$1)"; period=$(call extra_period,$1); \
	test -n "$$period" || { echo "no core period in $1"; exit 1; }; \
	echo "$1, core period $$period ns"; \
	$(EXTRA_VERILATOR) -Mdir $2/verilator $$sources $(EXTRA_TB) > $2/verilator.log 2>&1 \
	  || { grep -m 10 '%Error' $2/verilator.log; echo "verilator build failed, see $2/verilator.log"; exit 1; }; \
	status=0; for case in $(EXTRA_CASES); do \
	  log=$2/logs/$$case-verilator.log; start=$$(date +%s.%N); \
	  timeout $(EXTRA_TIMEOUT) $2/verilator/V$(EXTRA_TOP) +case=$$case +period_ns=$$period > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-12s verilator %-11s %6.2f s  exit %d\n' $$case "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc) $$code; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  log=$2/logs/$$case-poppy.log; start=$$(date +%s.%N); \
	  timeout $(EXTRA_TIMEOUT) $(EXTRA_SIM) --timescale 1ns/1ps $(SIM_ARGS) --seed 1 --top $(EXTRA_TOP) $$sources $(EXTRA_TB) \
	    +case=$$case +period_ns=$$period > $$log 2>&1; code=$$?; \
	  verdict=$$(tail -n 1 $$log); \
	  printf '%-12s poppy     %-11s %6.2f s  exit %d\n' $$case "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc) $$code; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done

.PHONY: extra-bench extra-bench-fails

extra-bench: $(EXTRA_DESIGN)
	@$(call extra_runs,$(EXTRA_DESIGN),$(EXTRA_DIR)); exit $$status

# BAD INPUTS
# Two mutants of the compact derivative's RTL, each on a copy of its own.
# lane_fifo: the clock-gate enable of entry 0 in lane 3's transmit lane FIFO
# ignores write_accept, so that entry is written while the FIFO is full.
# It shows only when the reader starts late on a full FIFO, which the
# phy_reset case brings about, and must fail there on a word of a frame
# continued after a PHY reset.
# up_entry: any good word with partner seen set counts as reaching UP, so
# an INIT word received in UP replays the outstanding frames. After the
# partner's first INIT word in UP, the init_answer case must report a frame
# out of order. Each copy must fail in both simulators.
EXTRA_FAIL_DIR := build/extra-bench/fails

EXTRA_LANE_FIFO_CASE    := phy_reset
EXTRA_LANE_FIFO_MESSAGE := continued after a PHY reset: payload word
EXTRA_UP_ENTRY_CASE     := init_answer
EXTRA_UP_ENTRY_AFTER    := first INIT word with partner seen set sent
EXTRA_UP_ENTRY_MESSAGE  := out of order or replayed

extra-bench-fails: $(COMPACT_DESIGN)
	rm -rf $(EXTRA_FAIL_DIR) && mkdir -p $(EXTRA_FAIL_DIR)/lane_fifo $(EXTRA_FAIL_DIR)/up_entry
	cp -r $(COMPACT_RTL) $(EXTRA_FAIL_DIR)/lane_fifo/rtl
	sed -i -e 's/^module llb_tx_lane_fifo (/module llb_tx_lane_fifo #(parameter int LANE = 0) (/' \
	  -e "71s/(write_accept & (write_count\[2:0\] == 3'(e)))/(((LANE == 3 \&\& e == 0) ? 1'b1 : write_accept) \& (write_count[2:0] == 3'(e)))/" \
	  $(EXTRA_FAIL_DIR)/lane_fifo/rtl/llb_tx_lane_fifo.sv
	sed -i 's/^    llb_tx_lane_fifo u_tx_lane_fifo (/    llb_tx_lane_fifo #(.LANE(lane)) u_tx_lane_fifo (/' $(EXTRA_FAIL_DIR)/lane_fifo/rtl/llb_bridge.sv
	grep -q "((LANE == 3 && e == 0) ? 1'b1 : write_accept)" $(EXTRA_FAIL_DIR)/lane_fifo/rtl/llb_tx_lane_fifo.sv
	grep -q 'llb_tx_lane_fifo #(.LANE(lane)) u_tx_lane_fifo' $(EXTRA_FAIL_DIR)/lane_fifo/rtl/llb_bridge.sv
	cp -r $(COMPACT_RTL) $(EXTRA_FAIL_DIR)/up_entry/rtl
	sed -i "98s/up_entry      = in_init & init_word & word_partner_seen/up_entry      = 1'b1 \& word_partner_seen/" \
	  $(EXTRA_FAIL_DIR)/up_entry/rtl/llb_link_ctrl.sv
	grep -q "up_entry      = 1'b1 & word_partner_seen & ~word_restart & ~restart;" $(EXTRA_FAIL_DIR)/up_entry/rtl/llb_link_ctrl.sv
	for copy in lane_fifo up_entry; do \
	  python3 scripts/gated_design.py design.json --rtl $(EXTRA_FAIL_DIR)/$$copy/rtl --bench $(GATED_MODELS) \
	    -o $(EXTRA_FAIL_DIR)/$$copy/design.json || exit 1; \
	done
	@status=0; \
	if $(MAKE) --no-print-directory extra-bench EXTRA_DESIGN=$(EXTRA_FAIL_DIR)/lane_fifo/design.json \
	  EXTRA_DIR=$(EXTRA_FAIL_DIR)/lane_fifo EXTRA_CASES=$(EXTRA_LANE_FIFO_CASE) EXTRA_PERIOD=$(EXTRA_PERIOD); then \
	  echo "lane_fifo: passed"; status=1; \
	fi; \
	for simulator in verilator poppy; do \
	  log=$(EXTRA_FAIL_DIR)/lane_fifo/logs/$(EXTRA_LANE_FIFO_CASE)-$$simulator.log; \
	  first=$$(grep -m 1 '^ERROR' $$log); echo "lane_fifo $$simulator: $$first"; \
	  echo "$$first" | grep -q "$(EXTRA_LANE_FIFO_MESSAGE)" && grep -q '^BENCH FAIL$$' $$log || status=1; \
	done; \
	if $(MAKE) --no-print-directory extra-bench EXTRA_DESIGN=$(EXTRA_FAIL_DIR)/up_entry/design.json \
	  EXTRA_DIR=$(EXTRA_FAIL_DIR)/up_entry EXTRA_CASES=$(EXTRA_UP_ENTRY_CASE) EXTRA_PERIOD=$(EXTRA_PERIOD); then \
	  echo "up_entry: passed"; status=1; \
	fi; \
	for simulator in verilator poppy; do \
	  log=$(EXTRA_FAIL_DIR)/up_entry/logs/$(EXTRA_UP_ENTRY_CASE)-$$simulator.log; \
	  first=$$(sed -n '/$(EXTRA_UP_ENTRY_AFTER)/,$$p' $$log | grep -m 1 '^ERROR'); echo "up_entry $$simulator: $$first"; \
	  echo "$$first" | grep -q "$(EXTRA_UP_ENTRY_MESSAGE)" && grep -q '^BENCH FAIL$$' $$log || status=1; \
	done; \
	test $$status -eq 0 && echo "extra-bench-fails: both mutants failed with their own error, as they must"
