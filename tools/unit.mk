# Unit tests of the receive path, the CRC and the registers, in the
# four-state simulator, on the repaired copy of the RTL. The lane-side and
# transmit tests have their own includes.
UNIT_BUILD ?= build/unit
UNIT_SIM   ?= $(if $(SIM),$(SIM),poppy sim)
SEED       ?= 1

UNIT_MODELS := $(REPAIR_RTL)/models/ICGx1_ASAP7_75t_L.sv $(REPAIR_RTL)/models/fakeregfile_128x64.sv

UNIT_SOURCES_tb_llb_crc16_64 := $(REPAIR_RTL)/llb_crc16_64.sv
UNIT_SOURCES_tb_llb_rx_path  := $(REPAIR_RTL)/llb_crc16_64.sv $(REPAIR_RTL)/llb_rx_gearbox.sv $(REPAIR_RTL)/llb_rx_frame.sv \
                                $(REPAIR_RTL)/llb_rx_buffer.sv $(REPAIR_RTL)/llb_isp_out.sv $(REPAIR_RTL)/llb_rx_path.sv \
                                $(REPAIR_RTL)/llb_clock_gate.sv $(REPAIR_RTL)/llb_sram_128x64.sv $(UNIT_MODELS)
UNIT_SOURCES_tb_llb_regs     := $(REPAIR_RTL)/llb_regs.sv $(REPAIR_RTL)/llb_ring_node.sv $(REPAIR_RTL)/llb_toggle_crossing.sv \
                                $(REPAIR_RTL)/llb_stat_counter.sv $(REPAIR_RTL)/llb_sync.sv

UNIT_TESTS := tb_llb_crc16_64 tb_llb_rx_path tb_llb_regs

.PHONY: unit-test $(addprefix poppy-,$(UNIT_TESTS))

unit-test: $(addprefix poppy-,$(UNIT_TESTS))

# A run passes only with exit status 0 and its own PASS line.
$(addprefix poppy-,$(UNIT_TESTS)): poppy-%: $(REPAIR_RTL)/.patched
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) --timescale 1ns/1ps --seed $(SEED) --top $* $(UNIT_SOURCES_$*) tests/unit/$*.sv \
	  > $(UNIT_BUILD)/$*.poppy.log 2>&1; \
	status=$$?; tail -n 3 $(UNIT_BUILD)/$*.poppy.log; \
	test $$status -eq 0 && grep -q "^PASS $*" $(UNIT_BUILD)/$*.poppy.log
