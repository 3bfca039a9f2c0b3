# PROOFS OF THE SURVIVING MUTANTS AND OF THE CLOCK GATING
# A job is one task of a proof file and its expected status. A failing
# variant must end FAIL, and a timeout, an error or an unknown result fails
# the target like a wrong verdict does.
PROOFS_DIR := build/proofs
PROOFS_MUTANTS := $(PROOFS_DIR)/mutants
PROOFS_GATED := build/gated/proofs

PROOFS_CI_JOBS := \
  tx_mux_bank_order:prove:PASS \
  tx_mux_bank_order:cover:PASS \
  tx_mux_bank_order:bank2:FAIL \
  isp_out_skid:skid_0_14:PASS \
  isp_out_skid:skid_15_29:PASS \
  isp_out_skid:skid_30_44:PASS \
  isp_out_skid:skid_45_59:PASS \
  isp_out_skid:skid_60_74:PASS \
  isp_out_skid:output:FAIL \
  replay_slot_hold:cover:PASS \
  gating_containment:replay:PASS \
  gating_containment:replay_read_late:FAIL \
  gating_containment:rx_buffer:PASS \
  gating_containment:rx_next_bank:FAIL \
  gating_containment:tx_path:PASS \
  gating_containment:tx_write_late:FAIL \
  gating_sram:cover:PASS \
  gating_sram:unconstrained:FAIL \
  gating_sram:write_gate_inverted:FAIL
PROOFS_JOBS := $(PROOFS_CI_JOBS) \
  replay_slot_hold:bounded:PASS \
  replay_slot_hold:held_at_start:FAIL \
  gating_sram:prove:PASS

proof_file = $(word 1,$(subst :, ,$(1)))
proof_task = $(word 2,$(subst :, ,$(1)))
proof_expected = $(word 3,$(subst :, ,$(1)))
proof_name = $(call proof_file,$(1))_$(call proof_task,$(1))

.PHONY: proofs proofs-ci proofs-mutants

proofs: $(foreach job,$(PROOFS_JOBS),proof-$(call proof_name,$(job)))
	@cat $(foreach job,$(PROOFS_JOBS),$(PROOFS_DIR)/$(call proof_name,$(job)).result)

proofs-ci: $(foreach job,$(PROOFS_CI_JOBS),proof-$(call proof_name,$(job)))
	@cat $(foreach job,$(PROOFS_CI_JOBS),$(PROOFS_DIR)/$(call proof_name,$(job)).result)

# MUTATED COPIES
$(PROOFS_MUTANTS)/%.sv: proofs/mutate.py rtl/llb_isp_out.sv rtl/llb_clock_gate.sv rtl/llb_replay.sv rtl/llb_tx_path.sv
	python3 proofs/mutate.py $* $@

$(PROOFS_MUTANTS)/slot_held_at_start.sv: proofs/mutate.py rtl/llb_replay.sv
	python3 proofs/mutate.py --same-name slot_held_at_start $@

proofs-mutants: $(addprefix $(PROOFS_MUTANTS)/,skid_gate_inverted.sv output_gate_inverted.sv slot_held_at_start.sv)

# GATED COPIES
# The gating proofs read the patched RTL and the copies made from it here,
# their failing variants among them.
.PHONY: proofs-gated-copies
proofs-gated-copies: gated-rtl
	python3 proofs/gating_variants.py --rtl build/gated/rtl --out $(PROOFS_GATED)

# ONE JOB
# Paths in the proof files are taken from proofs/. The solver's exit code is
# not used, since a failing variant exits non-zero when it works, and the
# status file it leaves is the verdict.
define proof_rule
.PHONY: proof-$(call proof_name,$(1))
proof-$(call proof_name,$(1)): proofs-mutants
	@rm -rf $(PROOFS_DIR)/$(call proof_name,$(1)) $(PROOFS_DIR)/$(call proof_name,$(1)).result
	@cd proofs && /usr/bin/time -o ../$(PROOFS_DIR)/$(call proof_name,$(1)).time -f '%e' \
	  sby -d ../$(PROOFS_DIR)/$(call proof_name,$(1)) $(call proof_file,$(1)).sby $(call proof_task,$(1)) \
	  > ../$(PROOFS_DIR)/$(call proof_name,$(1)).log 2>&1; true
	@status=$$$$(awk '{print $$$$1; exit}' $(PROOFS_DIR)/$(call proof_name,$(1))/status 2>/dev/null); \
	  seconds=$$$$(tail -n 1 $(PROOFS_DIR)/$(call proof_name,$(1)).time); \
	  echo "$(call proof_file,$(1)) $(call proof_task,$(1)): $$$${status:-NONE}, expected $(call proof_expected,$(1)), $$$${seconds} s" \
	    | tee $(PROOFS_DIR)/$(call proof_name,$(1)).result; \
	  test "$$$$status" = "$(call proof_expected,$(1))"
endef

$(foreach job,$(PROOFS_JOBS),$(eval $(call proof_rule,$(job))))

$(foreach job,$(filter gating_%,$(PROOFS_JOBS)),proof-$(call proof_name,$(job))): proofs-gated-copies

include tools/proofs_eq.mk
