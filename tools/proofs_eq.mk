# EQUIVALENCE TRIES ON THE MUTANTS
# The checker compares the clean RTL with a synthesized netlist of each
# mutated copy. It cannot state either proof (see tools/README.rst), so the
# mutants are expected to end as not equivalent (exit 1), and the clean
# netlist of llb_isp_out as equivalent, which shows the job itself is sound.
PROOFS_EQ_DIR ?= build/proofs/eq
PROOFS_EQ_LIBS := $(filter-out %fakeregfile_128x64.lib,$(EQ_LIBS)) $(ASAP7_LIB)/fakeregfile_128x64.lib
PROOFS_TX_FILES := $(filter-out rtl/llb_bridge.sv,$(RTL_FILES))

# name, top, netlist top, mutation or "clean", sources, expected exit
PROOFS_EQ_JOBS := \
  isp_clean:llb_isp_out:llb_isp_out:clean:rtl/llb_isp_out.sv+rtl/llb_clock_gate.sv:0 \
  isp_skid_gate:llb_isp_out:llb_isp_out_mutant:skid_gate_inverted:rtl/llb_isp_out.sv+rtl/llb_clock_gate.sv:1 \
  tx_class1_bank3:llb_tx_path:llb_tx_path_mutant:class1_bank3_inverted:$(subst $(eval) ,+,$(PROOFS_TX_FILES)):1

.PHONY: proofs-eq
proofs-eq: $(addprefix proofs-eq-,$(foreach job,$(PROOFS_EQ_JOBS),$(word 1,$(subst :, ,$(job)))))

define proofs_eq_rule
proofs-eq-$(1):
	rm -rf $(PROOFS_EQ_DIR)/$(1) && mkdir -p $(PROOFS_EQ_DIR)/$(1)/in
	gatesyn ref --top $(2) $(addprefix --lib ,$(PROOFS_EQ_LIBS)) --ignore-assertions --threads $(THREADS) \
	  --findings $(PROOFS_EQ_DIR)/$(1)/in/ref.findings -o $(PROOFS_EQ_DIR)/$(1)/in/ref.v $(subst +, ,$(5)) \
	  > $(PROOFS_EQ_DIR)/$(1)/ref.log 2>&1
	$(if $(filter clean,$(4)),,python3 proofs/mutate.py $(4) $(PROOFS_EQ_DIR)/$(1)/mutant.sv)
	gatesyn --top $(3) $(addprefix --lib ,$(PROOFS_EQ_LIBS)) --threads $(THREADS) --same-polarity \
	  --stages $(PROOFS_EQ_DIR)/$(1)/in/stages -o $(PROOFS_EQ_DIR)/$(1)/in/net.v \
	  $(subst +, ,$(5)) $(if $(filter clean,$(4)),,$(PROOFS_EQ_DIR)/$(1)/mutant.sv) > $(PROOFS_EQ_DIR)/$(1)/synth.log 2>&1
	sed -e 's|@TOP@|$(2)|' -e 's|@NETLIST_TOP@|$(3)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@LIBS@|$(foreach lib,$(PROOFS_EQ_LIBS),"$(lib)",)|' -e 's|,\]|]|' tools/proofs_eq.yaml > $(PROOFS_EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(PROOFS_EQ_DIR)/$(1)) && /usr/bin/time -f 'eqcheck %e s' eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -E 'Found difference|Verdict|eqcheck [0-9.]+ s' eqcheck.out | cut -c1-300; \
	  echo "$(1): exit $$$$status, expected $(6)"; test $$$$status -eq $(6)
endef

$(foreach job,$(PROOFS_EQ_JOBS),$(eval $(call proofs_eq_rule,$(word 1,$(subst :, ,$(job))),$(word 2,$(subst :, ,$(job))),$(word 3,$(subst :, ,$(job))),$(word 4,$(subst :, ,$(job))),$(word 5,$(subst :, ,$(job))),$(word 6,$(subst :, ,$(job))))))

# EQUIVALENCE TRY ON THE GATED WRAPPER
# The golden is the frozen wrapper behind the gated one's ports. The
# candidate is the gated wrapper with each clock enable ORed with its access
# enable, which is the containment for every input, since the checker takes
# no condition between inputs. It compares the macro at its pins, so the
# gated clock pins differ (exit 1). The frozen wrapper passes the same job
# against itself (exit 0). The wrapper has no reset, so the job leaves out
# the reset lines of the template.
PROOFS_EQ_GATING_GOLDEN := rtl/llb_sram_128x64.sv proofs/gating_sram_ports.sv

# name, netlist top, sources, expected exit
PROOFS_EQ_GATING_JOBS := \
  gating_frozen:gating_sram_ports:rtl/llb_sram_128x64.sv+proofs/gating_sram_ports.sv:0 \
  gating_sram:gating_sram_contained:build/gated/rtl/llb_sram_128x64.sv+build/gated/rtl/llb_clock_gate.sv+proofs/gating_sram_contained.sv:1

proofs-eq: $(addprefix proofs-eq-,$(foreach job,$(PROOFS_EQ_GATING_JOBS),$(word 1,$(subst :, ,$(job)))))

define proofs_eq_gating_rule
proofs-eq-$(1): gated-rtl
	rm -rf $(PROOFS_EQ_DIR)/$(1) && mkdir -p $(PROOFS_EQ_DIR)/$(1)/in
	gatesyn ref --top gating_sram_ports $(addprefix --lib ,$(PROOFS_EQ_LIBS)) --ignore-assertions --threads $(THREADS) \
	  --findings $(PROOFS_EQ_DIR)/$(1)/in/ref.findings -o $(PROOFS_EQ_DIR)/$(1)/in/ref.v $(PROOFS_EQ_GATING_GOLDEN) \
	  > $(PROOFS_EQ_DIR)/$(1)/ref.log 2>&1
	gatesyn --top $(2) $(addprefix --lib ,$(PROOFS_EQ_LIBS)) --threads $(THREADS) --same-polarity \
	  --stages $(PROOFS_EQ_DIR)/$(1)/in/stages -o $(PROOFS_EQ_DIR)/$(1)/in/net.v $(subst +, ,$(3)) > $(PROOFS_EQ_DIR)/$(1)/synth.log 2>&1
	sed -e 's|@TOP@|gating_sram_ports|' -e 's|@NETLIST_TOP@|$(2)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@LIBS@|$(foreach lib,$(PROOFS_EQ_LIBS),"$(lib)",)|' -e 's|,\]|]|' \
	  -e 's|^mode: reset|mode: settled|' -e '/^reset/d' tools/proofs_eq.yaml > $(PROOFS_EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(PROOFS_EQ_DIR)/$(1)) && /usr/bin/time -f 'eqcheck %e s' eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -E 'Found difference|diagnosis|Verdict|eqcheck [0-9.]+ s' eqcheck.out | cut -c1-300; \
	  echo "$(1): exit $$$$status, expected $(4)"; test $$$$status -eq $(4)
endef

$(foreach job,$(PROOFS_EQ_GATING_JOBS),$(eval $(call proofs_eq_gating_rule,$(word 1,$(subst :, ,$(job))),$(word 2,$(subst :, ,$(job))),$(word 3,$(subst :, ,$(job))),$(word 4,$(subst :, ,$(job))))))
