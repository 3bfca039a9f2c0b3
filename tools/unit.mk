# Unit tests of the receive path, the CRC and the registers, in the
# four-state simulator. The lane-side and transmit tests have their own
# includes.
UNIT_BUILD ?= build/unit
UNIT_SIM   ?= $(if $(SIM),$(SIM),poppy sim)
SEED       ?= 1

UNIT_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv

UNIT_SOURCES_tb_llb_crc16_64 := rtl/llb_crc16_64.sv
UNIT_SOURCES_tb_llb_rx_path  := rtl/llb_crc16_64.sv rtl/llb_rx_gearbox.sv rtl/llb_rx_frame.sv \
                                rtl/llb_rx_buffer.sv rtl/llb_isp_out.sv rtl/llb_rx_path.sv \
                                rtl/llb_clock_gate.sv rtl/llb_sram_128x64.sv $(UNIT_MODELS)
UNIT_SOURCES_tb_llb_regs     := rtl/llb_regs.sv rtl/llb_ring_node.sv rtl/llb_toggle_crossing.sv \
                                rtl/llb_stat_counter.sv rtl/llb_sync.sv

UNIT_TESTS := tb_llb_crc16_64 tb_llb_rx_path tb_llb_regs

.PHONY: unit-test $(addprefix poppy-,$(UNIT_TESTS))

unit-test: $(addprefix poppy-,$(UNIT_TESTS))

# A run passes only with exit status 0 and its own PASS line.
$(addprefix poppy-,$(UNIT_TESTS)): poppy-%:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) --timescale 1ns/1ps --seed $(SEED) --top $* $(UNIT_SOURCES_$*) tests/unit/$*.sv \
	  > $(UNIT_BUILD)/$*.poppy.log 2>&1; \
	status=$$?; tail -n 3 $(UNIT_BUILD)/$*.poppy.log; \
	test $$status -eq 0 && grep -q "^PASS $*" $(UNIT_BUILD)/$*.poppy.log
