PHY_BUILD   ?= build/phy
PHY_THREADS ?= $(if $(THREADS),$(THREADS),4)
PHY_SIM     ?= $(if $(SIM),$(SIM),poppy sim)
SEED        ?= 1
ASAP7_LIB   ?= /opt/orfs/flow/platforms/asap7/lib/NLDM

PHY_RTL := rtl/llb_sync.sv rtl/llb_reset_sync.sv rtl/llb_clock_gate.sv \
           rtl/llb_sram_128x64.sv rtl/llb_rx_lane.sv rtl/llb_deskew_fifo.sv \
           rtl/llb_deskew.sv rtl/llb_tx_gearbox.sv rtl/llb_tx_lane_fifo.sv \
           rtl/llb_tx_lane_out.sv
PHY_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv

# The crossing tests use the synchronizer stand-in that settles late at random.
PHY_CROSSING := tests/unit/models/llb_sync.sv rtl/llb_reset_sync.sv \
                rtl/llb_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.sv

PHY_SOURCES_tb_llb_deskew_fifo := $(PHY_CROSSING) rtl/llb_deskew_fifo.sv
PHY_SOURCES_tb_llb_deskew      := $(PHY_CROSSING) rtl/llb_rx_lane.sv rtl/llb_deskew_fifo.sv rtl/llb_deskew.sv
PHY_SOURCES_tb_llb_tx_lanes    := $(PHY_CROSSING) rtl/llb_tx_gearbox.sv rtl/llb_tx_lane_fifo.sv rtl/llb_tx_lane_out.sv
PHY_SOURCES_tb_llb_reset_sync  := rtl/llb_reset_sync.sv
PHY_SOURCES_tb_llb_sram_128x64 := rtl/llb_sram_128x64.sv rtl/models/fakeregfile_128x64.sv

PHY_TESTS := tb_llb_deskew_fifo tb_llb_deskew tb_llb_tx_lanes tb_llb_reset_sync tb_llb_sram_128x64

# ZERODLY: the testbench clocks and pulses take their delays from variables.
PHY_VERILATOR := verilator --binary --timing -O3 -j $(PHY_THREADS) --timescale 1ns/1ps \
                 --x-initial unique --x-assign unique --assert -Wno-ZERODLY

.PHONY: phy-check phy-lint phy-test $(addprefix poppy-,$(PHY_TESTS)) $(addprefix verilator-,$(PHY_TESTS)) \
        test-deskew-fifo test-deskew test-tx-lanes test-reset-sync test-sram

phy-check: phy-lint phy-test
phy-test: $(addprefix poppy-,$(PHY_TESTS)) $(addprefix verilator-,$(PHY_TESTS))

test-deskew-fifo: poppy-tb_llb_deskew_fifo verilator-tb_llb_deskew_fifo
test-deskew:      poppy-tb_llb_deskew verilator-tb_llb_deskew
test-tx-lanes:    poppy-tb_llb_tx_lanes verilator-tb_llb_tx_lanes
test-reset-sync:  poppy-tb_llb_reset_sync verilator-tb_llb_reset_sync
test-sram:        poppy-tb_llb_sram_128x64 verilator-tb_llb_sram_128x64

# A run passes only with exit status 0 and its own PASS line.
$(addprefix poppy-,$(PHY_TESTS)): poppy-%:
	@mkdir -p $(PHY_BUILD)
	$(PHY_SIM) --timescale 1ns/1ps --seed $(SEED) --top $* $(PHY_SOURCES_$*) tests/unit/$*.sv > $(PHY_BUILD)/$*.poppy.log 2>&1; \
	status=$$?; tail -n 12 $(PHY_BUILD)/$*.poppy.log; \
	test $$status -eq 0 && grep -q "^PASS $*" $(PHY_BUILD)/$*.poppy.log

$(addprefix verilator-,$(PHY_TESTS)): verilator-%:
	@mkdir -p $(PHY_BUILD)
	$(PHY_VERILATOR) --top-module $* -Mdir $(PHY_BUILD)/verilator_$* $(PHY_SOURCES_$*) tests/unit/$*.sv > $(PHY_BUILD)/$*.build.log 2>&1 \
	  || { tail -n 20 $(PHY_BUILD)/$*.build.log; exit 1; }
	$(PHY_BUILD)/verilator_$*/V$* +verilator+rand+reset+2 +verilator+seed+$(SEED) > $(PHY_BUILD)/$*.verilator.log 2>&1; \
	status=$$?; tail -n 12 $(PHY_BUILD)/$*.verilator.log; \
	test $$status -eq 0 && grep -q "^PASS $*" $(PHY_BUILD)/$*.verilator.log

# LINT
# Every unit on its own, the parameterized ones at every even depth, then
# the whole set read by Yosys against the library's cells.
PHY_DEPTHS := 8 10 12 14 16 18 20 22 24

phy-lint:
	@mkdir -p $(PHY_BUILD)
	@set -e; for unit in llb_sync llb_reset_sync llb_clock_gate llb_sram_128x64 llb_rx_lane \
	    llb_tx_gearbox llb_tx_lane_fifo llb_tx_lane_out; do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit $(PHY_RTL) $(PHY_MODELS); \
	done
	@set -e; for depth in $(PHY_DEPTHS); do for unit in llb_deskew_fifo llb_deskew; do \
	  echo "lint $$unit DEPTH=$$depth"; \
	  verilator --lint-only -Wall --top-module $$unit -GDEPTH=$$depth $(PHY_RTL) $(PHY_MODELS); \
	done; done
	@set -e; for unit in ICGx1_ASAP7_75t_L fakeregfile_128x64; do \
	  echo "lint model $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit $(PHY_MODELS); \
	done
	@set -e; for top in llb_rx_lane "llb_deskew_fifo -G DEPTH=10" "llb_deskew_fifo -G DEPTH=24" "llb_deskew -G DEPTH=16" \
	    llb_tx_gearbox llb_tx_lane_fifo llb_tx_lane_out llb_reset_sync llb_sram_128x64; do \
	  echo "read_slang $$top"; \
	  yosys -q -p "read_liberty -lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB)/fakeregfile_128x64.lib; \
	    read_slang --top $$top $(PHY_RTL); hierarchy -check; proc; check -assert"; \
	done
