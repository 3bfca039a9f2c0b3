# DIRECTED LINK-LAYER TESTS
# In the four-state simulator, on the repaired copy of the RTL. DIRECTED_RTL
# names the folder that holds the RTL and its models, so other copies can be
# run the same way. Every test must fail on the frozen RTL, the NAK
# departure test and the nak_in_lanes case also on the link-layer repair
# alone, and the NAK withdrawal test with the nak_withdraw and answer_take
# cases also on the first two patches.
DIRECTED_RTL   ?= $(REPAIR_RTL)
DIRECTED_BUILD ?= build/directed
DIRECTED_SIM   ?= $(if $(SIM),$(SIM),poppy sim)
SEED           ?= 1

DIRECTED_BRIDGE = $(sort $(wildcard $(DIRECTED_RTL)/*.sv)) $(sort $(wildcard $(DIRECTED_RTL)/models/*.sv)) $(DIRECTED_MODELS)
DIRECTED_CORE   = $(addprefix $(DIRECTED_RTL)/, \
                    llb_crc16_64.sv llb_clock_gate.sv llb_sram_128x64.sv llb_deskew.sv \
                    llb_rx_gearbox.sv llb_rx_frame.sv llb_rx_buffer.sv llb_isp_out.sv llb_rx_path.sv \
                    llb_cam_in.sv llb_tx_frame.sv llb_tx_mux.sv llb_replay.sv llb_link_ctrl.sv llb_tx_path.sv \
                    models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.sv)

DIRECTED_LEAVE_UP_CASES := frame_phy_reset init_phy_reset init_frame_end
DIRECTED_CORE_CASES     := frame_end nak_exit restart_fields nak_phy_reset nak_in_lanes nak_withdraw answer_take
DIRECTED_TESTS          := directed-config-resets $(addprefix directed-leave-up-,$(DIRECTED_LEAVE_UP_CASES)) \
                           $(addprefix directed-core-,$(DIRECTED_CORE_CASES)) directed-nak-departure \
                           directed-nak-withdraw

.PHONY: directed directed-fails directed-first-fails directed-second-fails $(DIRECTED_TESTS)

# The NAK departure and withdrawal tests also run on the speed grade's copy
# (tools/fast.mk).
directed: $(DIRECTED_TESTS) directed-nak-departure-fast directed-nak-withdraw-fast

# A run passes only with exit status 0 and its own PASS line.
directed-config-resets: $(if $(filter $(REPAIR_RTL),$(DIRECTED_RTL)),$(REPAIR_RTL)/.patched)
	@mkdir -p $(DIRECTED_BUILD)
	@test -f $(DIRECTED_RTL)/llb_bridge.sv || { echo "FAIL llb_config_resets_tb: no $(DIRECTED_RTL)/llb_bridge.sv"; exit 1; }
	$(DIRECTED_SIM) --timescale 1ns/1ps --seed $(SEED) --top llb_config_resets_tb $(DIRECTED_BRIDGE) \
	  tests/directed/llb_config_resets_tb.sv > $(DIRECTED_BUILD)/config_resets.log 2>&1; \
	status=$$?; grep -m 5 "^FAIL" $(DIRECTED_BUILD)/config_resets.log; tail -n 3 $(DIRECTED_BUILD)/config_resets.log; \
	test $$status -eq 0 && grep -q "^PASS llb_config_resets_tb$$" $(DIRECTED_BUILD)/config_resets.log

$(addprefix directed-leave-up-,$(DIRECTED_LEAVE_UP_CASES)): directed-leave-up-%: \
  $(if $(filter $(REPAIR_RTL),$(DIRECTED_RTL)),$(REPAIR_RTL)/.patched)
	@mkdir -p $(DIRECTED_BUILD)
	@test -f $(DIRECTED_RTL)/llb_bridge.sv || { echo "FAIL llb_leave_up_tb $*: no $(DIRECTED_RTL)/llb_bridge.sv"; exit 1; }
	$(DIRECTED_SIM) --timescale 1ns/1ps --seed $(SEED) --top llb_leave_up_tb $(DIRECTED_BRIDGE) \
	  tests/directed/llb_leave_up_tb.sv +case=$* > $(DIRECTED_BUILD)/leave_up_$*.log 2>&1; \
	status=$$?; grep -m 5 "^FAIL" $(DIRECTED_BUILD)/leave_up_$*.log; tail -n 3 $(DIRECTED_BUILD)/leave_up_$*.log; \
	test $$status -eq 0 && grep -q "^PASS llb_leave_up_tb $*$$" $(DIRECTED_BUILD)/leave_up_$*.log

$(addprefix directed-core-,$(DIRECTED_CORE_CASES)): directed-core-%: \
  $(if $(filter $(REPAIR_RTL),$(DIRECTED_RTL)),$(REPAIR_RTL)/.patched)
	@mkdir -p $(DIRECTED_BUILD)
	$(DIRECTED_SIM) --timescale 1ns/1ps --seed $(SEED) --top tb_llb_link_core $(DIRECTED_CORE) tests/unit/tb_llb_link_core.sv \
	  +test=$* > $(DIRECTED_BUILD)/core_$*.log 2>&1; \
	status=$$?; grep -E "^(ERROR|FAIL)" $(DIRECTED_BUILD)/core_$*.log | head -n 20; tail -n 3 $(DIRECTED_BUILD)/core_$*.log; \
	test $$status -eq 0 && grep -q "^PASS tb_llb_link_core $*$$" $(DIRECTED_BUILD)/core_$*.log

# NAK DEPARTURE
# NAK_PERIOD is the core clock period in ns. At 0.800 the product RTL runs
# at the speed grade's period, without its filler pacing.
NAK_PERIOD ?= 0.909

directed-nak-departure: $(if $(filter $(REPAIR_RTL),$(DIRECTED_RTL)),$(REPAIR_RTL)/.patched)
	@mkdir -p $(DIRECTED_BUILD)
	@test -f $(DIRECTED_RTL)/llb_bridge.sv || { echo "FAIL llb_nak_departure_tb: no $(DIRECTED_RTL)/llb_bridge.sv"; exit 1; }
	$(DIRECTED_SIM) --timescale 1ns/1ps --seed $(SEED) --top llb_nak_departure_tb $(DIRECTED_BRIDGE) \
	  tests/directed/llb_nak_departure_tb.sv +period_ns=$(NAK_PERIOD) > $(DIRECTED_BUILD)/nak_departure.log 2>&1; \
	status=$$?; grep -m 5 "^FAIL" $(DIRECTED_BUILD)/nak_departure.log; tail -n 5 $(DIRECTED_BUILD)/nak_departure.log; \
	test $$status -eq 0 && grep -q "^PASS llb_nak_departure_tb$$" $(DIRECTED_BUILD)/nak_departure.log

# NAK WITHDRAWAL
# At NAK_PERIOD, like the departure test.
directed-nak-withdraw: $(if $(filter $(REPAIR_RTL),$(DIRECTED_RTL)),$(REPAIR_RTL)/.patched)
	@mkdir -p $(DIRECTED_BUILD)
	@test -f $(DIRECTED_RTL)/llb_bridge.sv || { echo "FAIL llb_nak_withdraw_tb: no $(DIRECTED_RTL)/llb_bridge.sv"; exit 1; }
	$(DIRECTED_SIM) --timescale 1ns/1ps --seed $(SEED) --top llb_nak_withdraw_tb $(DIRECTED_BRIDGE) \
	  tests/directed/llb_nak_withdraw_tb.sv +period_ns=$(NAK_PERIOD) > $(DIRECTED_BUILD)/nak_withdraw.log 2>&1; \
	status=$$?; grep -m 5 "^FAIL" $(DIRECTED_BUILD)/nak_withdraw.log; tail -n 5 $(DIRECTED_BUILD)/nak_withdraw.log; \
	test $$status -eq 0 && grep -q "^PASS llb_nak_withdraw_tb$$" $(DIRECTED_BUILD)/nak_withdraw.log

# BAD INPUT
# The frozen RTL carries every defect that the repair mends, so each test
# must fail there, each with a FAIL or ERROR line of its own.
directed-fails:
	@status=0; for test in $(DIRECTED_TESTS); do \
	  if $(MAKE) --no-print-directory $$test DIRECTED_RTL=rtl DIRECTED_BUILD=build/directed-frozen > build/directed-frozen-$$test.log 2>&1; then \
	    echo "$$test passed on the frozen RTL"; status=1; \
	  elif grep -qE '^(ERROR|FAIL)' build/directed-frozen-$$test.log; then \
	    echo "$$test: $$(grep -m 1 -E '^(ERROR|FAIL)' build/directed-frozen-$$test.log | cut -c 1-160)"; \
	  else \
	    echo "$$test stopped without a FAIL line on the frozen RTL"; tail -n 5 build/directed-frozen-$$test.log; status=1; \
	  fi; \
	done; test $$status -eq 0 && echo "directed-fails: every directed test failed on the frozen RTL, as it must"

# Release 1.6 carried the link-layer repair alone, which counts a NAK once
# its row is in the lane FIFOs, so the NAK departure test and the
# nak_in_lanes case must fail there.
DIRECTED_FIRST_TESTS := directed-nak-departure directed-core-nak_in_lanes

directed-first-fails: $(FIRST_REPAIR_RTL)/.patched
	@status=0; for test in $(DIRECTED_FIRST_TESTS); do \
	  if $(MAKE) --no-print-directory $$test DIRECTED_RTL=$(FIRST_REPAIR_RTL) \
	       DIRECTED_BUILD=build/directed-first > build/directed-first-$$test.log 2>&1; then \
	    echo "$$test passed on $(FIRST_REPAIR_RTL)"; status=1; \
	  elif grep -qE '^(ERROR|FAIL)' build/directed-first-$$test.log; then \
	    echo "$$test: $$(grep -m 1 -E '^(ERROR|FAIL)' build/directed-first-$$test.log | cut -c 1-200)"; \
	  else \
	    echo "$$test stopped without a FAIL line on $(FIRST_REPAIR_RTL)"; tail -n 5 build/directed-first-$$test.log; status=1; \
	  fi; \
	done; test $$status -eq 0 && echo "directed-first-fails: every test failed on $(FIRST_REPAIR_RTL), as it must"

# Release 1.7 carried the first two patches. A control word built in the
# cycle of a store still took the withdrawn NAK, and an INIT word that
# arrived as an answer was taken raised a second answer, so the NAK
# withdrawal test and the nak_withdraw and answer_take cases must fail
# there.
DIRECTED_SECOND_TESTS := directed-nak-withdraw directed-core-nak_withdraw directed-core-answer_take

directed-second-fails: $(SECOND_REPAIR_RTL)/.patched
	@status=0; for test in $(DIRECTED_SECOND_TESTS); do \
	  if $(MAKE) --no-print-directory $$test DIRECTED_RTL=$(SECOND_REPAIR_RTL) \
	       DIRECTED_BUILD=build/directed-second > build/directed-second-$$test.log 2>&1; then \
	    echo "$$test passed on $(SECOND_REPAIR_RTL)"; status=1; \
	  elif grep -qE '^(ERROR|FAIL)' build/directed-second-$$test.log; then \
	    echo "$$test: $$(grep -m 1 -E '^(ERROR|FAIL)' build/directed-second-$$test.log | cut -c 1-200)"; \
	  else \
	    echo "$$test stopped without a FAIL line on $(SECOND_REPAIR_RTL)"; tail -n 5 build/directed-second-$$test.log; status=1; \
	  fi; \
	done; test $$status -eq 0 && echo "directed-second-fails: every test failed on $(SECOND_REPAIR_RTL), as it must"
