TX_BUILD   ?= build/tx
TX_THREADS ?= $(if $(THREADS),$(THREADS),4)
TX_SIM     ?= $(if $(SIM),$(SIM),poppy sim)
SEED       ?= 1
ASAP7_LIB  ?= /opt/orfs/flow/platforms/asap7/lib/NLDM

TX_RTL := $(REPAIR_RTL)/llb_tx_path.sv $(REPAIR_RTL)/llb_cam_in.sv $(REPAIR_RTL)/llb_tx_frame.sv $(REPAIR_RTL)/llb_tx_mux.sv \
          $(REPAIR_RTL)/llb_replay.sv $(REPAIR_RTL)/llb_link_ctrl.sv $(REPAIR_RTL)/llb_crc16_64.sv \
          $(REPAIR_RTL)/llb_sram_128x64.sv $(REPAIR_RTL)/llb_clock_gate.sv
TX_MODELS := $(REPAIR_RTL)/models/fakeregfile_128x64.sv $(REPAIR_RTL)/models/ICGx1_ASAP7_75t_L.sv

TX_CASES := framing throughput window credits credit_deficit nak timeout ack_same_cycle \
            ack_during_replay latency control restart link stale_restart nak_lane_reset

# ZERODLY: the testbench clocks and pulses take their delays from variables.
TX_VERILATOR := verilator --binary --timing -O3 -j $(TX_THREADS) --timescale 1ns/1ps \
                --x-initial unique --x-assign unique --assert -Wno-ZERODLY

.PHONY: tx-check tx-lint tx-test tx-verilator-build \
        $(addprefix poppy-tx-,$(TX_CASES)) $(addprefix verilator-tx-,$(TX_CASES))

tx-check: tx-lint tx-test
tx-test: $(addprefix poppy-tx-,$(TX_CASES)) $(addprefix verilator-tx-,$(TX_CASES))

# A run passes only with exit status 0 and its own PASS line.
$(addprefix poppy-tx-,$(TX_CASES)): poppy-tx-%: $(REPAIR_RTL)/.patched
	@mkdir -p $(TX_BUILD)
	$(TX_SIM) --timescale 1ns/1ps --seed $(SEED) --top tb_llb_tx_path $(TX_RTL) $(TX_MODELS) \
	  tests/unit/tb_llb_tx_path.sv +test=$* > $(TX_BUILD)/$*.poppy.log 2>&1; \
	status=$$?; tail -n 6 $(TX_BUILD)/$*.poppy.log; \
	test $$status -eq 0 && grep -q "^PASS tb_llb_tx_path $*$$" $(TX_BUILD)/$*.poppy.log

# One build serves every case.
TX_BINARY := $(TX_BUILD)/verilator_tb_llb_tx_path/Vtb_llb_tx_path

$(TX_BINARY): $(TX_RTL) $(TX_MODELS) tests/unit/tb_llb_tx_path.sv
	@mkdir -p $(TX_BUILD)
	$(TX_VERILATOR) --top-module tb_llb_tx_path -Mdir $(TX_BUILD)/verilator_tb_llb_tx_path \
	  $(TX_RTL) $(TX_MODELS) tests/unit/tb_llb_tx_path.sv > $(TX_BUILD)/tb_llb_tx_path.build.log 2>&1 \
	  || { tail -n 20 $(TX_BUILD)/tb_llb_tx_path.build.log; exit 1; }

tx-verilator-build: $(TX_BINARY)

$(addprefix verilator-tx-,$(TX_CASES)): verilator-tx-%: $(TX_BINARY)
	$(TX_BINARY) +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=$* > $(TX_BUILD)/$*.verilator.log 2>&1; \
	status=$$?; tail -n 6 $(TX_BUILD)/$*.verilator.log; \
	test $$status -eq 0 && grep -q "^PASS tb_llb_tx_path $*$$" $(TX_BUILD)/$*.verilator.log

# LINT
# Every transmit unit on its own, then each read by Yosys against the
# library's cells.
tx-lint: $(REPAIR_RTL)/.patched
	@set -e; for unit in llb_cam_in llb_tx_frame llb_tx_mux llb_replay llb_link_ctrl llb_tx_path; do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit $(TX_RTL) $(TX_MODELS); \
	done
	@set -e; for top in llb_cam_in llb_tx_frame llb_tx_mux llb_replay llb_link_ctrl llb_tx_path; do \
	  echo "read_slang $$top"; \
	  yosys -q -p "read_liberty -lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_LIB)/fakeregfile_128x64.lib; \
	    read_slang --top $$top $(TX_RTL); hierarchy -check; proc; check -assert"; \
	done
