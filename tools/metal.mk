# The Makefile includes this file after eco/metal.mk, tools/compact.mk and
# flow/metal.mk, whose variables it reads.

.PHONY: metal-synth metal-eq

# SYNTHESIS
# The metal revision's copy through the compact derivative's synthesis, with
# the kit update's banned cells don't-use. Its netlist is the reference of
# the layout's equivalence and is never laid out.
METAL_SYNTH_DIR := $(patsubst %/,%,$(dir $(METAL_NETLIST)))
METAL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

$(METAL_NETLIST): $(METAL_DESIGN) constraints/func.sdc tools/synth.tcl $(KIT_UPDATE)/banned_cells.tsv
	mkdir -p $(METAL_SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN) > $(METAL_SYNTH_DIR)/files.txt
	SYNTH_BANNED_CELLS=$(KIT_UPDATE)/banned_cells.tsv \
	  $(SYNTH) $(METAL_SYNTH_DIR) $(METAL_SYNTH_DIR)/files.txt constraints/func.sdc DESKEW_DEPTH=$(DESKEW_DEPTH) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^banned cells|FLOW-04[012]|PROOF-001' $(METAL_SYNTH_DIR)/synth.log

metal-synth: $(METAL_NETLIST)
	@cat $(METAL_SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
# The metal revision's synthesized netlist against its patched RTL.
metal-eq: $(METAL_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(METAL_NETLIST) EQ_STAGES=$(METAL_SYNTH_DIR)/stages EQ_DIR=$(EQ_PREFIX)-metal \
	  RTL_FILES="$(METAL_FILES)"

# CONE
# The hand mapping of the revision's cone onto spare gate types against the
# cone's RTL, and a copy with the final OR's tie moved low, which must fail.
METAL_CONE_LIBS := $(foreach group,SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122,\
  $(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz)

.PHONY: metal-cone-eq metal-cone-eq-fails

# $(call metal_cone_eq,NETLIST,FOLDER)
metal_cone_eq = rm -rf $2 && mkdir -p $2/in \
	&& $(EQ_REF) --top llb_revision_cone $(addprefix --lib ,$(METAL_CONE_LIBS)) -o $2/in/ref.v eco/revision_cone.sv > $2/ref.log 2>&1 \
	&& cp $1 $2/in/net.v \
	&& sed -e 's|@LIBS@|$(foreach lib,$(METAL_CONE_LIBS),"$(lib)",)|' -e 's|,\]|]|' tools/metal_cone.yaml > $2/job.yaml \
	&& cd $$(realpath $2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -1 eqcheck.out | cut -c 1-200; exit $$status

metal-cone-eq: eco/revision_cone.sv $(METAL_CONE) tools/metal_cone.yaml
	@$(call metal_cone_eq,$(METAL_CONE),build/eq-metal/cone)

metal-cone-eq-fails: eco/revision_cone.sv $(METAL_CONE) tools/metal_cone.yaml
	@mkdir -p build/eq-metal
	sed "s/\.B2(1'b1)/.B2(1'b0)/" $(METAL_CONE) > build/eq-metal/cone_tied_low.v
	! cmp -s $(METAL_CONE) build/eq-metal/cone_tied_low.v
	@$(call expect_failure,( $(call metal_cone_eq,build/eq-metal/cone_tied_low.v,build/eq-metal/cone-fails) ))
	@grep -q 'Verdict: NOT-EQUIVALENT' build/eq-metal/cone-fails/eqcheck.out \
	  && echo "metal-cone-eq-fails: the cone with its OR tied low was refused, as it must"
